# -----------------------------------------------------------------------------
# picture.tcl  Layout picture from a DEF
# -----------------------------------------------------------------------------

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Offscreen, the view has no size of its own, so the die is given as the area.
set die [[ord::get_db_block] getDieArea]
set area [list \
  [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Units in colour, by the prefix of their instance names
set group 0
foreach prefix $::env(PICTURE_UNITS) {
  select -type Inst -name "${prefix}*" -highlight $group
  incr group
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
