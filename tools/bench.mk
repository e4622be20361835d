# ==============================================================================
# bench.mk    top-level testbench in the four-state simulator
# ==============================================================================

.PHONY: bench_four_state

BENCH_RUNS  := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_FILES  = rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_64x64.sv tb/cells/asap7_cells.sv \
               $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") tb/dmttx_tb.sv

# Every run of the bench, one after another; any failing run fails the target.
bench_four_state:
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	    poppy sim $(BENCH_FILES) --top dmttx_tb --timescale 1ns/1ps --seed 1 +test=$$run +period_ns=0.8888 \
	        > $(BUILD)/bench_$$run.log 2>&1 && tail -1 $(BUILD)/bench_$$run.log | grep -q '^BENCH PASS' \
	        && echo "pass $$run" || { echo "FAIL $$run"; failed="$$failed $$run"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "FOUR-STATE BENCH FAIL:$$failed"; exit 1; fi
