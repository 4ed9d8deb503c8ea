Spare cells and decap: first layouts and their closure
======================================================

From release 1.3 the base and the compact derivative carry spare clusters after scan stitching and decap after global routing (specification, Spare cells and decap).
This record compares the first two layouts with both, signed off as trials, with release 1.2, and gives each fault met on the way with its cause, fix and figures.
The trial layouts are the base of final DEF SHA-256 ``1312cd6d`` (flow folder ``build/pnr_old``) and the compact of ``6ff81800`` (``build/rde_compact_old``), each signed off with every check into ``/var/cache/tvertsa-rde/try``.
Release 1.2 is the sign-off of commit f4d8ca3 (``20_release_1_2.rst``), base ``04713fb4`` and compact ``d71a9621``.
The layouts of release 1.3 itself are built again at commit 7469574 and are recorded in ``23_release_1_3.rst``, so the figures here are those of the trial layouts and of the runs named with them.

Both trial sign-offs failed only the two items that release 1.2 also left open or failed:

.. code-block:: text

   mutants  open  83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   record   fail  cell_area_um2: 9812.1, recorded as 9480.8 (within 190)            (base)
   record   fail  cell_area_um2: 10031, recorded as 9611.7 (within 192)            (compact)

The record item compares with ``runs/signoff.csv``, which only a run with ``--record`` renews, and the cell area grew by the spare and tie cells and the extra buffers.

Layouts against release 1.2
---------------------------

Cells are counted from each final DEF by ``scripts/cell_classes.py``, and their areas from the kit's LEF sizes.
Sign-off's cell area counts the functional, spare and tie cells and leaves out decap, filler and tap cells, whose masters have no Liberty.
Every other figure is sign-off's, except the global route lines, which are the flow's ``11_global_route.log``.
The trial base's own logs of stages 10 to 12 were overwritten by a later run in the same folder (see Clock-gate nets below), so its global route figures are missing.

=============================================  ===============  ===============  ===============  ===============
Figure                                         Base, 1.2        Base, trial      Compact, 1.2     Compact, trial
=============================================  ===============  ===============  ===============  ===============
functional cells                               55,389           58,734           57,664           61,164
of which hold buffers                          3,022            4,805            3,876            4,806
of which other buffers                         3,893            5,303            4,698            7,339
spare logic cells                              0                935              0                833
spare tie cells                                0                220              0                196
decap cells                                    0                17,847           0                18,627
filler cells                                   775,048          681,828          377,834          280,549
tap cells                                      9,465            9,465            9,077            9,077
functional cell area (um2)                     9,481            9,689            9,612            9,921
spare and tie cell area (um2)                  0                123              0                109
decap area (um2)                               0                2,402            0                2,425
sign-off cell area (um2)                       9,481            9,812            9,612            10,031
routed wire (um)                               786,514          788,225          785,876          783,797
vias                                           690,778          703,104          721,068          735,306
global route overflow, last round              0                not kept         0                0
tightest global route area                     119%, 4.4% of    not kept         122%, 5.8% of    123%, 5.1% of
                                               the die over                      the die over     the die over
                                               100%                              100%             100%
setup, SS (ps)                                 +98.1            +106.0           +106.8           +96.9
hold, FF (ps)                                  +12.2            +9.5             +8.9             +11.6
static drop, VDD / VSS                         1.709% / 1.659%  1.709% / 1.659%  1.194% / 1.135%  1.195% / 1.136%
power on the workload, TT (mW)                 108.0            108.3            108.1            108.5
leakage, TT (mW)                               2.5908           2.5917           2.5943           2.5947
clock power, TT (mW)                           2.94             3.19             3.09             3.28
clock skew, SS (ps)                            26.3             31.9             38.7             43.3
port register skew, SS (ps)                    12.8             15.6             14.5             27.2
worst clock-pin slew, TT (ps)                  37.9             36.6             53.4             37.7
routing and DRC violations                     0                0                0                0
=============================================  ===============  ===============  ===============  ===============

The global route lines of the compact before and after:

.. code-block:: text

   release 1.2  [INFO GRT-9011] Tightest area (145.9, 36.5) (148.2, 38.8) um: 122% of what detailed routing can fill; 5.8% of the die is above 100%.
   release 1.2  [INFO GRT-0018] Total wirelength: 927930 um
   trial        [INFO GRT-9011] Tightest area (126.5, 8.0) (128.8, 10.3) um: 123% of what detailed routing can fill; 5.1% of the die is above 100%.
   trial        [INFO GRT-0018] Total wirelength: 927687 um

The base of release 1.2 had its tightest area at (71.8, 150.5) um, 119% and 4.4% of the die over 100%, with 922,889 um of global route.
Both trial routes ended with no overflow on any layer.

The spare stage placed 55 clusters in the base and 49 in the compact, as the specification's cover predicted, and the decap stage reached 40 pF by the estimate of N times the input capacitance of ``INVx1`` in both:

.. code-block:: text

   spare_sites: 2395 samples, 49 clusters within 22.0 um
   spares: 49 clusters, 833 spare cells, 196 tie cells
   decap: 18627 cells, 40.0 pF (0.620 fF per INVx1 input), 13258 beside clock cells, 4338 in register bins, 1031 beside macros

These lines are the compact's (``8_spares.log``, ``11_decap.log``).
The targets check on the trial base (run into a scratch folder) found 40.001 pF in 17,847 decap cells (2,523 ``DECAPx10``, 2,162 ``x6``, 2,542 ``x4``, 5,536 ``x2`` and 5,084 ``x1``).

The static drop did not move, since decap draws no static current and the worst point stays at the ready-list macro's supply pin.
Power rose by 0.3 and 0.4 mW, of which the clock tree, with more leaves, takes 0.25 and 0.19 mW.
Sign-off's leakage leaves out the decap cells, which no Liberty describes, and the specification's estimate adds between 0.12 and 3.3 uW for them.

Closure steps
-------------

Post-route hold repair with decap in the rows
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first base with spares and decap (commit 707e35a, final DEF SHA-256 ``714c4794``, folder since deleted) entered the post-route hold stage at +1.391 ps of hold at FF against the flow's floor of +10 ps.
The router's routed-repair command inserted 881 hold buffers and then undid its round, because its legalization stopped with DPL-0002.
The kit's LEF classes the ``DECAP`` cells as ``CLASS CORE SPACER``, like the filler, and that legalization does not place new cells among spacers.
The log lines are kept in the tool notes.
The hold stage now repairs with its own procedure in ``flow/route_hold.tcl``, which inserts the buffers, legalizes the new cells alone and routes the touched nets again.

===========================================  ===============  ===============  ===============
Hold stage of the first base                 Hold, FF (ps)    Setup, SS (ps)   Hold buffers
===========================================  ===============  ===============  ===============
routed-repair command, round undone          +1.4             +116.8           881, all undone
``flow/route_hold.tcl``                      +14.9            +116.9           937 kept
===========================================  ===============  ===============  ===============

The figures are the flow's, from the hold stage's log of that run as recorded in the tool notes and commit 707e35a, since its folder is gone.
The procedure routed 1,872 nets again and left 0 router violations.

Clock leaves
^^^^^^^^^^^^

The first base held every leaf to 48 sinks and 30 um by splitting the tree builder's default leaves after the tree.
That added or moved 434 leaf buffers in the base and raised its clock skew at SS from 26.5 ps (release 1.2, after routing) to 44.3 ps after the tree and 46.3 ps after routing, because the moved and added buffers were never balanced.
The compact built the same way went from 38.8 to 73.9 ps.
The tree builder is now given the bounds as its sink clustering limits (48 sinks, a cluster span of 15 um), so that it balances the leaves it forms.

==========================================================  ============  =============  ======================
Run                                                         Leaf nets     Clock buffers  Skew at SS (ps)
==========================================================  ============  =============  ======================
release 1.2 base, after routing                             490           \-             26.5
first base, leaves split after the tree                     \-            \-             44.3 after the tree,
                                                                                         46.3 after routing
trial base, bounds given to the tree builder                1,437         1,627          23.8 after the tree
trial compact, bounds given to the tree builder             1,774         \-             28.8 after the tree,
                                                                                         40.8 after routing
==========================================================  ============  =============  ======================

With the bounds, no leaf buffer was left to add or move after the tree in the compact and 4 or fewer in the base runs that followed.
The first base's figures are from its flow logs, which were not kept, and the trial base's are from its clock tree stage as recorded with commit d765716, since its own log was overwritten.
The compact's are from ``build/rde_compact_old/10_cts_clock.rpt`` and ``12_hold_clock.rpt``.

Clock-gate nets
^^^^^^^^^^^^^^^

The targets check on the trial base then failed one item:

.. code-block:: text

   FAIL     clock leaf span: target at most 30 um on every leaf net, measured largest 32 sinks (32 registers), span 32.16 um, slew 30.4 ps at TT, net _017347_ from ICGx8DC_ASAP7_75t_L, 2 leaves over

The two nets are those of ``u_cfg_port.g_stage[2].u_stage_gate`` and ``u_cfg_port.g_stage[3].u_stage_gate``, each a clock gate driving 32 registers of the register port's stages.
The tree builder leaves a gate's net of 48 sinks or fewer as it is, however wide it is.
Buffers added under the gates after the tree fixed the span but raised the clock skew at SS to 44.7 ps, with those 64 registers 21 ps late.
The flow now fits such nets before the tree is built: the gate moves to its sinks' centre and, where the net still breaks a bound, gets a buffer for each half of its sinks, which the tree builder then balances with the rest.

The run of stages 10 to 12 with this change (commit 6e5a217) on the trial base's placement gave 24.4 ps of clock skew at SS after the tree (``build/pnr_old/10_cts_clock.rpt``) and 34.8 ps after routing:

.. code-block:: text

   clock tree: 13 cells added or moved behind clock gates
   clock tree: 1448 leaf nets, 4 leaf buffers added or moved
   clk      slow  registers 15070  insertion min  266.8 mean  279.9 max  291.1  skew  24.4  port registers 1150, worst  12.5 from the mean at u_egress.ready_capture$_DFF_P_/CLK

That run stopped at the hold stage and wrote no final DEF.
Its files replaced the trial base's own in ``build/pnr_old`` (its ``11_decap.log`` has 17,731 decap cells, the trial DEF 17,847), so only ``8_spares.log``, ``9_placed*``, ``13_finish.log`` and the final views there belong to ``1312cd6d``.
The next base (below) has the largest gate leaf at 29.24 um and passes every targets item.

Tie net names
^^^^^^^^^^^^^

The first layouts named each tie net after its tie cell (``spare_NN_tieK``).
Sign-off's netlist steps (gatesim, power, ir and others) stopped on it, because a Verilog reader takes a cell and a net of one name as one object:

.. code-block:: text

   Cannot add cell `\spare_00_tie0' because a signal with the same name was already created

The nets are now ``spare_NN_lowK`` (commit d4c0cfb), and both trial layouts carry these names.
Their sign-offs passed gatesim, power and ir.

Spare clusters in the compact's edge strips
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the trial compact the legalizer scattered the clusters that stand in the crowded west and east strips.
Cluster 11 spread over 10.0 to 31.4 um in x and 98.3 to 123.4 um in y, which moved its centre away from the registers that the cover had given it.
Measured on the trial compact's final DEF with the targets check's rule (the centre of the box of a cluster's spare and tie cells), the farthest register, ``u_ingress.port_header[294]``, stood 29.14 um from every centre, against the 25 um bound.
The spare stage now places each cluster FIRM on legal sites in the rows around its centre, clear of the taps, before detailed placement, so that the legalizer moves the logic round it (commit b879491).

=============================  =====================  =====================  =====================
Layout                         Widest cluster (um)    Farthest register      Distance (um)
=============================  =====================  =====================  =====================
trial compact, ``6ff81800``    25.11 (cluster 11)     ``port_header[294]``   29.14
compact, FIRM, ``7763e35d``    2.65 (cluster 03)      ``park_header[446]``   23.31
trial base, ``1312cd6d``       6.21 (cluster 28)      ``valid_bits[10]``     23.02
base, FIRM, ``7fe23475``       2.70 (cluster 24)      ``head[67]``           23.19
=============================  =====================  =====================  =====================

The FIRM layouts were built at commit b879491 into ``build/pnr`` and ``build/rde_compact`` and checked with ``make check-targets`` into a scratch folder, where both passed every item.
Their flow gave +89.9 ps of setup and +14.9 ps of hold (base) and +72.0 and +14.9 ps (compact), and their clock skew at SS after routing was 24.1 and 36.1 ps.
They were not signed off.

Compact hold at the west inputs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In release 1.2 the compact's 20 west input registers ended between +8.9 and +10.0 ps of hold at FF in sign-off, while the flow had read them at +15.1 ps and more (``18_compact_closure.rst``).
The post-route hold stage now lowers the minimum input delay of the west inputs and ``out_ready`` by ``port_hold_margin`` (8 ps) in its own session.
In the trial compact no west input register is below +31.4 ps, and the worst hold paths are elsewhere.

Hold at FF, the worst 3 of 10 paths in ``timing/func/FF/hold.rpt``, the same in ``timing/shift/FF/hold.rpt``:

========================  ==============================================  ======================================================  ==========
Sign-off                  Start                                           End                                                     Slack (ps)
========================  ==============================================  ======================================================  ==========
release 1.2 compact       ``in_header[235]``                              ``u_ingress.port_header[235]$_DFF_P_/D``                8.9
release 1.2 compact       ``in_header[137]``                              ``u_ingress.port_header[137]$_DFF_P_/D``                9.0
release 1.2 compact       ``in_header[246]``                              ``u_ingress.port_header[246]$_DFF_P_/D``                9.1
trial compact             ``u_context_store.park_header[425]$_DFF_P_``    ``u_context_store.u_bank0_header3.u_macro/wd_in[41]``   11.6
trial compact             ``u_program.program_branch[11]$_DFF_P_``        ``u_egress.g_slot[4].header[46]$_DFF_P_/SI``            11.6
trial compact             ``u_cfg_port.g_stage[4].value[13]$_DFF_P_``     ``u_match.u_way2_action.u_macro/wd_in[13]``             11.7
========================  ==============================================  ======================================================  ==========

The 512 west input registers (``in_header`` to ``u_ingress.port_header``) at FF, from each sign-off's ``sta.tsv``:

========================  ===================  ===================  ==================================================
Sign-off                  Worst (ps)           Median (ps)          Below +10 ps
========================  ===================  ===================  ==================================================
release 1.2 compact       +8.9 (bit 235)       +16.0                20
trial compact             +31.4 (bit 221)      +41.5                0 (bits 235, 137 and 246 at +41.8, +48.8, +39.4)
========================  ===================  ===================  ==================================================

The gain, about 23 ps at the worst, is far more than the 8 ps margin, and the cause of the rest was not examined.
The trial compact's flow ended at +15.0 ps of hold at FF with 653 hold buffers, and sign-off reads +11.6 ps.

Worst setup paths
-----------------

Setup at SS, mode func, the worst path of 15 in ``timing/func/SS/setup.rpt`` of each sign-off:

========================  ==========================================  ==================================================  ==========
Sign-off                  Start                                       End                                                 Slack (ps)
========================  ==========================================  ==================================================  ==========
release 1.2 base          ``u_ingress.skid_count[0]$_SDFF_PP0_``      ``u_dispatch.packets[8]$_SDFF_PP0_/D``              98.1
trial base                ``u_ready_lists.head[221]$_DFFE_PP_``       ``u_ready_lists.u_links.u_macro/raddr_in[3]``       106.0
release 1.2 compact       ``u_context_alloc.free[80]$_SDFF_PP1_``     ``u_context_store.park_context[0]$_DFF_P_/D``       106.8
trial compact             ``u_ingress.skid_count[0]$_SDFF_PP0_``      ``u_dispatch.packets[8]$_SDFF_PP0_/D``              96.9
========================  ==========================================  ==================================================  ==========

The base's worst hold at FF moved from +12.2 ps (``u_context_store.park_state[22]`` into ``u_bank0_state`` ``wd_in[54]``) to +9.5 ps, at ``u_context_store.park_header[335]`` into ``u_bank1_header2`` ``wd_in[79]``, with ``wd_in[69]`` at +9.6 and ``u_bank1_header3`` ``wd_in[38]`` at +9.9 ps.
These three SRAM write inputs are the only endpoints of the trial base below +10 ps.

SRAM write inputs at FF
^^^^^^^^^^^^^^^^^^^^^^^

The trial base's sign-off read hold at FF of +9.5 ps at three SRAM write inputs, below the +10 ps kept for flat chip timing, where the flow's post-route hold stage had read +14.9 ps or more:

.. code-block:: text

   0.009526  u_context_store.u_bank1_header2.u_macro/wd_in[79]   from u_context_store.park_header[335]
   0.009562  u_context_store.u_bank1_header2.u_macro/wd_in[69]   from u_context_store.park_header[325]
   0.009920  u_context_store.u_bank1_header3.u_macro/wd_in[38]   from u_context_store.park_header[422]

These paths end at the macros' typical-only timing views, and sign-off reads them about 5.5 ps worse than the flow's two-corner session with its own extraction, as it read the compact's west inputs 7.2 ps worse in release 1.2.
The hold stage now gives the 21 SRAM clock pins a hold uncertainty of 14 ps in its own session, 6 ps (``macro_hold_margin``) over the constraints' 8 ps, so that their inputs are repaired to that much more margin (commit 7469574).
A probe on the routed base before the change showed the pin uncertainty taking exactly 6.0 ps from the hold slack at ``u_bank1_header2/wd_in[79]`` (21.15 to 15.15 ps).
The base and compact were then built again and timed by sign-off's slack check alone (``signoff run --only slack``), the same layouts as the release run builds (final DEF SHA-256 ``2c0f9779`` and ``148d92db``):

==============================  ========================  ========================
Figure                          Base                      Compact
==============================  ========================  ========================
hold buffers added in 12_hold   1,068                     698
hold, FF, func (ps)             +12.5                     +12.6
worst hold endpoint, FF         ``u_egress.g_slot[6]``    ``u_ready_lists``
                                ``.header[82]/SI``        ``.length[8]/SI``
setup, SS, func (ps)            +108.7                    +85.1
==============================  ========================  ========================

The worst hold endpoints are now scan inputs, timed in the functional mode as well, and no SRAM input is the worst.

Not checked or still open
-------------------------

- The SRAM paths use the macros' typical-only timing views, so their hold slacks are estimates, and the 6 ps margin rests on the difference seen in the trial base.
- The decap capacitance rests on the estimate of N times the input capacitance of ``INVx1`` per ``DECAPxN`` cell, which the kit's extracted netlists put about 14% high. Sign-off checks only the static drop, so the dynamic drop that the decap serves was not checked.
- The clock skew at SS grew through routing in every run with the bounds (24.4 to 34.8 ps in the gate-net run, 28.8 to 40.8 ps in the trial compact), and sign-off reads 31.9 and 43.3 ps for the trial layouts against 26.3 and 38.7 ps in release 1.2. The cause was not examined. The trial compact's port register skew, 27.2 ps at SS, is within sign-off's 58.8 ps and the project's 30 ps, with less room than before.
- The first base's folder was deleted, so its figures (hold stage, 434 leaf buffers, 44.3 and 46.3 ps) are those of its logs as recorded in the tool notes, the commit messages and this text. The same holds for the compact built with the split after the tree (73.9 ps) and for the base with buffers added under the gates after the tree (44.7 ps), whose folders were not kept.
- The trial base's global route figures and its flow's timing and clock reports were overwritten, so that layout's row has no overflow.
- The decap count by placement priority is in the compact's log alone for the trial layouts.
- The FIRM layouts were checked by the targets check and not signed off here.
