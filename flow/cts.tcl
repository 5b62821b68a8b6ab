# ----------------------------------------------------------------------------
# cts.tcl    Clock tree, post-tree repair and legal placement
# ----------------------------------------------------------------------------

set build   $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

read_db $build/4_place.odb
set_thread_count $::env(THREADS)
suppress_message STA 1212

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

source flow/stage.tcl
read_corners

set ::repair_shift_paths 1
source flow/timing.tcl

# The kit's clock wire estimate is 2.7 times the resistance of M5, on which
# the trunks run.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder puts the SRAMs on a tree of their own, which clocks them
# well before their registers. Their clock pins are taken off here and joined
# to the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clocks] macro clock pins set aside"

# ----------------------------------------------------------------------------
# Clock root and root-level gates
# ----------------------------------------------------------------------------

# The middle channel lies between the south and north bank rows.
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set south_top    {}
set north_bottom {}
set bank_x       {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set box [$inst getBBox]
    lappend bank_x [$box xMin] [$box xMax]
    if {[$box yMax] < $die_middle} {
        lappend south_top [$box yMax]
    } else {
        lappend north_bottom [$box yMin]
    }
}
if {[llength $south_top] == 0 || [llength $north_bottom] == 0} {
    error "cts: no bank rows found north and south of the die centre"
}
set channel_y0 [tcl::mathfunc::max {*}$south_top]
set channel_y1 [tcl::mathfunc::min {*}$north_bottom]
set channel_y  [expr {($channel_y0 + $channel_y1) / 2}]
set field_x0   [tcl::mathfunc::min {*}$bank_x]
set field_x1   [tcl::mathfunc::max {*}$bank_x]

set core_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set root_x   [expr {([[$core_pin getBBox] xMin] + [[$core_pin getBBox] xMax]) / 2}]

# Rows and sites of the standard-cell grid
set site_width 0
set root_row   NULL
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$channel_y >= [$box yMin] && $channel_y < [$box yMax]} {
        set root_row $row
    }
    set site_width [[$row getSite] getWidth]
}
if {$root_row eq "NULL"} {
    error "cts: no row at the middle of the channel ([expr {$channel_y / double($dbu)}] um)"
}
set row_x0 [[$root_row getBBox] xMin]

proc place_fixed {inst x} {
    set site_x [expr {$::row_x0 + round(($x - $::row_x0) / double($::site_width)) * $::site_width}]
    $inst setOrient [$::root_row getOrient]
    $inst setLocation $site_x [[$::root_row getBBox] yMin]
    $inst setPlacementStatus FIRM
}

# The root buffer stands in the channel straight above the clock pin, which
# enters under the central back-to-back gap. The tool appends a number to
# the names given.
set root_instance [insert_buffer -net core_clk -buffer_cell BUFx16f_ASAP7_75t_R \
    -buffer_name core_clk_root -net_name core_clk_root]
set root [sta::sta_to_db_inst $root_instance]
set root_output [get_pins -of_objects $root_instance -filter "direction == output"]

# Ungated registers of each top-level unit hang on a buffer of their own
# beside the root, as gated ones hang on their gate. Left on the root net,
# the skid and pin registers along the west and east edges formed one tree
# whose leaves spread by 150 ps at the fast corner. The buffer must not be
# one of the tree builder's own masters, or it takes the net as built
# already and leaves it alone (CTS-0105).
set branches {}
foreach pin [get_pins -of_objects [get_nets -of_objects $root_output]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]] && [regexp {^([^.]+)\.} [$inst getName] -> unit]} {
        dict lappend branches $unit $pin
    }
}
dict for {unit pins} $branches {
    if {[llength $pins] >= 16} {
        set name core_clk_free_[string trim [regsub -all {[^A-Za-z0-9]+} $unit _] _]
        insert_buffer -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_R -buffer_name $name -net_name $name
    }
}

# The free registers and enable gates left on the root net are spread over
# the die, and with them the builder gave the root net an H-tree of three
# levels, which put the root gates beside it 200 ps after the clock pin.
# They join one more branch for each region, west of the macro field, over
# it and east of it, so that the root net holds only the cells in the row
# beside the root. As one branch over the whole die, its far sinks in the
# channel and the east (the register bridge's request flop, the descriptor
# queue's wake flop) ended 160 ps after the mean of their own region on the
# global routes.
set rest [dict create west {} field {} east {}]
foreach pin [get_pins -of_objects [get_nets -of_objects $root_output]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[regexp {(^|\.)(u_clock_gate|u_gate_\w+)\.u_icg$} [$inst getName]] ||
            [string match core_clk_free_* [$inst getName]]} {
        continue
    }
    set x [lindex [$inst getLocation] 0]
    if {$x < $field_x0} {
        dict lappend rest west $pin
    } elseif {$x > $field_x1} {
        dict lappend rest east $pin
    } else {
        dict lappend rest field $pin
    }
}
set free_loads 0
dict for {region pins} $rest {
    if {[llength $pins] > 0} {
        insert_buffer -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_R -buffer_name core_clk_free_$region \
            -net_name core_clk_free_$region
        incr free_loads [llength $pins]
    }
    puts "cts: [llength $pins] free loads of the $region region on a branch of their own"
}
puts "cts: $free_loads free loads moved off the root net"

# Root-level gates are the ICGs of the clock_gate wrappers on the root net
# (g_lane_gate, g_channel_gate and u_gate_*), with the free branches'
# buffers. They line up beside the root in the order of their registers'
# mean x, so that each branch leaves toward its own region. The gates are
# upsized from the wrapper's ICGx1, which took 117 ps at the slow corner to
# drive the wire out to its branch. Enable gates that synthesis added
# (fine_gate_*) stay with their registers.
set root_net [[$root findITerm Y] getNet]
set gates {}
set wrapper_gates 0
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [regexp {(^|\.)(u_clock_gate|u_gate_\w+)\.u_icg$} [$inst getName]]} {
        $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_R]
        set output [$inst findITerm GCLK]
        incr wrapper_gates
    } elseif {[string match core_clk_free_* [$inst getName]]} {
        set output [$inst findITerm Y]
    } else {
        continue
    }
    set sum 0.0
    set count 0
    foreach load [[$output getNet] getITerms] {
        if {[$load getInst] ne $inst} {
            set sum [expr {$sum + [lindex [[$load getInst] getLocation] 0]}]
            incr count
        }
    }
    lappend gates [list $inst [expr {$count > 0 ? $sum / $count : $root_x}]]
}
if {$wrapper_gates == 0} {
    error "cts: no root-level clock gates on core_clk"
}
puts "cts: $wrapper_gates root-level clock gates and [expr {[llength $gates] - $wrapper_gates}] free-branch buffers beside the root"
lappend gates [list $root $root_x]
set gates [lsort -real -index 1 $gates]

# Cells are spaced one site apart in a row centred on the root buffer.
set root_index [lsearch -index 0 $gates $root]
set x [expr {$root_x - [[$root getMaster] getWidth] / 2}]
for {set index [expr {$root_index - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $gates $index 0]
    set x [expr {$x - $site_width - [[$inst getMaster] getWidth]}]
    place_fixed $inst $x
}
place_fixed $root [expr {$root_x - [[$root getMaster] getWidth] / 2}]
set x [expr {$root_x + [[$root getMaster] getWidth] / 2 + $site_width}]
for {set index [expr {$root_index + 1}]} {$index < [llength $gates]} {incr index} {
    set inst [lindex $gates $index 0]
    place_fixed $inst $x
    set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
}

# A root-level gate whose units lie on both sides of the bank field gets a
# branch buffer for each unit beside it. With one tree, the store path gate's
# branch buffers stood between the south banks, and their global routes
# detoured to twice their length, 196 ps late at the write arbiter (run 32).
set unit_split_span [expr {150 * $dbu}]
set branch_buffers 0
foreach entry $gates {
    set inst [lindex $entry 0]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set units {}
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm isInputSignal]
                && [regexp {^([^.]+\.[^.]+)\.} [[$iterm getInst] getName] -> unit]} {
            dict lappend units $unit $pin
        }
    }
    set centres {}
    dict for {unit pins} $units {
        if {[llength $pins] < 16} {
            dict unset units $unit
            continue
        }
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [lindex [[[sta::sta_to_db_pin $pin] getInst] getLocation] 0]}]
        }
        lappend centres [expr {$sum / [llength $pins]}]
    }
    if {[llength $centres] < 2
            || [tcl::mathfunc::max {*}$centres] - [tcl::mathfunc::min {*}$centres] < $unit_split_span} {
        continue
    }
    lassign [$inst getLocation] gate_x gate_y
    dict for {unit pins} $units {
        set name [string trim [regsub -all {[^A-Za-z0-9]+} "[$inst getName] $unit" _] _]
        insert_buffer -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_R -buffer_name $name \
            -net_name ${name}_net -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]
        incr branch_buffers
    }
}
puts "cts: $branch_buffers unit branch buffers below root-level gates"

set handle [open $reports/5_1_cts_root.txt w]
puts $handle [format "%-34s %9s %9s" "middle channel (um)" \
    [format %.3f [expr {$channel_y0 / double($dbu)}]] [format %.3f [expr {$channel_y1 / double($dbu)}]]]
puts $handle [format "%-34s %9s %9s %12s" instance "x (um)" "y (um)" "sinks x (um)"]
foreach entry $gates {
    lassign $entry inst sinks_x
    lassign [$inst getLocation] x y
    puts $handle [format "%-34s %9.3f %9.3f %12.1f" [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$sinks_x / double($dbu)}]]
}
close $handle
puts [exec cat $reports/5_1_cts_root.txt]

# ----------------------------------------------------------------------------
# Finer gates
# ----------------------------------------------------------------------------

# Synthesis gives each register enable an ICGx1, which took up to 179 ps at
# the slow corner to drive the top buffer of its subtree. ICGx4 has the same
# clock pin load and a third of the delay into 23 fF.
set fine_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_R]
        incr fine_gates
    }
}
puts "cts: $fine_gates finer clock gates upsized to ICGx4"

detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_slack "before the tree"

# Every cell that the builder and its wire repair add is RVT, so LVT, SLVT
# and the fast views are barred while the tree is built. Dummy loads are
# left out. On this tree they came to a thousand cells, on the clock power
# that the idle limit counts.
#
# Clock gates are clustered by four within 50 um. The builder's own diameter
# of 168 um left leaf buffers driving gates that far apart on one unbuffered
# wire.
set barred [get_lib_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_SL *_FF_nldm_*/*}]
set_dont_use $barred
clock_tree_synthesis \
    -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -root_buf BUFx12f_ASAP7_75t_R \
    -sink_clustering_enable \
    -macro_clustering_max_diameter 50 \
    -distance_between_buffers 50 \
    -dont_use_dummy_load \
    -repair_clock_nets
unset_dont_use $barred
set_dont_use [get_lib_cells $::env(DONT_USE)]

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------

# Leaf nets below a clock net are those that drive registers.
proc tree_leaf_nets {net} {
    set leaves {}
    set front [list $net]
    while {[llength $front] > 0} {
        set next {}
        foreach current $front {
            set registers 0
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isClocked]} {
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                    incr registers
                } elseif {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
                    set output [[[$iterm getInst] findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
            if {$registers > 0} {
                lappend leaves $current
            }
        }
        set front $next
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Each macro clock pin gets a BUFx12f of its own, fed from the input net of
# the leaf buffer nearest to it, so that it switches with that leaf's
# registers. A macro clock pin loads 25 fF, and hung on a leaf net directly
# it made that leaf 100 ps late at the slow corner.
set clock_buffer [$db findMaster BUFx12f_ASAP7_75t_R]
set handle [open $reports/5_1_cts_macro_clocks.txt w]
puts $handle [format "%-58s %-28s %s" "macro clock pin" "original net" "leaf buffer"]
set index 0
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best NULL
    set best_distance 0
    foreach leaf [tree_leaf_nets [$block findNet $net_name]] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "cts: no leaf buffer of the register tree below $net_name"
    }

    set buffer [odb::dbInst_create $block $clock_buffer macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[[$best getInst] findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr index

    puts $handle [format "%-58s %-28s %s" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
        $net_name [[$best getInst] getName]]
}
close $handle

# ----------------------------------------------------------------------------
# Far clock pins
# ----------------------------------------------------------------------------

# Nets of a tree, through buffers and clock gates
proc clock_nets {net} {
    set nets {}
    set front [list $net]
    while {[llength $front] > 0} {
        set next {}
        foreach current $front {
            lappend nets $current
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    set output [[$inst findITerm Y] getNet]
                } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    set output [[$inst findITerm GCLK] getNet]
                } else {
                    continue
                }
                if {$output ne "NULL"} {
                    lappend next $output
                }
            }
        }
        set front $next
    }
    return $nets
}

# Registers and clock gates that lie far from their driver are moved to a
# buffer of their own placed among them. A register's buffer is fed from the
# net that feeds the driver, with the driver's own master, so the registers
# keep their depth in the tree. Sparse gated trees left leaf buffers driving
# a few registers over 100 to 170 um of wire, and those clock pins reached
# 290 ps of slew at TT on the routed block. A gate's own far registers get a
# buffer below it. Both clock trees are walked.
set far_distance [expr {round(40 * $dbu)}]
set far_span     [expr {round(20 * $dbu)}]
set far_buffers  0

# Run again after the latency trim, which feeds wire repair buffers from
# further up and can leave new far pins.
proc split_far_pins {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set buffers $::far_buffers
    set far_sinks 0
    set far_moves 0
    set tree_nets [concat [clock_nets [[$::root findITerm Y] getNet]] [clock_nets [[$block findBTerm fabric_clk] getNet]]]
    foreach net $tree_nets {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        set driver_master [[$driver_inst getMaster] getName]
        if {[string match BUF* $driver_master]} {
            set feed [[$driver_inst findITerm A] getNet]
            set master [$driver_inst getMaster]
        } elseif {[string match ICG* $driver_master]} {
            set feed $net
            set master [$db findMaster BUFx4_ASAP7_75t_R]
        } else {
            continue
        }
        if {$feed eq "NULL" || [string match core_clk_* [$driver_inst getName]]} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set loads 0
        set far {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} {
                continue
            }
            incr loads
            set load_master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || [$load_master isBlock]} {
                continue
            }
            if {[string match ICG* [$load_master getName]]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
            } elseif {![$load_master isSequential]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > $::far_distance} {
                lappend far [list $iterm $x $y $distance [string match ICG* [$load_master getName]]]
            }
        }
        if {[llength $far] == 0} {
            continue
        }
        set every [expr {[llength $far] == $loads}]

        set groups {}
        set far [lsort -real -decreasing -index 3 $far]
        while {[llength $far] > 0} {
            lassign [lindex $far 0] seed seed_x seed_y distance seed_gate
            set group {}
            set rest {}
            foreach entry $far {
                lassign $entry iterm x y distance gate
                if {$gate == $seed_gate && abs($x - $seed_x) + abs($y - $seed_y) <= $::far_span} {
                    lappend group $entry
                } else {
                    lappend rest $entry
                }
            }
            lappend groups $group
            set far $rest
        }

        # With no near load left, the leaf buffer itself moves to the largest
        # group. Far clock gates get a BUFx4 beside them on the same net
        # instead, which keeps their subtrees near the arrival that the
        # builder balanced. Moved onto a copy of their driver, the lanes'
        # skid gates left 200 port registers late at SS.
        set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
        foreach group $groups {
            set sum_x 0.0
            set sum_y 0.0
            foreach entry $group {
                set sum_x [expr {$sum_x + [lindex $entry 1]}]
                set sum_y [expr {$sum_y + [lindex $entry 2]}]
            }
            set x [expr {round($sum_x / [llength $group])}]
            set y [expr {round($sum_y / [llength $group])}]
            incr far_sinks [llength $group]
            set gates [lindex $group 0 4]
            if {$every && !$gates && [string match BUF* $driver_master]} {
                $driver_inst setLocation $x $y
                $driver_inst setPlacementStatus PLACED
                set every 0
                incr far_moves
                continue
            }
            if {$gates} {
                set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] clock_far_$::far_buffers]
            } else {
                set buffer [odb::dbInst_create $block $master clock_far_$::far_buffers]
            }
            # A net named as its buffer gives the written netlist a wire and a
            # cell of one name, which the sign-off netlist reader refuses.
            set output [odb::dbNet_create $block clock_far_net_$::far_buffers]
            $output setSigType CLOCK
            [$buffer findITerm A] connect [expr {$gates ? $net : $feed}]
            [$buffer findITerm Y] connect $output
            foreach entry $group {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr ::far_buffers
        }
    }
    return [list $far_sinks [expr {$::far_buffers - $buffers}] $far_moves]
}
lassign [split_far_pins] far_sinks far_added far_moves
puts "cts: $far_sinks far clock pins, $far_added buffers added beside them and $far_moves drivers moved"

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Latency trim
# ----------------------------------------------------------------------------

# The builder balances the gated trees on their mean sink arrival, but its
# delay buffers come out slower than it plans. On the trees of runs 10 and 11
# each delay buffer on a clock path added 7 ps at the slow corner, so the
# bank channels, behind 11 to 13 of them, ended 90 ps after the lane trees
# that they were balanced to. Delay buffers are taken out of the late
# branches against the median register arrival.
proc clock_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [sta::Pin_vertices $pin] 0] rise max]
    if {$path eq "NULL"} {
        return 0.0
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc output_net {pin} {
    return [get_nets -of_objects [get_pins -of_objects [sta::Pin_instance $pin] -filter "direction == output"]]
}

proc driver_inst {net} {
    set driver [net_driver $net]
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# Each sink is listed in the cone of every buffer and gate above it.
proc trace_clock {net above} {
    foreach pin [get_pins -of_objects $net] {
        if {![sta::Pin_is_load $pin]} {
            continue
        }
        set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
            set index [llength $::sink_arrivals]
            lappend ::sink_arrivals [clock_arrival $pin]
            lappend ::sink_pins $pin
            lappend ::sink_is_register [expr {![$master isBlock]}]
            foreach node $above {
                lappend ::cone($node) $index
            }
            continue
        }
        if {[string match delaybuf_* $name]} {
            set sum 0.0
            set loads [get_pins -of_objects [output_net $pin] -filter "direction == input"]
            foreach load $loads {
                set sum [expr {$sum + [clock_arrival $load]}]
            }
            lappend ::delay_buffers [list $name [expr {$sum / max(1, [llength $loads]) - [clock_arrival $pin]}] \
                [llength $above]]
        } elseif {[regexp {^(wire|max_length)\d+$} $name]} {
            lappend ::repair_buffers $name
        } elseif {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
            continue
        }
        trace_clock [output_net $pin] [concat $above [list $name]]
    }
}

proc trace_tree {} {
    foreach name {sink_arrivals sink_pins sink_is_register delay_buffers repair_buffers} {
        set ::$name {}
    }
    array unset ::cone
    sta::find_timing
    trace_clock [get_nets -of_objects [get_pins -of_objects $::root_instance -filter "direction == output"]] {}
    set ::sink_shift [lrepeat [llength $::sink_arrivals] 0.0]
    set registers {}
    foreach arrival $::sink_arrivals is_register $::sink_is_register {
        if {$is_register} {
            lappend registers $arrival
        }
    }
    set registers [lsort -real $registers]
    return [list [lindex $registers 0] [lindex $registers [expr {[llength $registers] / 2}]] [lindex $registers end]]
}

proc cone_quantile {node fraction} {
    set values {}
    foreach index $::cone($node) {
        lappend values [expr {[lindex $::sink_arrivals $index] + [lindex $::sink_shift $index]}]
    }
    set values [lsort -real $values]
    return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}

proc shift_cone {node delay} {
    foreach index $::cone($node) {
        lset ::sink_shift $index [expr {[lindex $::sink_shift $index] + $delay}]
    }
}

estimate_parasitics -placement
lassign [trace_tree] first target last
set stages {}
foreach entry $delay_buffers {
    lappend stages [lindex $entry 1]
}
if {[llength $stages] == 0} {
    error "cts: the builder added no delay buffers, so the trim has no stage delay to work with"
}
set stage_delay [lindex [lsort -real $stages] [expr {[llength $stages] / 2}]]
set tolerance   [expr {$stage_delay / 2}]
puts [format "trim: registers %.1f to %.1f ps, median %.1f, %d delay buffers of %.1f ps" \
    $first $last $target [llength $delay_buffers] $stage_delay]

# Far sinks of a sparse gated tree get a wire repair buffer of their own,
# which puts them up to 100 ps after the rest of their tree. Such a buffer is
# fed instead from a net further up its own gated tree, the one whose driver
# brings its sinks nearest the target without going early, wire aside. The
# move is put back unless its sinks come half a stage closer to the target
# while the latest sink of the whole gated tree gets no later.
proc driver_arrival {net} {
    set driver [get_cells [[driver_inst $net] getName]]
    return [clock_arrival [get_pins -of_objects $driver -filter "direction == output"]]
}

set moved {}
foreach name $repair_buffers {
    set late [cone_quantile $name 0.5]
    if {$late - $target < $stage_delay} {
        continue
    }
    set input [[$block findInst $name] findITerm A]
    set old_net [$input getNet]
    set old_arrival [driver_arrival $old_net]
    set best NULL
    set best_error [expr {abs($late - $target) - $tolerance}]
    set net $old_net
    set top NULL
    set early false
    while {true} {
        set driver [driver_inst $net]
        if {$driver eq "NULL"} {
            break
        }
        set top [$driver getName]
        if {![string match BUF* [[$driver getMaster] getName]] || [string match core_clk_* $top]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        set predicted [expr {$late - $old_arrival + [driver_arrival $net]}]
        if {$predicted < $target - $tolerance} {
            set early true
        }
        if {!$early && abs($predicted - $target) < $best_error} {
            set best $net
            set best_error [expr {abs($predicted - $target)}]
        }
    }
    if {$best eq "NULL" || ![info exists cone($top)]} {
        continue
    }
    $input disconnect
    $input connect $best
    lappend moved [list $name $old_net $late $top [cone_quantile $top 1.0] [[driver_inst $best] getName]]
}
if {[llength $moved] > 0} {
    estimate_parasitics -placement
    sta::find_timing
    set kept 0
    foreach entry $moved {
        lassign $entry name old_net late top before feed
        set arrivals {}
        foreach index $cone($name) {
            lappend arrivals [clock_arrival [lindex $sink_pins $index]]
        }
        set arrivals [lsort -real $arrivals]
        set now [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        set after 0.0
        foreach index $cone($top) {
            set after [expr {max($after, [clock_arrival [lindex $sink_pins $index]])}]
        }
        if {abs($now - $target) > abs($late - $target) - $tolerance || $after > $before} {
            set input [[$block findInst $name] findITerm A]
            $input disconnect
            $input connect $old_net
        } else {
            incr kept
        }
        puts [format "trim: %-12s fed from %s, sinks %.1f ps (%.1f), latest below %s %.1f ps (%.1f)" \
            $name $feed $now $late $top $after $before]
    }
    estimate_parasitics -placement
    puts "trim: [llength $moved] wire repair buffers fed from further up, $kept kept"
}

trace_tree

# A delay buffer goes when the earliest tenth of the sinks below it stays
# within half a stage of the target.
set removed {}
foreach entry [lsort -integer -index 2 $delay_buffers] {
    lassign $entry name stage
    if {[cone_quantile $name 0.1] - $stage >= $target - $tolerance} {
        shift_cone $name [expr {-$stage}]
        lappend removed $name
    }
}

foreach name $removed {
    set inst [$block findInst $name]
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
estimate_parasitics -placement
puts "trim: [llength $removed] delay buffers removed"

lassign [split_far_pins] far_sinks far_added far_moves
puts "cts: $far_sinks far clock pins after the trim, $far_added buffers added beside them and $far_moves drivers moved"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Sign-off holds every register on a core_clk port path within 5% of the
# period (58.1 ps) of their mean clock arrival. The latest of them hang at
# the far ends of sparse subtrees, whose upper nets run 200 to 300 um (the
# free skid registers of the lanes, the prefetch flag of the descriptor
# queue), and the earliest are far registers that a buffer of their own left
# ahead of their leaf. Port registers more than 30 ps from the mean at SS are
# moved in groups onto buffers of their own. An early group gets one to three
# BUFx4 ahead of it. A late group's BUFx4 is tried on each net above it in
# turn, up to the gate or root-level buffer heading its branch, fed either
# straight from the net or through a BUFx12f beside the net's driver, which
# keeps the wire out to the group off the net. The choice that brings the
# group nearest the mean is kept, unless it pushes another port register more
# than 5 ps further out, past the limit or its own distance.
set core_registers {}
foreach cell [all_registers -cells -clock core_clk] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        dict set core_registers [get_full_name $cell] 1
    }
}
set port_registers {}
set port_patterns {in*_* desc_* drain_*}
foreach pin [get_fanout -from [get_ports $port_patterns -filter "direction==input"] -flat -endpoints_only] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $core_registers $name]} {
        dict set port_registers $name 1
    }
}
foreach pin [get_fanin -to [get_ports $port_patterns -filter "direction==output"] -flat -startpoints_only] {
    if {![get_property $pin is_port]} {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $core_registers $name]} {
            dict set port_registers $name 1
        }
    }
}
set port_clock_pins [lmap name [dict keys $port_registers] {
    get_pins -of_objects [get_cells $name] -filter "is_register_clock==1"
}]

# Nets above a net, nearest first
proc feed_nets {net} {
    set nets {}
    while {true} {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]
                || [string match core_clk_* [$driver getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
        lappend nets $net
    }
    return $nets
}

# Port register arrivals at SS: the mean, and the worst distance from it of
# the pins in a group and of the others. Only the nets that a move touched
# are estimated again, and arrivals are asked of the pins alone, which times
# the clock network up to their level and not the data paths. The timer
# keeps the old delays of a net that has lost a load, so each net's driver is
# connected again first.
proc port_spread {group nets} {
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            $driver disconnect
            $driver connect $net
        }
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    set arrivals [lmap pin $::port_clock_pins {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set inside 0.0
    set distances {}
    foreach pin $::port_clock_pins arrival $arrivals {
        set distance [expr {abs($arrival - $mean)}]
        lappend distances $distance
        if {$pin in $group} {
            set inside [expr {max($inside, $distance)}]
        }
    }
    return [list $mean $inside $distances $arrivals]
}

# Worst amount by which a port register outside the group went further out,
# beyond the limit or its own distance before
proc pushed_out {group before after} {
    set worst 0.0
    foreach pin $::port_clock_pins old $before new $after {
        if {$pin ni $group} {
            set worst [expr {max($worst, $new - max($old, $::port_limit))}]
        }
    }
    return $worst
}

# A group's own buffers: a chain of BUFx4 beside the pins it moves, fed from
# the feed net, or from a BUFx12f beside the feed net's driver that carries
# the wire out to them
proc split_group {pins feed stages repeater} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $pins {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $pins])}]
    set y [expr {round($sum_y / [llength $pins])}]
    set leaf [[lindex $pins 0] getNet]
    set buffers {}
    set nets [list $feed $leaf]
    set input $feed
    for {set stage 0} {$stage < $stages + $repeater} {incr stage} {
        set name port_clock_[incr ::port_buffers]
        if {$repeater && $stage == 0} {
            set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] $name]
            lassign [[driver_inst $feed] getLocation] buffer_x buffer_y
        } else {
            set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] $name]
            set buffer_x $x
            set buffer_y $y
        }
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setLocation $buffer_x $buffer_y
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        lappend nets $output
        set input $output
    }
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $input
    }
    return [list $buffers $nets]
}

# Nets are estimated with the buffers disconnected and before they are
# destroyed. Estimated after the buffers had gone, a feed net kept the wire
# out to them.
proc join_group {pins buffers leaf} {
    set feed [[[lindex $buffers 0] findITerm A] getNet]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $leaf
    }
    set outputs {}
    foreach buffer $buffers {
        lappend outputs [[$buffer findITerm Y] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm Y] disconnect
    }
    port_spread {} [list $feed $leaf]
    foreach buffer $buffers output $outputs {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

set port_limit   30.0
set port_buffers 0
set port_moves   0
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    lassign [port_spread {} {}] mean inside distances arrivals
    set off {}
    set arrival_of {}
    foreach pin $port_clock_pins arrival $arrivals {
        dict set arrival_of $pin $arrival
        if {abs($arrival - $mean) > $port_limit} {
            dict set off $pin [expr {$arrival > $mean ? "late" : "early"}]
        }
    }
    puts [format "port registers: round %d, %d registers, mean %.1f ps, %.1f to %.1f, %d over %.0f ps" \
        $round [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [dict size $off] $port_limit]
    if {[dict size $off] == 0} {
        break
    }

    # Clock cells above each port register, up to the root-level cells
    set cones {}
    set above {}
    foreach pin $port_clock_pins {
        set nodes {}
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {true} {
            set driver [driver_inst $net]
            if {$driver eq "NULL" || [string match core_clk_* [$driver getName]]
                    || [regexp {(^|\.)(u_clock_gate|u_gate_\w+)\.u_icg$} [$driver getName]]} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[string match BUF* $master]} {
                set input [$driver findITerm A]
            } elseif {[string match ICG* $master]} {
                set input [$driver findITerm CLK]
            } else {
                break
            }
            lappend nodes $input
            dict lappend cones $input $pin
            set net [$input getNet]
        }
        dict set above $pin $nodes
    }

    # A group is the highest clock cell whose port registers are all out
    # on one side by over half the limit and lie within the limit of each
    # other, or else the port registers out on one leaf net. A cell's group
    # moves its input pin.
    set groups {}
    set sides [dict create early -1 late 1]
    foreach pin [dict keys $off] {
        set side [dict get $off $pin]
        set chosen {}
        foreach input [dict get $above $pin] {
            set distances [lmap other [dict get $cones $input] {
                expr {[dict get $sides $side] * ([dict get $arrival_of $other] - $mean)}
            }]
            if {[tcl::mathfunc::min {*}$distances] <= $port_limit / 2
                    || [tcl::mathfunc::max {*}$distances] - [tcl::mathfunc::min {*}$distances] > $port_limit} {
                break
            }
            set chosen $input
        }
        if {$chosen ne ""} {
            dict set groups [list $chosen $side] [list [list $chosen] [dict get $cones $chosen]]
        } else {
            set leaf [[sta::sta_to_db_pin $pin] getNet]
            set key [list $leaf $side]
            set members [expr {[dict exists $groups $key] ? [dict get $groups $key] : {{} {}}}]
            lassign $members pins affected
            dict set groups $key [list [concat $pins [list [sta::sta_to_db_pin $pin]]] [concat $affected [list $pin]]]
        }
    }

    dict for {key members} $groups {
        lassign $key top side
        lassign $members pins affected
        set leaf [[lindex $pins 0] getNet]
        set label [expr {[string match *dbITerm* $top] ? [[$top getInst] getName] : [[driver_inst $leaf] getName]}]
        set choices {}
        if {$side eq "early"} {
            foreach stages {1 2 3} {
                lappend choices [list $leaf $stages 0]
            }
        } else {
            foreach feed [feed_nets $leaf] {
                lappend choices [list $feed 1 0] [list $feed 1 1]
            }
        }
        lassign [port_spread $affected {}] mean before distances
        set best {}
        set best_spread $before
        foreach choice $choices {
            lassign $choice feed stages repeater
            lassign [split_group $pins $feed $stages $repeater] buffers nets
            lassign [port_spread $affected $nets] mean inside after
            set pushed [pushed_out $affected $distances $after]
            join_group $pins $buffers $leaf
            puts [format "port registers: %d %s at %s, %d buffers fed from %s, %.1f ps from the mean (%.1f), others out by %.1f" \
                [llength $affected] $side $label [llength $buffers] [[driver_inst $feed] getName] $inside $before $pushed]
            if {$inside < $best_spread && $pushed <= 5.0} {
                set best $choice
                set best_spread $inside
            }
        }
        if {[llength $best] > 0} {
            port_spread {} [lindex [split_group $pins {*}$best] 1]
            incr port_moves
        }
    }
    detailed_placement
}
estimate_parasitics -placement
puts "port registers: $port_moves groups moved onto buffers of their own"

# ----------------------------------------------------------------------------
# Gate reset flop
# ----------------------------------------------------------------------------

# The gate reset flop enables every root gate. Balanced with the registers,
# it was clocked 540 ps after the gates, and its enable paths into the lane
# gates missed setup by up to 135 ps on the global routes (run 37). It takes
# its clock from the root buffer and stands in the row above it.
set gate_reset [$block findInst gate_rst_reg]
if {$gate_reset eq "NULL"} {
    error "cts: no gate reset flop"
}
set gate_reset_clock [$gate_reset findITerm CLK]
$gate_reset_clock disconnect
$gate_reset_clock connect [[$root findITerm Y] getNet]
$gate_reset setLocation $root_x [[$root_row getBBox] yMax]
$gate_reset setPlacementStatus PLACED

# ----------------------------------------------------------------------------
# Dead clock buffers
# ----------------------------------------------------------------------------

# The moves above can leave a tree buffer, or a delay chain, with nothing to
# drive: the gate reset flop's old leaf buffer and, since run 36, the west
# free branch's first buffer and its chain (five cells in run 37). They would
# only add clock power, which the idle limit counts.
set dead_buffers 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
            continue
        }
        if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] <= 1} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr dead_buffers
            set found 1
        }
    }
}
puts "cts: $dead_buffers clock buffers without loads removed"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean arrival once the tree exists,
# so the constraints are read again.
set ::clock_tree_built 1
source flow/timing.tcl
set_wire_rc -clock -layer M5

estimate_parasitics -placement
report_slack "after the tree"

# The tree is kept ahead of repair, with its skew and worst paths.
sta::redirect_file_begin $reports/5_1_cts_tree_timing.txt
report_slack "after the tree"
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold  -scenes fast -digits 1
report_clock_latency -scenes slow -digits 1
sta::redirect_file_end
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/5_1_cts_tree_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/5_1_cts_tree_hold_paths.txt
write_db $build/5_1_cts_tree.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
if {$::env(SETUP_REPAIR_PASSES) > 0} {
    repair_timing -setup -repair_tns $::env(SETUP_REPAIR_TNS) -max_passes $::env(SETUP_REPAIR_PASSES) \
        -setup_margin $::env(SETUP_MARGIN_PS)
}
detailed_placement
estimate_parasitics -placement
report_slack "after setup repair"

repair_hold $::env(HOLD_BUFFER_PERCENT)
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
report_slack "after hold repair"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/5_1_cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/5_1_cts_hold_paths.txt

sta::redirect_file_begin $reports/5_1_cts_timing.txt
report_slack "after the clock tree"
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold  -scenes fast -digits 1
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
sta::redirect_file_end

report_cts -out_file $reports/5_1_cts_tree.txt

# Cells count as placed_cells does: no tap, fill or decap cells, no macros.
set counts {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
        continue
    }
    incr cells
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
    dict incr counts $vt
}
set handle [open $reports/5_1_cts_cells.txt w]
puts $handle [format "%-24s %10d" placed_cells $cells]
foreach vt [lsort [dict keys $counts]] {
    puts $handle [format "%-24s %10d %6.1f%%" "cells $vt" [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
close $handle

puts [exec cat $reports/5_1_cts_timing.txt $reports/5_1_cts_cells.txt]

write_db $build/5_1_cts.odb
