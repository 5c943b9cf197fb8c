# Hold at one corner as sign-off reads it: the routed level extracted and
# timed by sign-off's own tools, and the endpoints short of the target

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
foreach lib $::env(CORNER_LIBERTY) {
    read_liberty $lib
}
set level $::env(LEVEL)
source flow/$level/settings.tcl
read_def $::env(HOLD_DEF)

set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# Parasitics by sign-off's own extractor, which made hold at the top 65 ps
# worse than the router's extraction did
source flow/corners.tcl
set spef [file rootname $::env(HOLD_OUT)].spef
extract_for_corner $spef $::env(HOLD_CORNER)
read_spef $spef

set out [open $::env(HOLD_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
}
close $out
puts "hold check: $count endpoints under $hold_target ns"
