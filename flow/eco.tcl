# ----------------------------------------------------------------------------
# eco.tcl    Timing repair on the routed database
# ----------------------------------------------------------------------------

set build   $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

read_db $build/5_3_route.odb
set_thread_count $::env(ECO_THREADS)
suppress_message STA 1212

set block [ord::get_db_block]

if {![grt::have_routes]} {
    error "eco: $build/5_3_route.odb holds no global routes"
}

# ----------------------------------------------------------------------------
# Corners and routed parasitics
# ----------------------------------------------------------------------------

source flow/stage.tcl
read_corners

set ::clock_tree_built 1
set ::repair_shift_paths 1
source flow/timing.tcl

# The routing stage's SPEF is read rather than a new extraction, which would
# drop the router's patches from the database that this stage writes.
read_spef -corner slow $build/5_3_route.spef
read_spef -corner fast $build/5_3_route.spef
report_slack "routed"

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

# Each net's pins and their cells' places, to find the wires that the
# repairs invalidate
proc net_terms {block} {
    set terms [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set terms [$net getName] [lsort $pins]
    }
    return $terms
}

proc cell_place {inst} {
    return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set places_before [$inst getName] [cell_place $inst]
}
set terms_before [net_terms $block]

# Changed nets are estimated from placement while the repairs run, as in the
# global route stage, and routed once when they end.
est::set_parasitics_src placement
remove_fillers
routing_layers
global_route -start_incremental

repair_design
if {$::env(SETUP_REPAIR_PASSES) > 0} {
    repair_timing -setup -repair_tns $::env(SETUP_REPAIR_TNS) -max_passes $::env(SETUP_REPAIR_PASSES) \
        -setup_margin $::env(SETUP_MARGIN_PS)
}

repair_hold $::env(ECO_HOLD_BUFFER_PERCENT)

# Cells that the repairs left alone are locked while the new and resized
# ones are legalized, so that routed cells do not move.
set locked {}
set new_cells 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        incr new_cells
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The gaps are filled again ahead of the router, as in the routing stage.
fill_rows

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

set terms_after [net_terms $block]
set changed 0
dict for {name pins} $terms_after {
    if {[dict exists $terms_before $name] && [dict get $terms_before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets rerouted, $new_cells cells added, $resized resized"

global_route -end_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Neighbours of new and moved cells
# ----------------------------------------------------------------------------

# A kept wire can end on a pin that a new or moved neighbour has left without
# an access point, and the router then stops (DRT-1231, on run 40's first
# ECO route). The nets of every cell beside a new, moved or resized one are
# routed again on their guides.
proc has_signal_pins {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isSpecial] && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin [expr {2 * $row_height}]
set bins [dict create]
set moved {}
foreach inst [$block getInsts] {
    if {![has_signal_pins $inst]} {
        continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        dict lappend bins $row,$x $inst
    }
    set name [$inst getName]
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne [cell_place $inst]} {
        lappend moved $inst
    }
}

set margin [expr {4 * $row_height}]
set neighbour_nets [dict create]
foreach inst $moved {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set row [expr {[$box yMin] / $row_height}]
    for {set r [expr {$row - 1}]} {$r <= $row + 1} {incr r} {
        for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
            if {![dict exists $bins $r,$x]} {
                continue
            }
            foreach other [dict get $bins $r,$x] {
                set other_box [$other getBBox]
                if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} {
                    continue
                }
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set neighbour_nets [$net getName] $net
                    }
                }
            }
        }
    }
}

set cleared 0
dict for {name net} $neighbour_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco: [llength $moved] new, moved or resized cells, wires of $cleared more nets cleared"

# The router runs in a session of its own (flow/eco_route.tcl). With the
# routed parasitics still loaded, the session held 44.5 GB on run 15's
# database and was stopped by the kernel.
write_db $build/5_4_eco_repaired.odb

set handle [open $reports/5_4_eco_repairs.txt w]
puts $handle [format "%-28s %8d" "nets rerouted" $changed]
puts $handle [format "%-28s %8d" "cells added" $new_cells]
puts $handle [format "%-28s %8d" "cells resized" $resized]
puts $handle [format "%-28s %8d" "neighbour nets cleared" $cleared]
close $handle
