source $::env(FLOW_DIR)/lib/load.tcl

read_db $::env(IMAGE_DB)

save_image -width 1800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
