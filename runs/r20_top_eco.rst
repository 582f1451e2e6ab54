Run 20: the top's timing and slew ECO
=====================================

Run 20 found run 19's build folder in place: every top stage through the
finish kept its stamp. It ran the top's ECO stage (``make -C flow/ddp_top
fix``, ``NUM_CORES`` 8) on run 19's finished top, mended the stage where its
router stopped or stood still, and made the top's ``signoff run`` on the
result.

The repair
----------

On run 19's finished database with its extracted parasitics and the
flow's constraints (flow/ddp_top/eco_fix.tcl), identical in all four tries:

.. list-table:: Slack before and after the repair, flow constraints (6_eco_before.rpt, 6_eco_after.rpt)
   :header-rows: 1

   * - Corner
     - Before: setup WNS, TNS
     - Before: hold WNS, TNS
     - After the routed ECO: worst setup, worst hold
   * - slow
     - -7.5 ps, -12.2 ps
     - -0.1 ps, -0.1 ps
     - +6.0 ps, +10.5 ps
   * - fast
     - met (+204.6 ps)
     - -12.0 ps, -1,043.7 ps
     - +204.6 ps, +5.1 ps

The slew repair inserted 31 buffers in 31 nets (the wire bound lifted, so
only slew and capacitance counted), the setup repair swapped 2 cells to a
faster threshold voltage, and the hold repair inserted 240 SLVT buffers on
124 endpoints: 271 cells added, 2 resized, none removed, 553 nets to route
again, legalized with every other cell held in place.

The route
---------

The stage routes only those nets again, beside the other wires, and its
router had four tries:

.. list-table:: The ECO's detailed route
   :header-rows: 1

   * - Try
     - Commit
     - Outcome
   * - 1
     - 67e99ac
     - 831 and 448 violations after its first two passes (25 and about 20
       min); in its third pass DRT-1231 on
       ``u_regs.u_count5.value[14]$_SDFFE_PP0P_/SE``, the pin that stopped
       run 19's edge repair; the retry was stopped
   * - 2
     - 67e99ac and the register's four nets routed afresh
     - that pin passed; DRT-1231 on
       ``u_ingress0.g_hold[3].u_second.data[19]$_DFF_P_/D`` at 70% of the
       third pass; the retry in the same OpenROAD run stood at 441 violations
       from its fifth pass to its twelfth and was stopped. 368 of them were
       on clock nets, 403 were metal spacing, 256 on M2 and 147 on M1.
   * - 3
     - 37c6740
     - both registers' nets routed afresh, and the clock nets' double-spacing
       rules taken off: 463, 46, 10, 7, 7, 3, 3, then 1 violation, which
       stood through the 33rd pass: ``net14609``'s M6 jog moved to y 309.0
       um, just past the 6 um strip beside ``u_slice0``'s east edge; stopped
   * - 4
     - 83e5687
     - the strip over the net's whole span along the edge (y 299.16 to
       384.0 um): 397, 148, 12, 9, 9, 3, then 1 violation (``net9755`` on M2
       beside the same edge) until the last passes, and 0 at the end of the
       64 passes, in 34.8 min; the stage took 38.9 min in all

Findings:

- The registers' M1 and M2 clock pins reached by the tree's wires stand
  closer to the rails than the tree's non-default rules allow: the tree
  gives its 246 nets (``CTS_NDR_*``) double spacing on every layer. The
  top's own route did not count these; a router started on the routed
  database did, and could not mend them. The stage takes the rules off
  before its route; the technology LEF's rules still hold, and the sign-off
  routing check judges those.
- A probe of the first DRT-1231 pin found that the route reaches it by an M2
  wire over the pin's M2 bar, 0.23 um from the cell's edge, not at its
  access point (M1 at 1.215 um, 0.045 um). A pin access run on the placed
  ECO gave every existing pin the access point that the database held; only
  the 542 pins of the new cells changed. So the stop comes from how the
  router takes up a loaded wire, not from a changed access point. The
  two named registers' nets are routed afresh before the route; another
  pin could stop a later ECO in the same way.
- Commit 21db1c6 adds an edge pass (flow/ddp_top/eco_edges.tcl) that
  reroutes any net that the ECO's route leaves against a partition's edge,
  beside a strip on the violation's layer. The database of record was
  routed by commit 83e5687's stage, whose route ended at 0 violations; the
  edge pass then ran on it, found nothing to mend, and wrote it out
  (0.4 min), and the report and GDS steps followed.

Sign-off
--------

``signoff run signoff/ddp_top.toml -j 12 --out build/signoff/ddp_top
--record`` on the ECO's database (its files now name the variant ``fix``),
commit 21db1c6, started while signoff/pending still held run 19's rows:

.. list-table:: ``ddp_top``, run 20's sign-off
   :header-rows: 1

   * - Check
     - Verdict
   * - slack
     - fail only on the pending row ``ddp_top:slack:*``, under which nothing
       failed: its 36 other items pass. Worst setup +6.0 ps (functional,
       slow corner), worst hold +4.9 ps (functional and shift, fast
       corner), from the command's reports. The row is removed, and
       ``signoff run --only slack`` then passes 36 of 36 items on the same
       database.
   * - routing
     - fail only on the pending row ``ddp_top:routing:*``, under which
       nothing failed: its 6 other items pass. The row is removed, and
       ``signoff run --only slack,routing`` then passes 6 of 6 items of
       routing (and 36 of 36 of slack) on the same database.
   * - electrical
     - open: 17 pins over the 320 ps slew limit at the slow corner, 16 at
       the typical and at the fast corner, worst ``wire14791/A`` at 507.9 ps;
       all are repeater inputs (``wire*``) at the far end of a hop of about
       180 um along the strip west of ``u_slice0``. A probe of the database
       found the eight worst driven by repeaters that the ECO's slew repair
       added (``wire15197`` to ``wire15224``), each net one driver and one
       load, spanning y 209 to 391 um within x 1 to 8 um.
   * - bench, coverage, mutants, gatesim, power, ir, lvs, equiv, crossings,
       clocks and the design and constraint checks
     - pass: bench 15 of 15, mutants 2 of 2 items (survivor 9, control
       survivor 95), crossings 9 of 9, clocks 16 of 16
   * - drc
     - pass: 0 violations on 319 of the die's 1,591 windows, drawn by the
       command (60 min)
   * - verdict
     - SIGNOFF FAIL: 26 checks passed; failed slack and routing (the stale
       rows); open electrical. Power 229.4 mW, IR 1.07%, the top's own cell
       area 3,249.5 um2 (3,222.2 um2 in run 19), router violations 0

The slew misses come from the ECO's repair itself: it reads the routed
parasitics but then estimates every net from placement (as the partitions'
slew stage does), so it split these hops where the estimate put the slew,
and the routed wires of the new nets run about 180 um with no repeater
between the strip's ends. A repair judged from the routed wires, and
repeaters placed inside the strip or the hops routed on wider layers, are
the next step; neither was tried.
