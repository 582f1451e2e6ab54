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
views of both partitions, was started at 11:10 UTC and had not finished
when this record was written.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ddp_slice``
     - ``ddp_cmpl``
   * - Sign-off verdict
     - FAIL, 24 checks pass; fails electrical, sdc and record, slack open
     - FAIL, 18 checks pass
   * - Setup slack, slow corner
     - -22.8 ps (6 of 8,365 endpoints)
     - -30.0 ps (126 of 21,147 endpoints)
   * - Hold slack, worst corner
     - -4.0 ps (one shift hop, fast corner)
     - -9.7 ps (the hop from scan_in[6], slow corner)
   * - Detailed-route violations
     - 0
     - 0 after eight iterations
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - Utilization placed, routed
     - 54.9%, 56.6%
     - 55%, 58.0%
   * - SLVT share
     - 17.5%
     - 8.9%
   * - Spare cells, share and worst distance
     - 2.23%, 18.7 um
     - 2.21%, 19.8 um
   * - Port register skew against the mean, own bound 30 ps
     - 26.5 ps slow, 22.0 ps fast
     - 26.3 ps slow, 13.9 ps fast (north edge)
   * - Static IR drop, worst rail
     - 0.48% (3.3 mV)
     - 0.54% (3.8 mV)
   * - Power on the workload
     - 44.3 mW
     - 31.9 mW
   * - Mutants in the level's own draw
     - 27 of 30, control 18 of 20
     - not run to the end
   * - Scan chains, flushed in simulation
     - 8 chains, 3,943 flops, pass
     - 8 chains, 10,235 flops, pass

What failed or went unchecked
-----------------------------

- The completion partition's sign-off run failed bench, coverage, mutants,
  gatesim, power and IR because its file did not give the model of the
  slices' 128x64 SRAM, which the chip-level bench builds. The model is
  given since. Power and IR were run again on their own and pass (31.9 mW,
  0.54%). Bench, coverage, mutants and gatesim of the completion partition
  were started again and stopped unfinished, so they are unchecked at this
  level; the same bench passes at the top and at the slice. It also fails slack, electrical (72
  scan-enable pins over the slew limit, worst 387.7 ps) and clocks (6
  table flops at 64.0 ps of clock slew at the typical corner, limit 60).
- The slice's sign-off run failed sdc, because its file still held the
  data inputs to a zero minimum delay. The file states the new budgets
  since. It also failed record on a pending row that nothing failed under
  any more, removed since, and wrote the slice's figures to
  runs/signoff.csv.
- The top of run 6 was not finished, so the top has no run-6 sign-off,
  flat timing did not run, and the top's scan shift simulation did not run
  on run 6. On run 5's top with run 5's partitions (the completion
  partition's clock-tree netlist) it passed, 28,712 flops in 16 chains.
- The ECO variant of the slice has 29 router violations and is not signed
  off. The completion partition's ECO was not run.
