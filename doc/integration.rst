========================
Mammatus-DDP integration
========================

Mammatus-DDP (``ddp_top``) is the zero-copy TCP placement engine of an
800 Gb/s SmartNIC, delivered as one hard block in ASAP7 that runs at 1.2 GHz.
It takes segment descriptors from the two 400GbE parsers on its west edge,
sends placement commands and completion records to the DMA engine on its
south edge, and takes context requests and APB3 on its north edge. It holds
four instances of the slice partition ``ddp_slice`` and one of the completion
partition ``ddp_cmpl``, 36 SRAMs in all. The block is an L, and the northeast
quarter of its bounding box is left for the packet-buffer controller. What is
seen at the ports and registers is specified in the interface, and the
floorplan, clocking and budgets are derived in the plan.

The design is not signed off. In run 9 the slice passes setup (+19.0 ps) and
hold (+4.4 ps) at sign-off after its timing ECO, and the completion partition
misses by the figures under Open misses. The last routed top is that of
run 6. The top was then redesigned and taken to global route only (run 8).

Outline and notch
=================

Coordinates are in um from the southwest corner of the die. The die is an L
in a box of 370 x 424 um, and the core follows it 1.08 um inside. The
vertices run counterclockwise from the southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Vertex
     - Die
     - Core
   * - southwest
     - (0, 0)
     - (1.08, 1.08)
   * - southeast
     - (370, 0)
     - (368.92, 1.08)
   * - east end of the notch
     - (370, 212)
     - (368.92, 210.92)
   * - inner corner
     - (185, 212)
     - (183.92, 210.92)
   * - north end of the notch
     - (185, 424)
     - (183.92, 422.92)
   * - northwest
     - (0, 424)
     - (1.08, 422.92)

The L covers 117,660 um2 of the 156,880 um2 box. The notch runs from x 185
to 370 and from y 212 to 424 (185 x 212 um) and is yours for the
packet-buffer controller. The block has no rows there, and its database
blocks placement and every routing layer over the notch, so no cell, wire or
supply strap of the block enters it. Note that the top's GDS holds one box
on layer 31/0 over the notch, a layer that the kit does not name (run 8,
layout XOR record). No pin stands on the east edge or on the notch's west
wall.

The block uses M1 to M7 and nothing above. Signals route on M2 to M7 at the
top and on M2 to M6 inside the partitions, so over a partition the top has
only M7. M8 and above are free for the chip.

Partitions
----------

The partitions are placed in ``R0``. The outlines below are fixed at RTL
freeze and locked in the sign-off limits.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 18 24

   * - Cell
     - Outline
     - Core
     - Pin edges
     - SRAMs
   * - ``ddp_slice``
     - 82.782 x 170.1 um
     - 0.54 um inside the outline
     - south
     - 4 x ``fakeram_256x64``, 4 x ``fakeram7_128x64``
   * - ``ddp_cmpl``
     - 108.216 x 160.11 um
     - 0.54 um inside the outline
     - north, west, south
     - 4 x ``fakeram_256x64``

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Instance
     - Cell
     - x (um)
     - y (um)
   * - ``u_slice0``
     - ``ddp_slice``
     - 5 to 87
     - 214 to 384
   * - ``u_slice1``
     - ``ddp_slice``
     - 97 to 180
     - 214 to 384
   * - ``u_cmpl``
     - ``ddp_cmpl``
     - 72 to 180
     - 42 to 202
   * - ``u_slice2``
     - ``ddp_slice``
     - 190 to 273
     - 40 to 210
   * - ``u_slice3``
     - ``ddp_slice``
     - 283 to 366
     - 40 to 210

The places are rounded to the um. The floorplan snaps each partition to the
routing tracks, and the exact places are in the top's GDS. The channels
between partitions are 10 um wide, and 11.5 um between ``u_slice1`` and
``u_cmpl`` (run 8 floorplan), under the 12 um limit. The top's cells
stand in the north band (y 384 to 424), the hub region (x 0 to 72), the
region under ``u_cmpl`` (y 0 to 42) and the south strip (x 185 to 370, y 0
to 40), as the plan describes in section Outline and placement.

Pins
====

The port budgets count from the mean clock arrival at the block's port
registers and not from the clock pin, so the block's insertion delay does not
use them up (the plan, section Port budgets). The chip's logic must deliver an
input within the maximum input delay after that mean arrival, and it takes
the maximum output delay of the cycle for itself. The column Inside is what
the block keeps, which is the period less the 25 ps of setup uncertainty and
the delay. Each input is timed as driven by ``BUFx4_ASAP7_75t_R``, each
output drives 4 fF, and sign-off holds the pins to the kit's 320 ps slew
limit.

Pins are 0.4 x 0.024 um at a pitch of 0.24 um, on M4 on the west edge and
on M5 elsewhere. The positions below are the spans of each group, rounded
to the um. The exact pin shapes are in the top's GDS.

West edge
---------

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 10 18 18

   * - Pins
     - Dir
     - y (um)
     - Clock
     - Delay, max and min (ps)
     - Inside (ps)
   * - ``dsc0_valid``, ``dsc0_data[127:0]``
     - in
     - 130 to 161
     - ``clk``
     - 330, 0
     - 478
   * - ``dsc0_ready``
     - out
     - 130 to 161
     - ``clk``
     - 330, 0
     - 478
   * - ``dsc1_valid``, ``dsc1_data[127:0]``
     - in
     - 95 to 126
     - ``clk``
     - 330, 0
     - 478
   * - ``dsc1_ready``
     - out
     - 95 to 126
     - ``clk``
     - 330, 0
     - 478
   * - ``scan_en``, ``test_mode``
     - in
     - 83 to 91
     - ``clk``
     - 330, 0
     - constant in each mode
   * - ``scan_in[14:0]``
     - in
     - 83 to 91
     - ``clk``
     - 330, 0
     - see Scan and test
   * - ``scan_out[14:0]``
     - out
     - 83 to 91
     - ``clk``
     - 330, 0
     - see Scan and test
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - 83 to 91
     - ``pclk``
     - 330, 0
     - 9,645

North edge
----------

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 10 18 18

   * - Pins
     - Dir
     - x (um)
     - Clock
     - Delay, max and min (ps)
     - Inside (ps)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``
     - in
     - 3 to 22
     - ``pclk``
     - 4,500, 0
     - 5,475
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - 3 to 22
     - ``pclk``
     - 4,500, 0
     - 5,475
   * - ``pclk``
     - in
     - 23.4
     - clock
     -
     -
   * - ``presetn``
     - in
     - 23.7
     - ``pclk``
     - see Resets
     -
   * - ``rst_n``
     - in
     - 23.9
     - ``clk``
     - see Resets
     -
   * - ``ctx_req_valid``, ``ctx_req_data[127:0]``
     - in
     - 25 to 56
     - ``clk``
     - 375, 0
     - 433
   * - ``ctx_req_ready``
     - out
     - 25 to 56
     - ``clk``
     - 375, 0
     - 433
   * - ``ctx_rsp_ready``
     - in
     - 57 to 88
     - ``clk``
     - 375, 0
     - 433
   * - ``ctx_rsp_valid``, ``ctx_rsp_data[127:0]``
     - out
     - 57 to 88
     - ``clk``
     - 375, 0
     - 433

South edge and inner corner
---------------------------

Each south pin stands straight under the ``u_cmpl`` pin that drives or
receives it. ``clk`` stands on the notch's south wall, 2 um east of the
inner corner, so that it enters the channel between ``u_cmpl`` and
``u_slice2``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 10 18 18

   * - Pins
     - Dir
     - x (um)
     - Clock
     - Delay, max and min (ps)
     - Inside (ps)
   * - ``dma_ready``, ``cpl_ready``
     - in
     - 72 to 180
     - ``clk``
     - 420, 0
     - 388
   * - ``dma_valid``, ``dma_data[127:0]``, ``cpl_valid``,
       ``cpl_data[63:0]``
     - out
     - 72 to 180
     - ``clk``
     - 420, 0
     - 388
   * - ``clk``
     - in
     - 187 (y 212)
     - clock
     -
     -

The south ports have no margin left inside the block, because ``u_cmpl``
keeps 288 ps behind them and the top's wire and pin buffers take the other
100 ps (the plan, section Port budgets).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 14 18 28

   * - Clock
     - Pin
     - Period in ``func``
     - Period in ``shift``
     - Uncertainty, setup and hold
     - Domain
   * - ``clk``
     - inner corner
     - 833 ps (1.2 GHz)
     - 10 ns
     - 25 ps, 10 ps
     - everything but the APB bridge
   * - ``pclk``
     - north
     - 10 ns
     - 10 ns
     - 25 ps, 10 ps
     - APB bridge and scan chain 15

Both clocks are timed with 5% OCV on cell and net delays, and they are
asynchronous to each other. ``clk`` drives a fixed ``BUFx16f`` trunk from
the inner corner through the channel pockets, with a branch for each
partition and for each region of the top's registers, balanced to one
insertion delay (the plan, section Clock tree of the top). The mean arrival
at the port registers was 744 ps at the slow corner in run 6 (clock tree
stage, placement parasitics). After the redesigned tree of run 8, the
partitions' flops arrive at 409.7 to 431.5 ps and the west port registers at
a mean of 403.5 ps, at the slow corner with placement parasitics (estimate,
not routed). Clock the chip's registers at each port so that their edge
meets this mean arrival, or charge the difference to the budget.

Crossings between clk and pclk
------------------------------

The APB bridge runs on ``pclk`` and carries each access into the ``clk``
domain with a four-phase request and acknowledge. The request and the
acknowledge each pass a two-flop ``ddp_sync``. The buses that they qualify
are held stable meanwhile and cross without a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Source
     - Into
     - Scheme
   * - ``u_apb_bridge.pending`` (request)
     - ``clk``
     - two-flop ``ddp_sync``
   * - ``u_regs.ack_q`` (acknowledge)
     - ``pclk``
     - two-flop ``ddp_sync``
   * - ``u_apb_bridge.addr``, ``u_apb_bridge.wdata``, ``u_apb_bridge.write``
     - ``clk``
     - held from the request until the acknowledge, read after the
       synchronized request
   * - ``u_regs.u_response.data`` (the response bank: read data and error)
     - ``pclk``
     - loaded as the acknowledge rises and held until the next
       acknowledge, also through a core reset, read after the synchronized
       acknowledge
   * - ``u_core_reset_sync.sync_copy[0].sync_stage2`` (core reset state)
     - ``pclk``
     - ``u_core_state_sync``, a ``ddp_reset_sync`` whose output falls at the
       second ``pclk`` edge after its input falls and rises at the fourth
       edge after it rises

The constraints bound each path between the two clocks to one ``clk``
period (833 ps) without clock latency and drop its hold check. The held buses
therefore settle before the synchronized signal that qualifies them, which
takes two cycles of the receiving clock. A raised request stays high for at
least one ``pclk`` cycle, twelve ``clk`` cycles, so the ``clk`` side always
sees it. Run ``pclk`` at no more than its timed 100 MHz, and keep ``clk``
running while you use APB, because each access is performed in the ``clk``
domain.

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low and may be asserted asynchronously. After power-up you must
apply both. A reset of one domain alone leaves the other untouched (the
interface, section Resets).

Each reset passes a synchronizer in its own domain. Its first two flops
assert asynchronously and release on the clock, and two plain flops follow,
so the logic behind it sees the assertion on a clock edge as well as the
release. The top's core synchronizer (``ddp_top_reset_sync``) keeps its
output low for three ``clk`` edges at least, so the top is still in reset at
the first edge at which the partitions' own synchronizers reset them, also
after an ``rst_n`` pulse shorter than one cycle. Only those first two flops reset asynchronously, and they are
left out of the scan chains. The functional flops take a synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 14 28 29 29

   * - Reset
     - Synchronizers
     - Entry
     - Release
   * - ``rst_n``
     - ``u_core_reset_sync`` in the top, then a ``ddp_reset_sync`` in each
       partition
     - top two ``clk`` cycles after ``rst_n`` falls, partitions two cycles
       later
     - top five and partitions nine cycles after ``rst_n`` rises, port
       readies within 12 cycles after ``rst_n`` is first sampled high
   * - ``presetn``
     - ``u_apb_reset_sync``
     - bridge in reset from the third ``pclk`` edge after ``presetn`` falls
     - out of reset at the fourth edge after ``presetn`` rises, first
       access from the fifth
   * - core reset state in ``pclk``
     - ``u_core_state_sync``
     - from the second ``pclk`` edge after the top enters reset, the
       bridge refuses every access that it has not passed to the ``clk``
       side
     - at the fourth ``pclk`` edge after the top leaves reset, which is
       five ``clk`` cycles after ``rst_n`` rises

The descriptor ports, ``ctx_req`` and ``ctx_rsp`` can still transfer at the
first three rising ``clk`` edges after ``rst_n`` falls, and ``dma_`` and
``cpl_`` at the first five. The core reset then discards everything that
the block holds, those transfers included.

The constraints give each reset pin the clock of its domain with no input
delay and bound it to one ``clk`` period from the pin to the synchronizer,
with no hold check. The delay names the clock alone because, counted from
the 744 ps mean arrival of run 6, the bound would have left 89 ps from the
pin to the synchronizers.

Scan and test
=============

``scan_en`` and ``test_mode`` must be 0 in functional operation. In the
``shift`` mode both are 1, both clocks run at 100 MHz, and ``test_mode``
bypasses the reset synchronizers so that the tester drives the resets
directly. The design is fully scanned except for the first two flops of each
reset synchronizer. It has 16 chains. Chains 0 to 14 are clocked by ``clk``
and chain 15 holds the ``pclk`` flops alone, so each scan port is timed
against the clock of its chain.

In ``func``, the ``clk`` scan ports take a multicycle path of 12 cycles for
setup, which is one shift period, and keep their hold checks on the launch
edge. A chain that ends in ``u_slice3`` cannot reach the west edge in one
``clk`` cycle. The exception is safe because the sign-off equivalence check
holds ``scan_en`` and ``test_mode`` at 0 and proves that the design then
behaves as without scan chains.

Power
=====

The supply nets are ``VDD`` and ``VSS`` on one core domain. The top's supply
pins are its M7 straps, which run vertically over the whole L outside the
notch and land on the partitions' M6 supply pins. Connect both nets from M8
or above onto the M7 straps along their length.

.. list-table:: Grid of the top
   :header-rows: 1
   :widths: 12 22 20 14 32

   * - Layer
     - Width, spacing (um)
     - Pitch of each net (um)
     - Direction
     - Extent
   * - M1, M2
     - 0.018
     - 0.54
     - horizontal
     - rails on the top's rows
   * - M5
     - 0.12, 0.072
     - 10.8
     - vertical
     - the top's cell regions, stopping at the partitions
   * - M6
     - 0.288, 0.096
     - 10.8
     - horizontal
     - the top's cell regions, stopping at the partitions
   * - M7
     - 0.576, 0.576
     - 10.8
     - vertical
     - the whole L outside the notch, supply pins

Inside a partition the rails are the same, M5 straps of 0.12 um and M6
straps of 0.288 um repeat every 5.4 um for each net, and the M6 straps are
the partition's supply pins. The SRAMs' M4 supply pins are crossed by M5
straps tied to M6.

Static IR drop must stay within 3% of the supply on each rail. Because the
drops of the levels add, the plan shares it out as 1% inside each partition
and 2% at the top (the plan, section Power grid and IR drop). The SRAMs are
taken at 2.0 mW for each 256x64 and 1.2 mW for each 128x64. The shares are
measured with ideal supplies at the level's supply pins, so any drop in the
chip's grid above the M7 straps lies outside them.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 30 26

   * - Level
     - Share
     - At 0.7 V
     - Worst rail, run 6
     - Power on the workload, run 6
   * - ``ddp_slice``
     - 1%
     - 7 mV
     - 0.48% (3.3 mV), ideal supplies at its M6 pins
     - 44.3 mW
   * - ``ddp_cmpl``
     - 1%
     - 7 mV
     - 0.54% (3.8 mV), ideal supplies at its M6 pins
     - 31.9 mW
   * - ``ddp_top``
     - 2%
     - 14 mV
     - 1.39% (9.7 mV, ``VDD``), ideal supplies at its M7 pins
     - 215.7 mW, with each partition at its own run's power

The IR drop and power of run 9's partitions were not measured, and the top
was not rebuilt on them.

Hand-off views
==============

``make handoff`` writes the views below for each revision, A0 and A1, from
the final database of each level. A level's final files are those of its
timing ECO stage where it has one. None of these views has been written yet.
No A1 layout exists yet (run 8, layout XOR record), and the last routed top
is that of run 6.

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - View
     - Levels
     - Corners or modes
     - Notes
   * - GDS
     - ``ddp_slice``, ``ddp_cmpl``, and ``ddp_top`` assembled with the
       partitions' layouts merged
     -
     - the SRAM cells are empty, because the kit's SRAMs have no layout
   * - LEF abstract
     - ``ddp_slice``, ``ddp_cmpl``
     -
     - pins, outline, and obstructions over the whole outline
   * - Liberty abstract
     - ``ddp_slice``, ``ddp_cmpl``
     - slow, fast, typical
     - one corner per session, with the built clock tree's insertion delay
       in the arcs
   * - Netlist
     - all levels
     -
     - final netlist with scan chains and spare cells
   * - SPEF
     - all levels
     - slow, fast, typical
     - the sign-off extraction of the database that is handed off
   * - SDC
     - all levels
     - ``func``, ``shift``
     - port delays from the mean clock arrival
   * - Spare-cell map
     - all levels
     -
     - one line for each spare cell, columns below

Each Liberty corner is written in a separate session. With two corners
loaded, the timing model gives the fast view the slow clock-to-output, which
hides hold misses at the top. An output that a tie cell drives gets its
constant as the pin's function, since the model has no arc for it.

The SDC of each mode sets the port delays against the mean clock arrival at
the port registers, which it measures on the loaded layout through the
sign-off command's ``at_mean_arrival``. Read it with the level's final
netlist and SPEF, where that command is installed.

.. list-table:: Corners
   :header-rows: 1
   :widths: 14 40 46

   * - Corner
     - Library
     - Checks at sign-off
   * - slow
     - SS, 0.63 V, 100 C, with 5% OCV
     - setup and hold in both modes
   * - fast
     - FF, with 5% OCV
     - setup and hold in both modes
   * - typical
     - TT
     - clock pin slew (60 ps). It is the only timing view of the SRAMs.

Spare-cell map
--------------

A spare set holds one ``NAND2xp5``, ``NOR2xp33``, ``INVx1``, ``AO22x1`` (the
kit's stand-in for a two-input multiplexer), ``XOR2xp5`` and ``SDFHx1``. A
spare is known by its family, since timing repair may resize spare flops.
In A0 the inputs of spare gates and the data inputs of spare flops are tied
low through tie cells, and the spare flops are clocked by ``clk`` and
stitched into the scan chains, so a flop taken in A1 is already scanned.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Contents
   * - level
     - ``ddp_slice``, ``ddp_cmpl`` or ``ddp_top``
   * - instance
     - the spare's instance name in its level
   * - kind
     - the spare's place in its set, from its name (for example ``nor2``)
   * - cell
     - the cell of the instance, which gives its type
   * - x, y
     - lower left corner in um, in the level's coordinates
   * - orientation
     - as placed
   * - state
     - ``free``, or the A1 net that the spare drives

The slice's spares take 2.24% and the completion partition's 2.21% of their
cell area, with every cell within 20 um of each kind (run 9). The top's 117
sets take 4.72% of its cell area at placement and leave no cell farther than
17.9 um from a spare (run 8, not routed).

Estimates
=========

Figures that rest on an abstract or on the typical-only SRAM model are
estimates. These are:

- any timing figure of a path through an SRAM, at all levels and corners.
  The kit's SRAMs have a typical timing view only, so the partitions'
  constraints derate SRAM cells by 10% in place of 5%, and the slow and fast
  Liberty abstracts of the partitions carry the same typical SRAM arcs.
- the top's timing, clock arrivals and port register skew, which take the
  partitions as their LEF and Liberty abstracts. In run 6 these were written
  from the routed partitions, and in run 8 from their clock-tree databases
  with placement parasitics.
- the top's power and IR drop of run 6, which take each partition at its own
  run's power, and all IR figures, which take the SRAMs at their fixed
  2.0 mW and 1.2 mW.
- DRC and LVS over the SRAMs, which the sign-off command takes as their LEF
  pins because the cells have no layout.

Flat timing (run 6) reads the netlists and parasitics of all three levels
and no abstract, but its paths through the SRAMs are estimates as well.

Revisions
=========

A0 tapes out without the two changes below, and both revisions ship. A1 is a
metal-only change. Cells, placement and the clock tree stay, and spare cells
take the new logic. Each change is a script on the routed A0 database,
proved equivalent to the patched RTL and signed off with A0's limits. A
layout XOR of each level must show A1 differing from A0 only at M1 and
above.

.. list-table::
   :header-rows: 1
   :widths: 16 14 26 18 26

   * - Change
     - Level
     - A1
     - A0
     - Spare cells and state
   * - overlap trim
     - ``ddp_slice``, S4 and one compare in S5
     - a segment that starts inside received data loses the received bytes,
       and the rest is placed
     - the segment ends in exception code 3
     - spare sets beside the merge logic. The trim does not fit the merge
       cycle's reserve (run 9), and the README's open items give it about
       78 gates against the 25 planned.
   * - hole-overflow bit
     - ``ddp_top``, registers
     - STATUS bit 3 is set by any code-4 exception, sticky, cleared by a
       write of 1 or a core reset
     - STATUS bit 3 reads 0 and ignores writes
     - a spare ``SDFHx1`` and spare gates beside the registers, taking the
       code-4 event sum that EXC_COUNT4 already forms

Telling the revisions apart
---------------------------

The interface defines no revision register. The ID register (0x000) reads
the block identifier 0x4444_5000 in both revisions. Software tells them apart
by STATUS bit 3 (the interface, sections Registers and Hole-overflow bit
(A1)). Note that bit 3 reading 0 proves nothing by itself, because A1 also
reads 0 until a code-4 exception has arrived. To probe the revision after a
core reset:

1. Load a flow with page 0 valid in its page valid mask.
2. Send it six segments of one byte at window offsets 2, 4, 6, 8, 10 and 12.
   The first five take the five interval slots, and the sixth ends in
   code 4.
3. Take the sixth segment's exception record from ``cpl_``, then read
   STATUS. Bit 3 reads 1 in A1 and 0 in A0. EXC_COUNT4 counts the exception
   in both.
4. Write 1 to STATUS bit 3 and evict the flow.

The bit is set no later than the record is first offered on ``cpl_``, so the
read in step 3 sees it. The five placed bytes are written to the flow's host
page, so point its frame at a buffer that you can spare.

Building and signing off A1
---------------------------

A1 is built from the routed A0 databases, so run ``make layout`` first. Then
``make a1-signoff`` builds and signs off A1 in three steps:

1. The checkout is copied to ``build/a1/tree``, and both patches in ``eco/``
   are applied to the copy, the overlap trim first. The copy's ``build``
   folder is a link to ``build/a1/build``, which holds the A1 builds.
2. The ECO of the slice and then that of the top synthesize the patched
   level with the copy's flow, bind the new logic to spare cells of the A0
   database, and route the changed nets. The top is built on the A1 slice's
   abstracts. ``u_cmpl`` is the same in both revisions, so its A0 results and
   sign-off are linked into the A1 builds.
3. The sign-off command runs ``signoff/ddp_slice_a1.toml`` and then
   ``signoff/ddp_top_a1.toml`` from the copy's root, and writes its reports to
   ``build/a1/build/signoff``. The target fails when either run fails.

Each A1 configuration includes its level's A0 limits. Its equivalence check
compares the A1 netlist with the patched RTL as the flow synthesizes it, and
its bench and gate simulations run the patched bench. Its frozen check
compares the A1 layout with the A0 database that the ECO started from. The
ports, placement, cells, clock tree, pins, pin order and outline must be
unchanged, as must the V0 cuts below M1, and the run's goals allow no cell
to be added, removed, resized or moved.

Run the A1 configurations only from the copy's root. The sign-off command
reads every path in a design description from the folder where it runs, so a
run from the checkout would test the A0 RTL and bench. A run in the copy
finds no locked files beside it and reports its lock check as N/A, so
``make a1-signoff`` compares the lock from the checkout as well.
``make handoff`` reads A1's views from the same copy and builds.

Open misses
===========

Each miss below stands in the sign-off pending list under the key given,
with its figure and the run that made it. The design is signed off only when
one ``make signoff`` run gives SIGNOFF PASS at every level and the project's
scripts pass.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Key
     - Figure
     - Run
   * - ``ddp_top:slack:*``
     - setup -462.8 ps at the slow corner at 183 endpoints, output setup
       -141.2 ps at ``scan_out[2]``, hold -11.5 ps at the fast corner on a
       shift hop, and pulse width -349 ps at four spare flops whose clock
       pins have 675 ps of slew. On run 6's database with the constraints
       of commit 5b36b80 the scan-port misses pass by more than 9 ns and
       setup stays at -330 ps. The redesigned top reaches -53.4 ps of setup
       and -24.9 ps of fast-corner hold at global route on the partitions'
       clock-tree views (estimate, not routed).
     - run 6, run 8
   * - ``ddp_top:electrical:*``
     - 211 pins over the 320 ps slew limit at the slow corner, worst the
       ``test_mode`` net at 1.54 ns. The flow now builds the ``test_mode``
       tree (176.4 ps on a replay of run 6's placement), and the top was not
       routed again.
     - run 6
   * - ``ddp_top:clocks:*``
     - port registers up to 80.8 ps from their mean arrival at the slow
       corner (bound 41.7 ps, 500 of 1,045 over), and 25 clock pins over the
       60 ps slew limit at the typical corner, worst 668.5 ps at spare flop
       clock pins. With the tree built by region, the port registers stand
       up to 79.8 ps from their mean after the tree (placement parasitics).
     - run 6, run 8
   * - ``top_port_skew``
     - the 866 west-edge port registers stand up to 64.9 ps from the mean
       arrival of the top's registers at the slow corner and 37.2 ps at the
       fast one, against the project's bound of 30 ps. After the redesigned
       tree, 79.8 ps and 46.8 ps (placement parasitics).
     - run 6, run 8
   * - ``top_spare_distance``
     - spares up to 85.0 um from a cell (x 3 um, y 344 um), taking 10.75%
       of the top's cell area. Covering every free row gives 17.9 um at
       placement at 4.72% of the cell area (3.96% after the tree) against
       the 2% target, since the cover takes 117 sets. The top was not routed
       again.
     - run 6, run 8
   * - ``flat_timing``
     - functional setup -429.6 ps at the slow corner (TNS -18.3 ns), hold
       -41.4 ps slow and -63.0 ps fast, shift hold -44.0 ps fast, and the
       west and north port registers 64.1 and 48.6 ps from the mean of all
       registers at the slow corner (bound 30 ps). Flat timing was not run
       again, since the top was not rebuilt.
     - run 6
   * - ``ddp_cmpl:slack:*``
     - setup -34.3 ps at the slow corner, from a copy of
       ``u_hold.read_select`` through a decode of 71 loads into
       ``exec_slot``, and -15.4 ps at the ``cmd0_data`` inputs behind three
       hold buffers, whose registers are clocked 56 ps before the mean.
       Hold -5.6 ps at the fast corner. These are the flow's own figures,
       and the partition's sign-off was not finished.
     - run 9
   * - ``ddp_cmpl:electrical:slew/*``
     - 72 pins over the 320 ps slew limit at the slow corner, worst
       387.7 ps, on the scan-enable nets of the completion tables. Run 9
       builds the scan-enable tree by location, and its sign-off was not
       finished.
     - run 6
   * - ``ddp_cmpl:clocks:slew/*``
     - 6 of 10,239 clock pins at 64.0 ps of slew at the typical corner
       (limit 60 ps), behind gated trees of nine table flops on one
       ``BUFx4f``. Run 9 gives those trees a ``BUFx6f``, and its sign-off
       was not finished.
     - run 6
   * - ``a1_merge_reserve``
     - the routed slice keeps 13.9 to 106.7 ps through the merge's in-order
       select where the trim's spare chain takes 332 ps, and the trim's
       last-offset compare in spare cells ends at 1,013 ps where the S5
       flops need their data by 995 ps, so all 65 changed endpoints fall
       short (run 6 kept 0.4 ps)
     - run 9
   * - ``strict_port_rate``
     - a descriptor source that drops a slot whenever ready is low gets
       593 to 595 Mpps. The 600.2 Mpps of the goal is for a source that
       catches up (the interface, section Latency and rate).
     - bench run workload

The README also keeps these open items:

- The slice's sign-off of run 9 must be repeated with the stale pending rows
  removed. Its drc, bench, coverage and mutant items had not finished.
- The design comes to 121,042 placed cells against the planned 117,000, at
  the largest allowed ``HOLES`` (5), with nothing added or removed to reach
  it (runs 9 and 8).
- Mutant survivors at commit 9e32f9e: slice 100 and the completion
  partition's 27 change only states that the RTL never reaches, the top's 95
  needs 260,096 code-5 exceptions, beyond the bench's time, and the top's 9
  changes a port order that the interface leaves free.
- CI took 30.5 minutes for commit 65b7519 against its aim of 20, with two
  sign-off runs on the same machine, and has not been timed on a quiet
  machine since.
