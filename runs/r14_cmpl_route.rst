Run 14: u_cmpl's detailed route at its cause
============================================

Run 14 kept run 13's build folder. ``u_cmpl`` was routed from its kept
clock tree, and a dev top was built on the slice's signed-off final
database and ``u_cmpl``'s clock-tree database (``NUM_CORES`` 4).

u_cmpl's route
--------------

Runs 12 and 13 each spent the whole session in ``u_cmpl``'s detailed route,
which repeated exactly on 8 threads: 22,919 violations after the first
pass, 6,120 and 5,082 after the next two, each pass 47 to 76 minutes. The
slice, with half the cells, routes in one hour. The remaining markers of
run 13 gathered at four spots, each among the gated trees of a slice's flow
table (``g_slice[2].u_queue.u_table.g_flow[83].slot_clk`` and its
neighbours). The clock-tree database holds 624 nets with a non-default rule
of the tree builder under 564 rules, against 36 nets in the slice::

    ndr nets 624 clock nets 2038        (u_cmpl, 4_cts.odb)
    ndr nets 36 clock nets 516          (ddp_slice, 4_cts.odb)

566 of them are the roots of gated trees (512 per-flow slot gates and the
FIFO entries' gates), each feeding a few registers beside its gate. At
global route M3 carried 52.7% of its derated tracks and M5 28.9%.

``u_cmpl`` now has a global-route hook of its own
(``flow/ddp_cmpl/route_prepare.tcl``). It sources the common layers and
adjustments, takes the rule off the gated trees' nets and keeps it on the
58 nets of the main tree, and keeps more of M3 free (adjustment 0.35 on M3
and 0.2 on M4 to M6, against 0.25). The slice's stages are unchanged and
kept their stamps.

The two were tried side by side on the same clock tree, the change on 6
threads against the old hook on 8, and judged at the first pass:

.. list-table::
   :header-rows: 1

   * - First detailed-route pass
     - Old hook (8 threads)
     - New hook (6 threads)
   * - Violations
     - 22,919
     - 17,301
   * - M2 end-of-line keep-out
     - 6,420
     - 5,820
   * - M3 spacing
     - 2,196
     - 924
   * - Processor time
     - 5 h 06 min
     - 2 h 07 min

The old run was stopped and the stage run again by ``make`` on 8 threads
(commit 4d9fb73). Global routing ends with no overflow (M3 56.4%, M5 34.7%,
454,482 um). The detailed route passed 17,301, 3,501, 2,932, 68, 10, 8, 8
and 0 violations and took 77 min (9.3 h of processor time), against about
5.3 h in run 13. The finish stage's timing with the extracted parasitics::

    corner    setup WNS    setup TNS     hold WNS     hold TNS
    slow       -57.2 ps    -496.0 ps     -28.5 ps     -51.7 ps
    fast         0.0 ps       0.0 ps      -9.4 ps     -14.9 ps

The first timing ECO (``eco``) then added 24 cells, resized 298, removed 68
hold buffers and routed every signal net again (34,262) with 0 violations
in 82.4 min (19,951, 2,468, 1,574, 81, 7, 7, 0). Its extracted timing::

    corner    setup WNS    setup TNS     hold WNS     hold TNS
    slow       -20.8 ps     -45.7 ps      -5.2 ps      -5.2 ps
    fast         0.0 ps       0.0 ps       0.0 ps       0.0 ps

The sign-off command's timing groups on this result (``signoff run
signoff/ddp_cmpl.toml --only timing``, a partial run)::

    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 11 pins over; worst _34635_/C 0.3345 ns (at most 0.32)
    FAIL  slack        47 of 48 items passed
            fail setup/func/SS: -0.020813 ns (at least 0), g_slice[1].u_hold.read_select[6]$_SDFFE_PN1P_/QN
            to g_slice[1].u_queue.exec_slot[4]$_DFF_P_/D; 21 of 21220 endpoints miss, by 0.06585 ns in all
    PASS  corners, exceptions, clocks, constrained, sdc
    figures: setup_slack_ns=-0.020813 hold_slack_ns=0.002105

The clocks group passes, so the gated trees' drivers and the scan-enable
tree of finding 8 hold there. The worst setup path is again the hold FIFO's
read select into the queue's execution slot (finding 7).

The second pass (``eco2``) started from this result and stopped in its
setup repair, on a net whose global route the repair could not rebuild::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_37806_/Y'
      and net '_21631_' at grid (40185, 32775): found route to 1 pins, expected 4

Its cause was not found in this run. The stage fails there, as it should,
and ``u_cmpl`` has no ``eco2`` result.

Dev top on the slice's final views
----------------------------------

The dev top took the slice's signed-off views and ``u_cmpl``'s clock-tree
views, so its figures are estimates. After the tree its port registers
stand 17.0 ps (slow) and 25.6 ps (fast) from their mean, within the own
bound of 30 ps. Setup and hold by stage, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - After the tree
     - -0.5
     - +12.2
     - +9.0
   * - Global route
     - +0.1
     - +11.6
     - +10.0
   * - Routed and extracted
     - -88.1 (TNS -595.5)
     - -4.9
     - -17.1

The detailed route ran all 64 passes and ended at 9 violations (6,203,
1,139, 822, 156, 42, then 10 from the twelfth pass on), all on M6 in the
10 um channel between ``u_slice0`` and ``u_slice1`` at y 291 to 303 um, at
the partitions' edges::

    violation type: Short  srcs: inst:u_slice1 net:net14285
      bbox = (97.5360, 302.6560) - (97.5790, 302.6880) on Layer M6

The channel there holds 175 cells in 13 x 25 um, most of them ``BUFx16f``
repeaters of the wire-length bound in rows, each net a repeater-to-repeater
hop (``net14285``: ``wire14286/Y`` to ``wire14285/A``). Run 13 stopped at
the same place with 7.

The worst setup path runs from ``u_core_reset_sync.sync_stage2`` to
``u_ctx_port.word_index_q[1]`` through two hops of 46 and 51 fF, whose
loads see 247 ps and 458 ps of slew (81 ps and 152 ps of wire). The estimate
at global route had this path met. Both hops cross ``u_slice0`` (y 213.9 to
384.0 um), over which no repeater can stand::

    net13744: wire13745 (88.1, 209.0)  ->  wire9001 (45.8, 386.4)      about 219 um
    net13737: wire13738 (69.8, 387.5)  ->  word_index_q[1] (47.0, 201.7)  about 209 um

The path's start and end lie south of ``u_slice0``, but its AND gate
(``_09891_``) was placed in the north band, so the path crosses the
partition twice. The bound of 100 um cannot hold on a net that crosses a
partition, and the placer does not see such a crossing as a cost. This is
one path read in full; the other 8 hold and setup misses were not read.

Not done
--------

- ``u_cmpl``'s second ECO pass stopped (RSZ-0074), and its full sign-off was
  not run.
- The top on both partitions' final views, its sign-off and flat timing.
- A fix for logic that the placer puts across a partition from both ends of
  its path, and the cause of the channel's 9 router violations.

CI
--

``.ci/run`` of commit 06e6951 from a fresh clone, with an empty HOME, beside
``u_cmpl``'s second ECO pass on 8 threads::

    ci: all jobs ended after 1018 s
    9 passed, 0 failed
