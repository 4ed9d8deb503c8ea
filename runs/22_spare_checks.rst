Spare, decap and clock leaf checks
==================================

The targets check (``make check-targets``) now holds every level to the spare cells, the decap and the clock leaf bounds of the specification (Spare cells and decap).
It reads the level's settings, its DEF and netlist, and two reports of the layout with its clock tree: the sink arrivals at SS, as before, and a new list of every leaf net at TT.
Both come from ``scripts/clock_tree.tcl``, run twice side by side with two threads each, because one timing session holds one corner's Liberty.
The whole check took 3 min 36 s on the release 1.2 base with its SPEF.

New items
---------

=================  ==========================================================================================
Item               Rule
=================  ==========================================================================================
spare clusters     every cluster ``spare_NN`` holds exactly the cells of ``spare_cells`` and its tie cells, placed
spare reach        every register (a flip-flop not named ``spare_``) within ``spare_reach`` of a cluster centre
spare isolation    every spare input on a tie net of its own cluster, no spare output connected, no tie net
                   reaching a cell outside its cluster
spare tie fanout   at most ``spare_tie_fanout`` inputs on a spare tie cell
decap amount       ``decap_target_ff`` or more, ``DECAPxN`` counted as N times the TT input capacitance of
                   ``INVx1_ASAP7_75t_R`` read from the kit's Liberty (0.6199 fF)
decap keep-outs    no decap overlapping the west or east core strip of ``port_column_width`` plus 2 um, or a
                   spare cluster's box grown by 2 um
clock leaf sinks   at most ``clock_leaf_max_sinks`` loads on every net that reaches a register clock pin
clock leaf span    at most ``clock_leaf_max_span`` half-perimeter of the cell centres of its driver and loads
spares and decap   ECO revision and speed grade only: every spare, spare tie and decap cell of the base's
as the base's      ``final.def`` with the same name, cell, location and orientation, none missing or added,
                   and every net on a spare pin with the same connections
=================  ==========================================================================================

A cluster centre is the centre of the box of its spare and tie cells.
The leaf items print the largest leaf with its registers, span, TT slew and driver, and the worst clock-pin slew at TT of any leaf.
The slew is reported and not judged here, since sign-off holds the slew limit.
A missing setting, file or report section marks the item NOT RUN, which counts as a failure.

The cell count against the plan and the SLVT share are now taken over functional cells.
Spare logic and tie cells (names starting ``spare_``), decap, filler and tap cells are counted apart, in a line of the report by class.
The 42 tie cells that synthesis placed for constants stay functional.
``scripts/cell_classes.py`` holds the classes for the three scripts, and ``scripts/eco_count.py`` counts the ECO's changes and its 4% allowance over functional cells alone, with spares and decap in rows of their own.
``scripts/scan_chains.py`` leaves the spare flip-flops out of the scan flops that must be stitched and fails when one of them is on a chain.

Base with spares
----------------

The first base with spares, decap and the leaf split was checked on copies of its routed ``final.def``, ``final.v`` and ``final.spef``, with ``make check-targets`` and ``make check-scan`` into a scratch folder.

.. code-block:: text

   PASS     functional cells: ... measured 57,100 (+14.2% against the plan), 1,155 spare and physical cells of the netlist left out
            spare and physical cells of the layout, not counted: spare 935, spare tie 220, decap 17,506, filler 683,609, tap 9,465
   PASS     spare clusters: ... measured 55 clusters with 4 to 4 tie cells, 0 incomplete, 0 spare_ names out of pattern []
   PASS     spare reach: ... measured largest 22.98 um, from u_context_store.park_header\[242\]$_DFF_P_ to the centre of spare_42 (15,209 registers, 55 clusters)
   PASS     spare isolation: ... measured 1,980 spare inputs, 0 off their own tie nets [], 0 spare outputs connected [], 0 tie loads outside the cluster []
   PASS     spare tie fanout: ... measured largest 10 on spare_00_tie0, 220 tie cells, 0 with no load
   PASS     decap amount: ... measured 40.003 pF, 64,529 units in 17,506 cells (x10 2,516, x6 2,296, x4 2,491, x2 5,426, x1 4,777)
   PASS     decap keep-outs: ... measured 17,506 decap cells, 0 in a kept-out region [], core x 0.000 to 298.944 um, 55 cluster boxes
            912 clock leaf nets, worst clock-pin slew at TT 37.9 ps at u_key_extract.key_bytes[36]$_DFF_P_/CLK
   PASS     clock leaf sinks: ... measured largest 48 sinks (48 registers), span 19.55 um, slew 30.5 ps at TT, net clknet_leaf_2__017339_ from BUFx12f_ASAP7_75t_L, 0 leaves over
   FAIL     clock leaf span: ... measured largest 32 sinks (32 registers), span 38.85 um, slew 30.3 ps at TT, net _017349_ from ICGx8DC_ASAP7_75t_L, 12 leaves over
   targets: 19 passed, 1 failed
   32 chains of 137 to 486 flops, 15203 stitched of 15203 functional scan flops, 55 spare scan flops
   SCAN PASS

Eight of the twelve leaves over the span bound are buffer-driven leaves of 30.08 to 31.05 um, probably pushed over by the legalization that follows the split.
The other four are nets that a clock gate (``ICGx8DC``) drives straight into 32 registers of the register port's stages, 31.4 to 38.9 um, which the flow's split does not treat because it works on the tree's buffers alone.
The check holds every net on a register clock pin to the bounds, whatever drives it, so the base fails this item until the flow or the bound's scope changes.

Three faults of the new checks were found on the way and fixed:

- The arrival items failed on the first run with spares, because the 55 spare flip-flops, clocked by their tie cells, were written as unclocked sinks. ``scripts/clock_tree.tcl`` now leaves them out, as it does in the leaf list.
- On the routed DEF the isolation item found 9,580 loads outside the clusters and the fanout item 76 loads on one tie cell, because the DEF reader also returns the points of a net's routing as terminals. The tie nets are now counted by the pins of placed cells alone. The unrouted copies below had not shown this.
- The shift testbench passed on the netlists with spares, but the simulator now prints a summary of warnings (a spare tie cell and its net share a name) after the verdict, so the netlist checks look for a single verdict line anywhere in the log instead of the last line.

The bad inputs below were made by a script outside the repository from the release 1.2 base (``final.def``, ``final.v``): it adds 70 clusters on a 30 um grid, each with the 17 cells, four tie nets of at most 10 loads and the netlist's own cells, and 400 ``DECAPx10`` between the cluster rows.
That copy passes every spare item and the keep-outs, and then differs from it in one place for each bad input.
The clock reports are those of the release 1.2 base, whose tree was built before the leaf bounds.

Each item seen failing
----------------------

================  ========================================================  ======================================================================
Item              Bad input                                                 Printed
================  ========================================================  ======================================================================
spare clusters    release 1.2 base, no spares                               no spare cluster in the layout
spare clusters    ``spare_05_3`` deleted                                    1 incomplete, first spare_05 (1 NAND2x1_ASAP7_75t_R missing, ...)
spare reach       ``spare_reach`` lowered to 15 um                          largest 20.02 um, from u_egress.g_slot\[1\].header\[228\]$_DFF_P_
spare isolation   input ``spare_07_0/A`` moved to net ``_000001_``          1 off their own tie nets ['spare_07_0/A on _000001_']
spare isolation   output ``spare_09_0/Y`` put on net ``_000001_``           1 spare outputs connected ['spare_09_0/Y on _000001_']
spare isolation   ``_049640_/A`` added to tie net ``spare_13_tie0``         1 tie loads outside the cluster ['spare_13_tie0 drives _049640_/A']
spare tie fanout  an input of ``spare_11_tie1`` moved to ``spare_11_tie0``  largest 11 on spare_11_tie0
spare tie fanout  ``spare_tie_fanout`` left out of the settings             NOT RUN ... the settings set no spare_tie_fanout
decap amount      the copy's 400 ``DECAPx10`` against 40 pF                 measured 2.480 pF, 4,000 units in 400 cells (x10 400)
decap amount      release 1.2 base                                          no decap cell in the layout
decap keep-outs   ``decap_0`` moved to x = 5 um                             1 in a kept-out region ['decap_0 in the west strip']
clock leaf sinks  release 1.2 base                                          largest 63 sinks (63 registers), span 47.20 um, ..., 43 leaves over
clock leaf span   release 1.2 base                                          largest 2 sinks (2 registers), span 100.01 um, ..., 236 leaves over
clock leaf sinks  no leaf report                                            NOT RUN ... no clock leaf report
scan chains       a spare flip-flop renamed ``u_extra_flop``                ERROR  1 functional scan flops are in no chain, first u_extra_flop
scan chains       ``spare_00_15`` put into a chain between two flops        ERROR  1 spare flops are on a chain, first spare_00_15
ECO cells         ``--limit 0.01``                                          FAIL eco cells: 569 functional cells changed ... (limit 1%, 553 cells)
================  ========================================================  ======================================================================

Spares and decap of the ECO revision and the speed grade
--------------------------------------------------------

The ECO revision and the speed grade are built on the base's routed database, so ``make checks-eco`` and ``make checks-grade`` pass ``--same-spares`` with the base's ``final.def``.
The grade's flavour swap and hold repair must leave the spares and decap where they are, and the ECO revision must keep them for a later metal-only change.
Its east buffers stand in the east strip, which holds no decap.
The item was run with ``scripts/check_targets.py`` on copies of the DEFs, taken while the levels were rebuilt, and each level was compared with the base that it was built from:

==========================  ===============================  ======================================================
Level (``final.def``)       Base (``final.def``)             Printed
==========================  ===============================  ======================================================
ECO revision, ``3e19a1e2``  earlier base, ``714c4794``        PASS, 1,155 spare and tie cells and 17,506 decap cells,
                                                              0 differ, 0 missing, 0 added, 220 spare nets,
                                                              0 connected otherwise
ECO revision, ``7d076d63``  base, ``1312cd6d``                PASS, 1,155 spare and tie cells and 17,847 decap cells,
                                                              0 differ, 0 missing, 0 added, 220 spare nets,
                                                              0 connected otherwise
speed grade, ``10155152``   base, ``1312cd6d``                PASS, as the line above
ECO revision, ``3e19a1e2``  base, ``1312cd6d``                FAIL, 17,557 differ, 341 missing, 440 connected
                                                              otherwise (the tie nets were renamed between the bases)
``3e19a1e2`` with           earlier base, ``714c4794``        FAIL, 2 differ ['decap_0 location (20.304, 99.900) to
``decap_0`` moved 1.08 um                                     (21.384, 99.900)', 'spare_00_3 master
and ``spare_00_3`` made                                       NAND2x1_ASAP7_75t_R to NAND2x2_ASAP7_75t_R']
``NAND2x2``
``3e19a1e2`` with           earlier base, ``714c4794``        FAIL, 1 missing ['decap_1'], 1 added ['decap_extra_1'],
``decap_1`` renamed and                                       1 connected otherwise ['spare_00_tie0']
``spare_00_3/B`` off its
tie net
==========================  ===============================  ======================================================

The base compared against is the one that the level's database came from, because the decap of two bases differ in number and place.
A level that is older than ``build/pnr`` therefore fails the item until it is built again.
The other items of these runs were not judged, since the clock reports and the latency log were left out.

The ECO count was taken on the copy with spares and decap as its base and the released ECO revision, which has neither:

=================  ==============================================  ==========================================
Script             Count                                           Verdict
=================  ==============================================  ==========================================
before             2,439 standard cells changed of 57,259          FAIL, 4.26% against 4%
after              569 functional cells changed of 55,389          PASS at 1.03%, with the 1,470 removed
                                                                   spares and 400 removed decap apart
=================  ==============================================  ==========================================

Floorplan check
---------------

The floorplan and scan check of the placed design (``make check-floorplan``, run by CI) counted the spare flip-flops among the scan flops, so ``every scan flop in one chain`` failed with 15,203 stitched of 15,258 and ``unscanned flops`` listed them.
It now leaves the spare flip-flops (``SDFH`` cells named ``spare_``) out of both and holds them off the chains in an item of its own.
On a copy of the base's placed DEF in which a stitched flop was renamed ``spare_99_16`` it fails:

.. code-block:: text

   FAIL  every scan flop in one chain: 15203 stitched of 15202 scan flops
   FAIL  spare flops off the chains: 56 spare flops, 1 stitched ['spare_99_16']

On the base's and the compact's placed designs of release 1.3 every item passes (55 and 49 spare flops, none stitched).

Not checked
-----------

The ECO revision, the speed grade and the compact derivative built with spares were checked later in the run of ``23_release_1_3.rst``; before that the new items ran on them only as released (release 1.2 compact: every spare and decap item fails, since it has neither).
The check does not report decap by placement priority (clock buffers, register bins, macro supply pins); the decap stage's log does.
The bench's own failure path was not run again after the change of the verdict search.
