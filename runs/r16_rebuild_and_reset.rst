Run 16: both partitions rebuilt from the checkout, and the top's reset copies
============================================================================

Run 16 began with an empty build folder, so every result below was built
again from committed files (commit d54a7c4 for the partitions, whose inputs
the later commits of this run do not touch). The partitions ran side by side
with ``make -C flow -j 2 ddp_slice-eco ddp_cmpl-eco4`` (``NUM_CORES`` 4 for
the slice and 8 for ``u_cmpl``, as their configurations pin them).

Partitions rebuilt
------------------

Each stage gave the figures of the run that first made it, so the flow
repeats at these thread counts:

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Earlier run
     - Run 16
   * - slice, base finish (flow report)
     - -13.7 ps, TNS -101.5 ps (run 9)
     - -13.7 ps, TNS -101.5 ps
   * - slice, ECO (flow report)
     - 0.0 ps (runs 10 and 11)
     - 0.0 ps
   * - ``u_cmpl``, base finish
     - -57.2 ps, TNS -496.1 ps (run 14)
     - -57.2 ps, TNS -496.1 ps
   * - ``u_cmpl``, first ECO pass
     - -20.8 ps, TNS -45.7 ps (run 14)
     - -20.8 ps, TNS -45.7 ps
   * - ``u_cmpl``, second pass (``eco2``)
     - -4.4 ps, TNS -5.4 ps (run 15)
     - -4.4 ps, TNS -5.4 ps
   * - ``u_cmpl``, Vt swap and slew split (``eco3``, ``eco4``)
     - 0.0 ps (run 15)
     - 0.0 ps

The second pass now takes the unread net from the flow's setting and prints
"wires of _21631_ taken out before the router opens"; run 15's database
was made with the net named on the command line, and the result is the
same. The slice took 1 h 13 min from synthesis through its ECO, and
``u_cmpl`` 3 h 01 min through ``eco4`` (route 51 min, first pass 41 min,
second pass 41 min, Vt swap 1 min, slew split 16 min), far less than the
same stages in runs 13 to 15, which had shared the machine with other
detailed routes.

``signoff run signoff/ddp_slice.toml -j 4 --record`` on the rebuilt slice:
SIGNOFF PASS, setup +19.0 ps, hold +4.4 ps, every figure as in run 11
(runs/signoff.csv unchanged by the record).

``signoff run signoff/ddp_cmpl.toml -j 8 --record`` on the rebuilt
``u_cmpl``, whose ECO passes now all ran from the flow with their stamps:
SIGNOFF PASS, setup +8.6 ps, hold +4.6 ps, every figure as in run 15
(runs/signoff.csv unchanged by the record). The caveat of run 15, that its
signed-off database came from a script that the checkout no longer holds,
is closed: the committed scripts give the same database figures and the
same sign-off.

``make a1-slice-eco`` on the rebuilt slice: A1 ECO PASS, 0 router
violations, 75 untouched nets routed again (23.9 min on 2 threads), worst
A1 setup -368.7 ps as in runs 13 and 15; ``scripts/layout_xor.py`` against
the A0 slice: 11 of 34 layers differ, LAYOUT XOR PASS.

The top's core reset in copies
------------------------------

Run 15's dev top missed setup by 120.0 ps, routed and extracted, from
``u_core_reset_sync.sync_stage2`` to ``u_ctx_port.word_index_q``: the one
last stage of the core reset synchronizer stood at the west end of the
strip, where the flow fixes it for the partitions' ``rst_n`` pins, and the
context port's reset gate stood in the north band, 333 um away. The
synchronizer of the top is now ``ddp_top_reset_sync``, whose last stage is
kept in 17 copies (commit 345387a): one for the partitions' ``rst_n`` pins
and ``u_core_state_sync``, fixed where the single stage stood, and one for
each group of the top's own registers (each ingress port, each arbiter,
each transport register, the context port, the context hub, the register
file and the ports' ready delay), which the placer stands beside its
loads. Every copy takes the same stage before it, so all hold the same
value in every cycle and the reset sequence keeps its cycles. Synthesis
merges equal flops, so each copy's process carries ``keep``; a ``keep`` on
the register alone did not stop the merge (tried on a four-copy case,
which came out with one flop). The slice's select copies of run 9 had
been merged in the same way.

On the RTL: bench 15 of 15, coverage passed, mutants 29 of 30 (control 19
of 20) with the same two survivors as before (9 and 95); a mutant of the
new module (copy 6 stuck at 0) was caught.

Placed in dev top 16 (below), the copies stand beside their loads: the
context port's copy at (51.5, 196.3) um in the north band with its worst
path +200.0 ps at placement, the partitions' copy at the inner corner
(183.7, 34.6) um, and the others in the hub region and the strip.

Dev top 16
----------

A dev top of commit 345387a was built from synthesis in a folder of its own
(``NUM_CORES`` 4) on the rebuilt slice's final database and ``u_cmpl``'s
clock-tree database of this run, as runs 14 and 15 were, with the branch
shifts of run 15 in its balance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - tree target, setup and hold after the tree
     - 438.9 ps, 0.0 ps, +11.9 ps
     - 448.8 ps, +0.1 ps, +9.0 ps (2,050 hold buffers; run 15: 867)
   * - global route
     - -0.0 ps, hold +10.0 ps, no overflow
     - +1.0 ps, hold +9.5 ps, no overflow
   * - detailed route
     - 8 violations after 64 iterations
     - 9 violations after 64 iterations (1 h 30 min)
   * - register endpoints failing, routed and extracted (own probe)
     - 4 (TNS -246.6 ps)
     - 3 (TNS -47.9 ps), hold at the fast corner none
   * - worst
     - -120.0 ps, reset into ``u_ctx_port.word_index_q``
     - -34.1 ps, ``u_ctx_hub.u_header.data[7]`` to ``u_ingress0.ready``
   * - branch means routed: hub, strip, band flops
     - 429.7, 468.3, 423.2 ps
     - 431.8, 441.2, 442.6 ps
   * - port registers from their mean, routed (own bound 30 ps)
     - not measured
     - 22.0 ps slow, 15.0 ps fast (38.3 ps and 47.0 ps after the tree)

No reset path fails any more. The branches' means now lie within 11 ps of
one another (gates' branches 440.2 to 461.0 ps, the partitions' flops 449.0
to 463.3 ps), so the shifts of run 15 carried to this tree better than run
14's had carried to run 15's. What is left lies inside the hub's region:
the worst path launches at 481.2 ps from the context hub's header bank
(``hub_gates`` branch, through the bank's clock gate) and is captured at
398.7 ps by ``u_ingress0.ready`` (``hub_flops``), 82.5 ps against it, with
752 ps of data through three placement buffers. The ``hub_flops`` branch
spans 335.7 to 461.7 ps routed (126.0 ps; 155.5 ps after the tree) and
``band_flops`` 412.9 to 594.8 ps, so the tree's groups inside a branch,
not the branches, are the next cause. The probe (committed after the run as flow/ddp_top/paths.tcl, target
``paths_final``) reads the finished top with its extracted parasitics and
the functional constraints; its guard against a list cut off at 400
endpoints has not been seen to fail. Its port endpoints (118 at
the fast corner, worst -9.4 ps hold at ``ctx_rsp_ready``) are not judged:
its constraints take raw arrivals rather than the sign-off's port budgets.

Every one of the 9 route violations lies on M6 at the facing edges of
``u_slice0`` (x 87.534 um) and ``u_slice1`` (x 97.536 um), y 286 to 310 um:
4 shorts, 3 spacing and 2 end-of-line misses between a top net and the
M1-to-M6 obstruction that covers each partition's abstract. Each of the 7
nets is a net between two of the top's wire-length repeaters in the channel,
none a partition pin: the router lands the channel's vertical wires on M6
against the partition's edge.

A route repair for these edges (flow/ddp_top/route_edges.tcl) was tried on
this routed database: it stands a 0.2 um M6 obstruction outside each side
edge of every partition, takes out the wires of the nets that the route's
report names, routes them again and removes the obstructions. The 7 nets
were routed again with 0 router violations in 48.7 min on 4 threads (the
detailed router's first iterations read 436, 410 and 418 violations, as
other nets' wires met the new obstructions, and it then cleared them). It
is now the top flow's stage ``edges`` between the route and the finish
(commit below).

The top on both partitions' final views
---------------------------------------

Once ``u_cmpl``'s ``eco4`` was done, the top itself was built in the build
folder from synthesis (``make -C flow/ddp_top finish``, ``NUM_CORES`` 8,
commit 345387a), on the final views of both signed-off partitions:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - tree target, after the tree
     - 490.0 ps; setup +1.3 ps, hold +10.0 ps (1,110 hold buffers)
   * - global route
     - +1.1 ps, hold +15.8 ps, no overflow
   * - detailed route
     - 8 violations after 64 iterations (1 h 06 min), all of the M6 edge
       class above, at x 87.534 and 97.536 um, y 291 to 312 um
   * - register endpoints failing, routed and extracted (own probe)
     - 12 (TNS -110.6 ps), hold at the fast corner none
   * - worst
     - -26.1 ps, ``u_ctx_hub.u_header.data[8]`` to ``u_ctx_hub.marker_done``
   * - branch means routed: hub, strip, band flops; gates
     - 468.0, 490.0, 465.5 ps; 491.8, 498.5, 489.1 ps
   * - partitions' flops
     - 494.0 to 505.2 ps
   * - port registers from their mean (own bound 30 ps)
     - 26.9 ps slow, 17.4 ps fast

An excerpt of the own clock report on that top (flow/ddp_top/clock_report.tcl
with its extracted parasitics, slow corner)::

    Corner slow
      clk  all top registers: 2794, mean 490.4, from 359.3 to 578.3
      pclk all top registers: 64, mean 179.4, from 173.8 to 187.0

      port registers       clock  registers earliest   latest     mean worst skew
      west dsc0_* dsc1_*   clk          866    468.7    512.4    497.0       26.9
      north ctx_*          clk          171    478.0    491.3    488.8       17.7
      south dma_* cpl_*    clk            1    502.7    502.7    502.7        7.0
      north apb_*          pclk          54    173.8    187.0    179.6        7.4
      clk port registers: mean 495.6, worst skew 26.9 against a bound of 30.0

      branch     registers earliest   latest     mean     skew
      hub_flops        247    359.3    509.4    468.0    150.1
      strip_flops        52    454.6    511.9    490.0     57.3
      strip_gates       480    495.2    507.0    498.5     11.8
      u_cmpl             1    502.7    502.7    502.7      0.0
      hub_gates       1818    468.9    512.4    491.8     43.5
      band_flops        34    428.7    578.3    465.5    149.6
      band_gates       163    487.0    491.3    489.1      4.3
      u_slice0           1    500.6    500.6    500.6      0.0
      u_slice1           1    494.0    494.0    494.0      0.0
      u_slice2           1    505.2    505.2    505.2      0.0
      u_slice3           1    494.3    494.3    494.3      0.0

      partition   clock pin   view latency   at flops against mean
      u_cmpl          209.9          292.8      502.7          7.0

Every failing endpoint is launched by bit 7 or 8 of the context hub's
header bank, which stands behind a clock gate on the ``hub_gates`` branch,
and captured by a register of the hub or the ingress ports on
``hub_flops``. With both partitions' final views the tree's target rose
from 448.8 to 490.0 ps, and the hub's and the band's flops now arrive
24 ps and 26 ps before the gates' branches and the partitions, so the
measured shift of ``hub_flops`` (-63 ps in ``TOP_CLOCK_OFFSETS``) overshoots
on this tree, as the strip's had on run 15's. The probe's 106 port
endpoints at the fast corner (worst -12.0 ps hold at ``ctx_req_data[126]``)
are not judged, as above.

With the ``edges`` stage (commit 4295832) the same top's 8 nets were routed
again with 0 router violations in 31.5 min on 8 threads, and the finish ran
again on that database. Routed and extracted (``paths_final``): 11 failing
register endpoints (TNS -106.7 ps), worst -25.8 ps from
``u_ctx_hub.u_header.data[8]`` to ``u_ctx_hub.marker_done``, no hold miss at
the fast corner among registers, 104 port endpoints not judged. The top was
not signed off: no ``signoff run`` was made on it.
