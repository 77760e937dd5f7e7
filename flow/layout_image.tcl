# LAYOUT PICTURE
# Standard cells are drawn only at about two pixels a site, so the picture
# is saved large and scaled down afterwards. Supply nets are hidden, so the
# placed cells show between the straps.
read_db $::env(IMAGE_ODB)
save_image -width 1400 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(IMAGE_PNG)
