# ----------------------------------------------------------------------------
# global_place.tcl    Scan flops, global placement and scan chains
# ----------------------------------------------------------------------------

set build   $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

read_db $build/3_pdn.odb
source flow/open.tcl
source flow/timing.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "global_place: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# scan_replace crashes on this kit, so each DFFHQN is rebuilt as the SDFH of the
# same drive under the same name. SE goes to scan_en; SI waits for the chains.
set scan_enable [port_net scan_en]
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set skip 0
    foreach pattern $::env(SCAN_SKIP) {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        lappend skipped $name
        continue
    }

    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach iterm [$inst getITerms] {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "global_place: $swapped flops replaced by scan flops, [llength $skipped] kept out of scan"

repair_tie_fanout -separation 5 [lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]
repair_tie_fanout -separation 5 [lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]
global_connect

# ----------------------------------------------------------------------------
# Scan domains
# ----------------------------------------------------------------------------

# One clock domain to a chain: core_clk fills every chain but the last, and
# fabric_clk the last. The chains follow the width of the scan_in port, and
# their lengths are checked before the long placement step.
proc domain_flops {clock} {
    set insts {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}

set core_flops   [domain_flops core_clk]
set fabric_flops [domain_flops fabric_clk]

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
if {[llength $core_flops] + [llength $fabric_flops] != [llength $scan_flops]} {
    error "global_place: [llength $scan_flops] scan flops, but [llength $core_flops] on core_clk\
        and [llength $fabric_flops] on fabric_clk"
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
set core_chains [expr {$chains - 1}]
if {$core_chains < 1} {
    error "global_place: $chains scan_in ports leave no core chain"
}
set length [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
if {$length > $::env(SCAN_CHAIN_MAX)} {
    error "global_place: core chains of $length flops exceed $::env(SCAN_CHAIN_MAX)"
}

# ----------------------------------------------------------------------------
# Region guides
# ----------------------------------------------------------------------------

# Flops are named by unit, the first matching guide taking them. Other cells
# join the guide of most of their labelled neighbours over nets of at most 24
# pins, wave by wave, and a cell with a tie waits for the next wave. The west
# region holds all of these units at 78% only, above the placement density,
# so the whole allocator takes the channel guide. With its lookup in the west
# guide, the context buses between the two (queue sizes and bases, lookup
# lines) crossed the first bank column and the channel's mouth, which held
# 80,961 of overflow at global route (run 17). The allocator's reset copy
# stays with the contexts that it resets.
set guide_units {
    west    {g_lane* u_ce_writer.* u_ce_fifo.* u_ahb_slave.* u_reg_bridge_fabric.*
             u_reset_sync_fabric* u_store_path.u_write_arbiter.*}
    channel {u_queue_alloc.* u_reset_copy_alloc.*}
}
set unit [dict create]
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
    }
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} {
        lappend gates $inst
        continue
    }
    set label other
    dict for {guide patterns} $guide_units {
        foreach pattern $patterns {
            if {$label eq "other" && [string match $pattern $name]} {
                set label $guide
            }
        }
    }
    dict set unit $name $label
}

set neighbours [dict create]
foreach inst $gates {
    set name [$inst getName]
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
            continue
        }
        foreach peer [$net getITerms] {
            set peer_name [[$peer getInst] getName]
            if {$peer_name ne $name} {
                lappend names $peer_name
            }
        }
    }
    dict set neighbours $name $names
}

set pending [dict keys $neighbours]
while {[llength $pending] > 0} {
    set waiting {}
    set wave {}
    foreach name $pending {
        set votes [dict create]
        foreach peer [dict get $neighbours $name] {
            if {[dict exists $unit $peer]} {
                dict incr votes [dict get $unit $peer]
            }
        }
        set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
        if {[llength $ranked] == 0 || ([llength $ranked] > 2 && [lindex $ranked 1] == [lindex $ranked 3])} {
            lappend waiting $name
        } else {
            lappend wave $name [lindex $ranked 0]
        }
    }
    if {[llength $wave] == 0} {
        break
    }
    dict for {name label} $wave {
        dict set unit $name $label
    }
    set pending $waiting
}

set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set members [dict create]
set areas [dict create]
dict for {guide patterns} $guide_units {
    dict set members $guide {}
    dict set areas $guide 0.0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $unit $name] || [dict get $unit $name] eq "other"} {
        continue
    }
    set guide [dict get $unit $name]
    set master [$inst getMaster]
    dict lappend members $guide $inst
    dict set areas $guide [expr {[dict get $areas $guide] + ([$master getWidth] + 2 * $site_width) * [$master getHeight]}]
}

# The west guide is the west region less the CE FIFO macro, and the channel
# guide the west end of the middle channel, sized to hold its cells at 0.45
# of its area, a little under the core's starting utilization. Global placement fences every region,
# so cells outside the groups are kept out of both.
set halo 1080
set core [$block getCoreArea]
set field_x0 [$core xMax]
set field_x1 [$core xMin]
set middle_y0 [$core yMin]
set middle_y1 [$core yMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch -glob -- [[$inst getMaster] getName] {
        fakeram_256x128 {
            set field_x0  [expr {min($field_x0, [$box xMin])}]
            set field_x1  [expr {max($field_x1, [$box xMax])}]
            if {[$box yMax] < [$core yCenter]} {
                set middle_y0 [expr {max($middle_y0, [$box yMax])}]
            } else {
                set middle_y1 [expr {min($middle_y1, [$box yMin])}]
            }
        }
        fakeregfile_64x64 {
            set ce_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
lassign $ce_box ce_x0 ce_y0 ce_x1 ce_y1
set west_x1 [expr {$field_x0 - $halo}]
set channel_y0 [expr {$middle_y0 + $halo}]
set channel_y1 [expr {$middle_y1 - $halo}]
set channel_width [expr {[dict get $areas channel] / 0.45 / ($channel_y1 - $channel_y0)}]
set channel_x1 [expr {min($west_x1 + int($channel_width), $field_x1 - 16 * $dbu)}]
set guide_boxes [dict create \
    west [list \
        [list [$core xMin] [$core yMin] $west_x1 [expr {$ce_y0 - $halo}]] \
        [list [$core xMin] [expr {$ce_y0 - $halo}] [expr {$ce_x0 - $halo}] [$core yMax]] \
        [list [expr {$ce_x1 + $halo}] [expr {$ce_y0 - $halo}] $west_x1 [$core yMax]]] \
    channel [list [list $west_x1 $channel_y0 $channel_x1 $channel_y1]]]

# This placer spreads a group over the bounding box of its region and keeps
# it off placement blockages only, not off the fixed cells or the sites
# outside the region's boxes. One region around the west region and the
# channel let the group onto the bank macros, so each guide gets a region of
# its own, and a blockage covers the CE FIFO macro while the guides are in.
set ce_blockage [odb::dbBlockage_create $block [expr {$ce_x0 - $halo}] [expr {$ce_y0 - $halo}] \
    [expr {$ce_x1 + $halo}] [$core yMax]]
set regions {}
dict for {guide boxes} $guide_boxes {
    set region [odb::dbRegion_create $block ${guide}_guide]
    $region setRegionType INCLUSIVE
    set guide_area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set guide_area [expr {$guide_area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region ${guide}_guide]
    foreach inst [dict get $members $guide] {
        $group addInst $inst
    }
    lappend regions $region $group
    puts [format "global_place: %d cells (%.0f um2 padded) in the %s guide, %.0f %% of its area" \
        [llength [dict get $members $guide]] [expr {[dict get $areas $guide] / $dbu / $dbu}] $guide \
        [expr {100.0 * [dict get $areas $guide] / $guide_area}]]
}
puts [format "global_place: channel guide ends at x = %.1f um" [expr {double($channel_x1) / $dbu}]]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Routability estimates route on the trimmed stack only.
set_routing_layers -signal M2-M7 -clock M4-M7

# Routability mode is dropped while the guides are in place. This version
# inflates only the cells outside regions, and with the guide its snapshots
# sent the wire length from 1.3e6 to 9e6 um.
set gpl_args [lsearch -all -inline -not -exact $::env(GPL_ARGS) -routability_driven]
global_placement {*}$gpl_args -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1

# The guides leave with global placement, so that repair buffers and the
# legalizer are free to use the whole core.
foreach {region group} $regions {
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
odb::dbBlockage_destroy $ce_blockage

# Buffers that timing-driven placement keeps have no supply yet.
global_connect

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Core flops are cut by x into chains of equal length, and each chain climbs
# its strip on the west half and returns on the east half, so both of its
# ports can sit on the south edge. Flops on one clock net are kept together
# in the chain. A link between two branches of the tree shifts across their
# skew, and in run 15 such links gave 2,485 of the 5,432 hold misses at FF.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return root
}

proc chain_order {insts} {
    set groups [dict create]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        dict lappend groups [clock_group $inst] [list $inst $x $y]
    }
    set centres {}
    dict for {group members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        lappend centres [list $group [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }

    set up {}
    set down {}
    set count 0
    foreach centre [lsort -real -index 1 $centres] {
        if {$count < [llength $insts] / 2} {
            lappend up $centre
        } else {
            lappend down $centre
        }
        incr count [llength [dict get $groups [lindex $centre 0]]]
    }
    set order {}
    foreach centre [lsort -real -index 2 $up] {
        lappend order {*}[lsort -real -index 2 [dict get $groups [lindex $centre 0]]]
    }
    foreach centre [lsort -real -decreasing -index 2 $down] {
        lappend order {*}[lsort -real -decreasing -index 2 [dict get $groups [lindex $centre 0]]]
    }
    return [lmap entry $order {lindex $entry 0}]
}

set strips {}
set by_x [lsort -real -index 1 [lmap inst $core_flops {list $inst [lindex [$inst getLocation] 0]}]]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $core_chains}]
    set last  [expr {($chain + 1) * [llength $by_x] / $core_chains - 1}]
    lappend strips [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]
}
lappend strips $fabric_flops

# A chain ends on the scan_out port, which leaves the net that the RTL tied
# to it. Its buffer and tie cell are removed when nothing else uses them.
proc drop_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
    }
}

set handle [open $reports/scan_chains.txt w]
puts $handle [format "%-6s %-11s %7s %12s  %s" chain clock flops "length (um)" "first flop"]
set chain 0
foreach strip $strips {
    set clock [expr {$chain < $core_chains ? "core_clk" : "fabric_clk"}]
    set order [chain_order $strip]
    set previous [port_net "scan_in\[$chain\]"]
    set wire 0.0
    set last_xy {}
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
        set xy [$inst getLocation]
        if {$last_xy ne ""} {
            set wire [expr {$wire + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
        }
        set last_xy $xy
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        drop_dead_driver $old_net
    }
    $scan_out connect $previous
    puts $handle [format "%-6d %-11s %7d %12.0f  %s" $chain $clock [llength $order] \
        [expr {$wire / [$block getDbUnitsPerMicron]}] [[lindex $order 0] getName]]
    incr chain
}
close $handle
puts [exec cat $reports/scan_chains.txt]

write_db $build/3_gpl.odb
