==========================
Mammatus-DDP design review
==========================

The plan was worked through with concrete cases before any design work, to
find faults that could be shown step by step. Each row gives the failing case,
its severity, the fix now in the specification or the reason for none, and the
bench run or flow run that covers it. Rows S1 to S5 were found separately and
are settled in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 32 18

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - high
     - Residency was kept in the context SRAM word, which a core reset does
       not clear. After ``rst_n`` pulses in mid-traffic, the next descriptor
       of a flow loaded before the reset still finds it resident and is
       placed through its old page frames into memory that the host has
       freed. After power-up about half of the random words decode as
       resident.
     - Residency and error bits are 128-bit flop vectors in each slice,
       cleared by the core reset. They have no clock gate, so the reset
       always reaches them.
     - core_reset
   * - R2
     - high
     - An evict was answered once the slice had drained, while the flow's
       commands and open release record still waited in ``u_cmpl`` behind a
       low ``dma_ready``. The host frees the pages and loads a new flow into
       the handle. The old commands then write the freed pages, and the new
       flow's first release merges into the old record.
     - The slice sends an evict marker behind the flow's last ``cmd_`` word.
       ``u_cmpl`` closes the open record at the marker and reports it only
       when every record ahead of it has been accepted on ``cpl_``. The
       context hub answers after both the slice and ``u_cmpl``.
     - evict
   * - R3
     - high
     - A completion update at a FIFO head waited until the command ahead of
       it had been accepted on ``dma_`` through a registered ready. Each
       in-order segment then took three cycles in ``u_cmpl``, 400 Mpps
       against the 595 Mpps that one slice must carry alone.
     - Updates, exception records and markers leave the FIFO at once into a
       hold FIFO, which waits only for the slice's commands granted before
       them and takes no ``dma_`` cycle.
     - one_slice, stalls
   * - R4
     - high
     - An uncorrectable interval word was merged, forwarded without an error
       flag and written back with fresh check bits, so the bad value became
       valid. A double error in a page entry, found in S5 after the merge,
       still moved ``rcv_nxt`` and released data that had gone to software.
     - An error bit travels with merge results and forwarding entries. An
       uncorrectable context or interval word is not written back and sets
       the flow's error bit. An uncorrectable page entry cancels the
       segment's write-back, forwarding entry and completion update.
     - ecc
   * - R5
     - high
     - The south strip of 20 um had to carry about 700 nets of ``u_slice2``
       and ``u_slice3`` west, because the top has only vertical M7 over a
       partition. M4 and M6 in 20 um give about 455 usable tracks.
     - The strip is 40 um, against 31 um needed, in a bounding box of
       360 x 420 um.
     - top global route congestion map
   * - R6
     - medium
     - During a core reset an APB access waited with ``apb_pready`` low and
       took effect after the reset, because nothing on ``pclk`` knew of the
       reset. Software that releases the reset over the same bus deadlocks.
     - The core reset state is synchronized into ``pclk``. While it is set the
       bridge ends every access with ``apb_pslverr``, and after it the
       ``clk`` side takes a request only once it has seen the request low.
     - core_reset, apb_reset
   * - R7
     - medium
     - The A1 trim moves a segment's first placed byte. In A0 the first
       command's packet-buffer address always equals the descriptor's, so
       synthesis keeps no adjustable offset. A1 would need about 150 spare
       cells in S6 or would copy the wrong bytes.
     - S3 forms the packet-buffer base (address minus first offset), and S6
       adds each command's first offset, so the trim changes only the merge
       cycle. A1 gets its own equivalence check.
     - workload
   * - R8
     - medium
     - Each descriptor port had one steering register. When both ports'
       next descriptors named one slice, the loser lost its slot for good.
       With uniform handles that is 1.75 descriptors a slot, or 525 Mpps a
       port.
     - One holding register for each port and slice, and one overflow
       register for each port.
     - workload
   * - R9
     - none, rejected as stated
     - The ``dma_`` and ``cpl_`` outputs were said to miss their 420 ps
       output delay because ``clk`` entered on the north edge, about 345 ps
       of insertion delay away.
     - Port budgets count from the mean clock arrival at the port registers,
       so insertion delay does not consume them. What remains is the skew of
       the port registers, which ``clk`` entering at the inner corner and
       balancing to the mean keep within the kit's bound.
     - sign-off timing of ``ddp_top``
   * - R10
     - low
     - The ``ctx_`` outputs were launched from the hub, 190 um or more from
       the north pins, on wires that shared the channel between ``u_slice0``
       and ``u_slice1`` with supply straps. The path fitted on paper (about
       235 ps of 433) with little margin.
     - The context port is registered at the north pins in the 40 um band.
     - sign-off timing of ``ddp_top``, top global route congestion map
   * - S1
     - high
     - A flow has ``rcv_nxt`` at 5000, and retransmitted segments at offsets
       1000 and 3000 are both refused for overlap. Their records held only
       the handle, the in-order sequence number and the code, so they were
       identical and could be coalesced into one. Software never learned
       either segment's sequence number, length or packet-buffer address, so
       it could neither copy the payload nor free the buffer. A segment
       refused for a full interval list lost new data the same way.
     - An exception is a two-word record with the handle, code, segment
       sequence number, length and packet-buffer address. It travels through
       ``cmd_``, the completion queue and ``cpl_`` as one unit, leaves back to
       back, is never coalesced, and closes the flow's open release record.
     - exceptions
   * - S2
     - high
     - A completion tag had 15 bits in a queue word, so its wrapping
       comparison held for 16,384 commands. With ``cpl_ready`` low, four
       flows of one slice each missing their first segment take about 21,800
       commands without a release, which neither fills the queue nor stops
       traffic. A queued record's tag then seems to lie ahead of the accepted
       count. The record and every record behind it never leave, and an evict
       of its flow is never answered.
     - Each record word waits in a hold FIFO, before the queue, for the
       slice's commands granted before it. No tag is stored in the queue.
     - tag_wrap
   * - S3
     - high
     - Segments Z, A and B of one flow arrive back to back. Z moves
       ``rcv_nxt`` from 0 to 1000. A has an uncorrectable page entry, so its
       forwarding entry is cancelled, and B then used its own read, made
       before Z's write-back. B merged against ``rcv_nxt`` 0 and wrote that
       back over Z's result. Z's release had already gone, so the flow's
       completions stopped.
     - Only the failed segment's entry is cancelled. The next segment takes
       the youngest remaining valid entry of its flow, and its own read only
       if there is none, chosen late at the merge input.
     - ecc
   * - S4
     - medium
     - The reset synchronizers asserted asynchronously, while every
       functional flop takes reset through its data input. A ``presetn``
       falling just before a ``pclk`` edge could reset the bridge's address
       and data flops and miss its request flop, so the ``clk`` side wrote a
       wrong value or a wrong register during an APB reset alone. The core
       reset state carried into ``pclk`` had the same fault.
     - Every ``ddp_reset_sync`` follows its asynchronous pair with two plain
       flops in its own domain, for ``rst_n``, ``presetn`` and the core reset
       state in ``pclk``. The bridge's held address and data registers have
       no reset.
     - apb_reset, core_reset, sign-off timing of ``ddp_top``
   * - S5
     - high
     - A load needs five 128-bit words, and each slice input was arbitrated
       word by word, so a segment could come between them. The slice then
       either hung waiting for the next load word behind the segment, or set
       residency after the first word and placed a segment through the
       previous flow's page entries.
     - The context hub collects the whole load before it offers it, and keeps
       the slice's input until the last word. The slice takes no segment
       after the header and sets residency only after its last write.
     - evict

Two changes followed the first synthesis and have not been reviewed in this
way yet. ``HOLES`` was set to 5, and the completion partition came out at
31,787 cells against 18,500, so its outline and the top floorplan around it
change.
