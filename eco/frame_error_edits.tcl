# Frame slip status of release 1.5 from release 1.4's spares, connected by name

set block [ord::get_db_block]

proc eco_pin {name} {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "frame error ECO: no instance for $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "frame error ECO: no pin $name"
    }
    return $iterm
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

# A pin leaves its net, a spare's tie net or a net of the design, for
# another one
proc eco_connect {pin net} {
    set iterm [eco_pin $pin]
    $iterm disconnect
    $iterm connect [eco_net $net]
}

# Slip
# A forwarded beat while locked whose frame start differs from the index
# wrapping from 511, as the distributor's own terms give them: forward is
# _05015_, the frame start pin reaches the distributor as net963, _05044_
# is low when index bits 7 to 0 are all ones, and _00892_ is the inverse of
# index bit 8.
eco_connect spare_08_nor0/A _05044_
eco_connect spare_08_nor0/B _00892_
eco_connect spare_08_nor0/Y frame_error_wrap
eco_connect spare_08_xor/A net963
eco_connect spare_08_xor/B frame_error_wrap
eco_connect spare_08_xor/X frame_error_differs
eco_connect spare_08_inv0/A frame_error_differs
eco_connect spare_08_inv0/Y frame_error_differs_n
eco_connect spare_08_nand0/A _05015_
eco_connect spare_08_nand0/B u_distributor.locked
eco_connect spare_08_nand0/Y frame_error_locked_n
eco_connect spare_08_nor1/A frame_error_locked_n
eco_connect spare_08_nor1/B frame_error_differs_n
eco_connect spare_08_nor1/Y frame_error_slip

# Clear
# A register write to STATUS (_01934_ and _01568_, the terms that clear
# overflow) with data bit 4 set, which _00962_ carries beside the register
# file. The multiplexer gives the inverse, so keep is low only on a clear;
# its A0 stays on the group's tie-high net.
eco_connect spare_08_nand1/A _01934_
eco_connect spare_08_nand1/B _01568_
eco_connect spare_08_nand1/Y frame_error_write_n
eco_connect spare_08_mux/A1 frame_error_write_n
eco_connect spare_08_mux/S _00962_
eco_connect spare_08_mux/X frame_error_keep

# Flop
# Set or hold, a set winning over a clear in the same cycle. The spare flop
# is already a sink of clk; its reset joins overflow's, the core reset.
eco_connect spare_08_aoi22/A1 frame_error
eco_connect spare_08_aoi22/A2 frame_error_keep
eco_connect spare_08_aoi22/B1 frame_error_slip
eco_connect spare_08_aoi22/B2 frame_error_slip
eco_connect spare_08_aoi22/Y frame_error_next_n
eco_connect spare_08_inv1/A frame_error_next_n
eco_connect spare_08_inv1/Y frame_error_next
eco_connect spare_08_flop0/D frame_error_next
eco_connect spare_08_flop0/Q frame_error
eco_connect spare_08_flop0/RESET_B net3917

# Scan
# The flop joins chain 12, a clk chain, just ahead of overflow, which it
# stands beside: it takes the scan input and scan enable that overflow had,
# and overflow takes its output. The insertion is listed for the chain
# reports.
proc eco_scan_insert {flop before} {
    set input [eco_pin $before/SCD]
    set enable [eco_pin $before/SCE]
    set output [[eco_pin $flop/Q] getNet]
    [eco_pin $flop/SCD] disconnect
    [eco_pin $flop/SCD] connect [$input getNet]
    [eco_pin $flop/SCE] disconnect
    [eco_pin $flop/SCE] connect [$enable getNet]
    $input disconnect
    $input connect $output
    set file [open $::build/scan_inserts.txt a]
    puts $file "$flop $before"
    close $file
}
file delete $::build/scan_inserts.txt
eco_scan_insert spare_08_flop0 {u_registers.overflow$_DFFE_PP0P_}

# Read data bit 4
# The table index term of bit 4 (_01671_, an inverted term into the
# multiplexer's NAND4) is forced low, which sets the bit, by a STATUS read
# (_01568_ and the read's qualifier _01573_) while frame_error is set. The
# index term is a static register's, so the read path from the tables
# gains no gate.
eco_connect spare_07_nand0/A _01568_
eco_connect spare_07_nand0/B _01573_
eco_connect spare_07_nand0/Y frame_error_read_n
eco_connect spare_07_inv0/A frame_error
eco_connect spare_07_inv0/Y frame_error_n
eco_connect spare_07_nor0/A frame_error_read_n
eco_connect spare_07_nor0/B frame_error_n
eco_connect spare_07_nor0/Y frame_error_read
eco_connect spare_07_mux/A0 _01671_
eco_connect spare_07_mux/A1 spare_07_tie_low0
eco_connect spare_07_mux/S frame_error_read
eco_connect spare_07_mux/X read_data_4_index_term
eco_connect _11092_/B read_data_4_index_term

# Version 2
# The ID read term (_01728_) leaves read-data bit 8, whose input takes a
# tie-low, and is added to bit 9's register value (_01758_) by a
# multiplexer whose A1 stays on its group's tie-high net.
eco_connect _11139_/B1 spare_08_tie_low2
eco_connect spare_06_mux/A0 _01758_
eco_connect spare_06_mux/S _01728_
eco_connect spare_06_mux/X read_data_9_value
eco_connect _11173_/B1 read_data_9_value
