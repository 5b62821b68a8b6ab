# ----------------------------------------------------------------------------
# final.tcl    Final database, DEF and netlist
# ----------------------------------------------------------------------------

set build   $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

read_db $build/$::env(FINAL_SOURCE).odb
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supplies and fill
# ----------------------------------------------------------------------------

# The filler and decap cells went in ahead of the router, so no row may have
# a free site left here.
global_connect
check_placement -verbose

check_power_grid -net VDD
check_power_grid -net VSS

set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {$cell_area < $row_area} {
    error "final: cells cover [format %.1f [expr {$cell_area / $dbu / $dbu}]] um2 of\
        [format %.1f [expr {$row_area / $dbu / $dbu}]] um2 of rows"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db  $build/6_final.odb
write_def $build/6_final.def

# The netlist leaves out the cells without logic: taps, decaps and fillers.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} && [$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $build/6_final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Cells count as placed_cells does: no tap, fill or decap cells, no macros.
set counts {}
set kinds  {}
set cells  0
set area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr kinds [$master getType]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr counts $vt
}

set handle [open $reports/6_final_cells.txt w]
puts $handle [format "%-24s %10d" placed_cells $cells]
puts $handle [format "%-24s %10.1f" cell_area_um2 $area]
foreach vt [lsort [dict keys $counts]] {
    puts $handle [format "%-24s %10d %6.1f%%" "cells $vt" [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
foreach kind [lsort [dict keys $kinds]] {
    puts $handle [format "%-24s %10d" "instances $kind" [dict get $kinds $kind]]
}
close $handle
puts [exec cat $reports/6_final_cells.txt]
