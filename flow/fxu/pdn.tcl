# -----------------------------------------------------------------------------
# pdn.tcl  Top power grid from M1 rails to M9 pins
# -----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 straps run in pairs in the free 20 um of each 30-um period of the
# mesh-link bands (see routing.tcl), so that the reserved third stays clear
# of power. M7 carries the current between M8 straps, so M8 and M9 are laid
# at 20 um, which shortens every M7 and M8 run to a quarter of its drop.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 30.0 -offset 3.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 30.0 -offset 13.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 20.0 -offset 5.0

# The kit's default via arrays above M5 break the cut spacing rules, so the
# cut pitch is given for M6 to M7 and M8 to M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their M5 straps are the supply pins, met by the top's M6 straps.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells fxu_port
add_pdn_connect -grid partition -layers {M5 M6}

# SRAMs
# The SRAM supply pins run along M4; M5 straps over each macro meet them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
