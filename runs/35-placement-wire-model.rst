.. ----------------------------------------------------------------------------
.. 35-placement-wire-model.rst    Placement repair on a longer wire model
.. ----------------------------------------------------------------------------

===============================================
Run 35: placement repair on a longer wire model
===============================================

Placement parasitics read the channel's long nets as far shorter than the
global routes do, so the placement stage's repairs leave them alone and the
global route stage cannot repair them (run 32). This run measured the gap
and scaled the placement stage's signal wire model to close it.

1 Calibration
=============

On run 32's global route database (commit ee0d556), every endpoint within
50 ps of failing on the routes (2,387) was timed again on placement
parasitics with the kit's signal resistance and capacitance per micron both
scaled by one factor. The table gives the slack on placement minus the slack
on the routes.

======  ==========  =========  ==========  ======================
Scale   WNS (ps)    Violators  All, p50    Routes below -150, p50
======  ==========  =========  ==========  ======================
Routes  -308.2      1,673      --          --
1.0     -82.1       638        +106.9      +172.1
1.5     -346.6      2,496      -74.1       -36.9
2.0     -701.8      4,860      -279.6      -309.0
2.5     -1,185.0    7,506      -547.0      -627.5
======  ==========  =========  ==========  ======================

The routes' worst endpoints sit between the scales of 1.0 and 1.5, so 1.35
was taken for the trials, and 1.5 for a trial with margin.

2 Trials
========

Each trial ran the placement, tree and global route stages from run 32's
global placement at four threads, in a clone of its own. The 1.5 trial was
stopped once its global route read -594.8 ps before repair. In the first
trial the scaled model also drove ``repair_design``, which added 19,565
buffers against 13,805. In the second only ``repair_timing`` used it. The
baseline is run 32's merged trial at four threads on run 30's placement,
which ran at eight threads, so the placement stage's thread count differs
between the baseline and the trials. The placement row is on the scaled
model. The merged stage sets the kit's model back before its reports.

================================  =========  =========  =========  ========
Figure                            Baseline   Scale 1.35 Timing     Scale 1.5
                                             both       only
================================  =========  =========  =========  ========
Placement, scaled model (ps)      --         -132.5     -90.4      -264.4
After the tree (ps)               -81.6      -82.4      -50.2      -177.1
After the tree, TNS (ns)          -20.5      -11.7      -2.9       -45.5
Global route overflow             0.0286%    0.0823%    0.0319%    0.0903%
Routes before repair (ps)         -380.6     -364.8     -358.9     -594.8
Routes after repair (ps)          -348.1     -229.7     -260.1     --
Routes after repair, TNS (ns)     -140.6     -89.0      -108.5     --
Hold at FF after repair (ps)      +0.1       +4.4       +4.8       --
Hold cells at global route        770        2,676      3,314      --
================================  =========  =========  =========  ========

The second form is merged (``PLACE_WIRE_SCALE`` = 1.35, ``flow/place.tcl``):
it gains 88 ps and 32 ns on the global routes with overflow as before,
while the first gains 30 ps more but nearly triples the overflow, toward
the flow's 0.1% limit, and the router's markers follow the overflow.

3 Not run
=========

Neither trial was routed in detail. The extra hold cells at global route
were not traced.
