# ----------------------------------------------------------------------------
# eco_route.tcl    Router and timing after the ECO repairs
# ----------------------------------------------------------------------------

set build   $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

read_db $build/5_4_eco_repaired.odb
set_thread_count $::env(ECO_THREADS)
suppress_message STA 1212

source flow/stage.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Neighbours of new and moved cells
# ----------------------------------------------------------------------------

# A kept wire can end on a pin that a new or moved neighbour has left without
# an access point, and the router then stops (DRT-1231, on run 40's first
# ECO route). The nets of every cell beside a new, moved or resized one are
# routed again on their guides.
proc cell_place {inst} {
    return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

proc has_signal_pins {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isSpecial] && [$iterm getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build/5_3_route.odb
set places [dict create]
foreach inst [[[$routed_db getChip] getBlock] getInsts] {
    dict set places [$inst getName] [cell_place $inst]
}
odb::dbDatabase_destroy $routed_db

set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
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
    if {![dict exists $places $name] || [dict get $places $name] ne [cell_place $inst]} {
        lappend moved $inst
    }
}

set margin [expr {4 * $row_height}]
set nets [dict create]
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
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
    }
}

set cleared 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco_route: [llength $moved] new, moved or resized cells, wires of $cleared more nets cleared"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# A pin that still has no access point stops the router. Its net is cleared
# and the router started again, at most five times.
routing_layers
set tries 0
while 1 {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $reports/5_4_eco_drc.rpt \
            -droute_end_iter [expr {$::env(ECO_ROUTE_ITERATIONS) - 1}] -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {[incr tries] > 5 || [llength $pins] == 0} {
        error "eco_route: router stopped: $message"
    }
    foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco_route: no net on $pin"
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "eco_route: wire of [[$iterm getNet] getName] cleared for $pin"
    }
}

set markers [drt::detailed_route_num_drvs]
write_db $build/5_4_eco.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Parasitics are extracted after the database is written, as in the routing
# stage.
routed_timing $build/5_4_eco.spef $reports/5_4_eco

sta::redirect_file_begin $reports/5_4_eco_timing.txt
puts [exec cat $reports/5_4_eco_repairs.txt]
puts [format "%-28s %8d" "router markers" $markers]
report_slack "after the ECO"
sta::redirect_file_end
puts [exec cat $reports/5_4_eco_timing.txt]
