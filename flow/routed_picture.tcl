# Layout picture of a routed level: cells, macros and the grid

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal wires, the Metal1 rails, fill cells and tracks would cover the
# cells; the straps of the grid stay.
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {{Tracks/Pref} false} \
    -display_option {{Tracks/Non Pref} false} \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} \
    -display_option {{Layers/Metal1} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(PICTURE_OUT)
