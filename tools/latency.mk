# ==============================================================================
# latency.mk    directed latency testbench on the RTL
# ==============================================================================

.PHONY: latency_rtl latency_rtl_four_state latency_rtl_verilator latency_case

POINTS            ?= 2
LATENCY_SEED      ?= 1
LATENCY_ROOT      ?= build/latency/$(BUILD_NAME)
LATENCY_TIME_LIMIT ?= 3600

# The RTL comes from the checkout in LATENCY_SOURCE, with its own file list
# and macro models, so that another revision can be run with this bench.
LATENCY_SOURCE    ?= .
LATENCY_LABEL     ?= rtl

LATENCY_TOP       := dmttx_latency_tb
LATENCY_BENCH     := tb/dmttx_latency_tb.sv
LATENCY_DESIGN    ?= $(if $(DESIGN_JSON),$(DESIGN_JSON),design.json)
# The run's core period is that of the first clock of the build's design
# description, unless it is given.
ifeq ($(origin LATENCY_PERIOD),undefined)
LATENCY_PERIOD    := $(shell python3 -c "import json; print(json.load(open('$(LATENCY_DESIGN)'))['clocks'][0]['period_ns'])")
endif
LATENCY_RTL        = $(shell python3 -c "import json; print(' '.join('$(LATENCY_SOURCE)/' + name for name in json.load(open('$(LATENCY_SOURCE)/design.json'))['files']))")
LATENCY_MACROS     = $(wildcard $(LATENCY_SOURCE)/rtl/macros/*.sv)
LATENCY_DEFINE    := DMTTX_POINTS=$(POINTS)

# The bench reads the mapper's bit reads inside the design only where this is
# defined, which both RTL rules do. Without it the bench still builds, and
# fails its run because the latency from the last bit was not measured.
LATENCY_PROBE     := DMTTX_LATENCY_PROBE

LATENCY_BUILD      = $(LATENCY_ROOT)/$(LATENCY_LABEL)_points$(POINTS)/period$(subst .,p,$(LATENCY_PERIOD))
LATENCY_CASE       = $(LATENCY_BUILD)/case/latency_directed

LATENCY_SIM        = poppy sim --top $(LATENCY_TOP) --timescale 1ns/1ps -D $(LATENCY_DEFINE) -D $(LATENCY_PROBE) \
                     --seed $(LATENCY_SEED) \
                     --threads 2 --build-threads 2
LATENCY_PLUSARGS   = +period_ns=$(LATENCY_PERIOD) +case=$(abspath $(LATENCY_CASE))

# A run passes when it exits 0 within the time limit, its last BENCH line is
# BENCH PASS and none says BENCH FAIL.
define latency_verdict
	@if grep -q '^BENCH FAIL' $(1) || [ "$$(grep '^BENCH' $(1) | tail -1)" != "BENCH PASS" ] \
	    || [ "$$(tail -1 $(1))" != "exit 0" ]; then \
	    grep '^BENCH' $(1) | head -40; tail -1 $(1); echo "LATENCY FAIL: $(2), see $(1)"; exit 1; fi
	@grep -E '^(sustained|pairs|beats|last bit,)' $(1)
	@sed -n 's/^latency pair .* \([0-9]*\) cycles after the offer (at most \([0-9]*\)).*/\1 \2/p' $(1) \
	    | awk '{ if (n == 0 || $$1 - $$2 > worst) { worst = $$1 - $$2; line = $$1 " cycles of at most " $$2 } n++ } \
	        END { print "pairs held to the latency bound: " n ", the closest " line }'
	@echo "LATENCY PASS: $(2), $$(cat $(1).seconds) s"
endef

# ------------------------------------------------------------------------------
# Case
# ------------------------------------------------------------------------------

# The case is written by its generator from the reference model at each run,
# and is the same at both sizes.
latency_case:
	@mkdir -p $(dir $(LATENCY_CASE))
	python3 tests/gen_latency_directed.py --out $(dir $(LATENCY_CASE)) > $(LATENCY_CASE).log 2>&1 \
	    || { cat $(LATENCY_CASE).log; echo "LATENCY FAIL: case generator"; exit 1; }

# ------------------------------------------------------------------------------
# RTL, in the four-state simulator and in Verilator
# ------------------------------------------------------------------------------

latency_rtl: latency_rtl_four_state latency_rtl_verilator

latency_rtl_four_state: latency_case
	@mkdir -p $(LATENCY_BUILD)
	@start=$$(date +%s.%N); \
	timeout $(LATENCY_TIME_LIMIT) $(LATENCY_SIM) $(LATENCY_MACROS) tb/cells/asap7_cells.sv $(LATENCY_RTL) $(LATENCY_BENCH) \
	    $(LATENCY_PLUSARGS) > $(LATENCY_BUILD)/rtl_four_state.log 2>&1; \
	echo "exit $$?" >> $(LATENCY_BUILD)/rtl_four_state.log; \
	python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" $$start $$(date +%s.%N) \
	    > $(LATENCY_BUILD)/rtl_four_state.log.seconds
	$(call latency_verdict,$(LATENCY_BUILD)/rtl_four_state.log,$(LATENCY_LABEL) at $(POINTS) points and $(LATENCY_PERIOD) ns in the four-state simulator)

latency_rtl_verilator: latency_case
	@mkdir -p $(LATENCY_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -D$(LATENCY_DEFINE) -D$(LATENCY_PROBE) \
	    --top-module $(LATENCY_TOP) \
	    -j 2 --Mdir $(LATENCY_BUILD)/verilator $(LATENCY_MACROS) tb/cells/asap7_cells.sv $(LATENCY_RTL) \
	    $(LATENCY_BENCH) > $(LATENCY_BUILD)/verilator/build.log 2>&1 \
	    || { tail -20 $(LATENCY_BUILD)/verilator/build.log; echo "LATENCY FAIL: Verilator build"; exit 1; }
	@start=$$(date +%s.%N); \
	timeout $(LATENCY_TIME_LIMIT) $(LATENCY_BUILD)/verilator/V$(LATENCY_TOP) $(LATENCY_PLUSARGS) \
	    > $(LATENCY_BUILD)/rtl_verilator.log 2>&1; \
	echo "exit $$?" >> $(LATENCY_BUILD)/rtl_verilator.log; \
	python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" $$start $$(date +%s.%N) \
	    > $(LATENCY_BUILD)/rtl_verilator.log.seconds
	$(call latency_verdict,$(LATENCY_BUILD)/rtl_verilator.log,$(LATENCY_LABEL) at $(POINTS) points and $(LATENCY_PERIOD) ns in Verilator)
