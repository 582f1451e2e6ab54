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

The picture shows the routed top of run 6 with the partitions' own layouts
merged, drawn from its GDS by scripts/layout_picture.py (signal metals M2 to
M6): `u_slice0` and `u_slice1` in the northwest quarter, `u_cmpl` under
`u_slice1` at the inner corner, `u_slice2` and `u_slice3` under the notch, and
the hub region, the north band and the south strip around them. The notch is
left empty for the packet-buffer controller. Pictures of each routed level
alone are in runs/ (ddp_slice_final.png, ddp_cmpl_final.png,
ddp_top_final.png).

## State

The design is not signed off. In run 6 (runs/r06_closure.rst) every level
went from RTL to GDS with no router violation: both partitions and, on
their routed views, the L-shaped top. Run 7 (runs/r07_release.rst) is
`make signoff` in a clean checkout, which rebuilt all three levels and
gave every stage figure, sign-off verdict and own-script result of run 6
again. It built the partitions at commit a7fa4db and, after the top's
global route had failed with that commit's flow, the top and all sign-off
steps at commit 25e0656 in the same checkout.

All three levels come out SIGNOFF OPEN, each miss under a pending row:
the slice with 25 checks passing, the completion partition with 24 and
the top with 25. The partitions miss setup by up to 30 ps and have a few
hold and slew misses. The top misses setup by up to 463 ps, mostly where
`u_slice3` is reached through the south strip and the channel beside it,
has 211 pins over the slew limit, and fails its clock checks and, since
the partitions are open, levels. Flat timing, utilization, the top's
port skew at the west edge and its spare distance fail among the own
scripts. The RTL is frozen (see below). Every miss stands in
signoff/pending and below. The bench figures come from CI of commit
b68fdc4 (from a clean clone, 9 jobs passed in 25 minutes), the layout
figures from runs 6 and 7, as runs/table.rst lists.

| Target | Measured | Source |
|---|---|---|
| Descriptor port rate, at least 595 Mpps | 600.2 Mpps | bench run workload |
| Descriptor to placement command, at most 14 cycles | 14 cycles | bench run latency |
| Setup met at every level and flat | slow corner, routed: slice -22.8 ps (6 endpoints), completion partition -30.0 ps (126 endpoints), top -462.8 ps (183 endpoints); flat -429.6 ps (TNS -18.3 ns) | runs 6 and 7 |
| Hold met at every level and flat | routed, worst corner: slice -4.0 ps and completion partition -9.7 ps, each on one shift hop; top -11.5 ps; flat -63.0 ps (fast corner, dma_ready into u_cmpl) | runs 6 and 7 |
| Partition utilization 53% | placed: slice 54.9%, completion partition 55%; routed: slice 56.6%, completion partition 58.0% | runs 6 and 7 |
| SLVT at most 25% of cells per level | slice 17.5%, completion partition 8.9%, top 13.1% | runs 6 and 7 |
| Static IR drop within 3% per rail (1% in a partition, 2% at the top) | slice 0.48%, completion partition 0.54% (worst rail, ideal supplies at the M6 pins); top 1.39% (VDD, ideal supplies at its M7 pins) | runs 6 and 7 |
| Spare cells at 2% of cell area, 20 um to each type | slice 2.23% and 18.7 um, completion partition 2.21% and 19.8 um; top 10.75% and 85.0 um | runs 6 and 7 |
| Channels between partitions under 12 um | 10.00 to 10.03 um | runs 6 and 7 |
| Port registers within the skew bound of their mean | slice 26.5 ps, completion partition 26.3 ps, top west edge 64.9 ps (own bound 30 ps) | runs 6 and 7 |
| About 117,000 cells and 36 SRAMs, as placed | 120,663 cells placed after detailed placement, without taps and fillers (slice 18,494 each, completion partition 33,203, top 13,484), and 36 SRAMs; 138,089 routed | run 6 (cells counted by scripts/measure_targets.tcl on the placed and routed databases) |
| Testbench, coverage, mutants | all runs pass at every level; coverage passes; mutants pass: top 29 of 30 (control 19 of 20), slice 27 of 30 (18 of 20), completion partition 29 of 30 (20 of 20) | CI of commit b68fdc4 (top); runs 6 and 7 (slice); completion partition's mutants at commit ce10a14 (28 of 30 in runs 6 and 7) |

## RTL freeze

The RTL is frozen as commit a9044b6 left it. Later RTL changes need a reason from a
report, a review finding or a failing test. Placed with scan flops, spares
and taps (run 5), the partitions take the areas below. The outlines stay at
80 x 170 um and 105 x 160 um, which these areas fill to 54.9% and 54.6%,
within the two points that the floorplan check allows. Widths of 82.8 um and
108.2 um at the same heights would give exactly 53%.

| Partition | Placed cells | Cell area | SRAM area | Core |
|---|---|---|---|---|
| ddp_slice | 18,437 | 3,066 um2 with taps | 4,254 um2 (8 SRAMs) | 78.9 x 169.0 um |
| ddp_cmpl | 32,918 | 6,218 um2 with taps | 2,809 um2 (4 SRAMs) | 104.0 x 159.0 um |

## Open items

- Timing is not met at any level. The routed slice misses setup by up to
  22.8 ps in its command split, and the completion partition by up to
  30.0 ps at 126 endpoints from the hold buffer's read select. Each
  partition has one shift hop that misses hold by a few picoseconds. The
  timing ECO stage (`make eco`) closed the slice of run 5 at sign-off, but
  on the slice of run 6 its incremental route stopped on a pin that had lost
  its access point and ended with 29 violations, so the partitions are
  signed off on their base layouts.
- The completion partition's scan-enable nets break the 320 ps slew limit
  at 72 pins (worst 387.7 ps), and the slice's scan_out[6] port buffer at
  one (324.2 ps).
- The top misses setup by up to 462.8 ps at 183 endpoints (flat: 429.6 ps).
  The worst paths reach `u_slice3`: its req transport registers stand near
  the ingress hub, 240 um from the slice's west-edge pins, and the wires
  run through the south strip and up the 10 um channel beside `u_slice2`;
  the context hub takes rsp from transport registers clocked about 230 ps
  after its own registers. The worst endpoint is the scan input of chain
  15 into the APB bridge, timed in the functional mode under the clk-pclk
  crossing bound, which counts the port's input delay (the mean clock
  arrival) against one period, as the reset inputs did before run 6;
  scan_out[2] misses output setup there too. Flat hold misses by up to 63.0 ps at the
  fast corner on inputs of `u_cmpl` and of `u_rsp_transport3`.
- The top has 211 pins over the slew limit. The test_mode net is the worst
  (1.54 ns): the flow's hook puts a buffer at its pin, but repair_design
  did not build its tree in the flow, although the same commands on the
  saved placement do; the cause is not found. The others are scan-enable
  branches of the transport registers, long wires in the south strip and
  the channels, and inputs of the context hub.
- Four spare flops of the top fail the pulse-width check (clock pins at
  675 ps of slew), the top's spares stand up to 85 um from a cell (20 um
  target) while taking 10.75% of its cell area, and the west-edge port
  registers stand up to 64.9 ps from the mean arrival (own bound 30 ps).
- Routed utilization is 56.6% in the slice and 58.0% in the completion
  partition, against 53%. Both were placed within the two points that the
  floorplan check allows.
- Eight mutant survivors have no test that catches them. In the slice's
  draw, three change the SEC-DED correction of syndromes that the error
  injection cannot produce (it flips code bit 0, or bits 0 and 1, of a
  freshly written word), one stops a flow's error flag from being set
  (the forwarding entries report the error to the same segments first),
  and one inverts the enable of `entry1`, which differs only in cycles
  when nothing reads it. In the completion partition's, one changes the
  hold buffer's `ahead` count only at 3, which the two-word DMA port never
  reaches. In the top's, one changes only which port slice 2 serves first,
  an order that the specification leaves free, and one shows only after
  260,096 code-5 exceptions, far beyond the bench's 40 s. These arguments
  come from reading the RTL and from monitors in a scratch copy of the
  bench over its eleven runs, not from a proof. The completion partition's
  survivor in table entry 76 is caught since commit ce10a14 (29 of 30).
- The error injection reaches only page banks 0 and 1 and data bit 0, so
  the decoders' correction is tested at that one position.
- The design comes to 110,342 synthesized cells at the largest allowed HOLES
  (5), short of the planned 117,000. Nothing was added to reach it.
- The slice's merge cycle ends at +50 ps at placement, short of the 80 ps
  that the plan keeps for the A1 overlap trim.
- A descriptor source that drops a slot whenever ready is low gets 593 to
  595 Mpps. The 600.2 Mpps figure is for a source that catches up
  (doc/interface.rst, Latency and rate).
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
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, both partitions through placement with the slice's floorplan check and a scan shift simulation of their placed chains, the top's synthesis against their abstracts, and `signoff run --early` on every level |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the Rumur models (outside CI, about 5 minutes) |
| `make place` | both partitions through placement |
| `make top-place` | the top level through placement, from the partitions' abstracts |
| `make layout` | every level to GDS: both partitions side by side, then their abstracts and the top |
| `make eco` | the timing ECO stage of both partitions, in the variant `eco` beside the signed-off base |
| `make signoff` | `make layout`, then `signoff run` on every level and the own scripts (four-state simulation, scan shift simulation, flat timing, target measurements, spare report and their failing cases), each step's verdict in `build/signoff-steps` |
| `make -C flow ddp_slice-final-image`, `make -C flow/ddp_top final_image` | pictures of the routed levels |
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
