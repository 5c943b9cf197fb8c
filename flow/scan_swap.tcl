# Scan flops in place of the plain ones

source flow/open.tcl

set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twins have two pins more, so each flop is made anew under its own name,
# with its nets and its placement group carried over.
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twin $plain]} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    # The scan input holds the flop's own output until the chains are
    # stitched by location after global placement.
    [$flop findITerm SCE] connect $scan_enable
    if {[dict exists $nets Q]} {
        [$flop findITerm SCD] connect [dict get $nets Q]
    } else {
        [$flop findITerm SCD] connect [dict get $nets D]
    }
    incr swapped
}
puts "scan swap: $swapped flops"

write_db $build/2_scan.odb
write_def $build/2_scan.def
