# Layout picture

read_db $::env(IMAGE_DB)
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
