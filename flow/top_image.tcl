# Top layout picture

read_db $::env(IMAGE_DB)

# Leave out the supply straps, which would hide everything below M8
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# Draw the placement density over the macros
# Single cells are below one pixel at this scale, so the density map shows
# where the top logic sits in the placed picture.
if {$::env(IMAGE_DENSITY)} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -resolution $::env(IMAGE_UM_PER_PIXEL) {*}$options $::env(IMAGE_OUT)
puts "image: wrote $::env(IMAGE_OUT)"
