# ==============================================================================
# backend.mk    clock tree, routing, ECO, GDS and hand-off views
# ==============================================================================

BACKEND_BASE  := $(FLOW_BASE) flow/backend_settings.tcl
BACKEND_HOOKS ?=
SHIFT_SDC     := constraints/dmttx_shift.sdc
VIEW_DIR      := $(FLOW_DIR)/views
PLATFORM      := $(FLOW_HOME)/platforms/asap7
PYTHON        ?= python3

.PHONY: cts route eco finish gds views clock_check backend

backend: gds views clock_check $(FLOW_DIR)/10_final.png $(FLOW_DIR)/units.png

# ------------------------------------------------------------------------------
# Clock tree, routing and ECO
# ------------------------------------------------------------------------------

cts:    $(FLOW_DIR)/7_cts.odb
route:  $(FLOW_DIR)/8_route.odb
eco:    $(FLOW_DIR)/9_eco.odb
finish: $(FLOW_DIR)/10_final.odb

$(FLOW_DIR)/cts.digest: $(BACKEND_BASE) flow/cts.tcl $(FLOW_DIR)/6_detail_place.odb FORCE
	$(call digest,$(BACKEND_HOOKS))

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/cts.digest
	$(call stage,cts,flow/cts.tcl,6_detail_place.odb,$(BACKEND_HOOKS))

$(FLOW_DIR)/route.digest: $(BACKEND_BASE) flow/route.tcl $(FLOW_DIR)/7_cts.odb FORCE
	$(call digest,$(BACKEND_HOOKS))

$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/route.digest
	$(call stage,route,flow/route.tcl,7_cts.odb,$(BACKEND_HOOKS))

$(FLOW_DIR)/eco.digest: $(BACKEND_BASE) flow/eco.tcl $(FLOW_DIR)/8_route.odb FORCE
	$(call digest,$(BACKEND_HOOKS))

$(FLOW_DIR)/9_eco.odb: $(FLOW_DIR)/eco.digest
	$(call stage,eco,flow/eco.tcl,8_route.odb,$(BACKEND_HOOKS))

$(FLOW_DIR)/finish.digest: $(BACKEND_BASE) flow/finish.tcl $(FLOW_DIR)/9_eco.odb FORCE
	$(call digest,$(BACKEND_HOOKS))

$(FLOW_DIR)/10_final.odb: $(FLOW_DIR)/finish.digest
	$(call stage,finish,flow/finish.tcl,9_eco.odb,$(BACKEND_HOOKS))

# The finishing stage writes these beside the database. The empty recipe makes
# make read their dates again once it has run, so that a rebuild of the
# database in the same call also rebuilds what is made from them.
$(FLOW_DIR)/10_final.def $(FLOW_DIR)/10_final.v $(FLOW_DIR)/10_final.spef: $(FLOW_DIR)/10_final.odb
	@:

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The register file macros have no layout in the kit and stay empty cells.
# The merge takes a DEF, the GDS to write and a log.
define merge_gds
	$(PYTHON) flow/merge_gds.py --def $(1) --top $(TOP) --out $(2) \
	    --lyt $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach name,64x64 128x64,--lef $(PLATFORM)/lef/fakeregfile_$(name).lef) \
	    $(foreach vt,R L SL,--gds $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'fakeregfile_*' > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

gds: $(FLOW_DIR)/$(TOP).gds

$(FLOW_DIR)/$(TOP).gds: $(FLOW_DIR)/10_final.def flow/merge_gds.py
	$(call merge_gds,$<,$@,$(LOG_DIR)/gds.log)

# ------------------------------------------------------------------------------
# Picture by unit
# ------------------------------------------------------------------------------

# runs/final.png is a copy of this picture from the run that the README names.
$(FLOW_DIR)/units.png: $(FLOW_DIR)/10_final.def scripts/unit_picture.py
	$(PYTHON) scripts/unit_picture.py --def $< \
	    $(foreach vt,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach name,64x64 128x64,--lef $(PLATFORM)/lef/fakeregfile_$(name).lef) \
	    --png $@ > $(LOG_DIR)/units.log 2>&1 || { tail -20 $(LOG_DIR)/units.log; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

.PHONY: model_compare

# Every view of a timing corner or mode is written in a session of its own,
# because a session with several corners gives every model the slow corner's
# clock-to-output.
VIEW_CORNERS  := ss tt ff
VIEW_MODES    := func shift capture
SHIFT_CORNERS := ss ff
TEST_SDC      := constraints/dmttx_test.sdc
VIEW_SCRIPTS  := flow/views.tcl scripts/view_constraints.tcl $(BACKEND_BASE)

VIEW_SPEFS    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_SDCS     := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)
FUNC_MODELS   := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib)
SHIFT_MODELS  := $(foreach corner,$(SHIFT_CORNERS),$(VIEW_DIR)/$(TOP)_shift_$(corner).lib)
VIEW_FILES    := $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/scan_chains.txt \
                 $(VIEW_SPEFS) $(VIEW_SDCS) $(FUNC_MODELS) $(SHIFT_MODELS)

views: $(VIEW_FILES)

$(VIEW_DIR)/$(TOP).gds: $(FLOW_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

# Parasitics of each corner, and with those of SS the abstract and the netlist
$(VIEW_DIR)/$(TOP)_ss.spef $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v &: $(FLOW_DIR)/10_final.odb $(VIEW_SCRIPTS)
	$(call stage,views_layout_ss,flow/views.tcl,10_final.odb,VIEW_WRITE=layout VIEW_CORNER=ss)

$(filter-out %_ss.spef,$(VIEW_SPEFS)): $(VIEW_DIR)/$(TOP)_%.spef: $(FLOW_DIR)/10_final.odb $(VIEW_SCRIPTS)
	$(call stage,views_layout_$*,flow/views.tcl,10_final.odb,VIEW_WRITE=layout VIEW_CORNER=$*)

# Sign-off constraints of each mode, read at SS
# A mode's file is the block's, or for func the build's own (FUNC_SDC).
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),constraints/$(TOP)_$(1).sdc)

.SECONDEXPANSION:
$(VIEW_SDCS): $(VIEW_DIR)/$(TOP)_%.sdc: $$(call mode_sdc,$$*) $(VIEW_DIR)/$(TOP)_ss.spef $(VIEW_SCRIPTS) \
              $(SDC_FILES) $(TEST_SDC)
	$(call stage,views_sdc_$*,flow/views.tcl,10_final.odb,VIEW_WRITE=constraints VIEW_MODE=$* VIEW_CORNER=ss VIEW_SDC=$(call mode_sdc,$*))

# Timing models, func mode at every corner and shift mode at SS and FF
$(FUNC_MODELS): $(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_DIR)/$(TOP)_%.spef $(FUNC_SDC) $(SDC_FILES) $(VIEW_SCRIPTS)
	$(call stage,views_func_$*,flow/views.tcl,10_final.odb,VIEW_WRITE=model VIEW_MODE=func VIEW_CORNER=$* VIEW_SDC=$(FUNC_SDC))

$(SHIFT_MODELS): $(VIEW_DIR)/$(TOP)_shift_%.lib: $(VIEW_DIR)/$(TOP)_%.spef $(SHIFT_SDC) $(TEST_SDC) $(VIEW_SCRIPTS)
	$(call stage,views_shift_$*,flow/views.tcl,10_final.odb,VIEW_WRITE=model VIEW_MODE=shift VIEW_CORNER=$* VIEW_SDC=$(SHIFT_SDC))

# Chain description, checked against the hand-off netlist
$(VIEW_DIR)/scan_chains.txt: $(FLOW_DIR)/scan_chains.txt $(VIEW_DIR)/$(TOP).v scripts/chain_description.py
	$(PYTHON) scripts/chain_description.py --chains $(FLOW_DIR)/scan_chains.txt --netlist $(VIEW_DIR)/$(TOP).v --out $@

# ------------------------------------------------------------------------------
# Timing models against flat timing
# ------------------------------------------------------------------------------

model_compare: $(FLOW_DIR)/model_compare/model_compare.txt

$(FLOW_DIR)/model_compare/model_compare.txt: $(FUNC_MODELS) $(SHIFT_MODELS) $(VIEW_SPEFS) $(VIEW_DIR)/$(TOP).lef $(FUNC_SDC) \
                                             $(VIEW_DIR)/$(TOP).v scripts/model_compare.py scripts/model_compare.tcl \
                                             $(VIEW_SCRIPTS)
	FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(NETLIST) COMPARE_FUNC_SDC=$(FUNC_SDC) $(PYTHON) scripts/model_compare.py \
	    --db $(FLOW_DIR)/10_final.odb --views $(VIEW_DIR) --layout "$(LAYOUT_RUN)" --out $(@D)

# ------------------------------------------------------------------------------
# Clock measurements
# ------------------------------------------------------------------------------

clock_check: $(FLOW_DIR)/clock_check/clock_check.txt

# SLVT share goals of revision B: release 1.2's share at two points and
# release 1.4's at four. The 1.25 GHz grade has the specification's ceiling.
SLVT_GOAL = $(if $(GRADE),0.32,$(if $(filter 4,$(POINTS)),0.090,0.107))

$(FLOW_DIR)/clock_check/clock_check.txt: $(FLOW_DIR)/10_final.odb scripts/clock_check.py scripts/clock_arrivals.tcl scripts/timing_session.tcl $(FUNC_SDC) $(SHIFT_SDC) flow/backend.mk
	FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(NETLIST) OPENROAD_EXE=$(LAYOUT) \
	    $(PYTHON) scripts/clock_check.py --db $< --sdc-func $(FUNC_SDC) --sdc-shift $(SHIFT_SDC) \
	    --spef ss=$(FLOW_DIR)/10_final.spef --spef ff=$(FLOW_DIR)/10_final.spef \
	    --repairs $(FLOW_DIR)/repair_buffers.txt --slvt-goal $(SLVT_GOAL) --out $(@D)
