# ======================================================================
# Makefile : build, flow and sign-off targets of baldachin
# ======================================================================

ROOT    := $(abspath .)
BUILD   := build
DESIGN  := baldachin
CONFIG  := signoff/$(DESIGN).toml
THREADS ?= 8

# The hand-off views are those of the release layout, timed with the
# kit's standard-cell Liberty, and its sign-off report.
HANDOFF_DB           ?= build/$(DESIGN)/flow/final.odb
HANDOFF_GDS          ?= build/$(DESIGN)/flow/final.gds
HANDOFF_OUT          ?= build/$(DESIGN)/handoff
HANDOFF_SIGNOFF      ?= build/signoff/$(DESIGN)/report.json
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

# The release layout, built first when it is missing. SIGNOFF_ARGS=--record
# renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=

signoff: gds
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)

clean-signoff:
	rm -rf $(BUILD)/signoff

# ----------------------------------------------------------------------
# Layout picture of the README
# ----------------------------------------------------------------------

PICTURE_DEF ?= $(BUILD)/$(DESIGN)/flow/final.def

.PHONY: picture
picture: doc/images/baldachin_layout.png

doc/images/baldachin_layout.png: $(PICTURE_DEF) scripts/layout_picture.py
	LAYOUT=$(PICTURE_DEF) PICTURE=$@ BLOCK=$(DESIGN) klayout -zz -r scripts/layout_picture.py

# ----------------------------------------------------------------------
# Landing checks (the README's test command is `make ci`)
# ----------------------------------------------------------------------
CI_STEPS ?= function flow equivalence scan_shift reset_xcheck reset_xcheck_netlist fifo_test_mode fifo_test_mode_netlist \
            early floorplan slack clocks trunks breakdown lef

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

ci-fifo_test_mode:
	$(MAKE) fifo_test_mode

ci-fifo_test_mode_netlist:
	$(MAKE) fifo_test_mode_netlist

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
BREAKDOWN_MAX_INSTANCES ?= 112000
BREAKDOWN_MAX_AREA      ?= 1880000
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

# The flow's final timing against sign-off's, endpoint by endpoint: the
# 100 worst setup endpoints at the slow corner and the 100 worst hold
# endpoints at the fast corner with aged capture clocks
.PHONY: correlation
correlation:
	python3 scripts/timer_correlation.py --flow $(PNR_OUT)/reports/final_endpoints.rpt \
	    --signoff $(BUILD)/signoff/$(DESIGN)/timing

# Pins and size of the hand-off abstract against release 1.3, of which
# this block is a drop-in replacement
.PHONY: lef_check ci-lef
lef_check:
	python3 scripts/lef_compare.py --check $(HANDOFF_OUT)/baldachin.lef --reference signoff/baldachin_1.3.pins

# As for the reports above, a pin difference passes CI only while
# signoff/pending lists lef_compare:pins; any other failure fails.
ci-lef:
	$(MAKE) -o $(HANDOFF_DB) $(HANDOFF_OUT)/baldachin.lef
	@mkdir -p $(REPORT_LOGS)
	-$(MAKE) -s --no-print-directory lef_check > $(REPORT_LOGS)/lef_compare.log 2>&1
	@verdict=$$(grep '^lef_compare: ' $(REPORT_LOGS)/lef_compare.log | tail -n 1); echo "$$verdict"; \
	if [ "$$verdict" = "lef_compare: pass" ]; then exit 0; fi; \
	if echo "$$verdict" | grep -Eq '^lef_compare: FAIL [0-9]+ differences?$$' \
	    && grep -q '^lef_compare:pins ' signoff/pending; then \
	    echo "lef_compare: open, the pin differences are listed in signoff/pending"; exit 0; fi; \
	echo "lef_compare: FAIL"; exit 1

ci-trunks:
	@mkdir -p $(REPORT_LOGS)
	rm -f $(REPORT_LOGS)/trunk_report.log
	-timeout 900 $(MAKE) -o $(PNR_OUT)/final.odb trunk_report
	python3 scripts/report_gate.py trunk_report $(REPORT_LOGS)/trunk_report.log
