.. ----------------------------------------------------------------------------
.. 17-guides-on-m7.rst    Placement guides and M7 routing together
.. ----------------------------------------------------------------------------

=============================================
Run 17: placement guides with M7 routing
=============================================

``make -j3 groute THREADS=8`` in a fresh clone of commit d1627ab, which holds
both the M7 routing of run 14 and the placement guides of run 16. The pass
stopped at global routing by design, because the detailed router needs all
of the machine's memory and the sign-off run of run 15 was using it. Setup
is at SS and hold at FF in the ``func`` mode.

1 Results
=========

Placement and the tree gave the figures of run 16 to the tenth of a
picosecond. The table compares the stages with run 15, which had neither
change.

=============================  ==================  ==================
Figure                         Run 15              Run 17
=============================  ==================  ==================
Placed setup WNS / TNS         -226.7 ps / -105.0  -46.2 ps / -0.56
                               ns                  ns
Setup after the tree           -328.2 ps           -111.0 ps
Hold at FF after the tree      -48.1 ps            -51.4 ps
Cells after the tree           140,284             136,360 placed
Global overflow                20,982 (0.23%)      80,961 (0.77%)
Setup on the global routes     -463.8 ps           -423.4 ps
Hold on the global routes      -236.8 ps           -157.3 ps
Global route stage (s)         1,181               1,423
=============================  ==================  ==================

The overflow per layer shows the horizontal layers full, with M7 little
used::

    M2             1659066        696345           41.97%            11 /  0 / 20309
    M4             1719031        607330           35.33%            10 /  1 / 38042
    M6             1513375        619508           40.94%             9 /  1 / 20732
    M7             1426776        168323           11.80%             1 /  3 / 314
    Total         10499467       3694358           35.19%            33 / 20 / 80961

2 Cause
=======

The router's congestion report puts 97% of the overflowed capacity between
x = 80 and 160 um, where the west guide ends and the channel guide begins,
against 0.1% there in run 15, whose congestion lay in the middle of the
macro field (x = 160 to 280 um). The guides packed the lanes and the
allocator at uniform densities of 0.71 and 0.78 (run 16), and the wide
buses between them, such as the allocator's queue sizes and lookup lines,
all cross the one edge horizontally. Timing gained on placement is lost
again to the detours, so the guides need room at that edge (a lower density
inside them, or the allocator's lookup placed across the edge) before a
detailed route is worth running.

3 Not run
=========

Detailed routing, the GDS and sign-off were not run on this pass.
