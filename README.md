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

![Routed layout](runs/layout.png)

The picture is the routed layout of run 40, from its GDS: wires on M2 to M7
over the 16 banks in two rows, the M6 and M7 straps of the grid, the lanes
in the west region and the descriptor macros in the east.

The specification, the interface datasheet, the design review and the
integration notes are in `doc/`.

## Status

The block is not signed off. Run 40 laid out the present RTL (commit
27277cd) with the flow of commit b11facf and ran the whole sign-off on it,
with the verdict `SIGNOFF FAIL` (19 checks passed, 7 open on
`signoff/pending` and 3 failed). Every figure below is run 40's unless
another run is named. Each miss stands in
`signoff/pending` with its figure, and `runs/signoff.csv`, written by the
sign-off command's `--record`, holds the run's main figures. The landing
checks pass (`make ci` through `.ci/run` on a clean clone of commit 2cc6f0a
with an empty environment: 4 of 4 in 14 minutes).

Run 40 routed run 39's global route database, which the same flow made from
synthesis with `make groute THREADS=8`, and went on with these commands:

    make route   THREADS=8 ROUTE_THREADS=10
    make signoff THREADS=8 ROUTE_THREADS=10 SIGNOFF_ARGS=--record

Detailed routing started 179.9 ps short of setup on the global routes with
0.0419% global overflow, against the 30 ps and zero overflow at which it is
meant to start, because the RTL change needed a layout and a pass to that
gate did not fit beside it. The ECO stage stopped in its router, so the
final database is the routing stage's, without the ECO's slew and hold
repairs (run 40).

Closed in run 40:

- Static IR drop, 1.78% on VDD and 1.93% on VSS against 3%, with the M7
  pair over the descriptor regfiles.
- Clock slew, 47.4 ps at TT against 60 ps.
- Fabric clock and shift mode setup, +889.0 ps and +646.5 ps at SS.
- The bench on the final netlist (gatesim 24 of 24 items), its proof
  against the synthesized netlist (equiv), structure, placement, grid,
  power, corners, parasitics and the timing constraints checks.
- Scan shift through all 16 chains, the four-state power-up check on the
  RTL and both netlists, clock gating (99.21% of flops) and the SLVT share
  (4.75%), by the project's own checks.
- The hand-off checks (`make check-gds`, `check-abstract`, `check-views`)
  on run 40's views.
- Crossings. The whole run failed two items, an entry that matched nothing
  and the relayed-reset flag that clears the register bridge's request
  synchronizer. With the configuration of commit 4bf1a19, which lists that
  flag for that synchronizer alone, `signoff run --only crossings` passes
  7 of 7 items on the same netlist.

Open:

- Setup and hold. Setup misses by 170.0 ps at SS (468 endpoints, 20.1 ns
  in all), on paths from the allocator's grant and the lanes' resolve into
  the lookup's prefetch registers, about as on the global routes (-179.9 ps).
  Hold misses by 22.5 ps at FF (380 endpoints), by 14.5 ps at TT and by
  12.8 ps at SS, since the layout has no hold repair after detailed routing.
- Routing, DRC and LVS. The routing stage's ten iterations leave 11,317
  router markers, and sign-off traces 2,183 shorts and no open. The kit's
  deck finds 1,205 markers in judged rules in its 183 sampled windows, and
  LVS 318 shorts, one of them joining VDD and VSS. Most lie on M2 to M4 at
  the west mouth of the middle channel and along the clock-root column.
- Slew. 3,465 pins at SS are over the 0.32 ns limit, worst 0.739 ns. The
  ECO stage's repair_design found 561 slew violations on the routed
  parasitics, but that stage did not finish.
- Port-register skew of core_clk. 109.5 ps at SS against 58.1 ps, with the
  bank channels' wake flops the latest. Clock slew is met (47.4 ps at TT).
- Idle power. 16.89% of full-load standard-cell power at SS (5.902 of
  34.947 mW) against 15%, and 8.44% at TT (`make check-idle-power`).
- The `rtl` check. 665 registers' next states and 7 macro inputs of the CE
  FIFO differ from the RTL over the check's random cycles, not yet traced.
  The bench passes on the final netlist, which is proved equal to the
  synthesized one.
- Placed cells. 150,040 against the estimate of about 50,000, from the
  allocator and the lanes' datapaths as synthesized (specification, section
  1.1).

The `rtl` check's differences in cycle 0 are a fault of the check's own
reading of the RTL (run 19), and the four-state power-up check
(`make check-xprop`) stands in for it.

The table gives each target of the specification against run 40, the
layout of the present RTL, with the run that gave each figure in the last
column.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Ingest throughput | at least 110 Gb/s (16 bytes per cycle) | 110.1 Gb/s over the burst window, and at least 110.0 Gb/s with unmapped or refused one- and two-byte SDUs | bench `workload` and `queue_full`, run 40 |
| Descriptor latency | at most 12 cycles | 11 cycles | bench `latency`, run 40 |
| Testbench runs | all pass | 12 of 12 on the RTL, and on the synthesized and the final netlist from three random starts and all ones | run 40 |
| Coverage | 90% of lines and of branches | 100% of lines, 99.4% of branches | run 40 |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 | run 40 |
| Core clock, setup at SS | 860.16 MHz, no negative slack; within 5% (-58 ps) at placement | -8.3 ps after placement, -11.3 ps after the tree, -179.9 ps after the global route stage (run 39); -170.0 ps routed, 468 endpoints | run 39, run 40 |
| Fabric clock, setup at SS | 307.2 MHz | met, +889.0 ps at SS in func; the shift mode's worst setup is +646.5 ps at SS | run 40 |
| Hold | no negative slack | -22.5 ps at FF (380 endpoints), -14.5 ps at TT, -12.8 ps at SS | run 40 |
| Placed cells | about 50,000 (estimate) | 150,040 at `QUEUES` 24 | run 40 |
| Macros | 19 | 16 banks, 2 descriptor regfiles, 1 CE regfile | run 40 |
| Outline | rectangle 1.6:1 | 373.248 x 233.28 um die (1.600), core 368.928 x 228.96 um, fixed at freeze | run 40 |
| Utilization | 53% at the start | 49.1% of the fixed core at the floorplan, 54.7% in the final database | run 39, run 40 |
| SLVT share | at most 35% of cells | 4.75% | run 40 |
| Metal stack | signals M1 to M7, nothing on M8, M9, V7, V8, V9 | nothing above M7 in the GDS (`make check-gds`), signals routed on M2 to M7 | run 40 |
| Routing | no open or short, the technology LEF's rules hold | 2,183 shorts, no open, 11,317 router markers | run 40 |
| DRC | the kit's deck finds nothing | 1,205 markers in judged rules in the deck's sampled windows (183 of 912) | run 40 |
| LVS | every pin and port on its net | 318 shorts, one of them joining VDD and VSS; no open | run 40 |
| Idle power | at most 15% of full-load standard-cell power | 16.89% at SS (5.902 of 34.947 mW), 8.44% at TT | run 40 |
| Clock gating | at least 90% of flops behind gates | 99.21% of 20,620 flops (162 on a free clock, listed by the check) | run 40 |
| Four-state power-up | no control output unknown after reset | none unknown, on the RTL, the synthesized and the final netlist (Icarus) | run 40 |
| Scan | every chain shifts | 16 chains of 20,568 flops shift a pattern end to end in simulation | run 40 |
| Static IR drop | within 3% per rail | 1.78% on VDD and 1.93% on VSS | run 40 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, see `signoff/pending` | run 40 |
The design has one level, so no check of timing across a hierarchy applies.

## Building and testing

The project needs the tools of this machine: Yosys with `read_slang`,
OpenROAD, Verilator, KLayout, the ASAP7 platform under `$FLOW_HOME`, and the
installed `signoff` command, which is the project's sign-off. Only its
`SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check. This is the test command that CI runs. |
| `make synth floorplan pdn place` | The flow stages, each saving a checkpoint in `build/demux/` |
| `make cts groute route final gds` | The back-end stages: clock tree with its latency trim and repair, global route with repair and antenna check, detailed route, final database, DEF and netlist, and the GDS (`make eco` with `ECO_STAGE=1` adds the ECO stage) |
| `make check-gds` | The layer check on the GDS (nothing on M8, M9, V7, V8, V9), after it has passed a tiny clean stream and failed one with an M8 wire |
| `make check-abstract` | The LEF abstract's pins on their planned sides and in port order, the M7 supply straps over their whole length and the obstructions on M1 to M7, after it has failed an abstract with two pins swapped |
| `make check-views` | The LEF and slow Liberty read into OpenROAD at a top level of one instance, and the GDS read by KLayout against the abstract's outline and pins |
| `make views` | Hand-off views in `build/demux/views/`: GDS, final netlist, LEF abstract and pin order, Liberty and SPEF for the slow and fast corners, SDC for each mode |
| `make signoff` | Everything to GDS, the layer and view checks, the project's own checks (`flow/checks.mk`) and the whole sign-off run |
| `make tech` | The trimmed technology LEF (M8, M9, V7, V8, V9 and their vias removed), and the copy without Pad that OpenROAD reads |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, routing layers and scan chains on a placed database |

A stage reruns when the content of its inputs changes, not their dates.
`THREADS` pins the thread count (default 4), `ROUTE_THREADS` that of the
detailed router (default `THREADS`), and `QUEUES` sets the number of queue
contexts (default 24). `CORE_SIZE` holds the core fixed at RTL freeze
(368.928 x 228.96 um), and an empty value sizes the die from synthesis. Global
routing gets `GROUTE_ITERATIONS` extra iterations (default 8), and
`GROUTE_LAYER_CUTS` gives its capacity cut by layer (M2 0.50, M3 0.40, M4
0.25, M5 to M7 0.15). The stage repairs setup on the global routes over
`GROUTE_SETUP_REPAIR_TNS` percent of the failing endpoints (default 100), in
up to two rounds, and `GROUTE_SETUP_REPAIR_PASSES=0` turns that off. Overflow left
above `OVERFLOW_LIMIT` (0.1%) stops the flow at global routing with a message
that gives the overflow. For a diagnostic pass, `make OVERFLOW_CONTINUE=1`
carries it into detailed routing without the repairs of the global route
stage, and sign-off's routing and DRC checks then judge what is left. The
detailed router stops after `ROUTE_ITERATIONS` (default 10). The final stage
takes the routing stage's database. With `ECO_STAGE=1` it takes the ECO
stage's instead, which repairs slew and hold on the routed parasitics with at
most `ECO_HOLD_BUFFER_PERCENT` (1%) of the instances in new buffers and
reroutes for `ECO_ROUTE_ITERATIONS` (10) iterations at `ECO_THREADS` (six
unless `ROUTE_THREADS` is lower). The ECO stage's scripts stay outside the
default flow and CI. On run 40's database its repair session
(`flow/eco.tcl`) last ran at commit c0a9dee, and its router session
(`flow/eco_route.tcl`) at commit 2247268, where the router stopped on a pin
left without an access point. Give
every `make` call of a pass the same `THREADS` and `ROUTE_THREADS`, because
the routing stage's stamp holds its thread count and a different one routes
again. Signals and the clock tree's
leaf nets are routed on M2 to M7, and its trunk nets on M5 to M7. OpenROAD
reads a copy of the trimmed LEF without the kit's Pad layer, because the
detailed router crashes on M7 wires when Pad follows M7. The delivered trim is the one streamed to GDS and named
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
