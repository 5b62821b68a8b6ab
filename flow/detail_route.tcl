# ----------------------------------------------------------------------------
# detail_route.tcl    Filler cells, detailed route and routed timing
# ----------------------------------------------------------------------------

set build   $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

read_db $build/5_2_groute.odb
set_thread_count $::env(ROUTE_THREADS)

if {![grt::have_routes]} {
    error "detail_route: $build/5_2_groute.odb holds no global routes"
}

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Every row is filled ahead of the router, decap cells first. Decap cells
# carry M1 shapes of their own, which wires routed before them would break,
# and they alone cannot close every gap (DPL-0002), so the plain fillers go
# in with them. A gap takes the threshold voltage of its neighbours, so each
# kind comes in all three (DPL-0050).
set fill_masters {}
foreach vt {R L SL} {
    foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${kind}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
# The router's last iteration is numbered from 0, so -droute_end_iter 1 ran
# two iterations in run 15.
if {$::env(ROUTE_ITERATIONS) < 1} {
    error "detail_route: ROUTE_ITERATIONS must be at least 1"
}
detailed_route -output_drc $reports/5_3_route_drc.rpt -droute_end_iter [expr {$::env(ROUTE_ITERATIONS) - 1}] \
    -verbose 1

# Markers by rule and layer, from the router's last report
set markers [drt::detailed_route_num_drvs]
set rules {}
if {[file exists $reports/5_3_route_drc.rpt]} {
    set handle [open $reports/5_3_route_drc.rpt r]
    set rule ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> rule]} {
            continue
        }
        if {$rule ne "" && [regexp {on Layer (\S+)} $line -> layer]} {
            dict incr rules "$rule $layer"
            set rule ""
        }
    }
    close $handle
}

set antenna_violations [check_antennas -report_file $reports/5_3_route_antenna.rpt]

# The router's report holds at most 10,000 markers of a type, so a type at
# that count is marked as a lower bound. The log's last violation table has
# the full counts.
set per_type {}
dict for {key count} $rules {
    dict incr per_type [lrange $key 0 end-1] $count
}
set handle [open $reports/5_3_route_drc.txt w]
puts $handle [format "%-40s %8d" "router markers" $markers]
puts $handle [format "%-40s %8d" "markers in the report" [tcl::mathop::+ 0 {*}[dict values $rules]]]
foreach key [lsort [dict keys $rules]] {
    set note ""
    if {[dict get $per_type [lrange $key 0 end-1]] >= 10000} {
        set note " (type capped at 10000)"
    }
    puts $handle [format "%-40s %8d%s" "  $key" [dict get $rules $key] $note]
}
puts $handle [format "%-40s %8d" "antenna violations" $antenna_violations]
close $handle
puts [exec cat $reports/5_3_route_drc.txt]

write_db $build/5_3_route.odb

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# Parasitics are extracted for this report alone, after the database is
# written, because extraction drops the router's patches.
suppress_message STA 1212

define_corners slow fast
foreach lib [concat $::env(SEQ_LIB) $::env(REPAIR_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}

set ::clock_tree_built 1
source flow/timing.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_3_route.spef
read_spef -corner slow $build/5_3_route.spef
read_spef -corner fast $build/5_3_route.spef

proc report_slack {title} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene slow max]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene fast min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd fast min]]
    puts [format "%-24s setup slow WNS %8.1f TNS %10.1f   hold fast WNS %7.1f TNS %9.1f (ps)" \
        $title $setup $tns $hold $hold_tns]
}

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/5_3_route_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/5_3_route_hold_paths.txt

sta::redirect_file_begin $reports/5_3_route_timing.txt
report_slack "after detailed route"
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold  -scenes fast -digits 1
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
sta::redirect_file_end

puts [exec cat $reports/5_3_route_timing.txt]
