# -----------------------------------------------------------------------------
# scan_swap.tcl  Replace plain flops with scan flops
# -----------------------------------------------------------------------------

# The kit's scan flop has the same QN output and drive strengths as the plain
# one, but different pins, so each flop is rebuilt under its own name. Until
# the chains are stitched, SI reads the flop's own QN and SE is scan_en.

set block     [ord::get_db_block]
set db        [ord::get_db]
set scan_net  [[$block findBTerm scan_en] getNet]
set swapped   0

foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $plain -> drive flavour] } {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for { pin net } $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  [$scan_inst findITerm SE] connect $scan_net
  incr swapped
}

utl::info FLW 901 "Scan swap: $swapped flops replaced by SDFH."

# Exceptions on the old flops are dropped with them. The constraints are read
# again, so that they name the new flops before the floorplan's SDC is written.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
