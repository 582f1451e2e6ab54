Run 18: sign-off of the partitions and a top on the mended RTL
==============================================================

Run 18 found run 17's build folder in place, so ``u_cmpl`` kept every stage
through its Vt swap and only its slew split ran again. Both partitions are
now signed off on the RTL of commit 103eeb2, and the top was built from
synthesis on both partitions' final views.

``u_cmpl`` on the mended RTL
----------------------------

The slew split (``make -C flow ddp_cmpl-eco4``, ``NUM_CORES`` 8) split one
net and routed it with 0 router violations in 28.9 min. ``signoff run
signoff/ddp_cmpl.toml -j 6 --record`` gave SIGNOFF PASS: setup +13.4 ps,
hold +4.9 ps, 36.3 mW, 28 checks passed. Its mutant run left survivors 3 and
27, both in the ``ahead`` count of an entry of slice 1's hold FIFO.

Survivor 3 inverts bit 1 of that count, so a record pushed while two of the
slice's commands wait on ``dma_`` counts as settled and leaves before they
are accepted. The bench's runs had loaded that entry with a count of 2 only
five times (``stalls``) and once (``apb_reset``). The new test
``hold_pending`` (commit 2bda5cc, chained after ``tag_wrap``) sends 900
six-byte segments to eight flows of slice 1 while ``dma_ready`` is high for
single cycles between low stretches of 1 to 16 cycles, and then six lone
exceptions that must each leave within 2,000 cycles. It loads the entry with
a count of 2 in 293 of its 302 writes, passes on the RTL, and fails on hand
copies of the mutant (20 errors, the first "release after 1 of the flow's
commands, 2 must be accepted first"). Survivor 27 changes the count's step
from 3, which the FIFO never holds: the count is loaded from the slice's
commands in the ``dma_`` output register and its skid entry, at most 2, and
only counts down. A second sign-off run with the new test gave SIGNOFF PASS
again with the same figures and mutants 29 of 30 (survivor 27).

The own targets script on the signed-off database fails two items:

.. list-table:: ``u_cmpl``, scripts/measure_targets.sh (extracted, sign-off parasitics)
   :header-rows: 1

   * - Item
     - Run 16 (RTL of efdfc7e)
     - Run 18
   * - utilization after detailed placement (target 53% within 0.5 points)
     - 53.4% (run 9)
     - 54.88%, 6,541 um2 of cells and 2,809 um2 of SRAMs in 17,038 um2
   * - cells placed after detailed placement
     - -
     - 35,908 and 2,045 taps
   * - port registers from the mean, slow corner (own bound 30 ps)
     - 25.1 ps
     - +31.9 ps (south edge), +32.6 ps (west edge)
   * - port registers from the mean, fast corner
     - -
     - +13.1 ps

The input FIFOs' second word and its command offer (run 17) added about
270 um2 of cells, and the locked outline leaves no room to give them, so the
partition now stands 1.4 points over its utilization target. The slice
passes every item of the same script (53.28%, 16.1% SLVT, port registers
within 13.1 ps).

The top
-------

A first top was placed and its tree built on ``u_cmpl``'s views before the
slew split, with the branch shifts corrected by run 16's routed means (hub
flops -85 ps, band flops -32 ps). After the tree it read setup -17.7 ps and
hold -64.2 ps at the fast corner with 63 hold buffers: the tree's estimate
put the hub's ungated flops 40 to 130 ps after its gated banks, which the
repair can neither time nor pad. That top was stopped at global route and the
shifts of run 16 were kept.

The top of record was then built from synthesis on both partitions' final
views (``make -C flow/ddp_top finish``, ``NUM_CORES`` 8, RTL of commit
103eeb2). The ingress ports' second holding registers make 1,554 port
registers on the west edge, against 866.

.. list-table:: Top, flow reports at the slow corner unless named
   :header-rows: 1

   * - Stage
     - Run 16 (RTL of 4295832)
     - Run 18
   * - tree target
     - 490.0 ps
     - 489.3 ps
   * - after the tree: setup, hold (fast)
     - +1.3 ps, +10.0 ps
     - -40.9 ps, -55.1 ps (120 hold buffers)
   * - port registers from their mean after the tree (own bound 30 ps)
     - 38.3 ps slow, 47.0 ps fast (dev top)
     - 46.7 ps slow, 56.8 ps fast
   * - global route: setup, hold
     - +1.1 ps, +15.8 ps
     - -0.3 ps, +10.0 ps, no overflow
   * - detailed route
     - 8 violations after 64 iterations
     - 12,571, 7,043 and 6,910 violations after its first three passes (2 h 01 min), stopped
   * - routed and extracted (own probe, register endpoints)
     - -25.8 ps at 11 endpoints
     - not reached

After the tree every hold miss lay on a scan input (``SI``) of the ingress,
arbiter and transport registers, and the worst setup paths ran from the
descriptor pins through up to nine hold buffers into ``u_ingress1.valid``.
The global route's repair met both.

The detailed route did not converge. Its passes took 41, 25 and about 40
minutes on 8 threads and left violations on every layer from M2 to M7
(after the second pass: 1,442 end-of-line keep-out and 441 short violations
on M4, 651 and 432 on M2, 540 and 344 on M3), where run 16's route of the
same floorplan ended at 8 violations after 64 passes in 66 minutes. It was
stopped after its third pass, so the edge repair, the finish, the own probes
and the top's ``signoff run`` were not reached. The top is not signed off.
A probe of the global-routed database after the stop (flow/ddp_top/tile_density.tcl, cell area in 20 um
tiles, fillers and taps left out) found the cause's likely place: the tiles
at the west edge beside the descriptor pins hold 80.6% (x 0 to 20 um, y 140
to 160 um), 76.2% (y 100 to 120 um) and 60.5% (y 120 to 140 um) of their
area in cells, and no other tile more than 36%. Of the cells in x 0 to 20 um,
y 100 to 160 um, the ingress ports' flops take 422.9 um2, the port
registers' own hold buffers 61.2 um2, the repair's hold buffers 48.0 um2
and the clock groups' delay buffers 30.4 um2 (a listing of the same
database by instance name). The next top run needs that cluster spread along the edge
(for example a partial placement blockage or a wider band for the port
registers) before its route; the probe was not run on run 16's top.

The top's function checks ran through ``signoff run signoff/ddp_top.toml
--only lock,design,bench,coverage,mutants -j 6`` with the testbench of commit
2bda5cc: bench 15 of 15 items, coverage passes, mutants 29 of 30 (survivor
9) and control 19 of 20 (survivor 95). Survivor 14, the readies' reset
delay, which survived run 17's mutant run, is now caught. The A1 patches
apply to the tree with the new test, and both A1 benches pass on it
(``make a1-bench``: slice 15 of 15 items, top 16 of 16).

Not run
-------

Flat timing, the top's A1 ECO and the A1 sign-off were not run.
