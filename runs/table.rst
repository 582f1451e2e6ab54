Runs
====

Each row is one flow run at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and 25 ps of setup uncertainty, with ``NUM_CORES`` 4 (8 for ``ddp_cmpl`` from
run 5). Slack is in ps, and hold is the worst corner's. Area is the
standard-cell area with taps at the last stage reached. A dash is a figure
that the stage reached does not give yet. Records of the runs that decided something are
beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 680aae4
     - ``ddp_slice``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 2,451
     - r01_first_synthesis
   * - 1
     - 680aae4
     - ``ddp_cmpl``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 5,247
     - r01_first_synthesis
   * - 2
     - 62b71ea
     - ``ddp_slice``
     - detailed placement
     - -106.7
     - -2,235
     - -
     - -
     - -
     - 2,843
     - r02_partition_placement
   * - 2
     - 62b71ea
     - ``ddp_cmpl``
     - detailed placement
     - -11.1
     - -36
     - -
     - -
     - -
     - 6,041
     - r02_partition_placement
   * - 3
     - 9eb90aa
     - ``ddp_slice``
     - detailed placement
     - +2.3
     - 0
     - -
     - -
     - -
     - 3,001
     - r02_partition_placement
   * - 3
     - 9eb90aa
     - ``ddp_cmpl``
     - detailed placement
     - +1.8
     - 0
     - -
     - -
     - -
     - 6,091
     - r02_partition_placement
   * - 4
     - a9044b6
     - ``ddp_top``
     - detailed placement, global route
     - -20.9
     - -276
     - -
     - 0
     - -
     - 1,779
     - r03_top_placement
   * - 5
     - a18b69f
     - ``ddp_slice``
     - GDS, sign-off
     - -11.8
     - -61
     - -21.7
     - 0
     - 0
     - 3,375
     - r05_first_full_pass
   * - 5
     - a18b69f
     - ``ddp_cmpl``
     - detailed route, stopped
     - -75.0
     - -870
     - -69.3
     - 0
     - 34,842
     - 7,289
     - r05_first_full_pass
   * - 5
     - 0e12ad8
     - ``ddp_top``
     - GDS, sign-off
     - -666.9
     - -77,530
     - -39.6
     - 0
     - 0
     - 2,711
     - r05_first_full_pass
   * - 6
     - e8e1a93
     - ``ddp_slice``
     - GDS, sign-off
     - -22.8
     - -69
     - -4.0
     - 0
     - 0
     - 3,255
     - r06_closure
   * - 6
     - e8e1a93
     - ``ddp_cmpl``
     - GDS, sign-off
     - -30.0
     - -1,113
     - -9.7
     - 0
     - 0
     - 6,712
     - r06_closure
   * - 6
     - 6e498b3
     - ``ddp_top``
     - GDS, sign-off
     - -462.8
     - -11,900
     - -11.5
     - 0 after global route (2 cells over after repair)
     - 0
     - 2,767
     - r06_closure
   * - 7
     - a7fa4db
     - ``ddp_slice``
     - GDS, sign-off (``make signoff``, clean checkout)
     - -22.8
     - -69
     - -4.0
     - 0
     - 0
     - 3,255
     - r07_release
   * - 7
     - a7fa4db
     - ``ddp_cmpl``
     - GDS, sign-off (``make signoff``, clean checkout)
     - -30.0
     - -1,113
     - -9.7
     - 0
     - 0
     - 6,712
     - r07_release
   * - 7
     - 25e0656
     - ``ddp_top``
     - GDS, sign-off (``make signoff``, same checkout)
     - -462.8
     - -11,900
     - -11.5
     - 0 after global route (2 cells over after repair)
     - 0
     - 2,767
     - r07_release
   * - 8
     - 9dca996
     - ``ddp_slice``
     - timing ECO on run 6's routed database, GDS, sign-off (timing, routing, drc)
     - +5.0
     - 0
     - +1.5
     - -
     - 0
     - 3,257
     - r08_slice_eco
   * - 8
     - e6c349c
     - ``ddp_top``
     - global route after the tree, on views of the partitions' clock-tree databases
     - -53.4
     - -631
     - -24.9
     - 0
     - -
     - 2,657
     - r08_top_hops
   * - 9
     - ff64699
     - ``ddp_slice``
     - GDS at the locked outline (base)
     - -13.7
     - -101.5
     - +3.1
     - 0
     - 0
     - 3,327
     - r09_partitions
   * - 9
     - cd44fc9
     - ``ddp_slice``
     - timing ECO, GDS, sign-off (slack and electrical pass)
     - +19.0
     - 0
     - +4.4
     - 0
     - 0
     - 3,328
     - r09_partitions
   * - 9
     - a8c4db4
     - ``ddp_cmpl``
     - GDS at the locked outline
     - -34.3
     - -150.7
     - -5.6
     - 0
     - 0
     - 6,812
     - r09_partitions
   * - 10
     - 441cc5e
     - ``ddp_cmpl``
     - two timing ECO passes, GDS, sign-off (SIGNOFF PASS)
     - +10.7
     - 0
     - +4.7
     - 0
     - 0
     - 6,753
     - r10_closure
   * - 10
     - 1fc3946
     - ``ddp_slice``
     - sign-off of run 9's ECO result (SIGNOFF PASS)
     - +19.0
     - 0
     - +4.4
     - 0
     - 0
     - 3,278
     - r10_closure
   * - 10a
     - 2788f34
     - ``ddp_top``
     - GDS on the routed partitions' views, sign-off (fails)
     - -192.4
     - -17,430
     - -84.0
     - 0
     - 1
     - 2,505
     - r10_closure
   * - 10b
     - 812c281
     - ``ddp_top``
     - GDS with the rebuilt tree (flow's figures; sign-off unfinished)
     - -129.3
     - -1,183
     - -90.5
     - 0
     - 0
     - -
     - r10_top_clock_tree
   * - 11
     - f419e8b
     - ``ddp_slice``
     - GDS after the timing ECO, SIGNOFF PASS (rebuilt)
     - +19.0
     - 0
     - +4.4
     - 0
     - 0
     - 3,328
     - r11_top_rework
   * - 11, build 2
     - 6351eef
     - ``ddp_top``
     - clock tree, on the partitions' clock-tree views
     - -30.8
     - -223
     - +10.0
     - -
     - -
     - -
     - r11_top_rework
   * - 11, build 3
     - 85800aa
     - ``ddp_top``
     - global route, on the partitions' clock-tree views
     - -13.6
     - -56
     - +10.0
     - 0
     - -
     - -
     - r11_top_rework
   * - 12, dev top
     - 6c8a2f0
     - ``ddp_top``
     - clock tree, on the partitions' clock-tree views
     - -0.4
     - -0.4
     - +9.8
     - -
     - -
     - -
     - r12_inputs_and_ci
   * - 12, dev top
     - 6c8a2f0
     - ``ddp_top``
     - global route, on the partitions' clock-tree views
     - -7.7
     - -13
     - +10.0
     - 0
     - -
     - -
     - r12_inputs_and_ci
   * - 12, dev top
     - 6c8a2f0
     - ``ddp_top``
     - GDS, extracted, on the partitions' clock-tree views
     - -64.7
     - -1,134
     - +2.5
     - 0
     - 0
     - -
     - r12_inputs_and_ci
   * - 12, dev top
     - fb6d59f
     - ``ddp_top``
     - timing ECO, routed again, extracted, on the partitions' clock-tree views
     - -129.4
     - -4,598
     - +2.6
     - 0
     - 0
     - -
     - r12_inputs_and_ci
   * - 13, A1
     - 6cf77b8
     - ``ddp_slice``
     - A1 ECO, routed, extracted, new paths only
     - -368.7
     - -
     - -
     - -
     - 0
     - 3,328
     - r13_a1_slice_eco
   * - 13, dev top
     - 8500231
     - ``ddp_top``
     - global route, on the partitions' clock-tree views
     - +2.4
     - 0
     - +10.1
     - 0
     - -
     - -
     - r13_top_wire_length
   * - 14
     - 4d9fb73
     - ``ddp_cmpl``
     - routed, finished, extracted
     - -57.2
     - -496.0
     - -28.5
     - 0
     - 0
     - -
     - r14_cmpl_route
   * - 14
     - 4d9fb73
     - ``ddp_cmpl``
     - first timing ECO, routed again, extracted
     - -20.8
     - -45.7
     - -5.2
     - 0
     - 0
     - -
     - r14_cmpl_route
   * - 14, dev top
     - 09b78f7
     - ``ddp_top``
     - routed, extracted, on the slice's final and ``u_cmpl``'s clock-tree views
     - -88.1
     - -595.5
     - -17.1
     - 0
     - 9
     - -
     - r14_cmpl_route
   * - 15
     - 27d623a
     - ``ddp_cmpl``
     - second timing ECO, routed again, extracted
     - -4.4
     - -5.4
     - 4.5
     - 0
     - 0
     - -
     - r15_clock_and_eco
   * - 15
     - 343231f
     - ``ddp_cmpl``
     - Vt swap of 16 cells, extracted
     - 8.1
     - 0.0
     - 4.5
     - 0
     - 0
     - -
     - r15_clock_and_eco
   * - 15
     - 06ce009
     - ``ddp_cmpl``
     - slew split of one net, routed, extracted; SIGNOFF PASS (setup +8.6, hold +4.6)
     - 8.1
     - 0.0
     - 4.5
     - 0
     - 0
     - 6754
     - r15_clock_and_eco
   * - 15, dev top
     - a567236
     - ``ddp_top``
     - global route, branch shifts added to the tree's estimate
     - -0.0
     - 0.0
     - 10.0
     - 0
     - -
     - -
     - r15_clock_and_eco
   * - 15, dev top
     - a567236
     - ``ddp_top``
     - routed, extracted (own probe, register endpoints only)
     - -120.0
     - -246.6
     - -
     - 0
     - 8
     - -
     - r15_clock_and_eco
   * - 16
     - d54a7c4
     - ``ddp_slice``
     - rebuilt from an empty build folder: timing ECO, GDS, SIGNOFF PASS (setup +19.0, hold +4.4)
     - 19.0
     - 0
     - 4.4
     - 0
     - 0
     - 3,278
     - r16_rebuild_and_reset
   * - 16
     - d54a7c4
     - ``ddp_cmpl``
     - rebuilt from an empty build folder through ``eco4``, SIGNOFF PASS (setup +8.6, hold +4.6)
     - 8.6
     - 0
     - 4.6
     - 0
     - 0
     - 6,754
     - r16_rebuild_and_reset
   * - 16, dev top
     - 345387a
     - ``ddp_top``
     - global route, reset copies
     - 1.0
     - 0.0
     - 9.5
     - 0
     - -
     - -
     - r16_rebuild_and_reset
   * - 16, dev top
     - 345387a
     - ``ddp_top``
     - routed, extracted (own probe, register endpoints only)
     - -34.1
     - -47.9
     - -
     - 0
     - 9
     - -
     - r16_rebuild_and_reset
   * - 16
     - 345387a
     - ``ddp_top``
     - global route, on both partitions' final views
     - 1.1
     - 0.0
     - 15.8
     - 0
     - -
     - -
     - r16_rebuild_and_reset
   * - 16
     - 345387a
     - ``ddp_top``
     - routed, extracted before the edge repair (own probe, register endpoints only)
     - -26.1
     - -110.6
     - -
     - 0
     - 8
     - -
     - r16_rebuild_and_reset
   * - 16
     - 4295832
     - ``ddp_top``
     - edge repair stage, finish, extracted (own probe, register endpoints only)
     - -25.8
     - -106.7
     - -
     - 0
     - 0
     - -
     - r16_rebuild_and_reset
   * - 17
     - d4ecd3b
     - ``ddp_slice``
     - rebuilt from an empty build folder (RTL as in run 16): timing ECO, GDS, SIGNOFF PASS (setup +19.0, hold +4.4)
     - 19.0
     - 0
     - 4.4
     - 0
     - 0
     - 3,278
     - r17_rate_and_reset_mends
   * - 17
     - c2a378e
     - ``ddp_cmpl``
     - new input FIFOs: base finish (flow report)
     - -43.2
     - -4,849.4
     - -0.5
     - 0
     - 0
     - -
     - r17_rate_and_reset_mends
   * - 17
     - c2a378e
     - ``ddp_cmpl``
     - first timing ECO pass (flow report)
     - -31.3
     - -168.0
     - 2.8
     - 0
     - 0
     - -
     - r17_rate_and_reset_mends
   * - 17
     - c2a378e
     - ``ddp_cmpl``
     - second ECO pass, then Vt swap (flow reports); slew split not finished, not signed off
     - 4.4
     - 0
     - 4.9
     - 0
     - 0
     - -
     - r17_rate_and_reset_mends
   * - 18
     - 103eeb2
     - ``ddp_cmpl``
     - slew split (``eco4``), GDS, SIGNOFF PASS (setup +13.4, hold +4.9)
     - 13.4
     - 0
     - 4.9
     - 0
     - 0
     - 7,025
     - r18_signoff_on_mended_rtl
   * - 18, first top
     - 103eeb2
     - ``ddp_top``
     - after the tree, branch shifts from run 16's routed means (flow report); stopped
     - -17.7
     - -
     - -64.2
     - -
     - -
     - -
     - r18_signoff_on_mended_rtl
   * - 18
     - 103eeb2
     - ``ddp_top``
     - after the tree, run 16's branch shifts (flow report)
     - -40.9
     - -171.3
     - -55.1
     - -
     - -
     - -
     - r18_signoff_on_mended_rtl
   * - 18
     - 103eeb2
     - ``ddp_top``
     - global route (flow report)
     - -0.3
     - -0.8
     - 10.0
     - 0
     - -
     - -
     - r18_signoff_on_mended_rtl
   * - 18
     - 103eeb2
     - ``ddp_top``
     - detailed route, stopped after three passes (not converging)
     - -
     - -
     - -
     - 0
     - 6,910
     - -
     - r18_signoff_on_mended_rtl
   * - 19
     - 0549d34
     - ``ddp_top``
     - global route (flow report)
     - 3.1
     - 0.0
     - 10.0
     - 0
     - -
     - -
     - r19_top_on_mended_rtl
   * - 19
     - adadb53
     - ``ddp_top``
     - finish from the route's own database, sign-off (not signed off)
     - -7.5
     - -12.2
     - -12.4
     - 0
     - 2
     - 3,222
     - r19_top_on_mended_rtl
   * - 19
     - 251771c
     - ``ddp_slice``
     - sign-off of run 17's database again (SIGNOFF PASS)
     - 19.0
     - 0.0
     - 4.4
     - 0
     - 0
     - 3,278
     - r19_top_on_mended_rtl
   * - 20
     - 83e5687
     - ``ddp_top``
     - ECO of run 19's top (variant ``fix``), sign-off (not signed off: slew open)
     - 6.0
     - 0.0
     - 4.9
     - -
     - 0
     - 3,250
     - r20_top_eco
   * - 21
     - d00e972
     - flat (run 20's top, run 19's slice, run 18's ``ddp_cmpl``)
     - flat timing, extracted, both modes (fails: hold at the fast corner, west-edge port skew)
     - 3.7
     - 0.0
     - -10.5
     - -
     - -
     - -
     - r21_flat_timing
