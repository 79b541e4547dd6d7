read_db $::env(PICTURE_DB)
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} $::env(BUILD_DIR)/picture.png
