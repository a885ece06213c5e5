# Hand-off views from the routed layout

VIEWS ?= build/views
VIEW_FILES = $(addprefix $(VIEWS)/vireo_rpu,.lef .v _physical.v .sdc _slow.spef _fast.spef _slow.lib _fast.lib .gds)
VIEWS_LAYOUT = VIEWS_BUILD=$(abspath $(VIEWS)) laypnr -exit

.PHONY: views
views: $(VIEW_FILES)

# Abstract, netlists, constraints as read and parasitics at both corners, in one session
$(VIEWS)/vireo_rpu.lef $(VIEWS)/vireo_rpu.v $(VIEWS)/vireo_rpu_physical.v $(VIEWS)/vireo_rpu.sdc \
$(VIEWS)/vireo_rpu_slow.spef $(VIEWS)/vireo_rpu_fast.spef &: $(ROUTED) flow/views.tcl $(SETTINGS)
	mkdir -p $(VIEWS)/logs
	$(VIEWS_LAYOUT) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/views.log

# Constraints for the timing models, without driving cells
$(VIEWS)/model.sdc: constraints/func.sdc scripts/views_sdc.py
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/views_sdc.py $< $@

# Timing models, one corner a session
$(VIEWS)/vireo_rpu_%.lib: $(VIEWS)/vireo_rpu_%.spef $(VIEWS)/model.sdc $(ROUTED) flow/views.tcl flow/settings.tcl
	VIEWS_CORNER=$* $(VIEWS_LAYOUT) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/model_$*.log

$(VIEWS)/vireo_rpu.gds: $(GDS)
	mkdir -p $(VIEWS)
	cp $< $@
