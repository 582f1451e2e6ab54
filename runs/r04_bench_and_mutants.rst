Testbench, coverage and mutants
===============================

The self-checking testbench and its reference model were written from the
interface specification and run through the sign-off command's function
checks (``signoff run signoff/ddp_top.toml --only design,bench,coverage,mutants``).
All ten runs pass and print ``FIGURE port_mpps 600.2`` and
``FIGURE latency_cycles 14``. Coverage reached 99.85% of the RTL's lines and
98.6% of its branches.

The first mutant draw left too many survivors::

    FAIL  mutants      0 of 2 items passed, 471 s
            fail all: 70 % (at least 85), 21 of 30 caught
            fail control: 55 % (at least 70), 11 of 20 caught

The survivors pointed at behaviour that no run reached. Among the later
ones were the completion queue's quarter sweep and its pending table write, two slices reporting one exception code in the
same cycle, the APB bridge's ready through ``presetn`` with ``psel`` held, and
the older forwarding entry's error bit. Each got a case in an existing run,
and the cases for a STATUS set against a W1C write, a counter clear against
events, a lost first exception word and one flow on both ports were added at
the same time.

.. list-table::
   :header-rows: 1

   * - Figure
     - First draw
     - Commit 7eb4ea9
   * - Mutants caught, all modules (bar 85%)
     - 21 of 30
     - 29 of 30
   * - Mutants caught, control logic (bar 70%)
     - 11 of 20
     - 19 of 20
   * - Simulation time of the ten runs
     - 6.8 s
     - 8.9 s

Two mutants survive. One forces ``u_ingress1``'s overflow register to look as
if it waited for slice 2, which only changes which port goes first for that
slice. The other holds a carry of ``EXC_COUNT5`` above 2^18 events, which no
run of a few tens of thousands of cycles reaches. Gate-level runs and the
scan modes were not simulated, since no routed netlist exists yet.
