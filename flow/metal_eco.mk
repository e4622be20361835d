# ==============================================================================
# metal_eco.mk    metal-only change on the spares of the routed layout
# ==============================================================================

# make metal_eco ECO=NAME takes the change in eco/NAME to the routed layout
# of the built size, in a folder of its own beside it. A change bound for
# each size has change_pointsN.toml, else change.toml serves both.
ECO            ?=
ECO_SOURCE      = eco/$(ECO)
ECO_DIR         = $(FLOW_DIR)/metal_eco/$(ECO)
ECO_CHANGE      = $(firstword $(wildcard $(ECO_SOURCE)/change_points$(POINTS).toml) $(ECO_SOURCE)/change.toml)
ECO_CONFIG      = $(CONFIG)_$(ECO)
ECO_SIGNOFF_OUT = $(BUILD)/signoff/$(ECO_CONFIG)

# Changes built and signed off by make signoff, after the layout they change.
# Revision B carries none; a change goes under eco/NAME and is named here.
SIGNOFF_ECOS   ?=

.PHONY: metal_eco metal_eco_signoff metal_eco_source metal_eco_views metal_eco_checks metal_eco_all

$(ECO_SOURCE)/change.toml:
	@echo "no change description in eco/$(ECO): give ECO=NAME of a folder under eco/"; exit 1

# ------------------------------------------------------------------------------
# Binding, edit and route
# ------------------------------------------------------------------------------

metal_eco: $(ECO_DIR)/$(TOP).gds

$(ECO_DIR)/bind.tcl: $(ECO_CHANGE) $(FLOW_DIR)/10_final.def $(FLOW_DIR)/spares.txt \
                     scripts/eco_bind.py scripts/spare_check.py
	$(PYTHON) scripts/eco_bind.py --change $< --def $(FLOW_DIR)/10_final.def --spares $(FLOW_DIR)/spares.txt \
	    --out $(ECO_DIR) --prefix eco_$(ECO)

$(ECO_DIR)/10_final.def $(ECO_DIR)/10_final.v $(ECO_DIR)/10_final.spef $(ECO_DIR)/10_final.odb &: \
        $(ECO_DIR)/bind.tcl $(FLOW_DIR)/10_final.odb $(FLOW_DIR)/10_final.spef flow/metal_eco.tcl $(BACKEND_BASE)
	$(call stage,metal_eco_$(ECO),flow/metal_eco.tcl,10_final.odb,ECO_DIR=$(ECO_DIR))

$(ECO_DIR)/$(TOP).gds: $(ECO_DIR)/10_final.def flow/merge_gds.py
	$(call merge_gds,$<,$@,$(ECO_DIR)/gds.log)

# The chains and the repair buffers are those of the layout before the change.
$(ECO_DIR)/scan_chains.txt $(ECO_DIR)/repair_buffers.txt: $(ECO_DIR)/%: $(FLOW_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Patched copies of the RTL, model and case generator
# ------------------------------------------------------------------------------

# The frozen sources stay as they are. A change's patches apply to a copy,
# which the change's design description and sign-off configuration name.
ECO_RTL_DIR    = $(ECO_DIR)/source
ECO_RTL_FILES  = $(addprefix $(ECO_RTL_DIR)/,$(RTL_FILES))
ECO_SYNTH_DIR  = $(ECO_DIR)/synth
ECO_PATCHES    = $(wildcard $(ECO_SOURCE)/rtl.patch $(ECO_SOURCE)/model.patch $(ECO_SOURCE)/generator.patch)

metal_eco_source: $(ECO_RTL_DIR)/patched

$(ECO_RTL_DIR)/patched: $(ECO_PATCHES) $(RTL_FILES) model/dmttx_model.py model/__init__.py tests/gen_cases.py
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp --parents $(RTL_FILES) model/dmttx_model.py model/__init__.py tests/gen_cases.py $(ECO_RTL_DIR)
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_RTL_DIR) < $$patch || exit 1; done
	touch $@

$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_RTL_DIR)/patched $(SYNTHESIS_SCRIPT) $(FLOW_SDC)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTHESIS_RUN) $(TOP) $(POINTS) $(FLOW_SDC) $@ $(ECO_SYNTH_DIR) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views of the changed layout
# ------------------------------------------------------------------------------

# The view rules run again on the change's folder. Its layout files are
# taken as they stand, so that make never rebuilds the flow there.
ECO_LAYOUT = $(addprefix $(ECO_DIR)/,10_final.odb 10_final.def 10_final.spef 10_final.v $(TOP).gds scan_chains.txt \
                                    repair_buffers.txt)

metal_eco_views: $(ECO_LAYOUT)
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) $(addprefix -o ,$(ECO_LAYOUT)) views model_compare

# ------------------------------------------------------------------------------
# Sign-off of the changed layout
# ------------------------------------------------------------------------------

# The change's own configuration holds the [frozen] table, whose start is
# the layout before the change.
metal_eco_signoff: $(ECO_LAYOUT) $(ECO_SYNTH_DIR)/$(TOP).v
	signoff run signoff/$(ECO_CONFIG).toml -j $(THREADS) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Own checks of the change: its equivalence, the four-state reset check of
# the patched RTL, the layout checks on the changed layout and the change's
# case. The spare check is left out, since a change wires the spares it uses;
# the [frozen] table holds every spare in its place.
ECO_LAYOUT_CHECKS = scan_check clock_check floorplan_check ir_shift_check

metal_eco_checks: $(ECO_LAYOUT) $(ECO_SYNTH_DIR)/$(TOP).v
	@failed=""; \
	echo "=== $(ECO) equivalence"; \
	$(MAKE) --no-print-directory metal_eco_equivalence || failed="$$failed equivalence"; \
	echo "=== $(ECO) xcheck"; \
	$(MAKE) --no-print-directory DESIGN_JSON=designs/$(ECO_CONFIG).json xcheck || failed="$$failed xcheck"; \
	for check in $(ECO_LAYOUT_CHECKS); do \
	    echo "=== $(ECO) $$check"; \
	    $(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) $(addprefix -o ,$(ECO_LAYOUT)) $$check || failed="$$failed $$check"; \
	done; \
	echo "=== $(ECO) cases"; \
	bash $(ECO_SOURCE)/cases.sh $(ECO_DIR)/cases || failed="$$failed cases"; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL ($(ECO)):$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS ($(ECO))"

# Layout, views, sign-off and own checks of one change
metal_eco_all:
	@status=0; \
	$(MAKE) --no-print-directory metal_eco metal_eco_views || exit 1; \
	$(MAKE) --no-print-directory metal_eco_signoff || status=1; \
	$(MAKE) --no-print-directory metal_eco_checks || status=1; \
	exit $$status
