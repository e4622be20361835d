# ==============================================================================
# metal_eco.mk    metal-only change on the spares of the routed layout
# ==============================================================================

# make metal_eco ECO=NAME takes the change in eco/NAME/change.toml to the
# routed layout of the built size, in a folder of its own beside it.
ECO            ?=
ECO_SOURCE      = eco/$(ECO)
ECO_DIR         = $(FLOW_DIR)/metal_eco/$(ECO)
KIT_LAYER_MAP  ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap

.PHONY: metal_eco metal_eco_signoff base_layer_cases

$(ECO_SOURCE)/change.toml:
	@echo "no change eco/$(ECO)/change.toml: give ECO=NAME of a folder under eco/"; exit 1

# ------------------------------------------------------------------------------
# Binding, edit and route
# ------------------------------------------------------------------------------

metal_eco: $(ECO_DIR)/base_layers.rpt

$(ECO_DIR)/bind.tcl: $(ECO_SOURCE)/change.toml $(FLOW_DIR)/10_final.def $(FLOW_DIR)/spares.txt \
                     scripts/eco_bind.py scripts/spare_check.py
	$(PYTHON) scripts/eco_bind.py --change $< --def $(FLOW_DIR)/10_final.def --spares $(FLOW_DIR)/spares.txt \
	    --out $(ECO_DIR) --prefix eco_$(ECO)

$(ECO_DIR)/10_final.def $(ECO_DIR)/10_final.v $(ECO_DIR)/10_final.spef &: $(ECO_DIR)/bind.tcl $(FLOW_DIR)/10_final.odb \
                                                                          $(FLOW_DIR)/10_final.spef flow/metal_eco.tcl $(BACKEND_BASE)
	$(call stage,metal_eco_$(ECO),flow/metal_eco.tcl,10_final.odb,ECO_DIR=$(ECO_DIR))

$(ECO_DIR)/$(TOP).gds: $(ECO_DIR)/10_final.def flow/merge_gds.py
	$(call merge_gds,$<,$@,$(ECO_DIR)/gds.log)

# ------------------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------------------

# Only the metals and vias from V1 up may differ from the layout before the
# change, and every instance keeps its master, place and orientation.
$(ECO_DIR)/base_layers.rpt: $(ECO_DIR)/$(TOP).gds $(FLOW_DIR)/$(TOP).gds scripts/base_layer_check.py
	$(PYTHON) scripts/base_layer_check.py --before-gds $(FLOW_DIR)/$(TOP).gds --after-gds $(ECO_DIR)/$(TOP).gds \
	    --before-def $(FLOW_DIR)/10_final.def --after-def $(ECO_DIR)/10_final.def \
	    --layermap $(KIT_LAYER_MAP) --lyt $(PLATFORM)/KLayout/asap7.lyt --top $(TOP) --report $@.new && mv $@.new $@
	@tail -1 $@

base_layer_cases:
	tests/base_layer/run_cases.sh

# ------------------------------------------------------------------------------
# Sign-off of the changed layout
# ------------------------------------------------------------------------------

metal_eco_signoff: $(ECO_DIR)/$(TOP).gds $(ECO_DIR)/10_final.def
	signoff run signoff/$(CONFIG).toml --only timing,drc,lvs -D layout=$(ECO_DIR) -j $(THREADS) \
	    --out $(BUILD)/signoff/$(CONFIG)_eco_$(ECO)

# ------------------------------------------------------------------------------
# Reference RTL of the change
# ------------------------------------------------------------------------------

# The RTL with the change applied is a patched copy, synthesized on its own
# as the reference of the equivalence check.
ECO_RTL_DIR    = $(ECO_DIR)/source
ECO_RTL_FILES  = $(addprefix $(ECO_RTL_DIR)/,$(RTL_FILES))
ECO_SYNTH_DIR  = $(ECO_DIR)/synth

$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_SOURCE)/rtl.patch $(RTL_FILES) $(SYNTHESIS_SCRIPT) $(FLOW_SDC)
	rm -rf $(ECO_RTL_DIR) $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_RTL_DIR) $(ECO_SYNTH_DIR)
	cp --parents $(RTL_FILES) $(ECO_RTL_DIR)
	patch -p1 -d $(ECO_RTL_DIR) < $(ECO_SOURCE)/rtl.patch
	$(SYNTHESIS_RUN) $(TOP) $(POINTS) $(FLOW_SDC) $@ $(ECO_SYNTH_DIR) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
