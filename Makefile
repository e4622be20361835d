# ==============================================================================
# Makefile    dmttx synthesis and layout flow
# ==============================================================================

THREADS ?= 8
POINTS  ?= 2
GRADE   ?=
TOP     := dmttx

# The block dmttx is built at two points a cycle, the derivative dmttx4 at
# four; each has its own design description and sign-off configuration.
# GRADE = 1250 selects the 1.25 GHz grade of the four-point build, dmttx4_1250,
# whose flow constraints set an 800 ps core period.
ifneq ($(GRADE),)
ifneq ($(GRADE)-$(POINTS),1250-4)
$(error GRADE = 1250 is the only grade, and it needs POINTS = 4)
endif
endif
# OUTLINE = c selects the compact build dmttx4_c: the four-point derivative at
# the specification's core clock in an outline of 200 x 125 um, four bump
# pitches wide, with dmttx4's pins on the same edges in the same order.
OUTLINE ?=
ifneq ($(OUTLINE),)
ifneq ($(OUTLINE)-$(POINTS)-$(GRADE),c-4-)
$(error OUTLINE = c is the only other outline, and it needs POINTS = 4 and no GRADE)
endif
endif
GRADE_SUFFIX   = $(if $(GRADE),_$(GRADE))
OUTLINE_SUFFIX = $(if $(OUTLINE),_$(OUTLINE))
CONFIG       = $(if $(filter 4,$(POINTS)),dmttx4,dmttx)$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)
DESIGN_JSON  = $(if $(filter 4,$(POINTS)),designs/$(CONFIG).json,design.json)
BUILD_NAME  := points$(POINTS)$(GRADE_SUFFIX)$(OUTLINE_SUFFIX)

BUILD      := build
SYNTH_DIR  := $(BUILD)/synth/$(BUILD_NAME)
FLOW_DIR   := $(BUILD)/flow/$(BUILD_NAME)
LOG_DIR    := $(FLOW_DIR)/logs

include tools/tools.mk

RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC   := constraints/dmttx_flow$(GRADE_SUFFIX).sdc
FUNC_SDC   := constraints/dmttx_func$(GRADE_SUFFIX).sdc
SDC_FILES  := $(sort constraints/dmttx_flow.sdc $(FLOW_SDC))
FLOW_BASE  := flow/settings.tcl flow/stage.tcl $(SDC_FILES) tools/tools.mk $(HOOK_FILES)
NETLIST    := $(SYNTH_DIR)/$(TOP).v

.PHONY: all synth floorplan power_grid scan_swap global_place scan_stitch spares detail_place placed_def picture early clean print_flow_dir
.DELETE_ON_ERROR:

all: picture backend

# ------------------------------------------------------------------------------
# Digests
# ------------------------------------------------------------------------------

# A digest file holds the hash of a stage's inputs and is rewritten only when
# that hash changes, so a stage is redone when its inputs' content changes.
define digest
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE,$^) | sha256sum; echo '$(TOOL_VERSIONS) $(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# A stage runs its script in the router with the input and output databases
# given by name, and records its wall time.
define stage
	@mkdir -p $(LOG_DIR)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(NETLIST) FLOW_POINTS=$(POINTS) FLOW_GRADE=$(GRADE) FLOW_OUTLINE=$(OUTLINE) FLOW_SDC=$(FLOW_SDC) FLOW_INPUT=$(3) FLOW_OUTPUT=$(notdir $@) $(4) \
	    $(LAYOUT_RUN) $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/runtimes.txt
endef

FORCE:

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(NETLIST)

$(SYNTH_DIR)/synth.digest: $(RTL_FILES) $(SYNTHESIS_SCRIPT) $(SDC_FILES) tools/tools.mk FORCE
	$(call digest,POINTS=$(POINTS))

$(NETLIST): $(SYNTH_DIR)/synth.digest
	@echo "synthesis at POINTS=$(POINTS)"
	@start=$$(date +%s); \
	$(SYNTHESIS_RUN) $(TOP) $(POINTS) $(FLOW_SDC) $@ $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synthesis $$(( $$(date +%s) - start )) s" > $(SYNTH_DIR)/runtime.txt
	@cat $(SYNTH_DIR)/results.rpt

# ------------------------------------------------------------------------------
# Floorplan and power grid
# ------------------------------------------------------------------------------

floorplan:    $(FLOW_DIR)/1_floorplan.odb
power_grid:   $(FLOW_DIR)/2_power_grid.odb

$(FLOW_DIR)/floorplan.digest: $(FLOW_BASE) flow/floorplan.tcl $(NETLIST) FORCE
	$(call digest)

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.digest
	$(call stage,floorplan,flow/floorplan.tcl,)

$(FLOW_DIR)/power_grid.digest: $(FLOW_BASE) flow/power_grid.tcl $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call digest)

$(FLOW_DIR)/2_power_grid.odb: $(FLOW_DIR)/power_grid.digest
	$(call stage,power_grid,flow/power_grid.tcl,1_floorplan.odb)

# ------------------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------------------

# Scan flops replace plain ones once the floorplan stands. The scan scripts
# work on a loaded design, so flow/scan_stage.tcl opens and saves it. Until a
# scan script exists its stage passes the database on unchanged.
scan_swap: $(FLOW_DIR)/3_scan_swap.odb

$(FLOW_DIR)/scan_swap.digest: $(FLOW_BASE) flow/scan_stage.tcl $(wildcard flow/scan_swap.tcl) $(FLOW_DIR)/2_power_grid.odb FORCE
	$(call digest)

$(FLOW_DIR)/3_scan_swap.odb: $(FLOW_DIR)/scan_swap.digest
ifneq ($(wildcard flow/scan_swap.tcl),)
	$(call stage,scan_swap,flow/scan_stage.tcl,2_power_grid.odb,SCAN_SCRIPT=flow/scan_swap.tcl)
else
	@echo "scan_swap: no scan script yet, database passed on"
	@cp $(FLOW_DIR)/2_power_grid.odb $@
endif

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_place: $(FLOW_DIR)/4_global_place.odb

$(FLOW_DIR)/global_place.digest: $(FLOW_BASE) flow/global_place.tcl $(FLOW_DIR)/3_scan_swap.odb FORCE
	$(call digest)

$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/global_place.digest
	$(call stage,global_place,flow/global_place.tcl,3_scan_swap.odb,$(PLACE_HOOKS))

# ------------------------------------------------------------------------------
# Scan stitch
# ------------------------------------------------------------------------------

# Chains are stitched by location after the first global placement.
scan_stitch: $(FLOW_DIR)/5_scan_stitch.odb

$(FLOW_DIR)/scan_stitch.digest: $(FLOW_BASE) flow/scan_stage.tcl $(wildcard flow/scan_stitch.tcl) $(FLOW_DIR)/4_global_place.odb FORCE
	$(call digest)

$(FLOW_DIR)/5_scan_stitch.odb: $(FLOW_DIR)/scan_stitch.digest
ifneq ($(wildcard flow/scan_stitch.tcl),)
	$(call stage,scan_stitch,flow/scan_stage.tcl,4_global_place.odb,SCAN_SCRIPT=flow/scan_stitch.tcl SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt)
else
	@echo "scan_stitch: no scan script yet, database passed on"
	@cp $(FLOW_DIR)/4_global_place.odb $@
endif

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Spare clusters are placed once the chains stand, so the stitch takes none,
# and before legalisation, which settles the other cells around them.
spares: $(FLOW_DIR)/5_1_spares.odb

$(FLOW_DIR)/spares.digest: $(FLOW_BASE) flow/spares.tcl flow/spare_settings.tcl $(FLOW_DIR)/5_scan_stitch.odb FORCE
	$(call digest)

$(FLOW_DIR)/5_1_spares.odb $(FLOW_DIR)/spares.txt &: $(FLOW_DIR)/spares.digest
	$(call stage,spares,flow/spares.tcl,5_scan_stitch.odb)

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detail_place: $(FLOW_DIR)/6_detail_place.odb

$(FLOW_DIR)/detail_place.digest: $(FLOW_BASE) flow/detail_place.tcl $(FLOW_DIR)/5_1_spares.odb FORCE
	$(call digest)

$(FLOW_DIR)/6_detail_place.odb: $(FLOW_DIR)/detail_place.digest
	$(call stage,detail_place,flow/detail_place.tcl,5_1_spares.odb,$(PLACE_HOOKS))

placed_def: $(FLOW_DIR)/placed.def

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/6_detail_place.odb

# ------------------------------------------------------------------------------
# Picture and early sign-off
# ------------------------------------------------------------------------------

picture: $(FLOW_DIR)/placed.png

# The viewer draws no standard cells in a small image, so a large one is
# drawn and then reduced.
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(FLOW_DIR)/$*_full.png FLOW_NETLIST=$(NETLIST) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/picture.tcl > $(LOG_DIR)/picture_$*.log 2>&1
	magick $(FLOW_DIR)/$*_full.png -resize 640x -colors 32 $@

early: $(FLOW_DIR)/placed.def
	signoff run signoff/$(CONFIG).toml --early $< --out $(BUILD)/signoff/$(CONFIG)_early

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# The build's layout folder, for scripts that run several builds
print_flow_dir:
	@echo $(FLOW_DIR)

# ------------------------------------------------------------------------------
# Later stages and checks
# ------------------------------------------------------------------------------

# Clock tree, routing, finishing and the checks on their results bring their
# own make fragments, which see the variables above.
-include $(sort $(wildcard flow/*.mk) $(filter-out tools/tools.mk,$(wildcard tools/*.mk)))
