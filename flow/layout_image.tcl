# LAYOUT PICTURE
# Display controls need the GUI, so the picture shows the default layers.
read_db $::env(IMAGE_ODB)
save_image -width 600 $::env(IMAGE_PNG)
