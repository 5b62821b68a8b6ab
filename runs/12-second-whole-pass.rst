.. ----------------------------------------------------------------------------
.. 12-second-whole-pass.rst    Second whole pass, to GDS and sign-off
.. ----------------------------------------------------------------------------

=====================================================
Run 12: second whole pass, to the GDS and sign-off
=====================================================

``make signoff THREADS=8`` in a fresh clone of commit d905b87, with an empty
build folder. Against run 09 the clone has the reset flop of the root gate
enables (gate_rst), the core fixed at freeze (368.928 x 228.96 um, a middle
channel of 60.96 um in place of 50), scan_en free in the repair stages, and
global routing that carries its overflow into detailed routing after 20
extra iterations. Setup is at SS and hold at FF in the ``func`` mode.

1 First attempt
===============

The first attempt ran to global routing and was stopped there. The table
gives its stages from their logs and ``times.log``.

=========================  ==========  ==========  ==========  =========  ========
Stage                      Setup WNS   Setup TNS   Hold WNS    Cells      Time (s)
                           SS (ps)     SS (ns)     FF (ps)
=========================  ==========  ==========  ==========  =========  ========
Synthesis                  --          --          --          --         216
Floorplan and grid         --          --          --          --         210
Global placement           --          --          --          --         121
Placement with repair      -226.7      -105.0      --          135,845    771
After the tree             -367.9      -215.2      -137.3      --         --
After capped hold repair   -322.4      -204.1      -89.8       140,299    523
After global route         -2,705.2    -2,012.2    -485.1      --         stopped
=========================  ==========  ==========  ==========  =========  ========

Repair at placement buffered the scan_en net with the rest (13,636 buffers
in 3,796 nets), and the gate enables left the worst paths. The worst setup
skew after the tree is still at a lane gate's enable (629 ps), but its path
now has slack.

Global routing took 88 minutes for its 20 extra iterations, the first five
about 1.5 minutes each and the last ones up to 8, and left 0.64% of the
resource in overflow, mostly on M4::

    M2             1659286        772164           46.54%             8 /  2 / 10260
    M4             1719031        662887           38.56%            10 /  2 / 25759
    Total          9072911       3673591           40.49%            28 / 23 / 57716

Timing on the global routes fell to -2,705 ps of setup and -485 ps of hold,
and repair_design on those parasitics then ran for over 25 minutes without a
progress line. The attempt was stopped there. The routes of an overflowed
solution are detours that the detailed router redoes, so the repair now runs
only when the overflow is within its limit, and the router gets eight extra
iterations, which are the fast ones.

2 Outline and placement
=======================

Placement on the outline fixed at freeze lost timing against the die sized
from synthesis. The same commit was placed with ``CORE_SIZE`` empty (356.0 x
222.5 um die) at the same thread count, and taken through the tree and a
global route with no extra iterations. The table compares the two.

===========================  ===============  ===============
Figure                       Fixed outline    Synthesis outline
===========================  ===============  ===============
Die (um)                     373.25 x 233.28  355.97 x 222.48
Placed setup WNS (ps)        -226.7           -100.7
Placed setup TNS (ns)        -105.0           -4.9
Placed cells                 135,845          136,658
Legalized HPWL (m)           1.498            1.513
After capped hold repair     -322.4 / -89.8   -178.3 / -102.0
(setup / hold, ps)
First global route overflow  not read         1.95%
After 20 extra iterations    0.64%            not run
===========================  ===============  ===============

Total wire length is the same, so the loss is in where the placer put a few
units rather than in the size. On the fixed outline the worst path runs from
lane 3's line FIFO (x = 72 um) east to the write arbiter's grant logic
(x = 274 to 324 um) and back to lane 3's result queue, which the placer pulled
to the east region (x = 337 um), with a single 222 ps wire between x = 137
and 321 um. The lane classes and the allocator both lost about 175 ps
(``make path-classes`` on the placed database)::

    lane_fifo_and_sdu        -226.7     4428  g_lane[3].u_lane.u_sdu_queue.u_results.head_data[10]_reg/D
    allocator                -225.4     3746  u_queue_alloc.u_lookup.fetch_free[54]_reg/D
    drain_path                -80.3      214  u_store_path.u_drain_path.drain_rsp_data[39]_reg/D

The floorplan plans the write arbiter and the allocator beside the field in
the west region (specification, section 8.2), but nothing holds them there.
Region constraints for those units are the next fix at placement. Each
outline was placed once, so part of the difference may be the placer's
spread between runs.

3 Resumed pass
==============

The clone was brought to later commits of main and ``make -j3 signoff
THREADS=8 ROUTE_THREADS=14`` was run again in it. Stages whose inputs were
unchanged were kept, so synthesis, the floorplan, the grid and placement are
those of the first attempt. The tree stage ran again with the latency trim of
run 11 (commit e409047) and gave the figures of that run exactly::

    after hold repair        setup slow WNS   -328.2 TNS  -203884.5   hold fast WNS   -48.1 TNS  -63569.8   hold slow WNS   -36.0 (ps)

Global routing with eight extra iterations (commit ad88924) took 17 minutes
and left 0.23% of the resource in overflow, less than the 20 iterations of
the first attempt, whose detours had raised the demand by 11%::

    M2             1659278        714493           43.06%             5 /  1 / 4825
    M4             1719031        601160           34.97%             8 /  1 / 10478
    Total          9072903       3316733           36.56%            21 / 18 / 21119
    after global route       setup slow WNS   -547.4 TNS  -659715.7   hold fast WNS  -165.7 TNS -147605.5 (ps)

Two faults of the global-route stage ended its next two runs. Hold repair on
the overflowed routes ran for over 35 minutes without a progress line, so it
now waits for a solution within the limit like repair_design (commit
0843315). The stage then failed in its reports, because after the antenna
step the router held no routes to estimate from (EST-0005). The reports and
the database now come ahead of the antenna step (commit e5ea3d2).

4 Detailed routing
==================

Detailed routing started on the global routes with 0.23% overflow, at 14
threads. The first run, with ten iterations, was stopped early in its first
iteration (40% done, 37,323 violations after 9 minutes), because ten
iterations at that rate would not have ended within the working day. It was
started again with ``ROUTE_ITERATIONS=3`` on the command line. Its first
iteration took 29 minutes and used all 47 GB of the machine at its peak::

    [INFO DRT-0199]   Number of violations = 159844.
    [INFO DRT-0267] cpu time = 06:01:26, elapsed time = 00:29:21, memory = 43347.73 (MB), peak = 47110.22 (MB)

The table gives the violations after that iteration by type and layer, from
the router's log.

==============  ======  ======  ======  ======  ======  ======  ======
Type            M1      M2      V1-V5   M3      M4      M5      M6
==============  ======  ======  ======  ======  ======  ======  ======
eolKeepOut      0       43,161  0       9,418   5,563   3,410   1,317
Short           0       14,077  1,281   4,960   4,251   1,559   1,251
EOL             0       8,943   0       2,914   990     477     215
Recheck         16      7,436   0       5,393   2,209   782     121
Corner spacing  115     3,034   0       13,028  6,346   1,245   388
Metal spacing   1       3,870   0       3,857   1,618   788     431
Cut spacing     0       0       5,379   0       0       0       0
==============  ======  ======  ======  ======  ======  ======  ======

Half of them sit on M2, the layer of the M1 pin access, and the shorts and
end-of-line keep-outs lead. The second iteration stood at 139,523 violations
at 30% after 9 minutes, with the machine's memory full, when the pass was
stopped so that the work could land within the day. No routed database was
written.

5 What the pass did not reach
=============================

The routed database, fill, the final database, netlist and DEF, the GDS and
its layer check, the hand-off views, the own checks on the routed design and
the sign-off run were not reached, so there is no sign-off verdict and no
figure for slew, capacitance, DRC by the kit's deck, LVS, IR drop or routed
timing. The classes known from this pass are below, from the stage reports.

=====================================  ==========================================
Class                                  Figure (stage)
=====================================  ==========================================
Setup at SS                            -328.2 ps, TNS -203.9 ns (tree); -547.4 ps,
                                       TNS -659.7 ns (global routes)
Hold at FF                             -48.1 ps, TNS -63.6 ns, 7,947 endpoints
                                       before capped repair (tree); -165.7 ps
                                       (global routes, no repair)
Hold at SS                             -36.0 ps (tree)
Global route overflow                  0.23% of the resource, 21,119 (M4 10,478)
Detailed route violations              159,844 after the first iteration
Antennas                               0 (the kit's LEF has no antenna rule)
=====================================  ==========================================

6 Next
======

The routing is not clean enough for a pass to end within a day. Overflow
must be cleared in global routing before detailed routing is worth its time,
and the detailed router needs fewer threads or more memory, since 14 threads
filled 47 GB. The placement guides of run 13, which took setup to -0.001 ps
in repair before legalization, and a closer placement of the west units are
the way to shorter wires in the middle channel.
