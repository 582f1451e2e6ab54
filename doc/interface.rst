======================
Mammatus-DDP interface
======================

``ddp_top`` places received TCP payload straight into host memory. For every
received segment you give it a descriptor on one of the two descriptor ports.
The block finds the segment's flow, checks the segment against the flow's
receive window, and sends one placement command on ``dma_`` for each 4 KB host
page that the payload touches. When the received data of a flow becomes
contiguous, it sends a release record on ``cpl_`` with the new in-order
sequence number. A segment that it can't place is handed to software in an
exception record on ``cpl_``. You load and evict flow contexts on the context
port, and you reach the status, counter and test registers over APB3.

The block holds 512 flows in four slices of 128. A flow is named by a 9-bit
handle. Bits 8:7 of the handle select the slice and bits 6:0 select the flow
in that slice.

Ports
=====

Every port except ``pclk``, ``presetn``, ``apb_*``, ``scan_in[15]`` and
``scan_out[15]`` belongs to ``clk``. Scan chain 15 holds the ``pclk`` flops,
so its two ports belong to ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - inner corner
     - core clock, 1.2 GHz (0.833 ns)
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, active low, may be asserted asynchronously
   * - ``pclk``
     - in
     - 1
     - north
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - north
     - APB reset, active low, may be asserted asynchronously
   * - ``dsc0_valid``, ``dsc1_valid``
     - in
     - 1
     - west
     - descriptor offered
   * - ``dsc0_ready``, ``dsc1_ready``
     - out
     - 1
     - west
     - descriptor port can take a descriptor
   * - ``dsc0_data``, ``dsc1_data``
     - in
     - 128
     - west
     - descriptor
   * - ``dma_valid``
     - out
     - 1
     - south
     - placement command offered
   * - ``dma_ready``
     - in
     - 1
     - south
     - DMA engine takes the command
   * - ``dma_data``
     - out
     - 128
     - south
     - placement command
   * - ``cpl_valid``
     - out
     - 1
     - south
     - completion record word offered
   * - ``cpl_ready``
     - in
     - 1
     - south
     - host side takes the word
   * - ``cpl_data``
     - out
     - 64
     - south
     - completion record word
   * - ``ctx_req_valid``
     - in
     - 1
     - north
     - context request word offered
   * - ``ctx_req_ready``
     - out
     - 1
     - north
     - context port can take a word
   * - ``ctx_req_data``
     - in
     - 128
     - north
     - context request word
   * - ``ctx_rsp_valid``
     - out
     - 1
     - north
     - context response offered
   * - ``ctx_rsp_ready``
     - in
     - 1
     - north
     - response taken
   * - ``ctx_rsp_data``
     - out
     - 128
     - north
     - context response
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - north
     - APB3 control, sampled on ``pclk``
   * - ``apb_paddr``
     - in
     - 12
     - north
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - north
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - north
     - end of access, error response
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - west
     - both 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - west
     - scan chain inputs, shift mode only
   * - ``scan_out``
     - out
     - 16
     - west
     - scan chain outputs, no function in functional mode

Transfers
---------

Every valid and ready pair follows one rule. A transfer takes place at a rising
edge of the port's clock at which valid and ready are both 1. Once the sender
raises valid, it keeps valid high and the data stable until the transfer. The
receiver may raise or lower ready at any time. The block keeps the sender rule
on all of its outputs. Only a core reset lowers ``dma_valid``, ``cpl_valid``
and ``ctx_rsp_valid`` without a transfer, and the words they offered are then
lost. Your senders may likewise lower ``dsc0_valid``, ``dsc1_valid`` and
``ctx_req_valid`` without a transfer from the fall of ``rst_n`` until the
port's ready rises again after the reset.

The data outputs (``dma_data``, ``cpl_data``, ``ctx_rsp_data``) carry no
meaning while their valid is low, nor ``apb_prdata`` and ``apb_pslverr`` while
``apb_pready`` is low. Fields marked reserved or ignored in the requests below
may hold any value. Fields that are not listed in a response or output word
are 0.

Segment placement
=================

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 31:0
     - sequence number of the first payload byte
   * - 63:32
     - packet-buffer address of the first payload byte
   * - 77:64
     - payload length in bytes (1 to 9,216 can be placed)
   * - 86:78
     - flow handle
   * - 127:87
     - reserved, ignored

Each port can take one descriptor in every cycle for a short burst. A port
keeps two holding registers for each slice, in a queue, and one overflow
register. An accepted descriptor goes into the queue of its slice, or into the
overflow register when both of that queue's registers are still occupied. The
port's ready stays low while its overflow register is occupied. A register
whose descriptor is taken by the slice in the same cycle counts as free.
Descriptors of one port for one slice are processed in the order in which they
were accepted.

Flow state
----------

For every flow the slice keeps:

- a residency bit and an error bit, both cleared by a core reset
- the window base, the sequence number of window offset 0
- the page valid mask, one bit for each of the eight 4 KB pages of the window
- the host page frame of each page (host address bits 63:12)
- the interval list, which holds ``rcv_nxt`` and ``HOLES`` slots

``rcv_nxt`` is the window offset of the first byte not yet received in order,
from 0 to 32,768. The slice keeps five slots for each flow (``HOLES`` = 5).
Each slot has a valid bit and the offsets ``first`` and ``last`` (inclusive) of
a received interval above ``rcv_nxt``. Valid slots never overlap or touch each
other or ``rcv_nxt``, and the slots are not kept in order. A load sets the
window base and clears the interval list. The window does not slide. Once
``rcv_nxt`` reaches 32,768 every further segment of the flow ends in an
exception (code 3 unless checks 1 to 3 give another) until you load the flow
again with a new base.

Checks
------

For a segment with sequence number ``s`` and length ``n`` the slice forms the
window offset ``off = s - base`` modulo 2\ :sup:`32`, the first offset
``f = off`` and the last offset ``l = off + n - 1``. A page is touched when it
holds a byte from ``f`` to ``l`` (pages ``f / 4096`` to ``l / 4096``). The
checks below are applied in order, and the first one that applies gives the
exception code.

1. A flow that is not resident gives code 1.
2. A flow whose error bit is set, or whose context word or interval list is
   uncorrectable as read or as forwarded from an earlier segment, gives
   code 5.
3. A length ``n`` of 0 or above 9,216, an offset ``off`` of 32,768 or more, an
   end ``off + n`` above 32,768, or a touched page that is not valid in the
   page valid mask gives code 2.
4. In A0, ``f < rcv_nxt``, or ``first <= f <= last`` for a valid slot, gives
   code 3. In A1, ``l < rcv_nxt``, or ``first <= f <= last`` for a valid
   slot, gives code 3, and a segment with ``f < rcv_nxt <= l`` is trimmed as
   described under Overlap trim.
5. A merge below that needs a free slot when none is left gives code 4.
6. An uncorrectable page entry of a touched page gives code 5. This check is
   made after the merge. It cancels the merge, so the interval list keeps its
   old value, and no placement command or release is sent for the segment.

An exception sends one exception record and counts the code in the exception
counters. It changes no flow state, except that code 5 from check 2 for an
uncorrectable context word or interval list sets the flow's error bit. Every
later segment of the flow then ends in code 5 until the flow is loaded again.

Note that a segment that starts in a gap and runs into received data (``f``
above ``rcv_nxt`` and outside every slot) is placed in full. Bytes that were
already received are written again.

Merge
-----

A segment that passes checks 1 to 4 is merged as ``[f, l]`` into the interval
list.

When ``f == rcv_nxt``, ``rcv_nxt`` becomes ``l + 1``. If a valid slot has
``first <= l + 1 <= last + 1``, ``rcv_nxt`` becomes that slot's ``last + 1``
instead. Every valid slot with ``first <= l + 1`` is freed. The slice then
sends a release for the new in-order sequence number ``base + rcv_nxt``
(modulo 2\ :sup:`32`).

When ``f > rcv_nxt``, every valid slot with ``first <= l + 1`` and
``last + 1 >= f`` is joined with ``[f, l]`` into one interval from the lowest
to the highest of their offsets. The interval is stored in the lowest-numbered
joined slot and the other joined slots are freed. When no slot joins, the
interval takes the lowest-numbered free slot, and when none is free check 5
applies. No release is sent.

Placement commands
------------------

A placed segment gives one placement command for each page that it touches,
in ascending address order. For a command that starts at window offset ``c``
in page ``p``:

- host address = frame of page ``p`` times 4096 plus ``c`` modulo 4096
- length = the number of the segment's bytes in page ``p`` (1 to 4,096)
- packet-buffer address = the descriptor's packet-buffer address plus
  ``c - f``

.. list-table:: ``dma_data``
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 63:0
     - host address
   * - 95:64
     - packet-buffer address
   * - 108:96
     - length in bytes, 1 to 4,096
   * - 117:109
     - flow handle
   * - 127:118
     - 0

Commands of one slice leave on ``dma_`` in the order in which the slice
produced them. The order between commands of different slices is free.

Overlap trim
------------

In A0 a segment that starts below ``rcv_nxt`` ends in code 3, and software
places it. In A1 the slice drops the bytes below ``rcv_nxt`` and places the
rest. The kept bytes run from ``rcv_nxt`` to ``l`` and are merged as
in-order data, exactly as a segment with ``f == rcv_nxt`` would be, so
``rcv_nxt`` moves past ``l`` (or past the slot that the kept bytes reach)
and a release follows. The placement commands cover the pages of the kept
bytes and start at ``c = rcv_nxt``. With the rules above and the segment's
own ``f``, the host address, the length and the packet-buffer address of the
first command all move by the number of dropped bytes.

For example, with ``rcv_nxt`` at 5,100 a segment with ``f`` at 3,300 and a
length of 9,000 (``l`` at 12,299) gives three commands. They start at window
offsets 5,100, 8,192 and 12,288, have lengths of 3,092, 4,096 and 12 bytes,
and take packet-buffer addresses 1,800, 4,892 and 8,988 bytes above the
descriptor's. ``rcv_nxt`` then becomes 12,300.

A segment that ends below ``rcv_nxt`` lies wholly inside received data, and
A1 hands it to software with code 3 as A0 does. Its exception record carries
the descriptor's sequence number, length and packet-buffer address. Once
``rcv_nxt`` has reached 32,768, every segment that passes check 3 takes
code 3. Kept bytes that a valid slot already holds are written again, and
the merge frees that slot.

The page checks of a trimmed segment cover every page from ``f`` to ``l``,
also a page that holds dropped bytes only. Check 3 applies the page valid
mask to those pages, check 6 their page entries, and a corrected entry of
any of them sets STATUS bit 0.

Completion records
------------------

``cpl_`` carries three kinds of record. A release gives the new in-order
sequence number of a flow. An exception hands one segment to software and takes
two words. A lost record word stands in for a queued word that was read with an
uncorrectable ECC error.

.. list-table:: ``cpl_data`` words
   :header-rows: 1
   :widths: 12 22 66

   * - [63:62]
     - Word
     - Fields
   * - 2'b01
     - release
     - [31:0] new in-order sequence number, [40:32] flow handle,
       [43:41] code 0
   * - 2'b10
     - exception, first word
     - [31:0] sequence number of the segment, [40:32] flow handle,
       [43:41] exception code, [57:44] length from the descriptor
   * - 2'b11
     - exception, second word
     - [31:0] packet-buffer address from the descriptor,
       [40:32] flow handle
   * - 2'b00
     - lost record
     - [40:39] slice number, [43:41] code 5

.. list-table:: Exception codes
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Meaning
   * - 1
     - flow not resident
   * - 2
     - out of window (length, offset or page valid mask)
   * - 3
     - overlap with data already received (in A1 only a segment that ends
       below ``rcv_nxt`` or starts inside a slot)
   * - 4
     - interval list full
   * - 5
     - uncorrectable ECC error, or flow in error

Code 0 marks a release and never an exception. The two words of an exception
leave in consecutive transfers on ``cpl_``, with no other word between them.
An exception record is never merged with another record.

Releases are coalesced. While a flow's last release record still waits in the
completion queue of its slice, a new release of the flow overwrites the
sequence number of that record instead of adding one. The record is closed,
and a later release starts a new record, when the record is read from the
queue for sending, when an exception record of the flow is queued, or when the
flow is evicted. At most six words of a slice have been read from its queue
and not yet transferred on ``cpl_``. Four of them can be in the queue's
prefetch buffer or on their way into it, and two in the ``cpl_`` port register
and its skid entry, which the slices share. You can therefore check the
records of one flow as follows. Take the flow's releases and exceptions in the
order in which its slice produced them, and split the releases into runs at
every exception and evict. The flow's records on ``cpl_`` are then, in order,
a subsequence of the releases that contains the last release of every run,
with each exception in its place. The order between records of different flows
is free.

A record never leaves before its commands. Every release or exception record
is transferred on ``cpl_`` only at a later ``clk`` edge than the acceptance on
``dma_`` of every placement command that its slice produced before it.

A lost record word takes the place of exactly one queued word. When the second
word of an exception is lost, the lost word still follows the first word
directly. When the first word is lost, the second word still leaves, but words
of other slices may come between the lost word and it. A lost release also
loses every release that was merged into it. It is made good by the flow's
next release, if there is one, because that carries a later sequence number.

Context load and evict
======================

Context requests
----------------

A request is a message of one or five words on ``ctx_req``. The type of a word
is in bits 127:126.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Type
     - Word
     - Fields (other bits ignored)
   * - 2'b01
     - load header
     - [8:0] flow handle, [63:32] window base, [71:64] page valid mask
       (bit p set when page p can be used)
   * - 2'b10
     - load page word
     - [51:0] frame of page 2k, [115:64] frame of page 2k+1
   * - 2'b11
     - evict
     - [8:0] flow handle

A load is a header followed by exactly four page words for k = 0, 1, 2 and 3
in that order. The type bits of the four words after a header are not checked.
An evict is one word. A message whose first word has type 2'b00 or 2'b10 is a
bad request. It takes one word, is answered with status 3, and has no other
effect.

The context port handles one message at a time. ``ctx_req_ready`` stays high
while the words of a message arrive, so you may send a load's five words in
five consecutive cycles or with gaps. It falls after the message's last word
and rises again after the response has been accepted on ``ctx_rsp``. The
whole message is collected before it is passed to the slice.

Context response
----------------

.. list-table:: ``ctx_rsp_data``
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 8:0
     - flow handle (0 for a bad request)
   * - 63:32
     - load: the window base. Evict with status 0: the in-order sequence
       number ``base + rcv_nxt``. Otherwise 0.
   * - 121:120
     - status: 0 done, 1 flow not resident, 2 flow in error or an
       uncorrectable context or interval word, 3 bad request
   * - 127:126
     - op: 2'b01 load, 2'b11 evict, 2'b00 bad request

Load
----

A load writes the flow's window base, page valid mask and eight page frames,
and clears its interval list (``rcv_nxt`` 0, no valid slot). Only after the
last of these writes does the flow become resident with its error bit clear.
The response then leaves with op 2'b01, status 0 and the window base. A load
always succeeds. A load of a resident flow replaces its context.

While the load is carried out, the slice takes no segment. Segments that the
slice took before the load finish against the old context, and segments that
it takes after the load see the new one.

Note that a load does not close the flow's release record. If you load a
handle that is still resident, an open release record of the old context can
take the first release of the new one, and commands of the old context can
still be waiting for ``dma_``. Evict a flow before you load its handle again.

Evict
-----

An evict waits until the segments that the slice took before it have left the
pipeline, reads the flow's state, and clears the residency and error bits. The
response gives one of three outcomes.

.. list-table::
   :header-rows: 1
   :widths: 44 12 44

   * - Flow
     - Status
     - [63:32]
   * - resident, state correct or corrected
     - 0
     - ``base + rcv_nxt``
   * - not resident
     - 1
     - 0
   * - resident, error bit set or context or interval word uncorrectable
     - 2
     - 0

Status 1 takes precedence over status 2. In every case the evict is ordered
behind the slice's earlier traffic. Its response leaves only after every
placement command and every completion record that the slice produced before
the evict has been accepted on ``dma_`` and ``cpl_``. The evict also closes the
flow's open release record, so no record mixes releases from before and after
it. An evict therefore waits for as long as ``dma_ready`` or ``cpl_ready``
holds back that traffic.

Registers
=========

APB bridge
----------

The registers live in the ``clk`` domain and are reached over APB3 on
``pclk``. Every access has a setup phase of one cycle and an access phase that
lasts until ``apb_pready`` is high. The bridge carries each access into the
``clk`` domain and holds ``apb_pready`` low until the ``clk`` side has
performed it. While the core is out of reset, every access ends within 12
``pclk`` cycles of the start of its access phase, or of the bridge leaving
reset if that is later. ``apb_pready`` is high only in the last cycle of an
access, and ``apb_pslverr`` and ``apb_prdata`` are valid in that cycle.

A write takes effect, and a read samples its register, in one ``clk`` cycle
between the start and the end of the access. Registers are 32 bits wide at the
byte addresses below. Any other value of ``apb_paddr``, including an address
that is not a multiple of 4, ends with ``apb_pslverr``, read data 0 and no
effect. A write to a read-only register or bit is ignored without an error.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4444_5000
     - block identifier
   * - 0x004
     - CONTROL
     - WO
     - 0
     - [0] write 1 to clear all exception counters, reads 0
   * - 0x008
     - ECC_INJECT
     - RW
     - 0
     - [1:0] group, [3:2] slice, [4] double, [8] write 1 to arm (reads 0)
   * - 0x00C
     - STATUS
     - RO, W1C
     - 0
     - [0] corrected ECC error seen (W1C), [1] uncorrectable ECC error seen
       (W1C), [2] context port busy (RO), [3] interval list overflow seen
       (W1C) in A1, reads 0 in A0
   * - 0x010
     - EXC_COUNT1
     - RO
     - 0
     - exceptions of code 1
   * - 0x014
     - EXC_COUNT2
     - RO
     - 0
     - exceptions of code 2
   * - 0x018
     - EXC_COUNT3
     - RO
     - 0
     - exceptions of code 3
   * - 0x01C
     - EXC_COUNT4
     - RO
     - 0
     - exceptions of code 4
   * - 0x020
     - EXC_COUNT5
     - RO
     - 0
     - exceptions of code 5

Unlisted bits read 0. The reset values are taken at a core reset. A reset of
``pclk`` alone leaves every register as it is.

Status and counters
-------------------

STATUS bit 0 is set by every corrected word that the block uses. These are a
context or interval word read for a segment or an evict of a resident flow, a
page entry of a page touched by a segment that passes checks 1 to 5, and a
completion queue word. A corrected word read for a flow that is not resident is
not reported, because its contents are not used. Bit 1 is set by every
exception of code 5 and by every lost record word. Note that this includes
segments of a flow that is already in error. An evict that finds an
uncorrectable word reports it in its response only. You clear bit 0 or bit 1 by
writing 1 to it. Bit 2 is 1 from the first word of a context request until its
response has been accepted. In A0 bit 3 reads 0 and ignores writes. In A1 it
is the hole-overflow bit described below.

Each EXC_COUNT register counts the exceptions of its code over all four slices
and wraps at 2\ :sup:`32`. Lost record words are not counted. An exception is
counted, and sets STATUS bit 1 if its code is 5, no later than its exception
record is first offered on ``cpl_``. A read made after you have seen the
record therefore includes it.

Hole-overflow bit (A1)
----------------------

In A1 STATUS bit 3 is set by every exception of code 4, from any slice. It
stays set until you write 1 to it. Reads, writes of 0, counter clears and a
reset of ``pclk`` alone leave it set, and a core reset clears it. As with the
counters, the bit is set no later than the exception record is first offered
on ``cpl_``. The bit is set in the same ``clk`` cycle in which EXC_COUNT4
counts the exception.

A write of 1 clears the bit in the ``clk`` cycle in which the write takes
effect. If a code-4 exception sets the bit in that same cycle, the bit stays
set, so a report that arrives while you clear the bit is never lost. Because
that cycle isn't visible at the ports, you can place a report on one side of
the clear only from the timing of its segment and record.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Code-4 report
     - Bit 3 after the write of 1
   * - record first offered on ``cpl_`` before the write's setup phase
     - 0, unless a later report set it again
   * - segment accepted after the write's last cycle (``apb_pready`` high)
     - 1
   * - anything between
     - 0 or 1, so the order is free

In A0 a code-4 exception is only counted in EXC_COUNT4, and bit 3 reads 0.

ECC error injection
-------------------

Every write to ECC_INJECT stores bits 4:0, and a write with bit 8 set also arms
one injection with the bits of that write. The group selects the SRAMs: 0 page
table, 1 interval list, 2 context, 3 completion queue. The slice field selects
the slice, or for group 3 the slice's completion queue. The next write cycle of
that group after the arm stores every word that it writes with code bit 0
inverted, or with bits 0 and 1 inverted when bit 4 is set. The injection is
then spent. Each slice and each completion queue holds one armed injection, and
arming it again before it is spent replaces it.

Every SRAM word is a (64,57) SEC-DED code word, with data in bits 56:0 and
check bits in bits 63:57. A single inverted bit is corrected when the word is
read, and the function is unchanged. Two inverted bits make the word
uncorrectable.

The page table and the context word are written only by loads, so a page
table injection corrupts pages 0 and 1 (the first page word) of the next load
in that slice, and a context injection its context word. The interval list is
written by every merge and by loads. A segment that ends in an exception
writes nothing. The completion queue is written by every record that is
queued or overwritten. Because a following segment of the same flow may take
the merge result of an earlier segment by forwarding rather than from the
SRAM, an injected interval error shows only at the first segment that reads
the word.

An uncorrectable word has the following effects.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Word
     - Effect
   * - context word or interval list
     - code 5 for the segment, the flow's error bit is set, and the word is
       not written back
   * - page entry of a touched page
     - code 5 for the segment and no change to the flow
   * - completion queue word
     - a lost record word in its place
   * - read by an evict
     - status 2 in the response

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
may be asserted asynchronously and is released through a synchronizer in its
own domain. After power-up you must apply both, and hold ``presetn`` low until
``pclk`` has given three rising edges. The bridge takes ``presetn`` only on
``pclk`` edges, so its outputs, ``apb_pready`` included, keep their power-up
values until the third of these edges. ``pclk`` may stop while no access is
in progress.

Core reset
----------

``rst_n`` reaches the logic through the top's synchronizer and then through a
second one in each partition, so the block enters reset in two steps. A pulse
of ``rst_n`` of any width resets the whole block. The
descriptor ports, ``ctx_req`` and ``ctx_rsp`` can still transfer at the first
three rising ``clk`` edges after ``rst_n`` falls, and ``dma_`` and ``cpl_`` at
the first five. From then on, while the core is in reset, no port accepts a
transfer and no output is valid. ``dsc0_ready``, ``dsc1_ready`` and
``ctx_req_ready`` are low, and ``dma_valid``, ``cpl_valid`` and
``ctx_rsp_valid`` are low. A core reset discards every descriptor, command,
record and context request in the block, including those taken at the first
edges above, and drops every armed injection. A context request in progress
gets no response. Every flow becomes not resident and not in error. The SRAMs
keep their contents, but nothing stored in them is used until the flow is
loaded again. The registers take their reset values.

After ``rst_n`` is released, ``dsc0_ready``, ``dsc1_ready`` and
``ctx_req_ready`` stay low until every part of the block has left reset, which
the partitions do at the ninth rising ``clk`` edge after ``rst_n`` rises, and
they rise within 12 ``clk`` cycles after ``rst_n`` is first sampled high. The
first descriptor accepted after that is checked against the cleared state, so
a segment of a flow that was resident before the reset ends in code 1.

The bridge sees the core reset through a synchronizer in ``pclk``. It sees
the core in reset from the second rising ``pclk`` edge after the second rising
``clk`` edge after ``rst_n`` falls, and sees the end of the reset from the
fourth rising ``pclk`` edge after the fifth rising ``clk`` edge after ``rst_n``
rises. While it sees the core in reset, every access that it has not yet
passed to the ``clk`` side ends within two ``pclk`` cycles of the start of its
access phase with ``apb_pslverr``, read data 0 and no effect. An access that
it has passed to the ``clk`` side ends as that side decided, whatever the
timing of the reset. If the ``clk`` side performed it before its own reset,
the access ends normally and the reset then undoes a write. Otherwise it ends
with ``apb_pslverr``, read data 0 and no effect.

If the bridge has seen the core in reset before ``rst_n`` rises, an access
whose setup phase ends at one of the first four rising ``pclk`` edges after
``rst_n`` rises ends with ``apb_pslverr``. One whose setup phase ends at the
seventh edge or later is performed. At the fifth and sixth edges either can
occur. A request left over from before the reset is never performed after
it.

APB reset
---------

A reset of ``pclk`` alone returns the bridge to idle. The registers and all
traffic on the ``clk`` ports are untouched. The bridge works normally up to
the second rising ``pclk`` edge after ``presetn`` falls and is held in reset
from the third. It leaves reset at the fourth edge after ``presetn`` rises and
can start an access from the fifth.

An access that ends by the second edge after ``presetn`` falls ends normally.
The bridge starts an access at the end of its setup phase, or up to two
``pclk`` cycles later when the access directly follows another. An access that
it has started but not ended when it enters reset gets no response, and the
``clk`` side performs it in full. An access that it has not started waits with
``apb_pready`` low. If ``apb_psel`` is still high when the bridge leaves reset,
the bridge takes the access as a new one and performs it, also when it was
already performed before the reset. Every request that the bridge starts is
performed exactly once, because the bridge starts a request only once the
``clk`` side has finished the previous one.

Test mode
---------

``test_mode`` at 1 bypasses the reset synchronizers, so that a tester drives
the resets directly. ``scan_en`` at 1 shifts the scan chains and keeps the
clock gates open. Both inputs are 0 in functional operation. With
``test_mode`` at 1 and ``scan_en`` at 0 the block still works as described
here, except that every level takes ``rst_n`` (and the bridge ``presetn``)
on the same edge instead of through its synchronizers.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one flow, slot
or register. Where it says that the order is free, the block picks one order,
and a checker must accept either and follow the order that the outputs show.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Meeting
     - Outcome
   * - Both descriptor ports, one slice
     - The slice takes one request every two cycles, chosen round-robin among
       port 0, port 1 and the context port. A port whose overflow register
       also waits for that slice may go ahead of the other port, but never
       ahead of the context port. The order between the ports is free. A
       port's oldest waiting descriptor for the slice is taken after at most
       two other requests.
   * - Both descriptor ports, one flow
     - As above. The slice processes the segments one after the other in the
       order that it took them, and the second sees the interval list as left
       by the first, even when it follows two cycles later.
   * - One port, one flow
     - Processed in the order accepted.
   * - Context request and a segment of its flow (or slice)
     - Segments that the slice took before the request are finished against
       the old state first. A segment still waiting in the top when the
       request arrives may go before or after it, so the order is free. A
       segment accepted after the request's response has left is processed
       after the request.
   * - Load and segments arriving between its words
     - A load is passed to the slice only when all five words are in, and the
       slice takes nothing else until its last word. Segments that arrive
       meanwhile wait and are processed before or after the whole load, never
       against part of it.
   * - Evict and records still queued
     - Every record of the slice queued ahead of the evict leaves on ``cpl_``
       before the response, and the flow's open release record is closed.
   * - Release and the sending of the same record
     - If the release arrives while its flow's open record is being read for
       sending, the record leaves with the old number and the release starts
       a new record. The meeting cycle isn't visible at the ports, so either
       outcome fits the coalescing rule.
   * - Two exceptions of one flow
     - Two separate two-word records in the order of their segments. Each
       closes the flow's open release record.
   * - Trim and the merge of the flow's previous segment
     - In A0 the segment ends in code 3. In A1 the trim compares with
       ``rcv_nxt`` as left by the previous segment, also when it follows two
       cycles later, and the next segment sees the list as left by the trim.
       A segment that ends in code 3 leaves the list unchanged for the next
       one.
   * - Trim and an evict of its flow
     - In A0 the segment's exception record leaves before the evict
       response. In A1 the evict waits for the trim, its response gives
       ``base + rcv_nxt`` after the trim, and the trim's release leaves
       before the response.
   * - Trim and an uncorrectable word
     - An uncorrectable context word or interval list gives code 5 and sets
       the error bit in A0 and A1, because check 2 comes first. In A1 a trim
       that takes the forwarded list of the previous segment does not read
       the stored word, so it is placed, and its write-back stores a correct
       word. An uncorrectable page entry of any page from ``f`` to ``l``
       gives the trim code 5 with no command or release, where A0 gives
       code 3 because check 4 comes first.
   * - STATUS write of 1 and a hardware set of the same bit in one cycle
     - The bit stays set.
   * - Counter clear and exceptions of that code in one cycle
     - The counter holds the number of those exceptions.
   * - ECC_INJECT arm while an injection is pending
     - The new arm replaces the pending one for that slice or queue.
   * - Register read and a hardware update
     - The read returns the value before or after the update, so the order
       is free.
   * - Core reset and an APB access
     - The access ends with ``apb_pslverr``, or normally if the ``clk`` side
       performed it just before the reset. The reset undoes any such write.

Latency and rate
================

Latency is counted from the ``clk`` edge at which a descriptor is accepted to
the first edge at which ``dma_valid`` is high with its first placement
command. Without contention it is at most 14 cycles. Without contention means
that no other request is waiting for or passing through the descriptor's
slice, no other slice has commands waiting for ``dma_``, and ``dma_ready`` is
high.

Each descriptor port sustains 595.2 Mpps, the rate of minimum-size frames on
a 400 Gb/s link, with both ports at that rate and handles spread over the four
slices, and one descriptor every two cycles (600.2 Mpps) for all the traffic
of one port on one slice, while ``dma_ready`` and ``cpl_ready`` stay high.
Traffic of both ports on one slice shares that slice's rate of one segment
every two cycles. A segment that touches several pages holds the slice for one
cycle per placement command and release, so segments of one slice must average
at most two such words each to keep the rate.

The rate is that of a source that keeps a schedule of one descriptor a slot
and sends back to back to catch up after ``ready`` was low, as a parser with
its own descriptor queue does. A source is k slots behind when k of the
descriptors due by the end of a slot have not been accepted. With both ports
at 595.2 Mpps, minimum-size segments in order (one placement command and one
release each) and random handles, such a source falls at most 40 slots behind
its schedule. At 600.2 Mpps with one placement command per segment, ``dma_``
needs every cycle, so a cycle lost while descriptors wait is never made up,
and no bound is given. A dropping source instead offers each descriptor at the
start of its slot and holds it until it is taken, and a slot that starts while
it still waits is lost. With the same traffic at 595.2 Mpps it gets at least
593 Mpps, because descriptors in a row from both ports to one slice wait for
its holding registers.
