<!-- ----------------------------------------------------------------------------
README.md    Nemertean-DEMUX block repository
----------------------------------------------------------------------------- -->

# Nemertean-DEMUX

Nemertean-DEMUX is the downlink MAC PDU demultiplexer of a 5G NR handset modem,
hardened as one flat block, `demux`, on ASAP7 with the metal stack cut at M7.
Four 32-bit AXI4-Stream lanes bring decoded transport blocks from the LDPC
decoders. A subheader walker in each lane finds every MAC subheader, control
elements go to a 64-entry side FIFO that the control processor reads over
AHB-Lite, and SDU bytes are packed into 16-byte lines and written through a
4-by-16 crossbar into per-logical-channel queues in 16 SRAM banks (64 KB).
A descriptor for each SDU goes to RLC, which reads the lines back over a
128-bit drain port. The core runs at 860.16 MHz and the AHB fabric at
307.2 MHz.

![Placed layout](runs/layout.png)

The picture is the placement of run 08b: the 16 banks in two rows with their
pin channels, the hard blockages between back-to-back banks, flops in red and
other cells in grey, the lanes in the west region and the descriptor macros in
the east.

The specification, the interface datasheet, the design review and the
integration notes are in `doc/`.

## Status

The block is not signed off. The RTL, the testbench and the flow are in place
at full size, and the landing checks pass (`make ci` through `.ci/run` on a
clean clone of commit fe2eb25 with an empty HOME: 4 of 4 in 24 minutes). The
RTL was frozen at commit 10cd8b6 (specification, section 8.1). Its placement
(run 08b) is 51 ps short of the core clock at SS, within the 58 ps that the
specification allows before work moves past placement. The clock tree is the
open problem: on the first whole pass (run 09, commit 26f1fd3) it has up to
1.06 ns of insertion at SS and 330 ps of skew between gated branches, which
took setup to -399 ps and left hold at FF 108 ps short after capped repair. A
shallower tree on the frozen RTL's placement (run 10) brought these to -336 ps
and -90 ps. The pass's global routing did not converge against the overflow in
the channel between the bank rows and was stopped, so detailed routing, the
GDS, the hand-off views and the whole sign-off run have not been made yet. Open
items stand in `signoff/pending`, and the records are in `runs/`.

The table gives each target of the specification against the latest
measurement. Bench figures come from `signoff run signoff/demux.toml --only
lock,design,bench` and `--only mutants,coverage` on commit 10cd8b6. Placement
figures are `make place path-classes THREADS=6` on that commit (run 08b). Own
check figures are `make own-checks` targets on the database named in the
last column.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Ingest throughput | at least 110 Gb/s (16 bytes per cycle) | 110.1 Gb/s over the burst window | bench `workload`, 10cd8b6 |
| Descriptor latency | at most 12 cycles | 11 cycles | bench `latency`, 10cd8b6 |
| Testbench runs | all pass | 12 of 12 | 10cd8b6 |
| Coverage | 90% of lines and of branches | 100% of lines, 99.3% of branches | 10cd8b6 |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | 10cd8b6 |
| Core clock, setup at SS | 860.16 MHz, no negative slack; within 5% (-58 ps) at placement | -51.1 ps after placement repair; -336.0 ps after the clock tree and its repair | runs 08b, 10 |
| Fabric clock, setup at SS | 307.2 MHz | +108.2 ps worst path into the CE FIFO after placement | run 08b |
| Hold at FF | no negative slack | -90.2 ps after the tree and hold repair capped at 1% of the instances | run 10 |
| Placed cells | about 50,000 (estimate) | 136,098 at `QUEUES` 24 | run 08b |
| Macros | 19 | 16 banks, 2 descriptor regfiles, 1 CE regfile | run 08b |
| Outline | rectangle 1.6:1 | 356.0 x 222.5 um die (1.600); 373.25 x 233.28 um at 53% from the area after hold repair, fixed at freeze | run 09 |
| Starting utilization | 53% | 57.4% after placement repair on the die sized from synthesis | run 08b |
| SLVT share | at most 35% of cells | 2.4% after placement repair | run 08b |
| Metal stack | signals M1 to M7, nothing on M8, M9, V7, V8, V9 | signals on M2 to M6 only, as the detailed router crashes on M7 wires with the trimmed LEF; no GDS yet | run 06 |
| Idle power | at most 15% of full-load standard-cell power | 9.6% on the placed database of the RTL before the rework, typical corner, no clock tree | run 07 database |
| Clock gating | at least 90% of flops behind gates | 99.2% of 19,913 flops (159 ungated, listed by the check) | run 08b database |
| Four-state power-up | no control output unknown after reset | none unknown, on the RTL and the synthesized netlist (Icarus) | run 08b |
| Scan | every chain shifts | 16 chains of 19,230 flops shift a pattern end to end in simulation | run 07 database |
| Static IR drop | within 3% per rail | not measured | |
| Sign-off | SIGNOFF PASS | not run in full | |

## Building and testing

The project needs the tools of this machine: Yosys with `read_slang`,
OpenROAD, Verilator, KLayout, the ASAP7 platform under `$FLOW_HOME`, and the
installed `signoff` command, which is the project's sign-off. Only its
`SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check. This is the test command that CI runs. |
| `make synth floorplan pdn place` | The flow stages, each saving a checkpoint in `build/demux/` |
| `make cts groute route final gds` | The back-end stages: clock tree with its latency trim and repair, global route with repair and antenna check, detailed route, final database, DEF and netlist, and the GDS |
| `make check-gds` | The layer check on the GDS (nothing on M8, M9, V7, V8, V9), after it has passed a tiny clean stream and failed one with an M8 wire |
| `make views` | Hand-off views in `build/demux/views/`: GDS, final netlist, LEF abstract and pin order, Liberty and SPEF for the slow and fast corners, SDC for each mode |
| `make signoff` | Everything to GDS, the layer check, the project's own checks (`flow/checks.mk`) and the whole sign-off run |
| `make tech` | The trimmed technology LEF (M8, M9, V7, V8, V9 and their vias removed) |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, routing layers and scan chains on a placed database |

A stage reruns when the content of its inputs changes, not their dates.
`THREADS` pins the thread count (default 4), `ROUTE_THREADS` that of the
detailed router (default `THREADS`), and `QUEUES` sets the number of queue
contexts (default 24). `CORE_SIZE` holds the core fixed at RTL freeze
(368.928 x 228.96 um), and an empty value sizes the die from synthesis. Global
routing gets `GROUTE_ITERATIONS` extra iterations (default 8). Overflow left
above `OVERFLOW_LIMIT` (0.1%) is carried into detailed routing, without the
repairs of that stage, unless `OVERFLOW_CONTINUE` is 0, and the detailed
router stops after `ROUTE_ITERATIONS` (default 10), so that a whole pass ends
within a working day while the routing is not clean. Signals are routed on M2
to M6, because the detailed router crashes on M7 wires while the trimmed stack
keeps the kit's Pad layer (see `flow/backend.mk`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | Behavioural models of the SRAM macros with the LEF's pins |
| `tb/` | Self-checking testbench and reference model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs, run records and the layout picture |
