Release 1.0 sign-off of both revisions
======================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 2e5256e, with an empty ``build/``.
It synthesized the frozen RTL, ran the base flow to GDS with the post-route hold stage, built the ECO revision on the base's routed database, ran both sign-offs side by side on 6 threads each, then the project's checks on each revision and the views of each.
The flow and the ECO took about 20 minutes and the two sign-offs about 60 minutes together.
Both layouts were the same, byte for byte, as those of the earlier runs of the same scripts (base ``final.def`` SHA-256 04713fb4, ECO 2c01dedb), so the DRC draws of ``11_drc_coverage.rst`` and the ECO record ``08_eco.rst`` apply to them.

Verdicts
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1618 s
   PASS  drc          3 of 3 items passed, 3480 s
   OPEN  mutants      2 of 3 items passed, 3529 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN rde (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  frozen       5 of 5 items passed
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN rde_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The only open item of each revision is the mutant score, 25 of 30 against 26, which ``signoff/pending`` lists with its cause (``07_mutants.rst``).
The record check wrote ``runs/signoff.csv`` and compared nothing, as ``--record`` does.

Main figures
------------

=================================  ====================  ====================  =====================
Figure                             Base (``rde``)        ECO (``rde_eco``)     Limit
=================================  ====================  ====================  =====================
setup slack, func, SS              +98.1 ps              +84.5 ps              0
setup slack, shift, SS             +915.8 ps             +915.8 ps             0
hold slack, func and shift, FF     +12.2 ps              +12.2 ps              0
port registers from the mean       12.8 ps               10.7 ps               58.8 ps
clock skew, clk                    26.3 ps               26.0 ps
clock-pin slew, TT                 37.9 ps               37.9 ps               60 ps
mean clock arrival, clk, SS        248.9 ps              248.9 ps
static IR drop, VDD / VSS          1.71% / 1.66%         1.71% / 1.66%         3%
power on the workload              108.0 mW              108.0 mW              (91.7 mW of it the macros)
placed standard cells              55,389                55,393
cell area                          9,481 um2             9,481 um2
DRC markers beyond stock rules     0                     0                     0
ECO cells changed                  \-                    569 (1.03%)           4%
frozen: ports, tree, logic,        \-                    0 changes             0
outline, pin order
lines / branches covered           98.4% / 97.1%         98.4% / 97.1%         90%
mutants, all / control             25 of 30 / 16 of 20   25 of 30 / 16 of 20   26 / 14
=================================  ====================  ====================  =====================

The ECO's budgets of 610 and 590 ps bind through the project's own check (``scripts/eco_budgets.py``), since sign-off's locked 470 ps entries match first (``08_eco.rst``).
Power and IR drop rest on the specification's assumed SRAM powers, and every path that touches a macro on a typical-only view, so both are estimates.

Worst paths, base
-----------------

Setup, mode func, corner SS, the worst 3 of 15 paths in ``build/signoff/rde/timing/func/SS/setup.rpt``:

======================================  ========================================  =====  ==========  ====================================================================
Start                                   End                                       Group  Slack (ps)  Limited by
======================================  ========================================  =====  ==========  ====================================================================
``u_ingress.skid_count[0]$_SDFF_PP0_``  ``u_dispatch.packets[8]$_SDFF_PP0_``      clk    98.1        ``_050730_`` (AO332x1_ASAP7_75t_R), 66.6 ps
``u_ready_lists.head[129]$_DFFE_PP_``   ``u_ready_lists.pending_half$_DFFE_PP_``  clk    103.9       ``_051766_`` (OR4x2_ASAP7_75t_R), 111.1 ps
``u_ready_lists.head[191]$_DFFE_PP_``   ``u_dispatch.credits[2]$_SDFF_PP0_``      clk    108.9       ``u_ready_lists.head[191]$_DFFE_PP_`` (SDFHx1_ASAP7_75t_R), 106.2 ps
======================================  ========================================  =====  ==========  ====================================================================

Hold, mode func, corner FF, the worst 3 of 10 paths in ``build/signoff/rde/timing/func/FF/hold.rpt``:

==========================================  =========================================  =====  ==========  ========================================================================================
Start                                       End                                        Group  Slack (ps)  Limited by
==========================================  =========================================  =====  ==========  ========================================================================================
``u_context_store.park_state[22]$_DFF_P_``  ``u_context_store.u_bank0_state.u_macro``  clk    12.2        macro ``u_context_store.u_bank0_state.u_macro/wd_in[54]`` (fakeram_256x64), hold 50.0 ps
``u_cfg_port.g_stage[1].value[2]$_DFF_P_``  ``u_program.u_memory.u_macro``             clk    12.3        macro ``u_program.u_memory.u_macro/wd_in[34]`` (fakeram7_64x256), hold 50.0 ps
``u_cfg_port.g_stage[0].value[2]$_DFF_P_``  ``u_program.u_memory.u_macro``             clk    12.4        macro ``u_program.u_memory.u_macro/wd_in[2]`` (fakeram7_64x256), hold 50.0 ps
==========================================  =========================================  =====  ==========  ========================================================================================

Setup, mode shift, corner SS, the worst 3 of 15 paths in ``build/signoff/rde/timing/shift/SS/setup.rpt``:

========================================  =============================================  ==========  ==========  =======================================================================
Start                                     End                                            Group       Slack (ps)  Limited by
========================================  =============================================  ==========  ==========  =======================================================================
``u_cfg_port.read_data[3]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[3]$_SDFFE_PP0P_``  path delay  915.8       ``u_cfg_port.read_data[3]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 139.9 ps
``u_cfg_port.read_data[2]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[2]$_SDFFE_PP0P_``  path delay  927.7       ``u_cfg_port.read_data[2]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 137.6 ps
``u_cfg_port.read_data[0]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[0]$_SDFFE_PP0P_``  path delay  927.7       ``u_cfg_port.read_data[0]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 98.0 ps
========================================  =============================================  ==========  ==========  =======================================================================

Hold, mode shift, corner FF, the worst 3 of 10 paths in ``build/signoff/rde/timing/shift/FF/hold.rpt``:

==========================================  =========================================  =====  ==========  ========================================================================================
Start                                       End                                        Group  Slack (ps)  Limited by
==========================================  =========================================  =====  ==========  ========================================================================================
``u_context_store.park_state[22]$_DFF_P_``  ``u_context_store.u_bank0_state.u_macro``  clk    12.2        macro ``u_context_store.u_bank0_state.u_macro/wd_in[54]`` (fakeram_256x64), hold 50.0 ps
``u_cfg_port.g_stage[1].value[2]$_DFF_P_``  ``u_program.u_memory.u_macro``             clk    12.3        macro ``u_program.u_memory.u_macro/wd_in[34]`` (fakeram7_64x256), hold 50.0 ps
``u_cfg_port.g_stage[0].value[2]$_DFF_P_``  ``u_program.u_memory.u_macro``             clk    12.4        macro ``u_program.u_memory.u_macro/wd_in[2]`` (fakeram7_64x256), hold 50.0 ps
==========================================  =========================================  =====  ==========  ========================================================================================

Worst paths, ECO revision
-------------------------

Setup, mode func, corner SS, the worst 3 of 15 paths in ``build/eco_signoff/timing/func/SS/setup.rpt``:

====================================  ===================  =====  ==========  ================================================
Start                                 End                  Group  Slack (ps)  Limited by
====================================  ===================  =====  ==========  ================================================
``u_egress.out_header[377]$_DFF_P_``  ``out_header[377]``  clk    84.5        ``output6620`` (HB1xp67_ASAP7_75t_R), 136.8 ps
``u_egress.out_header[192]$_DFF_P_``  ``out_header[192]``  clk    93.9        ``output6415`` (HB1xp67_ASAP7_75t_R), 145.6 ps
``u_egress.out_header[501]$_DFF_P_``  ``out_header[501]``  clk    96.2        ``rebuffer7234`` (HB1xp67_ASAP7_75t_R), 140.1 ps
====================================  ===================  =====  ==========  ================================================

Hold, mode func, corner FF, the worst 3 of 10 paths in ``build/eco_signoff/timing/func/FF/hold.rpt``:

==========================================  =========================================  =====  ==========  ========================================================================================
Start                                       End                                        Group  Slack (ps)  Limited by
==========================================  =========================================  =====  ==========  ========================================================================================
``u_context_store.park_state[22]$_DFF_P_``  ``u_context_store.u_bank0_state.u_macro``  clk    12.2        macro ``u_context_store.u_bank0_state.u_macro/wd_in[54]`` (fakeram_256x64), hold 50.0 ps
``u_cfg_port.g_stage[1].value[2]$_DFF_P_``  ``u_program.u_memory.u_macro``             clk    12.3        macro ``u_program.u_memory.u_macro/wd_in[34]`` (fakeram7_64x256), hold 50.0 ps
``u_context_store.park_meta[10]$_DFF_P_``   ``u_context_store.u_bank1_state.u_macro``  clk    12.4        macro ``u_context_store.u_bank1_state.u_macro/wd_in[10]`` (fakeram_256x64), hold 50.0 ps
==========================================  =========================================  =====  ==========  ========================================================================================

Setup, mode shift, corner SS, the worst 3 of 15 paths in ``build/eco_signoff/timing/shift/SS/setup.rpt``:

========================================  =============================================  ==========  ==========  =======================================================================
Start                                     End                                            Group       Slack (ps)  Limited by
========================================  =============================================  ==========  ==========  =======================================================================
``u_cfg_port.read_data[3]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[3]$_SDFFE_PP0P_``  path delay  915.8       ``u_cfg_port.read_data[3]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 139.9 ps
``u_cfg_port.read_data[2]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[2]$_SDFFE_PP0P_``  path delay  927.7       ``u_cfg_port.read_data[2]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 137.6 ps
``u_cfg_port.read_data[0]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[0]$_SDFFE_PP0P_``  path delay  927.7       ``u_cfg_port.read_data[0]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 98.0 ps
========================================  =============================================  ==========  ==========  =======================================================================

Hold, mode shift, corner FF, the worst 3 of 10 paths in ``build/eco_signoff/timing/shift/FF/hold.rpt``:

==========================================  =========================================  =====  ==========  ========================================================================================
Start                                       End                                        Group  Slack (ps)  Limited by
==========================================  =========================================  =====  ==========  ========================================================================================
``u_context_store.park_state[22]$_DFF_P_``  ``u_context_store.u_bank0_state.u_macro``  clk    12.2        macro ``u_context_store.u_bank0_state.u_macro/wd_in[54]`` (fakeram_256x64), hold 50.0 ps
``u_cfg_port.g_stage[1].value[2]$_DFF_P_``  ``u_program.u_memory.u_macro``             clk    12.3        macro ``u_program.u_memory.u_macro/wd_in[34]`` (fakeram7_64x256), hold 50.0 ps
``u_context_store.park_meta[10]$_DFF_P_``   ``u_context_store.u_bank1_state.u_macro``  clk    12.4        macro ``u_context_store.u_bank1_state.u_macro/wd_in[10]`` (fakeram_256x64), hold 50.0 ps
==========================================  =========================================  =====  ==========  ========================================================================================

The ECO's worst setup paths are east outputs whose port buffer is a hold-delay cell (``HB1xp67``), placed there by hold repair in the base.
The east outputs had +128.8 ps of hold at FF after the ECO's routing (``08_eco.rst``), so swapping those cells for plain buffers is the next thing to try if the 590 ps budget grows further.
The worst hold paths of both revisions are the SRAM write inputs, whose Liberty asks 50 ps of hold, and are unchanged by the ECO.

Project checks and views
------------------------

After the sign-offs, the same run passed the project's checks on each final netlist and built and checked the views of each revision:

.. code-block:: text

   base:  SCAN PASS (32 chains)   XPROP PASS   targets: 12 passed, 0 failed
   ECO:   eco cells, taps, macros, pins and budgets PASS   SCAN PASS   XPROP PASS   targets: 12 passed, 0 failed
   base:  views: every view checked   views_ports: every arc within 2 ps   views_signoff: every slack within 1 ps of sign-off
   ECO:   views: every view checked   views_ports: every arc within 2 ps   views_signoff: every slack within 1 ps of sign-off

The largest endpoint difference between a fresh session from the views and sign-off was 0.33 ps in the base and 0.53 ps in the ECO revision.
``make signoff`` ended without an error.

Not checked in this run: the DRC deck ran on the same 114 of 570 windows in each revision, the ECO's other windows were not checked by further draws, and the Liberty views were compared with the flat block only in the functional mode.
