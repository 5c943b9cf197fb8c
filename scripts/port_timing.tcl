# Port timing of the top, from its timing view or from the flat routed levels

set side $::env(PORT_SIDE)
set top $::env(PORT_TOP)
set out $::env(PORT_OUT)

foreach lib $::env(PORT_LIBERTY) {
    read_liberty $lib
}

# Design
# The view is read as one cell under a wrapper of the same ports. The flat
# side reads each lane's own extraction under its instance path.
if {$side eq "view"} {
    read_liberty $::env(PORT_VIEW)
    set widths {}
    foreach pin [get_lib_pins */$top/*] {
        set name [get_name $pin]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
            dict set directions $bus [get_property $pin direction]
        } elseif {![string match {*\[*} $name]} {
            dict set widths $name 0
            dict set directions $name [get_property $pin direction]
        }
    }
    set wrapper [open $out.wrapper.v w]
    puts $wrapper "module ${top}_view ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $wrapper "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] {string cat ".$name" "($name)"}]
    puts $wrapper "  $top u_view ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $out.wrapper.v
    link_design ${top}_view
} else {
    read_verilog $::env(PORT_TOP_NETLIST)
    read_verilog $::env(PORT_LANE_NETLIST)
    link_design $top
    set lanes [get_cells -filter "ref_name == $::env(PORT_LANE)" *]
    if {![llength $lanes]} {
        puts "$top holds no instance of $::env(PORT_LANE)"
        exit 1
    }
}

# Port environment
# Clocks, derating, test_mode, driving cell and loads as the top's
# constraints set them for the layout. Budgets are 0 and there is no
# uncertainty, so that a slack or an arrival reads directly as the
# constraint or the delay at the pin. The view holds the derating inside its
# setup and hold tables and takes it on its output arcs from here.
set core_period $::env(PORT_CORE_PERIOD)
set register_period 20.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports out_*]

# The last scan chain runs on reg_clk with the register port.
set chains [llength [get_ports {scan_in[*]}]]
set register_chain [expr {$chains - 1}]
set register_ports [concat [get_ports reg_*] [get_ports "scan_in\[$register_chain\]"] [get_ports "scan_out\[$register_chain\]"]]
set register_names [lmap port $register_ports {get_full_name $port}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    set clock [expr {$name in $register_names ? "reg_clk" : "clk"}]
    dict set clock_of $name $clock
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0.0 -clock $clock $port
    } else {
        set_output_delay 0.0 -clock $clock $port
    }
}
set period [dict create clk $core_period reg_clk $register_period]

# The resets are released synchronously inside, so they have no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The top's parasitics come first and each lane's follow under its instance,
# once the loads are set. In the other order the nets that cross a lane
# boundary keep the wires of one level only.
if {$side eq "flat"} {
    read_spef $::env(PORT_TOP_SPEF)
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $::env(PORT_LANE_SPEF)
    }
}

# Measure
# Setup is the period less the late slack at an input pin, and hold the
# negative of its early slack. An output's late delay from the clock edge at
# clk or reg_clk is the period less its late slack, and its early delay is
# its early slack.
set table [open $out w]
puts $table "# port timing of $top, $side side, [join $::env(PORT_LIBERTY)]"
set measured 0
foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    if {$name eq "test_mode"} {
        continue
    }
    set clock [dict get $clock_of $name]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach edge {rise fall} {
        set late [get_property $port slack_max_$edge]
        set early [get_property $port slack_min_$edge]
        set arcs {}
        if {$late ne "INF" && $late ne ""} {
            lappend arcs [expr {$input ? "setup" : "out_max"}] [expr {[dict get $period $clock] - $late}]
        }
        if {$early ne "INF" && $early ne ""} {
            lappend arcs [expr {$input ? "hold" : "out_min"}] [expr {$input ? -$early : $early}]
        }
        foreach {arc value} $arcs {
            puts $table [format "%-16s %-13s %-7s %.4f" $name ${arc}_$edge $clock $value]
            incr measured
        }
    }
}
close $table

# The make target takes a table as measured only when this line is printed.
puts "port timing complete: $side, $measured arcs"
