# Layout picture
#
# LAYOUT_ODB is the database and LAYOUT_PNG the picture. LAYOUT_VIEW is
# "density" (the default: cells and macros with the placement density map)
# or "routing" (signal and clock wires on M2 to M7, without the grid).

# Read the database named by LAYOUT_ODB
read_db $::env(LAYOUT_ODB)
set ::layout_view density
if {[info exists ::env(LAYOUT_VIEW)]} {
  set ::layout_view $::env(LAYOUT_VIEW)
}
if {$::layout_view ni {density routing}} {
  error "layout_image: LAYOUT_VIEW must be density or routing, not $::layout_view"
}

set image_steps {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  if {$::layout_view eq "density"} {
    # Cells and macros without the power grid
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  } else {
    # Signal and clock wires; the supply nets and fill stay hidden
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  set resolution [expr {$::layout_view eq "density" ? 0.5 : 1.0}]
  save_image -resolution $resolution $::env(LAYOUT_PNG)
}
gui::show $image_steps false
