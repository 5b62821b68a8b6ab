.. ----------------------------------------------------------------------------
.. interface.rst    Ports, registers and behaviour at the boundary
.. ----------------------------------------------------------------------------

=====================================
Nemertean-DEMUX interface datasheet
=====================================

1 Overview
==========

Nemertean-DEMUX takes decoded transport blocks on four AXI4-Stream ingest
lanes, walks the MAC subheaders of each block, writes SDU bytes into
per-logical-channel queues in a 64 KB line store, hands an SDU descriptor to
RLC for each stored SDU, and passes MAC control elements (CEs) to a side FIFO
that the control processor reads over AHB-Lite. RLC reads stored lines over the
drain port and releases them when done.

Everything below is what is seen at the ports and registers, and is the
reference for the testbench. The block has one parameter, ``QUEUES``, the
number of queue contexts (legal 24 to 48, and 24 in this implementation).

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The block has two clock domains. Every port belongs to exactly one of them.

==================  =====  ======  ==========================================
Port                Dir    Width   Function
==================  =====  ======  ==========================================
``core_clk``        in     1       Core clock, 860.16 MHz
``core_rst_n``      in     1       Core-domain reset, active low
``fabric_clk``      in     1       Fabric clock, 307.2 MHz, asynchronous
``fabric_rst_n``    in     1       Fabric-domain reset, active low
``test_mode``       in     1       Forces every clock gate open and bypasses
                                   the reset synchronizers, 0 in operation
``scan_en``         in     1       Scan shift enable, 0 in operation
``scan_in``         in     16      Scan chain inputs, bit 15 is the fabric chain
``scan_out``        out    16      Scan chain outputs
==================  =====  ======  ==========================================

2.2 Ingest lanes
----------------

Lane ``n`` (0 to 3) has the ports below with the prefix ``in<n>_``. All are
timed by ``core_clk``.

=================  =====  ======  ============================================
Port               Dir    Width   Function
=================  =====  ======  ============================================
``in<n>_tdata``    in     32      Four bytes, byte 0 in bits 7:0 comes first
``in<n>_tkeep``    in     4       Byte enables, read on the last beat only
``in<n>_tlast``    in     1       Last beat of a transport block
``in<n>_tvalid``   in     1       Beat valid
``in<n>_tready``   out    1       Beat accepted when high with ``tvalid``
``in<n>_carrier``  in     4       Carrier index, read with the first beat
``in<n>_tbtag``    in     8       Transport-block tag, read with the first beat
``in<n>_tfirst``   in     1       First beat of a transport block
=================  =====  ======  ============================================

A transport block is the sequence of beats from a beat with ``tfirst`` up to and
including the next beat with ``tlast``. The source raises ``tfirst`` on the
first beat of every block and on no other beat, so a block's first beat is also
the beat after a beat with ``tlast``. A lane reads ``tfirst`` only after a core
reset (section 6.2): it then accepts and discards beats until one with
``tfirst``, which starts the first block it processes. Otherwise block
boundaries are taken from ``tlast`` alone.
On every beat without ``tlast`` all four bytes are valid and ``tkeep`` is not
read. On the last beat ``tkeep`` must be 4'b0000, 4'b0001, 4'b0011, 4'b0111 or
4'b1111, and gives the number of valid bytes of that beat. ``carrier`` and
``tbtag`` are sampled with the first beat of each transport block and apply to
the whole block.

2.3 Descriptor port
-------------------

==============  =====  ======  ===============================================
Port            Dir    Width   Function
==============  =====  ======  ===============================================
``desc_valid``  out    1       A descriptor is presented
``desc_ready``  in     1       RLC takes the descriptor when high with valid
``desc_data``   out    64      Descriptor, format in section 4.3
==============  =====  ======  ===============================================

A descriptor is transferred at a rising edge of ``core_clk`` at which
``desc_valid`` and ``desc_ready`` are both high. Once ``desc_valid`` is high it
stays high, and ``desc_data`` does not change, until the transfer. ``desc_ready`` may
change in any cycle and need not wait for ``desc_valid``.

2.4 Drain port
--------------

=======================  =====  ======  ======================================
Port                     Dir    Width   Function
=======================  =====  ======  ======================================
``drain_req_valid``      in     1       Line request valid
``drain_req_ready``      out    1       Request accepted when high with valid
``drain_req_line``       in     12      Line number, 0 to 4095
``drain_req_queue``      in     6       Queue of the release
``drain_req_release``    in     1       Release the queue up to this line
``drain_rsp_valid``      out    1       Read data valid
``drain_rsp_data``       out    128     The line, byte 0 in bits 7:0
=======================  =====  ======  ======================================

Every accepted request reads one line and returns it on ``drain_rsp_*``
exactly ``DRAIN_LATENCY`` = 7 rising edges after the edge that accepted it
(request accepted at edge ``k``, ``drain_rsp_valid`` high in the cycle after
edge ``k + 7``). Responses come in request order and have no back-pressure.
``drain_req_ready`` is high whenever the core domain is out of reset, so RLC
can issue one request in every cycle and receives one line in every cycle.

2.5 AHB-Lite slave and interrupt
--------------------------------

All are timed by ``fabric_clk``. The slave follows AMBA 3 AHB-Lite.

==================  =====  ======  ===========================================
Port                Dir    Width   Function
==================  =====  ======  ===========================================
``ahb_hsel``        in     1       Slave select
``ahb_haddr``       in     12      Byte address, bits 1:0 are ignored
``ahb_htrans``      in     2       IDLE, BUSY, NONSEQ or SEQ
``ahb_hwrite``      in     1       Write transfer
``ahb_hsize``       in     3       Not read, every transfer is a word
``ahb_hwdata``      in     32      Write data, in the data phase
``ahb_hready``      in     1       Bus ready, the previous transfer completes
``ahb_hreadyout``   out    1       Slave ready
``ahb_hresp``       out    1       0 OKAY, 1 ERROR
``ahb_hrdata``      out    32      Read data
``irq``             out    1       Interrupt, active high, level
==================  =====  ======  ===========================================

A transfer is started when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high at a rising edge. IDLE and BUSY transfers get a zero-wait OKAY
response. Fabric-domain registers (section 5.1) answer with zero wait states.
Core-domain registers (section 5.2) are reached through a request and
acknowledge handshake and answer after at most 10 wait states, a number that
depends on the clock phases. An ERROR response is two cycles long, the first
with ``ahb_hreadyout`` low, as AHB-Lite requires.
While the fabric domain is in reset ``ahb_hreadyout`` is low, so the bus waits
(section 6.3).

3 Transport block processing
============================

3.1 Subheaders
--------------

A transport block is a MAC PDU for the DL-SCH as given in 3GPP TS 38.321,
section 6.1.2: a sequence of subPDUs, each a subheader followed by an SDU, a
CE, or padding. The first byte of a subheader holds R (bit 7), F (bit 6) and
LCID (bits 5:0). The block classifies each subheader by its LCID, following
the DL-SCH values in 3GPP TS 38.321, section 6.2.1 (table 6.2.1-1):

=========  ==========================================  =====================
LCID       Element                                     Subheader, length
=========  ==========================================  =====================
0 to 32    SDU of logical channel LCID                 R/F/LCID/L
33         SDU, two-octet eLCID in bytes 1 and 2       R/F/LCID/eLCID/L
34         CE, one-octet eLCID in byte 1               R/F/LCID/eLCID/L
35 to 46   reserved, the block is malformed            none
47         recommended bit rate                        R/LCID, 2 bytes
48         SP ZP CSI-RS resource set                   R/LCID, 2 bytes
49         PUCCH spatial relation                      R/LCID, 3 bytes
50         SP SRS activation                           R/F/LCID/L
51         SP CSI reporting on PUCCH                   R/LCID, 2 bytes
52         TCI state indication for PDCCH              R/LCID, 2 bytes
53         TCI states for PDSCH                        R/F/LCID/L
54         aperiodic CSI trigger state subselection    R/F/LCID/L
55         SP CSI-RS and CSI-IM resource set           R/F/LCID/L
56         duplication activation                      R/LCID, 1 byte
57         SCell activation, four octets               R/LCID, 4 bytes
58         SCell activation, one octet                 R/LCID, 1 byte
59         long DRX command                            R/LCID, 0 bytes
60         DRX command                                 R/LCID, 0 bytes
61         timing advance command                      R/LCID, 1 byte
62         UE contention resolution identity           R/LCID, 6 bytes
63         padding                                     R/LCID, to the end
=========  ==========================================  =====================

In the R/F/LCID/L formats, F = 0 gives one L byte and F = 1 gives two L bytes
with the most significant byte first. The eLCID bytes come before L, the most
significant first. In the R/LCID format bit 6 is reserved and not read. The R
bit is never read. The block treats every one-octet eLCID (LCID 34) as a CE
with an L field.

3.2 Walking a transport block
-----------------------------

The first subheader starts at byte 0 of the transport block and each element
is followed directly by the next subheader. The walk ends at the end of the
block, and in three other cases:

* Padding (LCID 63) ends the walk without error. The padding subheader and the
  rest of the block are dropped.
* A reserved LCID (35 to 46) makes the block malformed. The rest of the block is
  dropped, and ``TB_ERRORS`` counts the block.
* A block that ends inside a subheader is malformed in the same way.

A block that ends inside an element truncates that element. A truncated SDU
still gets its descriptor with the truncated status, and a truncated CE still
ends in the CE FIFO with its truncated flag (section 4.4). ``TB_ERRORS`` counts
the block. A block is counted at most once.

3.3 SDUs and queues
-------------------

Each SDU belongs to a channel. LCID 0 to 32 is channel 0 to 32, and an SDU with
a two-octet eLCID ``e`` is channel ``33 + e`` when ``e`` is 0 to 30. The
channel selects an entry of ``LCID_MAP``, which gives the queue. An SDU is
dropped as unmapped, counted in ``SDU_UNMAPPED``, when its eLCID is above 30,
its map entry is disabled, the entry names a queue at or above ``QUEUES``, or
the queue is disabled. An SDU with L = 0 reserves nothing, makes no
descriptor and is counted nowhere, even when unmapped.

The line store holds 4096 lines of 16 bytes. Line ``n`` is row ``n[11:4]`` of
bank ``n[3:0]``. A queue owns the lines ``base``, ``base + 1``, and so on up to
``base + size - 1``, all modulo 4096, as a circular buffer with a write pointer
and a read pointer. After ``line``, the next line of the queue is ``base`` if
``line`` is the queue's last line, and otherwise ``line + 1`` modulo 4096.

Every SDU starts a new line. Its first byte lies in line byte ``offset``, where
``offset`` is the position of that byte within its ingest beat (0 to 3), and
byte ``i`` of the SDU lies in byte ``offset + i`` of the SDU's lines counted
from its start line. The SDU takes ``lines = ceil((offset + L) / 16)`` lines.
Bytes of its first and last line outside the SDU are written as zero. In a
truncated SDU the bytes after the end of the block in the last written line
are written as zero, and lines wholly after it are not written.

When the SDU's subheader has been walked, ``lines`` are reserved at the
queue's write pointer, which then moves on by ``lines``. The reservation is
refused, and the SDU dropped whole and counted in ``SDU_DROPPED``, when the
queue has fewer free lines than ``lines``, which includes an SDU larger than
its queue (L = 65535 at offset 3 needs 4097 lines). Reservations that meet on
one queue in one cycle are taken in lane order, then in byte order, and once
one of them is refused every later one on that queue in that cycle is refused
too. Which SDUs are refused when several lanes compete for the last space of a
queue therefore depends on their timing, and the testbench may only check that
every SDU is either stored with exactly one descriptor or counted once as
dropped.

3.4 Descriptors
---------------

Every reservation ends in exactly one descriptor, sent after the SDU's last
line has been written, or after the transport block ended inside the SDU. The
descriptor queue holds 256 descriptors. Descriptors of one lane leave in the
order of their SDUs in the lane's blocks. The order between descriptors of
different lanes is free, so two SDUs of one queue that arrive on two lanes can
leave in completion order rather than in reservation order. RLC restores
reservation order from the start lines when it needs it.

Latency: with ``desc_ready`` high, no other lane writing to the SDU's banks and
no drain reads, the descriptor of an SDU whose last byte was accepted at edge
``k`` is transferred at or before edge ``k + 12``. For a truncated SDU, ``k``
is the edge that accepts the block's last beat. The same holds for the last of
four SDUs on four lanes whose last bytes are accepted at the same edge. More
than four descriptors can complete in one cycle only with one-byte SDUs, and
each descriptor beyond four then adds one cycle.

3.5 Drain and release
---------------------

A drain request reads any line, whatever queue holds it. A line that was never
written returns stale data.

When ``drain_req_release`` is high, the request also releases the named queue
up to and including ``drain_req_line``. The release is accepted when the queue
is enabled and the line is one of its lines between the read pointer
(included) and the write pointer (excluded). The read pointer then moves to the
line after ``drain_req_line``, and those lines are free for reservations of
SDUs whose subheader is accepted 32 or more core cycles after the edge that
accepted the release. They may be free earlier. Any other release changes
nothing, is counted in ``RELEASE_ERRORS`` and sets ``ERRORS.RELEASE``. The line
is read and returned in both cases, as it was before the release.

RLC releases space only in the order of the queue, so after descriptors of one
queue leave out of order it releases a line only when all earlier lines of the
queue have been consumed.

3.6 Flow control and rates
--------------------------

Lanes whose lines meet on one bank in one cycle are granted that bank in
round-robin order, and a drain read of the bank takes it first. So each of
``n`` lanes that keep requesting one bank is granted at least once in every
``n`` cycles in which the drain does not read it.

Each lane accepts one beat in every cycle until its internal buffers are nearly
full, so four lanes take 16 bytes per cycle, 110.1 Gb/s at 860.16 MHz, while
the store absorbs the burst. ``in<n>_tready`` falls when the lane's line buffer,
descriptor staging or CE staging is nearly full, and it is never low for any
other reason outside reset. No data in flight is lost when it falls.

The sustained rate without drops is set by the drain, one line in every cycle,
and by the descriptor port, one descriptor in every cycle. The specification
derives both limits. The CE path takes about one CE in every two cycles over
the four lanes, dropped CEs included, so back-to-back CEs make ``in<n>_tready``
fall.

4 Control elements and formats
==============================

4.1 CE FIFO
-----------

Every CE, fixed or variable, is written to the CE FIFO, 64 entries of 64 bits,
as one header entry followed by data entries. The CE FIFO is read over AHB
(section 5.1). A CE is written whole or not at all. When its header reaches the
FIFO and the FIFO has fewer free entries than ``2 + ceil(length / 4)``, the CE
is dropped, counted in ``CE_DROPPED`` and flags ``ERRORS.CE_DROP``. CEs from the
four lanes do not interleave, so the entries of one CE are contiguous. The
order between CEs of different lanes is free, and the CEs of one lane keep
their order.

4.2 CE FIFO entries
-------------------

======  =========  ============================================================
Bits    Field      Header entry (``kind`` = 2'b10 or 2'b11)
======  =========  ============================================================
63:62   kind       2'b10 header followed by data, 2'b11 header of a CE of
                   length 0 with no data entry
61:58   reserved   0
57:56   lane       Ingest lane
55:48   tbtag      Transport-block tag
47:44   carrier    Carrier
43:41   reserved   0
40      elcid      1 for a one-octet eLCID CE (LCID 34)
39:32   code       LCID, or the eLCID when ``elcid`` is 1
31:16   reserved   0
15:0    length     Length in bytes, from L or from the fixed size
======  =========  ============================================================

======  =========  ============================================================
Bits    Field      Data entry (``kind`` = 2'b00 or 2'b01)
======  =========  ============================================================
63:62   kind       2'b00 data, 2'b01 last data entry of the CE
61      truncated  The block ended inside the CE (last entry only)
60:36   reserved   0
35:32   keep       Which of the four bytes belong to the CE
31:0    bytes      The ingest beat as received, byte 0 in bits 7:0
======  =========  ============================================================

One data entry is written for every ingest beat that holds CE bytes, so the CE
bytes of a beat stay at their positions and ``keep`` marks them. A CE that the
end of its block cuts short ends with a last data entry whose ``truncated`` bit
is 1. That entry belongs to the block's last beat, so its ``keep`` is 0 when
the last beat holds no byte of the CE, which happens when the block ends right
after the CE's subheader or its last beat has ``tkeep`` 4'b0000.

4.3 Descriptor
--------------

======  ==========  ==========================================================
Bits    Field       Function
======  ==========  ==========================================================
63:58   queue       Queue that holds the SDU
57      elcid       1 when the channel came from a two-octet eLCID
56:41   lcid        LCID (0 to 32), or the eLCID when ``elcid`` is 1
40:29   start       Start line
28:27   offset      Byte of the start line that holds the first SDU byte
26:11   length      L from the subheader, in bytes
10:7    carrier     Carrier of the transport block
6       truncated   The block ended inside the SDU, so only the bytes up to
                    the end of the block were written
5:0     reserved    0
======  ==========  ==========================================================

5 Registers
===========

Registers are 32 bits wide at word addresses. Unused bits read as 0 and
ignore writes. Addresses not listed read as 0, ignore writes and give OKAY,
but from 0x400 up they get ERROR while the core domain is in reset.

5.1 Fabric-domain registers
---------------------------

=======  ==============  ======  =============================================
Offset   Name            Access  Function
=======  ==============  ======  =============================================
0x000    ``ID``          RO      [31:16] 0x444D, [15:8] 0x01, [7:0] QUEUES
0x004    ``STATUS``      RO/W1C  [0] CORE_RESET, [1] CORE_READY,
                                 [2] CE_NOT_EMPTY
0x008    ``IRQ_STATUS``  RO      [0] CE_AVAILABLE, [5:1] ERRORS[4:0] as seen
                                 in the fabric domain, [6] CORE_RESET
0x00C    ``IRQ_ENABLE``  RW      [6:0] enables for ``IRQ_STATUS``, reset 0
0x010    ``CE_DATA_LO``  RO      Bits 31:0 of the FIFO's oldest entry
0x014    ``CE_DATA_HI``  RO      Bits 63:32 of the oldest entry, and the read
                                 removes the entry
0x018    ``CE_LEVEL``    RO      [6:0] entries in the CE FIFO
=======  ==============  ======  =============================================

``STATUS.CORE_RESET`` is set while the core domain is in reset and stays set
until software writes 1 to it with the core domain out of reset. It is set
after every reset of the core domain, so software reads it before it programs
the queues again. ``STATUS.CORE_READY`` is 1 while the core domain is out of
reset as seen in the fabric domain. ``CE_DATA_LO`` and ``CE_DATA_HI`` read 0
while the FIFO is empty, and reading ``CE_DATA_HI`` then removes nothing.
``CE_AVAILABLE`` is 1 while the FIFO holds an entry. ``irq`` is high while any
bit of ``IRQ_STATUS & IRQ_ENABLE`` is 1, within 12 fabric cycles of the event
that sets or clears that bit.

5.2 Core-domain registers
-------------------------

Queue ``q`` is 0 to ``QUEUES - 1`` and map entry ``c`` is 0 to 63. Entries for
queues at or above ``QUEUES`` read as 0 and ignore writes. Every field below
resets to 0.

==============  ===================  ======  =================================
Offset          Name                 Access  Function
==============  ===================  ======  =================================
0x400 + 4q      ``Q_BASE[q]``        RW      [11:0] first line of the queue
0x500 + 4q      ``Q_SIZE[q]``        RW      [12:0] lines, 0 to 4096
0x600 + 4q      ``Q_CTRL[q]``        RW      [0] ENABLE
0x700 + 4q      ``Q_PTR[q]``         RO      [11:0] write pointer,
                                             [27:16] read pointer
0x800 + 4q      ``Q_FREE[q]``        RO      [12:0] free lines
0x900 + 4c      ``LCID_MAP[c]``      RW      [5:0] queue, [8] ENABLE
0xA00           ``SDU_DROPPED``      RC      [15:0] SDUs refused for space
0xA04           ``SDU_UNMAPPED``     RC      [15:0] SDUs with no queue
0xA08           ``TB_ERRORS``        RC      [15:0] malformed or truncated
                                             transport blocks
0xA0C           ``RELEASE_ERRORS``   RC      [15:0] releases refused
0xA10           ``CE_DROPPED``       RC      [15:0] CEs dropped
0xA14           ``DESC_SENT``        RC      [15:0] descriptors sent
0xA20           ``ERRORS``           W1C     [0] SDU_DROP, [1] UNMAPPED,
                                             [2] TB_ERROR, [3] RELEASE,
                                             [4] CE_DROP
==============  ===================  ======  =================================

Counters saturate at 0xFFFF and are cleared by any write (access RC means read,
write to clear). A clear and an event in the same cycle leave the counter at 0.
Each ``ERRORS`` bit is set with the count of its counter and stays set until
written with 1. A write of 1 and a new event in the same cycle leave the bit
set.

Writing ``Q_CTRL.ENABLE`` from 0 to 1 sets the write and read pointers to
``base`` and the free count to ``size``. ``Q_BASE`` and ``Q_SIZE`` writes are
ignored while the queue is enabled. Disabling a queue drops its new SDUs as
unmapped. SDUs already reserved on it complete and send their descriptors, and
releases to it are refused. While a queue is disabled after use, ``Q_PTR`` and
``Q_FREE`` have no meaning. Reads of ``Q_PTR`` and ``Q_FREE`` return a value
from a cycle between the request and the response, so during traffic the two
may come from different cycles. A register write and a reservation or release
in the same cycle on the same queue do not interfere, since the writes that
change pointers are ignored while the queue is enabled.

A write to an ``LCID_MAP`` entry or to ``Q_CTRL`` applies to every SDU whose
subheader is accepted after the write's OKAY. An SDU accepted earlier may see
the old or the new value.

6 Resets
========

6.1 Reset of both domains
-------------------------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its domain. After both resets every register has its reset
value, every queue and every ``LCID_MAP`` entry is disabled, the CE FIFO and
the descriptor queue are empty and ``STATUS.CORE_RESET`` is 1. The line store
is not cleared.

A domain's logic is held in reset by a synchronized copy of its reset input,
which both asserts and releases at a clock edge. Edges below are rising edges
of the domain's own clock.

================  ==========================================================
Event             Edges, counted from the change of the reset input
================  ==========================================================
Assertion         Edge 1 is the first edge after the input falls. The logic
                  is in reset from edge 2. Every handshake output is
                  inactive after edge 2: ``in<n>_tready``,
                  ``drain_req_ready``, ``desc_valid``, ``drain_rsp_valid``,
                  ``ahb_hreadyout`` and ``irq`` are low. Transfers that
                  complete at edges 1 and 2 may be lost.
Release           Edge 1 is the first edge at which the input is sampled
                  high. The logic leaves reset at edge 4, and every flop
                  holds its reset value until edge 5. No ingest or drain
                  port accepts a transfer before edge 6, and the ingest and
                  drain request ports accept one at edge 6. Section 6.3
                  gives the AHB transfers around a release.
================  ==========================================================

A reset input may be asserted for any time, however short, and between its
edges the domain stays in reset. The clocks must run while a reset is
asserted and released.

6.2 Core reset alone
--------------------

A core reset alone clears everything in the core domain, in the same way as
6.1: every queue, map entry, counter and ``ERRORS`` bit, the lanes and the
descriptor queue. Transport blocks in progress are cut off without
descriptors. The decoder array is not reset with the core domain and goes on
with the block it was sending, so after the reset each lane accepts and
discards beats until one with ``tfirst`` (section 2.2). No byte of an
interrupted block is taken for a subheader. The CE FIFO is flushed, and CE
FIFO entries read from the fall of ``core_rst_n`` until ``STATUS.CORE_READY``
reads 1 again must be discarded.
``STATUS.CORE_RESET`` is set, and ``STATUS.CORE_READY`` is 0 until the core
domain is out of reset. An AHB access to a core register that is in progress
when the core domain enters reset, or that starts while it is in reset, gets an
ERROR response. After the reset RLC discards the descriptors it holds and
releases none of their lines.

6.3 Fabric reset alone
----------------------

A fabric reset alone clears the fabric registers and the CE FIFO, and sets
``STATUS.CORE_RESET`` as every fabric reset does. SDU traffic goes on. While
the CE FIFO's write side is held by the fabric reset, each CE is dropped and
counted in ``CE_DROPPED``, and CEs are written again once both sides are out of
reset. A CE whose subheader is accepted up to 40 core cycles after edge 7 of
the release may still be dropped and counted. The core domain ignores register
requests from the entry of the fabric reset until a new request arrives after
both domains have left it.

From edge 2 of the assertion to edge 5 of the release (section 6.1)
``ahb_hreadyout`` is low, and a transfer presented to the slave waits. From
edge 3 of the assertion to edge 5 of the release ``ahb_hresp`` is low. A
transfer whose data phase is in progress at any time while the domain is in
reset is ended after the release with an ERROR response, with ``ahb_hresp``
high and ``ahb_hreadyout`` low in the cycle after edge 5, and both high in the
cycle after edge 6. This includes a transfer whose address phase was taken at
edge 1 or 2, while a core-register access was waiting, and one whose address
phase was taken during the reset, up to edge 4 of the release, because another
slave drove ``ahb_hready``. These transfers are not performed, except that a
core-register write that was waiting when the reset asserted may already have
been performed, and the register then holds the new value after the ERROR. A
transfer whose address phase is taken at edge 5 or later is performed. An IDLE
or BUSY transfer waits during the reset and then gets OKAY at edge 6 of the
release.

The slave records whether a data phase is in progress at every edge with
``ahb_hready`` high, also during reset, and that record has no reset of its
own. At power-up ``ahb_hready`` must therefore be high at one edge or more
while ``fabric_rst_n`` is low, which a bus in reset provides.

Either reset reaches every flop that it clears even when the clock gate above
that flop is closed, also when it comes from the other domain through the reset
relay. A reset of one domain while the other is idle therefore clears both
CE FIFO pointers and the register handshake, as in mid-traffic.
