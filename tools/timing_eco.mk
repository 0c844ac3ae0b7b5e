# ======================================================================
# timing_eco.mk : timing ECO on a released routed database
# ======================================================================

# ECO 2 times ECO 1's routed layout with the kit's standard-cell Liberty
# at every corner and closes the difference by sizes and delay cells. It
# changes no logic, so its reference is ECO 1's patched RTL and netlist.
# Parasitics are extracted on openroad, as sign-off extracts (laypnr's
# extraction gives the double-width clock trunks less resistance), and
# the edits and their timing run on laypnr. Rules here name only files,
# never variables of the other make includes, in their prerequisites,
# because this file is read early.
TECO          ?= eco2
TECO_BASE     ?= build/eco1/flow
TECO_OUT      ?= build/$(TECO)
TECO_FLOW     := $(TECO_OUT)/flow
TECO_START    := $(TECO_OUT)/start_parasitics
TECO_ROUTED   := $(TECO_OUT)/routed_parasitics
TECO_THREADS  ?= $(PNR_THREADS)
TECO_CORNERS   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TECO_SPEFS     = $(foreach corner,$(TECO_CORNERS),$(1)/baldachin_$(corner).spef)

.PHONY: teco teco_layout teco_clean

teco:        teco_layout
teco_layout: $(TECO_FLOW)/final.gds $(TECO_FLOW)/final.v

TECO_ENV = FLOW_ROOT=$(CURDIR) FLOW_BLOCK=$(PNR_BLOCK) FLOW_RESULTS=$(TECO_FLOW) FLOW_HOOKS=$(PNR_HOOKS) \
           ECO_NAME=$(TECO) ECO_START=$(TECO_BASE)/final.odb

# $(call teco_parasitics,DEF,OUT): every corner's SPEF from one
# extraction of the DEF on openroad, scaled by corner as sign-off scales
# its extraction
define teco_parasitics
	@mkdir -p $(2)/logs
	FLOW_ROOT=$(CURDIR) FLOW_BLOCK=$(PNR_BLOCK) HANDOFF_DEF=$(1) HANDOFF_OUT=$(2) \
	    HANDOFF_CORNERS="$(TECO_CORNERS)" \
	    $(OPENROAD) -exit -no_splash -threads $(TECO_THREADS) -log $(2)/logs/parasitics.log \
	    flow/stages/handoff_parasitics.tcl
	@if grep -E '^\[(WARNING|ERROR) (ODB|ORD|RCX)-' $(2)/logs/parasitics.log; then \
	    echo "teco: the extraction of $(1) gave the warnings above"; rm -f $(call TECO_SPEFS,$(2)); exit 1; fi
endef

# The report rules of the release run on the ECO layout with PNR_OUT or
# ECO_FLOW pointed at it, and the rules below then give way to theirs.
ifneq ($(abspath $(PNR_OUT)),$(abspath $(TECO_FLOW)))
ifneq ($(abspath $(ECO_FLOW)),$(abspath $(TECO_FLOW)))

$(call TECO_SPEFS,$(TECO_START)) &: $(TECO_BASE)/final.def flow/stages/handoff_parasitics.tcl
	$(call teco_parasitics,$(TECO_BASE)/final.def,$(TECO_START))

$(TECO_FLOW)/capture.txt: $(TECO_BASE)/final.odb $(call TECO_SPEFS,$(TECO_START)) \
        flow/stages/timing_eco_capture.tcl flow/lib/timing_eco.tcl eco/$(TECO)/edit.tcl \
        flow/lib/closing.tcl tools/pnr_hooks.tcl $(wildcard constraints/*.sdc constraints/grade/*.tcl)
	@mkdir -p $(TECO_FLOW)/logs
	$(TECO_ENV) ECO_SPEF=$(TECO_START) $(LAYPNR) -exit -no_splash -threads $(TECO_THREADS) \
	    -log $(TECO_FLOW)/logs/eco_capture.log flow/stages/timing_eco_capture.tcl

$(TECO_FLOW)/eco_routed.odb: $(TECO_BASE)/final.odb $(call TECO_SPEFS,$(TECO_START)) $(TECO_FLOW)/capture.txt \
        flow/stages/timing_eco.tcl flow/lib/timing_eco.tcl flow/lib/eco.tcl eco/$(TECO)/edit.tcl \
        flow/lib/closing.tcl tools/pnr_hooks.tcl $(wildcard constraints/*.sdc constraints/grade/*.tcl)
	@mkdir -p $(TECO_FLOW)/logs
	$(TECO_ENV) ECO_SPEF=$(TECO_START) ECO_CAPTURE=$(TECO_FLOW)/capture.txt \
	    $(LAYPNR) -exit -no_splash -threads $(TECO_THREADS) \
	    -log $(TECO_FLOW)/logs/eco.log flow/stages/timing_eco.tcl

$(TECO_FLOW)/eco_routed.def: $(TECO_FLOW)/eco_routed.odb

$(call TECO_SPEFS,$(TECO_ROUTED)) &: $(TECO_FLOW)/eco_routed.def flow/stages/handoff_parasitics.tcl
	$(call teco_parasitics,$(TECO_FLOW)/eco_routed.def,$(TECO_ROUTED))

$(TECO_FLOW)/final.odb: $(TECO_FLOW)/eco_routed.odb $(call TECO_SPEFS,$(TECO_ROUTED)) \
        flow/stages/timing_eco_check.tcl flow/lib/timing_eco.tcl eco/$(TECO)/edit.tcl
	$(TECO_ENV) ECO_SPEF=$(TECO_ROUTED) $(LAYPNR) -exit -no_splash -threads $(TECO_THREADS) \
	    -log $(TECO_FLOW)/logs/eco_check.log flow/stages/timing_eco_check.tcl

$(TECO_FLOW)/final.def $(TECO_FLOW)/final.v: $(TECO_FLOW)/final.odb

$(TECO_FLOW)/final.gds: $(TECO_FLOW)/final.odb flow/stages/gds.py
	$(TECO_ENV) $(PYTHON) flow/stages/gds.py > $(TECO_FLOW)/logs/final_gds.log 2>&1 \
	    || { tail -n 20 $(TECO_FLOW)/logs/final_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(TECO_FLOW)/logs/final_gds.log

endif
endif

teco_clean:
	rm -rf $(TECO_OUT)

# ----------------------------------------------------------------------
# What-if timings of the final layout
# ----------------------------------------------------------------------

# Each case of eco/$(TECO)/whatif scales one net's parasitics in a copy
# of the routed extraction and times the final database with it on
# laypnr; the report of each case is $(TECO_OUT)/whatif/CASE.rpt.
TECO_WHATIF := $(TECO_OUT)/whatif

.PHONY: teco_whatif
teco_whatif: $(TECO_FLOW)/final.odb $(call TECO_SPEFS,$(TECO_ROUTED)) \
        flow/stages/timing_eco_whatif.tcl scripts/spef_scale_net.py eco/$(TECO)/whatif
	@mkdir -p $(TECO_WHATIF)/logs
	@set -e; grep -v -e '^#' -e '^ *$$' eco/$(TECO)/whatif | while read -r name net resistance capacitance title; do \
	    echo "teco_whatif: $$name: $$title"; \
	    python3 scripts/spef_scale_net.py --net $$net --resistance $$resistance --capacitance $$capacitance \
	        --out $(TECO_WHATIF)/$$name $(call TECO_SPEFS,$(TECO_ROUTED)); \
	    $(TECO_ENV) ECO_SPEF=$(TECO_ROUTED) WHATIF_SPEF=$(TECO_WHATIF)/$$name WHATIF_REPORT=$(TECO_WHATIF)/$$name.rpt \
	        WHATIF_TITLE="$$title ($$net: resistance x $$resistance, wire capacitance x $$capacitance)" \
	        $(LAYPNR) -exit -no_splash -threads $(TECO_THREADS) -log $(TECO_WHATIF)/logs/$$name.log \
	        flow/stages/timing_eco_whatif.tcl; \
	    rm -rf $(TECO_WHATIF)/$$name; \
	    sed -n '/^Worst slack/,/^$$/p' $(TECO_WHATIF)/$$name.rpt | head -n 6; \
	    grep '^Setup endpoints' $(TECO_WHATIF)/$$name.rpt; \
	done
