# ==============================================================================
# bench.mk    top-level testbench runs in Poppy
# ==============================================================================

.PHONY: bench_four_state bench_two_state bench_check

# The runs, core period and size come from the configuration's design
# description, as the sign-off command takes them.
BENCH_DESIGN  = $(DESIGN_JSON)
BENCH_RUNS    = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))")
BENCH_PERIOD  = $(shell python3 -c "import json; print(json.load(open('$(BENCH_DESIGN)'))['clocks'][0]['period_ns'])")
BENCH_DEFINES = $(shell python3 -c "import json; print(' '.join(f'-D {k}={v}' for k, v in (json.load(open('$(BENCH_DESIGN)')).get('defines') or {}).items()))")
BENCH_FILES   = rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_64x64.sv tb/cells/asap7_cells.sv \
                $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['files']))") tb/dmttx_tb.sv
BENCH_ROOT    = $(BUILD)/bench/$(BUILD_NAME)

# Two states start from random values, as the sign-off command's runs do.
BENCH_STATE_four :=
BENCH_STATE_two  := --two-state=random:1 --two-state-module dmttx

# Every run of the bench, one after another; a run passes when its last line
# is BENCH PASS and no line says BENCH FAIL, and any other run fails the target.
define bench_runs
	@mkdir -p $(BENCH_ROOT)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_ROOT)/$(1)_$$run.log; \
	    timeout 600 poppy sim $(BENCH_FILES) --top dmttx_tb --timescale 1ns/1ps $(BENCH_DEFINES) --seed 1 \
	        --threads 1 --build-threads 2 $(BENCH_STATE_$(1)) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    if [ $$? -eq 0 ] && ! grep -q '^BENCH FAIL' $$log && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "pass $$run"; \
	    else \
	        echo "FAIL $$run: $$(grep -m1 '^BENCH FAIL' $$log | cut -c1-160)"; failed="$$failed $$run"; \
	    fi; \
	done; \
	if [ -z "$(BENCH_RUNS)" ]; then echo "BENCH FAIL: no runs in $(BENCH_DESIGN)"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "BENCH FAIL ($(1) states):$$failed"; exit 1; fi; \
	echo "BENCH PASS ($(1) states): $(words $(BENCH_RUNS)) runs of $(BENCH_DESIGN) at $(BENCH_PERIOD) ns"
endef

bench_four_state:
	$(call bench_runs,four)

bench_two_state:
	$(call bench_runs,two)

# Stands in for the sign-off command's bench check (signoff/pending).
bench_check: bench_two_state bench_four_state
