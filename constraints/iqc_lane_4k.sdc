# Maribo-IQC 4K lane partition, every mode

# The mode comes from sign-off or the flow. The flow's own mode, "layout", is
# func with scan_en left free, so that shift paths are timed and repaired at
# the functional clock too.
if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
} elseif {[info exists ::env(IQC_MODE)]} {
    set mode $::env(IQC_MODE)
} else {
    set mode layout
}

# Clock
set functional_core_period 8.68
if {$mode eq "shift"} {
    set period 40.0
} else {
    set period $functional_core_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
switch $mode {
    func -
    mbist {
        # Test logic idle in functional and MBIST operation
        set_case_analysis 0 [get_ports test_mode]
        # Scan muxes pass functional data
        set_case_analysis 0 [get_ports scan_en]
    }
    capture {
        # In capture the resets come from the pin and read data is forced to 0
        set_case_analysis 1 [get_ports test_mode]
        # Scan muxes pass functional data for the capture edge
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # In shift the resets come from the pin, held inactive by the tester
        set_case_analysis 1 [get_ports test_mode]
        # Scan muxes pass the chain from flop to flop
        set_case_analysis 1 [get_ports scan_en]
    }
    layout {
        # test_mode is static in every mode, so the layout times it as in
        # func and leaves only scan_en free
        set_case_analysis 0 [get_ports test_mode]
    }
}

# Port environment. Timing views of the hardened lane are written without the
# driving cell, which would otherwise be counted into every arc at the top.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
if {![info exists ::iqc_abstract]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
# The outputs drive the top's wires into the band, which flat timing finds
# up to 0.28 pF. They are sized for 0.1 pF rather than a pin's load.
set_load 0.100 $outputs

# Transitions
# Signal transitions stay under 2.0 ns at every corner (specification,
# Budgets), so that the long wires are buffered.
set_max_transition 2.0 [current_design]

# Port budgets
# Every port but clk, rst_n and scan is registered next to its pin inside the
# lane and driven or loaded by a register in the top band. The budget below is
# one set for all four placed positions, about half the period on each side.
# In shift the scan input arrives from the previous lane's lockup latch, half
# a period late, and the scan output leaves from this lane's latch.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
    set input_budget 20.0
    set output_budget 16.0
    set scan_out_budget 16.0
    set reset_budget 20.0
} else {
    set input_budget 3.8
    set output_budget 3.8
    set scan_out_budget 2.0
    set reset_budget 1.5
}
set registered_inputs {}
foreach port $inputs {
    if {[get_name $port] ne "rst_n"} {
        lappend registered_inputs $port
    }
}
set_input_delay {*}$outside -max $input_budget $registered_inputs
set_input_delay {*}$outside -min 0.0 $registered_inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# The lockup latches drive the scan outputs from the falling edge. Outside
# shift the next element takes them at the next rising edge close to the
# pin, in the next lane or at the top, so they leave 2 ns of the half period.
set_output_delay {*}$outside -max $scan_out_budget [get_ports {scan_out[*]}]

# The scan inputs come from the lockup latch of the lane before. That lane's
# scan_out budget has them at its pin by the period less the budget, and the
# top's wire between the two pins takes up to 0.3 ns of the rest, so this
# lane's path from the pin to its segment's first flop keeps what is left.
# The general input budget would let that flop sit 2 ns or more from the
# pin, which the top's half-cycle path between lanes can't afford.
set top_scan_wire 0.3
set scan_in_budget [expr {$period - $scan_out_budget + $top_scan_wire}]
set_input_delay {*}$outside -max $scan_in_budget [get_ports {scan_in[*]}]

# Reset
# rst_n comes from the top's lane reset register next to the pin, through
# the test_mode select, and spreads over the whole lane. It gets most of the
# period for the tree, and is timed by recovery and removal against clk.
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
