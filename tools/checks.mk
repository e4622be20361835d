# ==============================================================================
# checks.mk    make rules of the checks that run the simulator
# ==============================================================================

.PHONY: xcheck

xcheck:
	tools/xcheck.sh
