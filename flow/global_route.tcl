# ----------------------------------------------------------------------------
# global_route.tcl    Global route, overflow check and timing repair
# ----------------------------------------------------------------------------

set build   $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

read_db $build/5_1_cts.odb
set_thread_count $::env(THREADS)
suppress_message STA 1212

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Corners and constraints
# ----------------------------------------------------------------------------

source flow/stage.tcl
read_corners

set ::clock_tree_built 1
set ::repair_shift_paths 1
source flow/timing.tcl
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

routing_layers

# The tree builder gives its nets a non-default rule of double spacing. On
# congestion the router drops the rule one net at a time and restarts its
# extra iterations after each, which ran for over 30 minutes on the 3,200
# clock nets of this design, so the rule is taken off ahead of routing.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "global_route: non-default rule taken off $ndr_nets nets"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The last congestion table of the router's report, one row a layer and a
# total, is kept and judged before any repair.
proc congestion_table {messages} {
    set table {}
    foreach line [split $messages "\n"] {
        if {[regexp {^Layer\s+Resource} $line]} {
            set table [list $line]
        } elseif {[llength $table] > 0 && [regexp {^(M\d|Total|-)} $line]} {
            lappend table $line
        }
    }
    return $table
}

utl::teeStringBegin
global_route -allow_congestion -congestion_iterations $::env(GROUTE_ITERATIONS) -verbose \
    -resistance_aware -congestion_report_file $reports/5_2_groute_congestion.rpt
set table [congestion_table [utl::teeStringEnd]]
if {![regexp {^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} [lindex $table end] \
        -> resource demand usage horizontal vertical overflow]} {
    error "global_route: no congestion table in the router's report"
}

set overflow_pct [expr {100.0 * $overflow / $resource}]
set handle [open $reports/5_2_groute_overflow.txt w]
puts $handle [join $table "\n"]
puts $handle ""
puts $handle [format "%-28s %12d" "overflow" $overflow]
puts $handle [format "%-28s %12.4f" "overflow (% of resource)" $overflow_pct]
close $handle
puts [exec cat $reports/5_2_groute_overflow.txt]

# Overflow above the limit stops the stage unless OVERFLOW_CONTINUE is 1, in
# which case the detailed router takes the congestion and sign-off's routing
# and DRC checks judge the result.
if {$overflow_pct > $::env(OVERFLOW_LIMIT)} {
    set message "global_route: overflow of $overflow is [format %.4f $overflow_pct]% of the\
        resource, over the limit of $::env(OVERFLOW_LIMIT)%"
    if {!$::env(OVERFLOW_CONTINUE)} {
        write_db $build/5_2_groute_failed.odb
        error "$message. The stage stops here, and OVERFLOW_CONTINUE=1 on make's command line\
            carries the overflow into detailed routing for a diagnostic pass."
    }
    puts "$message, carried into detailed routing"
    set handle [open $reports/5_2_groute_overflow.txt a]
    puts $handle "over the limit of $::env(OVERFLOW_LIMIT)%, carried into detailed routing"
    close $handle
}

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_slack "after global route"

# Repairs read the global routes' parasitics for every net they leave alone
# and estimate the nets they change from placement. With the routes as the
# source, each change reroutes its nets in the incremental router, 0.6 to
# 0.7 s a call on this design, and repair_design took 40 minutes for 1,134
# buffers (run 22). The changed nets are routed once, when each repair ends,
# and timing is read again on the new routes.
proc repair_on_routes {title script} {
    est::set_parasitics_src placement
    global_route -start_incremental
    set start [clock seconds]
    uplevel 1 $script
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    report_slack $title
    puts [format "%-24s %d s" $title [expr {[clock seconds] - $start}]]
}

# With overflow left, the routes are detours that the detailed router will
# redo. On them repair_design ran for over 25 minutes (whole pass of commit
# d905b87) and hold repair for over 35, against five in the tree stage (commit
# ad88924), without a progress line, so every repair waits for a solution
# within the limit.
if {$overflow_pct <= $::env(OVERFLOW_LIMIT)} {
    # The routes of the repaired nets come out longer than their estimates.
    # After one round 824 load pins on them were over the slew limit, so the
    # repair runs again on the new routes. Four OR4x1 nets of 64 loads keep
    # their violations from the tree stage through every round.
    set instances [llength [$block getInsts]]
    set design_rounds 2
    for {set round 1} {$round <= $design_rounds} {incr round} {
        repair_on_routes "after repair_design $round" { repair_design }
        set slew [sta::max_slew_violation_count]
        set capacitance [sta::max_capacitance_violation_count]
        puts [format "%-24s slew %d, capacitance %d violations" "after repair_design $round" $slew $capacitance]
        if {$slew + $capacitance == 0} {
            break
        }
    }
    puts "repair_design: [expr {[llength [$block getInsts]] - $instances}] cells added"

    # Setup repair, too, times the nets that it changes on placement
    # estimates. One round ended at +10.2 ps by its own count and at -74.6 ps
    # on the new routes (run 38), so it runs again while endpoints fail.
    # Buffer removal is skipped, because the incremental router stopped on
    # the first net that a removal merged (GRT-0013, net not present in
    # FastRouteCore structures, run 38).
    set setup_rounds [expr {$::env(GROUTE_SETUP_REPAIR_PASSES) > 0 ? 2 : 0}]
    for {set round 1} {$round <= $setup_rounds} {incr round} {
        repair_on_routes "after setup repair $round" {
            repair_timing -setup -skip_buffer_removal -repair_tns $::env(GROUTE_SETUP_REPAIR_TNS) \
                -max_passes $::env(GROUTE_SETUP_REPAIR_PASSES) -setup_margin $::env(SETUP_MARGIN_PS)
        }
        if {[sta::worst_slack_scene slow max] >= 0.0} {
            break
        }
    }

    # Hold repair runs again on the new routes while endpoints are left short
    # of hold, within one buffer cap for all rounds.
    set instances [llength [$block getInsts]]
    set hold_rounds 2
    for {set round 1} {$round <= $hold_rounds} {incr round} {
        set used [expr {100.0 * ([llength [$block getInsts]] - $instances) / $instances}]
        if {$used >= $::env(HOLD_BUFFER_PERCENT)} {
            break
        }
        repair_on_routes "after hold repair $round" {
            repair_hold [expr {$::env(HOLD_BUFFER_PERCENT) - $used}]
        }
        if {[sta::worst_slack_scene fast min] >= 0.0} {
            break
        }
    }
    puts "hold repair: [expr {[llength [$block getInsts]] - $instances}] cells added"
} else {
    puts "global_route: repairs skipped, overflow over the limit"
}

check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/5_2_groute_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/5_2_groute_hold_paths.txt

sta::redirect_file_begin $reports/5_2_groute_timing.txt
report_slack "after repair"
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold  -scenes fast -digits 1
sta::redirect_file_end
puts [exec cat $reports/5_2_groute_timing.txt]

# Segments and track pitches for the wiring figures by layer and region
grt::write_segments $build/5_2_groute.segments
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set handle [open $build/5_2_groute.tracks w]
lassign [lmap name [split $::env(SIGNAL_LAYERS) -] {[[ord::get_db_tech] findLayer $name] getRoutingLevel}] \
    bottom_level top_level
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $bottom_level
            || [$layer getRoutingLevel] > $top_level} {
        continue
    }
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set pitch [expr {double([$die dy]) / [llength [$grid getGridY]] / $dbu}]
        set direction H
    } else {
        set pitch [expr {double([$die dx]) / [llength [$grid getGridX]] / $dbu}]
        set direction V
    }
    puts $handle [format "%s %s %.5f %d" [$layer getName] $direction $pitch $dbu]
}
close $handle

# The database is written ahead of the antenna step, because after it the
# router held no routes to estimate from (EST-0005) on the whole pass of
# commit 0843315.
write_db $build/5_2_groute.odb

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rule and its libraries hold no
# diode, so the repair is expected to find nothing. It stays in the flow so
# that a technology with rules is repaired here, ahead of the detailed route,
# and the stage fails if it changed the design after the database was written.
set instances [llength [$block getInsts]]
repair_antennas -iterations 5
set antenna_violations [check_antennas -report_file $reports/5_2_groute_antenna.rpt]

set handle [open $reports/5_2_groute_antenna.txt w]
puts $handle [format "%-28s %8d" "antenna violations" $antenna_violations]
close $handle
puts [exec cat $reports/5_2_groute_antenna.txt]

if {[llength [$block getInsts]] != $instances} {
    file delete $build/5_2_groute.odb
    error "global_route: antenna repair added [expr {[llength [$block getInsts]] - $instances}] cells\
        after the database was written"
}
