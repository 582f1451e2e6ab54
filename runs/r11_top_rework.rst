Run 11: the partitions rebuilt, the top's misses taken at their causes
=====================================================================

Run 11 started from an empty build folder. Both partitions were built again
from the committed flow at their pinned thread counts (4 for the slice, 8
for ``u_cmpl``), and the top was rebuilt three times on views of the
partitions' clock-tree databases (``4_cts``) to take run 10b's sign-off
misses at their causes. The top's figures below rest on those views and on
placement or global-route parasitics, so they are estimates.

Partitions
----------

The slice ran from synthesis through its timing ECO in about two hours on 4
threads, beside ``u_cmpl`` on 8 threads and the top's builds on 4. Its
results equal run 9's: 18,739 cells placed after detailed placement, 53.28%
utilization, SLVT 16.1% of cells, port registers within 13.1 ps of their
mean, spares at 2.24% of the cell area with every cell within 20 um of each
kind (scripts/measure_targets.sh and scripts/spare_report.tcl). Its
sign-off passes with the figures of run 10, so its record is unchanged::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ddp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``u_cmpl``'s
detailed route had 6,120 violations left after its second iteration when
this record was written, so its ECO passes and sign-off did not run.

Causes and fixes
----------------

Supply pins. Run 10b's sign-off found 1,524 supply pins on no supply net.
The route stage now checks every supply pin after global routing, and the
first top of run 11 stopped there::

    Supply pin max_length9408/VDD is on no POWER net
    Error: global_route.tcl, 121 1474 supply pins are on no supply net

The 737 cells are the tree builder's long-wire repeaters on the clock nets.
The tree hook marks every clock buffer ``dont_touch`` to keep the repair off
it, and ``global_connect`` skips such an instance (ODB-0383), in the flow's
final step too. The hook now connects the supplies before it marks the
buffers.

Taps. The channel pockets had no taps: their rows are too short for the
platform's tap insertion, or lost their taps to the blockages beside them.
Each open stretch of a row without a tap now gets one every 25 um (102
taps). Placed firmly, they were legalized off their rows and left 54 cells
in the pocket over ``u_cmpl`` without a tap in their row, so they are now
fixed.

Spare flops. On the scan chains, run 10b's spare flops missed hold on their
hops into the partitions and three stood beyond the port-register bound. The
top's spare flops now stay off the chains, with SI and SE tied low
(``SCAN_UNCHAINED``). The chains then changed, and two hops ran from
``u_slice3``'s ``scan_out`` to the north band::

    u_ctx_port.u_word.data[29]$_DFF_P_/SI (SDFHx2_ASAP7_75t_R)  1223.74 1411.61 -187.87 (VIOLATED)

The kit's scan flops check ``SI`` whatever ``SE`` is. The functional mode
holds ``scan_en`` at 0 and the equivalence check proves the registers then
behave as without chains, so the functional constraints drop the paths to
the top's ``SI`` pins, and the flow keeps their hold checks only. The shift
mode times every hop.

Register file. The worst paths of the first build ran from the APB bridge
and the request synchronizer into the event counters' clock gates, over
``u_slice0``::

    u_regs.u_count5.u_gate.u_icg_split2/ENA (ICGx1_ASAP7_75t_L)  759.53 1006.37 -246.84 (VIOLATED)

The bridge's registers had been fixed at the APB pins, and the placer put
the counters and the response bank beside them, 200 um from the event
flags in the hub. The APB ports keep 5.5 ns of their 10 ns, so the bridge
and the whole register file now stand together just north of the flags.

RTL. Run 10b's worst path was ``u_regs.rdata[1]`` through its own hold
multiplexer (-129.7 ps), and the ingress clock gates took their enables from
the descriptor pins (-102 ps in run 10a). The response now sits in a gated
bank loaded by each request and by reset, and each ingress holding register
loads whenever it is free, with its valid flop saying whether the word is
kept. The bench passes on the new RTL (15 of 15, 600.2 Mpps, 14 cycles).

Slew. Sign-off found 116 long-wire slew misses that the flow's estimate had
passed, so the top repairs slew and capacitance to 80% of their limits.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Top, slow corner
     - Run 10b, tree
     - Build 1, tree
     - Build 2, tree
     - Build 3, tree
   * - Worst setup, flow (ps)
     - -85.3
     - -246.8
     - -30.8
     - -41.3
   * - Total negative setup, flow (ps)
     - -2,055
     - -29,438
     - -223
     - -306
   * - Worst setup, functional constraints (ps)
     - -
     - -246.8
     - -28.4
     - -39.9
   * - Failing functional endpoints
     - -
     - 616
     - 21
     - 27
   * - Worst hold, fast corner (ps)
     - 9.6
     - 10.0
     - 10.0
     - 9.8
   * - Port registers from their mean, slow / fast (ps)
     - 26.8 / 20.5
     - 18.6 / 23.9
     - 19.9 / 24.8
     - 19.6 / 24.6
   * - Cells beyond 30 um of a tap in their row
     - 641 (sign-off)
     - -
     - 54
     - 0

Build 3 then went through global route with no congested cell and every
supply pin connected, at -13.6 ps of setup (total -56.1 ps) and +10.0 ps of
hold in the flow's figures, against -118.2 ps (total -920 ps) for run 10b at
the same stage.

Build 1 carried the RTL, spare and slew changes, build 2 the register file's
placement and the scan constraints, and build 3 the locked pocket taps and
the supply connection of the clock buffers.

Every remaining functional miss is a descriptor input into a holding
register of ``u_ingress0`` or ``u_ingress1``. The input path carries five
hold buffers (about 200 ps at the slow corner), because the holding
registers' gated clusters are early at the slow corner and late at the fast
one against the mean that the input budgets count from::

    dsc0_data[51] (in)                                      872.7
    hold11018/Y (BUFx2_ASAP7_75t_R)                         912.1
    ...
    hold10402/Y (BUFx2_ASAP7_75t_R)                        1096.0
    u_ingress0.g_hold[2].u_hold.data[51]$_DFF_P_/D         1265.1   -39.9 ps

    clock arrival at that register: 457.5 ps slow, 336.6 ps fast
    mean the input budgets count from: 536.9 ps slow

A1. The A1 configurations of the slice and the top now exist and pass
``signoff validate``, and the overlap trim patch no longer adds its case to
the top's run list, which with both patches held 13 runs against the
command's 12. The slice's A1 ECO was run again on the signed-off slice. It
found the same change (385 generic gates over 281 A0 nets) but stopped in
the mapping onto the spare types::

    a1_logic: new logic: 385 gates over 281 A0 nets and new flops (191 $_AND_, 81 $_OR_, 76 $_MUX_, 26 $_XOR_, 11 $_NOT_)
    ERROR: ABC failed with status B

In run 10 the same step mapped the logic to 578 spare gates against 91 free
of each type. The cause of the ABC stop was not found.

Not done in run 11: a routed top, its sign-off, flat timing, and the cause
of the 22 M6 bends of run 10b, which needs a routed top to be seen.
