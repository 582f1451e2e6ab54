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

Nine other endpoints missed, all in ``u_regs`` and on ``u_slice1``'s
``req_data`` (-3.5 ps), and the far slices' hops kept 91.9 ps into
``u_slice3`` and 178.1 ps out of it. The event counts, one stage after the
flags, had followed the counters into the band. They are now fixed with the
flags, which ends the reset's long branch at the hub region. The final
placement misses on five endpoints, -67.9 ps in all, the worst being the
register file's read data, whose multiplexer now draws on the flags in the
hub::

    u_regs.rdata[4]$_SDFFE_PN0P_/D (SDFHx3_ASAP7_75t_R)  765.47  814.16  -48.69 (VIOLATED)
    u_slice1/req_data[74] (ddp_slice)     745.61  758.09  -12.49 (VIOLATED)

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

.. list-table:: Clock arrivals at the flops after the tree, placement parasitics (ps)
   :header-rows: 1

   * - Branch
     - Registers
     - Slow corner, earliest to latest
     - Slow corner, mean
     - Fast corner, earliest to latest
   * - ``hub_gates``
     - 1,670
     - 371.5 to 462.0
     - 404.0
     - 242.9 to 307.7
   * - ``band_gates``
     - 278
     - 402.5 to 412.9
     - 407.3
     - 265.5 to 271.3
   * - ``strip_gates``
     - 480
     - 423.8 to 431.8
     - 427.5
     - 256.7 to 264.5
   * - ``hub_flops`` (spares included)
     - 231
     - 228.7 to 444.9
     - 343.7
     - 140.1 to 306.2
   * - ``band_flops`` (spares included)
     - 66
     - 295.9 to 410.9
     - 381.7
     - 198.9 to 317.6
   * - ``strip_flops`` (spares included)
     - 53
     - 351.3 to 522.2
     - 428.2
     - 216.7 to 362.6
   * - flops of the five partitions
     - 
     - 409.7 to 431.5
     - 
     - 248.5 to 272.7

The partitions' flops now arrive within 22 ps of each other, and the gated
branches hold their flops within 8 to 91 ps. The port registers still stand
up to 79.8 ps from their mean at the slow corner and 46.8 ps at the fast
one (own bound 30 ps)::

      port registers       clock  registers earliest   latest     mean worst skew
      west dsc0_* dsc1_*   clk          866    323.7    462.0    403.5       79.8
      north ctx_*          clk          171    383.0    407.2    403.1       20.5
      south dma_* cpl_*    clk            1    431.5    431.5    431.5       28.1

On the third try, the outliers were a few ungated flops of the ingress and
context ports (``u_ingress1.valid[1]`` 525.6 ps, ``u_ctx_port.rsp_valid``
358.2 ps), not the banks behind the clock gates. Delaying the branches took
62 ``BUFx4f`` and the early groups 126 more. The try that delayed groups in
two rounds left 1,392 hold misses after the tree (-82.3 ps on shift hops
beside the arbiters). The committed order left none after the tree.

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
18 of its extra iterations, and the routes after repair left no congested
cell, so the 15% reserve and the 50 iterations of run 6 still serve. Usage
fell from 11.57% of the tracks in run 6 to 9.31%::

    M4             1308749        147159           11.24%             0 /  0 /  0
    M5             1277335         94833            7.42%             0 /  0 /  0
    M6              872141         23335            2.68%             0 /  0 /  0
    Total          7707742        717406            9.31%             0 /  0 /  0

Repair at global route inserted 156 buffers for slew and 154 for hold in
612 s and ended short on both::

    at global route: worst setup slack at the slow corner -53.4 ps
    at global route: worst hold slack at the fast corner -24.9 ps
    at global route: total negative setup slack -630.9 ps

The worst setup paths, read with placement parasitics on the same
database, are the register file's read data loop, the context port's
control flops, the enables of the holding banks' clock gates and the
ingress ports' valid flops. The far slices' hops no longer appear among
them. The repair after the tree had inserted 3,325 hold buffers.

Results
-------

.. list-table:: Top, slow corner setup and fast corner hold (ps)
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 8
   * - Setup WNS, TNS after placement
     - -54.5, -222.5
     - -48.7, -67.9
   * - Setup WNS, TNS after the tree
     - -42.8, -1,117.9
     - -82.9, -1,269.4
   * - Hold WNS after the tree, fast corner
     - 8.1
     - 7.5
   * - Setup WNS, TNS at global route
     - -392.8, -14,059.4
     - -53.4, -630.9
   * - Hold WNS at global route, fast corner
     - 1.7
     - -24.9 (TNS -47.2)
   * - Global route overflow
     - 0 (2 cells over after repair)
     - 0, none after repair
   * - Spare share, worst distance
     - 10.75%, 85.0 um (routed)
     - 4.72%, 17.87 um placed (3.96% after the tree)
   * - Top registers' clock arrivals
     - 509 to 861 (routed, extracted)
     - 229 to 522, spare flops included
   * - Partitions' flops
     - 558 to 641
     - 410 to 432
   * - Port registers from their mean, slow and fast
     - 62.7, 38.1 (routed, extracted)
     - 79.8, 46.8

What failed or went unchecked
-----------------------------

- Setup misses by 48.7 ps at placement and by 53.4 ps at global route. The
  register file's read data loop now runs between the north band and the
  flags in the hub region. Placing the core reset synchronizer's last flop
  at the west end of the strip, as the review of the top-level hops
  decided, counted only the partitions' reset pins. Until the event counts
  joined the flags in the hub it left 570 um to the band (-72.3 ps at
  placement, and -205.0 ps at global route in the run before the last).
- The port registers stand up to 79.8 ps from their mean against the own
  bound of 30 ps, and the ungated and spare branches spread 115 to 216 ps
  at the slow corner. The gated branches and the partitions meet their
  targets except the hub's gated branch (91 ps).
- Hold at global route misses by 24.9 ps at the fast corner.
- The 3,325 hold buffers after the tree were not traced to their hops.
- The clock figures rest on views of the partitions' clock-tree databases
  and on placement parasitics. Detailed route, the finish stage and
  sign-off were not run on this top, and ``make clock_cts`` and
  ``make timing`` were run as the flow's own steps on the run's databases,
  not through the top's Makefile.
- The scan stitching and the test_mode tree ran as before and were not
  checked beyond the flow's own reports.
