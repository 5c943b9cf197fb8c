# Layout picture of a routed level: cells, macros and the grid

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal wires, fill cells, tracks and the layers named for the level (the
# Metal1 rails, and at the top the TopMetal2 straps over the thin band)
# would cover the cells; the other straps of the grid stay.
set options {}
foreach layer $::env(PICTURE_HIDE) {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {{Tracks/Pref} false} \
    -display_option {{Tracks/Non Pref} false} \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    {*}$options \
    $::env(PICTURE_OUT)
