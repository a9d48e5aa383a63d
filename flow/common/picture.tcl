foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# cells and macros only, without wires, supply shapes or cell pins
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {{Shape Types/Routing/*} false} \
    -display_option {{Nets/*} false} \
    -display_option {{Misc/Instances/*} false} \
    $::env(IMAGE)
