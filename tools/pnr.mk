# ======================================================================
# pnr.mk : flow stages on laypnr, pictures on openroad
# ======================================================================

PNR_BLOCK   ?= baldachin
PNR_THREADS ?= 8
PNR_OUT     ?= build/$(PNR_BLOCK)/flow
PNR_NETLIST ?= build/$(PNR_BLOCK)/synth/$(PNR_BLOCK).v
LAYPNR      ?= laypnr
OPENROAD    ?= openroad
TCLSH       ?= tclsh
PYTHON      ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

PNR_SETUP    = flow/$(PNR_BLOCK)/setup.tcl
PNR_SETTINGS = $(PNR_OUT)/settings
PNR_LIBRARY  = flow/lib/flow.tcl
PNR_SDC      = $(wildcard constraints/*.sdc constraints/grade/*.tcl)
PNR_HOOKS    = tools/pnr_hooks.tcl
PNR_PIN_TABLE = $(shell $(TCLSH) flow/lib/settings.tcl $(PNR_SETUP) pins | sed -n 's/^set pins(positions) //p')
PNR_CORNER_CAPACITANCE = flow/lib/closing.tcl $(PNR_HOOKS) $(PNR_SETTINGS)/corners.tcl scripts/spef_corner.py
PNR_ENV      = FLOW_ROOT=$(CURDIR) FLOW_BLOCK=$(PNR_BLOCK) FLOW_RESULTS=$(PNR_OUT) FLOW_HOOKS=$(PNR_HOOKS) \
               FLOW_NETLIST=$(PNR_NETLIST) $(if $(PNR_SDC_FILE),FLOW_SDC=$(PNR_SDC_FILE))

# $(call pnr_stage,SCRIPT,LOG)
define pnr_stage
	@mkdir -p $(PNR_OUT)/logs
	$(PNR_ENV) $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) \
	    -log $(PNR_OUT)/logs/$(2).log flow/stages/$(1).tcl
endef

.PHONY: floorplan scan_swap grid global_place scan_stitch detail_place place pnr_timing pnr_clean \
        cts route final final_timing gds clock_report clock_report_cts trunk_report

floorplan:    $(PNR_OUT)/1_floorplan.odb $(PNR_OUT)/1_floorplan.png
scan_swap:    $(PNR_OUT)/2_scan_swap.odb
grid:         $(PNR_OUT)/3_grid.odb
global_place: $(PNR_OUT)/4_global_place.odb
scan_stitch:  $(PNR_OUT)/5_scan_stitch.odb
detail_place: $(PNR_OUT)/6_detail_place.odb
pnr_timing:   $(PNR_OUT)/reports/6_timing.rpt
place:        detail_place pnr_timing $(PNR_OUT)/6_detail_place.png $(PNR_OUT)/placed.def
cts:          $(PNR_OUT)/8_repair.odb
route:        $(PNR_OUT)/10_detail_route.odb
final:        $(PNR_OUT)/final.odb $(PNR_OUT)/final.png
gds:          $(PNR_OUT)/final.gds

# ----------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------

# Each settings array is copied out of the setup only when it changes,
# so a stage is redone from the first one whose settings moved.
$(PNR_SETTINGS)/%.tcl: FORCE
	@mkdir -p $(@D)
	@$(TCLSH) flow/lib/settings.tcl $(PNR_SETUP) $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(PNR_OUT)/1_floorplan.odb: $(PNR_NETLIST) flow/stages/floorplan.tcl flow/$(PNR_BLOCK)/floorplan.tcl \
        $(PNR_LIBRARY) $(PNR_SETTINGS)/flow.tcl $(PNR_SETTINGS)/floorplan.tcl $(PNR_SETTINGS)/pins.tcl \
        $(PNR_SETTINGS)/scan.tcl $(PNR_PIN_TABLE)
	$(call pnr_stage,floorplan,1_floorplan)

$(PNR_OUT)/2_scan_swap.odb: $(PNR_OUT)/1_floorplan.odb flow/stages/scan_swap.tcl $(PNR_SETTINGS)/scan.tcl
	$(call pnr_stage,scan_swap,2_scan_swap)

$(PNR_OUT)/3_grid.odb: $(PNR_OUT)/2_scan_swap.odb flow/stages/grid.tcl $(PNR_SETTINGS)/grid.tcl
	$(call pnr_stage,grid,3_grid)

$(PNR_OUT)/4_global_place.odb: $(PNR_OUT)/3_grid.odb flow/stages/global_place.tcl flow/lib/ties.tcl flow/lib/trees.tcl \
        $(PNR_SETTINGS)/place.tcl $(PNR_SDC)
	$(call pnr_stage,global_place,4_global_place)

$(PNR_OUT)/5_scan_stitch.odb: $(PNR_OUT)/4_global_place.odb flow/stages/scan_stitch.tcl $(PNR_SETTINGS)/scan.tcl
	$(call pnr_stage,scan_stitch,5_scan_stitch)

$(PNR_OUT)/6_detail_place.odb: $(PNR_OUT)/5_scan_stitch.odb flow/stages/detail_place.tcl flow/lib/trees.tcl \
        $(PNR_CORNER_CAPACITANCE) $(PNR_SETTINGS)/place.tcl $(PNR_SDC)
	$(call pnr_stage,detail_place,6_detail_place)

$(PNR_OUT)/reports/6_timing.rpt: $(PNR_OUT)/6_detail_place.odb flow/stages/timing.tcl \
        $(PNR_CORNER_CAPACITANCE) $(PNR_SETTINGS)/timing.tcl $(PNR_SDC)
	$(call pnr_stage,timing,6_timing)

# Clock trees and the stages after them, which time at the slow and fast
# corners at once.
PNR_CLOSING = $(PNR_CORNER_CAPACITANCE)

$(PNR_OUT)/7_clock.odb: $(PNR_OUT)/6_detail_place.odb flow/stages/cts.tcl flow/$(PNR_BLOCK)/clock.tcl \
        $(PNR_CLOSING) $(PNR_SETTINGS)/cts.tcl $(PNR_SDC)
	$(call pnr_stage,cts,7_clock)

$(PNR_OUT)/8_repair.odb: $(PNR_OUT)/7_clock.odb flow/stages/repair.tcl $(PNR_CLOSING) \
        $(PNR_SETTINGS)/repair.tcl $(PNR_SDC)
	$(call pnr_stage,repair,8_repair)

$(PNR_OUT)/9_global_route.odb: $(PNR_OUT)/8_repair.odb flow/stages/global_route.tcl $(PNR_CLOSING) \
        $(PNR_SETTINGS)/route.tcl $(PNR_SDC)
	$(call pnr_stage,global_route,9_global_route)

$(PNR_OUT)/10_detail_route.odb: $(PNR_OUT)/9_global_route.odb flow/stages/detail_route.tcl $(PNR_CLOSING) \
        $(PNR_SETTINGS)/route.tcl $(PNR_SDC)
	$(call pnr_stage,detail_route,10_detail_route)

$(PNR_OUT)/11_eco.odb: $(PNR_OUT)/10_detail_route.odb flow/stages/eco.tcl flow/$(PNR_BLOCK)/eco.tcl \
        $(PNR_CLOSING) $(PNR_SETTINGS)/eco.tcl $(PNR_SDC)
	$(call pnr_stage,eco,11_eco)

$(PNR_OUT)/final.odb: $(PNR_OUT)/11_eco.odb flow/stages/final.tcl $(PNR_CLOSING) $(PNR_SETTINGS)/final.tcl \
        $(PNR_SETTINGS)/timing.tcl $(PNR_SETTINGS)/cts.tcl $(PNR_SDC)
	$(call pnr_stage,final,final)

$(PNR_OUT)/final.def $(PNR_OUT)/final.v: $(PNR_OUT)/final.odb

# The final database timed on the hand-off parasitics, which are
# extracted as sign-off extracts; it lists the endpoints that the
# correlation with sign-off compares.
$(PNR_OUT)/reports/final_timing.rpt $(PNR_OUT)/reports/final_endpoints.rpt &: $(PNR_OUT)/final.odb \
        flow/stages/final_timing.tcl $(PNR_CLOSING) $(PNR_SETTINGS)/timing.tcl $(PNR_SETTINGS)/cts.tcl \
        $(PNR_SDC) $(HANDOFF_SPEFS)
	@mkdir -p $(PNR_OUT)/logs
	$(PNR_ENV) FLOW_SPEF_DIR=$(HANDOFF_OUT) $(LAYPNR) -exit -no_splash -threads $(PNR_THREADS) \
	    -log $(PNR_OUT)/logs/final_timing.log flow/stages/final_timing.tcl

final_timing: $(PNR_OUT)/reports/final_timing.rpt

# The routed DEF with the kit's cell and macro layouts, in KLayout.
$(PNR_OUT)/final.gds: $(PNR_OUT)/final.odb flow/stages/gds.py $(PNR_SETTINGS)/gds.tcl
	$(PNR_ENV) $(PYTHON) flow/stages/gds.py > $(PNR_OUT)/logs/final_gds.log 2>&1 \
	    || { tail -n 20 $(PNR_OUT)/logs/final_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(PNR_OUT)/logs/final_gds.log

# ----------------------------------------------------------------------
# Clock and trunk reports
# ----------------------------------------------------------------------

# The clock report times the routed DEF in openroad, apart from the tool
# that built the trees. The trunk report reads the routed database.
clock_report: $(PNR_OUT)/final.odb
	LAYOUT=$(PNR_OUT)/final.def $(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS) \
	    -log $(PNR_OUT)/logs/clock_report.log scripts/clock_report.tcl > /dev/null
	@sed -n '/^clock_report:/,$$p' $(PNR_OUT)/logs/clock_report.log
	@tail -n 1 $(PNR_OUT)/logs/clock_report.log | grep -q '^clock_report: pass'

# The same report on the clock stage's database, on placement estimates
clock_report_cts: $(PNR_OUT)/7_clock.odb
	LAYOUT=$(PNR_OUT)/7_clock.def $(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS) \
	    -log $(PNR_OUT)/logs/clock_report_cts.log scripts/clock_report.tcl > /dev/null
	@sed -n '/^clock_report:/,$$p' $(PNR_OUT)/logs/clock_report_cts.log

trunk_report: $(PNR_OUT)/final.odb
	LAYOUT=$(PNR_OUT)/final.odb LISTING=$(PNR_OUT)/reports/trunk_segments.rpt FLOW_HOOKS=$(PNR_HOOKS) $(LAYPNR) -exit -no_splash \
	    -threads $(PNR_THREADS) -log $(PNR_OUT)/logs/trunk_report.log scripts/trunk_report.tcl > /dev/null
	@sed -n '/^trunk_report:/,$$p' $(PNR_OUT)/logs/trunk_report.log
	@tail -n 1 $(PNR_OUT)/logs/trunk_report.log | grep -q '^trunk_report: pass'

# The placed design under the name that sign-off's early run takes.
$(PNR_OUT)/placed.def: $(PNR_OUT)/6_detail_place.odb
	cp $(PNR_OUT)/6_detail_place.def $@

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------

$(PNR_OUT)/%.png: $(PNR_OUT)/%.odb flow/stages/picture.tcl $(PNR_SETTINGS)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) FLOW_PICTURE=$* $(OPENROAD) -no_init -no_splash -exit \
	    -log $(PNR_OUT)/logs/$*_picture.log flow/stages/picture.tcl

pnr_clean:
	rm -rf $(PNR_OUT)
