First full pass: scan, clock trees, routing, GDS and sign-off
=============================================================

The slice went from RTL to GDS with the flows of commit a18b69f and the top
with the top flow of commit 0e12ad8. The completion partition reached
global routing, and its detailed route was stopped. ``make signoff`` was
started at 01:51 UTC in a clean clone of a18b69f with an empty build
folder, and its layout step built both partitions. To start the top before
the completion partition had finished routing, the remaining steps were
then run one by one with the same make targets, in the same folder, and the
top was built from the completion partition's clock tree database
(``ddp_cmpl_ODB=build/ddp_cmpl/4_cts.odb``) rather than a routed one. The
top's timing view of ``u_cmpl`` therefore rests on placement parasitics.
Fixes to the top flow (commits 37adb4a to 0e12ad8) were pulled into that
folder as the top's stages met the faults they mend, and each stage ran
again from the one that changed.

Findings
--------

Stitching the chains put a hold check on every hop between two scan flops.
Ordered by location alone, the hops crossed between gated and free branches
of the tree, and hold repair in the completion partition stopped at the
buffer limit::

    [INFO RSZ-0046] Found 9601 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7712 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The chains are now stitched gate group by gate group, so that a chain
crosses between branches only between groups, and the flow goes on past
the buffer limit with what repair fixed. The completion partition's
per-flow clock gates hold only a few flops each, so its chains still cross
often, and 4,578 hold buffers left it at -58 ps of hold after the tree.

At the top, global routing overflowed three cells on M6 at the mouth of
the channel between ``u_cmpl`` and ``u_slice2``. The response transport
stages had been placed there. Stage positions inside a channel are no
longer tried, and the top now routes globally with no overflow.

The top's tree ran the free register tree up to 60 ps behind the gated
banks that hold most port registers, so the north port registers stood
64 ps from the mean arrival. Delay buffers now come out of the tree's root
and leaf-net buffers go on the early port registers while the worst skew
falls (31.2 ps after the tree in this run, against a bound of 30 ps).

The top's route stage stopped twice on the L outline's system-reserved
obstructions, which the flow tried to delete with the router's own M8
obstruction and again before the final DEF (ODB-1111). Both steps now skip
them. The GDS merge stopped because a space in its pattern of empty cells
kept the SRAMs from matching it.

The top was routed without the flow's repair after global routing
(``SKIP_INCREMENTAL_REPAIR=1`` on the command line), to fit the session.
Its worst paths then run through nets whose routed detours were never
buffered again, with slews up to 1.83 ns against the limit of 320 ps::

    fail setup/func/SS: -0.66687 ns (at least 0), u_regs.event_count[14]$_SDFF_PN0_/QN
         to u_regs.u_count5.value[31]$_SDFFE_PP0P_/D; 419 of 6573 endpoints miss
    fail slew/func/SS: 361 pins over; worst place5649/A 1.832 ns (at most 0.32)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ddp_slice``
     - ``ddp_cmpl``
     - ``ddp_top``
   * - Sign-off verdict
     - FAIL (22 checks pass)
     - not run (not routed)
     - FAIL so far, mutants still running
   * - Setup slack, slow corner
     - -11.8 ps (10 of 8,350 endpoints)
     - -75.0 ps at global route
     - -666.9 ps (419 of 6,573 endpoints)
   * - Hold slack, worst corner
     - -21.7 ps at the input-port registers
     - -69.3 ps at global route
     - -39.6 ps (scan hops from spare flops)
   * - Detailed-route violations
     - 0
     - 34,842 after the first iteration, stopped in the second
     - 0
   * - Utilization placed, final
     - 54.9%, 57.5%
     - 54.6%, 61.1% at global route
     - -
   * - Spare cells, final share and worst distance
     - 1.78%, 18.4 um
     - 1.71%, 19.0 um at global route
     - 2.95%, 95.5 um
   * - Clock insertion and skew, slow corner
     - 215 to 313 ps, 97 ps with the SRAMs
     - 292 to 428 ps, 136 ps
     - 31.2 ps port skew after the tree
   * - Port register skew against the mean
     - 28.0 ps slow, 23.8 ps fast
     - 10.8 ps at global route
     - 31.2 ps after the tree
   * - Static IR drop
     - 0.46% (3.2 mV)
     - not run
     - not reached
   * - Power on the workload
     - 44.3 mW
     - not run
     - not reached
   * - Scan chains, flushed in simulation
     - 8 x 491, pass
     - 8 x 1,275 or 1,276, not simulated
     - 16 chains (15 of 1,874 to 1,964, one of 54), not simulated

What failed or went unchecked
-----------------------------

- The completion partition's detailed route was stopped at 04:30, half way
  through its second iteration. The first had left 34,842 violations after
  43 minutes, and the second stood at 28,297. It had grown from 54.6% at placement to
  61.1% at global route, mostly through 4,578 hold buffers on scan hops, on
  M2 to M6 alone. It has no GDS, no sign-off run and no IR or power figure.
- The top used the completion partition's clock-tree database for its
  timing view and LEF, and its GDS leaves that partition's cell empty.
- The top's global route skipped the flow's repair after global routing
  (``SKIP_INCREMENTAL_REPAIR=1`` on the make command line), because that
  repair took 22 minutes in the attempt before and the session had no room
  for it. The committed flow still runs it.
- The sign-off command on the slice: FAIL, 22 checks pass. It fails
  mutants (24 of 30 in the slice's own draw), slack (setup -11.8 ps, hold
  -21.7 ps), electrical (three scan-input slews, six scan ports without a
  port buffer), structure (reserved bits, listed since and passing with
  ``--only structure``) and record (no recorded figures yet).
- The sign-off command on the top had run for 15 minutes when this record
  was written, with mutants, levels and record still to come. Passed so
  far: placement, size, structure, design, parasitics, corners, grid,
  constrained, exceptions, sdc, routing, coverage, macros, bench and
  gatesim. Failed: slack (setup -666.9 ps, recovery -11.3 ps on rst_n,
  hold -39.6 ps), electrical (361 slews, 28 scan ports without a port
  buffer), clocks (three transport registers 70 to 79 ps from the port
  registers' mean, bound 41.7 ps, and four spare flop clock pins at 257 ps
  of slew), crossings (scan_out[15], listed since and passing with
  ``--only crossings``), and equiv and rtl, whose only differences are the
  40 partition scan_in pins that the stitching rewires and that
  ``[[inserted]]`` cannot name. DRC, LVS, power and IR stopped on the
  missing GDS of the completion partition.
- Flat timing and the scan shift simulation of the top need the completion
  partition's final netlist and did not run. The four-state simulation
  passed on the RTL and on the routed top and slice with the completion
  partition's synthesized netlist, and the scan shift simulation of the
  routed slice passed (8 chains of 491).
- The own target measurement of the routed slice fails utilization (57.5%
  against 53%) and passes the SLVT share (16.9%) and the port register
  skew (28.0 ps slow, 23.8 ps fast, bound 30 ps). The spare report fails
  the share (1.78%) and passes the distance (18.4 um).
- The SRAMs of the kit have no layout, so DRC and LVS take them as their
  LEF pins, and the antenna check has no rules to apply in this kit.

RTL freeze
----------

The RTL is frozen as commit a9044b6 left it, and this pass called for no
RTL change. Placed with scan flops, spares and taps, the slice takes
3,066 um2 of cells and 4,254 um2 of SRAMs (18,437 cells) and the completion
partition 6,218 um2 of cells and 2,809 um2 of SRAMs (32,918 cells). Their
outlines stay at 80 x 170 um and 105 x 160 um, which these areas fill to
54.9% and 54.6%. Widths of 82.8 um and 108.2 um at the same heights would
give exactly 53%.
