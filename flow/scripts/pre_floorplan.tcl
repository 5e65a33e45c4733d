# -----------------------------------------------------------------------------
# pre_floorplan.tcl  Cell restrictions ahead of floorplan repair
# -----------------------------------------------------------------------------

# The floorplan step resizes cells before any later step bars the small
# drive strengths, so the list is applied here already.
set_dont_use $::env(DONT_USE_CELLS)
