# ======================================================================
# timer_causes : named causes of the ECO timer's differences from
# sign-off over 0.010 ns, by mode, corner and kind
# ======================================================================
# Read by scripts/timer_correlation.py, which fails on a difference over
# the limit that no line names, and on a line that no difference needs.
# Each line was read off both timers' worst path of that mode and corner
# on the ECO 1 layout (run r11): the same path and cells, apart from
# what the cause names. Every one is a path from an input port, with
# more than 1.6 ns of slack; the register-to-register and SRAM paths
# agree within 0.001 ns.
#
# pt_ready: the input delay counts from the clock arrival at the register
# nearest the mean arrival, which the constraints pick from the timer's
# own arrivals; the place-and-route timer picks another register of a
# gated branch, 0.015 to 0.020 ns earlier.
func       typ_1p20V_25C    setup  pt_ready input path: the input delay's reference register differs (earlier arrival in the place-and-route timer)
func       fast_1p32V_m40C  setup  pt_ready input path: the input delay's reference register differs (earlier arrival in the place-and-route timer)
func_aged  typ_1p20V_25C    setup  pt_ready input path: the input delay's reference register differs (earlier arrival in the place-and-route timer)
func_aged  fast_1p32V_m40C  setup  pt_ready input path: the input delay's reference register differs (earlier arrival in the place-and-route timer)
#
# rst_core_n: the release path (set_max_delay, recovery at a register's
# reset pin) counts from a reference arrival 0.038 ns later at the slow
# corner, and the place-and-route timer gives the port's driving cell no
# delay on it (0.065 ns at the slow corner in sign-off).
shift      typ_1p20V_25C    setup  rst_core_n release path: reference arrival and port driver delay differ
shift      fast_1p32V_m40C  setup  rst_core_n release path: reference arrival and port driver delay differ
shift      slow_1p08V_125C  setup  rst_core_n release path: reference arrival and port driver delay differ
shift_aged typ_1p20V_25C    setup  rst_core_n release path: reference arrival and port driver delay differ
shift_aged fast_1p32V_m40C  setup  rst_core_n release path: reference arrival and port driver delay differ
shift_aged slow_1p08V_125C  setup  rst_core_n release path: reference arrival and port driver delay differ
