# Top layout picture

read_db $::env(IMAGE_DB)

# Draw the placement density over the macros
# Single cells are below one pixel at this scale, so the density map shows
# where the top logic sits. The supply straps are left out.
save_image -resolution $::env(IMAGE_UM_PER_PIXEL) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} $::env(IMAGE_OUT)
puts "image: wrote $::env(IMAGE_OUT)"
