# Layout picture

# Read the database named by LAYOUT_ODB
read_db $::env(LAYOUT_ODB)

# Draw cells and macros without the power grid, then write LAYOUT_PNG
set image_steps {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution 0.5 $::env(LAYOUT_PNG)
}
gui::show $image_steps false
