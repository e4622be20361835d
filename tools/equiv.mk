# ==============================================================================
# equiv.mk    equivalence check of the placed netlist
# ==============================================================================

EQUIV_DIR       := $(BUILD)/equiv/$(BUILD_NAME)
EQUIV_PLACED    := $(EQUIV_DIR)/placed.v
EQUIV_LIBRARIES := $(EQUIV_DIR)/libraries.txt

EQUIV_ENV = EQUIV_DIR=$(EQUIV_DIR) EQUIV_TOP=$(TOP) EQUIV_POINTS=$(POINTS) EQUIV_RTL="$(RTL_FILES)" \
    EQUIV_SYNTH=$(NETLIST) EQUIV_STAGES=$(SYNTH_DIR)/stages EQUIV_PLACED=$(EQUIV_PLACED) \
    EQUIV_LIBRARIES=$(EQUIV_LIBRARIES) EQUIV_THREADS=$(THREADS)

.PHONY: equivalence equivalence_selftest

# ------------------------------------------------------------------------------
# Placed netlist
# ------------------------------------------------------------------------------

$(EQUIV_PLACED): $(FLOW_DIR)/6_detail_place.odb tools/equiv.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@FLOW_NETLIST=$(NETLIST) EQUIV_DATABASE=$< EQUIV_NETLIST=$@ EQUIV_LIBRARIES=$(EQUIV_LIBRARIES) \
	    $(LAYOUT_RUN) tools/equiv.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/netlist.log; rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Proof and self-test
# ------------------------------------------------------------------------------

# The self-test runs first, so that a checker that passes everything stops
# the target before its proof is believed.
equivalence: equivalence_selftest
	@$(EQUIV_ENV) tools/equiv.sh prove

equivalence_selftest: $(EQUIV_PLACED) $(NETLIST)
	@$(EQUIV_ENV) tools/equiv.sh selftest

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

# The routed netlist after a metal-only change against the patched RTL, with
# the used spare flops named as the reference registers they stand for.
.PHONY: metal_eco_equivalence

metal_eco_equivalence: $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_DIR)/10_final.v $(EQUIV_PLACED)
	@EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_TOP=$(TOP) EQUIV_POINTS=$(POINTS) EQUIV_RTL="$(ECO_RTL_FILES)" \
	    EQUIV_SYNTH=$(ECO_SYNTH_DIR)/$(TOP).v EQUIV_STAGES=$(ECO_SYNTH_DIR)/stages EQUIV_PLACED=$(ECO_DIR)/10_final.v \
	    EQUIV_LIBRARIES=$(EQUIV_LIBRARIES) EQUIV_RENAME=$(ECO_DIR)/renames.txt EQUIV_THREADS=$(THREADS) \
	    tools/equiv.sh prove
