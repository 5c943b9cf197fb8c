# Maribo-IQC 4K top level, every mode

# The mode comes from sign-off or the flow. The flow's own mode, "layout", is
# func with scan_en left free, so that shift paths are timed and repaired at
# the functional clocks too.
if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
} elseif {[info exists ::env(IQC_MODE)]} {
    set mode $::env(IQC_MODE)
} else {
    set mode layout
}

# Clocks
# The core clock is 115.2 MHz, since the 1024x32 tables' read leaves no
# room at 8.138 ns, and the register clock 50 MHz. In shift both run at the
# tester's 25 MHz.
set functional_core_period 8.68
if {$mode eq "shift"} {
    set core_period 40.0
    set register_period 40.0
} else {
    set core_period $functional_core_period
    set register_period 20.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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

# Port environment. The top's timing views are written without the driving
# cell, which would otherwise be counted into every arc once the chip's own
# driver is set against them (clock port included).
if {![info exists ::iqc_abstract]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports out_*]

# Transitions
# Signal transitions stay under 2.0 ns at every corner (specification,
# Budgets), so that the long wires are buffered.
set_max_transition 2.0 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

set beat_inputs [get_ports {in_valid in_frame_start in_data[*]}]
set beat_outputs [get_ports {out_valid out_frame_start out_data[*]}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# The last scan chain holds the register port's own flops, so its pins are
# timed against reg_clk. Every other chain runs on clk.
set chains [llength [get_ports {scan_in[*]}]]
set register_chain [expr {$chains - 1}]
set register_scan_in [get_ports "scan_in\[$register_chain\]"]
set register_scan_out [get_ports "scan_out\[$register_chain\]"]
set core_test_inputs [get_ports {test_mode scan_en}]
set core_scan_out {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
    lappend core_test_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

if {$mode eq "shift"} {
    # Shift: every port 20 ns, with both clocks at 40 ns
    set_input_delay {*}$core -max 20.0 [concat $beat_inputs $core_test_inputs]
    set_input_delay {*}$core -min 0.0 [concat $beat_inputs $core_test_inputs]
    set_output_delay {*}$core -max 20.0 [concat $beat_outputs $core_scan_out]
    set_output_delay {*}$core -min 0.0 [concat $beat_outputs $core_scan_out]
    set_input_delay {*}$register -max 20.0 [concat $register_inputs $register_scan_in]
    set_input_delay {*}$register -min 0.0 [concat $register_inputs $register_scan_in]
    set_output_delay {*}$register -max 20.0 [concat $register_outputs $register_scan_out]
    set_output_delay {*}$register -min 0.0 [concat $register_outputs $register_scan_out]
} else {
    # Input beat from the FFT
    set_input_delay {*}$core -max 3.5 $beat_inputs
    set_input_delay {*}$core -min 0.0 $beat_inputs

    # Corrected beat to the trigger block
    set_output_delay {*}$core -max 3.9 $beat_outputs
    set_output_delay {*}$core -min 0.0 $beat_outputs

    # Register port
    set_input_delay {*}$register -max 9.0 [concat $register_inputs]
    set_input_delay {*}$register -min 0.0 [concat $register_inputs]
    set_output_delay {*}$register -max 9.0 $register_outputs
    set_output_delay {*}$register -min 0.0 $register_outputs

    # Test pins
    # Outside shift test_mode and scan_en hold still and scan_in is not
    # read, so their inputs get a short budget of 1 ns. Their paths reach the
    # lanes' own test pins unregistered.
    set_input_delay {*}$core -max 1.0 $core_test_inputs
    set_input_delay {*}$core -min 0.0 $core_test_inputs
    set_output_delay {*}$core -max 4.3 $core_scan_out
    set_output_delay {*}$core -min 0.0 $core_scan_out
    set_input_delay {*}$register -max 1.0 $register_scan_in
    set_input_delay {*}$register -min 0.0 $register_scan_in
    set_output_delay {*}$register -max 9.0 $register_scan_out
    set_output_delay {*}$register -min 0.0 $register_scan_out
}

# Resets
# rst_n and reg_rst_n are asynchronous to both clocks, and their hold checks
# are cut because release is synchronous inside. Outside test_mode they are
# bounded to one core period into the synchronizers. In test_mode rst_n
# reaches every reset pin past the synchronizers, and the bound is the
# tester's wait after rst_n changes, which is part of the test protocol that
# both products keep.
set test_reset_bound 8.68
set resets [get_ports {rst_n reg_rst_n}]
if {$mode in {shift capture}} {
    # The tester's wait, to every reset pin
    set_max_delay $test_reset_bound -ignore_clock_latency -from $resets
} else {
    # One core period, into the synchronizers
    set_max_delay $functional_core_period -ignore_clock_latency -from $resets
}
set_false_path -hold -from $resets

# Register port crossings
# reg_clk and clk are asynchronous. The request and its held fields cross
# through two-flop synchronizers and qualified capture, so each path gets one
# core period of data delay and no hold check.
set_max_delay $functional_core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $functional_core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
