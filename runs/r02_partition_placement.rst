Partition placement: port budgets and the completion partition's outline
========================================================================

The first placement of both partitions on the real RTL (HOLES 4) gave every
partition port a uniform share of 150 ps inside the partition. It missed on
the slice and overfilled the completion partition::

    u_split.count[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  779.40  886.05 -106.65 (VIOLATED)
    u_split.credit[2]$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L)  775.20  880.60 -105.39 (VIOLATED)
    worst slack max -106.65
    tns max -2235.43
    FAIL  utilization 88.1% against the target of 53% within 2 points

Every failing slice path started at ``cmd_ready``, which steps the command
buffer of the split stage through about seven gates in the cycle it arrives.
A uniform share gave that ready the same budget as a data bit that goes
straight into a port register. The completion partition had grown to 31,787
cells against an outline sized for 18,500.

The port budgets are now set per interface group from what lies on the top's
side of each path (plan, Port budgets). Data into and out of port registers
keep 150 ps, valids behind a gate or two and readies that also drive internal
logic keep 250 ps, and the slice's ``cmd_ready`` keeps 350 ps. The completion
partition's outline grew to 105.03 x 160.11 um, the widest that the southwest
quarter of the top allows beside the ingress hub. Both runs used
``NUM_CORES`` 4, side by side, on commit 9eb90aa.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ddp_slice`` before
     - ``ddp_slice`` after
     - ``ddp_cmpl`` before
     - ``ddp_cmpl`` after
   * - ``HOLES``
     - 4
     - 5
     - 4
     - 5
   * - Worst setup slack
     - -106.7 ps
     - +2.3 ps
     - -11.1 ps
     - +1.8 ps
   * - TNS
     - -2,235 ps
     - 0
     - -36 ps
     - 0
   * - Utilization
     - 53.2%
     - 54.4%
     - 88.1%
     - 53.8%
   * - SLVT share, placed
     - 11.8%
     - 19.1%
     - 9.6%
     - 9.5%

The worst paths after the change are ``cmd_ready`` to ``u_split.count[0]``
(+2.3 ps) in the slice and ``cpl_ready`` to ``u_cpl_port.out_data[39]``
(+1.8 ps) in the completion partition. A second run from synthesis gave the
same slice figures.

Not checked in this run: hold, the clock tree, routing and congestion. The
top's side of each budget is a paper estimate until the top is timed. The
slice's merge cycle ends at +50 ps, short of the 80 ps that the plan keeps for
the A1 overlap trim. The SRAM paths rest on typical-only views with a 10%
derate, so they are estimates.
