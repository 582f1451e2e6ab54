# Mammatus-DDP

Mammatus-DDP is the zero-copy TCP placement engine of an 800 Gb/s SmartNIC. It
takes header-split segment descriptors from two 400GbE parsers, maps each
segment through its flow's receive window and page table to host addresses,
issues one placement command per host page on a 128-bit DMA port, keeps each
flow's list of received intervals, and releases completions in sequence order.
It is built in ASAP7 at 1.2 GHz with OpenROAD-flow-scripts as an L-shaped top
level with four hardened slices (128 flows each) and a completion partition,
36 SRAMs in all.

![Routed top with its partitions](runs/ddp_top_layout.png)

The picture shows the routed top of run 20 (run 19's top after its timing
and slew ECO, on the RTL of commit 103eeb2 and both partitions' final views;
not signed off) with the partitions' own
layouts merged, drawn from its GDS by
scripts/layout_picture.py (signal metals M2 to M6): `u_slice0` and `u_slice1` in the northwest quarter, `u_cmpl` under
`u_slice1` at the inner corner, `u_slice2` and `u_slice3` under the notch, and
the hub region, the north band and the south strip around them. The notch is
left empty for the packet-buffer controller.

## State

Figures below come from runs 18, 19, 20 and 21 (runs/r18_signoff_on_mended_rtl.rst,
runs/r19_top_on_mended_rtl.rst, runs/r20_top_eco.rst, runs/r21_flat_timing.rst)
on the RTL of commit 103eeb2 and the testbench of commit 2bda5cc, with the
top's flow of commit adadb53 and its ECO stage of commit 83e5687 (run 20;
the same stage at commit d00e972 rebuilds it byte for byte, run 21), and
flat timing by the scripts of commit d00e972 (run 21), unless a row names
another run. Earlier runs are recorded in runs/table.rst and beside it.

| Level | State |
|---|---|
| `ddp_slice` | SIGNOFF PASS in runs 17 and 19 (setup +19.0 ps, hold +4.4 ps, static IR check passed); its RTL is that of runs 11 to 19 |
| `ddp_cmpl` | SIGNOFF PASS in run 18 on the mended RTL (setup +13.4 ps, hold +4.9 ps, mutants 29 of 30); the own targets script fails its utilization (54.88% against 53%) and port-register skew (32.6 ps against 30 ps) |
| `ddp_top` | not signed off; run 20's ECO of run 19's top meets timing at sign-off (setup +6.0 ps at the slow corner, hold +4.9 ps at the fast corner and in shift mode) and its router ends at 0 violations, but 17 pins stand over the 320 ps slew limit (worst 507.9 ps), an open item. Its `signoff run` also failed the slack and routing checks only on their pending rows, under which nothing failed any more (rows removed; see Open items). Bench, coverage, mutants, gate-level simulation, power (229.4 mW), IR (1.07%), LVS and equivalence pass, and DRC passes on the 319 of 1,591 windows that the command draws. Verdict: SIGNOFF FAIL (26 checks passed) |
| A1 | not signed off: the A1 slice ECO routes (A1 ECO PASS, layout XOR PASS in run 16) but misses setup by 368.7 ps on the trim's paths |

Run 17 mended three defects of the RTL and added a test of each to the
testbench, each seen to fail on the RTL of commit efdfc7e:

- Both descriptor ports at 595.2 Mpps with in-order minimum-size segments
  (one placement command and one release each) fell behind without bound.
  A record at the head of a slice's input FIFO in `u_cmpl` no longer keeps
  the command behind it from `dma_`, and each descriptor port keeps a queue
  of two holding registers for each slice. The catching-up source now keeps
  595.2 Mpps within 9 to 25 slots on seeds 1 to 8 (bound 40); before, 116
  slots on seed 1.
- An APB access could end with an outcome that the `clk` side did not have
  when `rst_n` fell or rose near it. The register file now acknowledges a
  request seen during a reset as refused, and the bridge reports what the
  acknowledge says (test `apb_core_reset`: 80 of 82 reads and 26 of 40
  writes wrong before, none after).
- An `rst_n` pulse shorter than a cycle left exceptions from before it in
  the counters. The top's core reset now lasts three edges at least (test
  `short_reset`: 16 of 32 pulses wrong before, none after).

Run 19 laid out the top on the mended RTL. Run 18's detailed route had not
converged because the ingress queues' 1,554 port registers stood packed in
the 7 um beside the west descriptor pins (cells filled 60 to 81% of three 20
um tiles there). flow/ddp_top/fixed_registers.tcl now spreads each west
pin's registers along a band of up to 46 um and over each port's whole pin
span: the densest tile at global route fell from 80.6% to 38.8%, the tree
met timing (-0.4 ps setup, +9.9 ps hold), global route met it (+3.1 ps,
+10.0 ps, no overflow), and the detailed route converged to 2 violations in
75 minutes. The edge repair stage, written for those two, stopped with
DRT-1231 on a pin that it had not touched, so the top was finished from the
route's own database. The routed port registers stand within 21.1 ps of
their mean (own bound 30 ps; sign-off's clocks check passes). The ECO stage
for the misses that sign-off found (flow/ddp_top/eco_fix.tcl, `make -C
flow/ddp_top fix`) is written.

Run 20 ran that ECO on run 19's finished top: 31 slew buffers, 2 cells
swapped to a faster threshold voltage and 240 hold buffers, with only their
553 nets and the edge net routed again. Its router stopped twice with
DRT-1231 on pins of untouched registers (their nets are now routed afresh),
and once stood at 441 violations, 368 on clock nets, because the tree's
double-spacing rules on 246 clock nets do not hold at the registers' clock
pins once the routed wires are loaded; the stage now takes those rules off
before its route, and the technology's rules still hold. A strip over the
edge net's whole span along `u_slice0`'s edge then let the route end at 0
violations in 34.8 minutes. Sign-off finds setup and hold met (+6.0 ps,
+4.9 ps) and the routing rules held, but 17 repeater inputs over the slew
limit: each ends a hop of about 180 um along the strip west of `u_slice0`,
which the ECO's slew repair judged from placement estimates. Run again from
run 19's top with the scripts of commit d00e972 (`make -C flow/ddp_top fix`,
its edge pass split out since run 20), the stage gives a final database
byte for byte that of run 20's sign-off.

| Target | Measured | Source |
|---|---|---|
| Descriptor port rate, at least 595 Mpps | both ports at 595.2 Mpps with in-order minimum-size segments and random handles: the catching-up source at most 25 slots behind in 12,000 slots (seeds 1 to 8; bound 40); the bench's mixed workload at 600.2 Mpps (`port_mpps`); a dropping source 593.7 to 594.8 Mpps (pending) | bench workload, runs 17 and 18 |
| Descriptor to placement command, at most 14 cycles | 14 cycles | bench latency, run 18 |
| Setup met at every level and flat | slice +19.0 ps (run 17) and completion partition +13.4 ps (run 18) at sign-off; top +6.0 ps at sign-off after its ECO (run 20; -7.5 ps at 3 endpoints in run 19); flat +3.7 ps on run 20's top (run 21) | runs 17, 18, 20 and 21 |
| Hold met at every level and flat | slice +4.4 ps (run 17) and completion partition +4.9 ps (run 18) at sign-off; top +4.9 ps at the fast corner, functional and shift, at sign-off after its ECO (run 20; run 19 missed by 12.4 ps at 121 `ctx_` input endpoints, and by 0.06 ps at one scan input); flat -10.5 ps at the fast corner inside `u_cmpl` and -10.4 ps in shift mode at `ctx_rsp_ready`, both misses (run 21, on run 20's top) | runs 17, 18, 20 and 21 |
| Partition utilization 53%, after detailed placement | slice 53.28%; completion partition 54.88%, a miss (own targets script) | run 18 |
| SLVT at most 25% of cells per level | slice 16.1%, completion partition 11.9%; top 13.1% in run 6 | runs 18 and 6 |
| Static IR drop within 3% per rail (1% in a partition, 2% at the top) | slice 0.65% (run 11; its IR check passes again in run 17) and completion partition 0.39% (run 15; its IR check passes again in run 18) at sign-off, with ideal supplies at the M6 pins; top 1.07% (VDD) and 1.05% (VSS) at sign-off in run 19, with ideal supplies at its M7 pins | runs 11, 15, 17, 18 and 19 |
| Spare cells at 2% of cell area, 20 um to each type | slice 2.24% (run 11) and completion partition 2.21% (run 9), every cell within 20 um of each kind (spare report passes again on both in run 18); top 4.78% at placement in run 11, since covering every free row within 20 um takes 117 sets | runs 9, 11 and 18 |
| Channels between partitions under 12 um | 10 um, and 11.5 um between `u_slice1` and `u_cmpl` | run 8 floorplan |
| Port registers within the skew bound of their mean | slice 13.1 ps; completion partition 32.6 ps at the slow corner, a miss (own bound 30 ps; sign-off's clocks check passes); top 21.1 ps slow and 18.5 ps fast on run 19's routed top (own clock report, extracted; own bound 30 ps), and sign-off's clocks check passes; flat, the top's west-edge port registers stand +34.6 ps (slow) and +42.3 ps (fast) from the mean of all registers, a miss (run 21) | runs 18, 19 and 21 |
| About 117,000 cells and 36 SRAMs, as placed | 121,042 cells placed after detailed placement in runs 8 and 9, without taps and fillers, and 36 SRAMs; in run 18 the completion partition places 35,908 cells (32,918 in run 5) and the top has 688 more port registers in its ingress queues, and the total was not counted again | runs 9, 8 and 18 (scripts/measure_targets.tcl) |
| Testbench, coverage, mutants | top: bench 15 of 15, coverage passes, mutants 29 of 30 (survivor 9), control 19 of 20 (survivor 95), in run 19's sign-off run of the top; slice: SIGNOFF PASS includes bench, coverage and mutants (mutants 29 of 30, control 19 of 20); completion partition 29 of 30 in run 18's sign-off | runs 17, 18 and 19 |

## RTL freeze

The RTL was frozen as commit a9044b6 left it. Later RTL changes need a reason
from a report, a review finding or a failing test. Placed with scan flops,
spares and taps (run 5), the partitions took the areas below, and at 53%
these areas fix their outlines: 82.782 x 170.1 um for the slice and
108.216 x 160.11 um for the completion partition. The limits lock those die
areas, and the own checks hold the utilization after detailed placement at
53% within half a point. Since the freeze these changes were made, each for a
report or a failing test: the read selects of the slice's command split and
of the completion partition's hold FIFO were copied (run 6's sign-off paths),
the top's register response moved into a gated bank and the ingress holding
registers load whenever they are free (run 10's sign-off paths), the top's
core reset synchronizer took copies of its last stage (run 15's routed dev
top), and run 17 made the three mends above.

| Partition | Placed cells | Cell area | SRAM area | Core |
|---|---|---|---|---|
| ddp_slice | 18,437 | 3,066 um2 with taps | 4,254 um2 (8 SRAMs) | 81.7 x 169.0 um |
| ddp_cmpl | 32,918 | 6,218 um2 with taps | 2,809 um2 (4 SRAMs) | 107.1 x 159.0 um |

The table is run 5's placement. On the mended RTL (run 18) the completion partition places 35,908 cells and 6,541 um2 of cells after detailed placement, and the slice 18,739 cells.

## Open items

- The top is not signed off. Run 20's `signoff run` on the top after its
  ECO (`make -C flow/ddp_top fix`) finds 17 pins over the 320 ps slew limit
  at the slow corner (16 at the typical and fast corners), worst 507.9 ps
  at `wire14791/A` (run 19 had 16, worst 407.8 ps). Each is the input of a
  repeater at the end of a hop of about 180 um along the strip west of
  `u_slice0` (x 1 to 8 um, y 209 to 391 um), with no repeater between the
  strip's ends. The ECO's slew repair split these nets but judged them
  from placement estimates, not from their routed wires. No repair can put
  a repeater between those ends as the floorplan stands: the sliver between
  the core's west edge and `u_slice0` (2.6 um of rows) is blocked for cells
  over its whole 170 um (flow/ddp_top/floorplan.tcl), unlike the channels,
  which keep a 6 um pocket in their middle. The same run
  failed its slack and routing checks only on the pending rows of run 19's
  misses, under which nothing failed any more; the rows are removed, and
  `signoff run --only slack,routing` on the same database passes both (36
  of 36 and 6 of 6 items).
- The ECO's router stopped in run 20 with DRT-1231 ("does not have access
  point") on a pin of a register that no repair had touched, after loading
  the routed top, twice on two registers; the stage routes those two
  registers' nets afresh. Another pin could stop a later ECO in the same way.
- Run 19's edge repair stage (flow/ddp_top/route_edges.tcl,
  `EDGE_REPAIR=1`) stopped with DRT-1231 and is not part of the layout; the
  ECO's edge pass (flow/ddp_top/eco_edges.tcl) takes its place.
- `u_cmpl` on the mended RTL places 54.88% of its core after detailed
  placement against the target of 53% within half a point, since the input
  FIFOs' second word and command offer added about 270 um2 of cells inside
  the locked outline. Its south and west port registers stand up to 32.6 ps
  from the mean of its registers at the slow corner, against the own bound
  of 30 ps (sign-off's clocks check passes).
- Flat timing fails on run 20's top with run 19's slice and run 18's
  completion partition (run 21, runs/r21_flat_timing.rst). Setup is met in
  both modes (worst +3.7 ps; run 6 missed by 429.6 ps), but hold misses at
  the fast corner: -10.5 ps in functional mode inside `u_cmpl`, at the
  write data of its slice queues' SRAMs (+4.9 ps when `u_cmpl` is timed
  alone), and -10.4 ps in shift mode from `ctx_rsp_ready` into
  `u_ctx_port`. The top's west-edge port registers stand +34.6 ps (slow)
  and +42.3 ps (fast) from the mean of all registers of the flat design,
  against the own bound of 30 ps.
- The top's spares take 4.78% of its cell area to keep every free row within
  20 um of each type (target 2%).
- A descriptor source that drops a slot whenever ready is low gets 593.7 to
  594.8 Mpps with both ports at 595.2 Mpps and in-order minimum-size
  segments, against 595 Mpps (signoff/pending).
- The A1 slice database misses setup on the trim's new paths at the slow
  corner with extracted parasitics (run 13, reproduced in run 16): -368.7 ps
  at `s5_first`, where A0 keeps +19.0 ps or more. The merge's `below`
  reaches the spare gates at about 750 ps, and single hops of spare gates
  take 200 to 290 ps. It needs an A0 change that leaves the merge more
  reserve. The A1 patches apply to the mended RTL and give A1 the same mends
  (`make a1-rtl`); the A1 sign-off, the top's A1 ECO and the hand-off were
  not run.
- Mutant survivors: slice 100 changes a state that the RTL never reaches
  (`entry1` is read only in the other slot phase), completion partition 27
  changes the step of a hold FIFO count from 3, which the count never holds
  (it is loaded with at most 2 and only counts down), the top's 95 needs
  260,096 code-5 exceptions, beyond the bench's time, and the top's 9
  changes the priority of a waiting overflow, whose order between the ports
  the specification leaves free.
- Weaknesses of the bench: in the `ecc` test's counter clear against
  exceptions, the upper bound of trials 1 and 2 compares counts from
  different starting points and wraps, so only trial 0 checks it. The rate
  bound of 40 slots rests on seeds 1 to 8 of one test. The scoreboard takes
  a command's acceptance and a record on the same edge in that order, so a
  record on the edge of its last command's acceptance would pass, where the
  specification asks for a later edge (the RTL registers the acceptance, so
  it cannot happen today). `hold_pending` catches an early record only if it
  reaches `cpl_` within one low stretch of `dma_ready` (16 cycles at most).
- The design came to 121,042 placed cells against the planned 117,000 at
  the largest allowed HOLES (5), before run 17's ingress queues and input
  FIFO changes. Nothing was added or removed to reach it.
- The net that `u_cmpl`'s second ECO pass took out before its router opened
  (`_21631_`, flow/Makefile) belongs to the netlist of commit efdfc7e, at
  which that setting runs; the mended RTL's netlist lists none.
- The SRAMs of the kit have no layout, so their cells are empty in the GDS
  and the sign-off command takes them as their LEF pins.
- signoff/pending lists each miss with its figure.

## Tools

The project needs the machine's `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, ImageMagick (`convert`, for the pictures), and Rumur (Debian
package `rumur`) for the protocol models.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the slice through placement with its floorplan check and a scan shift simulation of its placed chains, the completion partition through its floorplan, the top's synthesis against abstracts of the placed slice and of the completion partition's floorplan, and `signoff run --early` on every level |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the Rumur models (outside CI, about 5 minutes) |
| `make place` | both partitions through placement |
| `make top-place` | the top level through placement, from the partitions' abstracts |
| `make layout` | every level to GDS: both partitions side by side, the slice through its timing ECO stage, then their abstracts and the top through its ECO (`make -C flow/ddp_top fix`) |
| `make eco` | the timing ECO stage of both partitions, in the variant `eco` beside the base, whose results then stand as the level's final files |
| `make a1-rtl`, `make a1-bench` | both A1 patches applied to a copy of the checkout in build/a1/tree, and the bench of the slice and the top on it |
| `make a1-slice-eco`, `make a1-top-eco`, `make a1-signoff` | the A1 metal-only ECOs on A0's final databases, and `signoff run` on both A1 configurations from the patched copy |
| `make signoff` | `make layout`, then `signoff run` on every level and the own scripts (four-state simulation, scan shift simulation, flat timing, target measurements, spare report and their failing cases), each step's verdict in `build/signoff-steps` |
| `make -C flow ddp_slice-final-image`, `make -C flow/ddp_top final_image` | pictures of the routed levels |
| `make -C flow/ddp_top fix` | the top's timing, slew and hold ECO on its finished database (flow/ddp_top/eco_fix.tcl), then its edge pass (flow/ddp_top/eco_edges.tcl), in the variant `fix`, whose results then stand as the top's final files (part of `make layout`); run 20 |
| `make -C flow/ddp_top finish EDGE_REPAIR=1` | the top with its edge repair stage between the route and the finish (stopped with DRT-1231 in run 19; not part of the layout) |
| `make -C flow/ddp_top clock_final`, `make -C flow/ddp_top paths_final` | the top's clock arrivals by branch and its failing endpoints, on the finished top with its extracted parasitics (probes of the flow, not sign-off) |
| `scripts/run_bench.sh` | a local Verilator build of the testbench |
| `DENSITY_DATABASE=F openroad -no_init -exit flow/ddp_top/tile_density.tcl` | the fifteen densest 20 um tiles of a top database, in standard-cell area (a probe) |

Make `build/` a link to a folder outside the checkout before you run the flow.
Each stage runs again only when the content of its inputs changes.

## Documents

- doc/plan.rst: the specification's plan, with the floorplan, clocking and
  derived budgets
- doc/interface.rst: ports, formats, registers and the outcome wherever
  requests meet
- doc/design_review.rst: the review findings and the run that covers each
- model/results.rst: what the protocol models check and leave out
- runs/: the table of runs and a record of each run that decided something
