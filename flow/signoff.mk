# ==============================================================================
# signoff.mk    full rebuild, sign-off and the project's own checks
# ==============================================================================

.PHONY: signoff own_checks floorplan_check ir_shift_check

SIGNOFF_OUT  := $(BUILD)/signoff/dmttx
SIGNOFF_ARGS ?=

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

floorplan_check: $(FLOW_DIR)/10_final.def
	scripts/floorplan_check.sh $(FLOW_DIR)/10_final.def $(FLOW_DIR)/scan_chains.txt

ir_shift_check: $(FLOW_DIR)/ir_shift/ir_shift.rpt

$(FLOW_DIR)/ir_shift/ir_shift.rpt: $(FLOW_DIR)/10_final.odb $(FLOW_DIR)/10_final.spef scripts/ir_shift.tcl constraints/dmttx_shift.sdc constraints/dmttx_test.sdc flow/settings.tcl
	@mkdir -p $(@D)
	IR_LAYOUT=$< IR_SPEF=$(FLOW_DIR)/10_final.spef IR_REPORT_DIR=$(@D) FLOW_NETLIST=$(NETLIST) \
	    $(LAYOUT_RUN) scripts/ir_shift.tcl > $(@D)/ir_shift.log 2>&1 || { tail -20 $(@D)/ir_shift.log; exit 1; }
	@tail -5 $@

# Each check runs even when an earlier one fails, and the target fails if any did.
own_checks:
	@failed=""; \
	for check in equivalence xcheck scan_check clock_check floorplan_check ir_shift_check; do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory THREADS=$(THREADS) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

signoff: gds views
	@status=0; \
	signoff run signoff/dmttx.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory THREADS=$(THREADS) own_checks || status=1; \
	exit $$status
