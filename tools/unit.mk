# Unit tests: model self-test and unit benches in Verilator and Poppy

UNIT_BUILD ?= build/unit
UNIT_LOGS = $(UNIT_BUILD)/logs
UNIT_RESULTS = $(UNIT_BUILD)/results
UNIT_SRAM = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_PYTHON ?= python3
UNIT_VERILATE = verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL
UNIT_LINT = verilator --lint-only -Wall -DFUNCTIONAL tests/unit/back/lint.vlt
UNIT_FOURSTATE = poppy sim --threads 2 --seed 1 -DFUNCTIONAL

# Run one test: name, text its log must hold, command
# A run passes only if the command exits with 0 and its log holds the pass text.
UNIT_RUN = unit_run() { \
    name=$$1; marker=$$2; shift 2; log=$(UNIT_LOGS)/$$name.log; \
    printf 'unit: %-26s ' "$$name"; \
    if "$$@" > "$$log" 2>&1 && grep -q -- "$$marker" "$$log"; then \
        echo PASS; touch $(UNIT_RESULTS)/$$name.pass; \
    else \
        echo "FAIL, see $$log"; tail -n 4 "$$log" | sed 's/^/    /'; \
    fi; }

# Build a bench: folder, then the build command; a failed build leaves its runs to fail
UNIT_BUILD_BENCH = unit_build() { \
    folder=$$1; shift; mkdir -p "$$folder"; echo "unit: build $$folder"; \
    "$$@" > "$$folder.log" 2>&1 || { echo "unit: build of $$folder FAILED, see $$folder.log"; rm -rf "$$folder"; }; }

# Model
UNIT_TESTS = model

unit_model:
	@$(UNIT_RUN); unit_run model " passed" env PYTHONDONTWRITEBYTECODE=1 $(UNIT_PYTHON) -m pytest -q -p no:cacheprovider tests/model

# FFT at 256, 512 and 1,024 points, and at 256 in the four-state simulator
FFT_MODELS = $(addprefix $(UNIT_SRAM)/,RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
FFT_LENGTHS = 8 9 10
UNIT_TESTS += $(foreach n,$(FFT_LENGTHS),fft_$(n)) fft_8_fourstate

unit_fft:
	@$(UNIT_BUILD_BENCH); for n in $(FFT_LENGTHS); do \
	    unit_build $(UNIT_BUILD)/fft_$$n $(UNIT_VERILATE) -Wno-MULTIDRIVEN --top-module tb_fft -GPOINTS_LOG2=$$n \
	        --Mdir $(UNIT_BUILD)/fft_$$n -o tb_fft -f tests/unit/fft/fft.f $(FFT_MODELS); done
	@$(UNIT_RUN); for n in $(FFT_LENGTHS); do \
	    unit_run fft_$$n "tb_fft: PASS" $(UNIT_BUILD)/fft_$$n/tb_fft +vectors=tests/cases/unit/fft/points$$((1 << n)); done
	@$(UNIT_RUN); { cat tests/unit/fft/fft.f; printf '%s\n' $(FFT_MODELS); } > $(UNIT_BUILD)/fft_fourstate.f; \
	    unit_run fft_8_fourstate "tb_fft: PASS" $(UNIT_FOURSTATE) -f $(UNIT_BUILD)/fft_fourstate.f --top tb_fft \
	        --cache $(UNIT_BUILD)/fourstate -GPOINTS_LOG2=8 +vectors=tests/cases/unit/fft/points256

# FFT delay-line stages against a shift line: 256, 512 and 1,024 points from random starts, 256 in four states
# The fault run patches a copy of the stage, and passes only when the four-state run of the copy fails in stage 4
# and in no other stage.
STAGE_SOURCES = tests/unit/fft/sg13g2_slgcp_1.sv rtl/clock_gate.sv rtl/fft_pkg.sv rtl/fft_butterfly.sv \
    rtl/fft_w8_multiply.sv rtl/fft_twiddle_rom.sv rtl/fft_twiddle_multiply.sv rtl/fft_stage.sv \
    tests/unit/fft/tb_fft_stage.sv
STAGE_FAULT = tests/cases/fft_stage/select_never_reset.patch
UNIT_TESTS += $(foreach n,$(FFT_LENGTHS),fft_stage_$(n)) fft_stage_8_fourstate fft_stage_fault

unit_fft_stage:
	@$(UNIT_BUILD_BENCH); for n in $(FFT_LENGTHS); do \
	    unit_build $(UNIT_BUILD)/fft_stage_$$n $(UNIT_VERILATE) --top-module tb_fft_stage -GPOINTS_LOG2=$$n \
	        --Mdir $(UNIT_BUILD)/fft_stage_$$n -o tb_fft_stage $(STAGE_SOURCES); done
	@$(UNIT_RUN); for n in $(FFT_LENGTHS); do \
	    unit_run fft_stage_$$n "tb_fft_stage: PASS" $(UNIT_BUILD)/fft_stage_$$n/tb_fft_stage \
	        +verilator+rand+reset+2 +verilator+seed+$$n +seed=$$n; done
	@$(UNIT_RUN); printf '%s\n' $(STAGE_SOURCES) > $(UNIT_BUILD)/fft_stage_fourstate.f; \
	    unit_run fft_stage_8_fourstate "tb_fft_stage: PASS" $(UNIT_FOURSTATE) -f $(UNIT_BUILD)/fft_stage_fourstate.f \
	        --top tb_fft_stage --cache $(UNIT_BUILD)/fft_stage_fourstate/cache -GPOINTS_LOG2=8
	@$(UNIT_RUN); unit_run fft_stage_fault "fft_stage_fault: PASS" sh -c '\
	    copy=$$1; rm -rf "$$copy" && mkdir -p "$$copy" || exit 1; \
	    cp --parents $(STAGE_SOURCES) "$$copy"/ && patch -p1 -d "$$copy" < $(STAGE_FAULT) || exit 1; \
	    printf "%s\n" $(STAGE_SOURCES) > "$$copy/files.f"; \
	    echo "fft_stage_fault: four-state run of the copy with $(STAGE_FAULT)"; \
	    if (cd "$$copy" && $(UNIT_FOURSTATE) -f files.f --top tb_fft_stage --cache cache -GPOINTS_LOG2=8 \
	        > run.log 2>&1); then echo "fft_stage_fault: the patched copy passed"; exit 1; fi; \
	    grep -m 3 "ERROR stage" "$$copy/run.log"; \
	    grep -q "ERROR stage 4 " "$$copy/run.log" || { echo "fft_stage_fault: no mismatch in stage 4"; exit 1; }; \
	    if grep "ERROR stage" "$$copy/run.log" | grep -vq "ERROR stage 4 "; then \
	        echo "fft_stage_fault: a stage other than 4 failed"; exit 1; fi; \
	    echo "fft_stage_fault: PASS"' sh $(UNIT_BUILD)/fft_stage_fault

# Front end: six cases at 256 points, one each at 512 and 1,024
FRONT_SOURCES = tests/unit/front/sg13g2_slgcp_1.sv rtl/clock_gate.sv \
    rtl/tracker.sv rtl/tracker_nco.sv rtl/tracker_detector.sv rtl/tracker_loop.sv \
    rtl/resampler.sv rtl/resampler_delay.sv rtl/resampler_window.sv \
    rtl/divider.sv rtl/farrow.sv rtl/point_queue.sv \
    rtl/sram_1p_512x32.sv rtl/sram_1p_256x16.sv rtl/sram_1p_512x16.sv \
    $(addprefix $(UNIT_SRAM)/,RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    RM_IHPSG13_1P_512x16_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v) \
    tests/unit/front/tb_front.sv
FRONT_CASES = sweep:8 short:8 clamp:8 overrun:8 restart:8 rounding:8 length_9:9 length_10:10
UNIT_TESTS += $(foreach c,$(FRONT_CASES),front_$(firstword $(subst :, ,$(c))))

unit_front:
	@$(UNIT_BUILD_BENCH); for n in 8 9 10; do \
	    unit_build $(UNIT_BUILD)/front_$$n $(UNIT_VERILATE) --top-module tb_front -GPOINTS_LOG2=$$n \
	        --Mdir $(UNIT_BUILD)/front_$$n -o tb_front $(FRONT_SOURCES); done
	@$(UNIT_RUN); for item in $(FRONT_CASES); do \
	    name=$${item%:*}; n=$${item#*:}; \
	    unit_run front_$$name "front: PASS" $(UNIT_BUILD)/front_$$n/tb_front +vectors=tests/cases/unit/front/$$name; done

# Back end: lint at every length, two cases at 256 points, one each at 512 and 1,024
BACK_SOURCES = tests/unit/back/sg13g2_slgcp_1.sv rtl/clock_gate.sv \
    $(addprefix $(UNIT_SRAM)/,RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_1024x32_c2_bm_bist.v) \
    rtl/sram_2p_256x32.sv rtl/sram_2p_512x32.sv rtl/sram_2p_1024x32.sv \
    rtl/power_flag_fifo.sv rtl/power.sv rtl/peak_list.sv rtl/peak_divider.sv rtl/peak.sv rtl/pair.sv
BACK_CASES = directed_8:8 random_8:8 length_9:9 length_10:10
UNIT_TESTS += back_lint $(foreach c,$(BACK_CASES),back_$(firstword $(subst :, ,$(c))))

unit_back:
	@$(UNIT_RUN); unit_run back_lint "" sh -c 'for n in 8 9 10; do for unit in power peak pair; do \
	    echo "lint $$unit at POINTS_LOG2=$$n"; \
	    $(UNIT_LINT) --top-module $$unit -GPOINTS_LOG2=$$n $(BACK_SOURCES) || exit 1; done; done'
	@$(UNIT_BUILD_BENCH); for n in 8 9 10; do \
	    unit_build $(UNIT_BUILD)/back_$$n $(UNIT_VERILATE) --top-module back_tb -GPOINTS_LOG2=$$n \
	        --Mdir $(UNIT_BUILD)/back_$$n -o back_tb tests/unit/back/lint.vlt $(BACK_SOURCES) tests/unit/back/back_tb.sv; done
	@$(UNIT_RUN); for item in $(BACK_CASES); do \
	    name=$${item%:*}; n=$${item#*:}; \
	    unit_run back_$$name "PASSED" $(UNIT_BUILD)/back_$$n/back_tb +case=$$name; done

# Control and top: lint of each unit and the block, then each bench with three seeds
CONFIG_SOURCES = rtl/clock_gate.sv rtl/config_unit.sv rtl/config_port.sv rtl/config_decoder.sv \
    rtl/config_registers.sv rtl/config_counter.sv
REPORT_SOURCES = rtl/clock_gate.sv rtl/report.sv rtl/report_queue.sv
TOP_MODELS = $(addprefix -v $(UNIT_SRAM)/,RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
TOP_BLOCK = tests/unit/back/lint.vlt $(TOP_MODELS) tests/unit/top/sg13g2_slgcp_1.sv $(sort $(wildcard rtl/*.sv))
TOP_BENCHES = tb_reset_sync tb_config tb_report tb_top
TOP_SEEDS = 1 2 3
tb_reset_sync_SOURCES = rtl/reset_sync.sv tests/unit/top/tb_reset_sync.sv
tb_config_SOURCES = $(CONFIG_SOURCES) rtl/reset_sync.sv tests/unit/top/sg13g2_slgcp_1.sv \
    tests/unit/top/table_model.sv tests/unit/top/tb_config.sv
tb_report_SOURCES = $(REPORT_SOURCES) rtl/reset_sync.sv tests/unit/top/sg13g2_slgcp_1.sv tests/unit/top/tb_report.sv
tb_top_SOURCES = $(TOP_BLOCK) tests/unit/top/tb_top.sv
UNIT_TESTS += lint_config_unit lint_report lint_reset_sync lint_vireo_rpu lint_vireo_rpu_p512 \
    $(foreach b,$(TOP_BENCHES),$(foreach s,$(TOP_SEEDS),$(b)_$(s)))

unit_top:
	@$(UNIT_RUN); unit_run lint_config_unit "" $(UNIT_LINT) --top-module config_unit $(CONFIG_SOURCES) tests/unit/top/sg13g2_slgcp_1.sv; \
	    unit_run lint_report "" $(UNIT_LINT) --top-module report $(REPORT_SOURCES) tests/unit/top/sg13g2_slgcp_1.sv; \
	    unit_run lint_reset_sync "" $(UNIT_LINT) --top-module reset_sync rtl/reset_sync.sv; \
	    unit_run lint_vireo_rpu "" $(UNIT_LINT) --top-module vireo_rpu $(TOP_BLOCK); \
	    unit_run lint_vireo_rpu_p512 "" $(UNIT_LINT) --top-module vireo_rpu_p512 $(TOP_BLOCK)
	@$(UNIT_BUILD_BENCH); $(foreach b,$(TOP_BENCHES),unit_build $(UNIT_BUILD)/$(b) $(UNIT_VERILATE) --timescale 1ns/1ps \
	    --top-module $(b) --Mdir $(UNIT_BUILD)/$(b) -o $(b) $($(b)_SOURCES);)
	@$(UNIT_RUN); for bench in $(TOP_BENCHES); do for seed in $(TOP_SEEDS); do \
	    unit_run $${bench}_$$seed "$$bench: PASS" $(UNIT_BUILD)/$$bench/$$bench +seed=$$seed; done; done

# Stop and restart cases of the block's testbench, at both sizes
# Sign-off's bench takes twelve runs, all of them taken, so these four cases run here and as extra runs in its coverage
# and mutants checks.
RESTART_CASES = restart_quick restart_handover start_entries_full run_toggle
RESTART_SIZES = base p512
restart_base_DEFINES =
restart_p512_DEFINES = -DVIREO_P512
UNIT_TESTS += $(foreach s,$(RESTART_SIZES),$(foreach c,$(RESTART_CASES),restart_$(s)_$(c)))

.PHONY: unit_restart
unit_restart:
	@$(UNIT_BUILD_BENCH); $(foreach s,$(RESTART_SIZES),unit_build $(UNIT_BUILD)/restart_$(s) $(UNIT_VERILATE) \
	    --timescale 1ns/1ps $(restart_$(s)_DEFINES) --top-module vireo_rpu_tb --Mdir $(UNIT_BUILD)/restart_$(s) -o bench \
	    $(TOP_BLOCK) tb/vireo_rpu_tb.sv;)
	@$(UNIT_RUN); for size in $(RESTART_SIZES); do for name in $(RESTART_CASES); do \
	    unit_run restart_$${size}_$$name "^BENCH PASS" $(UNIT_BUILD)/restart_$$size/bench +case=$$name +period_ns=8.333; \
	done; done

# Holding register assertion, bound into the report unit under the top-level testbench
# The sign-off bench may not reach inside the block, so the assertion runs here, in Verilator and in Poppy. A failed
# assertion stops a Verilator run at once and makes a Poppy run exit with 1. HOLDING_SOURCE names a patched copy.
HOLDING_SOURCE ?= .
HOLDING_BUILD ?= build/holding
HOLDING_CASES = stalls tables:wait bins reset
HOLDING_FILES = $(TOP_MODELS) tests/unit/top/sg13g2_slgcp_1.sv $(sort $(wildcard $(HOLDING_SOURCE)/rtl/*.sv)) \
    $(HOLDING_SOURCE)/tb/vireo_rpu_tb.sv $(HOLDING_SOURCE)/tb/report_holding_check.sv
UNIT_TESTS += holding

.PHONY: holding_check unit_holding
holding_check:
	@rm -rf $(HOLDING_BUILD) && mkdir -p $(HOLDING_BUILD)
	@echo "holding: build the testbench from $(HOLDING_SOURCE)"
	@printf '%s\n' $(HOLDING_FILES) > $(HOLDING_BUILD)/files.f
	@$(UNIT_VERILATE) --timescale 1ns/1ps --top-module vireo_rpu_tb --Mdir $(HOLDING_BUILD)/verilator -o bench \
	    tests/unit/back/lint.vlt $(HOLDING_FILES) > $(HOLDING_BUILD)/build.log 2>&1 || \
	    { echo "holding: build FAILED, see $(HOLDING_BUILD)/build.log"; exit 1; }
	@failed=0; for item in $(HOLDING_CASES); do \
	    name=$${item%%:*}; arguments="+case=$$name"; \
	    if [ "$$item" != "$$name" ]; then arguments="$$arguments +report_ready=$${item#*:}"; fi; \
	    for simulator in verilator poppy; do \
	        log=$(HOLDING_BUILD)/$$simulator.$$name.log; \
	        if [ $$simulator = verilator ]; then \
	            command="$(HOLDING_BUILD)/verilator/bench $$arguments"; \
	        else \
	            command="$(UNIT_FOURSTATE) --timescale 1ns/1ps --cache $(HOLDING_BUILD)/poppy -f $(HOLDING_BUILD)/files.f \
	                --top vireo_rpu_tb $$arguments"; \
	        fi; \
	        if $$command > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then \
	            echo "holding: $$simulator $$arguments PASS"; \
	        else \
	            echo "holding: $$simulator $$arguments FAIL, see $$log"; failed=$$((failed + 1)); \
	            grep -h -m 3 'holding_data\|BENCH FAIL' $$log | sed 's/^/    /'; \
	        fi; \
	    done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "holding: $$failed runs FAILED"; exit 1; fi; \
	echo "holding: PASS"

unit_holding:
	@$(UNIT_RUN); unit_run holding "holding: PASS" $(MAKE) --no-print-directory holding_check

# Everything, then the count of runs; a run without a result counts as failed
.PHONY: test unit_start unit_model unit_fft unit_fft_stage unit_front unit_back unit_top
test: unit_start
	@$(MAKE) --no-print-directory unit_model unit_fft unit_fft_stage unit_front unit_back unit_top unit_restart unit_holding
	@passed=0; failed=0; for name in $(UNIT_TESTS); do \
	    if [ -f $(UNIT_RESULTS)/$$name.pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

unit_start:
	@rm -rf $(UNIT_RESULTS) && mkdir -p $(UNIT_RESULTS) $(UNIT_LOGS)
	@echo "unit: $(words $(UNIT_TESTS)) runs, build folder $(UNIT_BUILD)"
