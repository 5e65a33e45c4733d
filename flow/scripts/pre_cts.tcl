# -----------------------------------------------------------------------------
# pre_cts.tcl  Clock wire estimate ahead of the tree
# -----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, while the trunks run on M5
# at about 19, so the tree would be built for far more delay than it has.
set_wire_rc -clock -layer M5
