Top placement: partition views, reset distribution and congestion
=================================================================

The top was placed on its L outline from abstracts of the placed partitions
(commit 9eb90aa for the partitions, the top RTL of commit a9044b6). Four
findings decided the flow.

The placed partitions have no clock tree yet, so their clock pin drives one
unbuffered net, and the timing views carried clock-tree arcs of 2.0 to 3.7 ns.
The top subtracted them from every path into a partition::

    -1987.3 -1179.3   macro clock tree delay
    -1952.0   slack (VIOLATED)      (cpl_ready -> u_cmpl)

The abstract step now drops those arcs for a database without a built tree,
so a partition is clocked ideally, as the top is before its own tree. It also
gives each output that a partition ties to a constant a constant function in
the view, since a view without an arc left 18 endpoints unconstrained, and it
widens every obstruction to the whole outline, since the router had used the
0.54 um margin inside the partitions.

The flow's own constraints left ``test_mode`` free, so every path started at
the reset bypass, which no mode has (-635 ps). The flow now holds
``test_mode`` at 0 and bounds ``scan_en`` to one shift period. Sign-off reads
the constraints of each mode, not the flow's.

The last stage of the core reset synchronizer was placed by the ``rst_n`` pin
in the north band, and its buffer tree to 365 sinks spans the die::

    Startpoint: u_core_reset_sync.sync_stage2$_DFF_P_
    Endpoint:   u_regs.ack_q$_SDFFE_PN0P_                -44.7 slack (VIOLATED)

That stage is now placed at the inner corner of the L, the middle of its
sinks, before global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack, slow corner
     - -44.7 ps (core reset)
     - -20.9 ps (core reset)
   * - TNS
     - -
     - -276 ps
   * - Global-route overflow, M2 to M7
     - 1,830 (M6 over u_cmpl, before the obstruction fix)
     - 0
   * - South strip, west end of ``u_slice2``
     - 784 nets, 34% of 2,314 tracks
     - 761 nets, 33%
   * - Channel over ``u_cmpl``, west end of ``u_slice1``
     - 287 nets, 49%, M6 at up to 222%
     - 234 nets, 40%, nothing over capacity

The top's own logic came to 8,311 cells at synthesis and 10,485 placed, with
2,535 added buffers and 11.9% SLVT. Its 1,180 port registers lie 8 um from
their pins on average (33.6 um at worst). The congestion map is
ddp_top_congestion.png, and the layout picture ddp_top_place.png.

The global router gives M7 no room over a partition whose M6 is obstructed
when M7 is the top layer, so the congestion check routes with M8 available
under an obstruction over the whole die and fails if any guide uses M8. The
route stage will need the same. Not checked in this run: hold, the fast
corner, IR drop of the M7 straps, and timing of the partitions' own paths at
the top (they are in the partitions' runs). All figures use placement
parasitics and ideal clocks.
