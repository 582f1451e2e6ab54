Release build: make signoff from a clean checkout
=================================================

Run 7 is ``make signoff`` in a fresh clone of this repository, with
``build/`` linked to an empty folder. It rebuilt every level from RTL to
GDS, ran ``signoff run`` on each, and then ran the own scripts. It took two
invocations in the same checkout.

The first invocation ran at commit a7fa4db. It built the slice in 42
minutes and the completion partition in 2 hours 53 minutes (151 minutes of
that in detailed routing, on eight threads), and then stopped in the top's
global route. The top flow of that commit still kept 25% of M3 to M7 in
reserve, and the route ended with 1,533 cells over, 1,484 of them on M6::

    M6              725353         48101            6.63%            15 /  0 / 1484
    Total          6768872        919064           13.58%            17 /  5 / 1533
    [ERROR GRT-0116] Global routing finished with congestion.

The checkout was then brought to commit 25e0656, whose changes since
a7fa4db touch only the top's constraints and flow, the documents and the
pending list, and ``make signoff`` ran again. Since each stage runs again
only when the content of its inputs changes, neither partition was built
again. The top ran from synthesis to GDS in 2 hours 3 minutes (global
route with repair 60 minutes, detailed route 50 minutes on four threads,
beside other runs), and every sign-off step ran.

Repeatability
-------------

``scripts/compare_builds.py`` compares every figure that the flow writes
for each stage of a level in two builds, leaving out run times and memory.
Against the working build of run 6, all 16 stages of each level give the
same figures, for the top as well as the partitions. (The working build
also holds a stage file from an older flow, ``3_6_place_repair_timing``,
that the current flow no longer writes.) Run 7 therefore repeats run 6,
and its sign-off verdicts and figures below equal run 6's.

Results
-------

The step verdicts of the second invocation, from ``build/signoff-steps``
(``make signoff`` ends with 13 passed, 5 failed):

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - layout
     - pass (the top from synthesis to GDS, the partitions taken over)
   * - run-ddp_slice
     - SIGNOFF OPEN, 25 checks pass; open: slack, electrical
   * - run-ddp_cmpl
     - SIGNOFF OPEN, 24 checks pass; open: slack, clocks, electrical
   * - run-ddp_top
     - SIGNOFF OPEN, 25 checks pass; open: slack, clocks, electrical, levels
   * - four-state-rtl, four-state-netlist
     - pass, pass
   * - scan-ddp_slice, scan-ddp_cmpl, scan-ddp_top
     - pass, pass, pass (3,943, 10,235 and 29,055 flops)
   * - flat-timing
     - fail: func setup -429.6 ps slow, hold -63.0 ps fast; shift hold -44.0 ps fast
   * - targets-ddp_slice, targets-ddp_cmpl
     - fail on utilization (56.6%, 58.0%)
   * - targets-ddp_top
     - fail on the west edge's port register skew (64.9 ps slow, 37.2 ps fast)
   * - spares-ddp_slice, spares-ddp_cmpl, spares-ddp_top
     - pass, pass, fail (85.0 um)
   * - spares-case, verify-cases
     - pass, pass

Each sign-off run gives the same figures as run 6's on the working build
(setup -22.8, -30.0 and -462.8 ps; hold -4.0, -9.7 and -11.5 ps; power
44.3, 31.9 and 215.7 mW), and the record check passes at every level. The
top, which failed in run 6 only on pending rows that nothing failed under,
comes out OPEN here, since those rows were removed before this run. The
logs of every own step after layout, run times aside, equal run 6's.

On the same machine, CI of commit b68fdc4 from a clean clone with an empty
home folder passed 9 jobs of 9 in 25 minutes, with the release build's top
sign-off running beside it.

What failed or went unchecked
-----------------------------

- Every miss of run 6 stands, since the layouts are the same. Each is
  listed in signoff/pending and in the README.
- The two invocations ran at different commits. The partitions' stages,
  built at a7fa4db, were taken over because their inputs are the same at
  25e0656, which the stage keys show and the equal figures confirm, but
  no single invocation built all three levels.
- The lock check had nothing to compare in this checkout, which stood
  outside the project's own folder.
- The flat-timing step's comparison of each level with its own sign-off
  figure printed "not reported" in runs 6 and 7, since it looked the
  figure up under the session's name and not the corner's. Fixed at
  commit 7a4033c and run again in the working build on the same
  databases, it gives functional setup at the slow corner of -20.9 to
  -21.3 ps flat inside the slices against -22.8 ps alone, -36.0 ps flat
  inside the completion partition against -30.0 ps alone, and -429.6 ps
  flat against -462.8 ps alone at the top. Only the flat figures are
  paths inside a level, while a level's own figure includes its ports.
