# -----------------------------------------------------------------------------
# handoff_spef_check.tcl  Parasitics of one corner read back into the timer
# -----------------------------------------------------------------------------

set corner $::env(SPEF_CORNER)

read_db $::env(SPEF_DB)
set block [ord::get_db_block]

# The file is read into the timer with the cells of its own corner. Every
# driver with a load must then carry parasitics. Output pins that synthesis
# left without a load (the unused carry of some full adders) are listed by the
# timer too, and are counted apart.
foreach lib $::env(SPEF_LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF_FILE)

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
puts $report

set total     -1
set partial   -1
set missing   {}
set open_pins 0
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set total $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
  } elseif {$partial >= 0} {
    continue
  } elseif {[regexp {^\s+(\S+)/([^/\s]+)$} $line -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    if {$term eq "NULL"} {
      lappend missing $inst_name/$pin_name
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      incr open_pins
    } else {
      lappend missing $inst_name/$pin_name
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> port_name]} {
    lappend missing $port_name
  }
}

set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr nets
  }
}

set level [$block getName]
if {$total < 0 || $partial < 0 || $total != $open_pins + [llength $missing]} {
  puts "FAIL $level $corner: the annotation report was not read in full"
  exit 1
}
if {[llength $missing] > 0 || $partial > 0} {
  foreach driver [lrange $missing 0 9] {
    puts "FAIL $level $corner: driver $driver has no parasitics"
  }
  puts "FAIL $level $corner: [llength $missing] drivers without and $partial with partial parasitics"
  exit 1
}
puts "PASS parasitics $level $corner: every driver of $nets connected nets is annotated ($open_pins output pins without a load)"
