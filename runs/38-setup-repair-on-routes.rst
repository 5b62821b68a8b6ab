.. ----------------------------------------------------------------------------
.. 38-setup-repair-on-routes.rst    Free branch repeaters, setup repair on routes
.. ----------------------------------------------------------------------------

===============================================================
Run 38: free branch repeaters and setup repair on global routes
===============================================================

Run 37 left the global route stage at -143.7 ps and -24.6 ns, with a tree
stage 11.4 ps short on placement parasitics. Run 38 traced the late launch
clocks of two classes to the free branch over the field, tried repeaters on
that branch, and turned on setup repair on the global routes, which the
stage had left off since the first tree. Every stage run used four threads,
each in a clone of its own, and the router trial of section 5 two.

1 Baseline again
================

The landed flow of commit 504d5b7, which removes clock buffers without loads
after the tree, was run from run 37's placement. The tree stage removed five
buffers and gave trial f's lines (-11.4 ps, hold +6.9 ps at FF). The global
route stage::

    overflow (% of resource)           0.0398
    after global route       setup slow WNS   -200.6 TNS   -30463.0   hold fast WNS   -67.8 TNS    -762.7
    after repair             setup slow WNS   -179.9 TNS   -18350.6   hold fast WNS     7.7 TNS       0.0   hold slow WNS    10.2 (ps)

with 741 hold cells and 560 failing endpoints, against -143.7 ps and
-24.6 ns for trial f. The worst class is now the core registers into the
allocator's lookup (127 endpoints at -179.9 ps), and the store path's reset
copy into the lanes' SDU queues has left the list. The worst slack moves by
up to 36 ps between runs that differ in five clock buffers.

2 Free branch over the field
============================

Trial f's two top classes launch late. The store path's reset copy is
clocked at 804 ps and the core registers' ``access_valid`` at 844 ps at SS on
the global routes, against medians of 716 ps for the lanes and 748 ps for
the lookup. Both hang on the free branch of the field. A scratch session
walked that branch on trial f's global routes:

===========================================  =======  ==============  ==========  =============
Net driver                                   Loads    Box (um)        Slew (ps)   Next stage
                                                                                  (ps)
===========================================  =======  ==============  ==========  =============
``clkbuf_0_core_clk_free_field20362_regs``   14       185.9 x 128.2   230.6       198 to 241
===========================================  =======  ==============  ==========  =============

The tree stage's far-pin step had moved ten far register groups from their
leaf buffers onto buffers of their own fed from that level-0 net, so the
wire out to each group hung on the one net: 159 fF, with 184 ps of slew on
placement parasitics and 231 ps on the routes.

Trial b fed every far buffer more than 40 um from its feed net's driver
through a BUFx12f beside the driver, wherever the feed net's slew at SS was
over 60 ps (34 repeaters, and one more after the latency trim). The reset
copies moved from 804 to 744 ps and ``access_valid`` from 844 to 795 ps on
the routes. The tree stage ended at -15.2 ps with hold +5.8 ps at FF, and the
global route stage::

    overflow (% of resource)           0.0408
    after global route       setup slow WNS   -326.2 TNS   -42426.8   hold fast WNS   -24.8 TNS    -631.8
    after repair             setup slow WNS   -214.3 TNS   -17318.6   hold fast WNS     2.3 TNS       0.0   hold slow WNS    14.9 (ps)

with 530 hold cells and 613 failing endpoints. The two classes left the
list, and the worst path became the allocator's grant into its lookup
(120 endpoints at -214.3 ps), through an OR2x2 driving 65.9 fF at 377 ps of
slew. The repeaters were merged (commit e743cdf) and then taken out again
(commit 861fb8c) after section 3.

3 Setup repair on the global routes
===================================

The stage's repairs were repair_design and hold repair only. The worst
paths of trials f and b lose their time on nets that route longer than
placement estimated and keep the drivers that placement chose: the write
arbiter's bank select crossed to channel 3 through a wire of 558 ps, the
drain chain runs through NOR2x1 and AO21x1 cells into 15 to 28 fF at up to
359 ps of slew, and the grant's bypass match drives 66 fF from an OR2x2.
Setup repair over every failing endpoint was added after repair_design,
timed like the other repairs on placement estimates of the nets it
changes.

The first try stopped in the incremental router on a net that buffer
removal had merged::

    [ERROR GRT-0013] Net net24730 is not present in FastRouteCore structures when trying to merge with net net17866

With ``-skip_buffer_removal`` the repair ran through. One round gave:

======================================  ===========  ==========  ========  ========  ==========  ========  =========
Tree                                    Before       Repair's    After     After     Hold FF     Hold      Repair
                                        repair (ps)  own (ps)    (ps)      (ns)      (ps)        cells     time (s)
======================================  ===========  ==========  ========  ========  ==========  ========  =========
a: trial f's tree (commit 81742d1)      -143.7       +10.2       -74.3     -4.3      +2.1        765       3,052
c: trial b's tree (repeaters)           -214.3       -4.9        -115.3    -7.1      +2.4        533       5,329
======================================  ===========  ==========  ========  ========  ==========  ========  =========

The "before" column is after repair_design, and the "after" columns after
hold repair. By its own count the repair left one failing endpoint or none,
but on the routes of the changed nets trial a read -74.6 ps and -4.1 ns
before hold repair. The flow therefore runs a second round while endpoints
fail. Trial a's failing endpoints (230, against 679 for trial f) fall into
these classes:

=====================================================  =========  ========  ========
Start -> end                                           Endpoints  WNS (ps)  TNS (ns)
=====================================================  =========  ========  ========
allocator grant -> allocator lookup                    80         -68.7     -2.0
lane resolve -> allocator lookup                       55         -51.3     -1.1
store path reset copy -> lane SDU queues               42         -21.9     -0.3
allocator -> allocator (register read)                 9          -74.3     -0.3
bank channels -> drain path                            13         -44.3     -0.3
allocator release -> allocator release                 12         -20.0     -0.2
write arbiter -> store path                            10         -36.3     -0.1
=====================================================  =========  ========  ========

Without the repeaters the repair removed the core registers' class and left
42 endpoints at -21.9 ps of the store path's reset copy, and with them the
result was worse by 41 ps and 2.7 ns. The repeaters added 35 clock buffers
for no gain after repair, so they were taken out. The worst
path is again the allocator's register read: the queue decode flop is
clocked at 798 ps, with two levels of the allocator's main tree in the
channel at 83 and 80 ps a stage on the routes, and the read data flop at
638 ps behind a finer gate.

Setup repair on the global routes, two rounds, and buffer removal skipped
were merged (commit c555762). The tree stage keeps its own setup repair off.

4 The landed flow
=================

The landed scripts (commit 861fb8c) were run on the global routes of the
tree of section 1, the landed tree. The stage's lines up to repair_design
are section 1's, as they should be::

    after global route       setup slow WNS   -200.6 TNS   -30463.0   hold fast WNS   -67.8 TNS    -762.7   hold slow WNS   -13.8 (ps)
    after repair_design 2    setup slow WNS   -179.9 TNS   -17032.4   hold fast WNS   -77.9 TNS   -4704.5   hold slow WNS   -54.7 (ps)

The first round of setup repair took up 713 failing endpoints and ended
after 5,818 s at +10.0 ps by its own count (182 buffers inserted, 588 cells
resized, 187 pin swaps). On the new routes::

    after setup repair 1     setup slow WNS    -78.9 TNS    -4517.2   hold fast WNS   -82.3 TNS   -4751.0   hold slow WNS   -54.7 (ps)
    [INFO RSZ-0094] Found 262 endpoints with setup violations.

against -74.6 ps and -4.1 ns after trial a's round. The check after the
round found endpoints still failing and started the second round on 262
endpoints. That round had not ended when this record was written, so the
landed flow has no figure after its second round or after hold repair yet.

5 Router iterations
===================

Global routing alone was run on trial b's tree with 30 extra iterations
against the flow's 8, before any repair. Overflow fell from 4,111 (0.041%) to
1,253 (0.012%), most of it left on M6 (848) and M4 (302), but the wire grew
from 2,208,204 to 2,401,498 um and the detours cost timing::

    Total         10078985       3477275           34.50%            11 /  3 / 1253
    after global route       setup slow WNS   -593.3 TNS  -197712.7   hold fast WNS  -295.6 TNS  -87305.6   hold slow WNS  -334.5 (ps)

against -326.2 ps, -42.4 ns and -24.8 ps of hold at FF with 8 iterations.
More iterations do not reach zero overflow at a cost that the design can
take, so the flow keeps 8.

6 Overflow by unit
==================

The overflow of trial f's global routes (3,988, 0.040%) was read by net in a
scratch session: each net of the router's congestion report was traced back
through repair buffers to the cell that drives it. Of the net crossings in
overflowing g-cells west of x = 150 um, at the channel's west mouth, 9,300
belong to the allocator's lookup, against 2,091 for the bank channels and
under 600 for any other unit. Between x = 150 and 230 um, along the column
of the clock root, the allocator's contexts (3,498) and grant (1,423) lead,
and the clock nets come to 344. Both hot spots are the allocator's buses in
its channel guide, so the routability fix belongs to the allocator's
placement.

7 Not run
=========

No run was routed in detail. The clocks check was not run. The congestion
picture was not drawn again, since no change of this run touched placement
and the overflow stayed at 0.040% to 0.041%. Trial d, one round over a
quarter of the failing endpoints on trial b's tree, and the landed scripts on
trial b's tree were stopped before their repair ended, once the repeaters
were taken out. The landed flow's second round and hold repair did not end
within the session. Setup repair in the tree stage was not tried.
