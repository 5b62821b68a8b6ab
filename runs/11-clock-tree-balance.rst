.. ----------------------------------------------------------------------------
.. 11-clock-tree-balance.rst    Balance of the gated core clock branches
.. ----------------------------------------------------------------------------

=============================================
Run 11: balance of the gated core clock tree
=============================================

The tree stage of ``flow/cts.tcl`` on the placed database of commit d905b87
(``4_place.odb`` of the whole pass on that commit, setup WNS -235.6 ps and TNS
-111.4 ns at SS before the tree in this stage's own timing). Each trial ran
the stage up to ``5_1_cts_tree.odb``, before repair, at five threads. Setup is
at SS and hold at FF in the ``func`` mode, with propagated clocks, 5% derates,
10% on the macros and placement parasitics. Trial 0 is the script of run 10
unchanged.

Reading of the tree
===================

Trial 0 ended with register clocks 544.2 to 834.6 ps after the clock pin at
SS (early derate at the minimum, late at the maximum), 192 delay buffers on
the core clock and this line::

    [INFO CTS-0036]  inserted 192 delay buffers
    after the tree           setup slow WNS   -367.9 TNS  -215235.6   hold fast WNS  -137.3 TNS -135488.5   hold slow WNS  -189.8 (ps)

Its database was read pin by pin at SS, with the late arrival at every clock
pin, the levels of buffers above it and the delay buffers among them. The
table gives each root-level branch in the order of the clock at its gate,
with the number of finer gates below it and the range of their clock
arrivals.

==========================  =======  ================  ======  =================  =========
Branch                      Gate     Finer gates       Regs    Registers          Delay
                            CLK                                min / mean / max   buffers
                            (ps)     (ps)                      (ps)               on path
==========================  =======  ================  ======  =================  =========
Lane 0                      216      41, 458 to 616    2,190   627 / 670 / 736    0 to 10
Lane 1                      218      41, 436 to 607    2,190   629 / 667 / 745    0 to 12
Drain and descriptor path   218      6, 433 to 615     1,611   642 / 707 / 820    0 to 8
Lane 2                      242      41, 460 to 652    2,190   630 / 691 / 781    1 to 11
Lane 3                      243      41, 480 to 637    2,190   633 / 707 / 835    1 to 11
Allocator                   331      4, 588 to 615     3,929   650 / 688 / 717    5 to 8
Free registers              358      10, 547 to 624    522     681 / 717 / 819    6 to 11
CE writer                   358      1, 598            94      711 / 720 / 756    6 to 10
Bank channel 3              464      --                1,205   720 / 735 / 751    11
Bank channel 0              470      --                1,205   724 / 739 / 762    11
Bank channel 2              489      --                1,205   713 / 727 / 741    12
Bank channel 1              512      --                1,205   736 / 746 / 761    13
==========================  =======  ================  ======  =================  =========

Within a leaf net the registers spread by 10 ps or less for 99% of the 2,193
leaf nets, so the spread lies between branches. The minimum is set by the
lanes' largest finer gates (``u_resolve.fine_gate_0`` with 226 registers,
``u_candidates.fine_gate_1`` with 485), whose trees are the deepest natural
ones and carry no delay buffer. These are the trees that the builder balanced
the others to. The bank channels, with one gate above 1,205 registers each,
needed 11 to 13 delay buffers (BUFx12f, 25 ps each) to meet them, and ended
85 to 110 ps after them instead.

The maximum is set by wire repair. The builder's own ``repair_clock_nets``
added twelve buffers to long nets of sparse gated trees, and the far sinks
behind them ended 80 to 100 ps after the rest of their tree: lane 3's own
registers behind ``wire17690`` and ``wire17691`` (781 to 835 ps), single
registers of the descriptor stage's finer gates 0 and 2 behind ``wire17688``
and ``wire17689`` (810 and 820 ps) and free registers behind ``wire17687``.

Cause
=====

The builder balances every gated tree on its mean sink arrival by chains of
delay buffers, but the chains come out slower than it plans. Across the
19,715 core registers of trial 0, the arrival rose by 7.2 ps for each delay
buffer on the register's path (correlation 0.82), and by 7.1 ps on the tree
of run 10 (0.78). A branch behind 12 delay buffers therefore arrives about
85 ps late, which is the offset between the bank channels and the lanes.
Levels and trunk length did not set the offsets between branches. The lanes'
deepest trees, with
two gates in series and the longest trunks, are the earliest, and the bank
channels, with one gate, are the latest.

Trials
======

Trials 1, 2, 3 and 5 applied a correction to trial 0's saved tree in a
session of their own, and trials 4 and 6 are trials 3 and 5 inside the stage.
Each correction measures the arrival of every register below each delay
buffer and takes the buffer out where the earliest tenth of those registers
stays within half a stage (12.5 ps) of the median register arrival. Trial 1
also put BUFx12f stages in front of the clock pin of early gates while the
latest tenth of their registers stayed within half a stage of the median, in
two passes, and fed each late repair buffer from the input of the buffer
ahead of it, kept where its own sinks gained. Trial 2 judged that move on the
latest sink below the next buffer up, which holds the siblings too, and
lifted a gate only while its latest register stayed within half a stage.
Trial 3 dropped the lifts. Trial 5 fed each late repair buffer from the net
further up its own gated tree whose driver brings its sinks nearest the
median without going early, and kept the move where its sinks came half a
stage closer while the latest sink of the whole gated tree got no later.

The table gives each trial's figures at the tree stage. The enable skew is
the worst setup skew of ``report_clock_skew``, which is at a root gate's
enable from a wake flop in every trial. Delay buffers are those left of the
builder's 192. Reading trial 0's database again in a session of its own gave
hold TNS -137.0 ns in place of the stage's -135.5 ns, against which trials 1
to 3 and 5 compare. The time is that of the stage up to the tree database.

=====  ==============  ==========  ==========  ==========  ==========  ==========  ========  ========
Trial  Insertion       Enable      Setup WNS   Setup TNS   Hold WNS    Hold TNS    Delay     Time (s)
       SS (ps)         skew (ps)   SS (ps)     SS (ns)     FF (ps)     FF (ns)     buffers
=====  ==============  ==========  ==========  ==========  ==========  ==========  ========  ========
0      544.2 to 834.6  635.1       -367.9      -215.2      -137.3      -135.5      192       292
1      560.8 to 868.1  571.7       -397.1      -228.7      -155.6      -112.9      179       --
2      560.8 to 834.6  571.7       -366.2      -218.9      -120.8      -111.7      179       --
3      544.2 to 834.6  571.7       -366.2      -208.2      -120.8      -119.7      179       --
4      544.2 to 834.6  571.7       -366.2      -208.2      -120.8      -120.9      179       541
5      544.2 to 776.3  535.1       -371.3      -214.6      -93.9       -118.1      178       --
6      544.2 to 776.3  535.1       -371.3      -214.6      -93.9       -119.3      178       572
=====  ==============  ==========  ==========  ==========  ==========  ==========  ========  ========

Trial 1 was worse. Moving ``wire17690`` onto the net above it loaded that
net and slowed the branch of ``wire17691``, whose registers reached
868.1 ps. Its 109 lift buffers narrowed the middle of the spread (5% to 95%
of the registers within 679 to 723 ps, against 641 to 748 ps in trial 0) but
cost 13.4 ns of setup TNS. The same with one pass and lifts held to the
latest register gave the same extremes and setup WNS.

Trials 2 and 3 differ in the lifts alone. The 94 lift buffers of trial 2
raised the minimum by 16.6 ps and gained another 8.0 ns of hold TNS, but
cost 10.7 ns of setup TNS. Most of the loss against trial 0 is in the
allocator, whose failing data and enable pins summed to -156.6 ns against
-144.9 ns. The lanes, whose registers were lifted, feed it, but the paths
were not traced. Trial 3 gains on setup as well as on hold and adds no cell,
and was committed first (trial 4).

Trial 5 moved six repair buffers, all kept, and took out 14 delay buffers.
The maximum fell by 58.3 ps, hold WNS improved by 26.9 ps, and the worst
enable skew moved to the descriptor path's gate::

    trim: wire17690    fed from clkbuf_regs_4_core_clk, sinks 665.3 ps (834.4), latest below g_lane_gate\[3\].u_clock_gate.u_icg 796.7 ps (834.6)
    trim: wire17691    fed from clkbuf_0_g_lane\[3\].u_lane.gated_clk_regs, sinks 739.7 ps (820.9), latest below g_lane_gate\[3\].u_clock_gate.u_icg 796.7 ps (834.6)
    trim: wire17689    fed from clkbuf_0__093177_, sinks 668.8 ps (819.8), latest below u_store_path.u_desc_stage.fine_gate_0 723.5 ps (819.8)

    713.5 source latency u_store_path.u_desc_queue.wake_reg/CLK ^
   -190.8 target latency u_gate_path.u_icg/CLK ^
    535.1 setup skew

It gave back 6.4 ns of the setup TNS of trial 3. The loss sits in the
registers that the moves made early, above all lane 3's result queue
(``u_results.count`` 145 ps worse, ``read_q`` and ``head_valid`` 68 ps
worse), which had leaned on their late clock. ``wire17690`` landed 34 ps
below the median, earlier than predicted, since the prediction leaves out
the change of wire. Trial 5 was kept, since the spread and hold WNS are
what the tree sets, and its setup TNS is still 0.6 ns better than trial 0's.

Kept
====

Trial 5 is the latency trim of ``flow/cts.tcl``, run after the macro clock
pins join the tree and before the constraints are read again. It added 280 s
to the stage. Of the 14 delay buffers it takes out, three stood ahead of the
root gates, where they delayed the bank channels, the free registers and the
CE writer, and eleven inside the lane, CE and descriptor path trees. The table compares the late
register arrivals at SS of trial 0 and of the kept tree (trial 6).

=========  =====  =====  =====  =====  =====  =====  =====
Tree       Min    1%     5%     50%    95%    99%    Max
           (ps)   (ps)   (ps)   (ps)   (ps)   (ps)   (ps)
=========  =====  =====  =====  =====  =====  =====  =====
Trial 0    627    635    641    699    748    764    835
Kept       627    635    641    696    723    739    776
=========  =====  =====  =====  =====  =====  =====  =====

The bank channels' mean arrivals moved from 727 to 746 ps to 703 to 717 ps,
next to those of the free registers, the allocator and lane 3. The lanes'
largest finer gates keep the minimum.

``make cts THREADS=5`` with the committed script gave the figures of trial 6
after the tree and ended with this line::

    after hold repair        setup slow WNS   -328.2 TNS  -203884.5   hold fast WNS   -48.1 TNS  -63569.8   hold slow WNS   -36.0 (ps)

The whole pass of commit d905b87 ran the same stage on the same placement
with the script of run 10, at eight threads, and the script of trial 4 was
also run to the end. The table gives the three ends of the stage. Hold
repair stopped at its cap in all three.

==============  ==========  ==========  ==========  ==========  ==========  ==========  ========  ========
Script          Setup WNS   Setup TNS   Hold WNS    Hold TNS    Hold        HB4xp67     Placed    Time (s)
                SS (ps)     SS (ns)     FF (ps)     FF (ns)     endpoints   cells       cells
==============  ==========  ==========  ==========  ==========  ==========  ==========  ========  ========
Run 10          -322.4      -204.1      -89.8       -72.6       7,959       1,501       140,299   523
Trial 4         -322.4      -197.4      -73.0       -47.5       7,954       2,364       141,149   970
Kept            -328.2      -203.9      -48.1       -63.6       7,947       1,500       140,284   965
==============  ==========  ==========  ==========  ==========  ==========  ==========  ========  ========

In the run of trial 4's script, hold repair reported 1,500 buffers like the
others but left 2,364 HB4xp67 cells, so its hold TNS is not comparable. The
cause was not traced. Against run 10's script on this placement, the kept
script ends 41.7 ps better on hold WNS and 9.1 ns on hold TNS, with setup TNS
the same and setup WNS 5.8 ps worse, at the clock-gating check named below.

Open
====

The minimum is unchanged. It is set by the lanes' largest finer gates, and
lifting them cost setup in trials 1 and 2. The worst setup path is a
clock-gating check, from lane 3's ``u_line_fifo.head_first_reg`` to the
enable of ``u_results.fine_gate_5``, whose data path alone takes 1,287 ps.
The feed point of a repair buffer is chosen on arrivals without the wire to
it, so a move can land early, as ``wire17690`` did. After the tree, the worst
hold path at FF ends at the latest register, ``u_desc_stage.slot_desc[148]_reg``
(-93.9 ps from a bank channel's ``capture_data[174]_reg``).

A tree of LVT buffers was not tried, because the specification requires RVT
clock cells (section 10.4). Sink clustering and the buffer distance were not
changed, since the reading showed no spread inside leaf nets and no link
between levels or wire length and lateness. The tree was read at SS only,
and global routing and sign-off were not run.
