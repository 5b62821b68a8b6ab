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

The picture is the placement of run 12 on the outline fixed at freeze: the
16 banks in two rows with their pin channels, the hard blockages between
back-to-back banks, flops in red and other cells in grey, the lanes in the
west region and the descriptor macros in the east. No routed picture exists
yet, because detailed routing has not finished.

The specification, the interface datasheet, the design review and the
integration notes are in `doc/`.

## Status

The block is not signed off. The RTL, the testbench and the flow are in place
at full size, and the landing checks pass (`make ci` through `.ci/run` on a
clean clone of commit ad88924 with an empty environment: 4 of 4 in 21
minutes). The RTL was frozen at commit 10cd8b6 and has changed once since, for
the reset term of the root gate enables, with the report behind it
(specification, sections 5 and 8.1). The floorplan now takes the outline fixed
at freeze. The second whole pass (run 12) is the latest: setup at SS is
-226.7 ps after placement and -328.2 ps after the tree and its repair, and
hold at FF is -48.1 ps after hold repair capped at 1% of the instances. Global
routing leaves 0.23% of its resource in overflow. The detailed router had
159,844 violations after its first iteration, which took 29 minutes and the
machine's 47 GB, and the pass was stopped in its second iteration. No routed
database, GDS, hand-off view or whole sign-off run exists yet. Open items
stand in `signoff/pending`, and the records are in `runs/`.

The table gives each target of the specification against the latest
measurement. Bench figures come from `signoff run signoff/demux.toml --only
lock,design,bench,mutants,coverage` in `make ci` on commit ad88924. Placement
and tree figures are the stage reports of run 12. Own check figures are `make
own-checks` targets on the database named in the last column.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Ingest throughput | at least 110 Gb/s (16 bytes per cycle) | 110.1 Gb/s over the burst window | bench `workload`, ad88924 |
| Descriptor latency | at most 12 cycles | 11 cycles | bench `latency`, ad88924 |
| Testbench runs | all pass | 12 of 12 | ad88924 |
| Coverage | 90% of lines and of branches | 100% of lines, 99.3% of branches | ad88924 |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | ad88924 |
| Core clock, setup at SS | 860.16 MHz, no negative slack; within 5% (-58 ps) at placement | -226.7 ps after placement repair; -328.2 ps after the clock tree and its repair; -547.4 ps on the global routes | run 12 |
| Fabric clock, setup at SS | 307.2 MHz | -17.0 ps worst path into the CE FIFO after placement | run 12 |
| Hold at FF | no negative slack | -48.1 ps after the tree and hold repair capped at 1% of the instances | run 12 |
| Placed cells | about 50,000 (estimate) | 135,845 at `QUEUES` 24 after placement, 140,284 after the tree | run 12 |
| Macros | 19 | 16 banks, 2 descriptor regfiles, 1 CE regfile | run 12 |
| Outline | rectangle 1.6:1 | 373.248 x 233.28 um die (1.600), core 368.928 x 228.96 um, fixed at freeze | run 12 |
| Starting utilization | 53% | 48.4% of the fixed core at the floorplan, 52.2% after placement repair | run 12 |
| SLVT share | at most 35% of cells | 1.8% after placement repair | run 12 |
| Metal stack | signals M1 to M7, nothing on M8, M9, V7, V8, V9 | signals and clock set to route up to M7. On the run 12 tree database, global routing leaves 0.11% overflow with M7 and 0.23% without. Detailed routing on M7 is checked on a four-buffer case only | run 14 |
| Idle power | at most 15% of full-load standard-cell power | 9.6% on the placed database of the RTL before the rework, typical corner, no clock tree | run 07 database |
| Clock gating | at least 90% of flops behind gates | 99.2% of 19,913 flops (159 ungated, listed by the check) | run 08b database |
| Four-state power-up | no control output unknown after reset | none unknown, on the RTL and the synthesized netlist (Icarus) | run 08b |
| Scan | every chain shifts | 16 chains of 19,230 flops shift a pattern end to end in simulation | run 07 database |
| Static IR drop | within 3% per rail | not measured | |
| Sign-off | SIGNOFF PASS | not run in full: run 12 stopped in detailed routing | run 12 |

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
| `make tech` | The trimmed technology LEF (M8, M9, V7, V8, V9 and their vias removed), and the copy without Pad that OpenROAD reads |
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
to M7 and clock nets on M4 to M7. OpenROAD reads a copy of the trimmed LEF
without the kit's Pad layer, because the detailed router crashes on M7 wires
when Pad follows M7. The delivered trim is the one streamed to GDS and named
in the sign-off configuration.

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
