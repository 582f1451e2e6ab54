Run 10: partition ECOs, the top on routed views, first sign-off results
=======================================================================

Run 10 took ``u_cmpl`` through the timing ECO stage, reran the slice's
sign-off on its run-9 ECO result, and rebuilt the top from RTL on views of
the routed partitions through detailed routing. Threads were pinned at 8
for ``u_cmpl``'s ECO and 4 for the top, on a machine shared with up to three
sign-off runs.

Completion partition
--------------------

Run 9's routed ``u_cmpl`` missed setup in two places. The worst path ran
from a copy of the hold FIFO's read select through the head-word decode
(71 loads on one ``BUFx24``) into ``exec_slot``. The second group was the
``cmd*_data`` inputs, which the repair before routing had buffered three
deep for hold. On the routed tree those registers keep 42.9 ps of hold at
the fast corner, so the buffers cost setup for nothing::

    cmd0_data[20] (in)                           948.6
    hold6953/Y (BUFx2_ASAP7_75t_R)               983.2
    hold5529/Y (BUFx2_ASAP7_75t_R)              1020.4
    input56/Y (BUFx2_ASAP7_75t_L)               1050.0
    hold5530/Y (BUFx2_ASAP7_75t_R)              1083.6
    g_slice[0].u_infifo.in_word[20]$_DFF_P_/D   -14.0   slack (VIOLATED)

The ECO stage now removes a hold buffer on a failing setup path when the
hold slack at its output, less 20 ps for its own delay, still leaves 10 ps.
Removed with the routing open, the first buffer stopped the global router
(GRT-0703), which joins the two nets' routes at the buffer's pin and did
not find a segment there. The buffers now go before the routing is opened,
and each joined net is then made anew so that the router routes it again.

The stage now runs in passes, each from the variant before it. The first
pass routed every signal net again with no violation in 19 minutes (the
base route took about three hours), and left one endpoint 5.4 ps short of
its 20 ps margin. The second pass starts from the first pass's extraction.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17

   * - ``u_cmpl``, flow figures
     - Run 9, routed
     - ECO pass 1
     - ECO pass 2
   * - Setup, slow corner (ps)
     - -34.3
     - -5.4 (``exec_slot[4]``)
     - +10.6
   * - Hold, fast corner (ps)
     - -5.6
     - +4.0
     - +4.7
   * - Cells added, resized, removed
     -
     - 38, 216, 74
     - 4, 26, 0
   * - Router violations
     - 0
     - 0
     - 0
   * - Stage time (min)
     -
     - 22.8
     - 26.1

The sign-off of the second pass failed only on the three pending rows of
run 6's ``u_cmpl`` misses, which nothing fails under any more, and on the
record, which still held run 6's figures::

    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row ddp_cmpl:electrical:slew/*: remove the row
    FAIL  slack        48 of 49 items passed
            fail pending/*: nothing fails under the pending row ddp_cmpl:slack:*: remove the row
    FAIL  clocks       10 of 11 items passed
            fail pending/slew/*: nothing fails under the pending row ddp_cmpl:clocks:slew/*: remove the row
    FAIL  record       13 of 16 items passed
            fail setup_slack_ns: 0.010746, recorded as -0.029982 (within 0.0167)

The rows are removed and the record holds the run's figures
(scripts/record_figures.py). Setup is +10.7 ps and hold +4.7 ps, the port
registers stand within 23.5 ps of their mean, clock slew is 57.6 ps at
most, static IR drop is 0.39%, and mutants are 29 of 30 (control 20 of 20;
survivor 27, ``ahead`` at 3, which the RTL never reaches).

The run on the new rows and record gives the partition's first clean
verdict::

    SIGNOFF PASS ddp_cmpl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own target and spare scripts pass on the same database.

Slice
-----

The slice's sign-off was run again on run 9's ECO result, since the run of
run 9 had not finished. Every check passed but the record, which still held
run 6's figures (die area, setup -22.75 ps, wire length)::

    FAIL  record       12 of 16 items passed
            fail die_area_um2: 14081, recorded as 13613 (within 272)
            fail setup_slack_ns: 0.019011, recorded as -0.02275 (within 0.0167)

The record now holds the run's figures: setup +19.0 ps, hold +4.4 ps, port
registers within 13.1 ps of their mean, IR drop 0.65%, no DRC violation in
the windows checked, mutants 30 of 30 (control 19 of 20; survivor 100,
``u_gate_entry1.enable``, a state the RTL never reaches).

The run on the new record passes::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS ddp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own target and spare scripts pass on the same database.

Top
---

The top was rebuilt from RTL on views of the routed slice (run 9 after its
ECO) and of ``u_cmpl``'s run-9 routed database, whose views were pinned so
that the top's stages did not follow the ECO passes. At the tree, the
group delays of the balancing script were measured before legalization
moved them, by up to 44.4 um, so the hub's gated groups ended at 573 ps
against a target of 453 ps. Each round of delay buffers is now legalized
before the next measurement, a second round corrects the first, and a
group takes up to 16 buffers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top, slow corner, placement parasitics
     - Tree, first
     - Tree, legalized rounds
     - Global route
   * - Worst setup (ps)
     - -106.3
     - -103.3
     - -118.2
   * - Total negative setup (ps)
     - -2,841
     - -873
     - -920
   * - Worst hold, fast corner (ps)
     - -9.2
     - +10.0
     - -21.1
   * - Port registers from their mean (ps)
     - 79.7
     - 84.6
     -

The route ended after 64 iterations with one short on M6 at the east edge
of ``u_slice0`` (x 87.157 to 87.467 um, y 271.36 um), where net ``net6734``
jogs 0.6 um into the slice's obstruction on its way across the slice. The
routed top misses setup by 176.5 ps and hold by 84.0 ps in the flow's own
report (total negative setup 18.2 ns). The clock paths show why:

* The ungated branches are not trees. ``branch_band_flops`` drives 66 flops
  directly and ``branch_hub_flops`` 26 loads and a repeater with 49 more
  (129.5 ps of slew), so flops of those regions are clocked up to 300 ps
  before gated flops that feed them or that they feed. The worst hold path
  runs from ``u_regs.ack_q`` at 180 ps to ``u_regs.u_count2.value[29]``
  behind its clock gate.
* The trunk to the north band costs 155 ps at placement, so the band's
  gated groups (``u_ctx_port``'s word bank, on the north pins) end at
  584 ps, and the context port's registers miss setup by up to 192 ps.
* The ingress clock gates drive 85 to 87 flops each, and their clock pins
  stand about 140 ps before their flops. Their enables come from the
  descriptor pins through several gates, so the gates' enable checks miss
  by up to 102 ps.

Sign-off of this routed top (run 10a) failed. Six checks stopped in yosys
because a delay buffer and its net share one name (``band_flops_delay8984``),
which the finish stage now renames. The rest of its misses::

    OPEN  slack        setup/func/SS: -0.1924 ns, 240 of 6605 endpoints; hold/func/SS: -0.084026 ns
    OPEN  clocks       port_skew/func/SS/clk: 0.13793 ns (at most 0.04165); slew/func/TT: 281.49 ps at spare_41_flop/CLK
    OPEN  electrical   slew/func/SS: 122 pins over, worst wire8286/A 0.9478 ns
    FAIL  parasitics   208 of 17870 loaded nets have no or partial parasitics: clock_band, clock_south, clock_north ...
    FAIL  placement    taps: 53.19 um (at most 30), from wire8944; 621 cells too far
    FAIL  routing      rules/Short/M6: 1, inst:u_slice0 and net6734
    FAIL  drc          rule/M6.AUX.3: 22 of 'M6 may not bend' at y 422.65
    FAIL  lvs          ddp_cmpl is not drawn as in its library (the top's GDS took the first ECO pass)
    ERROR levels       no file build/signoff/ddp_slice/report.json (the slice's sign-off was running)

The tree of the run record on the top's clock tree (run 10b) was then routed
on the same placement with no router violation, and signed off after this
record was first landed::

    OPEN  slack        setup/func/SS: -0.1297 ns, u_regs.rdata[1] to itself; 58 of 6747 endpoints miss, by 1.731 ns in all
                       hold/func/SS: -0.024003 ns, spare_50_flop/QN to u_cmpl/scan_in[4]; 2 of 6742 endpoints miss
    OPEN  electrical   slew/func/SS: 116 pins over; worst wire8817/A 0.6607 ns
    OPEN  clocks       port_skew/func/SS/clk: 0.11924 ns at spare_50_flop (3 of 1046 over); slew/func/TT: 74.3 ps at spare_83_flop
    FAIL  placement    taps: 53.19 um from spare_76_nand2 at (135.972, 203.58); 641 cells too far
    FAIL  grid         pins: 1524 supply pins are on no net of their kind: wire8942/VDD ...
    ERROR ir           the current of wire8942 and 759 more cannot be counted
    FAIL  lvs          wells: 32 n-wells reach no tap, at x 138.942 um
    FAIL  drc          rule/M6.AUX.3: 22 of 'M6 may not bend' at y 422.65
    SIGNOFF FAIL ddp_top (not signed off): 21 passed; failed: placement, grid, ir, drc, lvs, record; open: slack, clocks, electrical

Against run 10a, the netlist checks (structure, equivalence with the split
clock gates, gate-level simulation, crossings, power) and the routing check
now pass, hold is down to two spare-flop hops and the clock misses to three
spare flops. Still open: setup at 58 endpoints, repeaters of the routing
stage whose supply pins were never connected, the channel pockets without
taps, the M6 bends at the north pins, and long wires over the slew limit.
Flat timing was not run.
