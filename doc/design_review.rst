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
       bridge ends with ``apb_pslverr`` every access that it has not passed
       to ``clk``. The ``clk`` side acknowledges every request, as performed
       or, when it sees the request during its reset, as refused, and the
       bridge reports that outcome. A request left over from before a reset
       is refused, never performed.
     - core_reset, apb_reset, apb_core_reset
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

Findings on the first full pass
===============================

The first pass through GDS and sign-off (runs 6 and 7, every level SIGNOFF
OPEN) was read against its reports. Each row gives the miss as the reports
show it, the fix at its cause, and the run or test that shows the fix. A row
whose fix is not yet shown by a run says so.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 32 18

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - C1
     - high
     - The far slices could not be reached in one cycle per hop as laid out.
       Top setup was -462.8 ps at 183 endpoints. The placer had moved the
       ``req_`` transport registers of ``u_slice3`` 70% of the way to the
       hub, so the arbiter's grant drove its multiplexer 200 um away, and the
       last 240 um ran along the strip with detours.
     - Every top-level hop has a planned length, register place and net
       count (plan, Top-level hops). The transport registers of the far
       slices are placed by the floorplan and fixed: ``req_`` and ``rsp_``
       beside the arbiters, ``cmd_`` under the pins of ``u_cmpl``. The
       latency stays 14 cycles. The change was reviewed before it was built
       (rows T1 to T8).
     - run 8, top placement and global route on the partitions' clock-tree
       views: setup -53.4 ps at global route (run 6: -392.8 ps), no
       overflow. Run 12, the same views: -0.4 ps after the tree, -7.7 ps
       at global route and -64.7 ps routed and extracted, where the
       north band's hops to the hub run on M2 and M3. Run 13, every top
       net buffered to at most 100 um: -15.5 ps after the tree and +2.4 ps
       at global route; its route had not ended, so not extracted. Run 14
       on the slice's final views: -88.1 ps routed and extracted. Run 15
       found that the worst of those paths came from the tree, not the
       hops: the routed hub branches arrive 38 to 63 ps earlier than the
       estimate that the tree was balanced on, the band's 2 to 7 ps (row
       C4). Run 16 gave the core reset's last stage a copy for each group
       of registers (plan, Clocks, resets and modes): its dev top, routed
       and extracted, fails at 3 register endpoints (-34.1 ps, TNS
       -47.9 ps; run 15: 4, -246.6 ps), none of them a reset path. Open.
   * - C2
     - high
     - The ``pclk`` scan chain was timed against ``clk``. ``scan_in[15]``
       into the APB bridge was the top's worst endpoint, and ``scan_out[2]``
       missed output setup by 141.2 ps.
     - Each scan port counts from the mean arrival of its chain's clock:
       ``scan_in[15]`` and ``scan_out[15]`` from ``pclk``, the others from
       ``clk`` with one shift period for setup at the functional period.
       The functional mode holds ``scan_en`` at 0, so no flop takes ``SI``,
       which the equivalence check proves. ``scan_out[2]`` missed only
       because its chain ends in ``u_slice3`` and was held to one ``clk``
       period.
     - the top's sign-off timing on run 6's database with the new
       constraints, both modes: ``scan_in[15]`` +9,320 ps, ``scan_out[2]``
       +9,022 ps, and the early check in CI
   * - C3
     - high
     - ``dma_ready`` and ``cpl_ready`` come straight from the top's south
       pins but took the 0 ps minimum of a register-fed input in
       ``u_cmpl``'s budget. Flat hold was -63.0 ps at the fast corner.
     - Pin-fed inputs take their own minimum of -10 ps in ``u_cmpl``, the
       tolerance within which the top places the partition's mean arrival on
       its own by advancing the clock pin (row C4). ``u_cmpl`` repairs the
       spread of its own registers. A minimum of -60 ps was tried first and
       could not be met: the port registers spread 40 ps around the mean,
       and the hold buffers that it needed at the fast corner broke setup at
       the slow one.
     - run 9 of ``u_cmpl``. Open: flat timing was not run again, since the
       top was not rebuilt.
   * - C4
     - high
     - The top's clock tree was not designed. 500 of 1,045 port registers
       stood beyond the 41.7 ps bound from their mean, the west-edge port
       registers 64.9 ps from the mean of the top's registers, and the
       top's spare flops had 675 ps of clock slew.
     - A fixed trunk from ``clk`` at the inner corner through the channel
       pockets, a branch for each partition reached earlier by its view's
       insertion delay, and a branch for the clock gates and one for the
       other flops of each region, spare flops included, balanced after the
       tree (plan, Clock tree of the top).
     - run 8, the own clock report after the tree: the partitions' flops
       arrive within 410 to 432 ps (558 to 641 ps in run 6). Run 10 found
       that the builder had never grown the region branches (CTS-0105) and
       that the delay groups held one flop each; with both fixed, every
       register and partition pin lies within 484 to 532 ps and the port
       registers within 26.8 ps of their mean after the tree (run 10b,
       placement estimate). Run 10b's sign-off put every functional register
       within the bound and three spare flops beyond it, and found the tree's
       long-wire repeaters off the supplies. Run 11 takes the spare flops
       off the scan chains and connects the repeaters before they are kept
       from the repair (port registers within 19.6 ps slow and 24.6 ps fast
       after the tree, placement estimate). Run 15: the balance adds each
       branch's shift from the estimate to the routed extraction, measured
       on run 14's dev top (plan, Clock tree of the top); its dev top met
       setup after the tree and at global route. Run 16's dev top,
       routed and extracted (own clock report): the branches' means within
       11 ps of one another and the port registers within 22.0 ps slow and
       15.0 ps fast of their mean, but the groups inside the hub's branch
       spread over 126 ps. Open: not signed off since.
   * - C5
     - medium
     - The top's spares took 10.75% of its cell area and still left a cell
       85 um from a spare, because they covered only the cells placed at
       global placement.
     - Spares cover every free row of the top, in the strips, the bands and
       under ``u_cmpl``, not only the cells placed at global placement.
     - run 8, the own spare report: every cell within 17.9 um. Open: the
       cover takes 117 sets, 4.72% of the top's cell area (3.96% after the
       tree; 4.78% at placement in run 11), against 2% (row T2).
   * - C6
     - medium
     - ``test_mode`` reached 1.54 ns of slew at sign-off, although its hook
       buffered the pin.
     - ``repair_design`` works from a list of drivers that the resizer keeps
       from the timing-driven global placement, and ``insert_buffer`` does
       not renew it, so the hook's repair never saw its own pin buffer. The
       hook now builds the tree from the port first, then inserts the pin
       buffer and repairs again.
     - a replay of run 6's global placement: the worst slew on the
       ``test_mode`` nets falls from 2,048.6 ps to 176.4 ps. The top was not
       routed again.
   * - C7
     - medium
     - Both partitions' worst setup paths started at high-fanout select
       registers: ``u_split.read_select`` to ``u_split.cmd_data`` in the
       slice (-22.8 ps, four buffer levels for 406 loads) and
       ``u_hold.read_select`` to ``u_queue.exec_slot`` in ``u_cmpl``
       (-30.0 ps). ``u_cmpl`` also missed shift setup by 12.4 ps at
       ``cmd0_data``, because its port budgets scaled with the 10 ns shift
       period and left 225 ps inside the cycle.
     - The read selects are kept in several copies, each for one part of
       the head entry, and ``u_hold`` takes its head valid from a copy of
       its own and a per-entry flag. The partitions' budgets stay those of
       the functional cycle in shift. With the split fixed, the slice's next
       worst path (-13.7 ps) was the same pattern in the merge cycle:
       ``s4_recent_match`` selects the list for 198 loads. Six copies of it
       were tried, but synthesis merged them into one register, because
       their inputs are equal, so that path is left to the ECO stage.
     - run 9: the slice passes setup at sign-off after the ECO stage (the
       split no longer among the worst paths). Run 10: ``u_cmpl``'s ECO
       removes the ``cmd*_data`` hold buffers that the routed tree no longer
       needs and repairs the decode path in two passes, and its sign-off
       passes (setup +10.7 ps, SIGNOFF PASS). Run 15, on run 14's new
       route of ``u_cmpl``: two ECO passes, a Vt swap of 16 cells and a
       slew split of one net, and its sign-off passes (setup +8.6 ps, hold
       +4.6 ps, SIGNOFF PASS).
   * - C8
     - medium
     - 72 scan-enable pins of ``u_cmpl`` were over the 320 ps slew limit
       (worst 387.7 ps, 105 flops on one buffer), and six clock pins reached
       64.0 ps behind gated trees collapsed into one ``BUFx4f`` for nine
       flops.
     - The flow builds the scan-enable tree by location (leaves of at most
       24 pins in 12 um tiles) and sizes each collapsed clock buffer by its
       sinks (``BUFx6f`` above six).
     - run 9 of both partitions: the slice passes the electrical and clocks
       checks; run 10: ``u_cmpl`` passes them too (clock slew 57.6 ps at
       most, SIGNOFF PASS).
   * - C9
     - medium
     - The A1 trim's timing reserve was a placement figure from run 3 that
       rested on an estimate.
     - The trim is written as a patch (its RTL, model and bench), and a
       check on the routed slice compares the slack at each of the 65
       endpoints where its logic lands with the delay of a spare-cell chain
       at 20 um hops. The reserve is not met: the merge's in-order select
       keeps 13.9 to 106.7 ps where the chain needs 332 ps, and the trim's
       S5 compare ends 18 ps late. No A0 change has been made for it yet.
     - run 9, the reserve check on the routed slice; run 13, the trim
       bound and routed on the signed-off slice (133 spare gates, proved):
       -368.7 ps at ``s5_first`` with extracted parasitics; open (pending
       row ``a1_merge_reserve``)
   * - C10
     - medium
     - Eight mutant survivors were argued, not tested. Error injection
       reached only page banks 0 and 1 and data bit 0.
     - The bench corrupts any bit of any SRAM word through a backdoor in the
       SRAM models, sweeps single errors over every bit of every SRAM and
       double errors of every class, and checks each SRAM's corrected-error
       report alone. Slice 1, 15, 28 and 91 are caught. Slice 100 and
       ``u_cmpl`` 27 change states that the RTL never reaches (``entry1``
       is read only in the other slot phase, and ``ahead`` never exceeds 2).
       Top 95 (once 94) needs 260,096 code-5 exceptions, more than the
       bench's time allows, and the counter cannot be loaded from outside.
       Top 9 changes a port order that the specification leaves free.
     - mutants at commit 9e32f9e: slice 30 of 30 (control 19 of 20),
       ``u_cmpl`` 29 of 30 (20 of 20), top 29 of 30 (19 of 20); ecc run
   * - C11
     - low
     - The slice's ECO variant stopped in detailed route with DRT-1231 on a
       pin that had lost its access point, and ended with 29 violations.
     - Removing the wires of the nets at the stopped pin did not help: the
       violations stood at pins of untouched cells, where a new route met a
       kept wire, and every retry stopped at the same pin. The ECO stage now
       routes every signal net again from its global route in one detailed
       route, keeping the clock wires, and fails on a router stop, a
       violation or an unrouted net.
     - run 8, the timing ECO of run 6's slice: 0 violations in 21 minutes,
       setup +5.0 ps and hold +1.5 ps at sign-off
   * - C12
     - low
     - The README opened with a picture of one partition and gave the cell
       count as synthesized.
     - The README opens with the routed top and its partitions, drawn from
       the GDS, and gives the cells as placed per level and in total.
     - README
   * - C13
     - low
     - CI took 25 minutes against its aim of 20, because the mutated bench's
       build (21 minutes) shared the processors with the layout jobs.
     - The mutants run in a job of their own that starts first, so that
       the three bench builds compile side by side (in one sign-off run the
       mutated build had waited 29 minutes for processors). The completion
       partition runs through its floorplan only, with its early check on
       that database and the top synthesized against its abstract. The
       early checks take two threads each.
     - run 11: ``.ci/run`` from an empty build folder, 9 of 9 jobs in
       2,259 s on a machine shared with layout runs (load 8 to 27 on 15
       cores), against 4,064 s for the old structure on the same machine.
       The CI machine then took 2,256 s, and failed in the top's early
       check (a false path to scan pins that the synthesized netlist lacks).
       Each bench build had spent 27 minutes compiling one C++ function of
       212,863 lines, since Verilator inlined every task of the testbench
       into its main process. Run 12: the tests and their larger steps run
       as forked processes, the compile takes 49 s, the bench and coverage
       checks take about 270 s and the mutants 925 s at -j 4 beside two
       detailed routes, and the top's early check passes in a fresh clone
       (273 s after the slice's placement, which took 820 s). A full
       ``.ci/run`` of commit 2a62e4d from a fresh clone with an empty HOME
       passed 9 of 9 jobs in 993 s beside a detailed route on 8 threads.
       Open: not timed on the CI machine.

Review of the top's hops
========================

The change of row C1 was reviewed before it was built, from the
requirements and the changed plan alone, to find faults that could be shown.
The rows below are the faults found and their fixes in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 32 18

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - T1
     - high
     - The far slices, 170.1 um tall on a 40 um strip, reached y 210.1 and
       crossed the notch line at 210, with no room for the core's inset.
     - The bounding box is 370 x 424 um, so the notch line is at 212.
     - run 8 floorplan
   * - T2
     - high
     - The top's cells can stand in about 34,000 um2 of regions, which need
       at least 53 lattice points of spares, 3.6% of the synthesized top's
       cell area, against the plan's 36 points at 2%.
     - The plan lets the 20 um cover set the top's spare count, and the
       measured share stands open against 2%.
     - run 8, the own spare report (4.72%, 17.9 um)
   * - T3
     - medium
     - ``u_cmpl`` lies under the whole of ``u_slice1``, so at least 205 of
       ``u_slice1``'s nets go west through the 10 um channel between them,
       91% of its tracks, and the context and APB wires were planned there
       too.
     - That channel is 11.5 um (262 tracks) and carries only
       ``u_slice1``'s nets. The context and APB wires run on M7 over
       ``u_slice0``.
     - run 8 floorplan and global route (no overflow)
   * - T4
     - medium
     - The plan did not say that the transport registers take no word while
       the top is in reset, when a far slice may still offer one.
     - Their readies reset to 0 (``ddp_top_transport``, ``ddp_top_skid``),
       and the plan says so.
     - core_reset
   * - T5
     - low
     - The east margin was given as 5.8 um. It was 2.2 um.
     - Corrected with the new box, about 3 um inside the core's edge.
     - plan
   * - T6
     - low
     - The hop table left out the readies, the context hub to the
       arbiters, and the ``exc_``, ``ecc_fix`` and ``inj_`` nets of the far
       slices (up to 450 um, 233 ps of margin), and its net counts did not
       match the buses.
     - Every hop is listed with its bus width, and the least margin is
       given as 230 ps.
     - plan
   * - T7
     - low
     - Figures of the old ``u_cmpl`` outline stood in the text (SRAM rows,
       the area outside the SRAMs).
     - Corrected.
     - plan
   * - T8
     - low
     - The core reset synchronizer's last flop was planned at the inner
       corner, where three channels meet and no top cell may stand.
     - It stands at the west end of the south strip.
     - run 8 placement. The flop's new place left the register file's
       counters 570 um away, so the event counts are now fixed in the hub
       region with the flags.
