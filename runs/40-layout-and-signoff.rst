.. ----------------------------------------------------------------------------
.. 40-layout-and-signoff.rst    Layout and sign-off of the present RTL
.. ----------------------------------------------------------------------------

==============================================
Run 40: layout and sign-off of the present RTL
==============================================

The RTL of commit 27277cd, with its four port mends, was laid out once and
signed off. Run 39 had taken it through the global route stage with the
landed flow at eight threads, ending at -179.9 ps and -4.8 ns of setup at SS
with hold +10.0 ps at FF and 0.0419% overflow. This run continued from that
database with the flow's later stages. The ECO stage did not finish (section
2), so the final database is the routing stage's, as the flow now takes it
by default::

    make route   THREADS=8 ROUTE_THREADS=10
    make signoff THREADS=8 ROUTE_THREADS=10 SIGNOFF_ARGS=--record

Detailed routing started without meeting its gate of about 30 ps and no
overflow, because the RTL change needs a routed layout and a sign-off run
and a whole pass to the gate did not fit beside it. The flow's channel guide
is the one that made run 39's database, which ends 16 um short of the bank
field's east edge. The longer guide of run 39's trials was taken out of the
flow, since its global route database had not been kept.

1 Detailed route
================

The stage took 8,847 s at ten threads and held 26.9 GB at its peak. The
router's markers after each iteration, beside run 34 (six threads, the tree
of commit ee0d556):

=========  ===========  ===========
Iteration  Markers      Run 34
=========  ===========  ===========
1          115,118      103,590
2          58,726       49,051
3          57,016       49,972
4          24,646       17,467
5          18,740       11,772
6          15,609       9,109
7          14,295       7,646
8          12,842       6,794
9          12,177       6,375
10         11,303       5,949
=========  ===========  ===========

The last report (``5_3_route_drc.txt``) holds 2,292 metal shorts (1,166 on
M2, 575 on M3, 368 on M4) and 90 cut shorts. End-of-line keep-out on M2
(2,151), M3 (1,166) and M4 (1,039) is again the largest class. No antenna
violation was found.

On the extracted parasitics the stage reported::

    after detailed route     setup slow WNS   -170.0 TNS   -20105.6   hold fast WNS   -22.5 TNS   -3348.6   hold slow WNS   -12.8 (ps)

The worst setup paths run from the allocator's grant (``commit_queue``) and
from lane 1's resolve (``res_channel``) into the lookup's prefetch registers
(``fetch_free``, ``fetch_lines_to_end``), at -170.0 and -166.7 ps. Against
the global routes the worst slack is 9.9 ps better and the total 15.3 ns
worse.

2 ECO stage
===========

The ECO stage (``make eco THREADS=8 ROUTE_THREADS=10 ECO_THREADS=10``)
repaired the routed database in 1,993 s: repair_design fixed 561 slew
violations with 421 buffers and 26 resized cells, and hold repair found 653
endpoints and stopped at 150 buffers (RSZ-0064, not every check within its
margin). Its nets were 2,973 with new or moved pins, and 1,524 cells were
added. Its router then stopped 4 minutes into the first iteration::

    [ERROR DRT-1231] Pin u_queue_alloc.u_lookup.fetch_base\[35\]_reg/SE does not have access point

The net on that pin was not touched by the repairs, and whether a new or
moved neighbour took its access point was not checked. The router session now clears
the wires of every cell within about a micron of each new, moved or resized
cell (18,964 more nets on this database) and restarts the router when a pin
is still left without access (commit 2247268). A session with those wires
cleared ran past 80% of the first iteration without the stop, and was
stopped there to start again with ``ECO_ROUTE_ITERATIONS=5``, to leave time
for sign-off. That session ended its first iteration at 124,373 markers
after 11 minutes, more than the routing stage's first iteration left
(115,118). The first iteration worked over the whole field, so on this
design an ECO route costs about as much as the routing stage. The second
iteration ended at 39,849 markers, and the third stopped on another untouched pin::

    [ERROR DRT-1231] Pin g_lane\[2\].u_lane.u_ce_stage.store_q\[83\]_reg/SI does not have access point

The restart looked the pin up without the escapes in its name and ended the
stage. The lookup was mended (commit 02a27a8, tried on the routed database),
but a restart begins the router from its first iteration again, and the
stop came 28 minutes after the session started. The final stage therefore
takes the routing stage's database (commit b11facf), and the ECO stage runs
only with ``ECO_STAGE=1``. The layout carries the routing stage's hold misses at FF
(-22.5 ps) and the repairs that the ECO would have made are not in it.

The clearing of the neighbours' wires was later moved into the repair
session, which already holds the cells' places before the repairs (commit
c0a9dee). Run again on the routed database, that session found the same
1,550 cells and cleared the same 18,964 nets in 1,726 s. The router session
was not run again after the move.

3 Sign-off
==========

The final database (150,040 cells, 54.69% of the core), its GDS and the
hand-off views were written in 2.5 minutes. ``make check-gds``,
``make check-abstract`` and ``make check-views`` passed, each after failing
its bad case. The sign-off run took 3,357 s, most of it in the routing
check, and its verdict line was::

    SIGNOFF FAIL demux (not signed off): 19 passed; failed: crossings, ir, record; open: rtl, routing,
    drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The two failures ``ir`` and ``record`` were rows of ``signoff/pending``
under which nothing failed any more: static drop is 1.78% on VDD and 1.93%
on VSS, and ``runs/signoff.csv`` was written by ``--record``. Both rows are
gone. The ``crossings`` check failed two items. An entry of scheme other for
the resets in shift matched nothing, since the check searches only the func
mode, and the register bridge's core-side synchronizer is cleared by the
core hold, which takes the relayed-reset flag of the short-reset mend. With
that entry removed and ``core_reset_relayed_q_reg`` under ``gated_by`` of
an entry for the request synchronizer alone, ``signoff run --only
crossings`` passed 7 of 7 items on the same netlist (commit 4bf1a19). The
whole run was not repeated.

The table gives the figures of the checks that did not pass.

=============  =====================================================================
Check          Figure
=============  =====================================================================
slack          setup -170.0 ps at SS (468 endpoints, -20.1 ns), hold -22.5 ps at
               FF (380 endpoints), -14.5 ps at TT, -12.8 ps at SS
routing        2,183 shorts, no open, 11,317 router markers; the platform item
               names the layer Pad
drc            1,205 markers in judged rules in 183 sampled windows of 912
lvs            318 shorts, one joining VDD and VSS, no open
electrical     3,465 pins over the slew limit at SS, worst 0.739 ns
clocks         core_clk port-register skew 109.5 ps at SS against 58.1 ps
rtl            665 registers and 7 CE FIFO macro inputs differ over random
               cycles
=============  =====================================================================

Checks that passed include bench on the RTL (110.1 Gb/s, latency 11),
gatesim on the synthesized and the final netlist (24 of 24 items), equiv,
structure, placement, grid, power (151.1 mW), sdc, constrained, exceptions,
corners, parasitics, coverage (100% of lines, 99.4% of branches) and
mutants (29 of 30, 20 of 20 in control). The fabric clock meets setup by
889.0 ps at SS.

The project's own checks ran beside it: scan shift passed (16 chains,
20,568 flops), the four-state check passed on the RTL and both netlists,
clock gating 99.21% of 20,620 flops, SLVT 4.75% of the cells, and idle
power failed at 16.89% of full-load cell power at SS (5.902 of 34.947 mW)
against 15%, 8.44% at TT. On run 15's database it had been 14.75%. The
cause was not traced.

4 Not run
=========

The ECO stage's repairs are not in the layout, and its router was not run
to the end with the lookup mended. The differences of the ``rtl`` check,
the idle power rise and the routing check's Pad item were not traced. The
hold and slew misses were not repaired after routing. The sign-off run was
not repeated after the crossings entries changed. The figures up to the end
of the global route stage are run 39's, made on the same database.
