.. ----------------------------------------------------------------------------
.. 34-landed-tree-routed.rst    Detailed route of the landed tree
.. ----------------------------------------------------------------------------

==========================================
Run 34: detailed route of the landed tree
==========================================

The global route database of the landed commit's tree stage (run 32,
commit ee0d556, eight threads, -308.2 ps and -144.6 ns after the stage's
repairs, 741 hold cells, overflow 0.0299%) was routed in detail with
``make route THREADS=8 ROUTE_THREADS=6``. The stage took 21,400 s and held
25.0 GB at its peak.

1 Markers
=========

The table gives the markers after each of the ten iterations beside run 33,
which routed run 30's tree with the same layer cuts.

=========  ===========  ===========
Iteration  Markers      Run 33
=========  ===========  ===========
1          103,590      101,808
2          49,051       48,188
3          49,972       49,834
4          17,467       17,887
5          11,772       11,673
6          9,109        8,784
7          7,646        7,255
8          6,794        6,242
9          6,375        5,496
10         5,949        4,895
=========  ===========  ===========

The stage's marker report (``5_3_route_drc.txt``) lists 1,098 metal shorts
(583 on M2, 273 on M3, 158 on M4, 46 on M5, 30 on M6, 8 on M7) and 50 cut
shorts. End-of-line keep-out on M2 (1,380), M3 (592) and M4 (438) is the
largest class. The classes are those of run 33, and the count ends 1,054 higher.

2 Routed timing
===============

The stage's own report on the extracted parasitics::

    after detailed route     setup slow WNS   -401.5 TNS  -210509.9   hold fast WNS    -8.9 TNS     -70.0   hold slow WNS     9.3 (ps)

Against run 33 (-477.0 ps, -291.1 ns, hold -29.8 ps at FF), the worst
setup slack is 75.5 ps better, the total 80.6 ns better and hold at FF
20.9 ps better, which is the unit branch change of run 32 seen on routed
parasitics. Setup is still 93 ps worse than on the global routes.

3 Setup on the global routes by class
=====================================

The failing endpoints of the global route database (1,673) were grouped by
the units of their start and end points in a scratch session. The largest
groups, with their worst and total slack:

=========================================  =========  ========  ==========
Start -> end                               Endpoints  WNS (ps)  TNS (ns)
=========================================  =========  ========  ==========
lanes -> allocator lookup                  350        -308.2    -46.8
register write data -> allocator lookup    176        -283.2    -30.9
lanes -> lanes                             323        -109.0    -14.0
drain path -> lanes                        115        -181.2    -9.7
core reset pipeline -> allocator contexts  193        -249.5    -16.7
store reset copy -> lanes                  87         -166.0    -7.7
register write data -> allocator contexts  145        -191.9    -8.5
=========================================  =========  ========  ==========

The core reset reaches the allocator's contexts through a chain of nine
slew repair buffers (``load_slew11321`` to ``load_slew11330``), each driving
9 to 29 loads and the next buffer, 642 ps after the clock at the far end.
The allocator takes the domain's reset itself, where the lanes, the east
ports and the store path take a copy of their own. On run 30's worst lane path
into the lookup, timed on placement parasitics in run 31, the launch clock
arrived 72.7 ps after the capture clock. The lane gates stand at the root in
the channel, and their sinks lie about 140 um to the west (the tree stage's
root report).

4 Not run
=========

The ECO stage, the final database, the GDS, DRC, LVS and sign-off were not
run on this database. No layout picture was made.
