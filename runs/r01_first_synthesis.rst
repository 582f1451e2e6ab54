First synthesis and the choice of HOLES
=======================================

The first ORFS synthesis of every level ran on commit 680aae4, with ``HOLES``
at 4, at the slow corner with LVT, RVT and SLVT cells and ``DFFHQx4`` barred so
that every flop has a scan twin. The cell counts are those of
``synth_stat.txt``, SRAMs and hardened partitions included.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Copies
   * - ``ddp_slice``
     - 21,000
     - 16,189
     - 4
   * - ``ddp_cmpl``
     - 18,500
     - 31,724
     - 1
   * - ``ddp_top`` (own logic)
     - 14,000
     - 7,818
     - 1
   * - Design
     - 117,000
     - about 104,300
     -

The plan sets ``HOLES`` within 3 to 5 after this run so that the design comes
nearest 117,000 cells. One more interval slot adds about 1,250 cells to a
slice, so ``HOLES`` 5 gives about 109,000 and was chosen (commit b3211ac). The
slice then synthesized to 17,561 cells, and with the top at 8,311 the design
comes to 4 x 17,561 + 31,787 + 8,311 = 110,342 cells, about 6,700 short of
the plan. Nothing was added or removed to close that gap.

The completion partition came out 72% over its estimate. Its open-record
tables (128 flows of an open bit and a 9-bit queue slot, for each of four
queues, with their clock gates and read multiplexers) take about 17,000
cells. The top came out at about half its estimate, because its holding
registers and context buffer keep only the fields that the slices use.
