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
