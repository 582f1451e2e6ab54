Run 13: the top's long wires bounded, and the A1 trim mapped onto spares
========================================================================

Run 13 kept run 12's build folder. ``u_cmpl`` went through detailed routing
again from its kept clock tree (8 threads), since the stop of run 12 had
ended its route before the stage was written. The top was rebuilt from its
placement on the same views of the partitions' clock-tree databases as in
run 12 (``NUM_CORES`` 4), so its figures are estimates on those views.

Long wires of the top
---------------------

Run 12's routed dev top lost 57 ps between global route and extraction on
repeater-to-repeater nets of about 210 um, which the router had put on M2
and M3 along the partitions. On the routed database the repairs' estimate
and the extraction differ most on such nets. The load pin of ``net12808``
(M3, 214 um) reads::

    estimate   _06467_/A  slew 331.4 ps   wire 38.7 fF
    extracted  _06467_/A  slew 576.4 ps   wire 45.8 fF

The flow's ``repair_design`` chooses its longest unbuffered wire from the
platform's wire RC, and on the top that left 1,331 nets over 100 um and 101
over 200 um in the routed dev top. Every repair of the top now buffers to
at most 100 um (``wire_length.tcl``, sourced by the hooks of placement,
global route and the ECO), and global routing is resistance-aware. After
the tree 348 nets are still over 100 um and 2 over 200 um. The longer ones
cross a partition, over which no buffer can stand, so their buffers sit at
the partition's two edges (for example ``net10188``, 175 um from y 210.9 um
to y 385.3 um beside ``u_slice1``).

The first dev top of this run lost its scan chains. ``PRE_RESIZE_TCL``,
which the top had set to the new hook, is also the hook that stitches the
chains, so 2,709 scan flops took ``SI`` from their ``D`` net. The hold repair
then put five buffers ahead of the fork of each descriptor input to the
holding banks, since the unstitched overflow register's ``SI`` sat on it, and
setup after the tree read -84.7 ps at ``dsc0_data[49]``. The top's resize
hook now sources both scripts (``resize.tcl``), and the top's placement
check stops when a scan flop is not stitched. It fails on that database and
passes on run 12's routed dev top::

    Error: 2709 scan flops are not stitched into a chain
    Scan flops: 2709 stitched into chains

.. list-table::
   :header-rows: 1

   * - Dev top, slow corner, flow constraints
     - Run 12
     - Run 13
   * - Setup after the tree
     - -0.4 ps
     - -15.5 ps (1 endpoint, ``dsc1_data[86]`` to ``u_ingress1.ready``)
   * - Setup at global route, after repair
     - -7.7 ps
     - +2.4 ps
   * - Hold at global route, fast corner
     - +10.0 ps
     - +10.1 ps
   * - Nets over 100 um (200 um)
     - 1,331 (101), routed
     - 348 (2), after the tree

The dev top's detailed route started from the global route above. Its
passes went from 5,985 violations to 1,195, 962, 79, 45, 22, 9 and then 7,
where it stayed through several passes on the stubborn tiles. It had not
ended after about 3 h on 4 threads when this record was written, so the
routed dev top has no extracted figure in this run. Whether the bound
closes the gap between the estimate and the extraction is not yet known.

Completion partition
--------------------

``u_cmpl`` ran its detailed route again on 8 threads for the whole run. Its
passes repeat run 12's exactly (22,919, 6,120, 5,082, 681 and 180
violations), and its first three passes took 4 h 55 min, 9 h 13 min and
about 8 h of processor time. The route had not ended when this record was
written, so the stage was again not written, and the partition's finish,
its two ECO passes, the top on final views, flat timing and the sign-off
of the top were not run.

Not run
-------

- The sign-off of any level, the own scripts and flat timing.
- CI. No file that CI reads changed except the top's flow settings, which
  its synthesis job does not use.
