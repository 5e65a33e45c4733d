# -----------------------------------------------------------------------------
# pre_cts.tcl  Clock wire estimate and macro clock pins
# -----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, while the trunks run on M5
# at about 19, so the tree would be built for far more delay than it has.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# Macro clock pins held off the tree
# -----------------------------------------------------------------------------
# With CTS_TAP_MACROS set, the clock pins of SRAMs and partitions are taken
# off their nets here, and post_cts.tcl taps each into the built tree at
# its planned arrival. The tree builder would otherwise balance a macro pin
# with the registers, which leaves a partition's own tree latency and the
# scheduled SRAM offsets out of account. Pins on a net that a port drives
# (a partition's pclk) keep their net.
set ::cts_detached {}

if {[info exists ::env(CTS_TAP_MACROS)] && $::env(CTS_TAP_MACROS)} {
  set block [ord::get_db_block]

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      lappend ::cts_detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }

  puts "Macro clock pins held off the tree: [llength $::cts_detached]"
}
