# ======================================================================
# eco.mk : functional ECO on a released routed database
# ======================================================================

# An ECO lives in eco/NAME: patches of the RTL and the testbench, the
# edit script on the routed database and the testbench cases it adds.
# The patched copy is synthesized as the release was, and that netlist
# is the reference of the ECO's equivalence. Rules here name only files,
# never variables of the other make includes, in their prerequisites,
# because this file is read first.
ECO          ?= eco1
ECO_BASE     ?= build/baldachin/flow
ECO_OUT      ?= build/$(ECO)
ECO_SRC      := $(ECO_OUT)/src
ECO_SYNTH    := $(ECO_OUT)/synth
ECO_FLOW     := $(ECO_OUT)/flow
ECO_PATCHES   = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_TESTS    ?= $(shell sed -e 's/\#.*//' eco/$(ECO)/tests 2>/dev/null)
ECO_THREADS  ?= $(PNR_THREADS)

.PHONY: eco eco_source eco_synth eco_layout eco_equivalence eco_scan_shift eco_reset_xcheck \
        eco_reset_xcheck_netlist eco_bench_netlist eco_bench_release eco_clock_report eco_trunk_report eco_breakdown \
        eco_checks eco_clean

eco:        eco_layout eco_synth
eco_source: $(ECO_SRC)/files.f
eco_synth:  $(ECO_SYNTH)/baldachin.v
eco_layout: $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.v

# ----------------------------------------------------------------------
# Patched copy of the RTL and the testbench
# ----------------------------------------------------------------------

# The copy is made anew whenever a source or a patch changes, and a
# patch that does not apply stops the build.
$(ECO_SRC)/files.f: $(ECO_PATCHES) rtl/files.f $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	sed -e 's,^rtl/,$(ECO_SRC)/rtl/,' rtl/files.f > $@.new
	mv $@.new $@

# ----------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------

$(ECO_SYNTH)/baldachin.v: $(ECO_SRC)/files.f tools/synth.tcl $(wildcard constraints/*.sdc constraints/grade/*.tcl)
	@mkdir -p $(ECO_SYNTH)
	@rm -f $@ $(ECO_SYNTH)/synth.run.json
	gatesyn --run-record $(ECO_SYNTH)/synth.run.json tools/synth.tcl \
	    -files   $(ECO_SRC)/files.f \
	    -sdc     $(SYNTH_SDC) \
	    -out     $(ECO_SYNTH) \
	    -libs    "$(LIB_SLOW) $(SRAM_LIB_SLOW)" \
	    -lefs    "$(TECH_LEF) $(CELL_LEF)" \
	    -threads $(SYNTH_THREADS) \
	    > $(ECO_SYNTH)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH)/synth.log; rm -f $@; exit 1; }
	@if grep -q 'SDC-002' $(ECO_SYNTH)/synth.log; then grep 'SDC-002' $(ECO_SYNTH)/synth.log; rm -f $@; exit 1; fi
	@cat $(ECO_SYNTH)/synth_counts.txt

# ----------------------------------------------------------------------
# Edits on the routed database
# ----------------------------------------------------------------------

ECO_ENV = FLOW_ROOT=$(CURDIR) FLOW_BLOCK=$(PNR_BLOCK) FLOW_RESULTS=$(ECO_FLOW) FLOW_HOOKS=$(PNR_HOOKS) \
          ECO_NAME=$(ECO) ECO_START=$(ECO_BASE)/final.odb

# The release's report rules are run on the ECO layout with PNR_OUT
# pointed at it, and the rules below then give way to theirs.
ifneq ($(abspath $(PNR_OUT)),$(abspath $(ECO_FLOW)))
$(ECO_FLOW)/final.odb: $(ECO_BASE)/final.odb flow/stages/functional_eco.tcl flow/lib/eco.tcl \
        eco/$(ECO)/edit.tcl flow/lib/closing.tcl tools/pnr_hooks.tcl $(wildcard constraints/*.sdc constraints/grade/*.tcl)
	@mkdir -p $(ECO_FLOW)/logs
	$(ECO_ENV) $(LAYPNR) -exit -no_splash -threads $(ECO_THREADS) \
	    -log $(ECO_FLOW)/logs/eco.log flow/stages/functional_eco.tcl

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v: $(ECO_FLOW)/final.odb

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb flow/stages/gds.py
	$(ECO_ENV) $(PYTHON) flow/stages/gds.py > $(ECO_FLOW)/logs/final_gds.log 2>&1 \
	    || { tail -n 20 $(ECO_FLOW)/logs/final_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_FLOW)/logs/final_gds.log
endif

# ----------------------------------------------------------------------
# Checks of the ECO layout
# ----------------------------------------------------------------------

# The release's own rules, pointed at the ECO's netlists and folders.
# The built layout is taken as it stands and never rebuilt here.
ECO_KEEP = -o $(ECO_FLOW)/final.odb -o $(ECO_FLOW)/final.def -o $(ECO_FLOW)/final.v

eco_equivalence: $(ECO_FLOW)/final.v $(ECO_SYNTH)/baldachin.v
	$(MAKE) $(ECO_KEEP) equivalence EQ_FLOW=$(ECO_FLOW) EQ_SYNTH=$(ECO_SYNTH) EQ_FILES=$(ECO_SRC)/files.f \
	    EQ_DIR=$(shell readlink -f $(or $(BUILD),build))/$(ECO)/eqcheck

eco_scan_shift: $(ECO_FLOW)/final.v
	$(MAKE) $(ECO_KEEP) scan_shift SCAN_NETLIST=$(ECO_FLOW)/final.v SCAN_DIR=$(ECO_OUT)/scan_shift

eco_reset_xcheck: $(ECO_SRC)/files.f
	$(MAKE) reset_xcheck XCHECK_FILES=$(ECO_SRC)/files.f XCHECK_DIR=$(ECO_OUT)/reset_xcheck

eco_reset_xcheck_netlist: $(ECO_FLOW)/final.v
	$(MAKE) $(ECO_KEEP) reset_xcheck_netlist XCHECK_NETLIST=$(ECO_FLOW)/final.v \
	    XCHECK_NETLIST_DIR=$(ECO_OUT)/reset_xcheck_netlist

eco_clock_report eco_trunk_report: eco_%:
	$(MAKE) $(ECO_KEEP) $* PNR_OUT=$(ECO_FLOW)

eco_breakdown:
	$(MAKE) $(ECO_KEEP) breakdown PNR_OUT=$(ECO_FLOW) BREAKDOWN_ARGS="--stages $(ECO_BASE) --label $(ECO)"

# The ECO's testbench cases on its routed netlist, with the kit's cell
# models and no delays, one run per case.
ECO_BENCH_DIR = $(ECO_OUT)/bench_netlist

eco_bench_netlist: $(ECO_FLOW)/final.v $(ECO_SRC)/files.f
	@test -n "$(ECO_TESTS)" || { echo "eco_bench_netlist: eco/$(ECO)/tests names no case"; exit 1; }
	rm -rf $(ECO_BENCH_DIR)
	mkdir -p $(ECO_BENCH_DIR)
	@for test in $(ECO_TESTS); do \
	    $(SIM_RUN) --top mpia_tb $(ECO_SRC)/tb/mpia_model.sv $(ECO_SRC)/tb/mpia_tb.sv $(ECO_FLOW)/final.v \
	        $(SIM_CELLS) $(SIM_MACROS) +test=$$test > $(ECO_BENCH_DIR)/$$test.log 2>&1; \
	    status=$$?; \
	    echo "eco_bench_netlist: $$test, simulator exit $$status, $$(tail -n 1 $(ECO_BENCH_DIR)/$$test.log)"; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(ECO_BENCH_DIR)/$$test.log)" != "BENCH PASS" ]; then \
	        grep -m 20 -E '^ERROR' $(ECO_BENCH_DIR)/$$test.log; exit 1; fi; \
	done

# The same cases on the release's own RTL must fail, which shows that
# they test the change.
ECO_RELEASE_DIR = $(ECO_OUT)/bench_release

eco_bench_release: $(ECO_SRC)/files.f
	@test -n "$(ECO_TESTS)" || { echo "eco_bench_release: eco/$(ECO)/tests names no case"; exit 1; }
	rm -rf $(ECO_RELEASE_DIR)
	mkdir -p $(ECO_RELEASE_DIR)
	@for test in $(ECO_TESTS); do \
	    $(SIM_RUN) --top mpia_tb -f rtl/files.f $(ECO_SRC)/tb/mpia_model.sv $(ECO_SRC)/tb/mpia_tb.sv \
	        $(SIM_CELLS) $(SIM_MACROS) +test=$$test > $(ECO_RELEASE_DIR)/$$test.log 2>&1; \
	    last="$$(tail -n 1 $(ECO_RELEASE_DIR)/$$test.log)"; \
	    echo "eco_bench_release: $$test on the release RTL, $$(grep -c '^ERROR' $(ECO_RELEASE_DIR)/$$test.log) errors, $$last"; \
	    grep -m 3 '^ERROR' $(ECO_RELEASE_DIR)/$$test.log; \
	    case "$$last" in "BENCH FAIL"*) ;; *) echo "eco_bench_release: $$test did not fail on the release RTL"; exit 1 ;; esac; \
	done

eco_checks: eco_bench_release eco_equivalence eco_scan_shift eco_reset_xcheck eco_reset_xcheck_netlist eco_bench_netlist \
            eco_clock_report eco_trunk_report eco_breakdown

eco_clean:
	rm -rf $(ECO_OUT)
