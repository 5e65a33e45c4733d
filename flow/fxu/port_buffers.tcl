# -----------------------------------------------------------------------------
# port_buffers.tcl  Input port buffers kept through repair
# -----------------------------------------------------------------------------

# Later repairs moved the loads of three src_id buffers onto the port net
# and dropped the buffer, which leaves a port that meets logic directly.
# The net from each input to its one buffer is therefore held as it is.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] != 1 } {
    continue
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  if { ![$master isBlock] && [string match BUF* [$master getName]] } {
    set_dont_touch [get_nets [$net getName]]
    incr held
  }
}
utl::info FLW 921 "Held $held input port nets with their buffers."
