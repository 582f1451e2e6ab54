Run 8: top-level hops, clock tree and spare cells of the top
============================================================

Run 8 placed the top on the new L of 370 x 424 um around the partitions'
outlines fixed at RTL freeze (82.78 x 170.1 um and 108.22 x 160.11 um), from
views written on both partitions' clock-tree databases. It ran to the clock
tree and global route in a build of its own, with four threads, and with
the repository's own constraints as they stood in the working tree. Figures
after the tree rest on those views and on placement parasitics, so they are
estimates until the partitions are routed.

Transport registers
-------------------

In run 6 the req transport registers of ``u_slice3`` settled 70% of the way
toward the hub, because the flow's script weighed only the slack on the two
sides of the stage, and the grant of the arbiter drove its multiplexer
200 um away (-462.8 ps at sign-off). ``flow/ddp_top/transport_registers.tcl``
now finds each far slice's stages from its pins and fixes them before global
placement: the ``req_`` and ``rsp_`` stages, the holding registers and the
arbiter registers in the southeast corner of the hub region (x 50 to 70,
y 5 to 36), and each ``cmd_`` stage under the ``u_cmpl`` pins it drives
(x 113 to 138 and 143 to 168, y 5 to 35). The holding and arbiter registers
had first been left free. The holding registers are port registers, so the
flow pinned them at the west edge, and the arbiters settled 90 um north of
the stage between them and the context hub::

    u_arbiter2.           15 cells centre (  47.8  115.1)
    u_ingress0.g_hold[2]  86 cells centre (  59.1   27.2)
    u_req_transport2.    121 cells centre (  60.1   14.0)

A first placement with the stages fixed moved the worst path to the
exception and injection registers, which the placer had taken with the
register file toward the APB bridge in the north band, 600 um from
``u_slice3``::

    u_regs.exc_code_q[10]$_SDFF_PN0_/D  784.07  891.98  -107.91 (VIOLATED)

Those 28 registers are now fixed at the mean of the pins they serve, which
lies in the hub region (60, 117). With them there and the arbiters free the
placement met setup (+1.05 ps). With the arbiters also fixed beside the
stage, the worst path is the core reset synchronizer's last flop, which
the review of the top-level hops put at the west end of the strip, to the
event counters of the register file in the north band, about 570 um::

    Startpoint: u_core_reset_sync.sync_stage2$_DFF_P_
    Endpoint: u_regs.event_count[10]$_SDFF_PN0_
      -72.3   slack (VIOLATED)

Nine other endpoints miss, all in ``u_regs`` and on ``u_slice1``'s
``req_data`` (-3.5 ps). The far slices' hops now keep 91.9 ps into
``u_slice3`` and 178.1 ps out of it at placement.

Floorplan
---------

The channels and the slivers of 2 to 4 um between a partition and the core
edge are blocked for placement, with a 6 um pocket in the middle of each
channel. The first placement stopped on the repair buffers of wires through
the channels, which stood 30 to 60 um from an open row (DPL-0036), and then
on the tap cells in the blocked rows (DPL-0033, 7,459 cells). The flow now
removes those taps after the tap step and lets every legalization of the
top move a cell up to 100 um.

.. figure:: r08_top_place.png

   Placement density of the top. The blocked channels are hatched, the
   registers fixed in the hub's southeast corner and under ``u_cmpl`` show
   at the bottom left and bottom middle.

Clock tree
----------

Run 6 clocked the top's registers from 509 to 861 ps at the slow corner,
the partitions' flops from 558 to 641 ps, and left four spare flops on
repair buffers with 675 ps of clock slew. The tree is now built as the plan
describes it under Clock tree of the top: a fixed trunk from the inner
corner, a branch for each partition, and a branch for the clock gates and
one for the other flops of each region, balanced after the tree. A first
try let the builder grow the regions' trees from branches that were
legalized after the tree, and the hub's branch buffer moved 140 um into the
strip. A second put every region's sinks on one branch, and the clock gates'
trees came out 306 to 454 ps at the hub, since the builder balances each
gated tree on its own. A third delayed early groups toward their region's
90th percentile before the branches were brought together, and the branch
delays then put the ingress ports' valid flops 100 ps after the rest. The
committed script brings the branches together first, at the 90th
percentile of each, and then delays each early group toward that common
arrival by up to eight buffers.

.. list-table:: Clock arrivals at the flops, slow corner, placement parasitics (ps)
   :header-rows: 1

   * - Branch
     - Registers
     - Earliest
     - Latest
     - Mean
   * - ``hub_gates``
     - 1,670
     - 380.8
     - 460.5
     - 397.0
   * - ``band_gates``
     - 278
     - 403.7
     - 415.0
     - 409.9
   * - ``strip_gates``
     - 480
     - 407.5
     - 425.8
     - 414.7
   * - ``hub_flops`` (spares included)
     - 204
     - 281.2
     - 525.6
     - 408.7
   * - ``band_flops`` (spares included)
     - 93
     - 264.6
     - 444.6
     - 376.5
   * - ``strip_flops`` (spares included)
     - 53
     - 380.9
     - 556.3
     - 460.2
   * - partitions' flops (five)
     - 
     - 408.3
     - 428.9
     - 

The partitions' flops now arrive within 24 ps of each other, and the gated
branches hold their flops within 10 to 80 ps. The port registers still
stand up to 97.4 ps from their mean at the slow corner (own bound 30 ps).
On the third try, the outliers were a few ungated flops of the ingress and
context ports (``u_ingress1.valid[1]`` 525.6 ps, ``u_ctx_port.rsp_valid``
358.2 ps), not the banks behind the clock gates, which stayed within 380 to
460 ps::

      port registers       clock  registers earliest   latest     mean worst skew
      west dsc0_* dsc1_*   clk          866    304.6    460.7    401.8       97.4
      north ctx_*          clk          171    358.4    405.9    402.4       43.6
      south dma_* cpl_*    clk            1    431.5    431.5    431.5       29.6

Delaying the branches took 58 ``BUFx4f`` and the early groups 113 more.
At the fast corner the long delay chains scale differently from the trees.
The try that delayed groups in two rounds left 1,392 hold misses after the
tree (-82.3 ps on shift hops beside the arbiters); the committed order left
none.

Spare cells
-----------

The run-6 spares covered the cells placed at global placement, so buffers
that repair and the tree put elsewhere were left up to 85.0 um from a spare,
in the sliver west of ``u_slice0``. ``flow/ddp_top/spare_cells.tcl`` covers
the free rows instead. The slivers are now blocked, and the flow covers
62,256 samples of the free rows with 117 sets, so that every sample lies
within 18.7 um of each kind. A plain greedy choice of points needed 140
sets, and a sweep from west to east 110 to 117. The partitions' spare
script in ``flow/common`` is unchanged.

Global route
------------

The first global route of the tree's database ended without overflow after
25 of its extra iterations, and the routes after repair left no congested
cell, so the 15% reserve and the 50 iterations of run 6 still serve. Usage
fell from 11.57% of the tracks in run 6 to 9.20%::

    M4             1308749        146138           11.17%             0 /  0 /  0
    M5             1277335         90763            7.11%             0 /  0 /  0
    M6              872141         20137            2.31%             0 /  0 /  0
    Total          7707729        709410            9.20%             0 /  0 /  0

Repair at global route inserted 145 buffers for slew and 1,193 for hold in
694 s and ended short on both::

    at global route: worst setup slack at the slow corner -205.0 ps
    at global route: worst hold slack at the fast corner -80.1 ps

The worst setup paths are the reset synchronizer's last flop to the event
counters of the register file (-218 ps with placement parasitics), the
enables of the holding banks' clock gates (-96 ps), the context port's
control flops (-62 ps) and the descriptors into the holding registers in
the southeast corner (-34 ps). The far slices' hops no longer appear among
them.

Results
-------

.. list-table:: Top, slow corner setup and fast corner hold (ps)
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 8
   * - Setup WNS, TNS after placement
     - -54.5, -222.5
     - -72.3, -328.9 (+1.05 with the arbiters free)
   * - Setup WNS, TNS after the tree
     - -42.8, -1,117.9
     - -152.4, -1,316.0
   * - Hold WNS after the tree, fast corner
     - 8.1
     - 8.5
   * - Setup WNS, TNS at global route
     - -392.8, -14,059.4
     - -205.0, -1,869.1
   * - Hold WNS at global route, fast corner
     - 1.7
     - -80.1 (TNS -270.9)
   * - Global route overflow
     - 0 (2 cells over after repair)
     - 0, none after repair
   * - Spare share, worst distance (placed)
     - 10.75%, 85.0 um (routed)
     - 4.69%, 18.74 um (3.94% after the tree)
   * - Top registers' clock arrivals
     - 509 to 861 (routed, extracted)
     - 198 to 523, spare flops included
   * - Partitions' flops
     - 558 to 641
     - 408 to 432
   * - Port registers from their mean, slow and fast
     - 62.7, 38.1 (routed, extracted)
     - 97.4, 60.7

What failed or went unchecked
-----------------------------

- Setup at placement misses by 72.3 ps. The review of the top-level hops
  put the core reset synchronizer's last flop at the west end of the strip,
  counting only the partitions' reset pins, and the register file's event
  counters in the north band lie about 570 um from it. The miss grows to
  -205 ps at global route. Placing the flop or the counters differently
  changes the plan, so it is left for the next review.
- The port registers stand up to 97.4 ps from their mean against the own
  bound of 30 ps, and the ungated and spare branches spread 150 to 245 ps.
  The gated branches and the partitions meet their targets.
- Hold at global route misses by 80.1 ps at the fast corner, against
  +6.5 ps with placement parasitics on the same database. The cause was
  not traced.
- The clock figures rest on views of the partitions' clock-tree databases
  and on placement parasitics. Detailed route, the finish stage and
  sign-off were not run on this top, and ``make clock_cts`` and
  ``make timing`` were run as the flow's own steps on the run's databases,
  not through the top's Makefile.
- The scan stitching and the test_mode tree ran as before and were not
  checked beyond the flow's own reports.
