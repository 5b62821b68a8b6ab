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

The picture is the routed layout of run 15, from its GDS: M2 to M6 wires
over the 16 banks in two rows, the M6 and M7 straps of the grid, the lanes
in the west region and the descriptor macros in the east. The wiring is
dense over the middle of the macro field, where global routing overflowed.

The specification, the interface datasheet, the design review and the
integration notes are in `doc/`.

## Status

The block is not signed off. The last whole sign-off run is run 15's
(commit 70c12f7), whose verdict was `SIGNOFF FAIL`, and its misses stand in
`signoff/pending` with their figures and causes. The RTL was frozen at
commit 10cd8b6 and has changed four times since, each with its report
reason (specification, sections 1.1, 4.3, 4.4, 5 and 8.1). The last change
(commit 27277cd) mends four defects at the ports: a core reset shorter than
about two core cycles could perform the last core-register write again,
`CE_LEVEL` could read up to 127 while a core reset flushed the CE FIFO,
unmapped or refused one-byte SDUs held the lanes to three beats in four, and
reads of 0x020 to 0x3FC returned the previous read's data. The bench checks
each of them and fails on the previous RTL (run 39). The present RTL has not
been laid out: run 39 took it through the global route stage, and no routed
database or sign-off run of it exists. The landing checks pass (`make ci`
through `.ci/run` on a clean clone of commit edd6548 with an empty
environment: 4 of 4 in 15 minutes).

The fifth whole pass (run 30, commit fcf363d) ran the current flow from
synthesis into detailed routing: setup -12.6 ps after placement, -89.9 ps
after the tree and -299.4 ps after the global route stage's repairs, hold
+7.0 ps at FF, 0.026% global overflow, and 145,899 router markers after the
first iteration. It was run as a diagnostic, since setup on the global
routes is far from the 30 ps at which detailed routing is meant to start,
and it was stopped there. No routed layout was made since run 15, so the
picture above is still its layout.

Closed since run 15:

- Register bridge and reset classes. The allocator copies the bridge's held
  write flag, select and data beside its contexts and takes its own reset
  copy, which removed both classes of run 36 (180 endpoints at -200.1 ps and
  105 at -156.8 ps) from the global route stage's list (run 37).
- Global route overflow. The allocator is placed whole in the channel
  guide, which took overflow from 80,961 (0.77%, run 17) to 2,743 (0.026%,
  run 30), within the flow's limit. The guide may run past the bank field into
  the east region, which halved the overflow on the present RTL, from
  0.0419% to 0.0193% (run 39, trial a). The flow stops at global routing on
  overflow over the limit (`OVERFLOW_CONTINUE=1` overrides it for a
  diagnostic pass).
- Shift mode. Both resets are held inactive by case analysis in the shift
  constraints, which removes run 15's -650.9 ps output path from
  `fabric_rst_n` to `irq` in an OpenROAD session on run 15's database.
  Sign-off has not judged it yet.
- IR drop. An M7 supply pair over the descriptor regfiles takes the worst
  drop on run 15's database from 3.30% to 1.77% on VSS and 1.41% on VDD
  (run 20). No pass with it has reached sign-off.
- The `rtl` check's ten random differences are a fault of the check's own
  reading of the RTL (run 19). That row starts with `tool:`, and the
  four-state power-up check (`make check-xprop`) stands in for it.
- Idle power is judged at SS with TT beside it: 14.75% at SS against the
  15% limit and 7.91% at TT on run 15's database (run 24).
- Hand-off checks. `make check-abstract` and `make check-views` pass on run
  15's views and fail a swapped-pin case, and the Liberty views are timed
  on their routed parasitics (run 28).
- Clock bars at the tree stage hold at TT, SS and FF on placement
  parasitics (run 25).
- The repairs after global routing end, in 53 minutes in run 30, with hold
  met at FF.
- Netlist names. The tree stage named 78 buffer nets as their buffers, so
  the written netlist declared a wire and a cell of one name and sign-off's
  netlist reader stopped. They have names of their own (run 32).
- An ECO stage (`make eco`) repairs the routed database and continues the
  router (run 29, on run 15's database). It has not yet run on a database
  of the current flow.

Open, with the run that measured each:

- Setup on the global routes. On the present RTL the global route stage
  ends at -179.9 ps and -4.8 ns at SS with hold +10.0 ps at FF (run 39, eight
  threads). Its two worst endpoints share one rerouted net in the
  allocator's lookup, a BUFx3 repair buffer driving 75 fF, and the next is
  the grant into the lookup at -74.4 ps. With the longer channel guide of
  commit 47e3e2e the stage ends at -136.4 ps and -11.1 ns with hold +1.3 ps
  at FF (trial b, placement and tree at four threads, the global route stage
  at eight), its worst path a lane's resolve into the lookup. The stage repairs setup on
  the routes (commit c555762). On run 37's trial f tree one round of it took
  the stage from -143.7 ps and -23.8 ns after repair_design to -74.3 ps and
  -4.3 ns at SS, with hold +2.1 ps at FF from 765 hold cells and overflow at
  0.040% (run 38, trial a). The allocator's register read (-74.3 ps, its
  decode flop clocked 160 ps after the read data flop), the grant into the
  lookup (80 endpoints, -68.7 ps) and the lanes' resolve into the lookup
  (55, -51.3 ps) lead the 230 failing endpoints. The landed flow runs a
  second round while endpoints fail. On the landed tree its first round
  gave -78.9 ps and -4.5 ns, and its second round had not ended (run 38). Detailed routing
  waits until the stage is within about 30 ps with no overflow. The
  overflow lies in the allocator's lookup, context and grant buses in its
  channel guide (run 38). The steps from run 30's -299.4 ps are in runs 31
  to 38.
- Routing, DRC and LVS. Run 15 had 14,040 shorts, 6,692 DRC markers in
  judged rules and 1,526 LVS shorts. The router's markers lie in the middle
  channel, mostly end-of-line keep-out, shorts and spacing on M2 and M3
  (run 27). The placement stage's repairs take the channel's cell density
  from a mean of 0.45 to 0.55. Placement trials that lowered it cost setup
  (run 31). Global routing now cuts the capacity of M2 and M3 further
  (commit c57664a), which took the router's first iteration from 145,899
  to 101,808 markers for 30 ps of setup on the global routes (run 31).
  Its ten iterations end at 4,895 markers, 876 of them shorts, against
  8,555 with the kit's cuts on run 22's tree (runs 27 and 33). That routed database, with
  run 30's tree, reads -477.0 ps of setup, 147 ps worse than on its global
  routes, and -29.8 ps of hold at FF (run 33). The landed tree's global
  route ends at 5,949 markers (1,098 metal shorts) and reads -401.5 ps and
  -210.5 ns of setup and -8.9 ps of hold at FF routed (run 34).
- Clocks: port-register skew and clock-pin slew at TT (run 15), met at the
  tree stage on placement parasitics (run 25) and not yet measured routed.
- Mutants: the draw on the present RTL leaves survivor 3 of run 18 alone
  (29 of 30, run 39). A core reset shorter than a clock period is tested in
  the bench (runs 36 and 39).
- `runs/signoff.csv` is written once a pass is the candidate.

The table gives each target of the specification against the latest
measurement, with the run that gave it in the last column. Routed and
sign-off figures are those of run 15, the last pass that reached sign-off.
Placement, tree and global route figures of later runs stand beside them.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Ingest throughput | at least 110 Gb/s (16 bytes per cycle) | 110.1 Gb/s over the burst window, and at least 110.0 Gb/s with unmapped or refused one- and two-byte SDUs | bench `workload` and `queue_full`, run 39 |
| Descriptor latency | at most 12 cycles | 11 cycles | bench `latency`, run 39 |
| Testbench runs | all pass | 12 of 12 on the RTL and on the synthesized netlist | run 39 |
| Coverage | 90% of lines and of branches | 100% of lines, 99.4% of branches | run 39 |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 | run 39 |
| Core clock, setup at SS | 860.16 MHz, no negative slack; within 5% (-58 ps) at placement | -586.6 ps routed (3,237 endpoints) in run 15. Run 30: -12.6 ps after placement, -89.9 ps after the tree, -440.1 ps on the global routes before repair and -299.4 ps after the stage's repairs. Run 32: -81.6 ps after the tree, -348.1 ps after the global route stage's repairs, on the present derates. Run 38: -74.3 ps and -4.3 ns after the global route stage with one round of setup repair on the routes. Run 39, present RTL at eight threads: -8.3 ps after placement, -11.3 ps after the tree, -179.9 ps and -4.8 ns after the global route stage | run 15, run 30, run 32, run 38, run 39 |
| Fabric clock, setup at SS | 307.2 MHz | -650.9 ps output setup in shift in run 15, from fabric_rst_n to irq, which the shift mode's reset case analysis removes | run 15 |
| Hold | no negative slack | -240.3 ps at FF (5,432 endpoints), -284.8 ps at SS routed in run 15. Run 30: +5.2 ps at FF and +7.5 ps at SS after the tree stage's repair, -138.4 ps at FF on the global routes before repair, +7.0 ps at FF and +14.9 ps at SS after the stage's repairs (3,421 hold cells). Run 32: +0.1 ps at FF and +8.3 ps at SS after the stage's repairs (770 hold cells). Run 38: +2.1 ps at FF and +6.1 ps at SS after them (765 hold cells). Run 39: +10.0 ps at FF and +11.3 ps at SS after them (843 hold cells) | run 15, run 30, run 32, run 38, run 39 |
| Placed cells | about 50,000 (estimate) | 140,284 at `QUEUES` 24 after routing in run 15; 141,188 after placement and 147,860 after the tree on the present RTL in run 39 | run 15, run 39 |
| Macros | 19 | 16 banks, 2 descriptor regfiles, 1 CE regfile | run 15 |
| Outline | rectangle 1.6:1 | 373.248 x 233.28 um die (1.600), core 368.928 x 228.96 um, fixed at freeze | run 15 |
| Utilization | 53% at the start | 48.4% of the fixed core at the floorplan, 53.1% routed (decap and filler cells left out) | run 15 |
| SLVT share | at most 35% of cells | 1.8% | run 15 |
| Metal stack | signals M1 to M7, nothing on M8, M9, V7, V8, V9 | nothing on M8, M9, V7, V8, V9 in run 15's GDS, routed on M2 to M6. Run 30 routes signals on M2 to M7, with M7 at 12.4% of its resource at global routing | run 15, run 30 |
| Routing | no open or short, the technology LEF's rules hold | 14,040 shorts, 86,280 router markers in run 15 (0.23% global overflow). Run 30: 0.026% global overflow, 145,899 markers after the router's first iteration. Run 33: 4,895 markers (876 shorts) after ten iterations with the present layer cuts | run 15, run 30, run 33 |
| DRC | the kit's deck finds nothing | 6,692 markers in 14 rules in the deck's sampled windows (183 of 912), on the restreamed GDS | run 15 |
| LVS | every pin and port on its net | 1,526 shorts, one of them joining VDD and VSS; no open, on the restreamed GDS | run 15 |
| Idle power | at most 15% of full-load standard-cell power | 14.75% at SS (5.061 mW idle against 34.319 mW at full load), 7.91% at TT, on run 15's database | run 24 |
| Clock gating | at least 90% of flops behind gates | 99.20% of 19,914 flops (160 ungated, listed by the check) | run 15 |
| Four-state power-up | no control output unknown after reset | none unknown, on the RTL, the synthesized and the final netlist (Icarus) | run 15 |
| Scan | every chain shifts | 16 chains of 19,862 flops shift a pattern end to end in simulation | run 15 |
| Static IR drop | within 3% per rail | VSS 3.30% (23.1 mV) in run 15; 1.77% on VSS and 1.41% on VDD with the M7 pair over the regfiles on run 15's database | run 15, run 20 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, see `signoff/pending` | run 15 |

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
unless `ROUTE_THREADS` is lower). The ECO stage and its scripts
(`flow/eco.tcl`, `flow/eco_route.tcl`) last ran at commit 2247268, where
its router stopped on a pin left without an access point (run 40). Give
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
