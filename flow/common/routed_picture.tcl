foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# signal and clock wires over the cells and macros, without the supply grid or the cells' shapes
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {{Misc/Instances/*} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Shape Types/Routing/*} true} \
    $::env(IMAGE)
