.. ----------------------------------------------------------------------------
.. 14-m7-routing.rst    Signal routing opened to M7
.. ----------------------------------------------------------------------------

==============================
Run 14: signal routing on M7
==============================

Signals were routed on M2 to M6 only, because the detailed router crashed on
M7 wires with the trimmed technology LEF. This run finds the cause, confirms
it and its fix on a four-buffer case, and measures the global route of the
whole design with M7 open, on the tree database of run 12 (commit e5ea3d2).
Every OpenROAD session ran at three threads or fewer.

1 Cause
=======

The trim removes M8, M9, V7, V8 and V9 and keeps the kit's Pad layer, so Pad,
a routing layer, follows M7 with no cut layer between. M7 is unidirectional
(RECTONLY). For a wire on such a layer, track assignment in the detailed
router takes the default via of the next layer up in the technology, to keep
the via inside the die. Above M7 that layer is Pad, which has no default via,
and the router dereferences the empty via and stops on signal 11::

    [INFO DRT-0181] Start track assignment.
    Signal 11 received
     2# drt::FlexTAWorker::assignIroute_availTracks(drt::taPin*, int&, int&, int&)
     3# drt::FlexTAWorker::assignIroute(drt::taPin*)

The lookup follows the technology's layer order and not the routing range,
so no routing setting avoids it. When the routing layer is the last of the
technology, the router takes the via below it instead, which V6 provides.

2 Change
========

``flow/tech.tcl`` takes the layers to remove after its two file names, and
makes the delivered trim when none are given. Its output is byte for byte the
same as before. ``make tech`` also writes ``build/tech/asap7_tech_m7_nopad.lef``,
the delivered trim less the Pad block, and the floorplan reads that copy, so
it is the technology of every database of the flow. The delivered trim is
unchanged and is still the LEF streamed to GDS with the final DEF and the one
named in the sign-off configuration.

Both LEFs were read into OpenROAD and written back with ``write_tech_lef``.
The two technologies differ by the Pad layer alone, with the same 24 other
layers, 6 vias and 8 via generate rules. M1 to M7 keep routing levels 1
to 7. No standard-cell or macro LEF of the kit names Pad. The effects
downstream are listed below.

==============================  ==============================================
Consumer                        Effect
==============================  ==============================================
Tree non-default rules          The tree builder writes one entry a routing
                                layer, so its rules no longer name Pad.
GDS stream (``flow/gds.py``)    Reads the final DEF with the delivered trim.
                                The DEF names no layer that the trim lacks.
Sign-off configuration          Unchanged. Its LEF list names the delivered
                                trim, and the database holds its layers less
                                Pad, on which nothing is drawn.
LEF abstract                    Written from the database. It covers only the
                                layers that the block occupies, which never
                                included Pad.
Extraction                      The kit's rules extracted the routed case
                                below without warnings.
==============================  ==============================================

A full pass must rerun from the floorplan, whose stamp now covers the copy.

3 Four-buffer case
==================

Four BUFx2 cells were placed at the corners of a 24 x 24 um die, with the
ports on M4 at the west and east edges. To make the guides take M7, global
routing was given no capacity on M3 and M5 (layer adjustment 1.0), so that
every vertical run needs M7. ``detailed_route`` then ran with ``-signal``
and ``-clock`` on the given layers. The table gives the result with each LEF.

============  ============  ============  =================================
Signals       Capacity      LEF           Result
============  ============  ============  =================================
M2-M7         none on M3,   delivered     signal 11 in track assignment
              M5
M2-M7         none on M3,   without Pad   0 markers, 4 M7 wires, 8 VIA67
              M5
M6-M7         all           delivered     signal 11 in track assignment
M2-M7         all           both          0 markers, no M7 wire needed
M2-M6         all           both          0 markers
============  ============  ============  =================================

The routed case was streamed through ``flow/gds.py`` with the delivered trim.
The GDS holds 12 shapes on M7 and 8 on V6, and ``check_gds_layers.py``
passed it with nothing on M8, M9, V7, V8 or V9. With signals on M6-M7 alone
and the copy without Pad, track assignment passed and the router could not
reach the M1 pins (DRT-0255), so that range is no test of the fix.

4 Global route of the whole design
==================================

The database of run 12 embeds the technology with Pad. It was written to DEF
and read back with the copy without Pad and the kit's cell and macro LEFs.
The tree's 213 non-default rules named Pad and their Pad entries were taken
out of the DEF first, since the stage removes the rules from the nets anyway.
``flow/global_route.tcl`` of this commit then ran on the result with
``OVERFLOW_LIMIT=-1``, which holds off every repair, so that the stage stops
after its reports and the antenna check.

The table gives the totals of the router's final congestion report, its own
runtime line, and the time and peak memory of the whole stage. Case A0 is
run 12's database as it was, with its technology and at three threads, and
reproduces run 12's figures exactly. The round trip alone moved the overflow
by 1.4% (A against A0), so M7 is judged on A against B, which share one
database.

====  ==========  =======  =======  ========  ========  ============  ========  ========  ======
Case  Database    Signals  Clock    Overflow  Share of  Wire length   Router    Stage     Peak
                                              resource  (um)          (min:s)   (s)       (GB)
====  ==========  =======  =======  ========  ========  ============  ========  ========  ======
A0    run 12      M2-M6    M4-M6    21,119    0.2328%   2,253,387     17:03     1,397     6.2
A     round trip  M2-M6    M4-M6    20,832    0.2296%   2,256,018     16:44     1,385     6.2
B     round trip  M2-M7    M4-M7    11,390    0.1085%   2,244,796     17:02     1,403     6.2
C     round trip  M2-M7    M4-M6    11,614    0.1106%   2,245,009     16:33     1,375     6.2
====  ==========  =======  =======  ========  ========  ============  ========  ========  ======

A0 and C ran at the same time, and so did A and B. The layers of A and B are
compared below. Usage is demand over the derated resource, which is the same
for M2 to M6 in both cases.

=====  ==========  =========  =========  =========  =========
Layer  Resource    Usage      Overflow   Usage      Overflow
                   M2-M6      M2-M6      M2-M7      M2-M7
=====  ==========  =========  =========  =========  =========
M2     1,659,278   42.98%     4,112      41.68%     1,371
M3     2,253,517   40.56%     1,394      36.53%     51
M4     1,719,031   35.02%     10,866     33.09%     6,103
M5     1,927,702   26.09%     1,067      24.43%     69
M6     1,513,375   38.91%     3,393      38.07%     3,778
M7     1,426,776   --         --         13.29%     18
Total  9,072,903   36.60%     20,832     31.62%     11,390
       10,499,679
=====  ==========  =========  =========  =========  =========

M7 runs vertically and took 13% of its resource, which cleared the vertical
layers almost entirely (M3 and M5 from 2,461 to 120). The horizontal layers
keep most of their overflow, M4 with 6,103 and M6 with 3,778, so the total
fell by 45% and stays above the stage's limit of 0.1%, by 0.0085 points.
Clock nets on M7 as well (B) left 224 less overflow than clock nets held to
M4-M6 (C), so the flow opens M7 to both. The router's runtime is the same
within the spread between concurrent runs.

The timing that the stage reports on the global routes is given below, at SS
for setup and FF for hold. These routes carry overflow and are detoured, and
A against A0 shows how far the round trip alone moves the figures, so they
show a trend only.

====  ===============  ===============  ===============
Case  Setup WNS (ps)   Setup TNS (ns)   Hold WNS (ps)
====  ===============  ===============  ===============
A0    -547.4           -659.7           -165.7
A     -558.2           -642.5           -199.7
B     -532.3           -572.7           -146.3
C     -463.2           -488.2           -193.5
====  ===============  ===============  ===============

No antenna violation was found in any case.

5 Open
======

``SIGNAL_LAYERS`` is now M2-M7 and ``CLOCK_LAYERS`` M4-M7. The detailed
router has routed M7 wires on the four-buffer case only, and the whole design
was taken to global routing and no further, so its detailed route on M7, the
DRC and LVS decks on the result and the stream of the whole design are not
checked, and sign-off has not yet seen a database of the new technology.
With 0.11% left, the stage still skips its repairs. The horizontal
overflow on M4 and M6 is the next limit.
