# What-if timings of the ECO 2 layout (make teco_whatif): each line names
# a case, the net whose parasitics are scaled, the factor on its
# resistances and the factor on its wire capacitances, then a title.
# The net is the clock tap net that feeds the SRAM clock of line-store
# slot 2 bank 0 and the leaf buffers of its read registers. A wire of
# twice the width and twice the spacing has half the resistance and, by
# a rough estimate, a quarter more capacitance; a resistance of a
# hundredth bounds what any wire on that net could give.
as_routed  clk_core_tap_13_net  1     1     the routed wire, as extracted
wide       clk_core_tap_13_net  0.5   1.25  a double-width wire on the tap net
ideal      clk_core_tap_13_net  0.01  1     the tap net without resistance, a bound
