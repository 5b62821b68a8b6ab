.. ----------------------------------------------------------------------------
.. 16-placement-guide.rst    Region guides that legalize
.. ----------------------------------------------------------------------------

=================================
Run 16: placement guide
=================================

Global placement, placement and the clock tree of commit 607175e on the
outline fixed at freeze, from the synthesis, floorplan and grid of run 13.
The stages ran before a comment on the unit split was added to that commit.
Global placement was run again on the commit and wrote a database of the
same content, so placement was not repeated. Every OpenROAD step ran at four
threads. The references are the placed database of run 12 (commit d905b87),
which ends placement at setup WNS -226.7 ps and TNS -105.0 ns at SS, and trial 2
of run 13, whose legalizer did not finish.

1 Cause
=======

The legalizer of run 13 did not hang. It was moving about 29,000 cells off
the macros. In trial 2's ``3_gpl.odb``, 29,287 cells (4,119 um2) have their
centre over a macro or its halo, 12,602 of them more than 5 um inside. Of
the flops on the macros, 3,510 belong to the guided units and 60 to the
rest, so the guide itself put them there.

This global placer builds the placement area of a group from the bounding
box of its region, less placement blockages. Fixed cells outside the group
and the sites outside the region's boxes are not taken out. The log of
trial 2 shows the bounding box as the region's area, with only the six
back-gap blockages fixed::

    [INFO GPL-0015] Region area:                 67493.745 um^2
    [INFO GPL-0017] Fixed instances area:         2047.032 um^2

The guide reached from the west edge to x = 296.9 um, so its bounding box
held fourteen of the sixteen bank macros and their pin channels, and the
group was spread over them at the placement density. Repair then put 4,342
of its buffers on the macros as well. Three of the four pin channels of the
north row were already at 74% to 77% of their rows after global placement,
so many of those cells found no free site within the legalizer's window of
500 sites and 100 rows (27 um either way). Each such cell searches the whole
window before the legalizer gives up on it.

Timed alone on trial 2's repaired database, ``detailed_placement`` was
stopped by a 40-minute limit without finishing. A trace of the same database
showed about 700 cells placed per second at first and about 30 per second
once the search reached the macros, with 587 failed searches among the first
45,048 cells.

2 Fix
=====

Each guide now has a region of its own whose bounding box holds only its own
area. The west guide is the west region less the CE FIFO macro, and a
blockage covers that macro while the guides are in. The channel guide is the
west end of the middle channel, sized for its cells at 0.5 of its area. The
groups, regions and the blockage are removed after global placement, as
before.

The west region cannot hold all the guided units, which come to 17,350 um2
with the placer's padding (78% of the region). Lanes, CE writer and FIFO, AHB
slave, fabric bridge, write arbiter and the allocator's lookup take the west
guide. The rest of the allocator takes the channel guide. Gates join the
guide of most of their labelled neighbours, as in run 13, with three labels
in place of two. The log gives the split::

    global_place: 73591 cells (12630 um2 padded) in the west guide, 57 % of its area
    global_place: 29408 cells (4803 um2 padded) in the channel guide, 50 % of its area
    global_place: channel guide ends at x = 263.8 um

After global placement no guided flop lies on a macro, against 3,510 in
trial 2. There are 1,165 cells (124 um2) with their centre over a macro or
its halo, 930 of them within 5 um of the halo's edge, and detailed placement
took 18 s.

A second fix was also tried. It kept the single region of run 13 and covered
every macro and its halo with a blockage during global placement. It also
legalized (70 s), but the guided cells then shared the pin channels with
the bank logic, which filled the first three channels of each row to 57% to
72% of their rows before repair. It placed at -63.6 ps and -1.46 ns, so the
flow keeps the two regions.

3 Results
=========

The table compares the three runs. Run 16 is ``make place`` and ``make cts``
in the run's own build folder, and the single-region fix is the same place
stage run on its own global placement.

================================  ============  ==========  =============  ============
Figure                            Run 12        Run 13      Single region  Run 16
                                  reference     trial 2     blockages      two regions
================================  ============  ==========  =============  ============
Global placement (s)              121           144         130            156
Global wire length (um)           1.158e6       1.029e6     1.156e6        1.313e6
Cells over macros after it        not read      29,287      1,053          1,165
Repair design buffers             13,636        13,265      14,641         13,870
Repair start WNS (ps)             -861.2        -630.1      -685.8         -674.8
Detailed placement (s)            not read      over 2,400  70             18
Legalized HPWL (m)                1.498         --          1.513          1.594
Placement stage (s)               771           stopped     958            786
Placed WNS at SS (ps)             -226.7        --          -63.6          -46.2
Placed TNS at SS (ns)             -105.0        --          -1.46          -0.56
Placed cells                      135,845       --          137,165        136,360
Utilization (%)                   52.18         --          52.22          52.26
================================  ============  ==========  =============  ============

Run 12 placed at eight threads and run 13 at six. ``check_placement`` and
the checks of both supply grids passed in both legal runs.

The worst placed path of run 16 runs from lane 0's walker resolve to the
allocator's lookup through 23 cells, 7 of them buffers, with no long wire
on it. The path classes (``make path-classes``) are below.

=====================  ==========  =========  ======================================================
Class                  Slack (ps)  Endpoints  Worst endpoint
=====================  ==========  =========  ======================================================
walker_resolve         47.3        996        g_lane[3].u_lane.u_resolve.res_lines[13]_reg/D
walker_candidates      -2.2        1,992      g_lane[0].u_lane.u_candidates.exit_position[34]_reg/D
lane_fifo_and_sdu      4.9         4,428      g_lane[3].u_lane.u_sdu_queue.u_results.head_data[19]_reg/D
ce_staging             134.6       1,132      g_lane[3].u_lane.u_ce_stage.store_q[166]_reg/D
allocator              -46.2       3,746      u_queue_alloc.u_lookup.fetch_size[15]_reg/D
line_broadcast         323.8       4,808      u_store_path.g_channel[3].u_bank_channel.bank_address[3]_reg/D
write_arbiter          185.9       935        u_store_path.u_write_arbiter.broadcast_bank[35]_reg/D
descriptor_path        80.0        485        u_store_path.u_desc_queue.odd_write_address[4]_reg/D
drain_path             3.1         214        u_store_path.u_drain_path.drain_rsp_data[76]_reg/D
fabric                 4.9         240        u_ce_fifo.write_gray_q[6]_reg/D
=====================  ==========  =========  ======================================================

The placement picture (``4_place.png``) shows the west region filled by the
lanes and their neighbours and the channel guide as a block from the field
edge to x = 264 um. The east region and the east end of the middle channel
stay almost empty, and the pin channels hold the bank logic at 18% to 66% of
their rows.

4 Clock tree
============

The tree stage ran on the placed database of run 16 with the tree script of
main, which holds the latency trim of run 11, and the settings of run 12's
resumed pass. The table gives the figures after capped hold repair.

===========================  =================  =================
Figure                       Run 12 resumed     Run 16
===========================  =================  =================
Setup WNS at SS (ps)         -328.2             -111.0
Setup TNS at SS (ns)         -203.9             -41.6
Hold WNS at FF (ps)          -48.1              -51.4
Hold TNS at FF (ns)          -63.6              -56.1
Hold WNS at SS (ps)          -36.0              -40.1
===========================  =================  =================

Before hold repair the tree of run 16 stood at -113.7 ps of setup and
-107.2 ps of hold at FF. Hold repair stopped at its cap of 1% of the
instances, as in run 12, and left the hold WNS at FF 3.3 ps worse than run
12's with 12% less hold TNS. The stage ended with 141,004 cells and took
1,279 s.

5 Not run and open
==================

Global routing, congestion and detailed routing were not run on this
placement. The legalized wire length is 6% above run 12's, and the west
region now holds about 52% of its rows in cells, so congestion there is the
first thing to check. The scan chains were not checked beyond their lengths.
Chain 14 is 19,716 um long and chain 10 7,392 um, against 2,059 to 3,729 um
for most others.

Global placement warns that the density of 0.62 is too low for both guides
(GPL-0302) and places them at uniform densities of 0.71 (west) and 0.78
(channel). It counts its own padding and pin-area allowance (5,624 um2 in
the channel against 4,803 um2 in the guide's sizing) and takes the area of
every blockage in the core off each region. A longer channel guide, up to
the limit of x = 296.9 um that the guide keeps from the field's east edge,
was started once and was killed in global placement when the machine ran
short of memory, so it has no result. The unit split between the two guides was chosen from areas
and tried once. The lanes are not ordered within the west guide, so lane 3
is not south of lane 2 as the specification plans.
