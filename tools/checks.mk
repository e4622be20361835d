# ==============================================================================
# checks.mk    make rules of the checks that run the simulator
# ==============================================================================

.PHONY: xcheck

# The design description gives the files and defines of the built size.
xcheck:
	XCHECK_DESIGN=$(DESIGN_JSON) tools/xcheck.sh
