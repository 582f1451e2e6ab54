Run 19: the top laid out on the mended RTL
==========================================

Run 19 found run 18's build folder in place, so the partitions, their views
and the top through its floorplan kept their stamps. It spread the cells
beside the west descriptor pins, laid out the top from placement onward on
the RTL of commit 103eeb2 and both partitions' final views, and made the
top's ``signoff run``. The slice's sign-off was made again, since its
outputs, which the top's run reads, were no longer in the build folder.

The west edge
-------------

Each west descriptor bit feeds nine registers: the overflow register and
each slice's head and second holding register. flow/ddp_top/fixed_registers.tcl
stood the registers of one pin two rows apart just inside the edge, so in
run 18 the 1,554 registers of the two ports lay in the 7 um beside 42 um of
pins. Now the registers of a west pin stand along a band of 60 um (the
overflow register at the pin, then the second and the head registers; the
far slices' heads, last, move to their transport stage, so the seven others
end within 46 um of the edge), pins that share a row stand half a step apart,
and each port's registers are stretched over the span of all its pins, the
41 unused data bits' pins included (y 130.1 to 161.1 um for ``dsc0_``, 95.1
to 126.1 um for ``dsc1_``). Commit 0549d34.

.. list-table:: Densest 20 um tile of the top, cell area without fillers and taps (flow/ddp_top/tile_density.tcl)
   :header-rows: 1

   * - Database
     - Run 18
     - Run 19
   * - detailed placement
     - 65.6% (x 0 to 20 um, y 140 to 160 um), then 61.2% and 44.4%
     - 35.3% (x 40 to 60 um, y 120 to 140 um), then 30.6% and 29.9%
   * - global route
     - 80.6%, 76.2%, 60.5% (all at the west edge)
     - 38.8%, 36.1%, 35.4%

A first try with a 40 um band and no stretch left 50.1% at placement; its
stretch had not taken effect (a script error, found from the registers'
positions), and placement was run again.

The top
-------

``make -C flow/ddp_top finish`` (``NUM_CORES`` 8) from placement:

.. list-table:: Top, flow reports at the slow corner unless named
   :header-rows: 1

   * - Stage
     - Run 18
     - Run 19
   * - global placement, detailed placement
     - 14.7 min, 6.1 min
     - 10.6 min, 5.7 min
   * - tree: time, setup, hold (fast)
     - 26.0 min, -40.9 ps, -55.1 ps
     - 16.1 min, -0.4 ps, +9.9 ps (1,684 hold buffers, 1,001 port delay buffers)
   * - port registers from their mean after the tree (estimate, own bound 30 ps)
     - 46.7 ps slow, 56.8 ps fast
     - 42.1 ps slow, 50.8 ps fast
   * - global route: time, setup, hold, overflow
     - 63.5 min, -0.3 ps, +10.0 ps, 0
     - 32.7 min, +3.1 ps, +10.0 ps, 0
   * - detailed route
     - 12,571, 7,043 and 6,910 violations after three passes, stopped
     - 6,198, 686, 477 ... 2 violations after 64 iterations, 74.6 min
   * - edge repair stage
     - not reached
     - stopped with DRT-1231 in its third pass (see below)
   * - finish from the route's own database: setup, hold slow, hold fast
     - not reached
     - -7.5 ps (TNS -12.2 ps), -0.1 ps, -14.9 ps (port paths included)
   * - port registers from their mean, routed and extracted (``make clock_final``)
     - not reached
     - 21.1 ps slow, 18.5 ps fast

The two violations left by the router are one net (``net14609``) whose M6
wire ends within 7 nm of ``u_slice0``'s east edge at y 304.7 um, a spacing
and an end-of-line miss against the partition's obstruction, the case that
the edge repair stage (flow/ddp_top/route_edges.tcl) was written for. That
stage ran its first two passes over the whole top (428 and 496 violations,
24 min each, with its 0.2 um M6 obstructions beside every partition edge)
and then stopped with DRT-1231, "Pin u_regs.u_count5.value[14]$_SDFFE_PP0P_/SE
does not have access point", on a net that it had not touched. The finish
was therefore made from the route's own database with its two violations
(``make -C flow/ddp_top finish EDGE_REPAIR=0``, commit adadb53); the
sign-off's DRC of the merged GDS judges them.

The own probe of the finished top (``make paths_final EDGE_REPAIR=0``) lists
3 register endpoints that miss setup, all from ``u_ctx_port.word_valid_q``
into ``u_ctx_hub.word_select[4:2]`` (worst -7.5 ps), no register endpoint
that misses hold, and 122 port endpoints that miss hold at the fast corner
against the raw clock arrivals, 118 of them ``ctx_req_data`` into
``u_ctx_port.u_word.data`` (worst -13.5 ps).

The own clock report of the finished top (extracted): the west port
registers arrive from 456.3 to 490.9 ps at the slow corner, within 21.1 ps
of the mean of all port registers (477.4 ps), the north ``ctx_`` ones within
9.4 ps; at the fast corner 18.5 ps. Inside the hub's branch the ungated
flops still spread over 131.5 ps (slow), and the band's ungated flops over
97.4 ps.

Sign-off
--------

``signoff run signoff/ddp_top.toml -j 12 --record`` on this database (commit
adadb53's flow, testbench of commit 2bda5cc):

.. list-table:: ``ddp_top``, run 19's sign-off
   :header-rows: 1

   * - Check
     - Verdict
   * - slack
     - open: setup -7.5 ps at 3 of 4,679 endpoints (slow corner, from
       ``u_ctx_port.word_valid_q``); hold -12.4 ps at 121 endpoints at the
       fast corner and -4.0 ps at 57 at the typical one (worst
       ``ctx_req_data[104]`` into ``u_ctx_port.u_word.data[104]``); shift
       mode hold -0.06 ps at one scan input
       (``u_ctx_hub.u_header.data[6]/SI``)
   * - electrical
     - open: 16 pins over the 320 ps slew limit at the slow corner, 12 at the
       typical, 11 at the fast, worst ``wire14707/A`` at 407.8 ps
   * - routing
     - fail: the two router violations of ``net14609`` at ``u_slice0``'s east
       edge (M6 spacing and end-of-line)
   * - crossings
     - fail: the response bank's entry named ``u_regs.rdata`` and
       ``u_regs.error``, which the netlist calls ``u_regs.u_response.data``.
       With the entry mended (commit adadb53) ``signoff run --only
       crossings`` passes 9 of 9 items on the same database.
   * - clocks
     - fail only on the pending row ``ddp_top:clocks:*``, under which nothing
       fails any more (its 16 other items pass); the row is removed
   * - bench, coverage, mutants
     - pass: bench 15 of 15, mutants 29 of 30 (survivor 9), control 19 of 20
       (survivor 95)
   * - verdict
     - SIGNOFF FAIL: 24 checks passed; failed crossings, routing, clocks;
       open slack, electrical; power 229.4 mW, the top's own cell area
       3,222.2 um2
   * - gatesim, power, ir, lvs, equiv, design, structure, placement, grid,
       macros, sdc, constrained, exceptions, parasitics, corners, rtl, size
     - pass; IR 1.07% (VDD) and 1.05% (VSS), static, with ideal supplies at
       the M7 pins
   * - drc
     - pass: 319 of the die's 1,591 windows, drawn by the command (70 min)

The ECO stage
-------------

flow/ddp_top/eco_fix.tcl (``make -C flow/ddp_top fix``) repairs the
misses above on the finished database with its extracted parasitics,
legalizes only new and resized cells, and routes only their nets again.
Its first try (niced beside the sign-off run) inserted 303 buffers in 287
nets in its slew repair, since the top's 100 um wire bound, judged from
placement, called 286 routed nets too long; setup repair then met setup
(+6.0 ps, 2 cells swapped to a faster threshold voltage), and the hold
repair was under way on 124 endpoints. With 1,081 nets to route again, the
router's first pass stood at 416 violations after 12 minutes, and the try
was stopped. The committed stage lifts the wire bound in that repair, also
routes the route's edge-violation nets again beside a 0.2 um M6 strip 3 um
to either side of each violation, and retries a DRT-1231 stop by taking out
the wires of the named cell's nets. It has not run.

A make of the top with ``NUM_CORES=4`` on the command line changed every
stage's stamp and began the top's synthesis again; it was stopped within a
minute, and the synthesis stamp (recomputed with the pinned 8 threads, its
inputs equal to the kept ones) and the results' netlist and constraints
copies were put back from the stage's kept files.

The slice
---------

``signoff run signoff/ddp_slice.toml -j 6 --record`` on run 17's slice
database (its RTL and layout unchanged) gave SIGNOFF PASS again with the same
figures: setup +19.0 ps, hold +4.4 ps, 45.3 mW, 28 checks passed, mutants 2
of 2 items.
