# Metal-only ECO: the changed nets routed among the rest held as special wiring

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBERTY) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBERTY) {
    read_liberty -corner fast $lib
}
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
read_def $::env(STAGE_IN)
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Changed nets
set file [open $::env(ECO_CHANGED_NETS)]
set changed [split [string trim [read $file]] \n]
close $file
set to_route {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        error "metal ECO route: no net $name"
    }
    dict set to_route $name 1
}

# Every other net becomes special, with its wires and vias copied shape for
# shape into special wiring. The detailed router moves the wires of regular
# nets next to the ones that it routes, clock trunks among them and whatever
# their wire type, while it leaves special wiring where it is. Each net's own
# wire is detached and kept for the DEF, since the DEF writer refuses the
# special form of a patch of odd width.
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
set held {}
set boxes 0


foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $to_route [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        set wire ""
    } else {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $shape_iterator begin $wire
        while {[$shape_iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special_wire $via $x $y NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
        $wire detach
    }
    $net setSpecial
    lappend held $net $wire
}
puts "metal ECO route: [expr {[llength $held] / 2}] nets held in $boxes special shapes"

# Clock trunks
# The tree's nets with a non-default rule keep their neighbours at double
# spacing. Held as special wiring they would let a changed net run beside
# them at the least spacing, and one such run put 16 fF on a trunk net by
# the register file, 44 ps on the mean clock arrival of the top's
# registers. Thin blockages along each long trunk shape keep changed nets
# at the rule's spacing, wherever no wire lies there already and no cell of
# a changed net stands within 3 um (scripts/trunk_clearances.py); the
# Makefile also keeps most changed nets off the trunks' layer.
set clearances {}
set file [open $::env(ECO_CLEARANCES)]
foreach line [split [string trim [read $file]] \n] {
    lassign $line layer x0 y0 x1 y1
    lappend clearances [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1]
}
close $file
puts "metal ECO route: [llength $clearances] clearances beside the clock trunks"
puts "metal ECO route: [llength $changed] nets to route"

# Routing of the changed nets, with antenna violations cured in metal alone,
# since the ECO adds no cell
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations
route_in_metal $build/scratch_drc.rpt -droute_end_iter 64 -droute_time_limit $route_time_limit
set left [finish_detailed_route]
puts "metal ECO route: $left violations left"

# Held nets back to their own wires, and the clearances gone
foreach obstruction $clearances {
    odb::dbObstruction_destroy $obstruction
}
foreach {net wire} $held {
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    if {$wire ne ""} {
        $wire attach $net
    }
}

# The whole design checked again as it will be written
check_route_rules $build/scratch_check.rpt
write_def $build/scratch.def
