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

The picture shows the routed top of run 16 (on both signed-off partitions'
final views, after its edge repair stage; not signed off) with the
partitions' own layouts merged, drawn from its GDS by
scripts/layout_picture.py (signal metals M2 to M6): `u_slice0` and `u_slice1` in the northwest quarter, `u_cmpl` under
`u_slice1` at the inner corner, `u_slice2` and `u_slice3` under the notch, and
the hub region, the north band and the south strip around them. The notch is
left empty for the packet-buffer controller.

## State

Both partitions are signed off; the top is not, and A1 is not signed off. The
slice's SIGNOFF PASS comes from run 11 (commit f419e8b, setup +19.0 ps, hold
+4.4 ps, IR drop 0.65%), and `u_cmpl`'s from run 15 (commit 06ce009, setup
+8.6 ps, hold +4.6 ps, port registers 25.1 ps from their mean, clock slew
45.5 ps, IR drop 0.39%), on the database that run 14 routed and run 15
closed with three ECO passes (runs/r15_clock_and_eco.rst). Run 16
(runs/r16_rebuild_and_reset.rst) began with an empty build folder and
rebuilt both partitions from the checkout of commit d54a7c4: every stage
gave the same figures as before, and `signoff run` gave SIGNOFF PASS on
both again with the same figures (slice setup +19.0 ps and hold +4.4 ps,
`u_cmpl` +8.6 ps and +4.6 ps), `u_cmpl`'s ECO passes now all run by the
flow from committed scripts.

Run 12 rebuilt the top on views of the partitions' clock-tree databases (an
estimate) and routed it to GDS with no router violation. Two causes were
found and fixed in the flow. The descriptor pins' hold buffers had been put
ahead of the fork to the holding banks, which cost them 27 setup misses;
the port registers now get their hold delay on their own branch, and the
top's setup after the tree went from -41.3 ps to -0.4 ps (commit 6c8a2f0).
The M6 bends of run 10b came from the last M6 stripe straddling the core's
north edge, whose M5-M6 vias then reached below it; the stripes now start
so that none does (commit 7ad6f0a). The routed dev top passes the sign-off
placement check (taps) and the grid check (every supply pin connected),
which run 10b failed. Its setup with extracted parasitics is -64.7 ps at 60
endpoints, against -7.7 ps at global route, because repeater-to-repeater
nets of up to 215 um run on M2 and M3 along the partitions and take 290 ps
where the estimate gave 174 ps. A timing ECO on the routed dev top made it
worse (-129.4 ps). Flat timing was not run again.

Run 13 (runs/r13_top_wire_length.rst) bounds every net of the top to
100 um unbuffered in each repair and routes its critical nets
resistance-aware, because the repairs' estimate of a long net fell far short
of its extraction (331 ps of slew against 576 ps on a 210 um M3 hop). On the
same clock-tree views the dev top reads -15.5 ps after the tree at one
endpoint and +2.4 ps at global route (run 12: -7.7 ps), with hold +10.1 ps.
Its detailed route had come down to 7 violations after about 3 h on 4
threads when this was written and had not ended, so its extracted setup,
the figure that run 12 missed by 64.7 ps, is still unmeasured.
`u_cmpl` was routed again through the rest of the run (8 threads) and had not
finished when the figures here were written.

Run 13 (runs/r13_a1_slice_eco.rst) also made the A1 overlap trim fit the slice's
spare cells and routed it on the signed-off A0 slice. A patch description
(eco/a1_overlap_trim.eco) builds the trim from 133 spare gates and one spare
flop, and its plan is proved equivalent to the patched RTL. `make
a1-slice-eco` binds and routes it with no router violation (A1 ECO PASS),
but the new paths miss setup by up to 368.7 ps. That database was removed
by a repeat of the target, whose route was held back while two other
detailed routes took the memory, so no A1 database is on disk.

Run 14 (runs/r14_cmpl_route.rst) found why `u_cmpl`'s detailed route took
five hours: the tree builder had given 566 gated-tree nets a double-spacing
rule of their own, and M3 was the busiest layer. Its own global-route hook
now takes the rule off the gated trees and keeps more of M3 free (commit
4d9fb73), and its detailed route took 77 min with 0 violations, against
about 5.3 h. Routed and extracted, it reads -57.2 ps setup and -28.5 ps
hold at the slow corner; its first timing ECO brought that to -20.8 ps and
-5.2 ps (0 router violations). The sign-off command's timing groups on that result
read -20.8 ps setup at 21 endpoints, hold +2.1 ps and 11 pins at 334.5 ps of
slew at the fast corner (limit 320 ps); its clocks group passes. Its second
ECO pass stopped in setup repair (RSZ-0074). A dev top of commit 09b78f7 on the slice's final views and `u_cmpl`'s
clock-tree views met setup at global route (+0.1 ps) but read -88.1 ps routed and
extracted (hold -17.1 ps at the fast corner), and its detailed route ended
at 9 violations in the channel between `u_slice0` and `u_slice1`, where the
wire-length repeaters stand in rows. Both causes are open.

Run 15 (runs/r15_clock_and_eco.rst) closed `u_cmpl`. Its second ECO pass
had stopped because the global router builds its routes from the routed
wires, and one net's wires gave a route to 1 of its 4 loads; that net's
wires are now taken out before the router opens (commit 27d623a). The pass
ended at -4.4 ps in the flow's report, a swap of 16 cells to SLVT on the
paths within 8 ps of a miss took that to +8.1 ps without moving a cell
(commit 343231f), and a split of the one net left over the slew limit
(71 loads, 342 ps at the fast corner) routed to 0 violations (commit
06ce009). `signoff run` on it gave SIGNOFF PASS. Run 14's dev top was read
again: its worst paths ran from registers of the strip and the north band
into the hub's, launched 110 ps and 158 ps after their capture, because
the routed and extracted tree reached the hub's branches 38 to 63 ps and
the strip's 33 to 44 ps earlier than the estimate that the tree was
balanced on, while the band moved 2 to 7 ps. The top's balancing now adds
each branch's measured shift to its estimate (commit a567236). A dev top of
that commit, on the same views, met setup after the tree (0.0 ps) and at
global route (-0.0 ps, hold +10.2 ps) with 867 hold buffers after the tree
against run 14's 2,010. Routed and extracted, 4 register-to-register
endpoints fail (run 14: 27), the worst into `u_ctx_hub` is -16.3 ps (run
14: -44.5 ps), and the band's flops lie within 7 ps of the hub's; but the
strip's still arrive 39 ps after them, and the reset path from the strip to
`u_ctx_port`, placed as in run 14 with its gate across `u_slice0`, reads
-120.0 ps. Its route ended at 8 violations at the same edges of `u_slice0`
and `u_slice1` as run 14's. The top was not signed off.

Run 16 (runs/r16_rebuild_and_reset.rst) gave the top's core reset
synchronizer 17 copies of its last stage, one for the partitions and one
for each group of the top's own registers, which the placer stands beside
its loads (commit 345387a; bench, coverage and mutants as before). A dev top
of that commit, on the rebuilt slice's final views and `u_cmpl`'s
clock-tree views, met setup after the tree (+0.1 ps) and at global route
(+1.0 ps, hold +9.5 ps, no overflow). Routed and extracted (own probe,
register endpoints), 3 endpoints fail (TNS -47.9 ps; run 15: 4 and
-246.6 ps) and no reset path; the worst, -34.1 ps, runs between two
registers of the hub region whose clocks differ by 82.5 ps, because the
tree's groups inside the hub's branch spread over 126 ps, while the
branches' means now lie within 11 ps of one another and the port
registers within 22.0 ps of their mean (own bound 30 ps). Its route
ended at 9 violations, all on M6 where repeater nets in the channel meet
the facing edges of `u_slice0` and `u_slice1`.A repair stage on the routed database
(flow/ddp_top/route_edges.tcl, now the top flow's stage `edges` before the
finish) stands a thin M6 obstruction beside each partition's side edges and
routes the named nets again: on that dev top it left 0 violations (48.7
min on 4 threads). The top itself, built in the build folder on the final
views of both signed-off partitions, met setup after the tree (+1.3 ps) and
at global route (+1.1 ps, hold +15.8 ps); its route ended at 8 violations of
the same class, and routed and extracted 12 register endpoints fail (TNS
-110.6 ps, worst -26.1 ps), every one launched from the context hub's header
bank on the gates' branch and captured on the hub's flops, which arrive
24 ps before the other branches (port registers 26.9 ps from their mean,
own bound 30 ps). Its `edges` stage then routed the 8 nets again with 0
violations (31.5 min on 8 threads), and after the finish 11 register
endpoints fail (TNS -106.7 ps, worst -25.8 ps). It was not signed off (no
`signoff run` on it).

CI failed on run 11's last commit in the top's early check (a false path to
scan pins that the synthesized netlist does not have yet, fixed in commit
b927c09). Its bench builds each spent 27 minutes compiling one C++ function
of 212,863 lines; the testbench now runs its tests as forked processes, and
the compile takes 49 s (commit fb7edfc). A full CI run from a fresh clone
then passed in 993 s on this machine.

| Target | Measured | Source |
|---|---|---|
| Descriptor port rate, at least 595 Mpps | 600.2 Mpps | bench run workload |
| Descriptor to placement command, at most 14 cycles | 14 cycles | bench run latency |
| Setup met at every level and flat | slice +19.0 ps (runs 10 and 11) and completion partition +8.6 ps (run 15) at sign-off (SIGNOFF PASS); top -129.7 ps at sign-off (run 10b); run 12's dev top -0.4 ps after the tree, -7.7 ps at global route and -64.7 ps at 60 endpoints routed and extracted (estimates on clock-tree views); run 13's dev top with wires bounded to 100 um -15.5 ps after the tree and +2.4 ps at global route, not yet extracted; run 14's dev top (slice final views) +0.1 ps at global route and -88.1 ps routed and extracted; `u_cmpl` of run 14 -57.2 ps routed and -20.8 ps after its first timing ECO; run 15's dev top (branch shifts added) 0.0 ps after the tree, -0.0 ps at global route and -120.0 ps routed and extracted at 4 register endpoints (own probe, ports not judged); run 16's dev top (reset copies) +0.1 ps after the tree, +1.0 ps at global route and -34.1 ps routed and extracted at 3 register endpoints (own probe, ports not judged); both partitions again at sign-off in run 16 with the same figures; flat -429.6 ps in run 6, not run again | runs 10 to 16 |
| Hold met at every level and flat | slice +4.4 ps and completion partition +4.6 ps (run 15) at sign-off; top -24.0 ps at sign-off (run 10b; -84.0 ps in run 10a), run 12's dev top +2.5 ps routed and extracted (flow figures, clock-tree views); flat -63.0 ps in run 6 | runs 10, 12 and 15 |
| Partition utilization 53%, after detailed placement | slice 53.3%, completion partition 53.4% (routed, for information: slice 54.9%, completion partition 56.5%) | run 9 |
| SLVT at most 25% of cells per level | slice 16.1%, completion partition 10.0% (11.1% of core cells after run 15's Vt swap, counted by its script); top 13.1% in run 6 | runs 9, 15 and 6 |
| Static IR drop within 3% per rail (1% in a partition, 2% at the top) | slice 0.65%, completion partition 0.39% at sign-off (run 15) (ideal supplies at the M6 pins); top 1.39% in run 6 (its run 10a IR check stopped on the netlist name clash) | runs 10 and 6 |
| Spare cells at 2% of cell area, 20 um to each type | slice 2.24% (run 11) and completion partition 2.21% (run 9), every cell within 20 um of each kind; top 4.78% at placement in run 11, since covering every free row within 20 um takes 117 sets | runs 9 and 11 |
| Channels between partitions under 12 um | 10 um, and 11.5 um between `u_slice1` and `u_cmpl` | run 8 floorplan |
| Port registers within the skew bound of their mean | slice 13.1 ps (run 11) and completion partition 25.1 ps at sign-off (run 15); top 119.2 ps at run 10b's sign-off at a spare flop (bound 41.7 ps), every functional register within it; 19.9 ps after run 11's tree (own bound 30 ps, placement estimate); run 16's dev top 22.0 ps slow and 15.0 ps fast routed and extracted (own clock report, not a sign-off) | runs 10, 11 and 16 |
| About 117,000 cells and 36 SRAMs, as placed | 121,042 cells placed after detailed placement, without taps and fillers (slice 18,739 each and completion partition 33,621 in run 9, top 12,465 in run 8), and 36 SRAMs | runs 9 and 8 (counted by scripts/measure_targets.tcl) |
| Testbench, coverage, mutants | all runs pass at every level; coverage passes (top 99.85% of lines, 98.87% of branches); mutants: slice 30 of 30 (control 19 of 20), completion partition 29 of 30 (20 of 20; again in run 15's sign-off), top 29 of 30 (19 of 20) | top: `signoff run` of commit 345387a in run 16 (bench, coverage, mutants); partitions' mutant runs at commit 9e32f9e, and again in run 16's sign-offs; `u_cmpl` run 15 |

## RTL freeze

The RTL is frozen as commit a9044b6 left it. Later RTL changes need a reason
from a report, a review finding or a failing test. Placed with scan flops,
spares and taps (run 5), the partitions took the areas below, and at 53%
these areas fix their outlines: 82.782 x 170.1 um for the slice and
108.216 x 160.11 um for the completion partition. The limits lock those die
areas, and the own checks hold the utilization after detailed placement at
53% within half a point. The read selects of the slice's command split and
of the completion partition's hold FIFO were copied after the freeze, because
the sign-off reports of run 6 put their fan-out on each partition's worst
path. In run 11 the top's register response moved into a gated bank and the
ingress holding registers load whenever they are free, because run 10's
sign-off reports put the response's hold multiplexer and the ingress clock
gate enables on the top's worst paths. In run 16 the top's core reset
synchronizer took copies of its last stage, because run 15's routed dev top
put the reset into `u_ctx_port` on its worst path (-120.0 ps).

| Partition | Placed cells | Cell area | SRAM area | Core |
|---|---|---|---|---|
| ddp_slice | 18,437 | 3,066 um2 with taps | 4,254 um2 (8 SRAMs) | 81.7 x 169.0 um |
| ddp_cmpl | 32,918 | 6,218 um2 with taps | 2,809 um2 (4 SRAMs) | 107.1 x 159.0 um |

## Open items

- The top is not signed off. Run 10b's sign-off stands for it: setup
  -129.7 ps at 58 endpoints, hold -24.0 ps on two spare-flop hops, three
  spare flops beyond the port-register bound, 116 slew misses, supply pins
  of the tree's repeaters off the supply nets, channel pockets without taps
  and 22 M6 bends at y 422.65 um by the north pins. Runs 11 and 12 fix each
  of these at its cause in the flow and the RTL. Run 12's dev top, routed
  on the partitions' clock-tree views, passes the sign-off placement and
  grid checks. Its DRC, LVS, IR and timing checks were not run, since
  `u_cmpl` had no GDS of this run.
- Run 13 bounds the top's unbuffered wires to 100 um and reads +2.4 ps at
  global route on the clock-tree views, but its route had not ended at 7
  violations when this was written, so whether extraction now agrees with
  the estimate is not known. Nets that cross a partition still run up to
  175 um between buffers at its edges.
- The routed dev top of run 12 missed setup by 64.7 ps at 60 endpoints (total
  -1.13 ns) with extracted parasitics, against -7.7 ps at global route.
  Long repeater-to-repeater nets run on M2 and M3 along the partitions
  (up to 215 um, 290 ps against 174 ps in the estimate). The partitions'
  timing ECO, tried on the routed dev top (`make -C flow/ddp_top eco`),
  fixed 121 slew misses but made setup worse (-129.4 ps), since the
  rerouted long nets came back on M2 and M3; it is not part of the layout.
- The top's tree is balanced on an estimate that the routed extraction
  moves by branch (run 15: hub 38 to 63 ps earlier, strip 33 to 44 ps,
  band 2 to 7 ps in run 14 and 15 ps more in run 15). The measured shifts
  are now added to the balance, but they do not carry exactly from one run
  to the next: run 15's strip still arrived 39 ps after the hub. In run
  16 the branches' means lie within 11 ps, but the groups inside the hub's
  branch spread over 126 ps and the band's over 182 ps routed, which gives
  the dev top's remaining -34.1 ps. On both partitions' final views the
  tree's target rose to 490.0 ps and the hub's flops arrive 24 ps before
  the gates' branches (-26.1 ps at 12 endpoints from the context hub's
  header bank), so the hub's measured shift overshoots on that tree. The reset path of run 15 (-120.0 ps)
  no longer fails, with the reset's last stage in copies. The top's route
  ends at 8 or 9 violations on M6 at the facing edges of `u_slice0` and
  `u_slice1` (x 87.5 and 97.5 um, y 286 to 312 um), which the new `edges`
  stage cleared on both run 16 tops.
- Flat timing was last run in run 6 (-429.6 ps setup, -63.0 ps hold).
- The top's spares take 4.78% of its cell area to keep every free row within
  20 um of each type (target 2%).
- CI was not timed on the CI machine since the bench build was fixed. A
  full `.ci/run` of commit 2a62e4d from a fresh clone with an empty HOME
  passed 9 of 9 jobs in 993 s on this machine, beside `u_cmpl`'s detailed
  route on 8 threads (slice placement 716 s, then the top's early check
  277 s; mutants 518 s; bench and coverage 150 s).
- The A1 slice database misses setup on the trim's new paths at the slow
  corner with extracted parasitics (run 13): -368.7 ps at `s5_first`,
  -303.8 ps at `entry0_list` and -266.7 ps at `exc_code`, where A0 keeps
  +19.0 to +406.0 ps. The merge's `below` reaches the spare gates at about
  750 ps, and the free spares near the merge logic run out, so single hops
  of a NOR2xp33 or XOR2xp5 take 200 to 290 ps. Run 10's reserve check
  predicted the miss (13.9 to 106.7 ps kept against 332 ps for a chain of
  spare cells). The plan itself fits (133 of 455 spare gates, one of 91
  spare flops) and is proved. Hold at the fast corner, the A1 bench and
  sign-off, the layout XOR against A0 and the top's A1 ECO were not run.
- Mutant survivors: slice 100 and the completion partition's 27 change only
  states that the RTL never reaches (`entry1` is read only in the other slot
  phase, and `ahead` never exceeds 2), the top's 95 needs 260,096 code-5
  exceptions, beyond the bench's time, and the top's 9 changes a port order
  that the specification leaves free.
- The design comes to 121,042 placed cells against the planned 117,000, at
  the largest allowed HOLES (5). Nothing was added or removed to reach it.
- A descriptor source that drops a slot whenever ready is low gets 593 to
  595 Mpps. The 600.2 Mpps figure is for a source that catches up
  (interface, Latency and rate).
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
| `make layout` | every level to GDS: both partitions side by side, the slice through its timing ECO stage, then their abstracts and the top |
| `make eco` | the timing ECO stage of both partitions, in the variant `eco` beside the base, whose results then stand as the level's final files |
| `make a1-rtl`, `make a1-bench` | both A1 patches applied to a copy of the checkout in build/a1/tree, and the bench of the slice and the top on it |
| `make a1-slice-eco`, `make a1-top-eco`, `make a1-signoff` | the A1 metal-only ECOs on A0's final databases, and `signoff run` on both A1 configurations from the patched copy |
| `make signoff` | `make layout`, then `signoff run` on every level and the own scripts (four-state simulation, scan shift simulation, flat timing, target measurements, spare report and their failing cases), each step's verdict in `build/signoff-steps` |
| `make -C flow ddp_slice-final-image`, `make -C flow/ddp_top final_image` | pictures of the routed levels |
| `make -C flow/ddp_top clock_final`, `make -C flow/ddp_top paths_final` | the top's clock arrivals by branch and its failing endpoints, on the finished top with its extracted parasitics (probes of the flow, not sign-off) |
| `scripts/run_bench.sh` | a local Verilator build of the testbench |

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
