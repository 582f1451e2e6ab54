Run 21: the top's ECO rebuilt, and flat timing on run 20's top
===============================================================

Run 21 changed no design file. It ran the top's ECO stage again from the
build folder of run 20 and ran the own flat timing script on the sign-off
outputs of run 20's top, run 19's slice and run 18's completion partition.
The top is still not signed off (its slew check is open, run 20).

The ECO stage rebuilt
---------------------

The fix stage's stamp had been written by the scripts of commit 83e5687;
the edge pass was split out of flow/ddp_top/eco_fix.tcl after run 20, so
``make -C flow/ddp_top fix`` (scripts of commit d00e972, ``NUM_CORES`` 8)
ran the stage again on run 19's finished top: 271 cells added, 2 resized,
553 nets routed again and 1 at a partition edge, 0 router violations in
33.1 minutes, and an edge pass with nothing to do (0.4 minutes). Its
6_final.odb is byte for byte the database that run 20's sign-off read (the
same MD5 sum), so the committed flow rebuilds run 20's top exactly.

Flat timing
-----------

``scripts/flat_timing.sh`` (``STA_THREADS`` 4), both netlists of each
level with each copy's extracted parasitics, the functional and shift
modes at the slow and fast corners. 1,794 drivers have parasitics in part
(listed by the script in its annotation reports) and none have none.

.. list-table:: Flat timing on run 20's top (FLAT lines of the script's logs)
   :header-rows: 1

   * - Session
     - Setup worst
     - Hold WNS, TNS
     - Verdict
   * - func, slow
     - +3.7 ps
     - met (+17.5 ps)
     - FAIL (west-edge port register skew)
   * - func, fast
     - +186.4 ps
     - -10.5 ps, -324.5 ps
     - FAIL
   * - shift, slow
     - +4,717.6 ps
     - met (+18.6 ps)
     - PASS
   * - shift, fast
     - +5,019.6 ps
     - -10.4 ps, -42.6 ps
     - FAIL

Setup is met in every session; run 6 had missed it by 429.6 ps. The misses:

- Functional hold at the fast corner, -10.5 ps, inside ``u_cmpl``: from
  ``g_slice[1].u_queue.exec_word[3]`` to the write data of that slice
  queue's SRAM (``u_sram.u_ram``), and the same in slice queue 2. Alone,
  ``u_cmpl``'s worst hold at the fast corner is +4.9 ps (run 18's
  sign-off); flat, 15.4 ps less.
- Shift hold at the fast corner, -10.4 ps, from the input ``ctx_rsp_ready``
  to ``u_ctx_port.ready`` and three other registers of the context port
  (the top's own worst hold at the fast corner is +4.9 ps at sign-off).
- Skew of the top's west-edge port registers against the mean of all
  29,705 registers of the flat design: +34.6 ps at the slow corner and
  +42.3 ps at the fast corner in functional mode, +32.3 ps at the fast
  corner in shift mode, worst at ``u_ingress1.second_valid[2]``, against
  the own bound of 30 ps. The top's own clock report, against the mean of
  the top's registers, gave 21.1 ps (run 19), and sign-off's clocks check
  passes.

Each level alone against flat (the script's own table): the slice's hold
is the same flat as alone at the fast corner (+4.4 ps functional, +4.8 ps
against +4.4 ps in shift), and ``u_cmpl``'s setup at the slow corner is
+4.9 ps flat against +13.4 ps alone.
