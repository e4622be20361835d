# ==============================================================================
# signoff.mk    full rebuild, sign-off and the project's own checks
# ==============================================================================

.PHONY: signoff own_checks floorplan_check spare_check ir_shift_check directed_check hold_paths ir_bumps pin_check pin_check_placed lef_compare setup_classes scan_enable_check

SIGNOFF_OUT   = $(BUILD)/signoff/$(CONFIG)
SIGNOFF_ARGS ?=

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

floorplan_check: $(FLOW_DIR)/10_final.def
	scripts/floorplan_check.sh $(FLOW_DIR)/10_final.def $(FLOW_DIR)/scan_chains.txt

# Spares stand where the spare stage put them, tied and unloaded.
spare_check: $(FLOW_DIR)/10_final.def $(FLOW_DIR)/spares.txt
	$(PYTHON) scripts/spare_check.py --def $(FLOW_DIR)/10_final.def --spares $(FLOW_DIR)/spares.txt

ir_shift_check: $(FLOW_DIR)/ir_shift/ir_shift.rpt

$(FLOW_DIR)/ir_shift/ir_shift.rpt: $(FLOW_DIR)/10_final.odb $(FLOW_DIR)/10_final.spef scripts/ir_shift.tcl scripts/ir_grid.tcl constraints/dmttx_shift.sdc constraints/dmttx_test.sdc flow/settings.tcl
	@mkdir -p $(@D)
	IR_LAYOUT=$< IR_SPEF=$(FLOW_DIR)/10_final.spef IR_REPORT_DIR=$(@D) FLOW_NETLIST=$(NETLIST) \
	    $(LAYOUT_RUN) scripts/ir_shift.tcl > $(@D)/ir_shift.log 2>&1 || { tail -20 $(@D)/ir_shift.log; exit 1; }
	@tail -5 $@

# Ten worst hold paths of each mode at FF, with the worst of each path class
HOLD_MODES := func shift capture

hold_paths: $(foreach mode,$(HOLD_MODES),$(FLOW_DIR)/hold_paths/$(mode).rpt)

$(FLOW_DIR)/hold_paths/%.rpt: $(FLOW_DIR)/10_final.odb $(FLOW_DIR)/10_final.spef scripts/hold_paths.tcl scripts/timing_session.tcl $$(call mode_sdc,$$*)
	@mkdir -p $(@D)
	HOLD_MODE=$* HOLD_SDC=$(call mode_sdc,$*) HOLD_CORNER=ff HOLD_DB=$< HOLD_REPORT=$@ HOLD_SPEF=$(FLOW_DIR)/10_final.spef FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(NETLIST) \
	    $(LAYOUT_RUN) scripts/hold_paths.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Workload drop with the module's bumps shifted, from the power that the
# last sign-off run reported; a study for the integration notes, not a check.
ir_bumps: $(FLOW_DIR)/ir_bumps/ir_bumps.rpt

$(FLOW_DIR)/ir_bumps/ir_bumps.rpt: $(FLOW_DIR)/10_final.odb $(FLOW_DIR)/10_final.spef $(SIGNOFF_OUT)/power/instances.tsv \
                                   scripts/ir_bumps.tcl scripts/ir_grid.tcl flow/settings.tcl signoff/$(CONFIG).limits.toml
	@mkdir -p $(@D)
	IR_LAYOUT=$< IR_SPEF=$(FLOW_DIR)/10_final.spef IR_POWER_TABLE=$(SIGNOFF_OUT)/power/instances.tsv IR_REPORT_DIR=$(@D) IR_LIMITS=signoff/$(CONFIG).limits.toml \
	    FLOW_NETLIST=$(NETLIST) $(LAYOUT_RUN) scripts/ir_bumps.tcl > $(@D)/ir_bumps.log 2>&1 || { tail -20 $(@D)/ir_bumps.log; exit 1; }
	@sed -n '/^Nominal/,$$p' $@

# The directed mute bench on the final netlist, from unknown values and from
# a random start.
directed_check:
	@$(MAKE) --no-print-directory directed_gates DIRECTED_NETLIST=$(FLOW_DIR)/10_final.v
	@$(MAKE) --no-print-directory directed_gates DIRECTED_NETLIST=$(FLOW_DIR)/10_final.v DIRECTED_START=random:1

# The four-point builds keep the outline and pins of dmttx4's abstract at
# release 2.0 (flow/dmttx4_pins.tsv, written by scripts/pin_compare.py), so
# that the module can place either grade: the final abstract, and in CI the
# placed layout, are compared with that table.
#
# The compact build has its own outline, so only the edge, the order along it
# and the layer of every pin are compared (--order).
PIN_TABLE   := flow/dmttx4_pins.tsv
PIN_COMPARE := $(PYTHON) scripts/pin_compare.py $(if $(OUTLINE),--order)

pin_check: $(VIEW_DIR)/$(TOP).lef
	$(PIN_COMPARE) $(PIN_TABLE) $<

pin_check_placed: $(FLOW_DIR)/placed.def
	$(PIN_COMPARE) $(PIN_TABLE) $<

# The two four-point abstracts, once both builds have their views
lef_compare:
	$(PYTHON) scripts/pin_compare.py $(BUILD)/flow/points4/views/$(TOP).lef $(BUILD)/flow/points4_1250/views/$(TOP).lef

# Worst setup path of each path class at SS, with its clock arrivals, and the
# cells on the paths within 88.8 ps of failing (clocking document, section 6)
setup_classes: $(FLOW_DIR)/setup_classes/setup_classes.txt

$(FLOW_DIR)/setup_classes/setup_classes.txt: $(FLOW_DIR)/10_final.odb $(FLOW_DIR)/10_final.spef scripts/setup_classes.tcl scripts/timing_session.tcl $(FUNC_SDC) $(SDC_FILES)
	@mkdir -p $(@D)
	CLASS_DB=$< CLASS_SPEF=$(FLOW_DIR)/10_final.spef CLASS_SDC=$(FUNC_SDC) CLASS_CORNER=ss CLASS_REPORT=$@ \
	    FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(NETLIST) $(LAYOUT_RUN) scripts/setup_classes.tcl > $(@D)/setup_classes.log 2>&1 \
	    || { tail -20 $(@D)/setup_classes.log; exit 1; }
	@cat $@

# No sign-off mode times scan_en, since each holds it. It is timed here in
# the test constraints on scan_clk, setup at SS and hold at FF.
scan_enable_check: $(foreach corner,ss ff,$(FLOW_DIR)/scan_enable/$(corner).txt)
	@cat $^
	@! grep -L '^SCAN ENABLE CHECK PASS' $^ | grep -q .

$(FLOW_DIR)/scan_enable/%.txt: $(FLOW_DIR)/10_final.odb $(FLOW_DIR)/10_final.spef scripts/scan_enable_check.tcl constraints/dmttx_test.sdc
	@mkdir -p $(@D)
	SE_DB=$< SE_SPEF=$(FLOW_DIR)/10_final.spef SE_CORNER=$* SE_REPORT=$@ FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(NETLIST) \
	    $(LAYOUT_RUN) scripts/scan_enable_check.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; rm -f $@; exit 1; }

OWN_CHECKS := equivalence xcheck bench_check latency_rtl reset_check scan_check clock_check floorplan_check spare_check \
              ir_shift_check directed_check scan_enable_check $(if $(filter 4,$(POINTS)),pin_check)

# Each check runs even when an earlier one fails, and the target fails if any did.
own_checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory THREADS=$(THREADS) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The layout is signed off as built, then each change of SIGNOFF_ECOS is
# made on it and signed off under its own configuration.
signoff: gds views
	@status=0; \
	signoff run signoff/$(CONFIG).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory THREADS=$(THREADS) own_checks || status=1; \
	for change in $(SIGNOFF_ECOS); do \
	    $(MAKE) --no-print-directory THREADS=$(THREADS) ECO=$$change metal_eco_all || status=1; \
	done; \
	exit $$status
