# Routed parasitics of a level at one corner, extracted as sign-off does

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source flow/corners.tcl
extract_for_corner $::env(EXTRACT_OUT) $::env(EXTRACT_CORNER)
