# The lane's port delays in one mode, as the timer reads the lane's constraints

foreach lib $::env(BUDGET_LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(BUDGET_NETLIST)
link_design $::env(BUDGET_LANE)

set SIGNOFF_MODE $::env(BUDGET_MODE)
read_sdc $::env(BUDGET_SDC)
write_sdc -digits 3 $::env(BUDGET_OUT)
puts "budgets written: $::env(BUDGET_MODE)"
