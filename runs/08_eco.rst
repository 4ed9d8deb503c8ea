I/O ECO revision
================

Runs: ``make eco`` on the base's ``build/pnr/final.odb``, which ``make final`` had built with the post-route hold stage of commit bb75967 from the RTL of commit 2ea3972, 4 threads, commits 0bc4765 to f2abd0f; then ``signoff run signoff/rde_eco.toml --only timing,frozen`` and the whole ``signoff run signoff/rde_eco.toml``, 4 threads.
The ECO took about 5 minutes, 2.5 of them in the first detailed route.

The 546 pins of the east link moved 74.736 um south, which is 40% of the 186.84 um edge and exactly 1,557 tracks of M4, where every one of them lies.
They now span 5.02% to 47.02% of the edge, in the same order and on the same tracks of the same layer, and no other pin moved (``scripts/eco_pins.py``).
With only the moved nets routed again, the port buffers stayed where the base had placed them, beside the old pins, and drove 75 um more wire each:

.. code-block:: text

   2_route   slow  setup worst  -147.9 ps  total   -9319.3 ps  failing endpoints 246
   out_header[280] (output)              799.7  947.6 -147.9 (VIOLATED)
   out_header[433] (output)              799.7  936.3 -136.6 (VIOLATED)
   out_header[285] (output)              799.7  931.6 -131.9 (VIOLATED)
   output6555/Y                          320.00  704.47 -384.47 (VIOLATED)

Hold at FF was not at risk on the moved paths (east outputs +128.8 ps, ``out_ready`` +65.1 ps), and the west inputs keep +274 ps of setup under the 610 ps budget in every step.
544 of the 546 port buffers broke the slew or load limit, so the smallest repair that the paths call for is to move every port buffer beside its new pin, with every other cell locked.
That brought setup back to +60.0 ps at SS, and left 10 slew misses on inverters that now drive the long wire from a register at the far end of the east column.
``repair_design`` with 10% of the limits in hand resized 17 cells and added 4 buffers, and ``repair_timing`` found nothing to do.

The first sign-off timing run then failed one of those nets:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 847 s
         fail slew/func/SS: 2 pins over; worst output6471/A 0.3342 ns (at most 0.32), _049946_/Y 0.33 ns (at most 0.32)

The repair had seen 279 ps on that net, inside its margin, but the router lengthened it while routing the repaired nets next to it (312.6 ps in the flow's extraction, 334.2 ps in sign-off's).
The repair step now extracts after each round and repairs again until a round changes nothing: the second round resized 2 more cells, the third changed none, and the worst slew left in the flow's extraction is 287.2 ps.
The next sign-off run passed every timing check in both modes and the frozen check, with the clock tree, logic, ports, outline and pin order of the base kept.

Sign-off's own port entries of 610 ps and 590 ps can't bind: a scratch copy of ``signoff/rde_eco.toml`` that named the base's ``sdc/rde_func.sdc`` passed the sdc check (23 of 23), because the locked 470 ps entries match first.
``scripts/eco_budgets.py`` therefore holds the written-back constraints to the ECO budgets; it passes the ECO's and fails the base's (``eco budgets: 1090 port delays differ from the ECO budgets``).
``scripts/eco_count.py`` was seen to fail with ``--limit 0.001``, and ``scripts/eco_pins.py`` on the base DEF taken as the ECO and on a copy with two pins swapped.

Worst paths from the sign-off run, setup at SS and hold at FF:

=====  =====  ==================================  =====================================  =========  ============================================
Mode   Check  Start                               End                                    Slack      Largest stage
=====  =====  ==================================  =====================================  =========  ============================================
func   setup  ``u_egress.out_header[377]``        ``out_header[377]``                    +84.5 ps   port buffer ``output6620`` (HB1xp67), 137 ps
func   setup  ``u_egress.out_header[192]``        ``out_header[192]``                    +93.9 ps   port buffer ``output6415`` (HB1xp67), 146 ps
func   setup  ``u_egress.out_header[501]``        ``out_header[501]``                    +96.2 ps   ``rebuffer7234`` (HB1xp67), 140 ps
func   hold   ``u_context_store.park_state[22]``  ``u_bank0_state`` macro ``wd_in[54]``  +12.2 ps   register clock to output, 43 ps
func   hold   ``u_cfg_port.g_stage[1].value[2]``  program macro ``wd_in[34]``            +12.3 ps   register clock to output, 47 ps
func   hold   ``u_cfg_port.g_stage[0].value[2]``  program macro ``wd_in[2]``             +12.4 ps   register clock to output, 46 ps
shift  setup  ``u_cfg_port.read_data[3]``         ``u_cfg_port.rdata_register[3]``       +915.8 ps  register clock to output, 140 ps
shift  setup  ``u_cfg_port.read_data[0]``         ``u_cfg_port.rdata_register[0]``       +927.7 ps  register clock to output, 98 ps
shift  setup  ``u_cfg_port.read_data[2]``         ``u_cfg_port.rdata_register[2]``       +927.7 ps  register clock to output, 138 ps
shift  hold   the same three as in func                                                  +12.2 ps
=====  =====  ==================================  =====================================  =========  ============================================

The setup paths of shift mode are the register port's crossings under their 1.176 ns maximum delay.
The hold paths lie far from the east link and are the base's own.

Cells changed against the base's 55,389 standard cells (fill, 9,465 taps and 20 macros apart, none of the taps or macros changed):

=========  =====
Kind       Cells
=========  =====
added      4
resized    19
moved      546
removed    0
total      569 (1.03%, limit 4% or 2,215)
=========  =====

Sign-off's frozen check counted 4 added, 17 resized and 546 moved in the first database, before the second repair round.

Before and after, slack in ps from the flow's extraction (func mode, setup at SS and hold at FF) and from sign-off:

======================================  =======  ======  ============  ==========================
Database                                Setup    Hold    Slew misses   Source
======================================  =======  ======  ============  ==========================
base, routed, base budgets (470 ps)     +89.3    +4.5    0             base flow, ``12_route``
base, hold stage, base budgets          +89.3    +15.0   0             base flow, ``12_hold``
base, hold stage, ECO budgets           +56.7    +15.0   0             ECO step ``0_base``
pins moved, nets routed again           -147.9   +15.0   804           ECO step ``2_route``
port buffers moved                      +60.0    +15.0   10            ECO step ``3_buffers``
repaired, final                         +62.7    +15.0   0             ECO step ``5_final``
final, sign-off                         +84.5    +12.2   0             sign-off, both modes
======================================  =======  ======  ============  ==========================

The ECO's database after every step and its reports stand in ``build/eco`` (``N_step.odb``, ``N_step_slack.rpt``, ``N_step_ports.rpt``).

Equivalence of ``build/eco/final.v`` with the RTL passed (``make eco-equiv``, chains stitched, ``scan_en`` held at 0), and so did the scan shift through all 32 chains and the four-state reset check (``make eco-netlist-checks``).

The whole sign-off run took 74 minutes and gave ``SIGNOFF FAIL rde_eco (not signed off): 28 passed; failed: mutants, record``.
Every layout, timing, equivalence, function and deck check passed, and the goal of the cell changes read 1.03%:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 484 s
   PASS  slack        42 of 42 items passed, 1028 s
   PASS  electrical   13 of 13 items passed, 1025 s
   PASS  drc          3 of 3 items passed, 4367 s
   FAIL  mutants      2 of 3 items passed, 4429 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rde_eco: run once with --record, and commit it

Open after this run:

- The mutant score is the base's (25 of 30 against 26, the same RTL and testbench); its ``rde_eco`` row entered ``signoff/pending`` while the run was under way, and no run has yet read it.
- ``runs/signoff.csv`` has no ``rde_eco`` rows, so the record check can't compare; a run with ``--record`` must write them.
- As for the base, the DRC deck ran on 114 of the die's 570 windows, so not every window along the moved east link was checked.
- The goal in ``signoff/rde_eco.toml`` divides by the base's 55,389 standard cells of this run; ``scripts/eco_count.py`` reads the base's own DEF each time, and the goal needs its figure renewed when the base changes size.
