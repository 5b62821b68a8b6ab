.. ----------------------------------------------------------------------------
.. 39-port-defects-and-new-pass.rst    Four port defects mended, new pass to groute
.. ----------------------------------------------------------------------------

=================================================================
Run 39: four port defects mended, and the new RTL to global route
=================================================================

Four defects at the ports of ``demux`` were mended in one change of the RTL
(commit 27277cd), each with a bench check that fails on the previous RTL.
The new RTL was then taken through the flow from synthesis to the end of the
global route stage on a new machine, at eight threads. It was not routed in
detail, so it has no layout and no sign-off run yet. Two trials of a longer
channel guide for the allocator followed, and that guide was merged.

1 Defects and causes
====================

======================================  =============================================  ============================================
Defect                                  Cause                                          Mend
======================================  =============================================  ============================================
A core reset shorter than about two     ``core_hold`` fell between the end of the      A core-domain flag, cleared by the core
core cycles performed the last          two-cycle core reset and the return of its     reset and set once the relay is seen back,
core-register write again (8 of 16      relay, so the bridge's cleared request         holds the bridge's core side until the relay
trials)                                 detector took the fabric side's uncleared      has returned
                                        request flag for a new request
``CE_LEVEL`` read up to 127 while a     The synchronized write pointer reads 0 at      The level reads 0 while the read side's
core reset flushed the CE FIFO          the edge where the read side's flush rises,    flush is asserted
                                        one edge before the read pointer clears
Unmapped or refused one-byte SDUs       Their lines were discarded one per cycle at    A refused SDU's last line and the first line
held every lane to three beats in       the head of the line FIFO, against 1.33        of the next SDU, when that is refused too,
four (82.7 Gb/s)                        lines a beat                                   go at one edge. The SDU queue holds eight
                                                                                       requests instead of six
Reads of 0x020 to 0x3FC returned the    The fabric decode took only 0x000 to 0x01F,    Every fabric-side read loads the data
previous read's data                    so those reads loaded no data                  register, with 0 for unlisted addresses
======================================  =============================================  ============================================

The other users of the relay's round trip were read for the same gap. The
CE FIFO's write side waits until it sees the read pointer at zero before it
writes again, and the allocator's gate opens with the bridge's wake, which
follows the hold, so neither depends on the relay's return.

In a scratch flood of one-byte SDUs on four lanes, the double drop with six
SDU queue entries still left ``tready`` low in 976 of 4,000 lane cycles,
because a lane has about five requests outstanding at 1.33 SDUs a cycle and
the queue offers room only up to four. Seven entries gave 572, and eight
none, for LCID 7 disabled, channel 1 on an enabled queue of size 0, and
unmapped eLCIDs alike. The change's commit message gives one cycle in seven
for six entries, which is the figure for seven.

2 Bench
=======

The checks went into existing runs, so the bench still has twelve runs
(5.5 s of simulation in all). On the previous RTL, with the bench of the
change (``signoff run --only design,bench``), four runs fail and eight
pass::

    ERROR [16754.468 ns, core edge 14412] LCID_MAP[5] reads 00000105 after a core reset of 755 ps that followed its write (trial 4, no read before the write), expected 0
    [21018.793 ns] 18 of 24 writes in progress at a short core reset were in effect after it
    ERROR [6673.083 ns, core edge 5740] CE_LEVEL reads 126 (0000007e) in a core reset of 12 cycles, read 6 of 20, with 18 entries held and 2 read; expected 18 or 0
    [9101.470 ns] CE_LEVEL outside the old level and 0 in 8 of 12 core resets
    ERROR [4557.972 ns, core edge 3921] short SDUs that are unmapped or refused taken at 89.5 Gb/s, expected at least 110.0 (tready low in 68, 68, 66 and 67 of 360 cycles on lanes 0 to 3)
    ERROR [8619.698 ns, core edge 7414] unlisted address 020 read right after ID (021) reads 444d0118, expected 00000000 under mask ffffffff

(``core_reset`` 24 errors, ``ce_fifo`` 8, ``queue_full`` 1, ``ahb`` 16.) On
the mended RTL every run passes, with 110.1 Gb/s in ``workload`` and 11
cycles of descriptor latency.

The checks have known limits. The short core reset pulses fall strictly
between two core edges, so pulses that straddle an edge are not tried. The
unlisted-address check reads 16 of the 248 word addresses from 0x020 to
0x3FC, always right after a read of ``ID``. The flood checks that no line is
written only at the refused queue's base line, besides the counters and the
absence of descriptors. The bench cannot set ``QUEUES``, so the checks run at
24 only. A scratch copy of the RTL at 48 failed the same four runs before
the mend.

The first form of the flood, one-byte SDUs only, left a mutant of the SDU
queue's double pop alive: double requests and double drops were locked in
phase and never met. Mixing two-byte SDUs into the flood made them meet 26
to 44 times a lane, and the mutant then stalls lane 1 and fails the run.
The landing checks' function step (lock, design, bench, coverage, mutants)
passes:

=========================  =========================================================
Check                      Result
=========================  =========================================================
Coverage                   100% of 1,556 lines, 99.4% of 640 branches
Mutants                    29 of 30 caught, 20 of 20 in control. Survivor 3 of run
                           18 (write arbiter, ``shadow_pick``) is the only one left
Gate-level bench           all twelve runs pass on the synthesized netlist from three
                           random starts and from all ones (``gatesim``, synthesis
                           half only, as no final netlist exists)
Four-state power-up        ``make check-xprop`` passes on the RTL and the
                           synthesized netlist
=========================  =========================================================

3 Flow pass on the new RTL
==========================

The landed flow (commit 27277cd) ran at eight threads. Earlier runs used
four, and a run repeats exactly only at its own thread count::

    place: setup repair call 4, worst slack -8.3 ps, 2.9 ps gained
    after hold repair        setup slow WNS    -11.3 TNS      -23.3   hold fast WNS     7.3 TNS       0.0   hold slow WNS    12.0 (ps)
    overflow (% of resource)           0.0419
    after global route       setup slow WNS   -362.3 TNS  -145524.1   hold fast WNS  -218.2 TNS   -7799.9   hold slow WNS  -188.9 (ps)
    after repair_design 2    setup slow WNS   -173.0 TNS   -23096.3   hold fast WNS   -93.2 TNS   -4762.1   hold slow WNS   -48.4 (ps)
    after setup repair 1     setup slow WNS   -202.7 TNS    -6456.1   hold fast WNS   -93.2 TNS   -4750.4   hold slow WNS   -48.4 (ps)
    after setup repair 2     setup slow WNS   -179.9 TNS    -4436.1   hold fast WNS   -93.2 TNS   -4783.8   hold slow WNS   -48.6 (ps)
    after hold repair 1      setup slow WNS   -179.9 TNS    -4802.1   hold fast WNS    10.0 TNS       0.0   hold slow WNS    11.3 (ps)

=======================  ===========  ============================================
Stage                    Time (s)     Result
=======================  ===========  ============================================
Synthesis                138          121,678 cells
Placement                1,756        141,188 placed cells, 53.1% utilization
Tree                     575          3,024 hold buffers, 147,860 cells
Global route and repair  6,063        843 hold cells, overflow 0.0419% (4,224)
=======================  ===========  ============================================

Each setup round ended at about +10 ps by the repair's own count, 772 and 335
endpoints taken up, and read -202.7 ps and -179.9 ps on the new routes of the
nets it changed. The two worst endpoints, at -179.9 and -157.6 ps, share one
net: a BUFx3 repair buffer in the allocator's lookup drives 75.0 fF at 239 ps
of slew, and the AO32x1 behind it takes 347 ps. The buffer sits at x = 198.8
um and its two loads at 246.3 and 278.1 um, 80 um away along the channel, so
the 75 fF point to a route several times that length, across the clock
root's column where the channel overflows. The next path, -74.4 ps, is
the grant's queue into the lookup, as in run 38. TNS after the stage is close
to run 38's trial a (-4.8 ns against -4.3 ns), while the worst path rests on
that one rerouted net.

Overflow is 0.0419%, as in run 38. The congestion picture
(``39-congestion.png``) puts 54% of the overflowing g-cells in the channel,
at its west mouth and along the clock root's column, and 43% over the
banks, in M4 and M6 rows above the first two bank columns.

4 Channel guide trial
=====================

The allocator's channel guide is sized for 45% of its area but was capped
16 um short of the field's east end, which left it at 60%. Trial a let it
run on into the east region, up to 16 um short of the descriptor macros
(x = 346.7 um), where it held its cells at 48%. Placement paid for the
longer channel::

    place: setup repair call 4, worst slack -60.2 ps, 10.8 ps gained
    after the clock tree     setup slow WNS    -46.1 TNS    -2202.0   hold fast WNS     6.2 TNS       0.0   hold slow WNS    14.6 (ps)

against -8.3 ps and -11.3 ps on the landed guide. On the global routes the
picture turns. Run without setup repair on the routes
(``GROUTE_SETUP_REPAIR_PASSES=0``, four threads)::

    overflow                             1941
    overflow (% of resource)           0.0193
    after global route       setup slow WNS   -290.2 TNS   -69040.0   hold fast WNS  -101.4 TNS   -3987.5   hold slow WNS   -95.5 (ps)
    after repair_design 2    setup slow WNS   -195.3 TNS   -36707.0   hold fast WNS   -67.5 TNS  -18061.1   hold slow WNS   -59.0 (ps)
    after repair             setup slow WNS   -199.0 TNS   -37309.8   hold fast WNS     1.3 TNS       0.0   hold slow WNS    10.0 (ps)

=========================  ============  ============  ===========  ===========
Guide                      Overflow      Wire demand   Setup on     After
                                         (tracks)      routes (ps)  repair_design
=========================  ============  ============  ===========  ===========
Landed (60%)               4,224         3,370,575     -362.3       -173.0
Trial a (48%)              1,941         3,508,295     -290.2       -195.3
=========================  ============  ============  ===========  ===========

Overflow fell by more than half, M4 from 1,545 to 706 and M6 from 1,723 to
882, and the routes read 72 ps and 76 ns better before any repair, although
placement read 52 ps worse. The overflowing g-cells fell from 4,409 to 1,873
(``39-congestion-guide.png``), in the channel from 3,408 to 1,115.

Trial b ran the whole global route stage, with both setup rounds, on trial
a's tree at eight threads, as the landed pass did::

    after repair_design 2    setup slow WNS   -195.3 TNS   -36707.0   hold fast WNS   -67.5 TNS  -18061.1   hold slow WNS   -59.0 (ps)
    after setup repair 1     setup slow WNS   -150.9 TNS    -8121.9   hold fast WNS   -67.5 TNS  -18072.9   hold slow WNS   -59.0 (ps)
    after setup repair 2     setup slow WNS   -136.4 TNS    -5380.2   hold fast WNS   -67.5 TNS  -18079.9   hold slow WNS   -59.0 (ps)
    after repair             setup slow WNS   -136.4 TNS   -11136.5   hold fast WNS     1.3 TNS       0.0   hold slow WNS    10.0 (ps)

=========================  ===========  ===========  ==========  ==========
Guide                      Overflow     WNS (ps)     TNS (ns)    Hold FF
                                                                 (ps)
=========================  ===========  ===========  ==========  ==========
Landed (60%)               0.0419%      -179.9       -4.8        +10.0
Trial b (48%)              0.0193%      -136.4       -11.1       +1.3
=========================  ===========  ===========  ==========  ==========

The rounds took 1,942 and 1,171 s and ended at -17.7 and -18.7 ps by their
own count, short of their targets, where the landed pass's ended at +10 ps
and then lost 190 ps on the new routes. The worst path is a lane's resolve
into the allocator's lookup. The hold repair took TNS from -5.4 to -11.1 ns.
The longer channel guide was merged (commit 47e3e2e), for
the halved overflow and the 43 ps of worst slack, with its TNS cost noted
here. Its placement and tree ran at four threads and its global route
stage at eight, so no pass at one thread count has run with it, and no
detailed route tells yet whether the lower overflow lowers the router's
markers.

5 Not run
=========

No detailed routing, ECO, GDS or sign-off ran on the new RTL: the gate for
detailed routing (within about 30 ps and no overflow at global route) is not
met, and a detailed route took about six hours at six threads in run 34. The
clocks check, the idle power check and the scan shift check were not run on
the new RTL. The gate-level bench ran on the synthesized netlist only.
