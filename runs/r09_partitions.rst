Run 9: partitions at the locked outlines
========================================

Run 9 rebuilt both partitions from RTL at the outlines that the limits now
lock (82.782 x 170.1 um for ``ddp_slice``, 108.216 x 160.11 um for
``ddp_cmpl``), with the closure fixes of the first full pass: read-select
copies in the slice's command split and ``u_cmpl``'s hold FIFO, the
scan-enable tree by location, collapsed clock buffers sized by their sinks,
shift budgets kept at the functional cycle, and ``u_cmpl``'s pin-fed readies
at -10 ps. The slice then went through the timing ECO stage. Threads were
pinned at 4 for the slice and 8 for ``u_cmpl``, on a machine shared with the
top's placement trials, the mutant runs and the ECO trials, so run times are
longer than on a quiet machine.

Utilization after detailed placement
------------------------------------

The own utilization check now measures the placed database (cells with scan
flops, spares and taps, and the SRAMs, over the core) and prints the routed
figure beside it.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Placed, run 6 (old outline)
     - Placed, run 9
     - Routed, run 9 (information)
   * - ``ddp_slice``
     - 54.9%
     - 53.3%
     - 54.9%
   * - ``ddp_cmpl``
     - 54.8%
     - 53.4%
     - 56.5%

Slice
-----

The split's select copies took the command split off the worst paths (-22.8
ps in run 6). The routed slice then missed setup by 13.7 ps at five
``entry0_list`` endpoints, all behind ``s4_recent_match``, which selects the
merge's input list for 198 loads through three buffer levels::

    s4_recent_match$_DFF_P_   entry0_list[145]$_DFF_P_   -0.0137
    s4_recent_match$_DFF_P_   entry0_list[141]$_DFF_P_   -0.0109

Six copies of that register were tried in the RTL, but synthesis merged them
into one because their inputs are equal, so the RTL change was taken back and
the path was left to the ECO stage. Sign-off of the routed base also found 15
pins at the fast corner up to 329.4 ps of slew (limit 320 ps), on a
placement-repair buffer that drives 88 loads. Hold passed at every corner in
both modes, and the clocks check passed.

The first ECO (setup margin 5 ps) routed clean and passed the electrical
check, but routing every signal net again moved setup by about 10 ps against
the stage's estimate: -4.4 ps at ``rsp_data[35]`` and -0.3 ps at
``u_split.read_select[29]`` at sign-off. The stage now keeps 20 ps. With it
the ECO added 6 cells, resized 148 and routed with no violation, and the
sign-off of the result passes setup (+19.0 ps) and hold (+4.4 ps) in both
modes at every corner, and the electrical check. That sign-off run still failed both checks on the
pending rows of the run 6 misses, which nothing fails under any more, and
those rows are now removed::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row ddp_slice:electrical:slew/*: remove the row
    FAIL  slack        48 of 49 items passed
            fail pending/*: nothing fails under the pending row ddp_slice:slack:*: remove the row

The own targets pass on the result: utilization 53.28% after detailed
placement, SLVT 16.1%, port registers within 13.1 ps of their mean, spares
2.24% of the cell area with every cell within 20 um of each kind.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Slice
     - Run 6
     - Run 9, base
     - ECO, 5 ps
     - ECO, 20 ps
   * - Setup, SS (ps)
     - -22.8
     - -13.7
     - -4.4
     - met
   * - Hold, worst corner (ps)
     - -4.0
     - met
     - met
     - met
   * - Slew misses
     - 1
     - 15 (FF)
     - 0
     - 0
   * - Router violations
     - 0
     - 0
     - 0
     - 0

Completion partition
--------------------

The hold FIFO's valid now comes from a select copy of its own and a
per-entry flag, and the word from one copy per third. At the tree, setup was
+0.2 ps and hold +5.0 ps; at global route, -1.9 ps and +4.6 ps. The
scan-enable tree has 533 buffers in three levels, and the 512 table trees
each take a ``BUFx6f``. The pin-fed readies were first given -60 ps: the
flow's hold repair left 194 endpoints at the ``dma_`` port register (-57.8
ps), because those registers spread about 40 ps around the mean and the hold
buffers that they needed at the fast corner broke setup at the slow one. The
minimum is now -10 ps, the top's tolerance on the partition's mean.

Detailed routing converged as slowly as in run 6:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - last
   * - Run 6
     - 24,011
     - 6,241
     - 5,338
     - 562
     - 0
   * - Run 9
     - 22,919
     - 6,120
     - 5,082
     - 681
     - 0

The routed partition misses setup by 34.3 ps (TNS -150.7 ps) and hold by
5.6 ps at the fast corner, in the flow's own figures. The head valid is no
longer on the worst paths, but a word copy of the read select is: its bits
reach a decode of the head word in ``u_queue`` that drives 71 loads from one
buffer, behind which one ``OA33`` takes 179 ps::

    g_slice[3].u_hold.read_select[8]  QN  fanout 15   441.3
    place3688/Y (BUFx24)                  fanout 71   705.7
    _34838_/Y (OA33x2)                                884.6
    g_slice[3].u_queue.exec_slot[4]/D                1133.0   -34.3

The second group is at ``cmd0_data`` and ``cmd2_data``: the input registers
are clocked about 56 ps before the partition's mean arrival, so the hold
repair put three buffers on each input, which cost setup (-15.4 ps). Both
causes are inside ``u_cmpl``: the decode needs its own copy of the fields
it reads, and the port registers need a tree balanced to the mean. Own
targets of the routed partition: utilization 53.45% after detailed
placement (56.47% routed), SLVT 10.0%, spares 2.21% with every cell within
20 um of each kind.

What was not checked
--------------------

The sign-off of the routed ``u_cmpl`` was started at 03:50 and had not
finished, so its electrical and clocks figures (the scan-enable tree and the
sized clock buffers) are not yet measured, and its pending rows still give
run 6's figures for them. The slice's sign-off run had not finished its drc,
bench, coverage and mutant items either, and its verdict awaits a run with the
stale rows removed. The top was not rebuilt on these partitions, so flat
timing and the levels check were not run.
