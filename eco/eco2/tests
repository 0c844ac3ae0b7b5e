# ======================================================================
# tests : testbench cases run on the routed netlist of ECO 2
# ======================================================================

# ECO 2 changes no logic, so ECO 1's cases run on its netlist.
reset_fe_core_stopped
reset_core_fe_stopped
reset_fe
reset_core
