Whole sign-off from a clean checkout
====================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit fd35160, which rebuilt synthesis and the whole layout flow to GDS and then ran every sign-off check in both modes at every corner and the project's own checks on the final netlist.
The flow took about 5 minutes and the sign-off 50 minutes on 6 threads.

The flow repeated the earlier run exactly (routed slack +89.3 ps setup at SS and +4.5 ps hold at FF in the flow's own report), and the sign-off gave the same figures as the first whole run (``05_signoff_1.rst``).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1007 s
   PASS  ir           2 of 2 items passed, 2162 s
   PASS  clocks       16 of 16 items passed, 2436 s
   PASS  drc          3 of 3 items passed, 2964 s
   OPEN  mutants      2 of 3 items passed, 3002 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rde (not signed off): 27 passed; open: mutants

The project's own checks on the final netlist:

.. code-block:: text

   scan: 32 passed, 0 failed
   xprop: 7 passed, 0 failed
   PASS     SRAM clock-pin slew: target at most 60 ps, measured 37.3 ps at u_match.u_way3_action.u_macro/clk
   PASS     one-pass latency: target at most 11 cycles, FIGURE single_pass_latency_cycles of the latency run, measured 8 cycles, run passed
   targets: 12 passed, 0 failed

``runs/signoff.csv`` holds the 18 recorded figures of this run.
The only open item is the mutant score (25 of 30 against 26), listed in ``signoff/pending``.
The DRC deck ran on 114 of the die's 570 windows, as sign-off chooses for a die of this size.

Worst paths
-----------

The tables below were read afterwards from the sign-off timing reports of this layout kept in the build folder, written at 19:31 on 2026-12-20 by a whole sign-off of the same layout, with the same worst figures (setup +98.1 ps, hold +3.9 ps).
The worst setup paths end in the dispatcher's packet counter and credits and in the ready lists' head logic; the worst hold paths start at scan inputs and end at SRAM write inputs.

Setup, mode func, corner SS, the worst 3 of 15 paths in ``build/signoff/rde/timing/func/SS/setup.rpt``:

======================================  ========================================  =====  ==========  ====================================================================
Start                                   End                                       Group  Slack (ps)  Limited by
======================================  ========================================  =====  ==========  ====================================================================
``u_ingress.skid_count[0]$_SDFF_PP0_``  ``u_dispatch.packets[8]$_SDFF_PP0_``      clk    98.1        ``_050730_`` (AO332x1_ASAP7_75t_R), 66.6 ps
``u_ready_lists.head[129]$_DFFE_PP_``   ``u_ready_lists.pending_half$_DFFE_PP_``  clk    103.9       ``_051766_`` (OR4x2_ASAP7_75t_R), 111.1 ps
``u_ready_lists.head[191]$_DFFE_PP_``   ``u_dispatch.credits[2]$_SDFF_PP0_``      clk    108.9       ``u_ready_lists.head[191]$_DFFE_PP_`` (SDFHx1_ASAP7_75t_R), 106.2 ps
======================================  ========================================  =====  ==========  ====================================================================

Hold, mode func, corner FF, the worst 3 of 10 paths in ``build/signoff/rde/timing/func/FF/hold.rpt``:

===========================================  ==========================================  =====  ==========  ========================================================================================
Start                                        End                                         Group  Slack (ps)  Limited by
===========================================  ==========================================  =====  ==========  ========================================================================================
``scan_in[27]``                              ``u_egress.g_slot[5].header[159]$_DFF_P_``  clk    3.9         ``hold8963`` (HB1xp67_ASAP7_75t_R), 27.5 ps
``u_context_store.park_meta[25]$_DFF_P_``    ``u_context_store.u_bank1_state.u_macro``   clk    4.1         macro ``u_context_store.u_bank1_state.u_macro/wd_in[25]`` (fakeram_256x64), hold 50.0 ps
``u_cfg_port.g_stage[3].value[12]$_DFF_P_``  ``u_program.u_memory.u_macro``              clk    4.7         macro ``u_program.u_memory.u_macro/wd_in[108]`` (fakeram7_64x256), hold 50.0 ps
===========================================  ==========================================  =====  ==========  ========================================================================================

Setup, mode shift, corner SS, the worst 3 of 15 paths in ``build/signoff/rde/timing/shift/SS/setup.rpt``:

========================================  =============================================  ==========  ==========  =======================================================================
Start                                     End                                            Group       Slack (ps)  Limited by
========================================  =============================================  ==========  ==========  =======================================================================
``u_cfg_port.read_data[3]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[3]$_SDFFE_PP0P_``  path delay  915.8       ``u_cfg_port.read_data[3]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 139.9 ps
``u_cfg_port.read_data[2]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[2]$_SDFFE_PP0P_``  path delay  927.7       ``u_cfg_port.read_data[2]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 137.5 ps
``u_cfg_port.read_data[0]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[0]$_SDFFE_PP0P_``  path delay  927.7       ``u_cfg_port.read_data[0]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 98.0 ps
========================================  =============================================  ==========  ==========  =======================================================================

Hold, mode shift, corner FF, the worst 3 of 10 paths in ``build/signoff/rde/timing/shift/FF/hold.rpt``:

===========================================  ==========================================  =====  ==========  ========================================================================================
Start                                        End                                         Group  Slack (ps)  Limited by
===========================================  ==========================================  =====  ==========  ========================================================================================
``scan_in[27]``                              ``u_egress.g_slot[5].header[159]$_DFF_P_``  clk    3.9         ``hold8963`` (HB1xp67_ASAP7_75t_R), 27.5 ps
``u_context_store.park_meta[25]$_DFF_P_``    ``u_context_store.u_bank1_state.u_macro``   clk    4.1         macro ``u_context_store.u_bank1_state.u_macro/wd_in[25]`` (fakeram_256x64), hold 50.0 ps
``u_cfg_port.g_stage[3].value[12]$_DFF_P_``  ``u_program.u_memory.u_macro``              clk    4.7         macro ``u_program.u_memory.u_macro/wd_in[108]`` (fakeram7_64x256), hold 50.0 ps
===========================================  ==========================================  =====  ==========  ========================================================================================

Next to try was hold repair on the routed and extracted design, which became the stage ``12_hold`` (``10_route_hold.rst``).

