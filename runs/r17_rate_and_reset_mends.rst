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
