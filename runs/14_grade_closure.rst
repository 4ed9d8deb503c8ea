Speed grade: closure at 1.000 ns
================================

Runs: ``make grade`` at commit 34d9b8e on the base's routed database of release 1.0, then ``signoff run signoff/rde_1ghz.toml`` (every check, 6 threads) into ``build/signoff/rde_1ghz``.
Commit 661b587 added the stage's reports from before its swaps and rebuilt the grade: its final DEF was the same, byte for byte (SHA-256 4a33935b), as the one signed off.
The trial timing that chose the lever is in ``13_grade_trial.rst``.

Flavour step
------------

``flow/vt_swap.tcl`` took the base's ``12_hold`` database and its extracted parasitics, timed them at 1.000 ns, and swapped cells on the worst 64 paths under a 15 ps margin a round (scan enable free, as in the other layout stages):

.. code-block:: text

   vt swap: worst setup -86.7 ps, cells R 63428 L 1419 SL 7
   vt swap: up to L, 24 rounds, worst setup -53.7 ps, cells R 62954 L 1893 SL 7
   vt swap: up to SL, 54 rounds, worst setup 15.2 ps, cells R 62906 L 1900 SL 48
   vt swap: sweep 1 lowered 266 of 556 swapped cells, worst setup 15.1 ps
   vt swap: sweep 2 lowered 2 of 294 swapped cells, worst setup 15.1 ps
   vt swap: sweep 3 lowered 0 of 292 swapped cells, worst setup 15.1 ps
   vt swap: R to L: 261 cells
   vt swap: L to SL: 28 cells
   vt swap: R to SL: 3 cells

(The counts include the 9,465 tap cells, which keep their flavour.)
LVT alone stopped at -53.7 ps, after 24 rounds, when none of the 64 worst paths had an RVT cell left to swap.
SLVT then closed them, and the sweeps stepped 268 of the 556 swapped cells back down without losing the margin.
292 cells changed flavour in all, 0.53% of the 55,389 standard cells, none of them a register, a clock-tree cell or a wrapped cell.
The post-route hold stage found hold at 15.0 ps at the fast corner, already at its margin, and added no cell, so no wire was routed again.
The routed picture of the grade (``doc/images/rde_1ghz_routed.png``) marks the swapped cells: most sit in two clusters in the south-west quarter of the core.

Before and after
----------------

==================================  =======================  ==========================
Figure                              Base layout at 1.000 ns   Grade (``rde_1ghz``)
==================================  =======================  ==========================
flow setup, slow (``12_hold``)      -86.7 ps, 296 ends        +15.1 ps
flow hold, fast                     +15.0 ps                  +15.0 ps
sign-off setup, func, SS            \-                        +19.7 ps
sign-off setup, shift, SS           \-                        +739.8 ps
sign-off hold, func and shift, FF   +12.2 ps (base)           +12.2 ps
RVT / LVT / SLVT cells              53,963 / 1,419 / 7        53,699 / 1,652 / 38
SLVT share                          0.01%                     0.07% (limit 32%)
cells added, moved                  \-                        0, 0 (sign-off frozen: 292 resized)
==================================  =======================  ==========================

The base's layout was not signed off at 1.000 ns, so its column gives the flow's timing and the base's own sign-off hold, which the swap cannot change at a register's output.

Worst paths, base layout at 1.000 ns (flow, before the swaps):

Setup, corner slow, the worst 3 of 20 paths in ``build/rde_1ghz/13_vt_swap_before_setup.rpt``:

======================================  ========================================  =====  ==========  ====================================================================
Start                                   End                                       Group  Slack (ps)  Limited by
======================================  ========================================  =====  ==========  ====================================================================
``u_ingress.skid_count[0]$_SDFF_PP0_``  ``u_dispatch.packets[8]$_SDFF_PP0_``      clk    -86.7       ``_050730_`` (AO332x1_ASAP7_75t_R), 67.3 ps
``u_ready_lists.head[191]$_DFFE_PP_``   ``u_dispatch.credits[2]$_SDFF_PP0_``      clk    -83.3       ``u_ready_lists.head[191]$_DFFE_PP_`` (SDFHx1_ASAP7_75t_R), 107.5 ps
``u_ready_lists.head[129]$_DFFE_PP_``   ``u_ready_lists.pending_half$_DFFE_PP_``  clk    -81.6       ``_051766_`` (OR4x2_ASAP7_75t_R), 111.3 ps
======================================  ========================================  =====  ==========  ====================================================================

Hold, corner fast, the worst 3 of 10 paths in ``build/rde_1ghz/13_vt_swap_before_hold.rpt``:

==========================================  ==========================================  =====  ==========  ========================================================================
Start                                       End                                         Group  Slack (ps)  Limited by
==========================================  ==========================================  =====  ==========  ========================================================================
``scan_in[11]``                             ``u_egress.g_slot[1].header[61]$_DFF_P_``   clk    15.0        ``hold9320`` (HB3xp67_ASAP7_75t_R), 36.7 ps
``u_ingress.first_header[167]$_DFF_P_``     ``u_ingress.port_header[226]$_DFF_P_``      clk    15.1        ``u_ingress.first_header[167]$_DFF_P_`` (SDFHx1_ASAP7_75t_R), 45.2 ps
``u_egress.g_slot[4].header[309]$_DFF_P_``  ``u_egress.g_slot[2].header[502]$_DFF_P_``  clk    15.1        ``u_egress.g_slot[4].header[309]$_DFF_P_`` (SDFHx1_ASAP7_75t_R), 42.5 ps
==========================================  ==========================================  =====  ==========  ========================================================================

Worst paths, grade, sign-off (``build/signoff/rde_1ghz``):

Setup, mode func, corner SS, the worst 3 of 15 paths in ``build/signoff/rde_1ghz/timing/func/SS/setup.rpt``:

========================================  ===========================================  =====  ==========  =======================================================================
Start                                     End                                          Group  Slack (ps)  Limited by
========================================  ===========================================  =====  ==========  =======================================================================
``u_context_alloc.free[32]$_SDFF_PP1_``   ``u_context_store.park_context[0]$_DFF_P_``  clk    19.7        ``u_context_alloc.free[32]$_SDFF_PP1_`` (SDFHx1_ASAP7_75t_R), 112.5 ps
``u_context_alloc.free[50]$_SDFF_PP1_``   ``u_context_store.park_context[2]$_DFF_P_``  clk    21.9        ``u_context_alloc.free[50]$_SDFF_PP1_`` (SDFHx1_ASAP7_75t_R), 104.7 ps
``u_context_alloc.free[112]$_SDFF_PP1_``  ``u_context_store.park_context[5]$_DFF_P_``  clk    22.2        ``u_context_alloc.free[112]$_SDFF_PP1_`` (SDFHx2_ASAP7_75t_R), 108.8 ps
========================================  ===========================================  =====  ==========  =======================================================================

Hold, mode func, corner FF, the worst 3 of 10 paths in ``build/signoff/rde_1ghz/timing/func/FF/hold.rpt``:

==========================================  =========================================  =====  ==========  ========================================================================================
Start                                       End                                        Group  Slack (ps)  Limited by
==========================================  =========================================  =====  ==========  ========================================================================================
``u_context_store.park_state[22]$_DFF_P_``  ``u_context_store.u_bank0_state.u_macro``  clk    12.2        macro ``u_context_store.u_bank0_state.u_macro/wd_in[54]`` (fakeram_256x64), hold 50.0 ps
``u_cfg_port.g_stage[1].value[2]$_DFF_P_``  ``u_program.u_memory.u_macro``             clk    12.3        macro ``u_program.u_memory.u_macro/wd_in[34]`` (fakeram7_64x256), hold 50.0 ps
``u_cfg_port.g_stage[0].value[2]$_DFF_P_``  ``u_program.u_memory.u_macro``             clk    12.4        macro ``u_program.u_memory.u_macro/wd_in[2]`` (fakeram7_64x256), hold 50.0 ps
==========================================  =========================================  =====  ==========  ========================================================================================

Setup, mode shift, corner SS, the worst 3 of 15 paths in ``build/signoff/rde_1ghz/timing/shift/SS/setup.rpt``:

========================================  =============================================  ==========  ==========  =======================================================================
Start                                     End                                            Group       Slack (ps)  Limited by
========================================  =============================================  ==========  ==========  =======================================================================
``u_cfg_port.read_data[3]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[3]$_SDFFE_PP0P_``  path delay  739.8       ``u_cfg_port.read_data[3]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 139.9 ps
``u_cfg_port.read_data[2]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[2]$_SDFFE_PP0P_``  path delay  751.7       ``u_cfg_port.read_data[2]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 137.6 ps
``u_cfg_port.read_data[0]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[0]$_SDFFE_PP0P_``  path delay  751.7       ``u_cfg_port.read_data[0]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 98.0 ps
========================================  =============================================  ==========  ==========  =======================================================================

Hold, mode shift, corner FF, the worst 3 of 10 paths in ``build/signoff/rde_1ghz/timing/shift/FF/hold.rpt``:

==========================================  =========================================  =====  ==========  ========================================================================================
Start                                       End                                        Group  Slack (ps)  Limited by
==========================================  =========================================  =====  ==========  ========================================================================================
``u_context_store.park_state[22]$_DFF_P_``  ``u_context_store.u_bank0_state.u_macro``  clk    12.2        macro ``u_context_store.u_bank0_state.u_macro/wd_in[54]`` (fakeram_256x64), hold 50.0 ps
``u_cfg_port.g_stage[1].value[2]$_DFF_P_``  ``u_program.u_memory.u_macro``             clk    12.3        macro ``u_program.u_memory.u_macro/wd_in[34]`` (fakeram7_64x256), hold 50.0 ps
``u_cfg_port.g_stage[0].value[2]$_DFF_P_``  ``u_program.u_memory.u_macro``             clk    12.4        macro ``u_program.u_memory.u_macro/wd_in[2]`` (fakeram7_64x256), hold 50.0 ps
==========================================  =========================================  =====  ==========  ========================================================================================

The worst setup path is now the allocator's find-first from the free vector into the park context, at +19.7 ps.
Its largest stage is the launching register's clock-to-output (112.5 ps), which the stage leaves alone.
The worst hold ends are the same SRAM write inputs as in the base.
The worst shift-mode setup path is the register port's read data under the 1.000 ns crossing bound, which was 176 ps longer in the base.

Sign-off
--------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1072 s
   PASS  slack        42 of 42 items passed, 1694 s
   PASS  power        4 of 4 items passed, 2184 s
   PASS  clocks       16 of 16 items passed, 3625 s
   FAIL  mutants      2 of 3 items passed, 4165 s
   PASS  drc          3 of 3 items passed, 4242 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rde_1ghz (not signed off): 28 passed; failed: mutants, record; not applicable: antenna, rebuilt, levels, faults

Every layout, timing, clock, electrical, logic and function check passed.
The mutant score was 25 of 30 with the same five survivors as the base, since the RTL and testbench are the base's, and the run had started before ``signoff/pending`` listed the grade's row, so it counted as a failure rather than an open item.
The record check wants a row of ``rde_1ghz`` in ``runs/signoff.csv``, which only a run with ``--record`` writes.
The sign-off took 71 minutes and peaked at 13.6 GB, so ``make signoff`` runs two sign-offs at a time.

=================================  ====================  ====================
Figure                             Base (release 1.0)    Grade
=================================  ====================  ====================
clock                              1.176 ns              1.000 ns
setup slack, func, SS              +98.1 ps              +19.7 ps
hold slack, FF                     +12.2 ps              +12.2 ps
port registers from the mean       12.8 ps               12.8 ps
clock skew, clk                    26.3 ps               26.3 ps
clock-pin slew, TT                 37.9 ps               37.9 ps
static IR drop, worst rail         1.71%                 2.00% (14.0 mV)
power on the workload              108.0 mW              125.5 mW
  of it the macros                 91.7 mW               107.4 mW
  leakage                          \-                    2.59 mW
DRC markers beyond stock rules     0                     0
=================================  ====================  ====================

Power and IR drop take the SRAM powers of the grade's locked limits, the specification's full-rate figures scaled to 1 GHz, and every macro path is on a typical-only view, so these figures are estimates.

Leakage by flavour
------------------

``make grade-leakage`` (``scripts/leakage.tcl``) sums each cell's leakage from the kit's Liberty, in uW, fill and taps left out:

==========  ============  ============  ============  ============
Flavour     Base, TT      Grade, TT     Base, SS      Grade, SS
==========  ============  ============  ============  ============
RVT         7.646         7.613         103.837       103.386
LVT         4.153         4.433         44.643        47.431
SLVT        0.064         0.385         0.379         2.197
macros      2,578         2,578         2,578         2,578
==========  ============  ============  ============  ============

The swaps add 0.57 uW at TT and 4.2 uW at SS, against 2.58 mW of macro leakage from their typical view.

Released layouts
----------------

With the hold and finish stages taking their input from the level (commit 34d9b8e), ``make final eco`` in a clean clone of that commit, with an empty ``build/``, gave the final DEF of the base with SHA-256 04713fb4 and that of the ECO revision with 2c01dedb, the same files as in release 1.0.

Not done
--------

- Registers were not candidates for a swap, as the stage walks a path from the launching register's output. The worst path's register alone takes 112.5 ps, so an LVT register would have replaced some of the 31 SLVT cells, at a cost in hold on its fan-out.
- Placement, the clock tree and the RTL were not changed, since the flavour step closed every path.
- The drc check ran on its default draw of the grade's windows only; further draws are in ``15_drc_coverage.rst``.
