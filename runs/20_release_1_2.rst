Release 1.2 sign-off of the four levels
=======================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit f4d8ca3, with an empty ``build/``, started at 14:18 and run to its end without a stop (210 minutes, ``make`` exit 0).
It synthesized the frozen RTL, ran the base flow to GDS, built the ECO revision and the speed grade on the base's routed database and the compact derivative from the synthesized netlist (21 minutes for all four), then signed the four levels off one at a time on 12 threads (base, ECO revision, speed grade, compact derivative), with the project's checks and the views of all four levels beside them, and compared the views with the sign-offs at the end.
The local CI run (``.ci/run`` with an empty ``HOME``) passed on commit 0aa1899, whose flow is that of f4d8ca3, in 26 minutes beside other runs, and on commit aafdb2f, after the release records, in 29 minutes alone; the compact derivative's early sign-off on its placed DEF takes 8 of them.

Layouts
-------

==============  ====================================  ==============================================
Level           Final DEF SHA-256                     Same as
==============  ====================================  ==============================================
``rde``         04713fb46f85c9c6...                   releases 1.0 and 1.1
``rde_eco``     2c01dedb13300c85...                   releases 1.0 and 1.1
``rde_1ghz``    4a33935b9e1a3aa6...                   release 1.1
``rde_compact`` d71a9621...                           the layout of ``18_compact_closure.rst``
==============  ====================================  ==============================================

The flow takes the derivative's settings from ``flow/levels/rde_compact.tcl`` through ``LEVEL_SETTINGS``, and the base's values stayed as they were: a clean clone of commit c6b8fa7, after the macro rows, the outline rounding and the edge obstructions had moved into the settings, gave the same three DEFs with ``make final eco grade``, and the base's pins were compared pin by pin at the pin stage after the south pin order was added.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN rde (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rde_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rde_1ghz (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rde_compact (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The only open item of each level is the mutant score, 25 of 30 against 26, with the same five survivors at every level, which ``signoff/pending`` lists with its cause (``07_mutants.rst``).
The ``tool:`` entry that keeps ``rde_action_merge`` out of the draw was tried again in this release's work: the mutant check alone, from a copy of ``signoff/rde.toml`` without the entry, failed with no mutant on (``BENCH FAIL: 2387 errors``, a wrong action byte at header byte 34), so the entry stays.
The record check wrote ``runs/signoff.csv``: the rows of the base, the ECO revision and the speed grade were unchanged, and the compact derivative's rows are new.

Project checks and views
------------------------

.. code-block:: text

   base      scan: 32 passed, 0 failed    xprop: 7 passed, 0 failed    targets: 12 passed, 0 failed
   ECO       scan: 32 passed, 0 failed    xprop: 7 passed, 0 failed    targets: 12 passed, 0 failed
   grade     scan: 32 passed, 0 failed    xprop: 7 passed, 0 failed    targets: 13 passed, 0 failed
   compact   scan: 32 passed, 0 failed    xprop: 7 passed, 0 failed    targets: 22 passed, 0 failed
   views_ports: every arc within 2 ps                                    (each level)
   PASS     outline: 298.944 x 186.84 um, base 298.944 x 186.84 um       (grade's LEF against the base's)
   PASS     pins: 1246 pins, 1246 in the base, 0 missing [], 0 added [], 0 with other shapes or direction []
   PASS     pin names and directions: 1246 pins, 1246 in the base, 0 missing [], 0 added [], 0 with another direction or use []
   PASS     pin order along the edges: base west 546, east 546, south 152, 0 edges differ []   (compact's LEF)
   views_signoff: every slack within 1 ps of sign-off                   (each level, against its own sign-off)

The derivative's targets check holds the outline, the rows rounded down, the edge strips, both macro rows, the keep-outs, every pin's edge, span and layer, the south pins in the macro row's gaps, and the pin names, order and layers of every edge against the base's final DEF.

Main figures
------------

=================================  ==================  ==================  ==================  ==================  =================
Figure                             Base (``rde``)      ECO (``rde_eco``)   Grade               Compact             Limit
=================================  ==================  ==================  ==================  ==================  =================
clock                              1.176 ns            1.176 ns            1.000 ns            1.176 ns
die area                           55,855 um2          55,855 um2          55,855 um2          44,548 um2          compact 44,730
setup slack, func, SS              +98.1 ps            +84.5 ps            +19.7 ps            +106.8 ps           0
setup slack, shift, SS             +915.8 ps           +915.8 ps           +739.8 ps           +942.7 ps           0
hold slack, func and shift, FF     +12.2 ps            +12.2 ps            +12.2 ps            +8.9 ps             0 (+10 kept)
port registers from the mean       12.8 ps             10.7 ps             12.8 ps             14.5 ps             58.8 / 50 ps
clock skew, clk                    26.3 ps             26.0 ps             26.3 ps             38.7 ps
clock-pin slew, TT                 37.9 ps             37.9 ps             37.9 ps             53.4 ps             60 ps
static IR drop, VDD / VSS          1.71% / 1.66%       1.71% / 1.66%       2.00% / 1.94%       1.19% / 1.14%       3%
power on the workload              108.0 mW            108.0 mW            125.5 mW            108.1 mW
wirelength                         786,514 um          787,910 um          786,514 um          785,876 um
standard-cell area                 9,481 um2           9,481 um2           9,481 um2           9,612 um2
placed standard cells              55,389              55,393              55,389              57,664
RVT / LVT / SLVT                   53,963 / 1,419 / 7  53,948 / 1,438 / 7  53,699 / 1,652 /    53,584 / 4,071 / 9  SLVT 32%
                                                                           38
DRC markers beyond stock rules     0                   0                   0                   0                   0
lines / branches covered           98.4% / 97.1%       98.4% / 97.1%       98.4% / 97.1%       98.4% / 97.1%       90%
mutants, all / control             25 of 30 / 16 of    25 of 30 / 16 of    25 of 30 / 16 of    25 of 30 / 16 of    26 / 14
                                   20                  20                  20                  20
=================================  ==================  ==================  ==================  ==================  =================

The compact derivative's hold slack, +8.9 ps at 20 west input registers, meets sign-off's limit but not the +10 ps that the specification keeps for flat chip timing; ``18_compact_closure.rst`` gives its cause.

Every path that touches a macro is on a typical-only view, and the power and drop rest on the SRAMs' assumed full-rate figures (scaled to 1 GHz for the grade), so these figures are estimates.
The worst paths of the base, the ECO revision and the grade are those of their earlier records, with the same slacks, and those of the derivative are in ``18_compact_closure.rst``.
