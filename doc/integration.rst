.. ----------------------------------------------------------------------------
.. integration.rst    Notes for chip integration of the block
.. ----------------------------------------------------------------------------

=====================================
Nemertean-DEMUX integration notes
=====================================

1 Block
=======

Nemertean-DEMUX is delivered as one flat hard block, ``demux``, built on the
ASAP7 kit with the metal stack cut at M7. It has two asynchronous clock
domains, 19 SRAM macros and about 55,000 placed cells (estimate). Its ports and
behaviour are given in the interface datasheet, and its sizes, budgets and
floorplan in the specification.

2 Hand-off views
================

The views below are built by make from a clean checkout with the installed
tools, and none of them is kept in the repository.

+--------------------------+--------------------------------------------------------------+
| View                     | Contents                                                     |
+==========================+==============================================================+
| Routed GDS               | The block on the trimmed stack, with no shape on M8, M9, V7, |
|                          | V8 or V9. The 19 macros are the kit's black-box views and    |
|                          | carry no layout of their own                                 |
+--------------------------+--------------------------------------------------------------+
| Scan-inserted netlist    | The final Verilog netlist with scan chains, clock gates,     |
|                          | hold buffers and repeaters                                   |
+--------------------------+--------------------------------------------------------------+
| Constraints              | One SDC for each mode (``func`` and ``shift``), with the     |
|                          | same clock names in both                                     |
+--------------------------+--------------------------------------------------------------+
| LEF abstract             | Outline, signal pins in their order and layers, the M7       |
|                          | supply pins, and obstructions on M1 to M7                    |
+--------------------------+--------------------------------------------------------------+
| Liberty                  | Timing model of the block at the sign-off corners            |
+--------------------------+--------------------------------------------------------------+
| SPEF                     | Parasitics extracted from the routed block                   |
+--------------------------+--------------------------------------------------------------+
| Stack-trimming script    | Makes the trimmed technology LEF from the kit's LEF at build |
|                          | time                                                         |
+--------------------------+--------------------------------------------------------------+
| Idle-power and gating    | Idle power as a share of full-load standard-cell power, and  |
| figures                  | the share of flops behind clock gates, from the workload run |
|                          | on the final netlist                                         |
+--------------------------+--------------------------------------------------------------+

The top level must use the same stack-trimming script, so that both levels see
one technology LEF and the kit's DRC and LVS decks apply unchanged.

3 Pins
======

Every interface sits on one edge, as the specification, section 8.3, lists.
The ingest lanes are on the west edge in port order, lane 0 northmost, because
the decoder array abuts that edge. The descriptor port takes the upper half
and the drain port the lower half of the east edge, toward L2 memory. AHB-Lite
and ``irq`` are on the north edge over the west region, with ``fabric_clk`` and
``fabric_rst_n``. ``core_clk``, ``core_rst_n`` and the test ports are on the
south edge. Signal pins are on M4 on the west and east edges and on M5 on the
north and south edges. The exact position of every pin is in the LEF abstract.

Every output comes from a flop and every input ends at a register inside the
block. The only paths from an input to an output are those of the reset
assertion, through a synchronizer's clear, from ``core_rst_n`` to the core
ready and valid outputs and from ``fabric_rst_n`` to ``irq``. These outputs
fall as the reset is asserted. The port budgets, counted
from the mean clock arrival at the block's registers, are in the specification,
section 10.2, and the paths of the top level to these pins must fit the rest of
the cycle.

4 Power pins
============

The supply pins are the block's M7 straps, 0.544 um wide, in VDD and VSS pairs
at about 10.8 um pitch (the final pitch is in the LEF abstract). Each strap is
a pin along its whole length, from the south edge to the north edge, and the
top level feeds the block through them. No layer above M7 exists at either
level, so the top connects its own M7 supply straps to these pins on the same
tracks. The block's M6 straps, macro grid and follow-pin rails are internal.

5 Clocks, resets and modes
==========================

Both clocks and both resets enter as ports, as listed below. The block
generates, divides and multiplexes no clock, so no clock or phase has to be
forwarded at the boundary.

+----------------------------+---------+----------------------------------------------------+
| Port                       | Edge    | Requirement                                        |
+============================+=========+====================================================+
| ``core_clk``               | South   | 860.16 MHz in ``func``, 100 MHz in ``shift``,      |
|                            |         | free-running                                       |
+----------------------------+---------+----------------------------------------------------+
| ``fabric_clk``             | North   | 307.2 MHz in ``func``, 100 MHz in ``shift``,       |
|                            |         | free-running, no phase relation to ``core_clk``    |
+----------------------------+---------+----------------------------------------------------+
| ``core_rst_n``             | South   | Active low, asserted asynchronously, released      |
|                            |         | inside the block through a two-flop synchronizer   |
+----------------------------+---------+----------------------------------------------------+
| ``fabric_rst_n``           | North   | As ``core_rst_n``, for the fabric domain           |
+----------------------------+---------+----------------------------------------------------+
| ``test_mode``, ``scan_en`` | South   | 0 in operation, 1 in scan shift                    |
+----------------------------+---------+----------------------------------------------------+

Either domain may be reset alone at any time, and the interface datasheet,
section 6, gives what the ports then do. Flops other than the reset
synchronizers are cleared at clock edges, so each clock must run while its
domain leaves reset. The clock insertion delay of each tree is given with the
routed views.

The decoder array is not reset with the core domain, so each decoder output
must drive ``in<n>_tfirst`` on the first beat of every transport block. After
a core reset a lane discards beats until that flag, so a decoder may go on
with the block it was sending without harm.

6 IR drop budget
================

The block's sign-off holds its static IR drop to 3 % of the supply on each
rail, with the M7 pins held at the supply and 68.5 mW of macro power. At chip
level the drop in the top's grid up to these pins adds to the block's own, so
the 3 % per rail is split between the two levels. The block's share is to be
agreed with chip integration, and until then the block is held to the whole
3 %. No measured drop exists yet. It is given here from the routed sign-off run
when that run exists.

The block's figure assumes that every M7 pin is held at the supply along its
whole length. A top level that reaches the straps only at their ends on the
north and south edges sees a larger drop inside the block, and its own
analysis must include the block's grid.

7 Scan
======

The block has sixteen scan chains, stitched by clock domain. ``scan_in[14:0]``
and ``scan_out[14:0]`` are the core chains on ``core_clk``, balanced to within
10 % and at most 1,500 flops each, and ``scan_in[15]`` and ``scan_out[15]`` are
the fabric chain on ``fabric_clk``. In ``shift`` mode ``test_mode`` and
``scan_en`` are 1 and both clocks run at 100 MHz. ``test_mode`` opens every
clock gate and bypasses the reset synchronizers, so the reset inputs act
directly in test. The reset and crossing synchronizers are outside the chains.

8 Estimates
===========

The figures below rest on estimates until a measured figure replaces them:

* macro timing and power, because the kit's SRAM views are black boxes with a
  typical corner only (10 % derate at every corner, 4 mW for each bank and
  1.5 mW for each smaller macro)
* the static IR drop and the power figures, which include that macro power
* the placed cell count and the utilization. The outline was fixed at RTL
  freeze from the placed cell area, at 373.248 x 233.28 um.
* the idle-power ratio and the gated flop share, until the workload run on the
  final netlist gives them.
