# Layout picture of a placed level

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid and the routing tracks would hide the cells.
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {{Tracks/Pref} false} \
    -display_option {{Tracks/Non Pref} false} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(PICTURE_OUT)
