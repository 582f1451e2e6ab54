Closure pass: completion partition routed, ECO stage, sign-off
==============================================================

Run 6 took both partitions from RTL through the flow again with the fixes
below, and the top from their views. The partitions ran from a checkout of
this repository with the flows of commits 985ea3b to a4b47c6 and the
working-tree edits that later commits hold, each stage again only where its
inputs changed. Slack figures are the sign-off command's where it ran, and
the flow's own reports elsewhere.

Completion partition
--------------------

Run 5 left 34,842 violations after the first detailed-route iteration. The
cell density after the tree, in bins of 7.5 x 10 um, reached 84 to 98% over
the four completion tables, against at most 74% after placement. Two things
had filled them.

The tree builder gives every gated clock net an H-tree of its own. Each of
the 512 per-flow gates of the completion tables drives nine flops, and got a
root buffer and two leaf buffers, all ``BUFx12``, plus dummy loads: 3,574
clock cells and 653 um2 in all. ``flow/common/clock_collapse.tcl`` now
rebuilds each gated tree of at most 16 sinks as one ``BUFx4f`` at the centre
of its sinks. On run 6's placement that removed 1,024 buffers and the dummy
loads (2,038 clock cells, 330 um2). At placement parasitics the table flops
moved from 10 ps after the other flops to 7 ps before them at the slow
corner, and the spread of all arrivals stayed at 58 ps (53 ps before).

The first try kept the root net's non-default rule, so wide wires reached
4,608 flop pins, and the first detailed-route iteration stood at 34,427
violations at 60%. It was stopped, and the kept net now loses the rule.

Hold repair had put a buffer on 3,916 of the 10,197 shift hops. A hop from
one flop's ``QN`` to the next one's ``SI`` has about 13 ps of hold slack
with no skew at the fast corner::

    27.55  clock to QN (SDFHx1_ASAP7_75t_L)
     4.11  library hold time at SI
    10.00  clock uncertainty

so the flow's 15 ps hold margin made most of them fail by a picosecond or
two. ``flow/common/scan_hold.tcl`` repairs the hops to a margin of 5 ps and
every other path to 15 ps.

The input-port registers could not be padded for hold. In the first CTS of
this run ``g_slice[2].u_infifo.in_word[6]`` missed hold by 20.3 ps with
24.2 ps of setup slack, and repair stopped there, since a buffer costs more
than twice as much setup at the slow corner as it gains hold at the fast
one. Data inputs that come from top-level registers now take a 20 ps
minimum input delay and a 200 ps share of the cycle (doc/plan.rst, Port
budgets).

.. list-table:: Completion partition, run 5 against run 6
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - Clock cells after the tree
     - 3,574 (653 um2)
     - 2,038 (330 um2)
   * - Hold buffers after the tree, functional and shift
     - 4,578 (3,916 on shift hops)
     - 2,298 and 81
   * - Utilization after global routing
     - 61.1%
     - 58%
   * - Global route
     - 24 minutes, 0 overflow after repeated rounds
     - 28 seconds, 0 overflow after 4 extra iterations
   * - Slack at global route, slow corner (setup, hold)
     - -75.0 ps, -69.3 ps
     - -1.1 ps, +5.2 ps
   * - Detailed-route violations by iteration
     - 34,842, then stopped at 28,297 half way through the second
     - 24,011, 6,241, 5,338, 562, 136, 37

Slice
-----

The new input budgets let hold repair finish: after the tree the slice
needed 58 hold buffers (1,899 in run 5) and met setup and hold at both
corners in the flow. The routed slice left these at sign-off::

    fail setup/func/SS: -0.02275 ns (at least 0), u_split.read_select[3]$_SDFFE_PN0P_/QN
         to u_split.cmd_data[36]$_DFF_P_/D; 6 of 8365 endpoints miss
    fail hold/func/FF: -0.00396 ns (at least 0), spare_43_flop/QN to state[4]$_DFF_P_/SI
    fail slew/func/SS: 1 pins over; worst scan_out_buffer_6/A 0.3242 ns (at most 0.32)

The six scan ports now have their port buffers, which the stitching puts
in, and the port-buffer check passes.

The timing ECO stage (``flow/common/eco.tcl``) added 17 cells and resized
14 on this slice. Its detailed route stopped in the second iteration on a
pin that had lost its access point::

    [ERROR DRT-1231] Pin entry1_list\[13\]$_DFF_P_/SE does not have access point

Routed again after that cell's nets lost their wires, it got past the
second iteration and ended with 29 violations, which later iterations did
not clear. An earlier try that routed every signal net again left 145,
all between the gated trees' root nets and the rails, until the clock
nets were checked without the tree's wide rule. The ECO variant is
therefore not signed off, and the sign-off files point at the base
variant.

Top
---

The first three attempts at the top were built from the slice's routed
base and the completion partition's global-route database, since the
completion partition had not finished routing when the top had to start. After the tree the worst port
register stood 37.0 ps from the mean. Its route stage stopped twice. The
first time, the incremental global route after 26 minutes of repair ended
with two cells one track over beside ``u_cmd_transport2`` (GRT-0116); the
top's routes after repair may now end with a little overflow. The second
time, after 45 minutes of repair, the top's own route check stopped on four
such cells; it now allows up to ten after repair and leaves them to the
detailed router. Most of the repair time goes to the scan hops between
partitions, which the flow times at the functional period, for example::

    -230.973 ps at u_slice3/scan_in[2]

The third attempt stopped on the same check with four cells over, because
the incremental routes write their overflow to the first route's report
and the check looked for their own. The check now passes up to ten
congested cells after repair. A fourth attempt, built against the routed
views of both partitions, was stopped in its first
global route, still clearing overflow after 24 iterations.

The fourth attempt's clock-tree database, timed with placement
parasitics, showed three faults of the top's own flow, which the fifth
attempt mends:

- The partitions' views give their pins no slew limit, so repair_design had
  left every net between one partition's output and another's input as
  one wire: the scan hop from ``u_slice0`` to ``u_slice3`` had 1,408 ps of
  slew at the pin. The flow constraints now give every pin the kit's
  320 ps.
- The flow holds ``test_mode`` at 0, so neither the port buffers nor
  repair_design had touched its net, which runs from the west edge to the
  five partitions and the reset bypass: 1,838 ps at ``_10525_/B``.
  ``flow/ddp_top/test_mode_tree.tcl`` builds its tree after global
  placement with the case analysis lifted. Run after the spare cells, its
  repair_design stopped on inconsistent parasitics (EST-0104), so it runs
  first.
- ``rst_n`` and ``presetn`` took their input delay from the mean arrival
  at the port registers (744 ps at the slow corner), so their one-period
  bound left 89 ps from the pin to the synchronizers: -97.1 ps at
  ``u_core_reset_sync.async_stage2``. Their input delays now name the
  clock alone.

With the slew limit at placement, the first global route ended its 30
iterations 1 to 2 tracks over (on 20 to 27) at the mouths of the two
channels beside ``u_slice2``, where the south strip meets them, its
reports still shrinking. Region adjustments there made it worse, since
they take resources away on top of the layer's. The route now keeps 15%
of M3 to M7 for the detailed router in place of 25% (the top uses 13% of
its tracks), takes up to 50 iterations, and every global route may end
with a few cells over, which the route check still bounds at ten. A trial
with the slew limit only after global routing, which the same route
settings served, left 1,149 overflow on M6 and a repair_design of 19,079
nets that had not finished after 15 minutes; it was stopped. The fifth
attempt itself ran from commit 6e498b3's flows in a second checkout with
the same partitions' databases.

In the fifth attempt the first global route ended with no overflow after
612 s; repair_design after it added 461 buffers, and the setup repair,
which took 29 minutes with hold, ended at -366.7 ps. Two cells were left
one track over for the detailed router, whose violations went 9,150,
2,042, 1,557, 102, 10, 5, 5, 0 over its iterations (about 40 minutes on
four threads). The flow's final report gave -329.9 ps of setup at the slow
corner and -11.5 ps of hold at the fast one.

The worst paths reach ``u_slice3``. Its req transport registers were
placed near the ingress hub (x 33 um), 70% of the way from the slice's
pins, because the hub side had -209.2 ps at placement; from there 120 wires run 240 um along the
south strip and up the channel beside ``u_slice2`` to the slice's west-edge
pins, with detours around ``u_slice2`` that one buffer hop put at 357 ps.
The context hub takes rsp from transport registers that the tree clocks
about 230 ps after the hub's own registers. No route setting cures
either: the req stage needs a place between the hub and the slice that
the strip and the channel can feed (flow/ddp_top/transport_registers.tcl
weighs only the slack on its two sides), and the tree needs the rsp stage
on the hub's branch.

The top's hook for the test_mode tree put its buffer at the pin, but the
repair_design in the hook left the net as it was (1.54 ns of slew at
sign-off). The same commands on the saved database after global
placement do build the tree, so the difference lies in what the flow had
done before the hook in that run; the cause is not found.

Results
-------

The partitions' sign-off runs below are the second full runs on the same
routed databases (the first ones, which failed sdc and record and errored
on the completion partition's bench, are described under the next
heading). The top's figures are from its fifth attempt.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ddp_slice``
     - ``ddp_cmpl``
     - ``ddp_top``
   * - Sign-off verdict
     - OPEN, 25 checks pass; open: slack, electrical
     - OPEN, 24 checks pass; open: slack, clocks, electrical
     - FAIL, 21 checks pass; drc, lvs, power and ir failed only on pending rows that nothing failed under any more (removed since); open: slack, clocks, electrical, levels
   * - Setup slack, slow corner
     - -22.8 ps (6 of 8,365 endpoints)
     - -30.0 ps (126 of 21,147 endpoints)
     - -462.8 ps (183 of 6,826 endpoints)
   * - Hold slack, worst corner
     - -4.0 ps (one shift hop, fast corner)
     - -9.7 ps (the hop from scan_in[6], slow corner)
     - -11.5 ps (a shift hop, fast corner)
   * - Detailed-route violations
     - 0
     - 0 after eight iterations
     - 0 after eight iterations
   * - DRC, LVS
     - pass, pass
     - pass, pass
     - pass (303 of 1,512 windows), pass
   * - Utilization placed, routed
     - 54.9%, 56.6%
     - 55%, 58.0%
     - not a target (50% of the core with the partitions)
   * - SLVT share
     - 17.5%
     - 8.9%
     - 13.1%
   * - Spare cells, share and worst distance
     - 2.23%, 18.7 um
     - 2.21%, 19.8 um
     - 10.75%, 85.0 um
   * - Port register skew against the mean, own bound 30 ps
     - 26.5 ps slow, 22.0 ps fast
     - 26.3 ps slow, 13.9 ps fast (north edge)
     - 64.9 ps slow, 37.2 ps fast (west edge)
   * - Static IR drop, worst rail
     - 0.48% (3.3 mV)
     - 0.54% (3.8 mV)
     - 1.39% (9.7 mV, VDD)
   * - Power on the workload
     - 44.3 mW
     - 31.9 mW
     - 215.7 mW, with each partition at its own run's power
   * - Mutants in the level's own draw
     - 27 of 30, control 18 of 20
     - 28 of 30, control 20 of 20
     - 29 of 30, control 19 of 20
   * - Scan chains, flushed in simulation
     - 8 chains, 3,943 flops, pass
     - 8 chains, 10,235 flops, pass
     - 16 chains, 29,055 flops, pass

Flat timing (scripts/flat_timing.sh, on the three levels' sign-off
netlists and parasitics, 138,130 instances, about a minute a session):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS, TNS
     - Hold WNS, TNS
   * - func, slow
     - -429.6 ps, -18,341.5 ps
     - -41.4 ps, -3,530.6 ps
   * - func, fast
     - -58.7 ps, -203.7 ps
     - -63.0 ps, -19,526.5 ps
   * - shift, slow
     - met
     - -23.1 ps, -23.1 ps
   * - shift, fast
     - met
     - -44.0 ps, -140.5 ps

Inside the slices, flat setup is within 2 ps of the slice's own sign-off
(-20.9 to -21.3 ps against -22.8 ps); inside the completion partition it
is 6 ps worse (-36.0 ps against -30.0 ps), which was not looked into. The
misses between levels are the top's:
into ``u_slice3`` (-217.2 ps), out of ``u_slice3`` into the transport
registers at hold (-41.4 ps slow, -44.0 ps fast), and ``dma_ready`` into
``u_cmpl`` at fast-corner hold (-63.0 ps). The west and north port
registers of the top stand 64.1 and 48.6 ps from the mean of all
registers at the slow corner.

The own scripts of ``make signoff`` ran step by step in the working build
on these databases, not as one run from a clean checkout:
four-state simulation of the RTL and of the three netlists, scan shift of
each level, flat timing, target measurements, spare reports and their
failing cases. Each step's verdict is in ``build/signoff-steps``:

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - four-state-rtl, four-state-netlist
     - pass, pass
   * - scan-ddp_slice, scan-ddp_cmpl, scan-ddp_top
     - pass, pass, pass
   * - flat-timing
     - fail (above)
   * - targets-ddp_slice, targets-ddp_cmpl
     - fail on utilization (56.6%, 58.0%)
   * - targets-ddp_top
     - fail on the west edge's port register skew
   * - spares-ddp_slice, spares-ddp_cmpl, spares-ddp_top
     - pass, pass, fail (85.0 um)
   * - spares-case, verify-cases
     - pass, pass

What failed or went unchecked
-----------------------------

- The first sign-off runs of the partitions failed for the sign-off
  files, not the layouts: the completion partition's file did not give the
  model of the slices' 128x64 SRAM, which the chip-level bench builds, so
  bench, coverage, mutants, gatesim, power and IR errored; the slice's
  file still held the data inputs to a zero minimum delay (sdc) and kept a
  pending row that nothing failed under (record). With the files mended,
  the second runs on the same databases are the ones in the table.
- Every level misses timing, and the top misses the slew limit at 211
  pins, its clock checks (port skew, spare flops' clock slew) and the
  pulse width of four spare flops; signoff/pending lists each with its
  figure.
- The two survivors of the completion partition's mutant draw (a flow's
  open bit inverted in one table entry, one bit of the hold buffer's
  ``ahead`` count stuck at 0) have no better test yet.
- The ECO variant of the slice has 29 router violations and is not signed
  off. The completion partition's ECO was not run.
- ``make signoff`` did not run from start to end in one clean checkout. A
  release build of commit a7fa4db, started at the beginning of this pass,
  rebuilt the slice with every flow metric of each stage equal to run 6's,
  and was routing the completion partition when this record was written.
