# ======================================================================
# sim.mk : poppy runs of the scan shift and four-state reset checks
# ======================================================================

SIM_TOP     ?= baldachin
SIM_THREADS ?= 4
SIM_SEED    ?= 1

# Kit models: cells through their UDPs, and the SRAMs with their cores.
# Specify blocks are left out, so every cell is without delay and the
# macros' timing checks stay quiet.
SIM_CELLS  = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_MACROS = $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v) \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_RUN    = poppy sim -nospecify --timescale 1ns/1ps --seed $(SIM_SEED) \
             --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# $(call sim_verdict,LOG,PASS LINE): the run's exit and its pass line
define sim_verdict
	status=$$?; \
	grep -E '^(ERROR|FATAL|Error|error)' $(1) | head -n 20; \
	tail -n 3 $(1); \
	if [ $$status -ne 0 ]; then echo "$(notdir $(basename $(1))): simulator exit $$status"; exit 1; fi; \
	grep -q '^$(2)' $(1) || { echo "$(notdir $(basename $(1))): no '$(2)' line"; exit 1; }
endef

.PHONY: scan_shift reset_xcheck reset_xcheck_netlist

# ----------------------------------------------------------------------
# Scan shift through every chain of the last netlist
# ----------------------------------------------------------------------
SCAN_NETLIST ?= $(EQ_NETLIST)
SCAN_DIR     ?= build/$(SIM_TOP)/scan_shift

scan_shift: $(SCAN_NETLIST) scripts/scan_shift.py tests/scan_shift_tb.sv
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --top $(SIM_TOP) \
	    --liberty $(LIB_SLOW) $(SRAM_LIB_SLOW) \
	    --include $(SCAN_DIR)/scan_chains.svh --report $(SCAN_DIR)/chains.txt
	$(SIM_RUN) --top scan_shift_tb +incdir+$(SCAN_DIR) tests/scan_shift_tb.sv \
	    $(SCAN_NETLIST) $(SIM_CELLS) $(SIM_MACROS) > $(SCAN_DIR)/scan_shift.log 2>&1; \
	$(call sim_verdict,$(SCAN_DIR)/scan_shift.log,SCAN SHIFT PASS)

# ----------------------------------------------------------------------
# Four-state reset run of the RTL
# ----------------------------------------------------------------------
XCHECK_FILES   ?= rtl/files.f
XCHECK_RECORDS ?= tests/cases/reset_xcheck_records.hex
XCHECK_DIR     ?= build/$(SIM_TOP)/reset_xcheck

# Fewest clock gates: 79 FIFO entry gates, 5 gates of other load groups
# and 16 per-channel gates
XCHECK_GATES   ?= 100

# The gate outputs are taken from the scopes of a dump at time 0
reset_xcheck: $(XCHECK_FILES) tests/reset_xcheck_tb.sv $(XCHECK_RECORDS) scripts/gate_outputs.py
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	$(SIM_RUN) --top $(SIM_TOP) -f $(XCHECK_FILES) $(SIM_CELLS) $(SIM_MACROS) \
	    -timeout 1 -vcd $(XCHECK_DIR)/elaborated.vcd > $(XCHECK_DIR)/elaborated.log 2>&1 \
	    || { tail -n 20 $(XCHECK_DIR)/elaborated.log; exit 1; }
	python3 scripts/gate_outputs.py --dump $(XCHECK_DIR)/elaborated.vcd --least $(XCHECK_GATES) \
	    --include $(XCHECK_DIR)/gate_outputs.svh
	$(SIM_RUN) --top reset_xcheck_tb +incdir+$(XCHECK_DIR) -f $(XCHECK_FILES) tests/reset_xcheck_tb.sv \
	    $(SIM_CELLS) $(SIM_MACROS) +records=$(XCHECK_RECORDS) > $(XCHECK_DIR)/reset_xcheck.log 2>&1; \
	$(call sim_verdict,$(XCHECK_DIR)/reset_xcheck.log,RESET XCHECK PASS)

# ----------------------------------------------------------------------
# Four-state reset run of a netlist
# ----------------------------------------------------------------------
# Same testbench and records as the RTL run
XCHECK_NETLIST     ?= $(EQ_NETLIST)
XCHECK_NETLIST_DIR ?= build/$(SIM_TOP)/reset_xcheck_netlist

reset_xcheck_netlist: $(XCHECK_NETLIST) tests/reset_xcheck_tb.sv $(XCHECK_RECORDS) scripts/gate_outputs.py
	rm -rf $(XCHECK_NETLIST_DIR)
	mkdir -p $(XCHECK_NETLIST_DIR)
	python3 scripts/gate_outputs.py --netlist $(XCHECK_NETLIST) --top $(SIM_TOP) --least $(XCHECK_GATES) \
	    --include $(XCHECK_NETLIST_DIR)/gate_outputs.svh
	$(SIM_RUN) --top reset_xcheck_tb +incdir+$(XCHECK_NETLIST_DIR) tests/reset_xcheck_tb.sv $(XCHECK_NETLIST) \
	    $(SIM_CELLS) $(SIM_MACROS) +records=$(XCHECK_RECORDS) > $(XCHECK_NETLIST_DIR)/reset_xcheck.log 2>&1; \
	$(call sim_verdict,$(XCHECK_NETLIST_DIR)/reset_xcheck.log,RESET XCHECK PASS)

# ----------------------------------------------------------------------
# FIFO order and contents in test mode, RTL and netlist
# ----------------------------------------------------------------------
# Ports only, so one testbench serves both
FIFO_TEST_FILES       ?= rtl/files.f
FIFO_TEST_DIR         ?= build/$(SIM_TOP)/fifo_test_mode
FIFO_TEST_NETLIST     ?= $(EQ_NETLIST)
FIFO_TEST_NETLIST_DIR ?= build/$(SIM_TOP)/fifo_test_mode_netlist

.PHONY: fifo_test_mode fifo_test_mode_netlist

fifo_test_mode: $(FIFO_TEST_FILES) tests/fifo_test_mode_tb.sv
	rm -rf $(FIFO_TEST_DIR)
	mkdir -p $(FIFO_TEST_DIR)
	$(SIM_RUN) --top fifo_test_mode_tb -f $(FIFO_TEST_FILES) tests/fifo_test_mode_tb.sv \
	    $(SIM_CELLS) $(SIM_MACROS) > $(FIFO_TEST_DIR)/fifo_test_mode.log 2>&1; \
	$(call sim_verdict,$(FIFO_TEST_DIR)/fifo_test_mode.log,FIFO TEST MODE PASS)

fifo_test_mode_netlist: $(FIFO_TEST_NETLIST) tests/fifo_test_mode_tb.sv
	rm -rf $(FIFO_TEST_NETLIST_DIR)
	mkdir -p $(FIFO_TEST_NETLIST_DIR)
	$(SIM_RUN) --top fifo_test_mode_tb tests/fifo_test_mode_tb.sv $(FIFO_TEST_NETLIST) \
	    $(SIM_CELLS) $(SIM_MACROS) > $(FIFO_TEST_NETLIST_DIR)/fifo_test_mode.log 2>&1; \
	$(call sim_verdict,$(FIFO_TEST_NETLIST_DIR)/fifo_test_mode.log,FIFO TEST MODE PASS)

# ----------------------------------------------------------------------
# Clock gate and load enable rates in the workload's power window
# ----------------------------------------------------------------------
# A first run of the bench gives the window, and a second one with the
# monitor beside the bench counts in it.
ENABLE_FILES ?= rtl/files.f
ENABLE_TEST  ?= workload
ENABLE_DIR   ?= build/$(SIM_TOP)/enable_rates
ENABLE_GATES ?= $(XCHECK_GATES)

# Read when the recipe runs, so other targets do not pay for it
ENABLE_BENCH_TOP   = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
ENABLE_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ENABLE_SOURCES     = $(ENABLE_BENCH_FILES) -f $(ENABLE_FILES) $(SIM_CELLS) $(SIM_MACROS) +test=$(ENABLE_TEST)

.PHONY: enable_rates

enable_rates: $(ENABLE_FILES) tests/enable_rates.sv scripts/gate_outputs.py
	rm -rf $(ENABLE_DIR)
	mkdir -p $(ENABLE_DIR)
	$(SIM_RUN) --top $(SIM_TOP) -f $(ENABLE_FILES) $(SIM_CELLS) $(SIM_MACROS) \
	    -timeout 1 -vcd $(ENABLE_DIR)/elaborated.vcd > $(ENABLE_DIR)/elaborated.log 2>&1 \
	    || { tail -n 20 $(ENABLE_DIR)/elaborated.log; exit 1; }
	for pin in CLK:clocks GATE:enables GCLK:outputs; do \
	    python3 scripts/gate_outputs.py --dump $(ENABLE_DIR)/elaborated.vcd --least $(ENABLE_GATES) \
	        --instance $(ENABLE_BENCH_TOP).dut --output $${pin%%:*} --inputs CLK GATE SCE GCLK \
	        --include $(ENABLE_DIR)/gate_$${pin#*:}.svh || exit 1; \
	done
	$(SIM_RUN) --top $(ENABLE_BENCH_TOP) $(ENABLE_SOURCES) > $(ENABLE_DIR)/window.log 2>&1; \
	$(call sim_verdict,$(ENABLE_DIR)/window.log,BENCH PASS)
	from=$$(awk '$$1 == "FIGURE" && $$2 == "mix_from_ns" { print $$3 }' $(ENABLE_DIR)/window.log); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "mix_to_ns" { print $$3 }' $(ENABLE_DIR)/window.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "enable_rates: no power window in window.log"; exit 1; }; \
	echo "$$from $$to" > $(ENABLE_DIR)/window.txt; \
	$(SIM_RUN) --top $(ENABLE_BENCH_TOP) --top enable_rates +incdir+$(ENABLE_DIR) $(ENABLE_SOURCES) \
	    tests/enable_rates.sv +from_ns=$$from +to_ns=$$to > $(ENABLE_DIR)/enable_rates.log 2>&1; \
	$(call sim_verdict,$(ENABLE_DIR)/enable_rates.log,BENCH PASS)
	grep -q '^RATES DONE' $(ENABLE_DIR)/enable_rates.log \
	    || { echo "enable_rates: the run ended before the window did"; exit 1; }
	set -- $$(cat $(ENABLE_DIR)/window.txt); \
	grep -q "^FIGURE mix_from_ns $$1\$$" $(ENABLE_DIR)/enable_rates.log \
	    && grep -q "^FIGURE mix_to_ns $$2\$$" $(ENABLE_DIR)/enable_rates.log \
	    || { echo "enable_rates: the monitor's run moved the window"; exit 1; }
	grep -E '^(WINDOW|ENABLE|LOAD|HOLD|GATES) ' $(ENABLE_DIR)/enable_rates.log > $(ENABLE_DIR)/enable_rates.txt
	grep -Eq '^GATES [1-9][0-9]* of ' $(ENABLE_DIR)/enable_rates.txt \
	    || { echo "enable_rates: no clock gate counted"; exit 1; }
	@grep -E '^(WINDOW|GATES|LOAD|HOLD) ' $(ENABLE_DIR)/enable_rates.txt
