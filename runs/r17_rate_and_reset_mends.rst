Run 17: minimum-size segment rate, APB outcome at a core reset, short reset pulses
===================================================================================

Run 17 began with an empty build folder again. It mended three RTL defects
that the top-level simulation showed, added the testbench's tests for them,
and rebuilt and signed off both partitions on the mended RTL. The slice's RTL
is untouched, so its rebuild repeats run 16. The partitions ran side by side
(``NUM_CORES`` 4 for the slice, 8 for ``u_cmpl``) with a dev top, the
testbench and sign-off runs on the same machine, so every stage took longer
than in run 16.

Minimum-size segments at 595.2 Mpps
-----------------------------------

The rate test now also sends 6-byte segments in order on both ports at
595.2 Mpps (one slot in 120 empty) to 32 flows with random handles, each
giving one placement command and one release, first from a source that
catches up and then from one that drops slots (interface, Latency and rate).

Two causes were found. An update at the head of a slice's input FIFO in
``u_cmpl`` kept the slice from offering the command behind it to ``dma_``.
The FIFO now gives the word behind its head, and that command is offered in
the cycle in which the record leaves for the hold FIFO (commit c2a378e). The
record takes its pending count before the command's grant, so it still waits
for every command produced before it. That alone was not enough: an in-order
minimum-size segment holds its slice's ``cmd_`` bus for two cycles, so a
slice that has taken both ports' descriptors for a while runs ``dma_`` at
half rate, and with one holding register per slice the port's overflow
waited for that slice while the others ran dry. A probe of the idle
``dma_`` cycles showed one slice with a release in its input register and
its next command still on the pins, and the other three slices empty. Each
port now keeps a queue of two holding registers per slice (commit 103eeb2).

.. list-table:: Bench workload, seed 1, 12,000 slots per source
   :header-rows: 1

   * - Figure
     - commit efdfc7e
     - c2a378e (input FIFO)
     - 103eeb2 (and ingress queues)
   * - catching-up source, most slots behind
     - 116
     - 40
     - 23
   * - dropping source, slower port
     - 589.5 Mpps
     - 590.8 Mpps
     - 594.2 Mpps
   * - catching-up source over 48,000 slots (seeds 1, 2, 3)
     - not run
     - 157, 184, 286 (593.2 to 594.9 Mpps accepted)
     - 37, 29 (seeds 1, 2; 595.2 Mpps accepted)

On 103eeb2 seeds 1 to 8 give 9 to 25 slots behind and 593.7 to 594.8 Mpps
for the dropping source (12,000 slots each). The test bounds the first at
40 slots and the second at 593 Mpps. The dropping source stays below 595
Mpps, which signoff/pending lists. At 600.2 Mpps with one command per
segment ``dma_`` needs every cycle, and the catching-up source fell 22 to 64
slots behind in 6,000 slots (printed, not judged).

With the ingress queues the ``stalls`` test failed a counter check: after a
clear in mid-traffic EXC_COUNT5 read 28 against a window of 27..27, because
the window counted from the acceptance of each descriptor, and a descriptor
can now wait longer before its slice takes it. The specification only bounds
the count by the first offer of the exception record on ``cpl_``, so the
check now takes its upper bound from records offered when the clear began
(commit d5f2c8b). It fails on a read value raised by one and on a skipped
clear.

APB accesses around a core reset
--------------------------------

The bridge decided an access's outcome from its own view of the core
reset, apart from what the ``clk`` side did. A read performed just before
the reset returned the response bank after the reset had cleared it (0 and
no error), and a write performed by a ``clk`` side that had already left a
short reset ended with ``apb_pslverr``. The register file now acknowledges a
request seen during a reset as refused, loads its response bank only as the
acknowledge rises, and keeps it through the reset. The bridge waits for the
acknowledge of every request that it has made, and refuses at once only the
accesses that it has not passed to ``clk`` while it sees the core in reset.
The test ``apb_core_reset`` read ID 82 times across resets and wrote
ECC_INJECT 40 times after short resets: 80 bad reads and 26 bad writes on
efdfc7e, none after.

Short core reset pulses
-----------------------

A pulse of ``rst_n`` between two ``clk`` edges held the top in reset at two
edges only, and the top left reset before the partitions' synchronizers had
reset them, so their last exception and correction pulses entered the
register file afterwards. The top's synchronizer now keeps its copies low
for three edges at least, which covers every path from a partition into the
top's registers, not only the register file's. A long reset releases one
cycle later than before. The test ``short_reset`` (32 pulses of 1/8 to 7/8
of a cycle) found counters at 1 or 2 after 16 of 32 pulses on efdfc7e, and
none after.

Results
-------

Bench on the RTL of commit d4ecd3b: 15 of 15 runs pass; the four-state
simulation of the RTL passes.

Partitions on the mended RTL
----------------------------

The slice's RTL is untouched, and its rebuild gave run 16's figures at every
stage (base finish -13.7 ps, ECO 0.0 ps in the flow's report). ``signoff run
signoff/ddp_slice.toml -j 4 --record`` with the testbench of commit d4ecd3b:
SIGNOFF PASS, setup +19.0 ps, hold +4.4 ps, mutants 29 of 30 (survivor 100
as before), power 45.3 mW from the new workload's activity (44.3 mW before).
A first run with the testbench of commit f4dcaad failed its bench, coverage,
power and IR items on the rate test's placeholder bound of 8 slots.

``u_cmpl`` was built again from synthesis on the new input FIFOs. Its second
ECO pass no longer lists a net to take out before the router opens
(``_21631_`` named a net of the netlist of commit efdfc7e, at which that
setting still runs), and it did not stop.

.. list-table:: ``u_cmpl``, flow reports at the slow corner
   :header-rows: 1

   * - Stage
     - Run 16 (efdfc7e)
     - Run 17
   * - global route
     - not recorded
     - -55.3 ps
   * - base finish
     - -57.2 ps, TNS -496.1 ps
     - -43.2 ps, TNS -4,849.4 ps
   * - first ECO pass
     - -20.8 ps, TNS -45.7 ps
     - -31.3 ps, TNS -168.0 ps
   * - second ECO pass
     - -4.4 ps, TNS -5.4 ps
     - -18.1 ps, TNS -52.8 ps
   * - Vt swap (20 cells, 9 endpoints under 8 ps)
     - +8.1 ps
     - +4.4 ps, hold +4.9 ps at the fast corner

The worst paths stay those of earlier runs (the hold FIFO's read select into
``u_queue.exec_slot``), and the first pass's repair also met the new input
FIFO's input gate (``u_infifo.u_in_gate``) on its list.

The slew split (``eco4``) was still routing its split nets when this record
was written, and ``u_cmpl`` was not signed off on the mended RTL.

Not run
-------

No top layout of run 17's RTL was finished: a dev top on the slice's final
views and ``u_cmpl``'s clock-tree views was stopped in placement to leave the
machine to ``u_cmpl``'s ECO passes. Flat timing, the top's sign-off, the A1
ECOs and sign-off were not run. ``make a1-bench`` passed on both A1
configurations (the A1 patches apply to the mended RTL). The mutant run of
the top (28 of 30, control 19 of 20) came before the bench check of commit
50a4821 that kills survivor 14, and was not repeated.
