Release 1.1 sign-off of the three levels
========================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 3717351, with an empty ``build/``.
It synthesized the frozen RTL, ran the base flow to GDS, built the ECO revision and the speed grade on the base's routed database, and started the sign-offs of the base and the ECO revision side by side on 6 threads each, beside the project's checks and the views of all three levels.
Synthesis, the flow, the ECO and the grade took 18 minutes.

The ECO revision's sign-off was killed by the kernel for memory 12 minutes in, while both sign-offs were in their largest steps (each sign-off holds about 10 GB, and its largest step took 13.6 GB in the grade's first run).
An earlier clean run of commit 31add1e, with other runs beside it on the machine, had lost the same sign-off in the same way and was stopped.
``make`` therefore did not start the grade's sign-off, and the run ended with exit 2 after the base's sign-off, every project check and view, and the view comparison of the base.
In the same checkout the two missing sign-offs were then run one at a time, with ``--record``:

.. code-block:: text

   make signoff-eco SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10      42 minutes, peak 13.5 GB
   make signoff-grade SIGNOFF_FLAGS=--record SIGNOFF_THREADS=11    40 minutes, peak 13.9 GB
   make check-views-eco check-views-grade

Commit cc0ba5e then set ``make signoff`` to run one sign-off at a time on 12 threads.

Layouts
-------

All three layouts were the same, byte for byte, as those of the earlier runs, so the records of those runs apply to them:

==============  ====================================  ==============================================
Level           Final DEF SHA-256                     Same as
==============  ====================================  ==============================================
``rde``         04713fb46f85c9c6...                   release 1.0 (``12_release.rst``)
``rde_eco``     2c01dedb13300c85...                   release 1.0 (``12_release.rst``)
``rde_1ghz``    4a33935b9e1a3aa6...                   the grade's closure run (``14_grade_closure.rst``)
==============  ====================================  ==============================================

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN rde (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rde_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rde_1ghz (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The only open item of each level is the mutant score, 25 of 30 against 26, with the same five survivors at every level, which ``signoff/pending`` lists with its cause (``07_mutants.rst``).
The ``tool:`` entry that keeps ``rde_action_merge`` out of the draw was tried again before the release: the mutant check alone, from a copy of ``signoff/rde.toml`` without the entry, failed with no mutant on (``run test=workload,seed=1 of rde_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: 2387 errors``, a wrong action byte at header byte 34), so the entry stays.
The record check wrote ``runs/signoff.csv``: the rows of the base and the ECO revision were unchanged, and the grade's rows are new.

Project checks and views
------------------------

.. code-block:: text

   base      scan: 32 passed, 0 failed    xprop: 7 passed, 0 failed    targets: 12 passed, 0 failed
   ECO       scan: 32 passed, 0 failed    xprop: 7 passed, 0 failed    targets: 12 passed, 0 failed
   grade     scan: 32 passed, 0 failed    xprop: 7 passed, 0 failed    targets: 13 passed, 0 failed
   views_ports: every arc within 2 ps                                    (each level)
   PASS     outline: 298.944 x 186.84 um, base 298.944 x 186.84 um       (grade's LEF against the base's)
   PASS     pins: 1246 pins, 1246 in the base, 0 missing [], 0 added [], 0 with other shapes or direction []
   views_signoff: every slack within 1 ps of sign-off                   (each level, against its own sign-off)

The grade's thirteenth target holds every pin and the die to the base's final DEF.

Main figures
------------

=================================  ====================  ====================  ====================  =====================
Figure                             Base (``rde``)        ECO (``rde_eco``)     Grade (``rde_1ghz``)  Limit
=================================  ====================  ====================  ====================  =====================
clock                              1.176 ns              1.176 ns              1.000 ns
setup slack, func, SS              +98.1 ps              +84.5 ps              +19.7 ps              0
setup slack, shift, SS             +915.8 ps             +915.8 ps             +739.8 ps             0
hold slack, func and shift, FF     +12.2 ps              +12.2 ps              +12.2 ps              0
port registers from the mean       12.8 ps               10.7 ps               12.8 ps               58.8 / 50 ps
clock skew, clk                    26.3 ps               26.0 ps               26.3 ps
clock-pin slew, TT                 37.9 ps               37.9 ps               37.9 ps               60 ps
static IR drop, VDD / VSS          1.71% / 1.66%         1.71% / 1.66%         2.00% / 1.94%         3%
power on the workload              108.0 mW              108.0 mW              125.5 mW
  of it the macros                 91.7 mW               91.7 mW               107.4 mW
placed standard cells              55,389                55,393                55,389
RVT / LVT / SLVT                   53,963 / 1,419 / 7    53,948 / 1,438 / 7    53,699 / 1,652 / 38   SLVT 32%
cells changed against the base     \-                    569 (1.03%)           292 resized           ECO 4%
frozen: ports, tree, logic,        \-                    0 changes             0 changes             0
outline, pin order
DRC markers beyond stock rules     0                     0                     0                     0
lines / branches covered           98.4% / 97.1%         98.4% / 97.1%         98.4% / 97.1%         90%
mutants, all / control             25 of 30 / 16 of 20   25 of 30 / 16 of 20   25 of 30 / 16 of 20   26 / 14
=================================  ====================  ====================  ====================  =====================

The grade's power and IR drop take the SRAM powers of its locked limits, scaled to 1 GHz, and every path that touches a macro is on a typical-only view, so these figures are estimates.

Worst paths
-----------

The worst paths of the base and the ECO revision are those of ``12_release.rst``, and those of the grade those of ``14_grade_closure.rst``: the run's reports (``timing/MODE/CORNER``) gave the same paths and slacks.
The grade's worst setup path, at +19.7 ps, is the allocator's find-first from ``u_context_alloc.free[32]`` into ``u_context_store.park_context[0]``, and its worst hold ends are the SRAM write inputs at +12.2 ps, as in the base.
