.. ----------------------------------------------------------------------------
.. spec.rst    Specification, floorplan and clocking of the block
.. ----------------------------------------------------------------------------

===============================
Nemertean-DEMUX specification
===============================

1 Design
========

Nemertean-DEMUX is the downlink MAC PDU demultiplexer of a 5G NR handset
modem. It is hardened as one flat level, ``demux``, on ASAP7 with the metal
stack cut at M7, and runs at 860.16 MHz in the core domain and 307.2 MHz in the
fabric domain. What is seen at the ports and registers is given in the
interface datasheet. This specification gives the structure behind it, its
sizes and margins, the clocking and the physical plan. Every figure here is a
plan or an estimate unless it is marked as measured.

Four ingest lanes each take one 32-bit beat per cycle from an LDPC decoder
output. The subheader walker of each lane finds the element boundaries of the
MAC PDU, sends control elements (CEs) to the CE writer and SDU bytes to the
lane's aligner, which packs them into 16-byte lines. The queue allocator
reserves the lines of each SDU in its logical channel's queue as soon as the
subheader is resolved. Lines are broadcast from the lanes to four bank
channels, and each channel writes four of the 16 single-port banks that make up
the 64 KB line store. A descriptor for each SDU passes through a 256-entry
descriptor queue to the RLC port, and RLC reads the lines back over the drain
port. CEs go to a 64-entry two-clock FIFO that the control processor reads over
AHB-Lite.

The block is one level because the write crossbar and the drain read mux span
the whole macro field, and a partition boundary would cut exactly those paths.

1.1 Units
---------

The units are listed below in data-flow order with the cells that synthesis
gave them at ``QUEUES`` = 24 in run 39. Cells and area are those of the
hierarchical netlist before flattening, standard cells only (the 19 macros are
in section 7), and a unit with several instances is counted over all of them.
The estimate is the plan that the outline was first drawn from, and a unit
without one had no row of its own in that plan.

+----------------------+-----------+----------+---------+---------+------------------------------------+
| Unit                 | Instances | Estimate | Cells   | Area    | Function                           |
|                      |           | (cells)  |         | (um2)   |                                    |
+======================+===========+==========+=========+=========+====================================+
| Subheader walker     | 4         | 10,000   | 23,728  | 2,868   | Candidate decode at every window   |
|                      |           |          |         |         | position, chain resolve in one     |
|                      |           |          |         |         | cycle                              |
+----------------------+-----------+----------+---------+---------+------------------------------------+
| Skid, classify and   | 4         |          | 3,528   | 477     | Two-entry ingest skid, byte        |
| lane control         |           |          |         |         | classify, wake flop                |
+----------------------+-----------+----------+---------+---------+------------------------------------+
| Aligner, line FIFO   | 4         | 10,000   | 23,507  | 3,402   | Packs SDU bytes into lines,        |
| and SDU queue        |           |          |         |         | 4-entry line FIFO, fields and      |
|                      |           |          |         |         | results of eight SDU requests      |
+----------------------+-----------+----------+---------+---------+------------------------------------+
| CE staging           | 4         |          | 11,853  | 1,498   | CE subheader decode and staging    |
+----------------------+-----------+----------+---------+---------+------------------------------------+
| Queue allocator      | 1         | 9,000    | 40,610  | 5,326   | ``QUEUES`` contexts in flops,      |
|                      |           |          |         |         | LCID-to-queue map, reservations    |
|                      |           |          |         |         | and releases                       |
+----------------------+-----------+----------+---------+---------+------------------------------------+
| Bank channel         | 4         | 10,000   | 13,792  | 2,342   | Write select and registers for     |
|                      |           |          |         |         | four banks, first level of the     |
|                      |           |          |         |         | drain mux                          |
+----------------------+-----------+----------+---------+---------+------------------------------------+
| Write arbiter        | 1         |          | 2,530   | 382     | Bank grants, broadcast registers   |
+----------------------+-----------+----------+---------+---------+------------------------------------+
| Drain and descriptor | 1         | 4,500    | 2,798   | 383     | Drain request pipeline, read mux   |
| path                 |           |          |         |         | chain, descriptor staging and      |
|                      |           |          |         |         | queue                              |
+----------------------+-----------+----------+---------+---------+------------------------------------+
| CE writer and CE     | 1         | 2,000    | 951     | 135     | CE assembly, write arbitration,    |
| FIFO control         |           |          |         |         | Gray pointers                      |
+----------------------+-----------+----------+---------+---------+------------------------------------+
| AHB slave and        | 1         | 3,500    | 1,301   | 189     | Register file, counters,           |
| registers            |           |          |         |         | interrupt, handshake into the core |
|                      |           |          |         |         | domain                             |
+----------------------+-----------+----------+---------+---------+------------------------------------+
| Clock gates, resets  |           | 1,000    | 107     | 17      | Root gate wrappers, reset          |
| and synchronizers    |           |          |         |         | synchronizers, relays and copies,  |
|                      |           |          |         |         | top level                          |
+----------------------+-----------+----------+---------+---------+------------------------------------+
| Total                |           | 50,000   | 124,705 | 17,019  |                                    |
+----------------------+-----------+----------+---------+---------+------------------------------------+

The allocator is the largest departure from the estimate, because eight
reservation ports each read every context, eight lookups read the 64-entry map
and each port computes its start line and new free count (run 01). Its lookup
holds 14,243 cells and the contexts, grant and release logic the other 26,367.

The register bridge holds the write flag, address and data of an access from
the edge before ``access_valid``. The allocator copies the flag, select and
data into flops of its own at every edge of its gated clock, as it does with
the queue decode, so that context and map writes start beside the contexts.
From the bridge's flops on their own clock branch, the start of a queue ran
through every context into the lookup's prefetch and missed setup by 200 ps
on the global routes (run 36). An assertion checks in every access that the
copies equal the bridge's outputs.

The flat netlist that the floorplan reads holds 121,678 cells, the 19 macros
among them, and 20,620 flops after the cleanup that follows flattening (run
39). Physical design adds tie cells, port, repair and hold buffers and the
clock tree. The counts after each stage of run 39, which ran at eight threads,
are given below without macros, taps, decap and fill cells.

=========================================  ==========  ==========
Stage                                      Cells       Run
=========================================  ==========  ==========
Synthesis, units before flattening         124,705     39
Synthesis, flat netlist                    121,659     39
Placement with repair                      141,188     39
Clock tree and capped hold repair          147,860     39
Global route with setup and hold repair    150,040     39
Detailed route and final database          150,040     40
=========================================  ==========  ==========

The global route stage adds 2,180 repair and hold buffers and cloned gates
to the clock tree stage's cells, and detailed routing adds none, so its
count is that of the final database. These counts are the planned size of
the frozen design. Nothing was added to pad it and no
function was removed to reach a size.

A queue context holds 76 flops (base, size, write and read pointers, free
count, lines to the end of the region, enable) and costs about 1,100 cells with
its share of the allocator's read ports (run 01). ``QUEUES`` is 24, the lowest
legal value of the range 24 to 48, and stays there because the first synthesis
gave 2.6 times the estimated cells. Each queue above 24 would add about 1,100
cells, and throughput does not depend on the count.

1.2 Field widths
----------------

The widths below follow from the 4096-line store and from a 16-bit L.

+--------------------------------+-------+------------------------------------------+
| Field                          | Bits  | Reason                                   |
+================================+=======+==========================================+
| Line number (start, pointers,  | 12    | 4096 lines, bank ``n[3:0]``, row         |
| base)                          |       | ``n[11:4]``                              |
+--------------------------------+-------+------------------------------------------+
| Line count (reservation,       | 13    | Offset 3 and L 65535 need ceil(65538 /   |
| ``size``, free count, lines to |       | 16) = 4097 lines                         |
| end)                           |       |                                          |
+--------------------------------+-------+------------------------------------------+
| SDU length L                   | 16    | 16-bit L field                           |
+--------------------------------+-------+------------------------------------------+
| Offset of the first byte in    | 2     | Lane byte position 0 to 3                |
| its line                       |       |                                          |
+--------------------------------+-------+------------------------------------------+
| Walker skip count              | 17    | Signed, an element of up to 65535 bytes, |
|                                |       | or -1 to -4 for a header that has not    |
|                                |       | completed                                |
+--------------------------------+-------+------------------------------------------+
| Channel                        | 6     | LCID 0 to 32, and eLCID 0 to 30 as 33 to |
|                                |       | 63                                       |
+--------------------------------+-------+------------------------------------------+
| Queue index                    | 6     | ``QUEUES`` at most 48                    |
+--------------------------------+-------+------------------------------------------+
| CE FIFO pointers               | 7     | 64 entries and a wrap bit                |
+--------------------------------+-------+------------------------------------------+

A 12-bit count would wrap 4097 to 1 and let the lane write over lines that were
never reserved. With 13 bits the reservation is compared whole against a
``size`` of at most 4096 and refused, as the interface datasheet, section 3.3,
requires.

2 Clocks and modes
==================

2.1 Clocks
----------

The block has two clocks, both entering as ports. No clock is generated,
divided or multiplexed inside the block, and the SDC uses the same clock names
in both modes.

==============  ==============  ==========  ============  =========  =========
Clock           ``func``        Period      ``shift``     Setup      Hold
                                                          uncert.    uncert.
==============  ==============  ==========  ============  =========  =========
``core_clk``    860.16 MHz      1162.57 ps  100 MHz       35 ps      8 ps
``fabric_clk``  307.2 MHz       3255.21 ps  100 MHz       98 ps      8 ps
==============  ==============  ==========  ============  =========  =========

The core clock is seven times the 122.88 MHz sample clock. The fabric clock is
asynchronous to it, and no phase relation between the two is assumed. The core
clock enters on the south edge
and runs north to a root buffer in the middle channel of the macro field, where
the root-level clock gates sit beside it (section 5). The fabric clock enters on
the north edge and serves only the north-west corner.

2.2 Modes
---------

The two modes are set by two test inputs.

=========  =============  ===========  ========================================
Mode       ``test_mode``  ``scan_en``  Use
=========  =============  ===========  ========================================
``func``   0              0            Operation and capture
``shift``  1              1            Scan shift at 100 MHz on both clocks
=========  =============  ===========  ========================================

``test_mode`` drives the SE pin of every clock gate, so every gate is open, and
it bypasses the reset synchronizers so that the reset inputs act directly.

3 Normal operation
==================

3.1 Subheader walk
------------------

The MAC PDU and its subheader formats are those of 3GPP TS 38.321, section
6.1.2, and the LCID values for the DL-SCH are those of section 6.2.1. The
interface datasheet, section 3.1, gives how the block classifies each value and
the length of each fixed-size CE.

The walker sees a window of eight bytes, the previous beat and the current one
(positions -4 to 3). A subheader is at most five bytes (R/F/LCID, two eLCID
bytes and a 16-bit L), so a subheader that starts in one beat is complete in the
window of the next beat at the latest. The candidate stage decodes a subheader
at each of the eight positions from the window alone. For each possible start
position it then follows the chain of successors through the beat, at most five
steps, and records that start's boundary mask and exit skip count. None of this
depends on walker state, so the stage may be split into two if timing needs it,
provided that another stage gives the cycle back (section 3.4).

The resolve stage is the only loop through the walker's own state. It selects
one of the eight precomputed results by the current skip count, or decrements a
skip count of four or more, and registers the new skip count. A header that is
not complete at the end of a beat leaves a negative skip count that points back
at it in the next beat.

3.2 Reservation and line layout
-------------------------------

An SDU's lines are reserved when its subheader resolves, because L is then
known. Each SDU starts a new line at the offset of its first byte's lane within
the beat (0 to 3), so the aligner is a lane demultiplexer and needs no byte
rotator. The reservation is ceil((offset + L) / 16) lines at the queue's write
pointer.

A lane can resolve two SDUs in one beat, so the allocator takes up to eight
reservations in one cycle, all possibly for one queue. They are ordered by lane
and then by position. Once one reservation of a queue is refused in a cycle,
every later one of that queue in the same cycle is refused too. The decisions
are therefore parallel compares of the free count against running sums that are
computed one cycle earlier, and not eight dependent subtracts. Each context
keeps its free count and its lines to the end of the region, so the update is a
select and a subtract. The rules seen at the ports are in the interface
datasheet, section 3.3.

3.3 Write path
--------------

The write arbiter sits beside the lanes in the west region, so a lane's request
and grant never cross the field. A lane's granted line is loaded into its
broadcast register and sent east over the field. Each bank channel selects the
line for each of its banks, registers it beside the macro pins and writes it in
the next cycle. The drain has priority on its bank. Its bank is known to the
arbiter one cycle ahead through the drain request pipeline, so drain reads have
a fixed latency. The lanes share the remaining banks round-robin, and a lane can
be granted in every cycle.

3.4 Descriptor latency
----------------------

The latency budget from the edge that accepts an SDU's last byte (edge 0) to
the transfer of its descriptor is 12 cycles without bank contention. The port
sends one descriptor per cycle, so a lone descriptor must be transferred by
edge 9 to leave room for the fourth of four descriptors that complete at once.
The table gives the planned stages. Cycle n ends with edge n, and the work of a
cycle is registered at that edge.

=====  ========================================================================
Cycle  Stage
=====  ========================================================================
1      Candidate decode of the ingest register
2      Chain resolve
3      Byte classify, LCID-to-queue lookup, running sums of the reservations
4      Line assembly complete, allocator compare and context update
5      Line FIFO head, bank request and grant, line into the broadcast register
6      Broadcast crosses the field, line registered in the bank channel
7      Bank write, descriptor staged
8      Descriptor into the output register by bypass, or into the queue
9      ``desc_valid`` of a lone descriptor, transferred at edge 9
10     Second of four simultaneous descriptors
11     Third of four
12     Fourth of four, the end of the budget
=====  ========================================================================

A lone descriptor has three cycles of margin, and the fourth of four has none,
so a unit that adds a stage must take one out elsewhere. When the queue is
empty a staged descriptor goes straight to the output register. The staging
buffer, a prefetch register and the output register together let one
descriptor leave in every cycle from cycle 9 on, and hide the queue's one-cycle
read. The queue interleaves even entries in one 128x64 macro and odd entries in
the other, which gives two writes and one read in each cycle.

``desc_ready`` drives the load enable of the output register and of the
prefetch register directly, without a pin register. A registered ready would
arrive a cycle late and send a descriptor twice, or lose one when RLC drops
ready. Section 10.2 gives the timing of this path.

3.5 Throughput and sustained rate
---------------------------------

Four lanes of four bytes take 16 bytes per cycle, which is 16 x 8 x 860.16 MHz =
110.1 Gb/s. This is a burst rate. Every SDU starts a new line and the drain
returns one line per cycle, so the rate that can be held without drops is set
by two limits, each averaged over the window that the free queue space can
cover:

* the lines written, the sum over SDUs of ceil((offset + L) / 16), at most one
  per cycle
* the descriptors, one for each SDU, at most one per cycle.

With SDUs of L bytes behind h-byte subheaders at 16 bytes per cycle, the four
lanes complete 16 / (L + h) SDUs per cycle, and write that number times the
mean of ceil((offset + L) / 16) lines per cycle. Above one line per cycle the
store fills at the excess, so S free lines absorb the burst for S / (lines per
cycle - 1) cycles. The table works the cases with the whole store free at the
start (S = 4096), queues sized in proportion to the traffic, and RLC draining
one line in every cycle. The 40- and 100-byte cases are those of the design
review, R4.

+---------+---------+---------+---------+---------+-----------+--------------------+
| L       | h       | Lines   | SDUs    | Lines   | Sustained | Burst absorbed     |
| (bytes) | (bytes) | per SDU | per     | per     | (Gb/s)    |                    |
|         |         |         | cycle   | cycle   |           |                    |
+=========+=========+=========+=========+=========+===========+====================+
| 1       | 2       | 1       | 5.33    | 5.33    | 20.6      | None, ``tready``   |
|         |         |         |         |         |           | falls, no drop     |
+---------+---------+---------+---------+---------+-----------+--------------------+
| 40      | 2       | 3       | 0.381   | 1.143   | 96.3      | 28,700 cycles      |
|         |         |         |         |         |           | (33.3 us)          |
+---------+---------+---------+---------+---------+-----------+--------------------+
| 100     | 2       | 7       | 0.157   | 1.098   | 100.3     | 41,800 cycles      |
|         |         |         |         |         |           | (48.6 us)          |
+---------+---------+---------+---------+---------+-----------+--------------------+
| 1500    | 3       | 94      | 0.0106  | 1.0007  | 110.0     | 6.2 million cycles |
|         |         |         |         |         |           | (7.2 ms)           |
+---------+---------+---------+---------+---------+-----------+--------------------+

Stored one-byte SDUs give each lane 1.33 lines per cycle, above the one line
per cycle that a lane can be granted, and up to four descriptors per cycle against one, so
``tready`` falls within a few cycles and the lanes settle at one SDU per cycle
in all. Nothing is lost, because every stage can hold (section 4.2). For larger
SDUs the line limit is reached first. Once a queue is full its SDUs are
dropped, never stalled, so a burst longer than the figure in the table loses
SDUs rather than slowing ingest.

The goal for ``FIGURE ingest_gbps`` is 110.0 Gb/s against the 110.1 Gb/s peak,
a margin of 0.09 %, which allows one missed lane beat in about 270 cycles. The
workload's measuring window must therefore be shorter than the burst that the
store absorbs for its mix, keep each lane below one line per cycle and the
descriptors below one per cycle, and contain only transport blocks that end on
a whole beat. A block that ends in a partial
beat loses up to three bytes, which is 0.3 % on 1,000-byte blocks.

3.6 Drain
---------

A drain request reads one line and returns it exactly 7 edges after the edge
that accepted it, as the interface datasheet, section 2.4, states. The planned
stages are shown below. A register may move between stages, but the total may
not change.

====  =========================================================================
Edge  Stage
====  =========================================================================
0     Request accepted into the pin register (east edge)
1     Request crosses to the west region, bank one-hot registered for the
      arbiter, release passed to the allocator
2     Arbitration gives the drain its bank, row into the broadcast register
3     Row registered in the bank channel
4     Bank read
5     Read data selected four to one in the channel and registered
6     Read data chained east, two-to-one mux in each channel, midway register
7     Output register on the east edge, ``drain_rsp_valid`` high after it
====  =========================================================================

A descriptor leaves only after its SDU's last line has been written, so a
request for that line issued in the cycle in which the descriptor is taken
reads the new data.

4 Special cases
===============

4.1 Descriptor port contention
------------------------------

A lane can complete two SDUs in one beat only if the second is one byte long,
because the SDU that ends first is followed by a subheader of at least two bytes
within the same four-byte beat. More than four descriptors can therefore become
ready in one cycle only with one-byte SDUs, and at most eight. This case is
contention for the descriptor port, not a pipeline delay. With n descriptors
ready in one cycle (n from 5 to 8) the last is transferred by edge 8 + n, edge
16 at the most. Bank contention adds one cycle for each lost arbitration and is
outside the 12-cycle bound.

4.2 Back-pressure
-----------------

``in<n>_tready`` falls when the lane's line FIFO, descriptor staging or CE
staging is nearly full. The threshold counts every entry that can still arrive
from beats already accepted. The ``tready`` flop falls one cycle after the
decision, and the two-entry skid register at the pin takes the beat that the
source sends in that cycle. Every stage from the ingest register to line
assembly can hold its contents while the stage after it is full. With
back-to-back one-byte SDUs five beats can be in the pipeline with six or seven
SDU ends when ``tready`` falls, which is more than the line FIFO alone could
take, so the holding stages are needed. The arbiter withholds the grant of a
line that completes an SDU while the lane's descriptor staging is short, so
descriptor back-pressure also reaches ``tready`` through the line FIFO.

4.3 Drops and errors
--------------------

A full queue, or an SDU larger than its queue, drops the SDU whole, counts it
and sets a sticky error, and never stalls ingest. The lines of a dropped or
unmapped SDU are assembled like any other and discarded at the head of the
line FIFO without a grant. When a dropped SDU's last line is at the head and
the next SDU is dropped too, that SDU's first line is discarded at the same
edge, so one-byte SDUs, at 1.33 lines per beat, are dropped at the full ingest
rate. The SDU queue of each lane holds eight requests, enough for that rate
over the allocator's latency. Every reservation ends in
exactly one descriptor, with the truncated status when the transport block ended
inside the SDU, so that RLC can release the lines. A release moves the read
pointer only when its line lies between the queue's read and write pointers.
Malformed blocks, counters and error bits are specified in the interface
datasheet, sections 3.2, 3.5 and 5.2.

4.4 Resets
----------

Each reset input is asserted asynchronously at a two-stage synchronizer
(DFFASRHQNx1, outside the scan chains) and released synchronously. Two more
flops without a reset follow the synchronizer, and only the second of them
drives the domain: every synchronous reset, every clock-gate enable and the
relay into the other domain. The synchronizer's own output changes at any time
after the input falls, and would otherwise reach the D inputs, the gate
latches and the handshake outputs inside their setup windows. The domain thus
enters reset two edges after the input falls and leaves it four edges after
the input rises (interface datasheet, section 6.1).

Every other flop has a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset. Control flops (valid bits, pointers, states,
counters) are reset and datapath flops are not. A domain's reset, and the
reset relayed from the other domain where it clears flops of this one, are
ORed into the enable of every clock gate above the flops that they clear, so
that a reset reaches flops behind a gate that was closed, including at
power-up and when the other domain is idle.

The handshake outputs (``in<n>_tready``, ``drain_req_ready``, ``desc_valid``,
``drain_rsp_valid``, ``ahb_hreadyout`` and ``irq``) are each the AND of their
flop and their domain's inverted reset. They then fall at the edge at which the
domain enters reset, not one edge later. This AND is the only gate allowed
between an output flop and its pin. Each lane and the east ports take an
identical copy of the core reset from a flop of their own, beside the last
pipeline flop, so that the masks stay off the reset tree of the whole domain.
The store path and the queue allocator take such a copy too. On the domain's
tree the allocator's context flops sat behind a chain of eleven repair
buffers, 255 ps short of setup on the global routes (run 36).

While the fabric domain is in reset ``ahb_hreadyout`` is low, so the bus waits
instead of completing a transfer that the slave cannot record. A data-phase
flag without a reset is loaded at every edge with ``ahb_hready`` high, also
during reset. If it is set when the reset ends, the slave ends that transfer
with a two-cycle ERROR, so no transfer completes as OKAY without being
performed. An access to a core-domain register while the core domain is in
reset, as seen through the reset relay, also gets ERROR.

After a core reset each lane discards beats until the source marks the first
beat of a transport block with ``tfirst``, because the decoder array is not
reset with the core domain and would otherwise present the rest of a block,
whose payload bytes the walker would take for subheaders.

Each side's reset is relayed to the other through a synchronizer. The table
below gives what a reset of one domain alone does inside the block. The effect
at the ports is in the interface datasheet, sections 6.2 and 6.3.

+---------+-----------------------+------------------------+-------------------------+
| Reset   | Core domain           | Fabric domain          | Crossings               |
+=========+=======================+========================+=========================+
| Core    | Contexts cleared and  | ``STATUS.CORE_RESET``  | CE FIFO flushed, both   |
| alone   | queues disabled,      | set, core-register     | pointers to 0. Request, |
|         | lanes cut off,        | accesses answered with | acknowledge and request |
|         | descriptor queue      | ERROR                  | detector cleared on     |
|         | emptied               |                        | both sides              |
+---------+-----------------------+------------------------+-------------------------+
| Fabric  | SDU traffic goes on.  | Registers and front    | As for a core reset.    |
| alone   | CEs are dropped and   | end cleared, ``irq``   | The core ignores        |
|         | counted at the CE     | low                    | requests until a new    |
|         | writer while the      |                        | one arrives after both  |
|         | write side is held    |                        | sides have left reset   |
+---------+-----------------------+------------------------+-------------------------+

The held address and data registers of the handshake have no reset, so a reset
on the other side cannot change data that is about to be captured. The core
side of the handshake is held from a core reset until the relay of that reset
has come back from the fabric side. A core reset of two cycles can end before
the relay has cleared the fabric side's request, which the core side would
otherwise take for a new one.

4.5 Clock-domain crossings
--------------------------

The crossings are listed below. Each has ``set_max_delay
-ignore_clock_latency`` of 1.16 ns (one core period) with ``set_false_path
-hold``, and no clock groups are used.

============================  ==========  ===================================
Signals                       Direction   Scheme
============================  ==========  ===================================
CE FIFO write pointer         core to     7-bit Gray code, two-flop
                              fabric      synchronizer
CE FIFO read pointer          fabric to   7-bit Gray code, two-flop
                              core        synchronizer
Register request              fabric to   Two-flop synchronizer, address and
                              core        write data held, qualified by it
Register acknowledge          core to     Two-flop synchronizer, read data
                              fabric      held, qualified by it
``ERRORS[4:0]``               core to     Two-flop synchronizer for each bit,
                              fabric      independent sticky levels
Reset relays                  both        Two-flop synchronizer
============================  ==========  ===================================

Skew between the bits of ``ERRORS`` is harmless because each bit is a separate
sticky flag.

5 Clock gating and idle power
=============================

The modem keeps the core clock running through DRX for slot timing, and the
idle limit counts the whole clock tree, so gating sits at the root. Twelve root
gates serve the units below and are placed beside the core root buffer, or
beside the fabric root for the fabric registers. Finer gates below them come
from register enables.

====================================  =======  ===============================
Root gate                             Count    Serves
====================================  =======  ===============================
Lane                                  4        Walker, aligner, line FIFO, CE
                                               staging
Allocator                             1        Queue contexts, core registers
Bank channel                          4        Write and read registers of four
                                               banks
Drain and descriptor path             1        Write arbiter, drain pipeline,
                                               descriptor staging and queue
CE writer                             1        CE writer, CE FIFO write side
Fabric registers                      1        Register file, CE FIFO read side
====================================  =======  ===============================

The drain and descriptor path gate serves the write arbiter on the west edge
of the bank field and the drain and descriptor units in the east region. Each
of these units gets a branch buffer beside the gate and a tree of its own. As
one tree over the whole field, its branch buffers stood between the south
banks, and the global routes of its long branches detoured to twice their
length (run 32).

Each unit has a wake flop on the free clock whose value is the next cycle's
enable of its root gate. The gate's clock pin sees the clock a full insertion
delay before the leaf flop that launches the enable, so the enable path is
limited to that flop and at most one gate. The reset term of every core gate
comes from a flop of its own (gate_rst), loaded from the reset pipeline like
the reset copies, so that no enable crosses the domain's reset tree. That
flop reaches every root gate, so it takes its clock from the root buffer and
stands beside it rather than at the end of a branch. Clocked with the leaf
flops, it missed setup into the lane gates by up to 135 ps on the global
routes (run 37). The allocator gate ORs six flops (three wake flops, gate_rst and the two relayed
reset terms) and so takes two gates.

Flops that must capture a transfer while their unit is idle stay on the free
clock, since a gate could not open in time. The gating check counted them on
the final database of run 40, as grouped below.

========================================  ======  =============================
Ungated flops                             Flops   Reason
========================================  ======  =============================
Ingest skid valid, ready and start        16      A beat can arrive in any
flops, 4 lanes                                    cycle
Drain request valid and ready             2       A request can arrive in any
                                                  cycle
AHB address-phase, response and           12      Decoded in the address phase,
interrupt flops                                   answer the transfer
AHB read data                             32      A zero-wait read loads it at
                                                  the end of the address phase
Request flags of the CE writer, write     14      Note a request from another
arbiter, core registers and register              unit or domain
bridges
Reset and crossing synchronizers          52      Outside scan and gating
Reset pipeline flops behind the reset     8       Carry the domain's reset
synchronizers                                     and load its copies
Reset copies and gate_rst                 8       Loaded from the reset
                                                  pipeline
Relayed-reset flag of the register        1       Holds the bridge from a core
bridge                                            reset until its relay returns
Wake flops                                17      Enables of the root gates
Total                                     162     0.79 % of 20,620 flops
========================================  ======  =============================

The skid registers' data flops sit behind gates, so only their valid, ready
and start flops stay free. Of the 20,620 flops of the final database, 20,458
(99.21 %) are behind clock gates, against the target of at least 90 %. In idle
only the tree from the pin to the root gates, the branches to these 162 flops
and leakage remain.
Idle power is 16.89 % of full-load standard-cell power at SS, the corner of
the targets (5.902 of 34.947 mW), over the limit of 15 %, and 8.44 % at the
typical corner (3.468 of 41.100 mW), both on the final database of run 40.
Leakage makes most of the idle power at SS (5.394 of 5.902 mW, 2.449 mW of it
in the macros).
Both figures are measured on the final netlist with the activity of the
workload run (section 11).

6 Scan
======

Every flop except the synchronizers is replaced with an SDFH scan flop by a
database script, because ``scan_replace`` crashes on ASAP7. Chains are stitched
by clock domain and never mix domains. The table gives the chains of the final
database of run 40, each of which shifted a pattern end to end in simulation.

+----------------------+----------------+------------------------------------------+
| Ports                | Clock          | Flops (run 40)                           |
+======================+================+==========================================+
| ``scan_in[14:0]``,   | ``core_clk``   | 20,399 in 15 chains of 1,359 or 1,360    |
| ``scan_out[14:0]``   |                |                                          |
+----------------------+----------------+------------------------------------------+
| ``scan_in[15]``,     | ``fabric_clk`` | 169                                      |
| ``scan_out[15]``     |                |                                          |
+----------------------+----------------+------------------------------------------+

The 20,568 scan flops leave out the 52 synchronizer flops of the final
database's 20,620.

The core chains are balanced to within 10 % of each other and hold at most
1,500 flops each. A chain of 1,500 flops shifts in 15 us at 100 MHz. Each chain
lies in one domain, so the two clocks need no phase relation in shift. The
shift constraints time the scan ports at 100 MHz.

7 Memories
==========

The macros are the kit's black-box views, instantiated only in three wrappers
(``sram_sp_256x128``, ``regfile_2p_128x64``, ``regfile_2c_64x64``). The project
writes a behavioural model with the LEF's pins for each, because the kit's
register-file models have other ports.

+------------------+----------------------+-------+--------------+--------------------+
| Use              | Macro                | Count | Size (um)    | Clocks             |
+==================+======================+=======+==============+====================+
| SDU line banks   | fakeram_256x128,     | 16    | 16.72 x 84.0 | ``core_clk``       |
|                  | single port          |       |              |                    |
+------------------+----------------------+-------+--------------+--------------------+
| Descriptor queue | fakeregfile_128x64,  | 2     | 8.36 x 33.6  | ``core_clk`` on    |
|                  | 1R1W                 |       |              | both ports         |
+------------------+----------------------+-------+--------------+--------------------+
| CE FIFO          | fakeregfile_64x64,   | 1     | 8.36 x 28.0  | Write              |
|                  | 1R1W                 |       |              | ``core_clk``, read |
|                  |                      |       |              | ``fabric_clk``     |
+------------------+----------------------+-------+--------------+--------------------+

The banks have no write mask, and every wmask bit of the register files is tied
high. The views give 218 ps clock to output and 50 ps setup and hold at the
typical corner only, so a 10 % derate applies to them at every corner. Macro
power for IR drop is 4 mW for each bank and 1.5 mW for each smaller macro, which
sign-off adds to the power that the views' Liberty gives for the workload. These
figures, and every figure derived from them here (macro timing, hold repair,
power and IR drop), are estimates.

8 Floorplan
===========

8.1 Size
--------

The die is a rectangle 1.6 times as wide as it is tall. Its outline was fixed
at RTL freeze for 53 % utilization of cells and macros over the core, from the
cell area after placement and hold repair rather than from synthesis.

The RTL was frozen at commit 10cd8b6. From then on an RTL change needs a
reason from a report, a review finding or a failing test. The outline at
freeze comes from the first whole pass (run 09), whose clock-tree stage left
the cell and macro areas below after placement and hold repair. The cells
include taps, the clock tree and the hold buffers. The hold repair of that
stage stopped at its cap of 1% of the instances, so the cell area is a lower
bound.

=============================================  =============
Item                                           Area (um2)
=============================================  =============
Standard cells, 151,359 instances              21,480
Macros                                         23,268
Core at 53 %                                   84,429
=============================================  =============

The floorplan script keeps a margin of 2.16 um on each side of the core. It
holds the core height to a multiple of 2.16 um, the common step of the
0.27 um rows and the 0.048 um M4 tracks, so that a bank flush with the north
edge keeps its pins on track, and the core width to a multiple of 0.432 um.
Solving (1.6 H - 4.32) (H - 4.32) = 84,429 um2 for the die height H and
rounding to these steps gives the outline below, which the script takes as
``CORE_SIZE`` in place of the estimate from the synthesized cell area (356.0 x
222.5 um in run 09).

==============  ============  ============  ============
Outline         Width (um)    Height (um)   Area (um2)
==============  ============  ============  ============
Die             373.248       233.280       87,071
Core            368.928       228.960       84,470
==============  ============  ============  ============

The die aspect is 1.600, and the core holds 848 rows of 0.27 um. The fixed
core is filled as measured below in run 39. The floorplan counts the
synthesized cells, each flop that scan will replace at the size of its scan
twin, and no taps. The later figures include the taps and leave out decap and
fill cells.

=============================================  ===========  ======
Stage                                          Utilization  Run
=============================================  ===========  ======
Floorplan, 18,182 um2 of cells                 49.07 %      39
Placement with repair                          53.09 %      39
Detailed route                                 54.69 %      40
=============================================  ===========  ======

The RTL has changed four times since freeze, each time for a report or a
failing test. The core gates take their reset term from the flop gate_rst
(section 5), because run 10's clock-tree report gave the core reset pipeline
into the allocator's root gate, through ten buffers of the domain's reset tree,
as the worst setup path. The allocator copies the register bridge's held access
(section 1.1) and takes its own copy of the core reset (section 4.4), both for
setup on the global routes of run 36. The fourth mends the drops, resets and
register reads described in sections 4.3 and 4.4 and in the interface
datasheet, section 5 (run 39).

8.2 Regions
-----------

The banks form a macro field between the west and east regions, two rows of
eight with the rows against the north and south core edges. Each bank column is
a mirrored pair (MY and R0) whose pins face a 16.416 um pin channel between
them. Column c (0 in the west to 3 in the east) holds banks 4c to 4c + 3, two
in each row, and its channel holds bank channel c. The back-to-back gaps
between columns are 4 um and carry a hard placement blockage in each bank row.
Every macro has a halo of 1.08 um in which no row is placed. The west and east
regions share the 157.504 um that the field leaves of the core width in the
ratio 60 to 35, the west one rounded down to the 0.432 um step.

The regions below were measured on the floorplan database of run 15, whose
floorplan script differs from the frozen one only in the technology LEF that it
reads. Positions are from the south-west corner of the die, and the core
starts at 2.16 um in both directions.

+----------------+-------------------+------------------------+-------------------------------+
| Region         | Width x height    | Position (um)          | Contents                      |
|                | (um)              |                        |                               |
+================+===================+========================+===============================+
| West region    | 99.360 x 228.960  | x 2.160 to 101.520     | Lanes, write arbiter, CE      |
|                |                   |                        | writer, CE FIFO and its       |
|                |                   |                        | macro, AHB slave, fabric      |
|                |                   |                        | register bridge               |
+----------------+-------------------+------------------------+-------------------------------+
| Macro field    | 211.424 x 228.960 | x 101.520 to 312.944   | Four columns of 2 x 16.72 +   |
|                |                   |                        | 16.416 um, three back gaps of |
|                |                   |                        | 4 um                          |
+----------------+-------------------+------------------------+-------------------------------+
| Bank rows      | 211.424 x 84.000, | y 2.160 to 86.160 and  | Eight banks each              |
|                | two               | 147.120 to 231.120     |                               |
+----------------+-------------------+------------------------+-------------------------------+
| Pin channels   | 16.416 x 84.000,  | x 118.240, 172.096,    | Bank channel registers, hold  |
|                | one in each row   | 225.952 and 279.808 at | buffers, first level of the   |
|                | of each column    | their west edges       | drain mux                     |
+----------------+-------------------+------------------------+-------------------------------+
| Back gaps      | 4.000 x 84.000,   | x 151.376, 205.232     | Hard blockage                 |
|                | six               | and 259.088 at their   |                               |
|                |                   | west edges             |                               |
+----------------+-------------------+------------------------+-------------------------------+
| Middle channel | 211.424 x 60.960  | x 101.520 to 312.944,  | Allocator with its lookup,    |
|                |                   | y 86.160 to 147.120    | clock root, root gates, drain |
|                |                   |                        | read chain                    |
+----------------+-------------------+------------------------+-------------------------------+
| East region    | 58.144 x 228.960  | x 312.944 to 371.088   | Descriptor queue macros,      |
|                |                   |                        | descriptor staging, last      |
|                |                   |                        | level of the drain mux,       |
|                |                   |                        | output registers              |
+----------------+-------------------+------------------------+-------------------------------+

The middle channel is what the two 84 um bank rows leave of the 228.96 um core
height. A pin channel's rows are at least 14.148 um long on whole sites between
the halos, so they keep their taps, as rows under 14 um are removed. The two
descriptor queue macros are stacked against the east core edge at x = 362.728
to 371.088 um, the even one from y = 140.304 um and the odd one above it to
207.504 um. The CE FIFO macro lies against the north core edge at x = 18.320 to
26.680 um, with a row of at least 14 um to its west. The core clock root buffer
stands in the middle channel under the central back gap (x = 207.6 um, y =
116.6 um), with the eleven core root gates beside it between x = 194.5 and
211.2 um (run 40).

The west units do not fit in the west region at the placement density. With
the placer's padding they come to 17,350 um2, 78 % of the region, so global
placement holds them in two guides (run 16). The west guide is the west region
less the CE FIFO macro and its halo, and takes the lanes, the CE writer and
FIFO, the AHB slave, the fabric register bridge and the write arbiter, 47 % of
its area with padding (run 37). The channel guide takes the whole allocator
and its reset copy. It starts at x = 100.44 um and is sized for 0.45 of its
area, but ends 16 um short of the field's east edge, at x = 296.9 um, so the
allocator fills 60 % of it (run 37). With the lookup in the west guide, the
buses between it and the contexts crossed the first bank column and
overflowed (run 17). Other cells are kept out of both guides during global
placement, and the bank channels settle in the pin channels of their columns
(run 37). The guides are removed before repair and legalization. After placement
the west region holds about 52 % of its rows in cells and the pin channels 18 %
to 66 % of theirs, while the east region and the east end of the middle
channel stay almost empty (run 16). The guide does not order the lanes, so
only their ports follow lanes 0 to 3 from north to south.

The sketch below shows the regions (not to scale). B marks a bank and ch a
pin channel.

::

             ahb_*, irq, fabric_clk, fabric_rst_n
            +------------------+------------------------------------+--------+
            | AHB, CE FIFO     | B ch B   B ch B   B ch B   B ch B  |        |
     in0_   | lanes,           |         north row, 84 um           | desc   |  desc_
     in1_   | CE writer,       +------------------------------------+ queue  |
            | write arbiter    | allocator    root, gates    drain  |        |
     in2_   |                  +------------------------------------+ drain  |  drain_
     in3_   |                  | B ch B   B ch B   B ch B   B ch B  | mux    |
            |                  |         south row, 84 um           |        |
            +------------------+------------------------------------+--------+
             core_clk, core_rst_n, test_mode, scan_en, scan_in, scan_out

8.3 Pins
--------

Each interface has one edge. Signal pins are on M4 on the west and east edges
and on M5 on the north and south edges. Each group is spread evenly over its
stretch of edge, and the counts and pitches below were measured on the
floorplan database of run 15.

=======  ===============================================  =====  ==============
Edge     Pins                                             Count  Mean pitch
=======  ===============================================  =====  ==============
West     ``in0_`` to ``in3_``, port 0 northmost, 52 for   208    1.10 um
         each lane over a quarter of the core height
East     ``desc_`` in the upper half                      66     1.74 um
East     ``drain_`` in the lower half                     150    0.76 um
North    ``ahb_``, ``irq``, ``fabric_clk``,               89     1.09 um over
         ``fabric_rst_n``, over the west region                  the west
                                                                 region
South    ``core_clk``, ``core_rst_n``, ``test_mode``      36
         and ``scan_en`` under the central back gap,
         32 scan ports along the rest of the edge
=======  ===============================================  =====  ==============

The densest group is the 150 drain pins in the lower half of the east edge, at
0.76 um, about 16 M4 tracks each. The supply pins are the M7 straps
(section 9).

8.4 Wiring over the field
-------------------------

M1 to M4 are blocked over the macros, so wiring that crosses a bank row shares
M5 to M7 with the power grid. The pin channels, the middle channel and the side
regions offer every signal layer. No layer is reserved for a bus. Signals are
routed on M2 to M7 (run 14). The clock tree's trunk nets are routed on M5 to
M7 with resistance-aware layer assignment, since on M4 to M7 they detoured
round the middle channel's congestion and the allocator's arrivals spread by
142 ps before repair, against 63 ps (run 37). Global routing
derates the capacity of M2 by 0.50, of M3 by 0.40, of M4 by 0.25 and of M5 to
M7 by 0.15, since the detailed router's markers lie mostly on M2 and M3 in
the middle channel (run 31). Lines reach a bank channel's registers in its
pin channel.

The figures below replace the planned budget. They are measured on the
global route of run 22 (commit 8de69fe), with a derate of 0.25 on every
layer, which ended with 2,579 of overflow
(0.025 % of the resource), within the stage's limit of 0.1 %, so that its
repairs ran. The router's own table gives usage per layer as demand over the
derated resource.

=====  =========  ===========  ===========  ===========
Layer  Direction  Resource     Usage        Overflow
=====  =========  ===========  ===========  ===========
M2     H          1,659,337    37.16 %      253
M3     V          2,253,517    39.74 %      49
M4     H          1,719,031    28.41 %      1,225
M5     V          1,927,702    26.56 %      64
M6     H          1,512,592    36.44 %      979
M7     V          1,421,472    12.35 %      9
Total             10,493,651   30.87 %      2,579
=====  =========  ===========  ===========  ===========

Usage by region is taken from the segments of the same route, run again on
run 22's tree database before repair. It is the wire length on each layer
within the region over the length of its tracks, with the macros' area taken
out on M2 to M4 and without the power grid's share or the router's derate.
The bank rows hold both the macros and their pin channels.

=====  ===========  ===========  ===========  ===========
Layer  West         Middle       Bank rows    East
                    channel                   region
=====  ===========  ===========  ===========  ===========
M2     22.5 %       43.4 %       15.4 %       2.8 %
M3     30.5 %       48.5 %       30.5 %       2.5 %
M4     14.8 %       57.2 %       18.1 %       1.2 %
M5     12.1 %       44.3 %       15.5 %       0.9 %
M6     5.7 %        44.1 %       34.2 %       4.4 %
M7     2.6 %        24.6 %       7.6 %        0.0 %
=====  ===========  ===========  ===========  ===========

The middle channel carries the most, with M4 at 57 % of its tracks before
the derate, and the bank rows' M6 carries the broadcast over the macros. Of
the 2,484 overflow that the congestion report places, 1,831 lie over the bank
rows, as short M6 runs over the macros of the first three columns, and 653
in the middle channel, most of them under the central back gap, where the
clock root and the root-level gates stand. The west and east regions have
none. Run 17, with the allocator's lookup in the west guide, had 80,961 of
overflow at the mouth of the channel and over the first bank column (run 21).

With the present derates, on run 30's tree database, overflow is 2,870
(0.029 %) and the usage by region is as follows (run 31, with the derates
of commit c57664a). The middle channel's M2 and M3 shed a third and a
fifth of their use to M5 to M7.

=====  ===========  ===========  ===========  ===========
Layer  West         Middle       Bank rows    East
                    channel                   region
=====  ===========  ===========  ===========  ===========
M2     17.6 %       29.0 %       11.6 %       2.5 %
M3     27.1 %       38.2 %       23.4 %       2.3 %
M4     20.8 %       59.1 %       22.0 %       1.7 %
M5     16.5 %       54.0 %       19.2 %       1.2 %
M6     6.9 %        54.0 %       40.3 %       4.3 %
M7     2.3 %        34.2 %       10.3 %       0.1 %
=====  ===========  ===========  ===========  ===========

9 Metal stack and power grid
============================

The trimmed technology LEF is made at build time by a script from the kit's
LEF. It removes layers M8, M9, V7, V8 and V9, and every via and via rule that
uses them (VIA78, VIA89, VIA9Pad, M8_M7, M9_M8, Pad_M9), and nothing else, so
the kit's DRC and LVS decks and layer map still apply. The Pad layer stays,
because it is neither M8, M9 nor one of their vias, and the block draws nothing
on it. The GDS must hold no shape on M8, M9, V7, V8 or V9.

The flow's databases read a copy of the trim without the Pad layer. With Pad
left directly above M7, the detailed router looks for a default via above an
M7 wire, finds none and stops (run 14). The copy differs from the trim by the
Pad layer alone, and the final DEF is still streamed to GDS with the delivered
trim.

The grid and the signal layers share M5 to M7 as listed below.

=========  ===========  ============================================  ========
Layer      Direction    Use                                           Tracks
                                                                      to grid
=========  ===========  ============================================  ========
M1, M2     V, H         Signals, follow-pin rails                     Rails
M3, M4     V, H         Signals, blocked over the macros
M5         V            Signals, 0.12 um straps in VDD and VSS pairs
                        at about 10.8 um pitch from the rails to
                        M6, and macro grid straps at 4.32 um pitch
                        over each macro reaching its M4 supply
                        stripes
M6         H            Signals, 0.288 um straps in VDD and VSS        7 %
                        pairs at about 10.8 um pitch
M7         V            Signals, 0.544 um straps in VDD and VSS        12 %
                        pairs at about 10.8 um pitch and one more
                        pair over the descriptor register files at
                        the east core edge, supply pins
=========  ===========  ============================================  ========

Vias between M6 and M7 use a cut pitch that meets the V6 spacing. The M7
straps are the block's supply pins along their whole length, and the top level
feeds the block through them.

The regular pitch puts no M7 strap over the two descriptor register files. The
extra pair (VSS at x = 367.488 um, VDD at x = 368.256 um, 0.544 um wide) lies
over the edges of their east M5 straps, so that their supply need not run west
along M6 to the last regular pair. This leaves 35 straps of each net, the last
pitch being 6.528 um.

The IR budget is 3 % of the supply on each rail (21 mV at the typical 0.70 V),
at the workload's power with the macro power of section 7. On the final
database of run 40, sign-off's power check gives 151.1 mW on the workload,
106.7 mW of it in the macros, and the static drop is 1.78 % (12.5 mV) on VDD
and 1.93 % (13.5 mV) on VSS, both in the north pin channel of column 0 (x =
120.0 um, y = 162.8 and 163.1 um), within the budget. The strap pitch stays at
10.8 um. The drop is an estimate while it rests on the macro power figures.

10 Timing budgets
=================

10.1 Core cycle
---------------

The timing targets are at SS, 0.63 V, 100 C, with hold also at FF, and 5 %
derates on cells and nets. The budget below counts the derate as 5 % of
the period, which is conservative.

=================================================  ==========
Item                                               ps
=================================================  ==========
Core period                                        1162.57
Setup uncertainty                                  -35
Derate, 5 % of the period                          -58
Left for clock to output, logic, wire and setup    about 1070
=================================================  ==========

The longest planned core paths are the line broadcast from a lane's broadcast
register to the easternmost bank channel (about 250 um with repeaters,
followed by a four-to-one select) and the allocator loop. The allocator loop
holds the free-count read, eight parallel compares, the choice of the last
accepted running sum and the subtract and write, about 0.95 ns before wire, so
it is timed at placement first. The walker loop is a select among eight
precomputed results into a 17-bit register. Placed timing at SS, with scan
flops, clock gates, derates and uncertainty in, must be within 5 % of the
period before work moves past placement.

After placement with the region guides (run 16) the allocator is the worst
class at -46.2 ps, ending in its lookup, and the walker candidates follow at
-2.2 ps. The line broadcast keeps 323.8 ps of slack across the 211 um field.

10.2 Ports
----------

Port budgets count from the mean clock arrival at the registers. Minimum delays
are 0 ps, and every port is driven by a BUFx2_ASAP7_75t_R and loaded with
5 fF. The time left inside the block at SS is shown below.

+------------------------+--------------+----------------+----------------+
| Ports                  | Budget in,   | Clock          | Left inside    |
|                        | out (ps)     |                |                |
+========================+==============+================+================+
| ``in<n>_``             | 465, 465     | ``core_clk``   | About 605 ps   |
+------------------------+--------------+----------------+----------------+
| ``desc_``, ``drain_``  | 580, 580     | ``core_clk``   | About 490 ps   |
+------------------------+--------------+----------------+----------------+
| ``ahb_``, ``irq``      | 1460, 1460   | ``fabric_clk`` | About 1530 ps  |
+------------------------+--------------+----------------+----------------+

Every output comes from a flop through at most a buffer, the reset AND of
section 4.4 aside, because 490 ps leaves no room for logic. Core inputs are
registered at the pin, with three exceptions that the handshakes need. The
ingest and drain request ports each have a two-entry skid register, so that
their ready flops may fall one cycle late. ``desc_ready`` drives the load
enables of the descriptor output and prefetch registers directly, which leaves
about 490 ps for an input buffer, the enable fan-out to about 130 flops and a
two-to-one select. On the fabric side the AHB address-phase signals are decoded
during the address phase and registered at its end, in about 1.5 ns, so that an
IDLE transfer gets a zero-wait OKAY and a read can insert wait states.

10.3 Hold and exceptions
------------------------

At FF the macros' 50 ps hold, derated by 10 % and with 8 ps uncertainty, needs
63 ps after the clock. A scan flop's clock to output at FF is about 35 to 45 ps,
so every macro input needs a hold buffer or two. This is 138 inputs on each of
16 banks (2,208) and about 240 on the three register files, placed in the pin
channels and beside the register files.

The reset inputs are asynchronous. Their paths, including the one through each
synchronizer's clear to the gated outputs, get ``set_max_delay
-ignore_clock_latency`` of 1.16 ns with ``set_false_path -hold``, because the
assertion has only to reach the ports within a cycle. Each mode sets the test
inputs by case analysis, and ``shift`` also holds ``core_rst_n`` and
``fabric_rst_n`` at 1. In test mode the resets bypass their synchronizers and
would clear the chains, so a reset edge is never part of a shift, and their
paths to the outputs (``fabric_rst_n`` to ``irq`` through the bypass) are not
shift paths. Apart from this case analysis, the crossings of section 4.5 are
the only other exceptions.

10.4 Threshold voltage
----------------------

SLVT cells stay under 35 % of all cells. Synthesis maps to RVT and LVT, and
only repair may use SLVT. Flops and clock cells are RVT.

11 Verification
===============

A reference model and a self-checking top-level testbench are written from the
interface datasheet by an engineer who does not write the RTL. The model is in
SystemVerilog, because the testbench cannot use DPI, and every output of the
block is checked against it. The testbench has twelve runs, together under
40 seconds on RTL, listed below.

================  ============================================================
Run               Drives and checks
================  ============================================================
``workload``      All four lanes at full rate with mixed SDU sizes, CEs and
                  padding while RLC drains. Prints ``FIGURE ingest_gbps`` over
                  a burst window that the store absorbs without a drop
                  (section 3.5), then holds a window at the sustained limit
                  with the drop counter at 0 and one drained line per cycle,
                  and ends with an idle window with the clock running for the
                  idle power figure
``latency``       Lone SDUs and four lanes ending SDUs at the same edge, with
                  no bank contention. Prints ``FIGURE desc_latency_cycles``,
                  the largest latency, at most 12. No other run prints it
``subheaders``    Every start position, eLCID, 8- and 16-bit L, headers that
                  straddle beats, every fixed-size CE, padding, and an SDU with
                  L = 0 at every byte position followed by an SDU of the same
                  queue, whose pointers are read back
``malformed``     Reserved LCIDs, blocks that end inside a subheader, an SDU
                  or a CE, L = 0xFFFF at offsets 0 and 3, a release out of
                  range
``queue_full``    Four lanes on one nearly full queue, an SDU larger than its
                  queue, every SDU stored once or counted once, every
                  queue's pointers and releases wrapped through its region,
                  and one- and two-byte SDUs that are unmapped or refused
                  on four lanes at 110.0 Gb/s or more
``ce_fifo``       CE FIFO full, back-to-back one-byte CEs, CE drop counting
                  and the interrupt, and ``CE_LEVEL`` read in every fabric
                  cycle across core resets
``contention``    Two lanes and the drain on the same banks, back-to-back
                  one-byte SDUs with a second lane on the same banks, more
                  than four descriptors ready at once (section 4.1)
``ahb``           Every register, back-to-back reads, IDLE with ``hsel``
                  high, wait states on core registers, unlisted addresses
                  read right after ``ID``. The protocol checker
                  and the check that handshake outputs change only at their
                  clock edge run in every run
``core_reset``    Core reset alone in mid-traffic, descriptors held across it,
                  core-register writes at several clock phases, an access in
                  the first cycle after the reset, a reset inside a block
                  on every lane, whose rest comes without ``tfirst`` and is
                  discarded, and resets shorter than a core period after and
                  during core-register writes
``fabric_reset``  Fabric reset alone with CEs in traffic and ``tready`` high,
                  core-register accesses in their wait states, transfers taken
                  into the reset by another slave's ``hready`` or presented
                  during it, an IDLE in reset, and transfers at the first
                  edges after the release, each read back
``drain``         One drain request per cycle, alone and with four lanes at
                  full rate, each accepted in its cycle and no SDU dropped.
                  ``desc_ready`` random with one-cycle pulses, and every
                  descriptor expected exactly once
``idle``          A drain request, an AHB write and an AHB read in the first
                  cycle after an idle window, a core reset after a full idle
                  window, and a reset of each domain while the other is idle
                  with the CE FIFO pointers away from zero
================  ============================================================

Assertions in the RTL flag any write to a full FIFO or staging buffer. The
block is signed off by the installed ``signoff`` command, configured for the
``demux`` level, which checks the testbench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing in both modes at the slow and fast
corners, the layout, the power grid, IR drop, DRC and LVS. The project's own
scripts add a scan shift simulation through every chain, a four-state
simulation (Icarus) in which no control output is unknown after reset, and the targets
that the command does not measure: the SLVT share, the idle power ratio, the
gated flop share, the removed layers and the floorplan and scan targets. The
design is signed off when one full run gives SIGNOFF PASS and these scripts
pass. Every run's figures are recorded in the runs table. This specification
quotes a measured figure only where it replaces a plan, with the run that
measured it.
