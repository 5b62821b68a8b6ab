.. ----------------------------------------------------------------------------
.. 15-third-whole-pass.rst    Third whole pass, to the GDS and sign-off
.. ----------------------------------------------------------------------------

===================================================
Run 15: third whole pass, to the GDS and sign-off
===================================================

``make -j3 signoff THREADS=8 ROUTE_THREADS=10 ROUTE_ITERATIONS=1`` in a fresh
clone of commit 70c12f7, with an empty build folder. It is the first pass to
reach the GDS, the hand-off views, the project's own checks and the whole
sign-off run. Signals were routed on M2 to M6, since the change that opens M7
(run 14) came later. Setup is at SS and hold at FF in the ``func`` mode
unless a line says otherwise.

1 Stages
========

The flow stages are those of run 12 up to the tree, and gave the same
figures to the tenth of a picosecond. The table gives each stage from its log
and ``times.log``.

=========================  ==========  ==========  ==========  =========  ========
Stage                      Setup WNS   Setup TNS   Hold WNS    Cells      Time (s)
                           SS (ps)     SS (ns)     FF (ps)
=========================  ==========  ==========  ==========  =========  ========
Synthesis                  --          --          --          --         207
Floorplan and grid         --          --          --          --         189
Global placement           --          --          --          --         133
Placement with repair      -226.7      -105.0      --          135,845    783
Tree and capped repair     -328.2      -203.8      -48.1       140,284    795
Global route, no repair    -463.8      -491.2      -236.8      140,284    1,181
Detailed route             -586.6      -628.0      -240.3      140,284    6,063
Final database             --          --          --          140,284    216
GDS, views, abstract       --          --          --          --         633
=========================  ==========  ==========  ==========  =========  ========

Global routing left 0.23% of the resource in overflow (20,982), so its
repairs were skipped, as the stage intends. Most of it is on the horizontal
layers::

    M2             1659278        713180           42.98%             6 /  1 / 4409
    M4             1719031        602239           35.03%             8 /  1 / 10582
    M6             1513375        587031           38.79%             6 /  1 / 3420
    Total          9072903       3318404           36.57%            22 / 19 / 20982

The routed timing is the flow's own, on parasitics from the kit's extraction
rules. It is worse than at global route because hold repair never ran on
routes within the overflow limit.

2 Detailed route
================

``ROUTE_ITERATIONS=1`` was meant as one iteration, but the router's last
iteration is numbered from 0, so it ran two. Each took about 43 minutes at
ten threads, and the process held 43 to 47.6 GB, all of the machine's
memory. A swap file was added to the machine during the run as a guard and
was not used. ``flow/detail_route.tcl`` now passes one less than
``ROUTE_ITERATIONS``. The violations after each iteration::

    [INFO DRT-0199]   Number of violations = 158851.
    [INFO DRT-0199]   Number of violations = 86280.

The router's last table gives them by type and layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Corner Spacing      18   2348      0   6369      0   3061      0    815      0     62
    CutSpcTbl            0      0      0      0   1541      0   1294      0    628      0
    EOL                  0   4527      0   2323      0   1250      0    531      0    120
    Metal Spacing        0   2367      0   3106      0    966      0    476      0    137
    Recheck              5    461      0    286      0     32      0      1      0      0
    Short                0   6782    535   3757     72   2960    115   1044     58    551
    eolKeepOut           0  19992      0   7613      0   6773      0   2758      0    546

The router's marker report holds at most 10,000 markers of a type, so the
flow's summary of it counted 50,831 of the 86,280. The summary now marks
the types at that cap.

3 GDS
=====

The stream lost every routing via. ``flow/gds.py`` handed KLayout relative
LEF paths, which it takes from the DEF's folder, so the technology LEF was
not found and each of the 2,150,862 vias gave only a warning::

    Warning: Invalid via name: VIA12 (line=522038, cell=, file=6_final.def)

The script's own check counted via cells, and the 13 that the DEF defines
itself came through. Sign-off's ``lvs`` and ``drc`` checks then found the
database's wires and vias missing from the GDS (4,527,156 shapes) and all
but 28 nets open, and the deck's figures on that GDS say nothing of the
routing. The script now makes its paths absolute, stops on a LEF it cannot
find, and stops when a via of the LEFs that the DEF uses has no cell. It
failed on the same DEF without the technology LEF, and streamed it with
every via once the paths were absolute.

The GDS of this pass was streamed again from its final DEF with the fixed
script (commit d7e6234), by the command that ``make gds`` runs, and it passed
the layer check with nothing on M8, M9, V7, V8 or V9. Sign-off's ``drc`` and
``lvs`` checks were then run again on it alone (``signoff run --only drc,lvs``).
The missing shapes and the opens were gone. The table compares the two
streams.

==========================  ========================  ========================
Item                        First stream              Stream again
==========================  ========================  ========================
lvs gds/wires               4,527,156 shapes missing  pass
lvs opens                   142,797 of 142,825 nets   pass
lvs shorts                  none found                1,526, one VDD to VSS
drc gds/wires               4,527,156 shapes missing  pass
drc markers judged          96,963                    6,692 in 14 rules
drc markers of stock rules  37,537                    77,749 in 20 rules
==========================  ========================  ========================

The deck ran on 183 of the die's 912 windows, as it samples, so the marker
counts are of those windows. The judged rules after the second stream are
spacing and width on M2 to M6 (M3.S.6 2,407, M4.S.2 1,401, M2.S.6 790,
M5.S.2 539, V4.S.1-2-3 484, M4.AUX.3 406, M4.S.1 322 and seven more).

4 Sign-off
==========

The whole run took about 88 minutes, most of it in the routing check
(5,077 s), and ran beside the own checks. Its verdict line::

    SIGNOFF FAIL demux (not signed off): 8 passed; failed: gatesim, equiv, placement, macros, grid,
    antenna, power, corners, parasitics, goals; open: rtl, structure, crossings, routing, ir, drc,
    lvs, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

The table gives each check that did not pass, with the figure it measured.
A check marked "stale row" measured nothing against the design, but failed
because ``signoff/pending`` still held a row for it from before the pass.

=============  ============  =========================================================
Check          Status        Figure
=============  ============  =========================================================
gatesim        stale row     24 of 25 items passed, the other was the row
equiv          stale row     6 of 7 items passed, compared with scan_en and test_mode at 0
placement      stale row     4 of 5 items passed
macros         stale row     15 of 16 items passed
grid           stale row     7 of 8 items passed
antenna        stale row     no violation (the kit has no antenna rules)
power          stale row     152.1 mW on the workload, 106.9 mW of it in the macros
corners        stale row     11 of 12 items passed
parasitics     stale row     3 of 4 items passed
goals          stale row     4 of 5 items passed
rtl            open          10 differences from the RTL in 64 random runs, all at the
                             CE FIFO macro's wdata_in bits 41 and up in cycle 0
structure      open          25 unread inputs without a reason (ahb_haddr[1:0],
                             ahb_hsize[2:0] and more)
crossings      open          82 crossings with no matching entry, and three entries
                             that match no crossing of the netlist
routing        open          14,040 shorts, 75,075 rule markers by the check's count
ir             open          VSS 3.30% (23.1 mV) at the even descriptor regfile
drc            open          run on the GDS without vias, see section 3
lvs            open          run on the GDS without vias, see section 3
slack          open          setup -586.6 ps at SS (3,237 endpoints), hold -240.3 ps
                             at FF (5,432 endpoints), output setup -650.9 ps in shift
clocks         open          port-register skew 72.1 ps against 58.1 ps at SS, clock
                             slew 290.5 ps against 60 ps at TT
electrical     open          7,231 pins over the slew limit at SS (worst 7.09 ns),
                             one over the capacitance limit (46.45 fF)
record         open          runs/signoff.csv has no row yet
=============  ============  =========================================================

Bench (12 of 12), coverage (100% of lines, 99.3% of branches), mutants (28
of 30, 20 of 20), design, size, sdc, constrained and exceptions passed. The
stale rows have been taken out of ``signoff/pending`` and a row with its
figure added for each open check. The 25 unread inputs are AHB address bits
1:0, the transfer size, htrans[0] and write data bits 31:13, which the
interface datasheet (sections 2.5 and 5.2) leaves unused. They are now listed
under ``[[allow]]`` with those reasons, and ``signoff run --only structure``
on this pass's netlist then passed all but the stale row. The crossing
entries named the RTL's registers (``request_q``, ``write_q``), which the
netlist does not hold. Named after the netlist's registers, with the relayed
core reset moved to the reset scheme, they matched every crossing, and
``signoff run --only crossings`` passed all but the stale row, with the
synchronizer, reset and qualified structures checked.

5 Own checks
============

The own checks ran beside the sign-off command on the final database and
netlist. The idle-power check failed at first, because the bench's workload
run failed on the RTL under Verilator. The bench started both reset inputs
low, so a two-state simulator saw no fall, and the synchronizers cleared one
edge late. The bench now drops them at 1 ps (commit 6c2f533), and the check
was run again on this pass's netlist and database from a clone of that
commit.

=============================  ========================================================
Check                          Result
=============================  ========================================================
Scan shift                     pass, 16 chains of 19,862 flops, 22,410 bits, 827 s
Four-state power-up            pass on the RTL, the synthesized and the final netlist
Idle power                     7.91% of full-load cell power (3.253 of 41.122 mW)
Clock gating                   99.20% of 19,914 flops, 160 on a free clock
SLVT share                     1.76% of 140,284 cells
Utilization                    53.13% (92.36% as first run, with the decap cells)
Outline                        373.2 x 233.3 um die, aspect 1.6000
Port register arrival          ingest 655 to 717 ps, drain 697 to 739 ps
Insertion delay                core_clk 689 ps mean, 774 ps max
=============================  ========================================================

The utilization figure of the first run counted the decap cells, which fill
every free row ahead of detailed routing. The check now leaves them out.

6 Open
======

The pass answers what a whole run of the flow reaches, and every class of
miss is now known. What remains open:

- Global overflow must be cleared before detailed routing. With M7 open the
  overflow of the run 12 tree halves (run 14), but the placement guides
  that mend placed timing crowd the edge between them (run 17).
- The detailed router holds all 47 GB of the machine at ten threads, and
  each iteration takes about 43 minutes, so a clean route needs far fewer
  markers going in.
- Hold and setup repair after global routing have not run on any pass.
- The RTL differences at the CE FIFO macro's write data in cycle 0 were
  not traced.
- The worst slew misses (7.09 ns at SS) are on the 220 sinks of the
  test_mode port. The func mode holds test_mode by case analysis, so
  buffer_ports and repair_design had left it unbuffered. Placement now frees
  it for them, and it drives one BUFx12 (placement of d1627ab again, same
  slack, 136,365 cells). The other slew misses were not traced.
- ``runs/signoff.csv`` is not written, since the next pass moves every main
  figure.
