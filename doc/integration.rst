.. ----------------------------------------------------------------------------
.. integration.rst    Hand-off datasheet for chip integration
.. ----------------------------------------------------------------------------

=====================================
Nemertean-DEMUX integration datasheet
=====================================

1 Block
=======

Nemertean-DEMUX is delivered as one flat hard block, ``demux``, built on the
ASAP7 kit with the metal stack cut at M7. It holds two asynchronous clock
domains and 19 SRAM macros, and the final database of run 40 (the RTL of
commit 27277cd, the flow of commit b11facf) holds 150,040 cells. Its ports and
behaviour are given in the interface datasheet, and its budgets and floorplan
in the specification.

The hand-off views are built by make from the routed database. The release
run has not been made yet. Every measured figure below is run 40's unless it
names another run. Run 40 routed signals on M2 to M7 and was not signed off;
its misses are listed in section 9.

2 Outline and pins
==================

2.1 Outline
-----------

The outline was fixed at RTL freeze and is given below. The abstract's
origin is the lower left corner of the die.

==========================  ======================  ==========================
Item                        Value                   Note
==========================  ======================  ==========================
Die                         373.248 x 233.28 um     87,072 um2 at most
Core                        368.928 x 228.96 um     2.16 um margin on each side
Aspect                      1.6                     1.58 to 1.62 allowed
Class                       BLOCK                   Obstructs M1 to M7 whole
==========================  ======================  ==========================

2.2 Pin sides
-------------

Every interface sits on one edge, as the specification, section 8.3, plans.
Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. The counts below are those of run 40's abstract.

=======  =====  ======================================================  =====
Edge     Layer  Ports                                                   Pins
=======  =====  ======================================================  =====
West     M4     ``in0_`` to ``in3_`` in port order, lane 0 northmost    208
East     M4     ``desc_`` in the upper half, ``drain_`` in the lower     216
                half
North    M5     ``ahb_`` and ``irq`` over the west region,              89
                ``fabric_clk``, ``fabric_rst_n``
South    M5     ``core_clk``, ``core_rst_n``, ``test_mode``,            36
                ``scan_en``, ``scan_in``, ``scan_out``
=======  =====  ======================================================  =====

Each group is spread evenly over its stretch of the edge in the port
declaration order, with every bus in ascending bits. On the west and east
edges the order runs from north to south, so ``in0_tdata[0]`` is the
northmost pin and each lane's pins are contiguous. On the north edge it runs
from west to east, starting with ``fabric_clk`` and ``fabric_rst_n``. On the
south edge the scan ports follow in chain order, ``scan_in`` then
``scan_out`` of each chain, with the fabric chain in the west corner, and
``test_mode``, ``scan_en``, ``core_rst_n`` and ``core_clk`` sit together
under the central gap of the macro field. Every pin's layer and centre is
given in the pin listing of the views (section 8.1). Each signal pin is a
0.024 um wide shape reaching 0.084 um into the block.

3 Power
=======

3.1 Supply pins
---------------

``VDD`` and ``VSS`` are the block's M7 straps. Each strap is a pin along its
whole length, from the south edge to the north edge, as listed below for run
40. The last pair lies over the descriptor register files at the east edge
(x = 367.488 to 368.800 um).

==================  ============================================
Item                Value
==================  ============================================
Layer               M7, vertical
Strap width         0.544 um
Straps              35 of ``VDD`` and 35 of ``VSS``, in pairs
Pitch               6.528 um between the last two straps of a
                    net, 10.752 to 10.816 um between the others
Length              233.28 um, the whole die height
==================  ============================================

The block's M6 straps, macro grid and follow-pin rails are internal. No
layer above M7 exists at either level, and the abstract obstructs M7 over
the whole outline, so the top level reaches the straps only by continuing
its own M7 straps onto them at the north and south edges.

3.2 IR drop
-----------

Sign-off holds the static drop inside the block to 3 % of the supply on each
rail (21 mV at the typical 0.70 V). The analysis holds every M7 pin at the
supply along its whole length and takes the workload's power with the macro
power of section 7. The drop in the top level's grid up to the pins adds to
the block's own, so the 3 % is the block's share of each rail and the top
level must keep its own drop within what remains of the chip budget.

Run 40 gave the drops below with 151.1 mW of workload power, both in the
north pin channel of the westmost bank column and within the budget.

======  ==========  ==========  ==========================================
Rail    Drop (%)    Drop (mV)   Place (um)
======  ==========  ==========  ==========================================
VDD     1.78        12.5        120.042, 162.810
VSS     1.93        13.5        120.042, 163.080
======  ==========  ==========  ==========================================

Because the top level feeds the straps only at their ends (section 3.1), the
block's figure is a lower bound for the drop that the chip sees inside the
block. A chip-level analysis must include the block's grid rather than take
its pins as ideal sources.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

Both clocks enter as ports. The block generates, divides and multiplexes no
clock, so no clock has to be forwarded at the boundary. The two clocks have
no phase relation.

==============  =====  ===========  ==========  ============  ============
Port            Edge   ``func``     ``shift``   Setup         Hold
                                                uncertainty   uncertainty
==============  =====  ===========  ==========  ============  ============
``core_clk``    South  860.16 MHz   100 MHz     35 ps         8 ps
``fabric_clk``  North  307.2 MHz    100 MHz     98 ps         8 ps
==============  =====  ===========  ==========  ============  ============

The insertion delay of each tree is given below, from the clock tree paths
of the slow Liberty view of run 40's final database with its routed
parasitics, and from the project's clock arrival check on the same database
(SS, late edge, derates applied, parasitics estimated from placement).

==============  ======================  ======================================
Clock           Slow view (ps)          Arrival check (ps)
==============  ======================  ======================================
``core_clk``    53.5 min, 787.6 max     163.4 to 769.3, mean 705.5
``fabric_clk``  218.1 min, 275.9 max    319.6 to 335.4, mean 325.2
==============  ======================  ======================================

The core clock's view range holds the arrival check's registers. The fabric
clock's view range lies below the check's, and that difference has not been
traced (section 9).

4.2 Resets
----------

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer of its own domain. The timing of the release at the
ports is given in the interface datasheet, section 6.1.

================  =====  =====================================================
Port              Edge   Requirement
================  =====  =====================================================
``core_rst_n``    South  Its clock running while it is asserted and released
``fabric_rst_n``  North  As ``core_rst_n``, and ``ahb_hready`` high at one
                         ``fabric_clk`` edge or more while it is low at
                         power-up
================  =====  =====================================================

No order between the two resets is required. Either may be asserted or
released alone at any time, and the interface datasheet, sections 6.2 and
6.3, gives what the ports then do. The decoder array is not reset with the
core domain, so every decoder must drive ``in<n>_tfirst`` on the first beat
of each transport block, and after a core reset a lane discards beats until
that flag. In ``shift`` both reset inputs must be held high, because
``test_mode`` bypasses the synchronizers and the inputs then act directly.

4.3 Modes
---------

Two modes are timed, set by the two test inputs as shown below.

=========  =============  ===========  ==================================
Mode       ``test_mode``  ``scan_en``  Use
=========  =============  ===========  ==================================
``func``   0              0            Operation and scan capture
``shift``  1              1            Scan shift on both clocks
=========  =============  ===========  ==================================

5 Port budgets
==============

Every budget counts from the mean clock arrival at the block's registers,
not from the clock port. In the written SDC of each mode this reference is
a register clock pin whose arrival is nearest the mean. In run 40 these are
``g_lane[3].u_lane.u_line_fifo.data_q[35]_reg/CLK`` for ``core_clk`` and
``u_ce_fifo.head_q[13]_reg/CLK`` for ``fabric_clk`` in ``func``, and
``u_store_path.g_channel[2].u_bank_channel.wake_reg/CLK`` and
``u_reset_relay_core.reset_pipe_second_reg/CLK`` in ``shift``. A top level whose
registers are clocked at the same arrival as the block's therefore has the
budget from its own clock edge to the pin.

The budgets below are the outside part of the path, maximum for input and
output, with 0 ps as the minimum in every case. They assume that every
input is driven by a BUFx2_ASAP7_75t_R and every output is loaded with 5 fF.

======================================  ==============  =============  ==============
Ports                                   Clock           ``func`` (ps)  ``shift`` (ps)
======================================  ==============  =============  ==============
``in<n>_``                              ``core_clk``    465            465
``desc_``, ``drain_``                   ``core_clk``    580            580
``ahb_``, ``irq``                       ``fabric_clk``  1460           1460
``scan_in[14:0]``, ``scan_out[14:0]``   ``core_clk``    465.0          4000
``scan_in[15]``, ``scan_out[15]``       ``fabric_clk``  1302.1         4000
======================================  ==============  =============  ==============

The scan ports take 40 % of their clock's period in either direction. The
reset inputs have no clocked budget. Their paths are bounded to 1160 ps with
the clock latency ignored, and hold is not checked on them. What the block
leaves of each cycle behind these budgets is derived in the specification,
section 10.2.

6 Scan
======

The block has sixteen scan chains, stitched by clock domain, with the
lengths and polarities of run 40 given below. The reset and crossing
synchronizers are outside the chains.

=========  ===================================  ==============  ======  =========
Chains     Ports                                Clock           Flops   Inverting
=========  ===================================  ==============  ======  =========
0          ``scan_in[0]``, ``scan_out[0]``      ``core_clk``    1,359   Yes
1 to 14    ``scan_in[n]``, ``scan_out[n]``      ``core_clk``    1,360   No
15         ``scan_in[15]``, ``scan_out[15]``    ``fabric_clk``  169     Yes
=========  ===================================  ==============  ======  =========

To shift, ``test_mode`` and ``scan_en`` are held at 1, ``core_rst_n`` and
``fabric_rst_n`` at 1, and both clocks run at 100 MHz. A bit applied to
``scan_in[n]`` appears on ``scan_out[n]`` after exactly as many rising edges
of the chain's clock as the chain has flops, inverted on an inverting chain.
The longest chain shifts in 13.6 us. Each chain lies in one domain, so the
two clocks need no phase relation in shift. Run 40 passed a shift
simulation of the final netlist through all sixteen chains (20,568 flops).

7 Macros
========

The 19 macros are the kit's black-box views, listed below.

==================  ======================  =====  ==============  ===================
Use                 Macro                   Count  Size (um)       Clocks
==================  ======================  =====  ==============  ===================
SDU line banks      fakeram_256x128         16     16.72 x 84.0    ``core_clk``
Descriptor queue    fakeregfile_128x64      2      8.36 x 33.6     ``core_clk``
CE FIFO             fakeregfile_64x64       1      8.36 x 28.0     ``core_clk`` write,
                                                                   ``fabric_clk`` read
==================  ======================  =====  ==============  ===================

The macro views have a typical corner only and no layout. Every figure that
rests on them is an estimate, as follows:

* macro timing (218 ps clock to output, 50 ps setup and hold, derated by
  10 % at every corner), and so the slack of every path through a macro, the
  hold repair at the macro inputs and the block's Liberty views
* macro power (4 mW for each bank and 1.5 mW for each smaller macro, added
  to what the views' Liberty gives), and so the IR drops of section 3.2 and
  run 40's power figure of 151.1 mW, 106.7 mW of it in the macros
* the GDS inside each macro, which is an empty cell, so DRC and LVS of the
  macros themselves are not covered by the block's stream.

8 Views
=======

8.1 Contents
------------

``make views`` writes the views below into ``build/demux/views`` from the
final database (``6_final.odb``) and its stream. None of them is kept in the
repository.

=====================  =================================  ====================================
View                   Made by                            Contents
=====================  =================================  ====================================
``demux.gds``          KLayout stream of the final DEF    The block on the trimmed stack,
                       (``flow/gds.py``)                  with the kit's cell layouts and
                                                          empty macro cells
``demux.v``            Final database                     Netlist with scan chains, clock
                                                          gates, hold buffers and repeaters
``demux.lef``          ``write_abstract_lef``             Outline, signal pins, M7 supply
                       (``flow/abstract.tcl``)            pins, obstructions on M1 to M7
                                                          and the implant layers
``demux_pins.txt``     ``flow/abstract.tcl``              Every signal pin by edge and order,
                                                          with layer and centre
``demux_slow.lib``,    ``write_timing_model``, one        Timing model at SS or FF, without
``demux_fast.lib``     corner a session                   the SDC's input drivers
                       (``flow/views.tcl``)
``demux_slow.spef``,   ``extract_parasitics`` with the    Routed parasitics. The kit has one
``demux_fast.spef``    kit's rules                        set of rules, so both are the same
``demux_func.sdc``,    ``write_sdc`` on the built tree    Clocks, budgets against reference
``demux_shift.sdc``    (``flow/view_sdc.tcl``)            pins, exceptions and case analysis
=====================  =================================  ====================================

Each corner is written in a session of its own, because with the slow and
fast libraries loaded together the fast view takes the slow corner's clock
to output. The session reads its SPEF back before the model is written,
since extraction alone leaves the timer without wire parasitics. On run 40's
database the sessions give -170.0 ps of setup and -12.8 ps of hold at SS, and
-22.5 ps of hold at FF, the routed report's figures. The input drivers are
left out of the Liberty views, since the
timing model would add the driver's delay to every input arc and the top
level brings drivers of its own.

8.2 Technology LEF
------------------

Both levels must read one technology LEF, made by the stack-trimming script
(``flow/tech.tcl``) from the kit's LEF at build time with ``make tech``. It
removes layers M8, M9, V7, V8 and V9, the vias VIA78, VIA89 and VIA9Pad, and
the via rules M8_M7, M9_M8 and Pad_M9, which are every via and rule that
uses those layers, and nothing else. The kit's DRC and LVS decks and layer
map therefore still apply. This trim (``asap7_tech_m7.lef``) is the one
that the GDS is streamed with and that the sign-off configuration names.

OpenROAD reads a further copy without the Pad layer
(``asap7_tech_m7_nopad.lef``), made by the same script. With Pad right above
M7, track assignment in the detailed router takes the default via up to Pad
for every M7 wire, finds none and crashes. The block draws nothing on Pad,
so the two copies describe the same layout.

8.3 Read-back
-------------

``make check-views`` reads the views back as integration would, after
``make check-abstract``. The results below are those of both targets on the
views that ``make views`` built from run 40's final database.

===============================  ============================================
Check                            Run 40
===============================  ============================================
Abstract against the pin plan    549 signal pins on their planned edges and
                                 layers, lanes 0 to 3 from north
Abstract supply pins             35 VDD and 35 VSS straps on M7, each the
                                 full die height
Abstract obstructions            Whole outline on M1 to M7, and no layer
                                 outside the trim
Abstract with two ingest pins    Fails, lane 1 above lane 0 and lane 3
swapped                          above lane 2
Abstract and slow Liberty        551 pins in both, all 549 signal pins
linked under a one-instance top  connected, ``report_checks`` finds setup
                                 and hold paths in both clock groups
GDS in KLayout                   One top cell ``demux`` of 214 cells, outline
                                 equal to the abstract's, 551 pin labels
                                 each on its pin's layer inside its shape
GDS against the swapped          Fails on the labels of the two pins
abstract
===============================  ============================================

The netlist, the SPEF, the fast Liberty view and the SDC of each mode are
not read back by these targets. The top level of the read-back times the
ports from their clocks with no delay outside, so its slacks show only that
the Liberty arcs are there, not that the budgets are met.

9 Open items
============

The items below are open for the release run:

* Run 40 is not signed off. It misses setup by 170.0 ps at SS (468
  endpoints) and hold by 22.5 ps at FF, 14.5 ps at TT and 12.8 ps at SS. Its
  routing has 2,183 shorts, DRC 1,205 markers in the judged rules and LVS 318
  shorts, one of them between VDD and VSS. At SS 3,465 pins exceed the slew
  limit, the ``core_clk`` port registers' skew is 109.5 ps against 58.1 ps,
  and idle power is 16.89 % against 15 % (specification, section 5).
  Sign-off's comparison of the final netlist with the RTL proves all 234
  outputs equal, but over random cycles it finds the next states of 665
  registers and 7 inputs of the CE FIFO macro different, which has not been
  traced. The final netlist passes the gate-level bench and its equivalence
  check with the synthesized netlist.
* The slow view's clock tree paths for ``fabric_clk`` (218.1 to 275.9 ps)
  lie below the arrival check's 319.6 to 335.4 ps, which is untraced.
* The stream carries the six placement blockages of the back-to-back bank
  gaps as shapes on GDS layer 26/0, a layer that the kit's layer map does
  not name. The KLayout reader makes them from the DEF's blockages.
* The abstract's obstructions cover the pin shapes on M4, M5 and M7 as
  well. Routing a top level to the pins through the abstract has not been
  tried.
