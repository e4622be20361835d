# ==============================================================================
# reset_bench.mk    directed reset testbench on the RTL
# ==============================================================================

.PHONY: reset_bench_rtl reset_check

# RESET_SIMULATOR is poppy or verilator. RESET_STATES is four or two; poppy
# runs either, Verilator only two. RESET_RTL_ROOT may name another checkout,
# whose design description and macros are then simulated with this bench.
POINTS            ?= 2
RESET_SIMULATOR   ?= poppy
RESET_STATES      ?= $(if $(filter verilator,$(RESET_SIMULATOR)),two,four)
RESET_RTL_ROOT    ?= .
RESET_SEED        ?= 1
RESET_TIMEOUT     ?= 300
RESET_ROOT        ?= build/reset/$(BUILD_NAME)
RESET_TAG         ?= rtl

RESET_TOP         := dmttx_reset_tb
RESET_BENCH       := tb/dmttx_reset_tb.sv
RESET_CELLS       := tb/cells/asap7_cells.sv
RESET_DEFINE       = DMTTX_POINTS=$(POINTS)

# The core period defaults to that of the configuration's design description.
RESET_DESIGN       = $(if $(DESIGN_JSON),$(DESIGN_JSON),$(if $(filter 4,$(POINTS)),designs/dmttx4.json,design.json))
RESET_PERIOD      ?= $(shell python3 -c "import json; print(json.load(open('$(RESET_DESIGN)'))['clocks'][0]['period_ns'])")
RESET_RTL          = $(shell python3 -c "import json; print(' '.join('$(RESET_RTL_ROOT)/' + f for f in json.load(open('$(RESET_RTL_ROOT)/design.json'))['files']))")
RESET_MACROS       = $(wildcard $(RESET_RTL_ROOT)/rtl/macros/*.sv)
RESET_FILES        = $(RESET_MACROS) $(RESET_CELLS) $(RESET_RTL) $(RESET_BENCH)

RESET_RUN_NAME     = $(RESET_TAG)_points$(POINTS)_$(RESET_PERIOD)ns_$(RESET_SIMULATOR)_$(RESET_STATES)
RESET_BUILD        = $(RESET_ROOT)/$(RESET_RUN_NAME)
RESET_LOG          = $(RESET_BUILD)/run.log
RESET_PLUSARGS     = +period_ns=$(RESET_PERIOD)

RESET_POPPY        = poppy sim --top $(RESET_TOP) --timescale 1ns/1ps -D $(RESET_DEFINE) --seed $(RESET_SEED) \
                     --threads 2 --build-threads 2 \
                     $(if $(filter two,$(RESET_STATES)),--two-state=random:$(RESET_SEED) --two-state-module dmttx)
RESET_VERILATOR    = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -D$(RESET_DEFINE) \
                     --top-module $(RESET_TOP) -j 2 --Mdir $(RESET_BUILD)/verilator

# A run passes when it exits 0 within the time limit, no line says BENCH FAIL
# and its last BENCH line is BENCH PASS.
define reset_verdict
	@if grep -q '^BENCH FAIL' $(1) || [ "$$(grep '^BENCH' $(1) | tail -1)" != "BENCH PASS" ] \
	    || [ "$$(tail -1 $(1))" != "exit 0" ]; then \
	    grep '^BENCH' $(1) | head -40; tail -1 $(1); echo "RESET BENCH FAIL: $(2), see $(1)"; exit 1; fi
	@grep -E '^(register rule|stream rule|status rule|points)' $(1)
	@echo "RESET BENCH PASS: $(2), $$(cat $(1).seconds) s"
endef

reset_bench_rtl:
	@case "$(RESET_SIMULATOR)-$(RESET_STATES)" in \
	    poppy-four|poppy-two|verilator-two) ;; \
	    *) echo "RESET BENCH FAIL: no run for simulator $(RESET_SIMULATOR) in $(RESET_STATES) states"; exit 1;; \
	esac
	@[ -n "$(RESET_PERIOD)" ] || { echo "RESET BENCH FAIL: no core period"; exit 1; }
	@mkdir -p $(RESET_BUILD)
ifeq ($(RESET_SIMULATOR),verilator)
	@start=$$(date +%s.%N); \
	$(RESET_VERILATOR) $(RESET_FILES) > $(RESET_BUILD)/build.log 2>&1 \
	    || { tail -20 $(RESET_BUILD)/build.log; echo "RESET BENCH FAIL: Verilator build"; exit 1; }; \
	timeout $(RESET_TIMEOUT) $(RESET_BUILD)/verilator/V$(RESET_TOP) $(RESET_PLUSARGS) > $(RESET_LOG) 2>&1; \
	echo "exit $$?" >> $(RESET_LOG); \
	python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" $$start $$(date +%s.%N) \
	    > $(RESET_LOG).seconds
else
	@start=$$(date +%s.%N); \
	timeout $(RESET_TIMEOUT) $(RESET_POPPY) $(RESET_FILES) $(RESET_PLUSARGS) > $(RESET_LOG) 2>&1; \
	echo "exit $$?" >> $(RESET_LOG); \
	python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" $$start $$(date +%s.%N) \
	    > $(RESET_LOG).seconds
endif
	$(call reset_verdict,$(RESET_LOG),$(RESET_TAG) at $(POINTS) points and $(RESET_PERIOD) ns in $(RESET_SIMULATOR) with $(RESET_STATES) states)

# Both simulators, for the own checks and CI
reset_check:
	@$(MAKE) --no-print-directory reset_bench_rtl RESET_SIMULATOR=poppy
	@$(MAKE) --no-print-directory reset_bench_rtl RESET_SIMULATOR=verilator
