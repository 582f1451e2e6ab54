# Mammatus-DDP

Mammatus-DDP is the zero-copy TCP placement engine of an 800 Gb/s SmartNIC. It
takes header-split segment descriptors from two 400GbE parsers, maps each
segment through its flow's receive window and page table to host addresses,
issues one placement command per host page on a 128-bit DMA port, keeps each
flow's list of received intervals, and releases completions in sequence order.
It is built in ASAP7 at 1.2 GHz with OpenROAD-flow-scripts as an L-shaped top
level with four hardened slices (128 flows each) and a completion partition,
36 SRAMs in all.

![Routed slice](runs/ddp_slice_final.png)

The picture shows the routed slice of run 5 (commit a18b69f): the four
page-table SRAMs in the west column, the interval and context SRAMs at the
south end of the east edge, and the logic between them. The routed top of
the same run, as the flow's final report draws it, is in
runs/ddp_top_final.png, with the notch left empty, and the placed top in
runs/ddp_top_place.png.

## State

The design is not signed off. In the first full pass (run 5,
runs/r05_first_full_pass.rst) the slice and the top went from RTL through
scan, clock tree, routing and GDS, and the completion partition through
global routing, whose detailed route did not converge in the time the run
had. The top was built against the completion partition's clock-tree
database, and its GDS leaves that partition empty. The sign-off command ran
in full on the slice, and on the top as the record states. The RTL is frozen
(see below). Setup and hold are not met, and each miss stands in
signoff/pending. The bench
figures come from commit 1ef91ff (CI of commit b55e4a5), the layout figures
from run 5 (flows of commit a18b69f, top flow of commit 0e12ad8), as
runs/table.rst lists.

| Target | Measured | Source |
|---|---|---|
| Descriptor port rate, at least 595 Mpps | 600.2 Mpps | bench run workload |
| Descriptor to placement command, at most 14 cycles | 14 cycles | bench run latency |
| Setup met at every level and flat | slow corner, routed: slice -11.8 ps, completion partition -75.0 ps at global route (not routed), top -666.9 ps, after a route without the repair that follows global routing; flat not run | run 5 |
| Hold met at every level and flat | routed, worst corner: slice -21.7 ps, completion partition -69.3 ps at global route, top -39.6 ps; flat not run | run 5 |
| Partition utilization 53% | placed: slice 54.9%, completion partition 54.6%; routed: slice 57.5%, completion partition 61.1% at global route | run 5 |
| SLVT at most 25% of cells per level | slice 16.9%, completion partition 8.2% (global route), top 10.3% (routed) | run 5 |
| Static IR drop within 3% per rail (1% in a partition, 2% at the top) | slice 0.46%; completion partition and top not run, since the completion partition has no GDS | run 5 |
| Spare cells at 2% of cell area, 20 um to each type | slice 1.78% and 18.4 um, completion partition 1.71% and 19.0 um (global route), top 2.95% and 95.5 um, a repair buffer west of u_slice0 (routed) | run 5 |
| Channels between partitions under 12 um | 10.0 um each | run 5 |
| Port registers within the skew bound of their mean | slice 28.0 ps, completion partition 10.8 ps (global route), top 31.2 ps after the tree, 79 ps routed at three transport registers (the sign-off command bounds it at 5% of the period, 41.7 ps; the own measurement holds 30 ps) | run 5 |
| About 117,000 cells and 36 SRAMs | 110,342 cells synthesized at HOLES 5 (4 x 17,561 + 31,787 + 8,311), 36 SRAMs | runs/r01_first_synthesis.rst |
| Testbench, coverage, mutants | all runs pass; lines 99.85%, branches 98.9%; mutants 29 of 30 and 19 of 20 at the top (CI of commit b55e4a5), 24 of 30 and 18 of 20 in the slice's own draw (run 5) | CI, run 5 |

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

- Timing is not met at any level. In the routed slice, 10 endpoints in the
  command split miss setup by up to 11.8 ps, and the input-port registers
  miss hold by up to 21.7 ps, because their zero minimum input delay leaves
  no window once their clock comes late. The completion partition carries
  the tree's worst skew (136 ps) and 4,578 hold buffers on scan hops.
- The completion partition did not finish detailed routing in run 5: its
  first iteration left 34,842 violations on M2 to M6 after 43 minutes. The
  top was therefore built against the completion partition's clock-tree
  database, not its routed one, and flat timing has not run.
- Spare cells are sized at 2% after global placement, so the tree and hold
  repair bring the share below 2% (1.78% in the routed slice).
- The slice's own mutant draw catches 24 of 30 (80%, at least 85 needed).
  The survivors sit in the SECDED correction term, the reset bypass, a merge
  slot mask and the page mask constant.
- Six of the slice's scan ports are stitched straight to flops, with no port
  buffer, and three scan inputs exceed the 320 ps slew limit.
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
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, both partitions through placement with the slice's floorplan check, the top's synthesis against their abstracts, and `signoff run --early` on every level |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the Rumur models (outside CI, about 5 minutes) |
| `make place` | both partitions through placement |
| `make top-place` | the top level through placement, from the partitions' abstracts |
| `make layout` | every level to GDS: both partitions side by side, then their abstracts and the top |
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
