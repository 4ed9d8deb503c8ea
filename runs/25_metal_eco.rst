Metal-only revision rde_metal_eco
=================================

The metal-only revision adds ``CONTROL.MARK_LIMIT`` (doc/interface.rst and doc/spec.rst, "Metal-only revision") to the layout that the chip holds, release 1.3's ECO revision.
It was built in the working build folder, whose ECO revision was rebuilt by ``make eco`` from the committed files and is byte for byte the release's (final DEF SHA-256 ``5d81d170...``), and signed off as a level on its own.
It has not yet been through a release run of all five levels.

Patches
-------

``eco/metal/rtl.patch`` changes two files of the frozen RTL: ``rde_cfg_port.sv`` gains the register ``mark_limit``, written and reset as ``enable`` is and read back in CONTROL bit 1, and ``rde.sv`` feeds the egress queue with ``mark_limit ? done_pass_limit : done_meta[31]`` as meta bit 31.
make applies it, and ``eco/metal/tb.patch``, to a copy in ``build/metal_eco/src`` with a design file that names the copies (``make metal-src``).

The testbench patch was written from the interface text alone.
The model learns the bit, and every departure's ``out_meta[31]`` is checked against the values that the interface allows for that header, given the request and acknowledge times of every CONTROL write at the pins.
``in_meta[31]`` is now drawn at random from a generator of its own, so the existing traffic is unchanged.
The new checks ride in existing runs, because the bench has its twelve runs: ``registers`` reads back all four CONTROL values, ``core_reset`` and ``cfg_reset`` run with the bit set across their resets and read CONTROL in the first cycle after them, ``pass_limit`` sets and clears the bit six times in traffic and fails unless it saw finished and pass-limit headers with ``in_meta[31]`` 0 and 1 under both values and a header across a write, and ``random`` flips the bit among its accesses.
The twelve runs took 12.9 s in the simulator before and after, and 374,932 cycles against 373,527.

Writing it found a fault of the locked model, which is kept as it is in ``tb/``: when it predicted outcomes, it merged two with the same header and pass count although one finished at pass 9 and the other reached the pass limit.
With the base's traffic this never showed, and with ``in_meta[31]`` random the ``random`` run read PASS_LIMIT 486 against 485 expected.
The patched model keeps such outcomes apart.

Each patched run passed on the patched RTL.
The patched bench was also run on three bad copies of the RTL, in the simulator only:

====================================================  ===============================================================
Copy                                                  Runs that failed
====================================================  ===============================================================
unpatched RTL                                         ``registers``, ``core_reset``, ``cfg_reset``, ``pass_limit``,
                                                      ``random`` (read back and unmarked headers)
``out_meta[31] = in_meta[31] | (mark & flag)``        the same five, on finished headers with ``in_meta[31]`` = 1
core reset does not clear the bit                     ``core_reset`` (CONTROL reads 2), ``registers``
register-port reset clears the bit                    ``cfg_reset`` (2,351 marking and 5 read-back errors)
====================================================  ===============================================================

A copy whose bit took effect 32 cycles late failed ``core_reset``, and one 16 cycles late passed every run, which the port-level window allows.
A core reset that leaves the bit set is seen only by the read-back, because the reset also clears ENABLE and no header enters before the next CONTROL write.

Gate-level patch
----------------

The patch (``eco/metal/patch.txt``) was written by tracing the ECO revision's netlist from registers that keep their names (``u_cfg_port.enable``, ``u_cfg_port.read_data[1]``, ``u_action_merge.done_meta[31]`` and ``done_pass_limit``) and reuses the enable register's write decode, the served-read decode and the not-reset net.
Its 10 cells are those of spare cluster 13 (doc/spec.rst gives each), and it adds 10 nets and moves two existing inputs.

``make metal-netlist-equiv`` applies it to the ECO revision's netlist and proves the result equal to the patched RTL.
The first proof ended undecided: the checker pairs registers by name, found no partner for ``spare_13_16`` and then found no relation for 6,711 points.
The proof therefore takes a copy in which that instance bears the RTL register's name (``eco/metal/registers.txt``), and then passed in under a minute, scan stitching included.
The same proof on the routed netlist (``make metal-equiv``) passed, and sign-off's own equiv and rtl checks passed on the layout's names.

Layout
------

``make metal`` took 6 minutes on 4 threads: the patch stage 8 s, routing of the changed nets 16 s, the splice 14 s, the finish 21 s, the GDS merge 2 minutes and the mask comparison 3 minutes.

.. code-block:: text

   route: 60702 nets held with 1420904 shapes, 26 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9903] check_drc: 0 violations.
   finish: 0 design rule violations
   PASS: every held net's wiring and every cell, pin, supply and fill shape as in the start; changed nets within the signal layers
   10 of 50 layers differ: 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0
   PASS: no base layer differs

Every other net kept its wiring exactly, and every cell, fill and decap cell its master, place and orientation (``build/metal_eco/nets.rpt``).
The 26 changed nets are the 10 new ones, 12 existing nets that gained or moved a pin, and the 4 tie nets of cluster 13 that lost loads.
Each changed net was routed again whole, so ``_024228_`` (``access_data[1]``, 10 pins) grew from 24.8 to 40.8 um and ``net3980`` (not reset, 22 pins) from 37.4 to 42.5 um.

The masks that change are the metal layers M2 to M6 and the vias V1 to V5.
M1, V0, V6, M7 and every base layer are the ECO revision's.

=========  ==================  =========  ==================
Layer      XOR area (um2)      Layer      XOR area (um2)
=========  ==================  =========  ==================
M2         0.733               V1         0.034
M3         1.124               V2         0.060
M4         3.694               V3         0.058
M5         2.858               V4         0.082
M6         1.288               V5         0.015
=========  ==================  =========  ==================

Timing
------

Sign-off of the revision against the ECO revision's sign-off in the release 1.3 run, worst slack in ps:

=====  ======  =====  ===============  =========================================================================
Mode   Corner  Check  ECO / metal      Worst endpoint of the metal revision
=====  ======  =====  ===============  =========================================================================
func   SS      setup  71.6 / 71.6      ``out_header[192]`` from ``u_egress.out_header[192]``
func   SS      hold   35.7 / 35.7      ``u_program.program_select[76]/SI``
func   FF      setup  320.8 / 321.1    ``out_header[192]``
func   FF      hold   11.1 / 10.9      ``u_egress.g_slot[5].header[159]/SI`` from ``scan_in[27]``
shift  SS      setup  931.9 / 931.9    ``u_cfg_port.rdata_register[0]/D``
shift  FF      hold   11.1 / 10.9      ``u_egress.g_slot[5].header[159]/SI`` from ``scan_in[27]``
=====  ======  =====  ===============  =========================================================================

No worst path runs through the change.
The worst FF hold moved by 0.2 ps at a scan input that the change does not touch, since the added sink moves the mean clock arrival that the port delays count from; it stays above the +10 ps kept for flat chip timing.

The paths through the new cells, in ps (ECO revision's slack at the same endpoint where it had one):

===============================================  =============================  ============================
Endpoint                                         Setup SS func (ECO / metal)    Hold FF func (ECO / metal)
===============================================  =============================  ============================
``u_cfg_port.read_data[1]/D``                    230.6 / 140.7                  47.1 / 62.6
``spare_13_16/D`` (``mark_limit``)               \- / 495.4                     \- / 69.5
``u_egress.g_slot[*].meta[31]/D`` (worst of 9)   813.8 / 734.4                  63.4 / 73.4
``spare_13_16/SI``                               \- / 1002.0                    \- / 28.0
``u_dispatch.access_outstanding/SI``             1018.7 / 990.5                 25.6 / 35.6
===============================================  =============================  ============================

The read data bit lost 90 ps of setup to the OR and the 17 um of its new net, and keeps 140.7 ps.
Both new shift paths are on one leaf and hold with 28.0 ps and more.

The leaf ``clknet_leaf_59_clk`` grew from 14 to 15 sinks.
Its span (the half-perimeter of driver and sinks) grew from 11.6 to 17.1 um and its slew at TT from 25.4 to 28.4 ps, against bounds of 30 um and 60 ps.
In sign-off the clock-pin slew stays 34.8 ps at TT, the port-register skew is 15.3 ps at SS (ECO revision 15.1 ps) and the skew of ``clk`` 28.4 ps (28.5 ps).

Sign-off
--------

``make signoff-metal SIGNOFF_FLAGS=--record`` (34 minutes at 12 threads) wrote the revision's rows of ``runs/signoff.csv``, after a first run of the same layout had passed every check but the record, which needs those rows:

.. code-block:: text

   SIGNOFF OPEN rde_metal_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  rtl          6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed

The frozen check held the base layers (every cell, fill and decap cell in place), ports, pins, pin order, outline and the clock tree against the ECO revision's final DEF, with the one sink ``spare_13_16`` listed as its exception.
Static drop is 1.71% (12.0 mV), as in the ECO revision, and power on the workload 108.38 mW against 108.37 mW.
The 610 and 590 ps link budgets are the ECO revision's, whose port paths the change does not touch (``out_meta[31]`` keeps 270.2 ps of setup at SS against 270.2 ps).

Checks
------

``make checks-metal`` ran the project's checks on the revision with the ECO revision's targets, the used spares taken as functional cells:

.. code-block:: text

   32 chains of 137 to 487 flops, 15204 stitched of 15204 functional scan flops, 54 spare scan flops, 1 of them used as functional
   SCAN PASS
   XPROP PASS
   PASS     spares used by the patch: ... measured 10 spares connected, 0 not in the layout []
   PASS     spares and decap as the base's: ... 0 differ [], 0 missing [], 0 added [], 220 spare nets, 0 connected otherwise [], 26 nets on the 10 used spares left to the patch
   PASS     functional cells: ... measured 57,683 (+15.4% against the plan), 1,145 spare and physical cells of the netlist left out
   PASS     spare isolation: ... measured 1,956 spare inputs, 0 off their own tie nets [], 0 spare outputs connected [], 0 tie loads outside the cluster []
   PASS     clock leaf sinks: ... measured largest 44 sinks (44 registers), span 27.97 um, slew 30.6 ps at TT
   targets: 22 passed, 0 failed

The new options were seen failing on bad inputs: without ``--used-spares`` the scan check reports the stitched spare (``ERROR  1 spare flops are on a chain``) and the targets check fails spare isolation (24 spare inputs off their tie nets) and the comparison with the base's spares; a patch that names ``spare_99_12`` fails the used-spares item; a patch that cannot be read is not run, and the check fails.
The stage's own checks were seen failing on bad inputs when it was written: a held wire moved by a track, a moved cell, a flipped fill cell, a moved supply stripe, a changed net on M8, an open, a spliced net missing, a bad patch line, and a shape added on the gate layer of the GDS.

Views
-----

``make views-metal`` built the revision's views and checked them: every view of the three corners, the Liberty views within 2 ps of the flat block, the abstract with the ECO revision's outline and 1,246 pins, and the ECO revision's link budgets in the written functional SDC:

.. code-block:: text

   PASS     eco budgets: 2 ports at 470 ps, 545 ports at 590 ps, 545 ports at 610 ps, every minimum 0 ps, in build/views_metal/rde_func_SS.sdc

The same budget check fails on the base's SDC (1,090 port delays differ).
``make check-views-metal`` held the views to the sign-off above: every endpoint of both modes at SS and FF within 0.01 ps.

DRC
---

Sign-off's drc check runs the kit's deck on 114 of the die's 570 windows, drawn by its seed.
Besides the sign-off's own draw, ten more draws were run on the same layout (``signoff run signoff/rde_metal_eco.toml --only drc --seed N``, each into a folder of its own), and ``scripts/drc_windows.py --nets build/metal_eco/final.def build/metal_eco/1_patch.nets`` counted the windows that the 26 rerouted nets cross.
Every draw passed, with no marker outside the rules that stock blocks break too.

.. code-block:: text

   build/signoff/rde_metal_eco/drc: 114 windows, 114 not seen before, 114 of 570 in all
   draws/seed_1/drc: 114 windows, 56 not seen before, 170 of 570 in all
   draws/seed_2/drc: 114 windows, 37 not seen before, 207 of 570 in all
   draws/seed_3/drc: 114 windows, 23 not seen before, 230 of 570 in all
   draws/seed_4/drc: 114 windows, 22 not seen before, 252 of 570 in all
   draws/seed_5/drc: 114 windows, 17 not seen before, 269 of 570 in all
   draws/seed_6/drc: 114 windows, 12 not seen before, 281 of 570 in all
   draws/seed_7/drc: 114 clips fall in only 112 windows, so the count is a lower bound
   draws/seed_7/drc: 112 windows, 12 not seen before, 293 of 570 in all
   draws/seed_8/drc: 114 windows, 9 not seen before, 302 of 570 in all
   draws/seed_9/drc: 114 windows, 9 not seen before, 311 of 570 in all
   draws/seed_10/drc: 114 clips fall in only 113 windows, so the count is a lower bound
   draws/seed_10/drc: 113 windows, 7 not seen before, 318 of 570 in all
   distinct windows: 318 of 570 (55.8%)
   windows crossed by the 26 listed nets: 13 of 15 checked (86.7%)
   not checked (column, row from the south): 11,1 12,3

The finish stage's own check of the router's rules on the whole layout found 0 violations.
Two of the 15 windows that the rerouted nets cross were never drawn: column 11, row 1 (x 110 to 120, y 10 to 20 um) and column 12, row 3 (x 120 to 130, y 30 to 40 um, south-west of cluster 13).
The kit's deck has not checked those two windows.
The draws ran in ``/var/cache/tvertsa-rde/drc_metal``, shown as ``draws/`` above.

Not checked or still open
-------------------------

- DRC: 318 of 570 windows (55.8%) and 13 of the 15 windows crossed by rerouted nets were checked by the deck; windows (11, 1) and (12, 3) were not.
- The revision has not been through a release run: its sign-off above was run on its own, in the working build folder, from the ECO revision rebuilt there.
- Mutants: 24 of 30 on the patched sources against 26 (pending row ``rde_metal_eco:mutants:all``); the sixth survivor, ``free[140]`` stuck at 1, is of the base's unreachable class.
- The locked model's merge of pass-9 outcomes is corrected only in the patched copy.
- The resynthesized patched netlist, which serves only the equivalence checks, has 46,639 cells by sign-off's count against the frozen netlist's 48,058; the layout keeps the ECO revision's cells.
