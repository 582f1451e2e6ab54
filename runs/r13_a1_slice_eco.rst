Run 13: the A1 slice ECO bound and routed
=========================================

Run 13 made the overlap trim fit the slice's spare cells, proved it, and
routed it on the signed-off A0 slice of run 11 (``build/ddp_slice``). The
routed result passes the A1 ECO check with no router violation, but it
misses setup on the trim's new paths, by 368.7 ps at the worst endpoint, so
it is not a sign-off candidate. No A1 database is on disk at the end of the
run (see Layout).

Plan
----

The planner's search (commit 91a9455) rebuilt ``s5_code`` because it never
held ``below`` out of the overlap logic, and its one proved plan needed 321
AO22x1. The trim is now written as a patch description,
``eco/a1_overlap_trim.eco``, which ``scripts/a1_logic.py --patch`` reads in
place of the search. It names the A1 nets that it needs (``at_rcv_nxt``,
``below``, the list words, ``s4_last``, ``s5_first``, ``page_error`` and so
on), and the planner finds each on an A0 net by its levels in two stimuli.
The new terms are spare gates on those nets. A ``replace`` line moves the
loads of an A0 net to a new term only where the move puts points right and
breaks none in either stimulus, so the loads that build ``take`` keep
``at_rcv_nxt`` without being named. The plan is then proved against the
synthesized patched RTL as before (Yosys ``miter -equiv``, ABC ``iprove``,
4,651 inputs and 4,695 compared outputs), and an undecided proof fails.

The planner now ends with status 1 when a plan does not fit, naming each
type that is short, and when the proof fails. The search on the same
netlists stops with::

    a1_logic: PLAN DOES NOT FIT the free spares of NAND2xp5 (105 needed, 91 free),
    NOR2xp33 (172 needed, 91 free), AO22x1 (316 needed, 91 free)

.. list-table::
   :header-rows: 1

   * - Plan
     - NAND2xp5
     - NOR2xp33
     - INVx1
     - AO22x1
     - XOR2xp5
     - SDFHx1
     - Proof
   * - Search, proved (91a9455)
     - 98
     - 157
     - 59
     - 321
     - 36
     - 1
     - equivalent (88 s)
   * - Description, ripple compare (f61432d)
     - 18
     - 2
     - 22
     - 43
     - 3
     - 1
     - equivalent (94 s)
   * - Description, final (6cf77b8)
     - 18
     - 33
     - 4
     - 41
     - 37
     - 1
     - equivalent (160 s)

Each type has 91 free spares on the routed slice. The first description
took 88 gates. The final one takes 133, because it trades gates for depth
after the first routed database was timed (below). The A1 function is the
same in both, and both proofs pass. The final plan rewires 52 A0 pins.

The new register ``s5_window_used`` takes the spare flop ``spare_83_flop``.
Its QN stays the scan input of the next flop on the chain, as A0 stitched
it, so the flop is scanned and the chain is unchanged. The logic reads the
QN only.

Layout
------

``make a1-slice-eco`` binds each gate to the nearest free spare of its type,
moves the spare inputs from their ties, routes incrementally, and writes
the A1 database, netlist, SPEF and GDS. On the final plan (commit 6cf77b8,
with the fix to the timing step) the A1 ECO check passes::

    a1_eco: 133 gates and 1 flops taken, 52 pins reconnected, 133 new nets, 229 nets changed
    a1_eco: instances unchanged 1, clock nets unchanged 1
    a1_eco: 0 router violations, 75 untouched nets rerouted, 47.3 min
    A1 ECO PASS

The detailed router went from 1,668 violations after its first pass to 72,
42 and 0. The whole target took 53 min on 2 threads, of which synthesis of
the patched tree took 2 min and the plan with its proof 3 min 20 s. The
longest new nets are ``a1_net_code_2`` (76.3 um, 6 pins),
``a1_net_rcv_n_13`` (68.2 um) and ``a1_net_moved_14`` (64.7 um). The
longest changed A0 net is the select buffer's ``net2207`` (156.3 um, 47
pins), which gained the start's select.

The stream-out after it failed, because ORFS's merge step writes its log
into a ``logs`` folder that the ECO's work folder did not have. The ECO now
creates it (commit f9ea0ee), and ``do-gds`` then wrote the GDS of that
database in 9 s. The whole target was started again to show it passing end
to end, and that run removed the earlier build folder at its start. Its
detailed route was held at 10% of the first pass (SIGSTOP) whenever less
than 9 GB of the machine's 47 GB were free, to keep the two other detailed
routes (about 19 GB and 17 GB) from running out of memory, and it had not
ended when this record was written. The figures above
and below come from the logs and reports kept from the passing run.

Timing
------

The ECO times every register input behind a reconnected pin at the slow
corner with the extracted SPEF (``a1_timing.rpt``, 155 endpoints). Its
first run stopped there, since OpenROAD's STA has no ``all_fanout``, and
it now uses ``get_fanout``. Worst setup slack in ps by endpoint group:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - A0
     - A1, ripple compare
     - A1, final
   * - ``s5_first``
     - +406.0
     - -275.3
     - -368.7
   * - ``entry0_list``
     - +19.0
     - -584.1
     - -303.8
   * - ``exc_code``
     - +27.6
     - -918.0
     - -266.7
   * - ``u_split`` entries
     - +73.8
     - -885.4
     - -250.8
   * - ``entry0_valid``
     - +28.3
     - -262.1
     - -264.5
   * - ``s5_code``
     - +34.2
     - -496.0
     - -168.1
   * - ``cancel_q``
     - +109.3
     - -580.8
     - -137.8
   * - ``s5_final``
     - +401.9
     - -317.2
     - -63.5

The first database had a 15-stage ripple for ``s4_last < s5_first`` (about
700 ps of spare gates), a NAND2xp5 and an INVx1 driving ``in_order``'s
loads directly (24 of them on the INVx1), and an INVx1 of ``below`` on 15
multiplexers. The final plan
compares in a tree four gates deep, drives ``in_order``'s loads through A0's
own buffers (``place2044`` to ``place2047``, whose other six loads go back to
the net in front of them), and forms the start and the command count ahead
of ``below``, which then passes through a NOR2xp33 and an XOR2xp5.

What is left is the spare cells themselves. The free spares near the merge
logic are used up, later gates bind to spares 20 to 30 um from their pins,
and each hop of a spare gate then drives 9 to 10 fF of wire. The worst path
runs from the list select through four spare gates::

    place2208/Y (BUFx6f_ASAP7_75t_L)       46 loads  55.9 fF   556.0
    spare_39_ao22/Y (AO22x1_ASAP7_75t_R)              9.0 fF   761.1
    spare_56_xor2/Y (XOR2xp5_ASAP7_75t_R)             9.8 fF   952.4
    spare_50_nor2/Y (NOR2xp33_ASAP7_75t_R)           10.1 fF  1239.2
    spare_77_xor2/Y (XOR2xp5_ASAP7_75t_R)             4.2 fF  1388.0

In the global-route estimates ``below`` arrives at 730 to 760 ps, against
about 945 ps required at the merge's registers, and the NOR2xp33 and the
XOR2xp5 behind it take about 400 ps. A variant that took the start's compare from
the bit compares of ``at_rcv_nxt`` saved the select path one hop but lost
more behind ``below``, where its gates bound further away (-261 ps against
-227 ps at global route), and it was not kept. The miss agrees with the
reserve check of run 10, which found 13.9 to 106.7 ps at these endpoints
against 332 ps for a chain of spare cells.

Not done
--------

- No A1 database is on disk. The repeat of ``make a1-slice-eco`` must finish
  (or be run again) to write it.
- Setup is not met on the new paths (-368.7 ps, 76 of 155 endpoints
  negative). Hold of the new paths was not checked, at either corner.
- The A1 sign-off (``make a1-signoff``), the A1 bench (``make a1-bench``)
  and the layout XOR against A0 were not run.
- The top's A1 ECO (``make a1-top-eco``) was not run.
