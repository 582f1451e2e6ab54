Run 15: the top's routed clock shift and u_cmpl's second ECO pass
=================================================================

Run 15 kept run 14's build folder. ``u_cmpl``'s second timing ECO pass was
made to run (8 threads), and a dev top was built again from its clock tree
on the slice's signed-off final database and ``u_cmpl``'s clock-tree
database, as in run 14 (``NUM_CORES`` 4).

u_cmpl's second ECO pass
------------------------

Run 14's second pass stopped in its setup repair with RSZ-0074 ("found
route to 1 pins, expected 4") at net ``_21631_``, driven by ``_37806_/Y``.
The pass opens the global router on the first pass's routed database. Four
trials, each stopping about three minutes in, located the cause:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - setup repair without rebuffering
     - stopped at the same net after 74 moves
   * - also without pin swaps
     - stopped at the same net after 10 moves
   * - saved guides of every net cleared, then ``global_route``
     - the router routed nothing and reported nothing; stopped at the same
       net
   * - every signal net's wires and guides taken out, then ``global_route``
     - the router routed in full and the repair ran, but it then estimated
       every net from placement and read +17.7 ps where the extracted
       slack is -20.8 ps; stopped by hand
   * - only ``_21631_``'s wires taken out before the router opens
     - the repair ran to its end

So on a routed database the router builds its routes from the detailed
wires, and this one net's wires give a route that the repair cannot walk.
Its saved guides cover every pin. The driver's pin centre lies at y 33,075
database units, just above a global-route cell boundary at 33,060, and the
message names the cell below it, which is the likely cause. The second pass
now has a script of its own (``flow/common/eco2.tcl``, commit 27d623a): it
sources the first pass's script and takes the wires of the nets listed in
``ECO_UNREAD_NETS`` out before the router opens (``u_cmpl``: ``_21631_``),
and where the repair stops at another net it names that net for the list.
The first pass's script is unchanged, so the slice's stages and
``u_cmpl``'s first pass kept their stamps. The result below was made with
the script as it stood before that commit, which took the same net's wires
out from a command-line setting and otherwise matched it.

The second pass added 10 cells, resized 133 and routed every signal net
again (34,680) to 0 violations in 87.6 min; the flow's final report read
-4.4 ps setup (TNS -5.4 ps) at the slow corner, hold +16.8 ps slow and
+4.5 ps fast.

The last misses: a Vt swap and a slew split
-------------------------------------------

A third pass that routes every net again (90 min) and a sign-off after it
did not fit the session, so the last few picoseconds were taken without
moving any cell. ``flow/common/eco_vt.tcl`` (variant ``eco3``, commit
343231f) swaps the cells on the paths within 8 ps of a miss to their SLVT
flavour, which has the same size, pins and wires; the clock network (2,631
buffers, inverters and gates traced from the clock ports), the registers
and the clock gates are left alone. A first try took the cells from the
timer's path list alone, which holds the clock pins too, since the clocks
are propagated: among its 64 cells it swapped buffers of the main tree
(``clkbuf_*_clk_regs``, ``delaybuf_*_clk``) and made setup worse (-16.8 ps),
and was discarded. With the clock network traced, 16 cells moved to SLVT
(11.10% of the cells are SLVT, limit 25%), and the flow's final report
read +8.1 ps setup, hold +16.8 ps slow and +4.5 ps fast.

One net was still over the slew limit: ``net3687``, one ``BUFx24`` for 71
loads of the slice-3 flow table's select, 342 ps at the fast corner and
323 ps at the typical one (limit 320 ps), which the timing passes' repair
had left. ``flow/common/eco_slew.tcl`` (variant ``eco4``, commit 06ce009)
hands the farther half of such a net's loads to a ``BUFx12f`` at their
centre and routes only the two nets again beside the other wires: 0
violations, 27 min. ``eco3`` and ``eco4`` were run by their recipes on the
kept ``eco2`` result, since the committed ``eco2`` script, which differs
from the run one only in how the net is named, changes that stage's stamp:
the next ``make`` runs ``eco2`` to ``eco4`` again.

Sign-off of u_cmpl
------------------

``signoff run signoff/ddp_cmpl.toml -j 10 --record`` on the ``eco4``
result, 24 minutes::

    SIGNOFF PASS ddp_cmpl: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 10
   * - setup, slow corner
     - +8.6 ps
     - +10.7 ps
   * - hold, fast corner
     - +4.6 ps
     - +4.7 ps
   * - port registers from their mean
     - 25.1 ps
     - 23.5 ps
   * - clock slew
     - 45.5 ps
     - 57.6 ps
   * - IR drop
     - 0.39%
     - 0.39%
   * - placed cells, routed utilization
     - 37,778, 56.5%
     - -
   * - mutants, control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The run before the slew split, on the ``eco3`` result, passed every check
but the electrical one (14 pins of ``net3687`` over the slew limit at the
fast corner, 8 at the typical one). Its Vt swap had also moved that net's
driver to SLVT; after run 14's first pass, with the LVT driver, the same
pins read up to 334.5 ps. The Vt swap does not check slew, which is a
weakness of the script, and the slew split after it carries the net.

The top's clock tree against its routed extraction
--------------------------------------------------

Run 14's dev top missed setup by 88.1 ps routed and extracted, and its worst
paths were read again here. The two worst classes ran into the hub's
registers: from ``u_core_reset_sync.sync_stage2`` at the west end of the
strip to ``u_ctx_port.word_index_q`` (-88.1 ps) and from
``u_ctx_port.word_valid_q`` in the north band to ``u_ctx_hub`` (-44.5 ps,
17 endpoints with its clock gates). Their launch clocks arrived 110 ps and
158 ps after their capture clocks. The own clock report, after the tree
(placement estimate) and on the final layout (extracted), gave for the mean
of the functional flops of each branch (slow corner)::

    branch        after the tree   routed   shift
    hub_flops          493.8        430.7   -63.1
    strip_flops        508.2        464.3   -43.9
    band_flops         504.2        500.4    -3.8
    hub_gates          504.0        466.9   -37.1   (report means)
    strip_gates        514.1        481.2   -32.9
    band_gates         499.2        499.9    +0.7
    u_slice2/3         517.7/502.2  488.5/472.3   -29.2/-29.9

The fast corner shifted by nearly the same amounts (hub_flops -62.4 ps), so
the shift lies in the wires rather than the cells, and it is largest where a
branch's delay is long wires (the hub's and the strip's trees span up to
214 um) and least where it is delay buffers (the band). Two estimates were
tried on the same databases and predicted neither the size nor the order:
the global-route estimate (hub 515.3, band 519.6, strip 521.7) and wire
values fitted to the extracted clock nets (0.137 fF and 22 ohm per um
against the platform's 0.172 fF and 19 ohm for M5; hub 464.6, band 481.8,
strip 487.2). The cause of the shift was not found.

The top's balancing now adds each branch's measured shift to its estimate
at both corners, for the branches and for the groups inside them
(``TOP_CLOCK_OFFSETS``, commit a567236). A dev top of that commit was built
again from its placement on the same views: the tree's target fell from
501.9 ps to 438.9 ps, it met setup after the tree (0.0 ps, hold +11.9 ps)
with 867 hold buffers against 2,010, and at global route (-0.0 ps, hold
+10.0 ps, no overflow). Routed (8 violations after 64 iterations, at the
same spots as run 14: the east edge of ``u_slice0`` at x 87.534 um and the
west edge of ``u_slice1`` at x 97.536 um, y 291 to 304 um) and extracted,
read with the functional sign-off constraints at the slow corner by a
probe of its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - register-to-register endpoints that fail
     - 27 (TNS -595.7 ps)
     - 4 (TNS -246.6 ps)
   * - worst, into ``u_ctx_port.word_index_q``
     - -88.1 ps
     - -120.0 ps
   * - worst into ``u_ctx_hub``
     - -44.5 ps
     - -16.3 ps
   * - routed hub_flops, band_flops, strip_flops (mean)
     - 430.7, 500.4, 464.3 ps
     - 429.7, 423.2, 468.3 ps

The band now lies within 7 ps of the hub (70 ps before), but the strip's
flops still arrive 39 ps after the hub's, and the band shifted by 15 ps
more than in run 14, since its branch took fewer delay buffers: the shift
of a branch is not a constant of the floorplan, and a correction measured on
one run does not carry exactly to the next. The port endpoints were not
judged by this probe, whose constraints take the raw arrivals rather than
sign-off's port budgets. The reset path was placed as in run 14: its data
part takes 688 ps (the AND gate ``_09891_`` stands in the north band while
both ends lie south of ``u_slice0``) and it launches 142 ps after its
capture (with the 5% derates), so it needs its own fix in the placement or
the reset's distribution, not in the tree. No sign-off run was made on this
top.

A1 slice database and its layout XOR
------------------------------------

``make a1-slice-eco`` was run again on the signed-off A0 slice (2 threads,
53 min), since run 13's database had been removed: A1 ECO PASS, 0 router
violations, 75 untouched nets routed again. ``scripts/layout_xor.py`` on
the A0 and A1 slice GDS: 11 of 34 layers differ, all at M1 and above (M5
35.9 um2, M6 3.4 um2, V5 0.06 um2 among them), "LAYOUT XOR PASS". Its
timing, the A1 sign-off and the top's A1 ECO were not run.
