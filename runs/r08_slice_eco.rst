Slice timing ECO: routing the changed database
==============================================

Run 8 took the timing ECO stage (``flow/common/eco.tcl``, commit 9dca996) to GDS on a
copy of run 6's routed slice, with ``NUM_CORES`` 4. The checkout's slice
settings have moved on since run 6, so the stamps of the earlier stages no
longer match and ``make ddp_slice-eco`` would have rebuilt the level. The
stage's ORFS steps were therefore called as the eco rule calls them, with
``FLOW_VARIANT=eco``: the stage script, then ``do-6_report`` and ``do-gds``.
The edits were the same as in run 6 (17 cells added, 14 resized, none
removed).

Cause
-----

In run 6 the stage's detailed route stopped in its second iteration::

    [ERROR DRT-1231] Pin entry1_list\[13\]$_DFF_P_/SE does not have access point

Routed again after that cell's nets lost their wires, it ended with 29
violations that no later iteration cleared. In this run every route stood at
29 violations after its first iteration, whether it started from the 77
nets of run 6 or from 34 nets (with a swap to another threshold voltage no
longer counted as a change). Every first route that reached its second
iteration stopped with DRT-1231 on the same pin, whose net the ECO had not
touched. In one session, routes after dropping that cell's nets, then 1,359
nets around the markers, and then every signal net, all ended with 29. The
last reported the same markers at the same coordinates as run 6.

Most markers lie at pins of cells that the ECO left alone, between a net
that was routed again and one that kept its wires, for example::

    violation type: Lef58SpacingEndOfLine
        srcs: net:net2615 net:entry0_list\[160\]
        bbox = (48.3170, 78.1740) - (48.3430, 78.1920) on Layer M2

These are pins B2 and B1 of ``_26196_`` (``AO221x1``). The base route reached
B2 through a via at y = 78.219 um. Routed again, ``net2615`` took an access
point at y = 78.183 um, 54 nm from the kept via of ``entry0_list[160]`` on
B1. The router chose access points for the changed nets that do not fit the
access points that the kept wires use, and it does not move kept wires. A
second ``detailed_route`` in the same session repeated the first one's
result, so dropping more wires and routing again could not help.

Fix
---

The stage now drops the wires of every signal net after the incremental
global route, keeps the global routes and the clock wires, and runs
``detailed_route`` once. All pins then take access points from one pass.
The stage fails with FLW-0933 if the router stops, with FLW-0932 if any
violation is left, and with FLW-0931 if a net stays unrouted. The record of
each net's pins, which chose the nets to route again, was removed. The eco
rule in ``flow/Makefile`` is unchanged.

The single route converged as the base route had::

    [INFO DRT-0199]   Number of violations = 6155.
    [INFO DRT-0199]   Number of violations = 668.
    [INFO DRT-0199]   Number of violations = 426.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Results
-------

The slack and routing figures are the sign-off command's, run on the ECO
variant with the groups timing, routing and drc. The base column is run 6's
sign-off. After the stage, ``do-6_report`` and ``do-gds`` took 1.7 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 6)
     - ECO stage, run 6
     - ECO stage, run 8
   * - Signal nets routed again
     - -
     - 77, then the stopped cell's nets
     - 19,800 (36 clock nets kept)
   * - Router violations
     - 0
     - 29 (stopped once by DRT-1231)
     - 0
   * - Stage time
     - -
     - 17.9 min, failed
     - 24.4 min (21.1 in detailed route)
   * - Setup slack, SS
     - -22.8 ps (6 endpoints)
     - -
     - +5.0 ps
   * - Hold slack, FF
     - -4.0 ps (1 endpoint)
     - -
     - +1.5 ps
   * - Slew over 320 ps (SS, TT, FF)
     - 1, 0, 0 pins
     - -
     - 20, 33, 53 pins
   * - Clock latency, skew
     - 252.8 ps, 49.5 ps
     - -
     - 264.9 ps, 50.8 ps
   * - Wire length, vias
     - 168,167 um, 220,552
     - -
     - 167,624 um, 213,887
   * - Routing check, DRC deck
     - pass, pass
     - -
     - pass, pass

The ECO closes setup and hold in both modes at every corner. It opens slew
on the 109-pin scan-enable net ``net2956``, whose new route has the same
total resistance and capacitance but another shape. Its driver
``place2957`` now switches in 31 ps at TT (69 ps in the base), while
``s3_interval[15]$_DFF_P_/SE`` sees 326 ps against 193 ps, and 343 ps at FF. The rebuilt partitions drive scan enable
through leaves of at most 24 pins, so no net of that size remains there.

Not checked
-----------

- ``make ddp_slice-eco`` itself, because its stamps would have rebuilt the
  level.
- The completion partition's ECO. The stage has nothing specific to the
  slice, but a full detailed route of ``ddp_cmpl`` takes longer.
- The sign-off groups other than timing, routing and drc, among them LVS,
  equivalence and the frozen check.
- Antennas, since the kit's LEFs carry no antenna rules.
- Whether the slew on the scan-enable nets stays within its limit in an
  ECO of the rebuilt partitions.
