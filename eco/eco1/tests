# ======================================================================
# tests : testbench cases of ECO 1 run on its routed netlist
# ======================================================================

reset_fe_core_stopped
reset_core_fe_stopped
reset_fe
reset_core
