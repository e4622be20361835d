# ==============================================================================
# directed.mk    directed mute testbench on the RTL and netlists
# ==============================================================================

.PHONY: directed_rtl directed_rtl_four_state directed_rtl_verilator directed_cases directed_gates

POINTS            ?= 2
DIRECTED_NETLIST  ?= $(FLOW_DIR)/10_final.v
DIRECTED_SEED     ?= 1
DIRECTED_ROOT     ?= build/directed
DIRECTED_BUILD    ?= $(DIRECTED_ROOT)/$(BUILD_NAME)

# Empty for a four-state start from X. Otherwise the netlist starts in two
# states, as poppy's --two-state takes it: 0, 1 or random:N.
DIRECTED_START    ?=

DIRECTED_TOP      := dmttx_mute_tb
DIRECTED_BENCH    := tb/dmttx_mute_tb.sv
DIRECTED_CASE     := tests/directed/mute_directed$(if $(filter 4,$(POINTS)),4,)
DIRECTED_DESIGN   := $(DESIGN_JSON)
# The run's core period is the build's: that of the first clock of its design
# description, as the sign-off command passes it to every bench run.
DIRECTED_PERIOD   ?= $(shell python3 -c "import json; print(json.load(open('$(DIRECTED_DESIGN)'))['clocks'][0]['period_ns'])")
DIRECTED_RTL      = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DIRECTED_DESIGN)'))['files']))")
DIRECTED_MACROS   := $(wildcard rtl/macros/*.sv)
DIRECTED_DEFINE   := DMTTX_POINTS=$(POINTS)

DIRECTED_SIM      = poppy sim --top $(DIRECTED_TOP) --timescale 1ns/1ps -D $(DIRECTED_DEFINE) --seed $(DIRECTED_SEED) \
                    --threads 2 --build-threads 2
DIRECTED_PLUSARGS = +period_ns=$(DIRECTED_PERIOD)

# A run passes when it exits 0, its last BENCH line is BENCH PASS and none
# says BENCH FAIL.
define directed_verdict
	@if grep -q '^BENCH FAIL' $(1) || [ "$$(grep '^BENCH' $(1) | tail -1)" != "BENCH PASS" ] \
	    || [ "$$(tail -1 $(1))" != "exit 0" ]; then \
	    grep '^BENCH' $(1) | head -5; echo "DIRECTED FAIL: $(2), see $(1)"; exit 1; fi
	@grep -E '^(pairs|beats|register reads)' $(1)
	@echo "DIRECTED PASS: $(2), $$(cat $(1).seconds) s"
endef

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# The committed case files must be those that the generator writes.
directed_cases:
	@mkdir -p $(DIRECTED_BUILD)
	@cases=$$(mktemp -d $(DIRECTED_BUILD)/cases.XXXXXX) && \
	python3 tests/gen_mute_directed.py --points $(POINTS) --out $$cases > $$cases.log 2>&1 \
	    || { cat $$cases.log; echo "DIRECTED FAIL: case generator"; exit 1; }; \
	for suffix in reg axis dac; do \
	    cmp $$cases/$(notdir $(DIRECTED_CASE)).$$suffix $(DIRECTED_CASE).$$suffix \
	        || { echo "DIRECTED FAIL: $(DIRECTED_CASE).$$suffix differs from the generator's output"; exit 1; }; \
	done; \
	rm -rf $$cases $$cases.log

# ------------------------------------------------------------------------------
# RTL, in the four-state simulator and in Verilator
# ------------------------------------------------------------------------------

directed_rtl: directed_rtl_four_state directed_rtl_verilator

directed_rtl_four_state: directed_cases
	@mkdir -p $(DIRECTED_BUILD)
	@start=$$(date +%s.%N); \
	$(DIRECTED_SIM) $(DIRECTED_MACROS) tb/cells/asap7_cells.sv $(DIRECTED_RTL) $(DIRECTED_BENCH) $(DIRECTED_PLUSARGS) \
	    > $(DIRECTED_BUILD)/rtl_four_state.log 2>&1; \
	echo "exit $$?" >> $(DIRECTED_BUILD)/rtl_four_state.log; \
	python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" $$start $$(date +%s.%N) \
	    > $(DIRECTED_BUILD)/rtl_four_state.log.seconds
	$(call directed_verdict,$(DIRECTED_BUILD)/rtl_four_state.log,RTL at $(POINTS) points in the four-state simulator)

directed_rtl_verilator: directed_cases
	@mkdir -p $(DIRECTED_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -D$(DIRECTED_DEFINE) --top-module $(DIRECTED_TOP) \
	    -j 2 --Mdir $(DIRECTED_BUILD)/verilator $(DIRECTED_MACROS) tb/cells/asap7_cells.sv $(DIRECTED_RTL) \
	    $(DIRECTED_BENCH) > $(DIRECTED_BUILD)/verilator/build.log 2>&1 \
	    || { tail -20 $(DIRECTED_BUILD)/verilator/build.log; echo "DIRECTED FAIL: Verilator build"; exit 1; }
	@start=$$(date +%s.%N); \
	$(DIRECTED_BUILD)/verilator/V$(DIRECTED_TOP) $(DIRECTED_PLUSARGS) > $(DIRECTED_BUILD)/rtl_verilator.log 2>&1; \
	echo "exit $$?" >> $(DIRECTED_BUILD)/rtl_verilator.log; \
	python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" $$start $$(date +%s.%N) \
	    > $(DIRECTED_BUILD)/rtl_verilator.log.seconds
	$(call directed_verdict,$(DIRECTED_BUILD)/rtl_verilator.log,RTL at $(POINTS) points in Verilator)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Cell functions come from the kit's Liberty. The integrated clock gates are
# not in it, so each one that the netlist uses gets the model of the RTL's
# kit cell ICGx2_ASAP7_75t_L under its own name.
DIRECTED_MODELS  = $(DIRECTED_ROOT)/models
DIRECTED_LIBS    = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
                       $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
                       $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(DIRECTED_MODELS)/cells.v:
	@mkdir -p $(@D)
	@[ -n "$(FLOW_HOME)" ] || { echo "DIRECTED FAIL: FLOW_HOME is not set, so the kit's Liberty cannot be found"; exit 1; }
	gatesyn models $(foreach lib,$(DIRECTED_LIBS),--lib $(lib)) -o $@ > $(@D)/models.log 2>&1 \
	    || { tail -20 $(@D)/models.log; exit 1; }

# Each netlist and start gets its own log, named after the netlist's folder.
DIRECTED_GATE_LOG= $(DIRECTED_BUILD)/gates_$(subst /,-,$(patsubst build/flow/%,%,$(patsubst %/10_final.v,%,$(DIRECTED_NETLIST))))$(if $(DIRECTED_START),_$(subst :,,$(DIRECTED_START))).log

directed_gates: directed_cases $(DIRECTED_MODELS)/cells.v
	@[ -n "$(DIRECTED_NETLIST)" ] && [ -f "$(DIRECTED_NETLIST)" ] || { echo "DIRECTED FAIL: give DIRECTED_NETLIST=path/to/10_final.v"; exit 1; }
	@mkdir -p $(DIRECTED_BUILD)
	@grep -oE '^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s' $(DIRECTED_NETLIST) | tr -d ' \t' | sort -u > $(DIRECTED_GATE_LOG).cells
	@: > $(DIRECTED_GATE_LOG).clock_gates.v; \
	for cell in $$(grep '^ICG' $(DIRECTED_GATE_LOG).cells); do \
	    sed -n '/^module ICGx2_ASAP7_75t_L /,/^endmodule/p' tb/cells/asap7_cells.sv \
	        | sed "s/ICGx2_ASAP7_75t_L/$$cell/" >> $(DIRECTED_GATE_LOG).clock_gates.v; \
	done
	@grep -ohE '^\s*module\s+\w+' $(DIRECTED_MODELS)/cells.v $(DIRECTED_GATE_LOG).clock_gates.v | awk '{print $$2}' \
	    | sort -u > $(DIRECTED_GATE_LOG).models
	@missing=$$(comm -23 $(DIRECTED_GATE_LOG).cells $(DIRECTED_GATE_LOG).models); \
	    [ -z "$$missing" ] || { echo "DIRECTED FAIL: no model for $$missing"; exit 1; }
	@start=$$(date +%s.%N); \
	$(DIRECTED_SIM) -nospecify $(if $(DIRECTED_START),--two-state=$(DIRECTED_START) --two-state-module dmttx) \
	    $(DIRECTED_MODELS)/cells.v $(DIRECTED_GATE_LOG).clock_gates.v $(DIRECTED_MACROS) $(DIRECTED_NETLIST) $(DIRECTED_BENCH) \
	    $(DIRECTED_PLUSARGS) > $(DIRECTED_GATE_LOG) 2>&1; \
	echo "exit $$?" >> $(DIRECTED_GATE_LOG); \
	python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.1f}')" $$start $$(date +%s.%N) \
	    > $(DIRECTED_GATE_LOG).seconds
	$(call directed_verdict,$(DIRECTED_GATE_LOG),$(DIRECTED_NETLIST) at $(POINTS) points$(if $(DIRECTED_START), from start $(DIRECTED_START)))
