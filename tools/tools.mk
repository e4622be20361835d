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
# Versions, for the stage digests
# ------------------------------------------------------------------------------

TOOL_VERSIONS    := $(shell $(SYNTHESIS) --version 2>/dev/null | head -1) $(shell $(LAYOUT) --version 2>/dev/null | head -1)
