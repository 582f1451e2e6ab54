# Mammatus-DDP

Mammatus-DDP is the zero-copy TCP placement engine of an 800 Gb/s SmartNIC. It
takes header-split segment descriptors from two 400GbE parsers, maps each
segment through its flow's receive window and page table to host addresses,
issues one placement command per host page on a 128-bit DMA port, keeps each
flow's list of received intervals, and releases completions in sequence order.
It is built in ASAP7 at 1.2 GHz with OpenROAD-flow-scripts as an L-shaped top
level with four hardened slices (128 flows each) and a completion partition,
36 SRAMs in all.

![Placed top level](runs/ddp_top_place.png)

The picture shows the placed top level (RTL of commit a9044b6, run 4 of
runs/table.rst) as a placement density map: the four slices,
the completion partition at the inner corner of the L, and the notch left
empty for the packet-buffer controller.

## State

The design is not signed off. The RTL of every level, the testbench and the
protocol models are complete, and every level is placed on its floorplan.
Clock trees, routing, GDS, spare cells, scan stitching and the full sign-off
runs are the next work. The bench figures come from commit a9044b6, the
partition placements from commit 9eb90aa and the top placement from the RTL of
commit a9044b6, as runs/table.rst lists.

| Target | Measured | Source |
|---|---|---|
| Descriptor port rate, at least 595 Mpps | 600.2 Mpps | bench run workload |
| Descriptor to placement command, at most 14 cycles | 14 cycles | bench run latency |
| Setup met at every level and flat | placed, slow corner: slice +2.3 ps, completion partition +1.8 ps, top -20.9 ps (target no worse than -42 ps at placement); flat not run | runs/table.rst |
| Hold met at every level (slow and fast) | not run (needs the clock tree) | |
| Partition utilization 53% | slice 54.4%, completion partition 53.8% | runs/r02_partition_placement.rst |
| SLVT at most 25% of cells per level | slice 19.1%, completion partition 9.5%, top 11.9% (placed) | runs/table.rst |
| Static IR drop within 3% per rail | not run | |
| Spare cells at 2% of cell area, 20 um to each type | not built | |
| About 117,000 cells and 36 SRAMs | 110,342 cells synthesized at HOLES 5 (4 x 17,561 + 31,787 + 8,311), 36 SRAMs | runs/r01_first_synthesis.rst |
| Testbench, coverage, mutants | all ten runs pass; lines 99.85%, branches 98.6%; mutants 29 of 30 and 19 of 20 (commit 7eb4ea9) | runs/r04_bench_and_mutants.rst |

## Open items

- The completion partition synthesized to 31,787 cells against an estimate
  of 18,500, and its outline grew to 105 x 160 um to stay at 53%.
- The design comes to 110,342 synthesized cells at the largest allowed HOLES
  (5), short of the planned 117,000. Nothing was added to reach it.
- The slice's merge cycle ends at +50 ps at placement, short of the 80 ps
  that the plan keeps for the A1 overlap trim.
- A descriptor source that drops a slot whenever ready is low gets 593 to
  595 Mpps. The 600.2 Mpps figure is for a source that catches up
  (doc/interface.rst, Latency and rate).
- The top's worst placed paths start at the core reset synchronizer, whose
  tree spans the die (-20.9 ps). A reset pipeline per region would be
  sturdier.
- signoff/pending lists each miss with its figure.

## Tools

The project needs the machine's `signoff` command (its sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys, OpenROAD, Verilator, KLayout, and Rumur (Debian
package `rumur`) for the protocol models.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants through `signoff`, both partitions through placement with the slice's floorplan check, the top's synthesis against their abstracts, and `signoff run --early` on every level |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the Rumur models (outside CI, about 5 minutes) |
| `make place` | both partitions through placement |
| `make top-place` | the top level through placement, from the partitions' abstracts |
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
