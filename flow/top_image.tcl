# Top layout picture

read_db $::env(IMAGE_DB)

# Show cells and macros over the supply straps
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible true
save_image -resolution $::env(IMAGE_UM_PER_PIXEL) $::env(IMAGE_OUT)
puts "image: wrote $::env(IMAGE_OUT)"
