# ----------------------------------------------------------------------------
# check_cells.tcl    SLVT share, utilization and outline of a database
# ----------------------------------------------------------------------------

set design  $::env(CHECK_DB)
set report  $::env(CHECK_REPORT)
set maximum 35.0

if {![file exists $design]} {
    puts "cells: FAIL, no database $design"
    exit 1
}
read_db $design

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
if {[$die dx] == 0 || [$core dx] == 0 || [llength [$block getRows]] == 0} {
    puts "cells: FAIL, $design has no floorplan"
    exit 1
}

# ----------------------------------------------------------------------------
# Cells by threshold flavour
# ----------------------------------------------------------------------------

# Taps, fillers and decaps carry no logic and are left out of the share. The
# flavour is the suffix of the kit's cell names.
set counts  {R 0 L 0 SL 0}
set others  {}
set logic   0
set area    0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    # Filler and decap cells fill the rows left free, so they are no part of
    # the utilization.
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {$area + $size}]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    incr logic
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr others [$master getName]
    }
}
if {$logic == 0} {
    puts "cells: FAIL, no standard cells in $design"
    exit 1
}
if {[dict size $others] > 0} {
    puts "cells: FAIL, cells of no known flavour: $others"
    exit 1
}

set slvt_share  [expr {100.0 * [dict get $counts SL] / $logic}]
set core_area   [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set die_area    [expr {[$die dx] * [$die dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($area + $macro_area) / $dbu / $dbu / $core_area}]
set aspect      [expr {double([$die dx]) / [$die dy]}]
set ok [expr {$slvt_share <= $maximum}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $report w]
puts $handle "Cells and outline of $design\n"
puts $handle [format "%-28s %10d" "Standard cells" $logic]
foreach {flavour name} {R RVT L LVT SL SLVT} {
    puts $handle [format "%-28s %10d  %6.2f%%" "  $name" [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $logic}]]
}
puts $handle [format "%-28s %10s" "SLVT limit" "at most $maximum%"]
puts $handle ""
puts $handle [format "%-28s %10.1f x %.1f um, %.0f um2" "Die" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $die_area]
puts $handle [format "%-28s %10.1f x %.1f um, %.0f um2" "Core" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]
puts $handle [format "%-28s %10.4f  target 1.6" "Aspect ratio (width/height)" $aspect]
puts $handle [format "%-28s %10.0f um2" "Cell area, fill left out" [expr {$area / $dbu / $dbu}]]
puts $handle [format "%-28s %10.0f um2" "Macro area" [expr {$macro_area / $dbu / $dbu}]]
puts $handle [format "%-28s %10.2f%%" "Utilization of the core" $utilization]
close $handle

puts [format "cells: %s, SLVT %.2f%% of %d cells (at most %.0f%%), utilization %.2f%%, die %.1f x %.1f um, core %.1f x %.1f um, aspect %.4f, report %s" \
    [expr {$ok ? "PASS" : "FAIL"}] $slvt_share $logic $maximum $utilization \
    [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] \
    $aspect $report]
exit [expr {$ok ? 0 : 1}]
