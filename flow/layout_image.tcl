# LAYOUT PICTURE
read_db $::env(IMAGE_ODB)
gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1000 $::env(IMAGE_PNG)
