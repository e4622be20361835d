# ==============================================================================
# backend.mk    clock tree, routing, ECO, GDS and hand-off views
# ==============================================================================

BACKEND_BASE  := $(FLOW_BASE) flow/backend_settings.tcl
BACKEND_HOOKS ?=
FUNC_SDC      := constraints/dmttx_func.sdc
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

$(FLOW_DIR)/10_final.def $(FLOW_DIR)/10_final.v $(FLOW_DIR)/10_final.spef: $(FLOW_DIR)/10_final.odb

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The register file macros have no layout in the kit and stay empty cells.
gds: $(FLOW_DIR)/$(TOP).gds

$(FLOW_DIR)/$(TOP).gds: $(FLOW_DIR)/10_final.def flow/merge_gds.py
	$(PYTHON) flow/merge_gds.py --def $< --top $(TOP) --out $@ \
	    --lyt $(PLATFORM)/KLayout/asap7.lyt \
	    --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach name,64x64 128x64,--lef $(PLATFORM)/lef/fakeregfile_$(name).lef) \
	    $(foreach vt,R L SL,--gds $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'fakeregfile_*' > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }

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

# One session for each corner, because a session with several corners gives
# every view the slow corner's clock-to-output.
VIEW_CORNERS := ss tt ff

views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib) $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/scan_chains.txt

$(VIEW_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/10_final.odb flow/views.tcl $(BACKEND_BASE)
	$(call stage,views_$*,flow/views.tcl,10_final.odb,VIEW_CORNER=$*)

$(VIEW_DIR)/$(TOP).gds: $(FLOW_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/scan_chains.txt: $(FLOW_DIR)/10_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/scan_chains.txt $@

# ------------------------------------------------------------------------------
# Clock measurements
# ------------------------------------------------------------------------------

clock_check: $(FLOW_DIR)/clock_check/clock_check.txt

$(FLOW_DIR)/clock_check/clock_check.txt: $(FLOW_DIR)/10_final.odb scripts/clock_check.py scripts/clock_arrivals.tcl $(FUNC_SDC) $(SHIFT_SDC)
	FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(NETLIST) OPENROAD_EXE=$(LAYOUT) \
	    $(PYTHON) scripts/clock_check.py --db $< --sdc-func $(FUNC_SDC) --sdc-shift $(SHIFT_SDC) \
	    --spef ss=$(FLOW_DIR)/10_final.spef --spef ff=$(FLOW_DIR)/10_final.spef \
	    --repairs $(FLOW_DIR)/repair_buffers.txt --out $(@D)
