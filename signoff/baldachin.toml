# ======================================================================
# baldachin.toml : sign-off configuration of the flat level
# ======================================================================

include = ["signoff/baldachin.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 4

# Results folders; -D flow=NAME or -D synth=NAME judges other ones.
[vars]
flow  = "flow"
synth = "synth"

[files]
synth = "build/baldachin/$synth/baldachin.v"
def   = "build/baldachin/$flow/final.def"
gds   = "build/baldachin/$flow/final.gds"

# ----------------------------------------------------------------------
# Corners: the kit's standard-cell Liberty (revision 0.1.4), which the
# flow reads too. The SRAMs keep the kit's views.
# ----------------------------------------------------------------------
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/baldachin.sdc"]

[[mode]]
name = "func_aged"
sdc  = ["constraints/baldachin.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/baldachin.sdc"]

[[mode]]
name = "shift_aged"
sdc  = ["constraints/baldachin.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------
# Port budgets the specification adds to the locked ones
# ----------------------------------------------------------------------
# The front-end and point ports keep their functional budgets in the
# shift modes, where both clocks run at 40 ns.
[[timing.port]]
name     = ["fe_*"]
modes    = ["shift", "shift_aged"]
input_ns = [0.0, 4.0]

[[timing.port]]
name     = ["pt_ready"]
modes    = ["shift", "shift_aged"]
input_ns = [0.0, 3.8]

[[timing.port]]
name      = ["pt_valid", "pt_data", "st_*"]
output_ns = [0.0, 3.5]

# Scan ports get a quarter of the period of their chain's clock.
[[timing.port]]
name      = ["scan_in"]
input_pct = [0.0, 25.0]

[[timing.port]]
name       = ["scan_out"]
output_pct = [0.0, 25.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 15

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
# Crossing FIFO pointers and counts, each Gray coded
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_fifo.write_gray_q"]
stages = 3
reason = "Gray write pointer into clk_core, one stage more than the write-side reset indication so the core holds before a cleared pointer arrives"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_fifo.read_gray_q"]
stages = 2
reason = "Gray read pointer into clk_fe, for the full flag"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_fifo.drop_gray_q"]
stages = 3
reason = "Gray drop count into clk_core, forced to 0 during the core's hold"

# Reset, hold and start indications, one bit each
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_fifo.write_reset_q"]
stages = 2
reason = "write-side reset indication into clk_core, the request of the reset handshake, whose stages reset high and raise the core's hold"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_fifo.core_hold_q"]
stages = 2
reason = "core hold indication into clk_fe, whose stages reset low so that only a hold raised after the write-side reset counts as the acknowledgement"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_fifo.running_q"]
stages = 2
reason = "write side running, into clk_core for st_ready"

# FIFO words
[[crossing]]
scheme = "qualified"
from   = ["u_cdc_fifo.g_entry[*].entry_q"]
reason = "FIFO words, popped only below the synchronized Gray write pointer, so a word is stable for at least two clk_core cycles before it is read"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fe_n"]
modes  = ["func", "func_aged"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in each domain that it resets"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_fe_n"]
modes  = ["shift", "shift_aged"]
reason = "test_mode bypasses the reset synchronizers and hands every register reset to its port, which the tester holds released while the chains shift"

# Static test control
[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "static within a mode, low in operation and high in shift, changed only while the clocks wait"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are swapped in and stitched by location after placement, and scan_out is tied low in the RTL"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["fe_record[32]", "fe_record[33]", "fe_record[34]", "fe_record[35]",
          "fe_record[36]", "fe_record[37]", "fe_record[38]", "fe_record[39]",
          "fe_record[48]", "fe_record[49]", "fe_record[50]"]
reason = "record bits that no record type uses, which the interface specification has the block ignore"

# ----------------------------------------------------------------------
# Coverage and power
# ----------------------------------------------------------------------
[[coverage.exclude]]
module = "mpia_scorer"
text   = ["combined_cost[i][j] = total_cost[i][j][10] ? 10'd1023"]
reason = "the combined cost is at most 511 + 236 + 255 = 1002, so the saturation at 1023 is never taken"

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "mix_from_ns"
to_ns    = "mix_to_ns"

# ----------------------------------------------------------------------
# Goals of release 2.0
# ----------------------------------------------------------------------
# Release 2.0 gates the FIFO entries' clocks against release 1.3 (131.23
# mW, 1,902,520 um2, 114,898 instances) and keeps its slack margins. The
# routed netlist's instance count, at most 112,000, is gated by make
# breakdown.
[[goal]]
figure = "power_mw"
max    = 115.0

[[goal]]
figure = "cell_area_um2"
max    = 1880000

[[goal]]
figure = "setup_slack_ns"
min    = 0.037

[[goal]]
figure = "hold_slack_ns"
min    = 0.050

# ----------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------
# The kit's extra rules run on one core and take over an hour on this
# die; a release over 10,000 cells leaves them out as well.
[decks]
extra_rules = false
