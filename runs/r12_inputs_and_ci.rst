Run 12: the top's input hold at its cause, and a faster bench build
====================================================================

Run 12 kept run 11's build folder. The slice's signed-off result stood, and
``u_cmpl`` went through detailed routing again from its kept clock tree. The
top was rebuilt from its floorplan on views of the partitions' clock-tree
databases (``4_cts``), with ``NUM_CORES`` 4, so its figures below are
estimates on those views.

CI
--

The CI run of run 11's last commit failed in the top's early check on the
synthesized netlist, which has no scan flops yet::

    FAIL  sdc          20 of 21 items passed, 97 s
            fail read/func: constraints/ddp_top/func.sdc:18: pin '*/SI' not found

The false path to the ``SI`` pins is now set only where scan flops exist, as
the scan-port multicycle paths already were. The early check of a fresh
clone passes (``make ci-top-early``, 273 s after the slice's placement).

The same CI run took 2,256 s. Each of its two bench builds spent about 27
minutes compiling one C++ file, ``Vbench_ddp_tb__0.cpp`` (14.5 MB), which
held a single coroutine of 212,863 lines: Verilator had inlined every task
of the testbench into its main ``initial`` block. The tests and their larger
steps now run as forked processes, each a coroutine of its own, and the
largest one has 15,573 lines. The order of events is unchanged, and all 11
runs print the same logs.

.. list-table::
   :header-rows: 1

   * - Bench build, make -j 4, this machine
     - Before
     - After
   * - Verilator conversion
     - 63 to 95 s
     - 30 to 47 s
   * - C++ compile
     - 1,636 s
     - 49 s
   * - Bench check in ``signoff run`` (lock, design, bench, coverage)
     - 1,938 s (CI machine)
     - 256 s (-j 4)
   * - Mutants check
     - 2,254 s (CI machine, -j 10)
     - 925 s (-j 4, beside two detailed routes)

A full ``.ci/run`` of commit 2a62e4d from a fresh clone, with an empty
HOME, then passed beside ``u_cmpl``'s detailed route on 8 threads::

    ci: function passed in 150 s, 626 s of processor time
    ci: mutants passed in 518 s, 3003 s of processor time
    ci: slice-place passed in 716 s, 1028 s of processor time
    ci: top-early passed in 277 s, 351 s of processor time
    ci: all jobs ended after 993 s
    9 passed, 0 failed

Coverage reads 99.85% of lines and 98.87% of branches. The CI run's 98.88%
came from the RTL before run 11's top change, and the old bench on the
current RTL hits the same coverage points.

Top inputs
----------

Run 11 put the descriptor misses down to the holding registers' gated
clusters. The paths show another cause. Each descriptor pin drives the
port's overflow register and, through the load multiplexer, the four
holding banks. The hold repair buffered the pin's net five deep for the
overflow register, ahead of the fork, so the holding banks paid for it too::

    dsc0_data[51] (in)                                        298.6   fast corner, hold
    hold11018/Y ... hold10402/Y (five BUFx2 and the port buffer) 395.3
    u_ingress0.u_overflow.data[51]$_DFF_P_/D                  395.7   slack 46.0
    clock at the input budget's reference register            296.2
    clock at u_ingress0.u_overflow                            335.0

The overflow register needs about 50 ps of hold delay at the fast corner,
because its clock and the reference register's clock take the full 5% OCV
with no common path credited between them, while the holding banks 50 um
further east need none. The tree stage now gives every port register on
an input net shared with logic its own delay on its own branch, counted
from its hold slack before the repair. The repair then finds those
registers met and leaves the trunk alone.

.. list-table::
   :header-rows: 1

   * - Top, slow corner, flow figures
     - Run 11, build 3
     - Run 12
   * - Worst setup after the tree (ps)
     - -41.3
     - -0.4
   * - Total negative setup after the tree (ps)
     - -306
     - -0.4
   * - Worst setup at global route (ps)
     - -13.6
     - -7.7
   * - Total negative setup at global route (ps)
     - -56
     - -13.0
   * - Worst hold at global route (ps)
     - +10.0
     - +10.0
   * - Delay cells from the tree stage (port branches, hold repair)
     - 0, 2,421
     - 862, 2,039

The new branches take 862 buffers on 172 inputs, and the hold repair
inserts 382 fewer than before, so the tree stage adds 480 cells more than
in run 11.

A1 mapping
----------

The slice's A1 mapping had stopped with ``ABC failed with status B``, a
segmentation fault of ``yosys-abc``. Yosys passes each Liberty file to ABC
on its own, and after the ``-dont_use`` filter the INVBUF and AO files kept
fewer than three cell classes, which ABC drops without an error. What was
left held no inverter or buffer, and ABC's ``&nf`` mapper crashed on it. The
mapping now reads one Liberty file of the spare types that the ECO writes at
run time. It maps the trim to 577 spare gates (249 NAND2xp5, 182 NOR2xp33,
103 INVx1, 34 AO22x1, 9 XOR2xp5 and one SDFHx1) against 91 free of each type
on the routed slice, so the trim still does not fit.

Most of those gates rebuild logic behind ``in_order``, ``overlap`` and
``full``, whose terms change together. The planner (commit 91a9455) now
rewires A0 nets: a new term replaces an A0 net on all loads of its buffer
tree at once, a load can be held low from a spare tie, and each move is
checked on a second stimulus that it was not found on. Each plan is proved
equivalent to the patched RTL between the registers by a miter of the two
gate models (Yosys ``miter -equiv``, ABC ``iprove``, about 4,650 inputs
and 4,695 compared outputs); an undecided proof counts as a failure.

.. list-table::
   :header-rows: 1

   * - Plan
     - NAND2xp5
     - NOR2xp33
     - INVx1
     - AO22x1
     - XOR2xp5
     - SDFHx1
     - Proof
   * - Cones rebuilt (7e4e43b)
     - 249
     - 182
     - 103
     - 34
     - 9
     - 1
     - not run
   * - Rewired, proved
     - 98
     - 157
     - 59
     - 321
     - 36
     - 1
     - equivalent (88 s)
   * - Rewired, best unproved
     - 73
     - 6
     - 1
     - 89
     - 9
     - 1
     - failed at ``entry0_list[15]``

Each type has 91 free spares. In the proved plan, 579 of its 748 generic
gates rebuild ``s5_code``, because that search never held ``below`` low in
the overlap logic. The plans that did fit every type failed the second
stimulus or the proof. The plan has not been bound to spares, routed or
timed, and the planner still ends with status 0 when a plan does not fit,
leaving the stop to the layout step's spare check.

M6 bends
--------

Run 10b's sign-off found 22 M6 bends at y 422.65 um, by the north pins. The
routed dev top of run 12 has one non-rectangular M6 polygon in its GDS: the
top's last M6 stripe (y 422.649 to 422.937 um) with 17 notches 24 nm deep
along its lower edge. The stripe straddles the core's north edge (the last
row ends at 422.82 um), where the M5 stripes end at 422.867 um. Each M5 to
M6 via array there is centred 47 nm below the stripe's centre, to stay on
the M5 stripe, and its M6 enclosure (242 nm tall in the GDS) reaches below
the stripe::

    VIA_VIA56_3_2_66_58  174.128 422.625 174.232 422.867
    stripe               1.320   422.649 176.168 422.937

The M6 stripes now start 1.0 um into the core instead of 0.513 um, so that
the last pair ends at 413.008 um, well inside the core, and every M5 to M6
via is centred on its stripe (0 of 882 off centre in the new floorplan,
against 17 of 899 in the routed dev top). The sign-off DRC of the dev top
could not run, because ``u_cmpl`` had no GDS of this run::

    ERROR drc          0 of 1 items passed, 45 s
            error run: macro ddp_cmpl: there is no file build/ddp_cmpl/6_final.gds

The dev top passes the sign-off placement check (every cell within 30 um of
a tap) and the grid check (every supply pin on its net), both of which run
10b failed.

Routed dev top
--------------

The dev top routed with no router violation in 1 h 40 min on 4 threads.
Its setup with extracted parasitics is far from the global route's
figure (flow constraints, slow corner):

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - Total negative setup (ps)
     - Worst hold (ps)
   * - After the tree
     - -0.4
     - -0.4
     - +9.8
   * - Global route
     - -7.7
     - -13
     - +10.0
   * - Routed, extracted
     - -64.7
     - -1,134
     - +2.5
   * - Timing ECO, routed again, extracted
     - -129.4
     - -4,598
     - +2.6

The misses run between the north band and the hub: the reset into
``u_ctx_port``, and ``u_ctx_port`` into ``u_ctx_hub`` and its clock gates.
Each crosses a repeater-to-repeater net of about 210 um that the router put
on M2 and M3 in the 4.75 um strip west of ``u_slice0`` or the channel
beside it::

    net12778  M3 (4.149, 213.525) to (4.149, 385.785), M2 42 um
    wire12779/Y (BUFx16f_ASAP7_75t_R)  46.3 fF    31.9   926.2
    wire12778/Y (BUFx16f_ASAP7_75t_SL)            290.0  1216.2

The placement estimate gives that hop 173.8 ps (39.4 fF), and the flow's
repairs all work on estimates, so none of them buffers it. The extracted
net has 6.8 kOhm and 43.9 fF.

The partitions' timing ECO (``eco.tcl``) was then run on the routed dev top
through a new target, ``make -C flow/ddp_top eco``, with the top's routing
layers (``eco_route.tcl``). It fixed 121 slew misses with 110 buffers and
read +20.6 ps after its repair, but the new buffers stood at one end of
the long nets, the rerouted nets came back on M2 and M3, and the extracted
result was worse: ``u_ctx_port.word_valid_q`` to ``u_ctx_hub.answer``
misses by 129.4 ps, 347.2 ps of it on one 47.1 fF net. The target stays
out of ``make layout``. The next step is to keep such hops off M2 and M3
or to bound the unbuffered length of the top's nets in its repairs, and to
judge the result on extracted parasitics before the full route.

``u_cmpl``'s detailed route was at 92 violations after its fifth iteration
when this record was written (about 4 h 25 min of routing on 8 threads,
beside the dev top's runs). Its finish, its two ECO passes and its
sign-off were not run in run 12.
