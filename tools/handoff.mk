# ======================================================================
# handoff.mk : hand-off views on laypnr, read back on openroad
# ======================================================================

HANDOFF_BLOCK        ?= baldachin
HANDOFF_DB           ?= build/$(HANDOFF_BLOCK)/flow/final.odb
HANDOFF_DEF          ?= $(HANDOFF_DB:.odb=.def)
HANDOFF_GDS          ?= build/$(HANDOFF_BLOCK)/flow/final.gds
HANDOFF_OUT          ?= build/$(HANDOFF_BLOCK)/handoff
HANDOFF_THREADS      ?= 4
HANDOFF_CORNERS      ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES        ?= func func_aged shift shift_aged
HANDOFF_SDC          ?=
HANDOFF_SIGNOFF      ?= build/signoff/$(HANDOFF_BLOCK)/report.json
HANDOFF_CELL_LIBRARY ?= kit
LAYPNR               ?= laypnr
OPENROAD             ?= openroad
TCLSH                ?= tclsh

HANDOFF_SETUP = flow/$(HANDOFF_BLOCK)/setup.tcl
HANDOFF_FILES = $(wildcard constraints/*.sdc constraints/grade/*.tcl)
HANDOFF_LIBS  = flow/stages/handoff_libraries.tcl
HANDOFF_STEM  = $(HANDOFF_OUT)/$(HANDOFF_BLOCK)
HANDOFF_ENV   = FLOW_ROOT=$(CURDIR) FLOW_BLOCK=$(HANDOFF_BLOCK) HANDOFF_OUT=$(HANDOFF_OUT) \
                HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_THREADS=$(HANDOFF_THREADS) \
                HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" \
                HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_CELL_LIBRARY=$(HANDOFF_CELL_LIBRARY) \
                $(if $(HANDOFF_SDC),FLOW_SDC=$(HANDOFF_SDC))

HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM)_$(corner).spef)
HANDOFF_SDCS  = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS = $(HANDOFF_STEM).lef $(HANDOFF_STEM).v $(HANDOFF_STEM)_physical.v \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM)_$(corner).lib) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

# $(call handoff_session,TOOL,SCRIPT,LOG,VARIABLES)
define handoff_session
	@mkdir -p $(HANDOFF_OUT)/logs
	$(HANDOFF_ENV) $(4) $(1) -exit -no_splash -threads $(HANDOFF_THREADS) \
	    -log $(HANDOFF_OUT)/logs/$(3).log flow/stages/$(2).tcl
endef

# $(call handoff_read,SCRIPT,LOG,VARIABLES) runs on openroad. Warnings
# fail its sessions too, because a name that a file holds and the
# netlist lacks is only warned about.
define handoff_read
	$(call handoff_session,$(OPENROAD),$(1),$(2),$(3))
	@if grep -E '^\[(WARNING|ERROR) (STA|ODB|ORD)-' $(HANDOFF_OUT)/logs/$(2).log; then \
	    echo "handoff: $(2) gave the warnings above"; exit 1; fi
endef

.PHONY: handoff handoff_views handoff_clean handoff_compare

handoff:       $(HANDOFF_OUT)/readback.rpt $(HANDOFF_STEM).gds
handoff_views: $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

$(HANDOFF_STEM).lef $(HANDOFF_STEM).v $(HANDOFF_STEM)_physical.v &: $(HANDOFF_DB) \
        flow/stages/handoff_views.tcl $(HANDOFF_SETUP)
	$(call handoff_session,$(LAYPNR),handoff_views,views)

# One extraction gives every corner's SPEF, so that they differ by the
# corner's capacitance scale alone. It runs on openroad from the DEF
# beside the database, as sign-off extracts, because laypnr's extraction
# of the same rules gave the double-width clock trunks 17 to 37% less
# resistance.
$(HANDOFF_SPEFS) &: $(HANDOFF_DEF) $(HANDOFF_DB) flow/stages/handoff_parasitics.tcl $(HANDOFF_SETUP)
	@if [ $(HANDOFF_DB) -nt $(HANDOFF_DEF) ]; then echo "handoff: $(HANDOFF_DEF) is older than $(HANDOFF_DB)"; exit 1; fi
	$(call handoff_read,handoff_parasitics,parasitics)

# One session for each corner, with that corner's libraries alone
$(HANDOFF_STEM)_%.lib: $(HANDOFF_STEM)_%.spef $(HANDOFF_DB) flow/stages/handoff_corner.tcl $(HANDOFF_LIBS) \
        $(HANDOFF_SETUP) $(HANDOFF_FILES)
	$(call handoff_session,$(LAYPNR),handoff_corner,corner_$*,HANDOFF_CORNER=$*)

# One session for each mode and corner, with the grade's derates of
# both. It runs on openroad, sign-off's timer, because laypnr's clock
# arrivals put another register nearest the mean, which the port delays
# refer to, in each file tried.
define handoff_mode_rule
$(HANDOFF_STEM)_$(1)_$(2).sdc: $(HANDOFF_STEM).v $(HANDOFF_STEM)_$(2).spef flow/stages/handoff_mode.tcl $(HANDOFF_LIBS) \
        $(HANDOFF_SETUP) $(HANDOFF_FILES)
	$$(call handoff_read,handoff_mode,mode_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_mode_rule,$(mode),$(corner)))))

# A GDS older than the database was streamed from an earlier layout.
$(HANDOFF_STEM).gds: $(HANDOFF_GDS) $(HANDOFF_DB)
	@if [ $(HANDOFF_DB) -nt $< ]; then echo "handoff: $< is older than $(HANDOFF_DB)"; exit 1; fi
	cp $< $@

# ----------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------

# Fresh sessions of another tool read every view and time the block
# from them, one mode and corner to a session as sign-off does, because
# two scenes in one session gave other slacks than one.
HANDOFF_READS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

# A sign-off report that is missing stops the read-back before it starts.
$(HANDOFF_SIGNOFF):
	@echo "handoff: no sign-off report at $@ (name one with HANDOFF_SIGNOFF)"; exit 1

$(HANDOFF_OUT)/logs/read_views.rpt: $(HANDOFF_VIEWS) flow/stages/handoff_read_views.tcl | $(HANDOFF_SIGNOFF)
	$(call handoff_read,handoff_read_views,read_views)

define handoff_timing_rule
$(HANDOFF_OUT)/logs/read_timing_$(1)_$(2).rpt: $(HANDOFF_OUT)/logs/read_views.rpt \
        flow/stages/handoff_read_timing.tcl $(HANDOFF_LIBS)
	$$(call handoff_read,handoff_read_timing,read_timing_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_timing_rule,$(mode),$(corner)))))

# The comparison runs every time, because the report named in
# HANDOFF_SIGNOFF may change without being newer.
$(HANDOFF_OUT)/readback.rpt: $(HANDOFF_SIGNOFF) $(HANDOFF_OUT)/logs/read_views.rpt \
        $(foreach read,$(HANDOFF_READS),$(HANDOFF_OUT)/logs/read_timing_$(read).rpt) \
        flow/stages/handoff_compare.tcl handoff_compare
	rm -f $@
	$(HANDOFF_ENV) $(TCLSH) flow/stages/handoff_compare.tcl
	cat $(filter %.rpt,$^) $(HANDOFF_OUT)/logs/compare.rpt > $@.new
	mv $@.new $@

handoff_compare:

handoff_clean:
	rm -rf $(HANDOFF_OUT)
