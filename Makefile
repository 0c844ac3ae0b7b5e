# ======================================================================
# Makefile : build, flow and sign-off targets of baldachin
# ======================================================================

ROOT    := $(abspath .)
BUILD   := build
DESIGN  := baldachin
CONFIG  := signoff/$(DESIGN).toml
THREADS ?= 8

# ECO 1 on release 1.1, the crossing FIFO's reset handshake (release 1.2)
ECO_CONFIG := signoff/$(DESIGN)_eco1.toml

# ECO 2 on release 1.2, the timing ECO on the kit's standard-cell
# Liberty (release 1.3)
TECO_CONFIG := signoff/$(DESIGN)_eco2.toml

# The hand-off views are those of release 1.3: the ECO 2 layout, timed
# with the kit's standard-cell Liberty, and its sign-off report.
HANDOFF_DB           ?= build/eco2/flow/final.odb
HANDOFF_GDS          ?= build/eco2/flow/final.gds
HANDOFF_OUT          ?= build/eco2/handoff
HANDOFF_SIGNOFF      ?= build/signoff/$(DESIGN)_eco2/report.json
HANDOFF_CELL_LIBRARY ?= kit

.PHONY: all bench mutants early signoff clean-signoff ci

all: place

# ----------------------------------------------------------------------
# Tool bindings and flow stages
# ----------------------------------------------------------------------
include $(sort $(wildcard tools/*.mk))

# ----------------------------------------------------------------------
# Sign-off groups
# ----------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

early: $(BUILD)/$(DESIGN)/flow/placed.def
	signoff run $(CONFIG) --early $< --out $(BUILD)/signoff/early

# Release 1.1 and its two ECOs, each layout built first when it is
# missing. Every run goes to its end, and any verdict can fail the
# target. SIGNOFF_ARGS=--record renews runs/signoff.csv from the runs.
SIGNOFF_ARGS ?=

signoff: gds eco teco
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS); release=$$?; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS); eco=$$?; \
	signoff run $(TECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS); teco=$$?; \
	test $$release -eq 0 && test $$eco -eq 0 && test $$teco -eq 0

clean-signoff:
	rm -rf $(BUILD)/signoff

# ----------------------------------------------------------------------
# Layout picture of the README
# ----------------------------------------------------------------------

PICTURE_DEF ?= $(BUILD)/eco2/flow/final.def

.PHONY: picture
picture: doc/images/baldachin_layout.png

doc/images/baldachin_layout.png: $(PICTURE_DEF) scripts/layout_picture.py
	LAYOUT=$(PICTURE_DEF) PICTURE=$@ BLOCK=$(DESIGN) klayout -zz -r scripts/layout_picture.py

# ----------------------------------------------------------------------
# Landing checks (the README's test command is `make ci`)
# ----------------------------------------------------------------------
CI_STEPS ?= function flow equivalence scan_shift reset_xcheck reset_xcheck_netlist early floorplan slack clocks trunks breakdown \
            eco_function eco_flow eco_equivalence eco_scan_shift eco_reset_xcheck eco_reset_xcheck_netlist \
            eco_bench_netlist eco_floorplan eco_clocks eco_trunks eco_breakdown \
            eco2_flow eco2_equivalence eco2_scan_shift eco2_reset_xcheck_netlist eco2_bench_netlist \
            eco2_floorplan eco2_clocks eco2_trunks eco2_breakdown

ci:
	CI_STEPS="$(CI_STEPS)" scripts/ci_steps.sh

.PHONY: $(addprefix ci-,$(CI_STEPS))

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_function

ci-flow:
	$(MAKE) place cts route final gds

ci-equivalence:
	$(MAKE) equivalence

ci-scan_shift:
	$(MAKE) scan_shift

ci-reset_xcheck:
	$(MAKE) reset_xcheck

ci-reset_xcheck_netlist:
	$(MAKE) reset_xcheck_netlist

ci-early:
	$(MAKE) early

ci-floorplan:
	python3 scripts/check_floorplan.py --placed $(BUILD)/$(DESIGN)/flow/6_detail_place.def

ci-slack:
	python3 scripts/check_flow_slack.py --final $(BUILD)/$(DESIGN)/flow/reports/final.rpt

# A report passes CI when it ran to its end and every miss it names is
# listed in signoff/pending. A crash or a time-out leaves no verdict.
# The reports read the layout as it stands and never rebuild it.
REPORT_LOGS = $(PNR_OUT)/logs

ci-clocks:
	@mkdir -p $(REPORT_LOGS)
	rm -f $(REPORT_LOGS)/clock_report.log
	-timeout 900 $(MAKE) -o $(PNR_OUT)/final.odb clock_report
	python3 scripts/report_gate.py clock_report $(REPORT_LOGS)/clock_report.log

# Instances and cell area of the routed layout by class and origin,
# against the release targets
BREAKDOWN_MAX_INSTANCES ?= 115000
BREAKDOWN_MAX_AREA      ?= 1950000
BREAKDOWN_ARGS          ?=

.PHONY: breakdown
breakdown:
	@mkdir -p $(REPORT_LOGS)
	python3 scripts/cell_breakdown.py --layout $(PNR_OUT)/final.def --csv $(PNR_OUT)/reports/breakdown.csv \
	    --max-instances $(BREAKDOWN_MAX_INSTANCES) --max-area $(BREAKDOWN_MAX_AREA) $(BREAKDOWN_ARGS) \
	    > $(REPORT_LOGS)/cell_breakdown.log
	@sed -n '/^class  /,$$p' $(REPORT_LOGS)/cell_breakdown.log | head -n 14

ci-breakdown:
	@mkdir -p $(REPORT_LOGS)
	rm -f $(REPORT_LOGS)/cell_breakdown.log
	-$(MAKE) -o $(PNR_OUT)/final.odb -o $(PNR_OUT)/final.def breakdown
	python3 scripts/report_gate.py cell_breakdown $(REPORT_LOGS)/cell_breakdown.log

ci-trunks:
	@mkdir -p $(REPORT_LOGS)
	rm -f $(REPORT_LOGS)/trunk_report.log
	-timeout 900 $(MAKE) -o $(PNR_OUT)/final.odb trunk_report
	python3 scripts/report_gate.py trunk_report $(REPORT_LOGS)/trunk_report.log

# ----------------------------------------------------------------------
# Landing checks of ECO 1
# ----------------------------------------------------------------------
# The patched testbench on the patched RTL, the ECO on the routed
# database that the flow step built, and the release's own checks on
# the ECO layout
ci-eco_function:
	$(MAKE) eco_source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_eco_function

ci-eco_flow:
	$(MAKE) eco

ci-eco_equivalence:
	$(MAKE) eco_equivalence

ci-eco_scan_shift:
	$(MAKE) eco_scan_shift

ci-eco_reset_xcheck:
	$(MAKE) eco_reset_xcheck

ci-eco_reset_xcheck_netlist:
	$(MAKE) eco_reset_xcheck_netlist

ci-eco_bench_netlist:
	$(MAKE) eco_bench_netlist

# The ECO moves no placed cell, so the routed layout is held to the
# targets with the release's placed DEF telling which cells came later.
ci-eco_floorplan:
	python3 scripts/check_floorplan.py --placed $(PNR_OUT)/6_detail_place.def --routed $(ECO_FLOW)/final.def

ci-eco_clocks ci-eco_trunks: ci-eco_%:
	$(MAKE) ci-$* PNR_OUT=$(ECO_FLOW)

ci-eco_breakdown:
	$(MAKE) ci-breakdown PNR_OUT=$(ECO_FLOW) BREAKDOWN_ARGS="--stages $(PNR_OUT) --label eco1"

# ----------------------------------------------------------------------
# ECO 2 timer against sign-off
# ----------------------------------------------------------------------
# teco_measure signs off the timing and power of ECO 1's layout with the
# kit's Liberty (the start of ECO 2), which misses setup, so its verdict
# is not taken as the target's status; the report is what counts.
# teco_correlation compares the ECO stage's timer with sign-off at every
# mode and corner, on the start and on the routed ECO, and fails on a
# difference over 0.010 ns that eco/eco2/timer_causes does not name.
TECO_MEASURE = $(BUILD)/signoff/eco2_start

.PHONY: teco_measure teco_correlation
teco_measure:
	-signoff run $(TECO_CONFIG) -D layout=$(ECO_FLOW) --only timing,power -j $(THREADS) --out $(TECO_MEASURE)

teco_correlation:
	python3 scripts/timer_correlation.py --report $(TECO_FLOW)/reports/eco_capture.rpt \
	    --title "Worst slack of the start database" --signoff $(TECO_MEASURE)/report.json --causes eco/eco2/timer_causes
	python3 scripts/timer_correlation.py --report $(TECO_FLOW)/reports/eco_check.rpt \
	    --title "Worst slack of the routed ECO" --signoff $(BUILD)/signoff/$(DESIGN)_eco2/report.json \
	    --causes eco/eco2/timer_causes

# ----------------------------------------------------------------------
# Landing checks of ECO 2
# ----------------------------------------------------------------------
# ECO 2 changes no logic: the checks of ECO 1 run on the ECO 2 layout
# with ECO 1's patched RTL and testbench, its synthesized netlist as the
# reference and its cases on the netlist.
ECO2_ARGS = ECO=eco2 ECO_BASE=build/eco1/flow ECO_SRC=build/eco1/src ECO_SYNTH=build/eco1/synth \
            ECO_PATCHES="$(sort $(wildcard eco/eco1/*.patch))"

ci-eco2_flow:
	$(MAKE) teco

# The built layout is taken as it stands and never rebuilt here.
ci-eco2_equivalence ci-eco2_scan_shift ci-eco2_reset_xcheck_netlist ci-eco2_bench_netlist: ci-eco2_%:
	$(MAKE) -o $(TECO_FLOW)/final.odb -o $(TECO_FLOW)/final.def -o $(TECO_FLOW)/final.v eco_$* $(ECO2_ARGS)

# ECO 2 grows cells into the fill beside them and places new ones in
# the fill, so the routed layout is held to the targets as ECO 1's is.
# Its capture registers take the scan cell with set and reset
# (eco_capture(cells) in eco/eco2/edit.tcl), which the chains then hold.
TECO_REGISTERS = sg13g2_sdfbbp_1
ci-eco2_floorplan:
	python3 scripts/check_floorplan.py --placed $(PNR_OUT)/6_detail_place.def --routed $(TECO_FLOW)/final.def \
	    --registers $(TECO_REGISTERS)

ci-eco2_clocks ci-eco2_trunks: ci-eco2_%:
	$(MAKE) ci-$* PNR_OUT=$(TECO_FLOW)

# Cells that no stage of the release flow holds are ECO 1's and ECO 2's.
ci-eco2_breakdown:
	$(MAKE) ci-breakdown PNR_OUT=$(TECO_FLOW) BREAKDOWN_ARGS="--stages $(PNR_OUT) --label eco1_eco2"
