Run 10: the top's clock tree
=============================

The top was built through the clock tree stage on the routed partitions'
views, with ``u_cmpl``'s views taken from its run-9 routed database
before the timing ECO, as for the rest of run 10's top.
All figures are at ``4_cts`` with placement parasitics (clock wires as M5)
and rest on the partitions' views, so they are estimates. The first build
reproduced the committed flow exactly (worst setup -103.3 ps, TNS -872.7 ps,
port registers up to 84.6 ps from their mean). Each later build changed only
the clock hooks, and only the clock tree stage ran again.

Causes
------

The region branches were never built. The builder skipped every region
branch net, because the trunk script marked its buffers with the builder's
own source type::

    [WARNING CTS-0105] Net "branch_hub_flops" already has clock buffer branch_hub_flops. Skipping...
    [WARNING CTS-0105] Net "branch_band_flops" already has clock buffer branch_band_flops. Skipping...
    [INFO RSZ-0047] Found 3 long wires.
    [INFO RSZ-0048] Inserted 16 buffers in 3 nets.

The ``wire*`` buffers on clock nets (``wire8943`` among them) are the
builder's long-wire repair on those flat nets. ``branch_band_flops`` drove
66 flops directly, with 391 ps of slew at ``u_regs.ack_q``. A trial build of
the tree showed that either a netlist source type or another master lets the
builder take the net, so the trunk and branch buffers now keep the netlist's
source type.

The delay groups held one flop each. ``region_groups`` appended flops inside
a nested dictionary entry, and a repeated key kept only the last one. Each
round delayed one flop per leaf and left the rest early (in build 1 the
hub's free flops spread from 435 ps to 587 ps). The lists are now kept
apart.

A ``BUFx4f`` delay buffer can drive far loads. ``group_delay9164`` took
63.1 ps after the flat ``branch_band_gates``, and once the branches were
built ``group_delay9174`` drove nine flops across the strip::

    9   24.8   84.2   91.9  643.4 ^ group_delay9174/Y (BUFx4f_ASAP7_75t_L)

A leaf is now delayed ahead of its own leaf buffer, and other delays go in at
the centre of their loads.

The band's trunk was one stage too long. It left at ``clock_hub``, and
``clock_north`` and ``clock_band`` added 58.9 ps and 44.8 ps, so the band's
branches started 208 ps after ``clk`` against 105 ps for the hub. It now
leaves at ``clock_west``.

The clock gates sat far ahead of their flops. ``u_ingress1.u_overflow``
reached its gate at 264.8 ps and its 87 flops at 444 to 496 ps, and its
enable missed by 103.3 ps. Every gate with more than 16 flops is now split
into one copy for each cluster of at most 16 flops no wider than 20 um (30
gates, 143 copies), and each gated tree is then one buffer
(``clock_collapse.tcl``, as in the partitions). A cluster is halved again
when it is wider, because a count-only split left a cluster of 64 x 74 um
behind ``u_ingress1.u_overflow``.

The repair after the tree moved the clock. It swapped ``clock_root``,
``clock_west``, ``clock_hub``, the hub's delay chain and ``branch_hub_gates``
to SLVT, which moved the register that the input budgets count from and left
the hub's gated flops 50 ps early. The clock buffers are now kept from the
repair. Keeping the clock gates as well stopped the repair::

    [ERROR ODB-0370] Attempt to disconnect term ENA of dont_touch instance u_ingress1.u_overflow.u_gate.u_icg_split1

so the gates stay free.

Three further causes were found in the reports. The RVT clock gates left the
hub's gated flops at 341 ps against 380 ps for its free flops at the fast
corner, so the gates now take LVT. The builder's leaves reached flops up to
190 um apart (154 ps of slew at ``u_core_reset_sync``), so each far cluster
of a leaf gets a ``BUFx6f``. The repair's own clock repeaters fixed the slew
too, but they also went onto the trunk and raised the common arrival from
562 ps to 670 ps. Built from ``BUFx12`` alone, the hub's free tree reached
its flops at 598 ps (90th percentile, before balancing) against 494 ps with
``BUFx16f`` offered as well, and it set the target of every branch. Group
delays were counted at the slow corner only, and the ingress valid and ready
flops ended 38 ps after the port-register mean at the fast corner, so the
count now fits both corners.

Builds
------

Skew is the worst port register's distance from their mean. Branches are the
lowest and highest branch arrival (90th percentile, partitions with their
view latency) at the slow corner. Hold is the worst at the slow and fast
corner.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 10 10 10 13 8

   * - Build
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Skew slow / fast (ps)
     - Branches (ps)
     - Hold buffers
   * - 0
     - as committed
     - -103.3
     - -872.7
     - 10.6 / 10.0
     - 84.6 / 45.3
     - 447.5 to 465.3
     - 3,298
   * - 1
     - netlist source type, gates split and collapsed, band from
       ``clock_west``, delays at the centre of their loads
     - -142.1
     - -4,156.4
     - 14.6 / 9.0
     - 126.2 / 76.6
     - 562.2 to 584.5
     - 2,925
   * - 2
     - group lists kept apart
     - -88.8
     - -1,975.6
     - 11.6 / 10.0
     - 125.7 / 76.2
     - 562.2 to 616.1
     - 3,329
   * - 3
     - clock buffers and gates kept from the repair, clusters at most 20 um
       wide
     - -175.4
     - -13,030.5
     - -134.0 / -73.6
     - 19.6 / 40.0
     - 562.2 to 616.1
     - none, repair stopped (ODB-0370)
   * - 4
     - gates left free, leaves delayed ahead of their buffer, spare flops
       moved to the nearest leaf
     - -117.3
     - -16,059.7
     - 14.1 / 9.7
     - 16.1 / 31.5
     - 565.3 to 584.5
     - 3,060
   * - 5
     - spare flops left on the builder's leaves
     - -111.5
     - -2,647.5
     - 10.6 / 9.7
     - 17.3 / 32.3
     - 562.2 to 584.5
     - 2,839
   * - 6
     - LVT clock gates, the repair's clock repeaters at 50 um
     - -100.1
     - -3,175.2
     - 11.9 / 10.0
     - 10.8 / 14.0
     - 674.5 to 682.9
     - 2,952
   * - 7
     - clock repeaters with the upper nets held
     - failed
     -
     -
     -
     -
     -
   * - 8
     - ``BUFx6f`` for each far cluster of a leaf
     - -101.7
     - -2,695.4
     - 11.9 / 10.0
     - 19.5 / 38.5
     - 580.1 to 601.6
     - 1,552
   * - 9
     - group delays counted at both corners
     - -103.3
     - -2,893.8
     - 12.5 / 10.0
     - 15.9 / 27.8
     - 580.1 to 601.6
     - 2,830
   * - 10
     - ``BUFx16f`` offered to the builder
     - -85.3
     - -2,054.7
     - 14.7 / 9.6
     - 26.8 / 20.5
     - 510.4 to 530.6
     - 1,178

Build 4 moved 94 spare flops onto the nearest leaves and overloaded the
strip's, which clocked ``u_core_reset_sync.sync_stage2`` at 702 ps with
362 ps of slew. Build 7 stopped in the repair of held nets
(``RSZ-3006 Failed to insert buffer before loads for net clock_root``), and
the first attempt at build 8 stopped on stale parasitics (``EST-0104``)
until they were estimated before each inserted buffer.

Result
------

Build 10 is the state of the scripts. The common target is 511.6 ps at the
slow corner and 326.0 ps at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Branch
     - Registers
     - Lowest (ps)
     - 90th percentile (ps)
     - Highest (ps)
   * - ``hub_flops``
     - 183
     - 484.0
     - 510.4
     - 510.7
   * - ``hub_gates``
     - 1,625
     - 502.5
     - 518.9
     - 524.2
   * - ``band_flops``
     - 40
     - 509.4
     - 520.2
     - 520.4
   * - ``band_gates``
     - 323
     - 505.3
     - 521.0
     - 521.8
   * - ``strip_flops``
     - 10
     - 508.7
     - 525.5
     - 525.5
   * - ``strip_gates``
     - 480
     - 511.2
     - 530.6
     - 531.7
   * - ``u_slice0`` to ``u_slice3``
     - 4 pins
     - 517.5
     -
     - 520.6
   * - ``u_cmpl``
     - 1 pin
     - 512.5
     -
     - 512.5

Every functional register and partition pin lies between 484.0 ps and
531.7 ps, within 28 ps of 511.8 ps, the mean of the port registers. The port registers stand
within 26.8 ps of their mean at the slow corner and 20.5 ps at the fast
corner. No functional clock pin has more than 60 ps of slew. The clock cells
are all LVT, and the tree holds 283 group delay buffers and 83 branch delay
buffers.

What is left
------------

All 86 failing setup endpoints are on the ingress ports' input hops: the
holding registers' data (64) and the enables of their clock gates (22). The
worst is the enable of ``u_ingress1.u_overflow.u_gate.u_icg`` (-85.3 ps),
reached 401.6 ps after the 330 ps input delay, with 120.9 ps of slew and
57.6 ps of enable setup. The data hops carry up to five hold buffers for the
fast corner and reach the holding registers with up to 277 ps of slew
(``u_ingress0.g_hold[2].u_hold.data[81]``, -25.9 ps). Neither is a fault of the tree, and both need work on
the ingress logic and its placement.

Two spare flops keep more than 60 ps of clock slew (``spare_83_flop`` 89.1
ps, ``spare_101_flop`` 63.9 ps), on a strip leaf whose far clusters have
buffers but whose driver still carries their wires. The worst hold slack at
the fast corner is 9.6 ps, under the repair's 10 ps margin.

Not run: global and detailed routing, extraction, sign-off and the early
check. The split clock gates change the netlist, so the equivalence check
must be run on the routed result before it is taken as passing.
