# Metal-only ECO: the edit list on the routed DEF, with the changed nets unrouted

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
    read_lef $lef
}
read_def $::env(STAGE_IN)
set block [ord::get_db_block]
set build $::env(BUILD_DIR)

# Connections and cells of the design, by name
proc net_connections {block} {
    set connections {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins "PIN [$bterm getName]"
        }
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}

proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

set connections_before [net_connections $block]
set places_before [cell_places $block]

# Edit list
source $::env(ECO_EDITS)

# The edits may connect and disconnect pins and make nets, but must leave
# every cell as it was.
if {[cell_places $block] ne $places_before} {
    error "metal ECO: the edit list added, removed, moved or changed a cell"
}

set connections_after [net_connections $block]
set changed {}
dict for {name pins} $connections_after {
    if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
        lappend changed $name
    }
}
dict for {name pins} $connections_before {
    if {![dict exists $connections_after $name]} {
        error "metal ECO: the edit list removed net $name"
    }
}
if {![llength $changed]} {
    error "metal ECO: the edit list changed no connection"
}

# Changed nets lose all their wiring, to be routed again from scratch
foreach name $changed {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
        error "metal ECO: the edit list changed the special net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
    puts "metal ECO: [format %-40s $name] [llength [dict get $connections_after $name]] pins, unrouted"
}

write_def $build/patched.def
set file [open $build/changed_nets.txt w]
puts $file [join [lsort $changed] \n]
close $file
puts "metal ECO: [llength $changed] changed nets"
