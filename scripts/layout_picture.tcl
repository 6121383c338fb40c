# Layout picture of a database, for the run records
# Environment: PICTURE_ODB, PICTURE_PNG, PICTURE_RESOLUTION (um per pixel)
read_db $::env(PICTURE_ODB)

# Cells and macros only; nets and the upper grid hide the placement
set view {
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Misc/Detailed view} visible true
  gui::fit
}
append view "save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)\nexit\n"
gui::show $view false
