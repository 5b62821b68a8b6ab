.. ----------------------------------------------------------------------------
.. 13-placement-regions.rst    West region guide for global placement
.. ----------------------------------------------------------------------------

===============================
Run 13: placement regions
===============================

Global placement and placement of commit ad88924 on the outline fixed at
freeze (373.248 x 233.28 um die), from the synthesis, floorplan and grid of
the whole pass on that outline. The reference is that pass's placed database
of commit d905b87 (``4_place.odb``), which ends placement at setup WNS
-226.7 ps and TNS -105.0 ns at SS. The same commit on the smaller die gave
-100.7 ps and -4.9 ns with the same total wire length. Both trials ran at six
threads.

Cause
=====

The reference placement spreads the units that the specification puts in the
west region (section 8.2) over the whole width of the die. The worst path
starts at lane 3's line FIFO near x = 72 um, crosses to the write arbiter's
grant logic at x = 274 to 324 um and ends in lane 3's result queue, which the
placer pulled to x = 337 um. One buffer on the way back costs 222 ps::

    2    3.4   38.1  222.3 1156.1 v load_slew3619/Y (BUFx16f_ASAP7_75t_SL)
                            -226.7   slack (VIOLATED)

The allocator class (``u_queue_alloc.u_lookup.fetch_free``, -225.4 ps) lost
about as much as the lane class against the smaller die. Nothing in the flow
holds a unit to a region.

Guide
=====

A region and group were added in ``flow/global_place.tcl`` before
``global_placement`` and removed after it, so that repair and the legalizer
would see the whole core. Flops are assigned by name. Lanes, allocator, write
arbiter, CE writer, CE FIFO, AHB slave and the fabric register bridge go to
the guide, and every other flop stays outside. The gates take the side of
most of their labelled neighbours over nets of at most 24 pins, in waves
until no gate changes, which labelled 103,224 cells (17,449 um2 with the
placer's padding).

This version of the global placer fences every region whatever its type. The
cells of the group cannot leave it, and all other cells are kept out of it,
so the gates must be grouped with their flops. The guided units are larger
than the specification's estimate (about 5,100 um2 for the west region) and
do not fit the west region at the placement density of 0.62. The guide was
therefore the west region less the CE FIFO macro and its halo, plus the
middle channel from the field edge to x = 296.9 um, 16 um short of the east
edge of the field. The guide holds the group at 52% of its area.

Trials
======

Trial 1 kept routability mode. It diverged once the group had converged: the
wire length grew from 1.29e6 um at iteration 1230 to 8.6e6 um at iteration
1840, and the routability estimate found 25.5% of the tiles overflowed. The
trial was stopped in global placement. This version inflates only the cells
outside regions in routability mode.

Trial 2 left routability mode out while the guide was in place. Global
placement converged at iteration 428 with 11% less wire length than the
reference, and setup repair started from and reached far better slack::

    0*    |       0 |       0 |        0 |      0 |     0 |    +0.0% | -630.130 |  -143718.2 |  -228336.8 |   1007 |
    final |      10 |    1821 |      292 |     10 |    57 |    +0.1% |   -0.001 |   -36500.0 |        0.0 |      0 |

Detailed placement then ran for at least 17 minutes on one thread without
finishing, and it was stopped because the machine was needed. No placed database and no
placement reports were written. The table compares the two runs stage by
stage. The repair figures are those of ``repair_timing``'s own table on the
unlegalized placement.

================================  ==================  ==================
Figure                            Reference           Trial 2
================================  ==================  ==================
Global placement (s)              121                 144
Global wire length (um)           1.158e6             1.029e6
Repair design buffers             13,636              13,265
Repair start WNS (ps)             -861.2              -630.1
Repair end WNS (ps)               -225.3              -0.001
Repair end violating endpoints    1,067               0
Placement stage (s)               771                 stopped after 1,600
Placed WNS at SS (ps)             -226.7              not reached
Placed TNS at SS (ns)             -105.0              not reached
================================  ==================  ==================

The flop positions after global placement are listed below, as mean x with
the 10% and 90% points, from the two ``3_gpl.odb`` databases.

=======================  ======================  ======================
Unit                     Reference x (um)        Trial 2 x (um)
=======================  ======================  ======================
Lane 3 line FIFO         137 (71 to 205)         161 (141 to 180)
Lane 3 result queue      325 (308 to 341)        150 (132 to 166)
Write arbiter            228 (94 to 343)         193 (123 to 239)
Allocator lookup         123 (9 to 251)          127 (62 to 190)
Allocator grant          251 (176 to 331)        184 (147 to 232)
Allocator release        264 (185 to 302)        183 (148 to 202)
Descriptor stage         202 (91 to 353)         183 (121 to 239)
Descriptor queue         354 (348 to 359)        354 (349 to 359)
Drain path               339 (295 to 367)        328 (236 to 366)
All lanes                136 (21 to 328)         124 (44 to 231)
=======================  ======================  ======================

Lane 3's result queue now sits beside its line FIFO, and the arbiter and
allocator are within 110 um of the lanes. The lanes themselves spill from the
west region into the middle channel, because the guide gives them no order
within it, so lane 3 is not south of lane 2 as the specification plans.

Open
====

The flow is unchanged, because the trial has no placed result. The legalizer
is the likely obstacle. Repair added 13,265 buffers, most of them among the
guided cells, which were already at 52% of the guide, and the legalizer had
no region to respect, yet it did not end within 17 minutes, while the whole
placement stage of the reference took 771 s. Its log shows no progress, so
the cause was not found. A
further trial needs either a guide with more room (the middle channel to the
east edge of the field, or fewer units in the group, without the CE and AHB
logic) or a check of the legalizer on ``3_gpl.odb`` with its own time limit
before a full placement. The path classes, the placement picture, the check
of the power grid, global route and congestion were not run. The guide also
changes the scan chain lengths (chain 0 grew from 4,488 to 7,202 um of wire),
which was not checked further.
