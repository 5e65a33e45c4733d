# -----------------------------------------------------------------------------
# handoff_spef.tcl  One corner's parasitics of a final layout
# -----------------------------------------------------------------------------

set kit    $::env(KIT_DIR)
set corner $::env(SPEF_CORNER)
set rules  $::env(SPEF_RULES)

read_db $::env(SPEF_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Via resistance
# Neither the extraction rules nor the technology LEF give a cut its
# resistance, so each cut layer takes the kit's figure from setRC.tcl, which
# is in kilohms.
set cuts 0
set settings [open $kit/setRC.tcl]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $settings
if {$cuts == 0} {
  error "no via resistance in $kit/setRC.tcl"
}

# Extraction
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF_FILE)
puts "PASS extraction [$block getName] $corner: [file size $::env(SPEF_FILE)] bytes"
