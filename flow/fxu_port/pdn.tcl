# -----------------------------------------------------------------------------
# pdn.tcl  Partition power grid, rails and M5 strap pins
# -----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M5 straps are the partition's supply pins. The top meets them with its
# own M6 straps, so they run the full height of the core. At a 5.4-um pitch
# the M2 rails between them dropped 1.04% of the supply, over the 1% that
# the partition is allowed, so the pitch is 2.7 um.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
