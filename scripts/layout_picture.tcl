# Layout picture of a database, for the run records
# Environment: PICTURE_ODB, PICTURE_PNG, PICTURE_RESOLUTION (um per pixel),
# and optionally PICTURE_AREA (x1 y1 x2 y2 in um) and PICTURE_SELECT
# (instance name patterns, highlighted)
read_db $::env(PICTURE_ODB)

# Cells and macros only; nets and the upper grid hide the placement
set view {
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Misc/Detailed view} visible true
  gui::fit
}
if {[info exists ::env(PICTURE_SELECT)]} {
  foreach pattern $::env(PICTURE_SELECT) {
    append view "select -type Inst -name {$pattern} -highlight 0\n"
  }
}
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area [list -area $::env(PICTURE_AREA)]
}
append view "save_image $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)\nexit\n"
gui::show $view false
