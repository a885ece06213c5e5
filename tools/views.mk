# Hand-off views from the routed layout

# The base serves two grades and takes its timing models at the 144 MHz grade's period. The derivative has one grade.
BASE_VIEWS = $(filter vireo_rpu,$(TOP))
VIEWS ?= $(if $(BASE_VIEWS),build/views,build/views_p512)
VIEW_GRADES = .sdc $(if $(BASE_VIEWS),_f144.sdc)
VIEW_MODES = func $(if $(BASE_VIEWS),func_f144) shift
MODEL_SDC_SOURCE = $(VIEWS)/$(TOP)$(if $(BASE_VIEWS),_f144).sdc
PIN_TABLE_DOC = $(if $(BASE_VIEWS),doc/pin_table.rst,doc/pin_table_p512.rst)
VIEW_FILES = $(addprefix $(VIEWS)/$(TOP),.lef .v _physical.v $(VIEW_GRADES) _shift.sdc _slow.spef _fast.spef _slow.lib \
    _fast.lib _scan_chains.txt .gds)
VIEWS_LAYOUT = VIEWS_BUILD=$(abspath $(VIEWS)) $(LAYOUT)
VIEW_CHECKS = check_views_paths check_views_lef check_views_sdc check_views_lib check_views_spef check_pin_table

.PHONY: views $(VIEW_CHECKS)

# Write the views and the pin table, then read them back, reporting every failure
# The checks run in a make of their own and have no prerequisites, so they never start a layout stage.
views: $(VIEW_FILES) $(VIEWS)/pin_table.rst
	status=0; \
	for check in $(VIEW_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Abstract, netlists and parasitics at both corners, in one session
$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_physical.v \
$(VIEWS)/$(TOP)_slow.spef $(VIEWS)/$(TOP)_fast.spef &: $(ROUTED) flow/views.tcl $(SETTINGS)
	mkdir -p $(VIEWS)/logs
	$(VIEWS_LAYOUT) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/views.log

# Functional constraints as read, at 120 MHz and at the 144 MHz grade, a session each
$(VIEWS)/$(TOP).sdc: $(ROUTED) flow/views.tcl $(SETTINGS)
	mkdir -p $(VIEWS)/logs
	PERIOD=8.333 VIEWS_MODE=func $(VIEWS_LAYOUT) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/func_sdc.log
$(VIEWS)/$(TOP)_f144.sdc: $(ROUTED) flow/views.tcl $(SETTINGS)
	mkdir -p $(VIEWS)/logs
	PERIOD=6.944 VIEWS_MODE=func $(VIEWS_LAYOUT) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/func_f144_sdc.log

# Shift constraints as read, in a session of their own
$(VIEWS)/$(TOP)_shift.sdc: $(ROUTED) flow/views.tcl flow/settings.tcl constraints/shift.sdc
	mkdir -p $(VIEWS)/logs
	VIEWS_MODE=shift $(VIEWS_LAYOUT) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/shift_sdc.log

# Constraints for the timing models, as read at the grade's period and without driving cells
$(VIEWS)/model.sdc: $(MODEL_SDC_SOURCE) scripts/views_sdc.py
	$(PYTHON) scripts/views_sdc.py $< $@

# Timing models, one corner a session
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(VIEWS)/model.sdc $(ROUTED) flow/views.tcl flow/settings.tcl
	VIEWS_CORNER=$* $(VIEWS_LAYOUT) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/model_$*.log

$(VIEWS)/$(TOP).gds: $(GDS)
	mkdir -p $(VIEWS)
	cp $< $@

# Scan chain order from the netlist
$(VIEWS)/$(TOP)_scan_chains.txt: $(VIEWS)/$(TOP).v scripts/scan_order.py scripts/scan_shift.py
	$(PYTHON) scripts/scan_order.py $< --out $@ 2>&1 | tee $(VIEWS)/logs/scan_order.log

# Pin table from the abstract
$(VIEWS)/pin_table.rst: $(VIEWS)/$(TOP).lef scripts/pin_table.py scripts/check_views_lef.py
	$(PYTHON) scripts/pin_table.py $< $@

# No view names a file outside the views folder
check_views_paths:
	mkdir -p $(VIEWS)/logs
	$(PYTHON) scripts/check_views_paths.py $(VIEW_FILES) $(VIEWS)/model.sdc 2>&1 | tee $(VIEWS)/logs/check_views_paths.log

# Abstract pins against the netlist's ports and the planned edges
check_views_lef:
	mkdir -p $(VIEWS)/logs
	$(PYTHON) scripts/check_views_lef.py --tech $(PLATFORM)/lef/sg13g2_tech.lef --physical $(VIEWS)/$(TOP)_physical.v \
	    $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v 2>&1 | tee $(VIEWS)/logs/check_views_lef.log

# Constraints of both grades and of shift read onto the netlist with one corner's libraries, a session each
check_views_sdc:
	mkdir -p $(VIEWS)/logs
	{ status=0; \
	for corner in slow fast; do \
	    for mode in $(VIEW_MODES); do \
	        VIEWS_CORNER=$$corner VIEWS_MODE=$$mode $(VIEWS_LAYOUT) scripts/check_views_sdc.tcl || status=1; \
	    done; \
	done; \
	exit $$status; } 2>&1 | tee $(VIEWS)/logs/check_views_sdc.log

# Arcs from clk in both timing models, one corner a session
check_views_lib:
	mkdir -p $(VIEWS)/logs
	{ status=0; \
	for corner in slow fast; do \
	    VIEWS_CORNER=$$corner $(VIEWS_LAYOUT) scripts/check_views_lib.tcl || status=1; \
	done; \
	exit $$status; } 2>&1 | tee $(VIEWS)/logs/check_views_lib.log

# Parasitics of both corners read onto the netlist, one corner a session
check_views_spef:
	mkdir -p $(VIEWS)/logs
	{ status=0; \
	for corner in slow fast; do \
	    VIEWS_CORNER=$$corner $(VIEWS_LAYOUT) scripts/check_views_spef.tcl || status=1; \
	done; \
	exit $$status; } 2>&1 | tee $(VIEWS)/logs/check_views_spef.log

# Committed pin table against the one from the views
check_pin_table:
	mkdir -p $(VIEWS)/logs
	$(PYTHON) scripts/pin_table.py --check $(PIN_TABLE_DOC) $(VIEWS)/$(TOP).lef 2>&1 | tee $(VIEWS)/logs/check_pin_table.log
