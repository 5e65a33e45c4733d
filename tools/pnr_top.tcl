# -----------------------------------------------------------------------------
# pnr_top.tcl  Layout tool settings of the top
# -----------------------------------------------------------------------------

# The settings are kept in the database, so later stages repair with them.
# Setup repair goes on past a worst end that it cannot close, and closes the
# ends within reach, instead of stopping at that end.
set_opt_config -close_reachable 1
