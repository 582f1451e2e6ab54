=================
Mammatus-DDP plan
=================

Mammatus-DDP places received TCP payload straight into host pages. Two 400GbE
parsers hand it header-split segment descriptors. For each segment the block
finds the flow, offsets the sequence number into the flow's 32 KB receive
window, maps the window offset through the flow's page table to host
addresses, and issues one placement command for each 4 KB page that the
segment touches. It keeps a list of the received intervals of every flow,
joins them as segments arrive, and releases completions in sequence order. The
block is built in ASAP7 at 1.2 GHz as a top level with five hardened
partitions. What is seen at its ports and registers is specified in the
Mammatus-DDP interface document.

Levels
======

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 10 14 16

   * - Level
     - Instances
     - Contents
     - Cells, planned
     - Cells, first synthesis
     - SRAMs
   * - ``ddp_slice``
     - ``u_slice0`` to ``u_slice3``
     - 128 resident flows, window offset, page mapping and split, interval
       merge, context load and evict
     - 21,000
     - 16,181 at ``HOLES`` 4, 17,561 at ``HOLES`` 5
     - 4 x ``fakeram_256x64`` (page table), 4 x ``fakeram7_128x64``
       (3 interval list, 1 context)
   * - ``ddp_cmpl``
     - ``u_cmpl``
     - command arbitration onto ``dma_``, completion hold, coalescing and
       release
     - 18,500
     - 31,787
     - 4 x ``fakeram_256x64`` (completion queues)
   * - ``ddp_top``
     - top
     - descriptor and context ports, holding registers, transport registers,
       context hub, APB3 bridge and registers, reset synchronizers
     - 14,000
     - 7,818, then 8,311 after the arbiter and reset fixes
     - none

The four slices are one hardened block placed four times. The design was
planned at about 117,000 cells and 36 SRAMs. The number of intervals kept per
flow is the parameter ``HOLES`` of ``ddp_slice``, which the RTL accepts from 3
to 5. It was set after the first synthesis to the value that brings the design
nearest to 117,000 cells. At ``HOLES`` 4 the design came to about 104,300
cells, and ``HOLES`` 5 adds about 1,250 cells to each slice, which gives about
109,000. ``HOLES`` is therefore 5. Synthesized at 5, with the top's later
fixes, the design holds 4 x 17,561 + 31,787 + 8,311 = 110,342 cells.

The slices came out below their estimate and the top well below it. The
completion partition came out at 31,787 cells against 18,500, because its
open-record tables (128 flows of a 9-bit slot and an open bit, for each of
the four queues, with their read multiplexers) take about 17,000 cells. Its
outline grows to keep 53% utilization (see Partition sizes).

Bits 8:7 of a flow handle give the slice and bits 6:0 the flow index in the
slice. Shared wrappers hold every SRAM (``ddp_sram_256x64``,
``ddp_sram_128x64``), clock gate (``ddp_clock_gate``), synchronizer
(``ddp_sync``) and reset synchronizer (``ddp_reset_sync``), and the SEC-DED
encoder and decoder (``ddp_secded_enc``, ``ddp_secded_dec``).

Partition buses
---------------

Every partition port is registered next to its pin, with outputs from flops
and inputs into flops, except ``clk``, ``rst_n``, scan and static inputs and
the ready that a sender receives. The buses between levels (``req_``,
``cmd_``, ``rsp_``) follow the valid and ready rule of the top's ports. The
receiver drives ready from a flop, so it decides one cycle ahead and keeps
one spare place for a word that may be accepted in that cycle. The sender
loads or holds its output register directly from the ready it receives,
because the rule needs each transfer to be known in its own cycle. A
transport register on ``cmd_``, which runs at full rate, is a two-entry skid
buffer so that its own ready is a flop. On ``req_`` and ``rsp_``, which carry
at most one word every two cycles, it is a single entry that takes a word
only when it is empty. The single-cycle pulses (``exc_valid``, ``ecc_fix``,
``ecc_err``, ``evt_valid``, ``inj_arm``) have no ready.

``dma_ready`` and ``cpl_ready`` load the ``dma_`` and ``cpl_`` port registers
in ``u_cmpl`` in the same way. Each of these registers has a skid entry, so the
late ready only selects the next state of the register and of its skid entry.
The 388 ps that remain after the 420 ps external delay and the uncertainty are
enough for the enable of one register bank.

.. list-table:: ``ddp_slice`` ports
   :header-rows: 1
   :widths: 36 14 14 36

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, core reset from the top (synchronized again inside)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains (``scan_out`` tied 0 in RTL, stitched by the flow)
   * - ``req_valid``, ``req_ready``, ``req_data``
     - in, out, in
     - 1, 1, 128
     - segments and context words from the top
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - out, in, out
     - 1, 1, 128
     - command bus to ``u_cmpl``
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_data``
     - out, in, out
     - 1, 1, 64
     - context responses to the top
   * - ``exc_valid``, ``exc_code``
     - out
     - 1, 3
     - one pulse per exception
   * - ``ecc_fix``
     - out
     - 1
     - one pulse in each cycle with a corrected word
   * - ``inj_arm``, ``inj_group``, ``inj_double``
     - in
     - 1, 2, 1
     - error injection (``inj_arm`` is a pulse)

``req_data`` carries the context request words of the interface unchanged.
Type 2'b00 marks a segment, with the descriptor fields in bits 86:0 and bits
125:87 zero. ``rsp_data`` has the sequence number in bits 31:0, the flow index
in 38:32, the status in 41:40 and the op in 63:62, with the meanings of the
context response.

.. list-table:: ``cmd_data``, type in bits 127:126, unused bits 0
   :header-rows: 1
   :widths: 10 20 70

   * - Type
     - Word
     - Fields
   * - 2'b00
     - placement command
     - [63:0] host address, [95:64] packet-buffer address, [108:96] length,
       [115:109] flow index
   * - 2'b01
     - completion update
     - [31:0] new in-order sequence number, [38:32] flow index
   * - 2'b10
     - exception record
     - [31:0] segment sequence number, [63:32] packet-buffer address,
       [77:64] length, [84:78] flow index, [87:85] exception code
   * - 2'b11
     - evict marker
     - [38:32] flow index

.. list-table:: ``ddp_cmpl`` ports
   :header-rows: 1
   :widths: 40 14 14 32

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1
     - as in the slice
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains
   * - ``cmd0_valid`` to ``cmd3_valid``, ``cmd0_data`` to ``cmd3_data``
     - in
     - 1, 128
     - command buses of the four slices
   * - ``cmd0_ready`` to ``cmd3_ready``
     - out
     - 1
     - room in each input FIFO
   * - ``dma_valid``, ``dma_ready``, ``dma_data``
     - out, in, out
     - 1, 1, 128
     - the top's ``dma_`` pins
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 64
     - the top's ``cpl_`` pins
   * - ``evt_valid``, ``evt_handle``
     - out
     - 1, 9
     - pulse when an evict marker has passed
   * - ``ecc_fix``, ``ecc_err``
     - out
     - 1, 1
     - one pulse in each cycle with a corrected or a lost queue word
   * - ``inj_arm``, ``inj_slice``, ``inj_double``
     - in
     - 1, 2, 1
     - error injection into one completion queue

Port budgets
------------

A path that crosses a partition port is shared between the partition and the
top. It has 808 ps, which is the 833 ps period less the 25 ps of setup
uncertainty, counted from the mean clock arrival at the port registers. The
partition keeps its own share of that time, from its clock to its pin or from
its pin to the capturing register, setup included. The port delay in the
partition's constraints is 808 ps less that share, and the top has the rest
for its own registers, logic and wires. Where a path runs from one partition
to another, the two shares and the top wire between them must together fit in
808 ps.

Each share follows the logic behind the pin. Outputs from port registers keep
150 ps, which covers the register, the wire to the pin and the port register
skew. Data that goes straight into a port register keeps 200 ps: 150 ps for
the port buffer, the wire, setup and skew, and 50 ps for the hold buffers
that a port register clocked after the mean needs at the fast corner. Such
data comes from a register of the top or of another partition, so its
minimum input delay is 20 ps, the fastest clock to output of a scan flop at
the fast corner (22.9 ps) less the 5% early derate. Hold at the partition's
pins is then the top's to close against the partition's views, and flat
timing checks it.
Valids that pass a gate or two, and readies whose flop also drives the
partition's own logic, keep 250 ps. The slice's ``cmd_ready`` steps its
command buffer through about seven gates in the same cycle and keeps 350 ps.
The ``evt_`` outputs of ``u_cmpl`` keep 200 ps, and its ``dma_`` and ``cpl_``
ports keep what the south pins and the wire to them leave.
The top's side is estimated from the figures below and the distances of the
floorplan.

.. list-table:: Figures for the top's side (SS, 5% OCV)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Flop clock to output
     - 60 ps
   * - One gate level, with its share of buffering
     - 40 ps
   * - Flop setup
     - 30 ps
   * - Clock-gate enable setup
     - 40 ps
   * - Repeated wire
     - 0.7 ps/um
   * - Hub region to the pins of ``u_slice0`` and ``u_slice1`` (200 um)
     - 140 ps
   * - Command pins of ``u_slice0`` to the west pins of ``u_cmpl`` (140 um)
     - 100 ps
   * - A transport register of ``u_slice2`` or ``u_slice3`` to the slice's
       pins (260 um)
     - 182 ps
   * - Registers beside the context hub to the farthest slice (450 um)
     - 315 ps
   * - West pins of ``u_cmpl`` to the context hub and registers (150 um)
     - 105 ps
   * - South edge of ``u_cmpl`` to the south pins, with pin buffers
     - 100 ps

.. list-table:: ``ddp_slice`` port budgets (ps)
   :header-rows: 1
   :widths: 16 18 8 8 36 8 6

   * - Group
     - Partition side
     - Share
     - Delay
     - Top side, worst case
     - Top needs
     - Margin
   * - ``req_data``
     - S0 register
     - 200
     - 608
     - arbiter flop, grant (5 gates), fan-out (2), select (1), hub wire
     - 520
     - 88
   * - ``req_valid``
     - two gates to ``s0_valid`` and ``req_ready``
     - 250
     - 558
     - arbiter flop, 7 gates, hub wire
     - 480
     - 78
   * - ``req_ready``
     - flop that also drives S0
     - 250
     - 558
     - hub wire, arbiter and ingress port (7 gates) to the ready and
       overflow flops
     - 450
     - 108
   * - ``cmd_valid``, ``cmd_data``
     - output register
     - 150
     - 658
     - wire to ``u_cmpl`` and its ``cmd*_valid`` share (250)
     - 350
     - 308
   * - ``cmd_ready``
     - send and command buffer, about 7 gates
     - 350
     - 458
     - ``cmd*_ready`` share of ``u_cmpl`` (250) and wire
     - 350
     - 108
   * - ``rsp_valid``, ``rsp_data``
     - response register
     - 150
     - 658
     - hub wire, response take and done (6 gates) to the hub flops
     - 410
     - 248
   * - ``rsp_ready``
     - two gates to ``rsp_valid``
     - 250
     - 558
     - hub flops, two gates and hub wire
     - 280
     - 278
   * - ``exc_valid``, ``exc_code``, ``ecc_fix``
     - flops
     - 150
     - 658
     - wire to the registers, setup
     - 275
     - 383
   * - ``inj_arm``, ``inj_group``, ``inj_double``
     - flops
     - 200
     - 608
     - register flop and wire
     - 305
     - 303
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - reset bypass, scan enable tree
     - 508
     - 300
     - reset synchronizer flop and wire
     - 300
     - 0

.. list-table:: ``ddp_cmpl`` port budgets (ps)
   :header-rows: 1
   :widths: 16 18 8 8 36 8 6

   * - Group
     - Partition side
     - Share
     - Delay
     - Top side, worst case
     - Top needs
     - Margin
   * - ``cmd*_data``
     - input register
     - 200
     - 608
     - ``cmd_data`` share of the slice (150) and wire
     - 250
     - 358
   * - ``cmd*_valid``
     - clock-gate enable of the input register
     - 250
     - 558
     - ``cmd_valid`` share of the slice (150) and wire
     - 250
     - 308
   * - ``cmd*_ready``
     - flop that also drives the FIFO
     - 250
     - 558
     - wire and the slice's ``cmd_ready`` share (350)
     - 450
     - 108
   * - ``dma_*``, ``cpl_*``
     - port register and its ready select
     - 288
     - 520
     - wire and pin buffers to the south pins, then their 420 ps
     - 520
     - 0
   * - ``evt_valid``, ``evt_handle``
     - flops
     - 200
     - 608
     - wire to the context hub, handle compare and done (6 gates), setup
     - 375
     - 233
   * - ``ecc_fix``, ``ecc_err``
     - flops
     - 150
     - 658
     - wire to the registers, setup
     - 135
     - 523
   * - ``inj_arm``, ``inj_slice``, ``inj_double``
     - flops
     - 200
     - 608
     - register flop and wire
     - 165
     - 443
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - reset bypass, scan enable tree
     - 508
     - 300
     - reset synchronizer flop and wire
     - 300
     - 0

``u_slice2`` and ``u_slice3`` meet a transport register of the top on each of
``req_``, ``cmd_`` and ``rsp_``, so each side of their paths is a path between
a partition and the top, and the tables hold their worst case. The paths
between ``u_slice0`` or ``u_slice1`` and ``u_cmpl`` run without a top register
and are checked below.

.. list-table:: Paths between partitions (ps)
   :header-rows: 1
   :widths: 40 14 12 14 10 10

   * - Path
     - Sender share
     - Top wire
     - Receiver share
     - Sum
     - Margin
   * - ``cmd_valid``, ``cmd_data`` of ``u_slice0`` into ``u_cmpl``
     - 150
     - 100
     - 250
     - 500
     - 308
   * - ``cmd0_ready`` of ``u_cmpl`` into ``u_slice0``
     - 250
     - 100
     - 350
     - 700
     - 108
   * - ``cmd1_ready`` of ``u_cmpl`` into ``u_slice1``, across one channel
     - 250
     - 35
     - 350
     - 635
     - 173

The reset and test ports have no port register. In the flow, where
``scan_en`` and ``test_mode`` are free, they reach every register through the
reset bypass and the scan enable tree, so the partition keeps 508 ps for those
trees. ``scan_en`` and ``test_mode`` are constant in both modes at sign-off,
and the scan ports count only in shift mode, where the budget is far from
binding. The top's synchronized ``rst_n`` must reach every partition within
300 ps, which is 340 um of repeated wire after the synchronizer's last flop.
Place that flop near the inner corner, about 305 um from the farthest pin of
``u_slice3``, or give the far partitions their own copy of it.

The ``dma_`` and ``cpl_`` ports of ``u_cmpl`` take the 420 ps of the south
pins and 100 ps for the top's wire and pin buffers below ``u_cmpl``, so that
path has no margin left. If you move a partition, a transport register or the
context hub away from these distances, check the top's column again. The
``cmd_ready`` rows are the tightest, and a shorter path behind that pin in the
slice is the way to widen them.

Slice
=====

Pipeline
--------

Every SRAM is single-port, and every segment reads and rewrites its flow's
interval list. The slice therefore works on a two-cycle slot. The interval
SRAMs are read in slot cycle 0 and written in slot cycle 1, so a slice takes
one segment every two cycles, which is also the rate of one port. A segment or
evict leaves S0 in slot cycle 1, so that S1 falls on a read cycle. In the
table an SRAM read is placed in the stage that presents its address, and the
word arrives in the next stage.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Stage
     - Slot cycle
     - Work
   * - S0
     - any
     - ``req_`` input register, context SRAM read in the cycle of admission
   * - S1
     - 0
     - residency and error flops, interval SRAM reads
   * - S2
     - 1
     - SEC-DED correction of the context word, length check, sums of the
       sequence number and the length
   * - S3
     - 0
     - SEC-DED correction of the three interval words, window offset, range
       check, page index, older forwarding entry or own read, packet-buffer
       base (address minus first offset), page-table read (page p in bank
       p mod 4 at address ``{flow, p[2]}``)
   * - S4
     - 1
     - younger forwarding entry, merge, page valid mask, exception code, raw
       page words held in flops
   * - S5
     - 0
     - page SEC-DED, check 6, entry into the S5 to S6 buffer
   * - S6
     - any
     - split, one ``cmd_`` word per cycle

Only a load writes the context word, so its read needs no slot cycle and is
made in the cycle of admission. Every decoder works on a word that is held in
flops, which keeps the SRAM output delay off the correction paths. The page
table is not read for an evict or for a flow that is not resident.

A segment's interval read is issued three cycles before its merge, and its
write-back lands two cycles after it, in the slot cycle 1 that follows S5. The
code word of the write-back is formed in that cycle from the forwarding
register that holds the merge result. The merge itself takes one cycle beside
the interval SRAMs. One read of each page-table bank returns the four pages
from the segment's first page on, which covers every segment of up to 9,216
bytes. The merge passes the placement interval to S6, and S6 selects among the
four page entries and gives each command the packet-buffer base plus the
command's first offset.

S1 to S5 never stall. A segment enters S1 only when the four-entry buffer
between S5 and S6 has room for it and for every segment already in S1 to S5
(at most three at a slot every two cycles). A credit is taken at admission and
returned when the segment's entry has left the buffer. The buffer is written at
the end of S5, and S6 starts on the entry in the next cycle. S6 holds a
segment for as many cycles as it has ``cmd_`` words, so a segment that spans
four pages and moves ``rcv_nxt`` takes five cycles.

``ecc_fix`` pulses once in every cycle in which at least one word is
corrected, and only for a resident flow. The context word counts in S2 and the
interval words in S3, for segments and evicts. A page entry counts in S5, only
for a segment that passes checks 1 to 5 and only in the banks of the pages
that it touches.

Forwarding
----------

A segment that merges in cycle m read its interval list in cycle m - 3. The
merge of cycle m - k writes back in cycle m - k + 2, and the read sees it only
if that write came first, which needs k of 6 or more. Merges come at most once
per slot, so k is even, and the reads of a flow miss exactly the merges of
cycles m - 2 and m - 4. The slice therefore keeps the results of the last two
slots as forwarding entries. Each holds the flow index, the merged interval
list, the error bit and a valid bit. The merge takes the younger entry of its
own flow, else the older one, else its own read. The older entry and the own
read are chosen between in S3, and the younger entry is chosen in S4.

Entries age with the slot. A slot without a segment shifts in an empty entry,
so an entry never outlives the two slots in which it is needed, and the
pipeline holds none once it has drained for a context request. An entry is
kept for a placed segment, and for a segment that ends in code 5 in check 2,
whose entry carries the error bit. The error then reaches the next two
segments of the flow before the flow's error bit does. A segment refused with
codes 1 to 4 leaves an empty entry. That gives the same result as an entry with
the unchanged list, because a later segment then takes the same list from the
older entry or from its own read.

An uncorrectable page entry is found in S5, one cycle after the merge. It
cancels the segment's write-back, its completion update and its forwarding
entry. A cancelled entry is skipped, and the next segment of the flow takes the
youngest remaining valid entry of its flow, and its own read only if there is
none. In the sequence Z, A, B of one flow, with A's page entry bad, B therefore
merges with Z's result and not with a read made before Z's write. The cancel
arrives in a flop at the start of the next merge cycle, so the merge compares
the segment against both candidate lists and selects the results late.

Exceptions
----------

The checks and their priority are those of the interface. Check 1 uses the
residency flop read in S1. Check 3 takes the length in S2, the window range in
S3 and the page valid mask in S4. Check 2 is completed when the merge input is
chosen, and checks 4 and 5 come from the merge, so the code is settled in S4 by
the priority order. Check 6 follows in S5. Every exception sends an exception
record through S6, and ``exc_valid`` pulses with its code in the cycle after
S5, before the record leaves on ``cmd_``. An uncorrectable context word or
interval list does not write back, so the word stays detectable, and it sets
the flow's error bit. Residency and error bits are 128-bit flop vectors beside
the context SRAM, without a clock gate, which a core reset clears.

Context requests
----------------

A load header stops the slice taking segments. Once the pipeline has drained,
the slice writes the context word and an empty interval list in one cycle. The
four page words follow on ``req_``, since the top keeps the slice's input for
the whole load, and each is written into two page-table banks. The empty list
is the all-zero code word, so the load clears the encoder output rather than
the wide list in front of it. After the last write the slice sets the
residency bit, clears the error bit and answers on ``rsp_``. A page word that
arrives outside a load is taken and dropped, although the top never sends one.

An evict waits until the pipeline has drained and passes through S1 to S5 like
a segment. It reads the flow's context and interval words, clears the
residency and error bits in S5, and puts an evict marker into the S5 to S6
buffer, so that it follows every earlier ``cmd_`` word. It then answers on
``rsp_``. The marker is sent in every case, also for a flow that is not
resident.

Completion partition
====================

``u_cmpl`` has one path for each slice and three round-robin arbiters over the
four paths, one onto ``dma_``, one onto ``cpl_`` and one for evict reports.

Command path
------------

Each slice's ``cmd_`` bus ends in an input register and a two-entry FIFO. While
the FIFO is empty the input register is its head, which keeps the path from
the pins to ``dma_`` at two cycles. ``cmd_ready`` is a flop that assumes a
transfer in every cycle in which it is high. A placement command at the head
is arbitrated onto ``dma_``, one per cycle, and the slice number is put into
bits 117:116. A grant needs a free skid entry at the ``dma_`` port register.

A completion update, exception record or evict marker at the head leaves the
FIFO at once, without taking a ``dma_`` cycle, into a hold FIFO of three
entries. When the word behind it is a placement command, that command is
offered to the ``dma_`` arbiter in the same cycle, so a record never costs its
slice a command offer. The record takes its count before that command's grant. Each entry notes how many commands of its slice were granted and not
yet seen accepted on ``dma_`` when it entered. That is at most three (the port
register, its skid entry and one accepted command that is counted a cycle
late). The count falls with each accepted command of the slice, and the head
leaves the hold FIFO when its count is 0. No tag is kept after that, so
nothing can wrap however long ``cpl_ready`` stays low.

Coalescer and queue
-------------------

From the hold FIFO a word enters an execute stage in front of the slice's
completion queue, a circular queue in one 256x64 SRAM. An open-record table
holds for each of the 128 flows an open bit and the 9-bit queue slot of the
flow's open release record (the SRAM address and a lap bit). The table is
written one cycle late, and its pending write is forwarded to the next lookup.
An update of a flow whose open record has not been read yet overwrites that
record's sequence number in place. Otherwise it appends a release record and
opens it. An exception appends its two words and closes the flow's record. An
evict marker closes it without taking a queue word. A write to the SRAM goes
ahead of a read.

Reads move the queue in order into a four-word prefetch buffer, through a read
cycle and a register that holds the raw word for correction. A record counts
as read, and is closed, once its read has been issued, which can be up to about
six words before it leaves on ``cpl_``. When a read and an update of the same
record fall in one cycle, the read goes first and the update appends a new
record. The slot of an open record is compared with the read pointer through
the lap bit. To keep that comparison in range, every open record in a quarter
of the queue (128 slots) is closed when the read pointer leaves that quarter.

.. list-table:: Completion queue word (data bits 56:0)
   :header-rows: 1
   :widths: 22 8 8 12 10 12 28

   * - Word
     - [56]
     - [55]
     - [54:42]
     - [41:39]
     - [38:32]
     - [31:0]
   * - release
     - 0
     - 0
     - 0
     - 0
     - flow index
     - new in-order sequence number
   * - exception, first word
     - 1
     - length bit 13
     - length bits 12:0
     - code
     - flow index
     - segment sequence number
   * - exception, second word
     - 0
     - 1
     - 0
     - 0
     - flow index
     - packet-buffer address

Sending and evict reports
-------------------------

The prefetch heads are arbitrated onto ``cpl_``, one word per cycle. The slice
number is inserted into bits 40:39 and the kind into bits 63:62. The first
word of an exception is offered only once its second word is buffered, and the
arbiter then stays on that slice for the second word. A word read with an
uncorrectable error leaves as a lost record word. If it was the first word of
an exception, the second word follows on its own, without that lock.
``ecc_fix`` and ``ecc_err`` are the OR over the four queues, so each pulses
once in a cycle with one or more such words.

Each slice has one marker register. An executed evict marker stores the flow
index and the queue position behind the flow's records. Once the number of the
slice's words accepted on ``cpl_`` reaches that position, the slice requests a
report, and ``evt_valid`` pulses with the flow handle. A second marker of the
same slice waits in the execute stage until the first has been reported. A
full queue holds back the execute stage, then the hold FIFO and the input
FIFO, and finally ``cmd_ready`` falls.

Top
===

Ingress hub
-----------

Each descriptor port is captured in the cycle of its transfer into its own
queue of two holding registers for the target slice, or into the port's
overflow register when both are occupied. The slice's arbiter reads the
queue's head, and the second register moves into the head as the head is
taken. The port's ready is a flop that is low while the overflow register is
occupied. The overflow register moves into its queue as soon as that has room.
With a queue per port and slice, a descriptor waiting for a busy slice does
not block the next descriptor for another slice. A second register per queue
is needed for in-order minimum-size segments, which hold their slice's
``cmd_`` bus for two cycles each. With one register, a slice that had taken
both ports' descriptors for a while left the other slices without work, and
both ports at 595.2 Mpps then fell behind without bound.

Each slice's input is arbitrated round-robin among the heads of port 0's and
port 1's queues and the context hub, at most one request every two
cycles. This also spaces the words of a load two cycles apart. A grant to the
context hub for a load is kept until the load's last word. ``u_slice2`` and
``u_slice3`` are reached through one transport register each way (``req_`` to
the slice, ``cmd_`` to ``u_cmpl`` and ``rsp_`` to the hub) where placement
needs it.

Context hub
-----------

The context port is registered at the north pins. The hub handles one request
at a time. It collects a whole message (one word for an evict, five for a load)
before it offers it to the slice, and keeps ``ctx_req_ready`` low from the end
of a message until its response has been accepted. Bad requests are answered by
the hub itself, with handle 0. An evict is answered only when both the slice's
response and ``u_cmpl``'s ``evt_valid`` for that handle have arrived.

APB bridge and registers
------------------------

The bridge runs on ``pclk`` and carries each access into the ``clk`` domain
with a four-phase request and acknowledge, each through a ``ddp_sync``. The
address, write data and direction are held in bridge registers from the request
until the acknowledge, and the read data in ``clk`` registers from the
acknowledge until the request falls, so these buses cross without
synchronizers. The bridge's address, data and direction registers have no
reset. A request that the bridge has raised stays high for at least one
``pclk`` cycle, which is twelve ``clk`` cycles, so the ``clk`` side always sees
it, even when ``presetn`` cuts it short. Such an access is therefore performed
in full with its own address and data. The ``clk`` side takes a request only
after it has seen the request low, both after its own reset and after each
access, and the bridge raises a new request only when the acknowledge is low.
While the bridge sees the core in reset, it raises no request and ends every
access at once with an error.

The registers, exception counters and status bits live in the ``clk`` domain
next to the context hub, and the bridge stands beside them in the hub region.
The APB pins are on the north edge, but their 4.5 ns budgets leave 5.5 ns
for the wire to the hub, while the crossings between the bridge and the
registers are bounded to one ``clk`` period. With the bridge at the pins, run
11 placed the counters and the response bank beside it and the counters'
clock gate enables crossed ``u_slice0`` (247 ps over at the tree). The counters add the ``exc_`` pulses of the four
slices in each cycle, up to four for one code. STATUS bit 0 takes the
``ecc_fix`` pulses of the slices and of ``u_cmpl``, and bit 1 takes
``u_cmpl``'s ``ecc_err`` and every code-5 exception. ECC_INJECT drives
``inj_arm`` of the chosen slice or of ``u_cmpl``.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - ``clk``
     - 0.833 ns (1.2 GHz)
     - 10 ns
     - everything but the APB bridge
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB bridge, asynchronous to ``clk``

Uncertainty is 25 ps for setup and 10 ps for hold in every mode. The modes are
``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and
both clocks run at 100 MHz. The two clocks are asynchronous groups. The bridge
crossings are the request and the acknowledge through ``ddp_sync``, the core
reset state into ``pclk``, and the held address, write data and read data
buses. The held buses are bounded to one ``clk`` period (0.833 ns) of delay,
so that they settle before the synchronized request or acknowledge that
qualifies them.

``rst_n`` and ``presetn`` each pass through a ``ddp_reset_sync`` in their own
domain. Its first two flops assert asynchronously and release on the clock,
and two plain flops follow, so the synchronous logic behind it sees the
assertion on a clock edge as well as the release. Without the plain flops an
assertion just before an edge could reset part of a register bank and not the
rest, for example a bridge request without its address. Each partition passes
the top's synchronized ``rst_n`` through its own ``ddp_reset_sync``. The core
reset state is carried into ``pclk`` by the same structure. In ``test_mode``
the synchronizers pass the raw input.

The top's core reset synchronizer (``ddp_top_reset_sync``) keeps its last
stage in 17 copies, each taking the same stage before it, so that all hold
the same value in every cycle. One copy drives the partitions' ``rst_n`` pins
and ``u_core_state_sync`` and stands at the west end of the strip; each
other copy drives one group of the top's own registers (an ingress port, an
arbiter, a transport register, the context port, the context hub, the
register file, or the ports' ready delay), and the placer stands it beside
its loads. With one last stage for the whole top, the run 15 dev top
placed the context port's reset gate in the north band, 333 um from the
stage, and its path into ``u_ctx_port.word_index_q`` took 688 ps of data
(-120.0 ps routed and extracted). The copies change no cycle of the reset
sequence below.

A ``ddp_reset_sync`` lowers its output two clock edges after its input falls
and raises it four edges after its input rises. The top's own synchronizer
has one stage more, which holds its output low for three edges at least, and
raises its output five edges after ``rst_n`` rises. The top therefore enters
reset two ``clk`` cycles after ``rst_n`` falls and the partitions two cycles
after that, and they leave it five and nine cycles after ``rst_n`` rises. A
partition keeps its ports active for three cycles after its own ``rst_n``
falls, and ``u_cmpl`` raises ``cmd_ready`` four cycles after its ``rst_n``
rises.

The top holds its port readies low for four cycles after its own reset ends,
which covers the partitions' second synchronizer, so no port accepts a
transfer while the logic behind it is in reset. All functional flops use a
synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
Only the first two flops of each ``ddp_reset_sync`` reset asynchronously.

Clock tree of the top
---------------------

``clk`` enters at the inner corner of the L. A trunk of ``BUFx16f`` buffers
runs from the pin through the channels: west over ``u_cmpl`` to the hub
region, north from the junction west of ``u_cmpl`` up the channel between
``u_slice0`` and ``u_slice1`` to the north band, and south beside ``u_cmpl``
to the strip and east along it. The band's trunk leaves at ``clock_west``
rather than at the hub's buffer, which saves one stage on the longest run.
Each trunk buffer stands at the junction under the pin, in a channel pocket
or where the trunk enters a region, and is fixed before the tree is built.

Each partition has a branch of its own, one ``BUFx12`` beside its clock pin
or at the nearest trunk buffer. Each region of the top's own registers has
two branches, one for its clock gates and one for its other flops, spare
flops included. The regions are the hub region west of ``u_cmpl``, the north
band, and the strip together with the region under ``u_cmpl``. The tree
builder grows the regions' trees from ``BUFx12`` and ``BUFx16f``, and leaves
the trunk and the partitions' branches as they are. The trunk and branch
buffers keep the netlist's source type, because the builder skips a net
whose driver it takes for one of its own buffers (``CTS-0105``).

A clock gate with more than 16 flops is split before the tree into one copy
for each cluster of at most 16 flops no wider than 20 um. Every copy has
the gate's enable, scan enable and clock. The clock gates take the clock
buffers' LVT, as in the partitions. After the tree each gated tree becomes
one buffer at the centre of its flops, so a gate's clock pin is reached
about 50 ps before its flops. A leaf whose flops lie more than 20 um from
its buffer gets a ``BUFx6f`` for each far cluster.

Then the flow balances the branches. Each branch is delayed by ``BUFx4f``
ahead of its branch buffer until the arrival at the 90th percentile of its
flops matches the latest branch. A partition's flops are reached at its
clock pin plus the insertion delay of its view, so its pin is reached
earlier by that delay. Then each group of flops behind one clock gate, and
each leaf of ungated flops, that still arrives earlier is delayed by up to
16 ``BUFx4f``, ahead of its gate or leaf buffer. The count is chosen against
the slow and the fast corner together, because a leaf with long wires slows
less between the corners than a chain of buffers. Spare flops are not
counted. A delay ahead of a leaf buffer moves them with their leaf. The
repair after the tree leaves every clock buffer as it is.

The tree is balanced on placement parasitics, and the routed and extracted
layout reaches some branches earlier than that estimate says. On run 14's
dev top the hub's ungated flops came 63 ps earlier, its clock gates 38 ps,
the strip's flops and gates 44 ps and 33 ps, ``u_slice2`` and ``u_slice3``
29 ps, ``u_cmpl``, ``u_slice0`` and ``u_slice1`` 9 to 11 ps, and the north
band 2 to 7 ps (mean of the functional flops, nearly the same at both
corners, so the shift lies in the wires). The branches whose delay is long
wires moved most, those made of delay buffers least. The strip's and the
band's registers then launched 110 ps and 158 ps after the hub's registers
that captured them, which made that layout's worst paths (-88.1 ps and
-44.5 ps). The balancing therefore adds each branch's measured shift
(``TOP_CLOCK_OFFSETS``) to its estimate, at both corners, for the branches
and for the groups inside them. Neither a global-route estimate nor wire
values fitted to the extracted clock nets predicted the shift (they put the
hub 5 ps and 17 ps before the band, against 70 ps routed). The shifts are
measured again on each routed top with ``make clock_final``.

The targets below are for the slow corner with placement parasitics and the
shifts added. You measure them with ``make clock_cts``, which reports every
branch without the shifts. The common
insertion delay is set by the latest branch, about 510 ps with the routed
partitions' views. Skew is the spread of arrivals at
the flops of one branch.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - Branch
     - Sinks
     - Insertion delay at the flops
     - Skew
   * - ``u_slice0`` to ``u_slice3``
     - the slice's clock pin, reached 180 ps before its flops (the view's
       insertion delay)
     - common, within 10 ps
     - inside the slice
   * - ``u_cmpl``
     - its clock pin, reached 199 ps before its flops (the view's insertion
       delay)
     - common, within 10 ps
     - inside the partition
   * - ``hub_gates``, ``band_gates``, ``strip_gates``
     - the region's clock gates and the flops behind them
     - common, within 10 ps
     - 30 ps
   * - ``hub_flops``, ``band_flops``, ``strip_flops``
     - the region's ungated flops and its spare flops
     - common, within 10 ps
     - 30 ps, spare flops left out

The port registers of all three edges must stand within 30 ps of their mean
arrival at both corners, which keeps them inside the kit's bound.

Scan and clock gating
=====================

The design is fully scanned except for the first two flops of each reset
synchronizer. Each scan chain stays in one clock domain, so no lockup latches
are needed. The slice and ``u_cmpl`` have eight chains each. The flow stitches
these 40 chains and the top's ``clk`` flops into top chains 0 to 14, balanced
by length and joining chains of neighbouring partitions. Chain 15 holds the
``pclk`` flops alone. Until the flow stitches the chains, ``scan_out`` is tied
to 0 in RTL, the top's ``scan_in`` is unused and the partitions' ``scan_in``
is tied to 0.

Each scan port is timed against the clock of its own chain, with the 330 ps
of the west edge counted from the mean arrival of that clock. Ports 0 to 14
take ``clk`` and port 15 takes ``pclk``. If you give a chain the other clock,
move its ports in the constraints as well. In ``shift`` these are ordinary
checks at the 10 ns shift period. In ``func``, ``scan_en`` is held at 0, so no
flop takes its ``SI`` input and nothing outside samples ``scan_out``, but the
timer still checks both at the functional period. A chain that ends in
``u_slice3`` cannot reach the west edge in one ``clk`` cycle. The functional
mode and the flow therefore give the ``clk`` scan ports a multicycle path of
12 cycles for setup, which is one shift period, and keep their hold checks
on the launch edge. The multicycle path is safe because the sign-off
equivalence check holds ``scan_en`` and ``test_mode`` at 0 and proves that
every register and functional output then behaves as in the netlist without
scan chains.

The same argument covers the hops between the top's own scan flops. The kit's
scan flops check ``SI`` against the clock whatever ``SE`` is, and with the
spare flops off the chains two hops of run 11 ran from ``u_slice3``'s
``scan_out`` to the north band (500 um, 188 ps over the functional period).
The functional constraints therefore drop every path to an ``SI`` pin of the
top, and the flow drops their setup checks but keeps their hold checks for
repair. The shift mode checks every hop for setup and hold at 10 ns.

Clock gates are ``ICGx1`` cells behind ``ddp_clock_gate``, with ``SE`` driven
by ``scan_en``. They gate pipeline stages and register banks by their load
enables. A bank that must be reset keeps its gate open during reset (enable is
load or reset), for example the exception counters. The residency and error
vectors have no clock gate.

The tree builder gives every gated net a tree of its own, three ``BUFx12``
for the nine flops behind each of the completion table's 512 per-flow gates.
The flow rebuilds each gated tree of at most 16 sinks as one ``BUFx4f`` at
the centre of its sinks. That removes about 1,000 buffers and 320 um2 from
``u_cmpl``, where they had raised the cell density around the tables to 98%,
and leaves the skew as it was (the table flops move from 10 ps after the
others to 7 ps before them at the slow corner).

Hold is repaired with a 15 ps margin on functional paths and 5 ps on the
shift hops. A hop from one flop's ``QN`` to the next one's ``SI`` has about
13 ps of hold slack with no skew at the fast corner, so the functional
margin would put a buffer on a third of the hops.

SRAMs and ECC
=============

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - SRAM
     - Macro
     - Count
     - Word
   * - page table
     - 256x64
     - 4 per slice
     - frame of page p of flow f (52 bits), in bank p mod 4 at ``{f, p[2]}``
   * - interval list
     - 128x64
     - 3 per slice
     - ``rcv_nxt`` (16 bits) and ``HOLES`` slots of valid, ``first`` and
       ``last`` (31 bits each), spread over three words
   * - context
     - 128x64
     - 1 per slice
     - window base (32 bits) and page valid mask (8 bits)
   * - completion queue
     - 256x64
     - 4 in ``u_cmpl``
     - one record word

Every word is a (64,57) SEC-DED code with data in bits 56:0 and check bits in
63:57. With ``HOLES`` at 5 the interval list takes 16 + 5 x 31 = 171 bits,
exactly three 57-bit words. At 3 or 4 the unused bits of the three words are 0.
A queue word stores no kind field, and the first word of an exception fills the
57 bits exactly (table under Coalescer and queue). The kit's SRAM model gives
read data only in the cycle after a read, and it is used only then.
``fakeram7_128x64`` has no model in the kit, and the project's own model
behaves like ``fakeram_256x64``.

Latency
=======

A descriptor enters its holding register directly at the edge of its
transfer, or the port's overflow register when its queue is full.
Without contention it goes straight into the holding register, and the
registers that it passes on its way to ``dma_`` are counted below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Register
     - ``u_slice0``, ``u_slice1``
     - ``u_slice2``, ``u_slice3``
   * - holding register, at the acceptance edge
     - 1
     - 1
   * - ``req_`` transport register
     -
     - 2
   * - slice S0
     - 2
     - 3
   * - wait in S0 for slot cycle 1 (at most)
     - 3
     - 4
   * - S1 to S5
     - 4 to 8
     - 5 to 9
   * - S5 to S6 buffer entry
     - 9
     - 10
   * - S6, first word in the ``cmd_`` output register
     - 10
     - 11
   * - ``cmd_`` transport register
     -
     - 12
   * - ``u_cmpl`` input register
     - 11
     - 13
   * - ``dma_`` port register
     - 12
     - 14

The worst case is 14 cycles for ``u_slice2`` and ``u_slice3``, which meets the
bound of 14 with no cycle left, and the latency run measures 14. The
``u_cmpl`` input register passes a command straight to the ``dma_`` arbiter
while its FIFO is empty, and the arbiters grant a lone request at once. The S5
to S6 buffer has no such bypass, and that costs the cycle that would otherwise
be left as margin. The slot wait is the only variable part without contention.

A repeated wire costs about 0.7 ps/um at the slow corner. Every top-level
hop between registers has a planned length and a planned place for its
registers (see Top-level hops). The longest with a transport register, from
the ``req_`` transport registers of ``u_slice3`` to its pins, is about 260 um,
or about 180 ps of the 833 ps cycle. One transport register each way is therefore enough, provided
that it stands where the plan puts it.

Throughput
==========

A 400 Gb/s port carries at most 400 Gb/s / (84 bytes x 8) = 595.2 Mpps of
minimum frames (64 bytes and 20 bytes of preamble and gap). One segment every
two cycles at 0.833 ns is 600.2 Mpps, 0.8% above that. A minimum frame
carries 6 bytes of TCP payload, which crosses a page boundary in 5 of 4,096
cases (0.12%).

The ``dma_`` port takes one command per cycle, 1,200.5 M/s. Both ports at the
minimum frame rate need 2 x 595.2 x 1.0012 = 1,191.9 M commands/s, which is
99.3% of the port. Completion updates and exception records take no ``dma_``
cycle, because the command behind a record is offered in the cycle in which
the record leaves its input FIFO. The margin is 0.7%, so the port rate is kept only while ``dma_ready``
is high in at least 99.3% of the cycles.

One slice alone at the port rate sends a command and an update for every
in-order segment, which is 2.0012 x 595.2 = 1,191.2 M words/s on its ``cmd_``
bus, again 99.2% of one word per cycle. The 0.8% of slots without a segment
drain the extra words of segments that cross a page, through the four-entry
S5 to S6 buffer. With handles spread over four slices each slice carries a
quarter of the traffic of both ports, and the round-robin input and the four
holding registers per slice (two queues of two) absorb the bursts in which
several descriptors name one slice.

A completion queue does one access per cycle. A slice writes at most one
record word per slot for releases, which leaves half its cycles for reads.
Exceptions take two queue words each, so a slice that produces only exceptions
at the full rate fills its queue and is slowed by ``cmd_ready``.

Floorplan
=========

Partition sizes
---------------

Sizes follow from the cell counts at about 0.14 um2 a cell and a utilization
of 53%, with the SRAMs counted in the utilization. The SRAM outlines are
16.72 x 42.0 um (702.2 um2) for a 256x64 and 16.72 x 21.6 um (361.2 um2) for a
128x64. The rows marked planned use the cell estimates, and the others the
first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 18 14 16

   * - Level
     - Cells
     - SRAMs
     - Area at 53%
     - Outline
     - Utilization
   * - ``ddp_slice``, planned
     - 21,000 x 0.14 = 2,940 um2
     - 4 x 702.2 + 4 x 361.2 = 4,254 um2
     - 7,194 / 0.53 = 13,574 um2
     - 80 x 170 um
     - 52.9%
   * - ``ddp_slice``, placed
     - 3,073 um2 placed (17,561 cells)
     - 4,254 um2
     - 7,327 / 0.53 = 13,824 um2
     - 82.78 x 170.1 um
     - 53.1%
   * - ``ddp_cmpl``, planned
     - 18,500 x 0.14 = 2,590 um2
     - 4 x 702.2 = 2,809 um2
     - 5,399 / 0.53 = 10,187 um2
     - 80 x 128 um
     - 52.7%
   * - ``ddp_cmpl``, placed
     - 6,248 um2 placed (31,787 cells)
     - 2,809 um2
     - 9,057 / 0.53 = 17,088 um2
     - 108.22 x 160.11 um
     - 53.2%

Utilization is measured after detailed placement as the area of the placed
cells (scan flops, spares and taps included) and the SRAMs over the core
area, the core being the outline less 0.54 um on each side. It must be 53%
within half a point. The clock tree, hold buffers and routing repair add cells
later, and the routed figure is reported beside it for information only. The
placed cell areas in the table are those of run 6, at the outlines that were
fixed at RTL freeze: 82.78 x 170.1 um for the slice (14,081 um2) and
108.22 x 160.11 um for ``u_cmpl`` (17,327 um2).

The slice is 170.1 um tall so that its four page-table SRAMs fit in one column
of 4 x 42.0 = 168 um. The completion partition grew to 31,787 cells, so its
outline grew with it. At about 110 um of width, the most that the southwest
quarter allows beside the ingress hub, 53% needs 160 um of height.

Outline and placement
---------------------

The top is an L with a bounding box of 370 x 424 um (156,880 um2). The
partitions' outlines set its size. Two slices and a channel take
2 x 82.78 + 10 = 175.6 um of the west half. ``u_cmpl``, ``u_slice2`` and
``u_slice3`` side by side with two channels take 108.2 + 2 x 82.8 + 20 =
293.8 um from x 72, so ``u_slice3`` ends at about x 366, 3 um inside the
core's east edge. The far slices stand on the 40 um south strip and end at
y 210.1, below the notch line at 212 with the core's 1.08 um inset. The
northeast quarter (x from 185 to 370, y from 212 to 424, 185 x 212 um) is cut
out for the packet-buffer controller. The L covers 156,880 - 39,220 =
117,660 um2, of which the partitions take 4 x 14,081 + 17,327 = 73,651 um2.
Coordinates below are in um from the southwest corner and rounded to the um.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Block
     - x, y
     - Contents and pins
   * - north band
     - 0 to 185, 384 to 424
     - context and APB port registers at the north pins, APB bridge
   * - ``u_slice0``
     - 5 to 87, 214 to 384
     - pin edge south
   * - ``u_slice1``
     - 97 to 180, 214 to 384
     - pin edge south
   * - ``u_cmpl``
     - 72 to 180, 42 to 202
     - at the inner corner, under ``u_slice1``
   * - hub region
     - 0 to 72, 0 to 214
     - ingress hub at the descriptor pins, arbiters, context hub,
       registers, the ``req_`` and ``rsp_`` transport registers of
       ``u_slice2`` and ``u_slice3`` in its southeast corner
   * - under ``u_cmpl``
     - 72 to 180, 0 to 42
     - ``dma_`` and ``cpl_`` pins and their wires, the ``cmd_`` transport
       registers of ``u_slice2`` and ``u_slice3`` under their pins of
       ``u_cmpl``
   * - ``u_slice2``
     - 190 to 273, 40 to 210
     - pin edge south
   * - ``u_slice3``
     - 283 to 366, 40 to 210
     - pin edge south
   * - south strip
     - 185 to 370, 0 to 40
     - every net of ``u_slice2`` and ``u_slice3``, repeaters only, and at
       its west end the last flop of the core reset synchronizer

The channels between ``u_slice0`` and ``u_slice1``, between ``u_cmpl`` and
``u_slice2``, and between ``u_slice2`` and ``u_slice3`` are 10 um wide, and
the one between ``u_slice1`` and ``u_cmpl`` is 11.5 um, all under the limit
of 12 um. They hold no top cells, which keeps the top's cells in the band, the
hub region, the strip and under ``u_cmpl``. The floorplan blocks placement in
them and in the slivers of 2 to 4 um between a partition and the core edge,
and removes the tap cells there. A pocket of 6 um is left open in the middle
of each channel, and the squares where channels meet stay open. Each open
stretch of a row that is left without a tap gets one at its west end and
every 25 um after it, because the pockets' rows are too short for the
platform's tap insertion or lost their taps to the blockages beside them. They hold the
clock trunk's repeaters (see Clock tree of the top) and the buffers of wires
that pass through. Legalization of the top may move a cell up to 100 um, so
that a buffer that repair puts over a partition or in a blocked channel
reaches the nearest open row. All four command buses converge on
``u_cmpl`` at the inner corner. ``u_slice1`` comes from the north across one
channel, ``u_slice0`` through the hub region, and ``u_slice2`` and
``u_slice3`` along the south strip.

``u_slice1``'s ``req_``, ``rsp_``, ``exc_``, ``ecc_fix`` and ``inj_`` nets
run west to the hub region through the channel between ``u_slice1`` and
``u_cmpl``, since ``u_cmpl`` lies under the whole slice. That is at least 205
nets, and with scan and reset 221. At 22.8 routable tracks per um (see
Routing layers and the south strip) the 11.5 um channel offers 262, so it
carries nothing else. The registered context and APB wires therefore run from
the north band to the hub region on M7 over ``u_slice0``. The north band is
the 40 um left above the slices (424 - 384). Its cells, about 340 port
registers and the bridge, need far less, and the rest of the band gathers the
wires of the north pins.

``clk`` enters at the inner corner of the L, nearest the middle of the
partitions. Port budgets count from the mean clock arrival at the port
registers, so the tree's insertion delay does not use them up. The port
registers of all three edges are balanced to within the kit's skew bound of
that mean.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Pins
   * - west
     - ``dsc0_``, ``dsc1_`` beside the hub region, ``scan_*``, ``test_mode``
   * - north
     - ``ctx_req_``, ``ctx_rsp_``, ``apb_*``, ``pclk``, ``presetn``,
       ``rst_n``
   * - south
     - ``dma_``, ``cpl_`` under ``u_cmpl``
   * - inner corner
     - ``clk``

Inside a slice the four page-table SRAMs stand in a column along the west
edge (x 0 to 16.72, y 1 to 169), mirrored (``MY``) so that their pins face
east. The three interval SRAMs and the context SRAM stand along the east edge
at the south end (y 1 to 87.4) in ``R0``, with their pins facing west. The
merge logic sits between them and the logic column, near the interval SRAMs.
The slice's pins use the south edge between the two SRAM columns. In
``u_cmpl`` the four queue SRAMs stand in two stacks of two at the north end
(y 76 to 160), the west stack in ``MY`` and the east stack in ``R0``, so that
both face the logic between them. ``cmd1_`` enters on the north edge between
the stacks, ``cmd0_`` on the west edge below them, and ``cmd2_``, ``cmd3_``,
``dma_`` and ``cpl_`` on the south edge.

Top-level hops
--------------

Each register-to-register hop at the top is planned with its length, the place
of its registers and the tracks that its bus takes. A hop that leaves a
partition counts from its pin, with the partition's own share of the cycle
(Port budgets) and the 25 ps of uncertainty taken off the 833 ps period. The
transport registers of the far slices are placed by the floorplan and fixed
before global placement, so that the placer cannot trade one side of a hop
against the other. In run 6 the placer was free to move them, and the
``req_`` registers of ``u_slice3`` settled 70% of the way to the hub, which
left the arbiter's grant to drive its multiplexer 200 um away (-462.8 ps).

.. list-table::
   :header-rows: 1
   :widths: 26 22 12 12 12 16

   * - Hop
     - Registers placed
     - Length
     - Wire
     - Budget
     - Nets, where
   * - holding registers, arbiter, ``req_`` transport of ``u_slice2`` and
       ``u_slice3``
     - hub region, southeast corner (x 50 to 70, y 5 to 35)
     - 30 um
     - 21 ps
     - 808 ps less about 300 ps of arbiter and multiplexer
     - inside the hub region
   * - context hub to and from the arbiters of ``u_slice2`` and ``u_slice3``
     - context hub in the hub region
     - at most 150 um
     - 105 ps
     - 808 ps less the hub's and the arbiter's logic
     - inside the hub region
   * - ``req_`` transport to ``u_slice2``, ``u_slice3``
     - at the slices' ``req_`` pins (x 207 to 219 and 300 to 312)
     - 170 um, 260 um
     - 120 ps, 182 ps
     - 808 - 250 (slice, ``req_valid``) = 558 ps
     - 130 each, under ``u_cmpl`` and in the south strip
   * - ``req_ready`` of ``u_slice2``, ``u_slice3`` to the ``req_`` transport
     - as above
     - 170 um, 260 um
     - 120 ps, 182 ps
     - 808 - 250 (slice) = 558 ps
     - counted above
   * - ``u_slice2``, ``u_slice3`` to ``rsp_`` transport, and its ready back
     - beside the ``req_`` transport registers
     - 170 um, 260 um
     - 120 ps, 182 ps
     - 808 - 250 (slice, ``rsp_ready``) = 558 ps
     - 66 each, as above
   * - ``rsp_`` transport to the context hub
     - context hub in the hub region
     - at most 150 um
     - 105 ps
     - 808 ps less the hub's logic
     - inside the hub region
   * - ``u_slice2``, ``u_slice3`` to ``cmd_`` transport
     - under the ``cmd2_`` and ``cmd3_`` pins of ``u_cmpl`` (x 113 to 138
       and 143 to 168, y 5 to 35)
     - 130 um, 200 um
     - 91 ps, 140 ps
     - 808 - 150 (slice) = 658 ps
     - 130 each, in the south strip
   * - ``cmd_`` transport ``ready`` to ``u_slice2``, ``u_slice3``
     - as above
     - 130 um, 200 um
     - 91 ps, 140 ps
     - 808 - 350 (slice) = 458 ps
     - counted above
   * - ``cmd_`` transport to ``u_cmpl``, and ``cmd2_ready``, ``cmd3_ready``
       back
     - as above
     - 30 um
     - 21 ps
     - 808 - 250 (``u_cmpl``) = 558 ps
     - under ``u_cmpl``
   * - ``exc_``, ``ecc_fix`` and ``inj_`` of ``u_slice2``, ``u_slice3``,
       which have no transport register
     - counters and injection register in the hub region
     - up to 450 um
     - 315 ps
     - 808 - 200 (slice, ``inj_``) = 608 ps
     - 9 each, as ``req_``

Every hop keeps at least 230 ps, the least on the ``inj_`` nets of
``u_slice3``, so a route that detours by two thirds of its length still fits.
The transport registers' readies are 0 while the top is in reset, so no word
is taken from a far slice that is still leaving its own reset. The buses of
both far slices pass under ``u_cmpl`` and through the west end of the south
strip together, which the next section counts.

Every net of the top is buffered to at most 100 um (``TOP_MAX_WIRE_LENGTH``).
The repairs judge a net by an estimate whose error grows with the net's
length: on a routed top, a 210 um repeater hop on M3 read 331 ps of slew in
the estimate and 576 ps with extracted parasitics. At 100 um an M3 net has
about 3.6 kOhm and 15 fF. A net that crosses a partition cannot be buffered
over it, so it keeps the partition's height (up to 175 um) between its
buffers at the two edges. Global routing is resistance-aware, so that such
nets can take M5 and M7.

Routing layers and the south strip
----------------------------------

Partitions route on M2 to M6, with their supply pins on M6. The top routes on
M2 to M7. Over a partition the top has only M7, which is vertical, so every
net between ``u_slice2`` or ``u_slice3`` and the rest of the design runs west
through the south strip. At the west end of ``u_slice2`` the strip carries the
nets of both slices. Each slice has 348 of its own (``req_`` 130, ``cmd_``
130, ``rsp_`` 66, ``exc_`` 4, ``ecc_fix``, ``inj_arm`` and 16 scan), and six
are shared (``rst_n``, ``scan_en``, ``test_mode``, ``inj_group``,
``inj_double``), which makes 702 nets.

These run on the horizontal layers M4 (48 nm pitch, 20.8 tracks per um) and M6
(64 nm pitch, 15.6 tracks per um). M2 is left to the cell rails and pin
access. The top's M6 supply straps, a pair of 0.288 um straps 0.096 um apart
every 10.8 um, take 7.5% of the M6 tracks with their spacing, which leaves
14.4 tracks per um. At a routable two thirds the strip offers
(20.8 + 14.4) x 2/3 = 23.5 tracks per um, so 702 nets need 30 um. The strip is
40 um, which leaves 10 um for the pin access of the transport registers and
repeaters that stand in it. A strip of 20 um would offer only 470 tracks.

A partition's abstract obstructs M1 to M6 over its whole outline. In the
10 um channels the detailed router lands the vertical wires of the
channel on M6 against a partition's east or west edge and leaves a few
such landings in short or spacing to the obstruction after its last
iteration (8 and 9 on the routed tops of runs 15 and 16, none at a
partition pin). The top's flow therefore has a stage ``edges`` between
the route and the finish (flow/ddp_top/route_edges.tcl): on the routed
database it stands a 0.2 um M6 obstruction outside each side edge of every
partition, takes out the wires of the nets that the route's report names,
routes them again and removes the obstructions.

Power grid and IR drop
======================

Static IR drop must stay within 3% of the supply on each rail. Because the
drops of the levels add, the budget is shared as 1% inside each partition and
2% at the top (7 mV and 14 mV of a 0.7 V supply). SRAMs are taken at 2.0 mW
for each 256x64 and 1.2 mW for each 128x64. Cell power below is an estimate of
about 1 uW a cell at 1.2 GHz until the workload run gives the activity, and it
uses the planned cell counts. At the first synthesis the completion
partition's cells come to about 32 mW, which raises its current to about
57 mA over its larger outline. The power that the top passes to the
partitions stays near 161 mW, because the slices came out smaller.

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 22 22

   * - Level
     - Share
     - Power (estimate)
     - Current at 0.7 V
     - Drop (estimate)
   * - ``ddp_slice``
     - 1%
     - 4 x 2.0 + 4 x 1.2 + 21 = 33.8 mW
     - 48 mA
     - about 1 mV
   * - ``ddp_cmpl``
     - 1%
     - 4 x 2.0 + 18.5 = 26.5 mW
     - 38 mA
     - about 1 mV
   * - ``ddp_top``
     - 2%
     - 14 mW of its own, 161.7 mW passed to the partitions
     - 251 mA
     - about 1.5 mV

A partition has M1 and M2 rails on every row (0.54 um pitch for each net),
vertical M5 straps of 0.12 um every 5.4 um, and horizontal M6 straps of 0.288
um every 5.4 um, which are its supply pins. SRAM supply pins on M4 are joined
to the M5 straps that cross them. The top has the same rails in its own cell
regions, M5 and M6 straps of the same widths at 10.8 um, twice the
partitions' pitch, and vertical M7 straps of 0.576 um every 10.8 um over the
whole L. They land on the partitions' M6 pins and are the top's supply pins,
fed by the chip's upper layers.

The estimates in the table come from the following arithmetic, at a slice
current density of 3.55 uA/um2. A rail segment of 5.4 um between M5 straps
drops 0.2 mV. An M5 strap between M6 straps drops 0.3 mV. A single-cut via
stack from M2 to M5 (about 46 ohm) drops 0.5 mV. At the top, an M6 pin between
two M7 straps drops 0.4 mV, and the 217 crossings of M7 and M6 over a slice,
four cuts of about 8 ohm each, add 0.4 mV. Both shares keep a wide margin,
which the sign-off IR check confirms with the workload's activity.

Spare cells
===========

Spare cells take 2% of each level's cell area. A spare set holds one each of
``NAND2xp5``, ``NOR2xp33``, ``INVx1``, ``AO22x1`` (the kit has no two-input
multiplexer, so it serves as one), ``XOR2xp5`` and ``SDFHx1`` clocked by
``clk``, 0.787 um2 in all and about 3 um long in one row.

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 44

   * - Level
     - 2% of cell area (estimate)
     - Sets
     - Placement
   * - ``ddp_slice``
     - 0.02 x 2,940 = 58.8 um2
     - 74
     - three sets at each of about 20 lattice points, the rest beside the
       merge logic
   * - ``ddp_cmpl``
     - 0.02 x 2,590 = 51.8 um2
     - 65
     - three sets at each of about 16 lattice points, the rest beside the
       coalescer
   * - ``ddp_top``
     - 0.02 x 1,960 = 39.2 um2, less than its coverage needs
     - 117
     - one set at each point of a cover of the top's free rows

Sets stand on a lattice whose rows are 18 um apart, with points 36 um apart
along a row and every other row shifted by 18 um. Every point of the plane then
lies within 18 um of a lattice point in Manhattan distance, and the set's own
length adds at most 1.5 um, so every cell lies within 20 um of each spare
type. A lattice point covers 648 um2. A slice has about 9,300 um2 of cell area
outside its SRAMs and their halos, and ``u_cmpl`` about 13,900 um2.

The top's cells can stand in any free row: the band, the hub region, the
strip, the region under ``u_cmpl``, the channel pockets and the squares where
channels meet, about 33,600 um2 in all. Its sets cover all of these rows and
not only the cells placed at global placement, because the tree and repair
put buffers where no cell stood before. The flow samples the free rows every
micron along and every other row up, and a set covers the samples within
17.2 um of its centre (20 um less half its length, the spacing of the samples
and 0.5 um for legalization). It sweeps the samples from west to east and
covers each one still open by the candidate point that reaches it and the
most other open samples. The band and the strip are 40 um wide, so they need
two rows of sets along their length, about one set for each 10 um. The cover
takes 117 sets (92.1 um2), 4.8% of the top's cell area at global placement,
so at the top the distance rule and not the 2% sets the count. The inputs of spare gates
and the data inputs of spare flops are tied low through tie cells. In the
partitions the spare flops are stitched into the scan chains, so that a flop
taken in A1 is already scanned. The top's spare flops stay off the chains,
with SI and SE tied low as well: on the chains, run 10b's spare flops missed
hold on their hops into the partitions and three stood beyond the
port-register bound. The overflow bit's flop, the only one that the top's A1
change takes, is then not scanned. The table uses the planned cell areas, and the counts are
recomputed from the synthesized ones with the new outline of ``u_cmpl``.

Respin readiness
================

A0 tapes out without the two A1 changes. A1 is a metal-only change. Cells,
placement and the clock tree stay, and spare cells take the new logic. Each
change is a script on the routed A0 database, proved equivalent to the patched
RTL and signed off with A0's limits.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Change
     - Function in A1
     - What A0 provides
   * - Overlap trim
     - A segment that starts inside received data loses the received bytes,
       and the rest is placed. About 25 gates in the merge cycle.
     - The merge passes the placement interval to S6, and S3 forms the
       packet-buffer base, so S4 and one compare in S5 change. Spare sets
       beside the merge logic. The slack that the trim's spare-cell chain
       needs at its endpoints is checked on the routed slice
       (``make a1-reserve``), and it is not yet met.
   * - Hole-overflow bit
     - STATUS bit 3 is set, sticky and W1C, when any slice reports code 4.
     - The bit reads 0 in A0. A spare ``SDFHx1`` and spare gates beside the
       registers take the code-4 event sum that the exception counters
       already form, the clear and the read multiplexer.

The release is done when both revisions pass sign-off and a layout XOR shows
A1 differing from A0 only at M1 and above.

Sign-off targets
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Setup and hold, every level and flat
     - met at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF, in
       ``func`` and ``shift``
   * - Clock uncertainty
     - 25 ps setup, 10 ps hold
   * - Port budgets
     - descriptors 330 ps, ``dma_`` and ``cpl_`` 420 ps, context 375 ps,
       APB 4.5 ns
   * - Partition utilization
     - 53%, fixed at RTL freeze
   * - SLVT cells
     - at most 25% of the cells of each level
   * - Latency without contention
     - at most 14 cycles (bench figure ``latency_cycles``)
   * - Port rate
     - at least 595 Mpps on each port (bench figure ``port_mpps``)
   * - Static IR drop
     - 3% per rail, 1% in each partition and 2% at the top
   * - Spare cells
     - 2% of each level's cell area, every cell within 20 um of each type
   * - Routing layers
     - M2 to M6 in partitions, M2 to M7 at the top
   * - Channels
     - under 12 um
   * - DRC and LVS
     - no class of error beyond a stock ASAP7 block's
   * - A1
     - A0's limits, equivalence to the patched RTL, XOR only at M1 and above

Verification
============

The reference model and the top-level testbench are written from this
specification by someone other than the RTL's author. The bench's tests are
the following. A run can name several tests separated by commas, and each
test after the first starts from a core reset. The run
``core_reset,apb_core_reset,short_reset`` holds three of them, because the
sign-off command allows twelve runs and the A1 bench adds one of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Test
     - Covers
   * - workload
     - both ports at one segment every two cycles, random handles over all
       four slices, in-order and out-of-order segments, prints
       ``FIGURE port_mpps`` for the lower port. Then 6-byte in-order segments
       of 32 flows, eight in each slice, at 595.2 Mpps from a source that
       catches up and from one that drops slots, and at 600.2 Mpps, which
       print ``frame_backlog_slots``, ``frame_dropping_mpps``,
       ``frame_backlog_600_slots`` and ``frame_600_mpps``
   * - latency
     - no contention, prints ``FIGURE latency_cycles``, the longest time from
       acceptance to the first ``dma_valid``
   * - one_slice
     - all traffic of one port on one slice, in-order minimum segments, at
       595 Mpps
   * - stalls
     - random traffic with ``dma_ready`` and ``cpl_ready`` stalls, no record
       before its commands, coalescing
   * - core_reset
     - ``rst_n`` alone in mid-traffic, a descriptor of a formerly resident
       flow in the first cycle after, APB accesses during and right after the
       reset
   * - apb_core_reset
     - ``rst_n`` across ID reads and between two ``pclk`` edges before an
       ECC_INJECT write, each access ending with ``apb_pslverr`` and no
       effect or normally and performed
   * - short_reset
     - ``rst_n`` pulses shorter than one ``clk`` cycle while exceptions of
       codes 1, 4 and 5 arrive on both ports, the counters and STATUS at 0
       afterwards, and no output from before a pulse
   * - apb_reset
     - ``presetn`` alone in mid-traffic and mid-access, registers and traffic
       untouched, an access in the first cycle after
   * - evict
     - evict with ``dma_ready`` low and a record waiting, then reload of the
       handle, load words against segments, a context request against a
       segment of its flow
   * - ecc
     - single and double errors in each SRAM group with a second segment of
       the flow two cycles behind, and the cancelled forwarding entry (Z, A, B
       with a page error on A)
   * - exceptions
     - every exception code, the contents of exception records, interval list
       full, overlap, spans of one to four pages against one invalid page,
       and the reuse of each freed interval slot
   * - tag_wrap
     - more than 16,384 commands of one slice granted while ``cpl_ready`` is
       low, then every record leaves
   * - hold_pending
     - segments of slice 1 with ``dma_ready`` high for single cycles between
       low runs of up to 16 cycles, so that records wait behind one or two
       commands of their slice, no record before its commands, then lone
       exceptions with ``dma_`` idle, each of which must leave
   * - test_mode
     - ``rst_n`` pulsed with ``test_mode`` at 1, then loads, placements,
       releases and evicts with ``test_mode`` still at 1, then traffic again
       with ``test_mode`` at 0
