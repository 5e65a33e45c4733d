# -----------------------------------------------------------------------------
# gcd_slow_root.sdc  Clock path derate past the insertion limit
# -----------------------------------------------------------------------------
set_timing_derate -late -clock -cell_delay 5.0
set_timing_derate -late -clock -net_delay  5.0
