foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The strip's horizontal wires on M2, M4 and M6 over the cells and macros. The vertical layers
# above M4 run over the register files and would hide them.
save_image -width $::env(IMAGE_WIDTH) -area $::env(IMAGE_AREA) \
    -display_option {{Misc/Instances/*} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Layers/M3} false} \
    -display_option {{Layers/M5} false} \
    -display_option {{Layers/M7} false} \
    -display_option {{Layers/V7} false} \
    -display_option {{Shape Types/Routing/*} true} \
    $::env(IMAGE)
