# Synthesis of one level, driven by the variables that the Makefile exports

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# Libraries, slow corner; standard cells first, as they set the units
foreach lib $::env(SYNTH_LIBERTY) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Design, with the product's defines (none for the base product)
set options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
    lappend options -blackbox $module
}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend options -define $define
    }
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Registers keep their names and polarity so that the sign-off comparison
# with the RTL can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Aim at 80% of the period. Aimed at the full period, synthesis spends every
# spare picosecond on area and builds ripple adders, so a path lands at zero
# slack before the clock tree and wires; 80% cost about 0.5% of area at the
# top and left 1.2 ns.
set_layout_estimate -figures {aim 0.8}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Reports and netlist
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
