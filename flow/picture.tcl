# Layout picture of a placed level: macros, cells and pins, without the
# grid and the routing tracks, which would hide the cells

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {{Tracks/Pref} false} \
    -display_option {{Tracks/Non Pref} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(PICTURE_OUT)
