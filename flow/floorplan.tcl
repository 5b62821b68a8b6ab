# ----------------------------------------------------------------------------
# floorplan.tcl    Die, macro field, rows, taps and pins
# ----------------------------------------------------------------------------

set build   $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

suppress_message PPL 70

# Trim without the unused Pad layer
read_lef $::env(DB_TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
source flow/open.tcl
read_verilog $build/1_synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# place_macro moves a macro onto the routing tracks, which can push it past
# the core edge by part of a track. It is then stepped back inside.
proc place_inside {name x y orientation} {
    set inst [$::block findInst $name]
    set core [$::block getCoreArea]
    for {set step 0} {$step < 4} {incr step} {
        $inst setPlacementStatus UNPLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        set dx 0.0
        set dy 0.0
        if {[$box xMin] < [$core xMin]} { set dx  0.048 }
        if {[$box xMax] > [$core xMax]} { set dx -0.048 }
        if {[$box yMin] < [$core yMin]} { set dy  0.048 }
        if {[$box yMax] > [$core yMax]} { set dy -0.048 }
        if {$dx == 0.0 && $dy == 0.0} {
            return
        }
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
    error "floorplan: $name does not fit inside the core"
}

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------

set banks {}
set descriptor_macros {}
set ce_macros {}
foreach inst [$block getInsts] {
    switch -glob -- [[$inst getMaster] getName] {
        fakeram_256x128    { lappend banks $inst }
        fakeregfile_128x64 { lappend descriptor_macros $inst }
        fakeregfile_64x64  { lappend ce_macros $inst }
    }
}
if {[llength $banks] != 16 || [llength $descriptor_macros] != 2 || [llength $ce_macros] != 1} {
    error "floorplan: expected 16 banks, 2 descriptor and 1 CE macro, found\
        [llength $banks], [llength $descriptor_macros] and [llength $ce_macros]"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell area counts each DFFHQN flop that scan will replace at the size of its
# SDFH twin, because the swap comes before placement. Taps are left out.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set scan 1
    foreach pattern $::env(SCAN_SKIP) {
        if {[string match $pattern [$inst getName]]} {
            set scan 0
        }
    }
    if {$scan && [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        incr flops
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Core area for the starting utilization, then a die 1.6 times as wide as tall.
# With margin m on each side, (1.6 H - 2 m) (H - 2 m) = core area is solved
# for the die height H. The core height is a multiple of 2.16 um, the common
# step of the rows (0.27) and of the M4 tracks (0.048), so that a bank flush
# with the north edge keeps its pins on track.
set margin      2.16
set core_target [expr {($cell_area + $macro_area) / $::env(UTILIZATION)}]
set a [expr {$::env(ASPECT)}]
set b [expr {-2.0 * $margin * ($a + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height  [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_height [snap [expr {$die_height - 2.0 * $margin}] 2.16]
set die_height  [expr {$core_height + 2.0 * $margin}]
set core_width  [snap [expr {$a * $die_height - 2.0 * $margin}] 0.432]
set die_width   [expr {$core_width + 2.0 * $margin}]
puts [format "floorplan: %.3f x %.3f um die from the synthesized area" $die_width $die_height]

# The outline fixed at RTL freeze replaces the estimate. It was sized from the
# cell area after placement and hold repair, which synthesis does not see.
if {$::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) core_width core_height
    if {abs([snap $core_height 2.16] - $core_height) > 1e-6 || abs([snap $core_width 0.432] - $core_width) > 1e-6} {
        error "floorplan: CORE_SIZE $::env(CORE_SIZE) is off the 0.432 x 2.16 um grid"
    }
    set die_width  [expr {$core_width + 2.0 * $margin}]
    set die_height [expr {$core_height + 2.0 * $margin}]
    puts [format "floorplan: %.3f x %.3f um die, the outline fixed at freeze" $die_width $die_height]
}

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

initialize_floorplan -site $::env(SITE) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# The kit's track script also names M8, M9 and Pad, which the trimmed stack
# routes on no longer.
set handle [open $::env(MAKE_TRACKS) r]
foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*make_tracks\s+(\S+)} $line -> layer_name]} {
        continue
    }
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 7} {
        eval $line
    }
}
close $handle

# ----------------------------------------------------------------------------
# Macro field
# ----------------------------------------------------------------------------

set bank_master   [[lindex $banks 0] getMaster]
set bank_width    [expr {[$bank_master getWidth]  / double($dbu)}]
set bank_height   [expr {[$bank_master getHeight] / double($dbu)}]
set pin_channel   16.416
set back_gap      4.0
set halo          1.08
set min_row_width 14.0
set min_middle    16.0
set columns       4

set column_width [expr {2 * $bank_width + $pin_channel}]
set field_width  [expr {$columns * $column_width + ($columns - 1) * $back_gap}]
set middle       [expr {$core_height - 2 * $bank_height}]
set side_width   [expr {$core_width - $field_width}]

# Two rows of banks and the middle channel must fit in the core height.
if {$middle < $min_middle} {
    error "floorplan: core height $core_height um leaves a middle channel of\
        $middle um between the bank rows, less than $min_middle um"
}
# Rows start and end on whole sites, so a channel row can lose a site at
# each end to the halos.
set channel_row [expr {$pin_channel - 2 * $halo - 2 * $site_width}]
if {$channel_row < $min_row_width} {
    error "floorplan: pin channel rows of $channel_row um would be removed for want of taps"
}

# The sides share what the field leaves in the planned ratio of 60 to 35.
set west_width [snap_down [expr {$side_width * 60.0 / 95.0}] 0.432]
set east_width [expr {$side_width - $west_width}]
if {$west_width < 50.0 || $east_width < 28.0} {
    error "floorplan: west region $west_width um and east region $east_width um are too narrow"
}
set field_x0 [expr {$core_x0 + $west_width}]
set field_x1 [expr {$field_x0 + $field_width}]

# Banks in name order fill the columns from west to east. In each column the
# north pair comes first, MY then R0, so each pair's pins face its channel.
set slots {}
for {set column 0} {$column < $columns} {incr column} {
    set x_my [expr {$field_x0 + $column * ($column_width + $back_gap)}]
    set x_r0 [expr {$x_my + $bank_width + $pin_channel}]
    foreach y [list [expr {$core_y1 - $bank_height}] $core_y0] {
        lappend slots [list $x_my $y MY] [list $x_r0 $y R0]
    }
}
set bank_names [lsort -dictionary [lmap inst $banks {$inst getName}]]
foreach name $bank_names slot $slots {
    lassign $slot x y orientation
    place_inside $name $x $y $orientation
}

# Descriptor macros stacked against the east edge in the upper half, the CE
# FIFO macro against the north edge with a full row width to its west.
set descriptor_master [[lindex $descriptor_macros 0] getMaster]
set descriptor_width  [expr {[$descriptor_master getWidth]  / double($dbu)}]
set descriptor_height [expr {[$descriptor_master getHeight] / double($dbu)}]
set y [snap [expr {$core_y0 + 0.75 * $core_height - $descriptor_height}] 0.048]
foreach name [lsort -dictionary [lmap inst $descriptor_macros {$inst getName}]] {
    place_inside $name [expr {$core_x1 - $descriptor_width}] $y R0
    set y [expr {$y + $descriptor_height}]
}

set ce_master [[lindex $ce_macros 0] getMaster]
set ce_height [expr {[$ce_master getHeight] / double($dbu)}]
place_inside [[lindex $ce_macros 0] getName] \
    [expr {$core_x0 + $min_row_width + 2 * $halo}] [expr {$core_y1 - $ce_height}] R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Hard blockages fill the back-to-back gaps of both bank rows.
for {set column 1} {$column < $columns} {incr column} {
    set x0 [expr {$field_x0 + $column * ($column_width + $back_gap) - $back_gap}]
    foreach y [list $core_y0 [expr {$core_y1 - $bank_height}]] {
        set blockage [odb::dbBlockage_create $block \
            [expr {round($x0 * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {round(($x0 + $back_gap) * $dbu)}] [expr {round(($y + $bank_height) * $dbu)}]]
    }
}

# Halos keep the rows back from every macro, and rows too short for a tap of
# their own are removed.
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $min_row_width

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins of one group are spread evenly along a stretch of one edge, first pin at
# the start. West and east pins run from north to south.
proc place_group {pins edge from to} {
    set count [llength $pins]
    if {$count == 0} {
        return
    }
    set step [expr {($to - $from) / double($count)}]
    set position [expr {$from + $step / 2.0}]
    foreach pin $pins {
        switch $edge {
            west  { place_pin -pin_name $pin -layer M4 -location [list 0 $position] -force_to_die_boundary }
            east  { place_pin -pin_name $pin -layer M4 -location [list $::die_width $position] -force_to_die_boundary }
            north { place_pin -pin_name $pin -layer M5 -location [list $position $::die_height] -force_to_die_boundary }
            south { place_pin -pin_name $pin -layer M5 -location [list $position 0] -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}

proc ports {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Ports of one prefix in their declared order, each bus in ascending bits. The
# order is read from the module header of the netlist.
set handle [open $build/1_synth.v r]
set netlist_head [read $handle 200000]
close $handle
if {![regexp "module $::env(DESIGN)\\s*\\((\[^;\]*)\\);" $netlist_head -> port_list]} {
    error "floorplan: no module header for $::env(DESIGN) in the netlist"
}
set declared [lmap name [split $port_list ","] {string trim $name}]

proc ports_in_order {prefix} {
    set names {}
    foreach base $::declared {
        if {[string match $prefix* $base]} {
            lappend names {*}[ports $base] {*}[ports "$base\\\[*\\\]"]
        }
    }
    return $names
}

set lane_span [expr {$core_height / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
    set top [expr {$core_y1 - $lane * $lane_span}]
    place_group [lreverse [ports_in_order in${lane}_]] west [expr {$top - $lane_span}] $top
}

set half [expr {$core_y0 + $core_height / 2.0}]
place_group [lreverse [ports_in_order desc_]]  east $half $core_y1
place_group [lreverse [ports_in_order drain_]] east $core_y0 $half

place_group [concat [ports fabric_clk] [ports fabric_rst_n] [ports_in_order ahb_] [ports irq]] \
    north [expr {$core_x0 + 1.0}] [expr {$field_x0 - 1.0}]

# The clock enters under the central back-to-back gap, which leads it past the
# banks to the root in the middle channel.
set centre_gap [expr {$field_x0 + 2 * $column_width + 1.5 * $back_gap}]
place_group [concat [ports test_mode] [ports scan_en] [ports core_rst_n] [ports core_clk]] \
    south [expr {$centre_gap - 6.0}] [expr {$centre_gap + 2.0}]

# Core chains are cut from west to east into strips of equal flop count, so
# their ports are spread along the south edge in chain order, clear of the
# clock group. The last chain, the fabric one, takes the west corner.
set chains [llength [ports "scan_in\\\[*\\\]"]]
set scan_pins {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
    lappend scan_pins [ports "scan_in\\\[$chain\\\]"] [ports "scan_out\\\[$chain\\\]"]
}
set split [expr {2 * round(($chains - 1) * ($centre_gap - $core_x0) / $core_width)}]
set fabric [expr {$chains - 1}]
place_group [concat [ports "scan_in\\\[$fabric\\\]"] [ports "scan_out\\\[$fabric\\\]"] \
    [lrange $scan_pins 0 [expr {$split - 1}]]] south [expr {$core_x0 + 1.0}] [expr {$centre_gap - 8.0}]
place_group [lrange $scan_pins $split end] south [expr {$centre_gap + 4.0}] [expr {$core_x1 - 1.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
            lappend unplaced [$bterm getName]
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "floorplan: ports without a place: $unplaced"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set handle [open $reports/floorplan.txt w]
puts $handle [format "%-28s %12.3f" "die width (um)"          $die_width]
puts $handle [format "%-28s %12.3f" "die height (um)"         $die_height]
puts $handle [format "%-28s %12.4f" "aspect"                  [expr {$die_width / $die_height}]]
puts $handle [format "%-28s %12.3f" "core width (um)"         $core_width]
puts $handle [format "%-28s %12.3f" "core height (um)"        $core_height]
puts $handle [format "%-28s %12.1f" "cell area, scan (um2)"   $cell_area]
puts $handle [format "%-28s %12.1f" "macro area (um2)"        $macro_area]
puts $handle [format "%-28s %12.2f" "utilization (%)" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $handle [format "%-28s %12d"   "scan flops"              $flops]
puts $handle [format "%-28s %12.3f" "west region (um)"        $west_width]
puts $handle [format "%-28s %12.3f" "east region (um)"        $east_width]
puts $handle [format "%-28s %12.3f" "middle channel (um)"     $middle]
close $handle
puts [exec cat $reports/floorplan.txt]

# The planned cell area goes with the database for the floorplan check.
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area

write_db $build/2_floorplan.odb
