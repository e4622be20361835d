# ==============================================================================
# scan_check.mk    scan shift simulation of the final netlist
# ==============================================================================

.PHONY: scan_check

SCAN_SIM     := poppy sim -f {files} --top {top} --seed {seed} --threads 4 --build-threads 4
CELL_MODELS  := $(BUILD)/models/cells.v
SCAN_LIBS     = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(CELL_MODELS):
	@mkdir -p $(@D)
	gatesyn models $(foreach lib,$(SCAN_LIBS),--lib $(lib)) -o $@ > $(@D)/models.log 2>&1 || { tail -20 $(@D)/models.log; exit 1; }

scan_check: $(FLOW_DIR)/10_final.v $(CELL_MODELS)
	SCAN_SIM="$(SCAN_SIM)" python3 scripts/scan_shift_check.py --netlist $(FLOW_DIR)/10_final.v \
	    --chains $(FLOW_DIR)/scan_chains.txt --models $(CELL_MODELS) --macros rtl/macros/*.sv \
	    --work $(FLOW_DIR)/scan_check
