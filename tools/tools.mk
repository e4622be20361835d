# ==============================================================================
# tools.mk    tool commands and options for the make flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTHESIS        := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS_RUN     = THREADS=$(THREADS) $(SYNTHESIS) $(SYNTHESIS_SCRIPT)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

LAYOUT           := laypnr
LAYOUT_RUN        = $(LAYOUT) -threads $(THREADS) -no_splash -exit

# ------------------------------------------------------------------------------
# Layout hooks
# ------------------------------------------------------------------------------

# Steps that only the router's own commands can do, sourced by the stages.
HOOK_DIR         := tools/hooks
HOOK_FILES       := $(wildcard $(HOOK_DIR)/*.tcl)
PLACE_HOOKS      := POST_GLOBAL_PLACE_TCL=$(HOOK_DIR)/post_global_place.tcl \
                    POST_DETAIL_PLACE_TCL=$(HOOK_DIR)/post_detail_place.tcl
BACKEND_HOOKS    := PRE_CTS_TCL=$(HOOK_DIR)/pre_cts.tcl \
                    POST_CTS_TCL=$(HOOK_DIR)/post_cts.tcl \
                    PRE_GLOBAL_ROUTE_TCL=$(HOOK_DIR)/pre_global_route.tcl

# ------------------------------------------------------------------------------
# Versions, for the stage digests
# ------------------------------------------------------------------------------

TOOL_VERSIONS    := $(shell $(SYNTHESIS) --version 2>/dev/null | head -1) $(shell $(LAYOUT) --version 2>/dev/null | head -1)
