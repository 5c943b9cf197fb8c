# Netlist and placement-estimated parasitics of a level that is not yet routed

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

set out $::env(ESTIMATE_OUT)
file mkdir $out
write_verilog $out/final.v
estimate_parasitics -placement -spef_file $out/estimate.spef
