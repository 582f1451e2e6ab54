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

The picture shows the routed top of run 10b with the partitions' own layouts
merged, drawn from its GDS by scripts/layout_picture.py (signal metals M2 to
M6): `u_slice0` and `u_slice1` in the northwest quarter, `u_cmpl` under
`u_slice1` at the inner corner, `u_slice2` and `u_slice3` under the notch, and
the hub region, the north band and the south strip around them. The notch is
left empty for the packet-buffer controller.

## State

Both partitions are signed off; the top is not, and A1 is not built. Run 11
(runs/r11_top_rework.rst; the slice's figures come from the flow of commit
f419e8b and the top's from commit 85800aa) started from an empty build
folder and built both partitions again from the committed flow. The slice came out exactly as before (18,739 cells,
53.28% utilization, port registers within 13.1 ps of their mean), and
`signoff run` gives it SIGNOFF PASS again with run 10's figures (setup
+19.0 ps, hold +4.4 ps, IR drop 0.65%, mutants 30 of 30, the record's 16
items unchanged). `u_cmpl` was still in detailed routing when this
was written, so its SIGNOFF PASS is that of run 10 (setup +10.7 ps, hold
+4.7 ps), on a database that this run rebuilds with the same flow.

The top's sign-off misses of run 10b were taken at their causes and the top
was rebuilt three times on views of the partitions' clock-tree databases:
the tree's long-wire clock repeaters were never connected to the supplies
(global_connect skips dont_touch cells), the channel pockets had no taps,
the register file had followed the APB bridge to the north pins, the
response register looped through its own multiplexer, and the ingress clock
gates took their enables from the pins. After the tree, the functional
constraints now miss at 27 descriptor inputs by up to 39.9 ps, and global
route reads -13.6 ps in the flow's figures, against -118.2 ps there in run
10b and 58 endpoints at -129.7 ps at its sign-off (estimates on the
partitions' clock-tree views). The top has not been routed or signed off
again, so run 10b's sign-off stands for it. Flat timing was not run again.
CI was restructured (mutants in a job of their own, the completion
partition through its floorplan only) and took 2,259 s on this loaded
machine against 4,064 s before.

| Target | Measured | Source |
|---|---|---|
| Descriptor port rate, at least 595 Mpps | 600.2 Mpps | bench run workload |
| Descriptor to placement command, at most 14 cycles | 14 cycles | bench run latency |
| Setup met at every level and flat | slice +19.0 ps (runs 10 and 11) and completion partition +10.7 ps at sign-off (SIGNOFF PASS); top -129.7 ps at sign-off (run 10b), -39.9 ps at 27 endpoints after run 11's tree and -13.6 ps at its global route (estimates on clock-tree views); flat -429.6 ps in run 6, not run again | runs 10 and 11 |
| Hold met at every level and flat | slice +4.4 ps and completion partition +4.7 ps at sign-off; top -24.0 ps at sign-off (run 10b; -84.0 ps in run 10a); flat -63.0 ps in run 6 | run 10 |
| Partition utilization 53%, after detailed placement | slice 53.3%, completion partition 53.4% (routed, for information: slice 54.9%, completion partition 56.5%) | run 9 |
| SLVT at most 25% of cells per level | slice 16.1%, completion partition 10.0%; top 13.1% in run 6 | runs 9 and 6 |
| Static IR drop within 3% per rail (1% in a partition, 2% at the top) | slice 0.65%, completion partition 0.39% at sign-off (ideal supplies at the M6 pins); top 1.39% in run 6 (its run 10a IR check stopped on the netlist name clash) | runs 10 and 6 |
| Spare cells at 2% of cell area, 20 um to each type | slice 2.24% (run 11) and completion partition 2.21% (run 9), every cell within 20 um of each kind; top 4.78% at placement in run 11, since covering every free row within 20 um takes 117 sets | runs 9 and 11 |
| Channels between partitions under 12 um | 10 um, and 11.5 um between `u_slice1` and `u_cmpl` | run 8 floorplan |
| Port registers within the skew bound of their mean | slice 13.1 ps (run 11) and completion partition 23.5 ps at sign-off; top 119.2 ps at run 10b's sign-off at a spare flop (bound 41.7 ps), every functional register within it; 19.9 ps after run 11's tree (own bound 30 ps, placement estimate) | runs 10 and 11 |
| About 117,000 cells and 36 SRAMs, as placed | 121,042 cells placed after detailed placement, without taps and fillers (slice 18,739 each and completion partition 33,621 in run 9, top 12,465 in run 8), and 36 SRAMs | runs 9 and 8 (counted by scripts/measure_targets.tcl) |
| Testbench, coverage, mutants | all runs pass at every level; coverage passes; mutants: slice 30 of 30 (control 19 of 20), completion partition 29 of 30 (20 of 20), top 29 of 30 (19 of 20) | CI run of commit 6b389af, before run 11's top RTL change (the bench passes on it); mutant runs at commit 9e32f9e |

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
gate enables on the top's worst paths.

| Partition | Placed cells | Cell area | SRAM area | Core |
|---|---|---|---|---|
| ddp_slice | 18,437 | 3,066 um2 with taps | 4,254 um2 (8 SRAMs) | 81.7 x 169.0 um |
| ddp_cmpl | 32,918 | 6,218 um2 with taps | 2,809 um2 (4 SRAMs) | 107.1 x 159.0 um |

## Open items

- The top is not signed off. Run 10b's sign-off stands for it: setup
  -129.7 ps at 58 endpoints, hold -24.0 ps on two spare-flop hops, three
  spare flops beyond the port-register bound, 116 slew misses, supply pins
  of the tree's repeaters off the supply nets, channel pockets without taps
  and 22 M6 bends at y 422.65 um by the north pins. Run 11 fixes the first
  six at their causes in the flow and the RTL, but the top was only built
  to its tree and global route on views of the partitions' clock-tree
  databases. Its remaining misses there are 27 descriptor inputs into the
  ingress holding registers (up to 39.9 ps after the tree), whose paths
  carry hold buffers because the registers' gated clusters are early at the
  slow corner and late at the fast one. The M6 bends have no fix yet,
  since no routed top of run 11 showed their cause.
- Flat timing was last run in run 6 (-429.6 ps setup, -63.0 ps hold).
- The top's spares take 4.78% of its cell area to keep every free row within
  20 um of each type (target 2%).
- CI was not timed on the CI machine since its rework. From the two runs on
  this machine, about 20 minutes is expected there.
- The A1 overlap trim does not fit the slice's spares or the reserve of the
  merge cycle: its logic maps to 578 spare gates against 91 free of each
  type, and the routed slice keeps 13.9 to 106.7 ps at the trim's endpoints
  where a chain of spare cells needs 332 ps (run 10). In run 11 the same
  ECO stopped in ABC's mapping onto the spare types (status B), with the
  cause not found. The A1 sign-off configurations exist but were never run,
  since no A1 database exists.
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
