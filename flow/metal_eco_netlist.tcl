# The metal-only ECO's final top as a database and a netlist, from its DEF

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_def $::env(STAGE_IN)
set build $::env(BUILD_DIR)

write_db $build/final.odb
write_verilog $build/final.v
