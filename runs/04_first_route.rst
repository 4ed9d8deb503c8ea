First routing and timing sign-off
=================================

Runs: ``make final`` at ``KEY_BYTES`` = 16 and then 15, 8 threads for the router, commits f880f3b to 190a662.

The first detailed route left 7 router faults.
Four south pins on M5 sat on VSS stripes of the grid.
The pins now avoid the stripe pairs, and the power stage stops on any pin that touches a stripe.
The next route had no fault.

After routing, 34 slew violations remained, all on hold buffers and one port-buffer input.
A ``repair_design`` after each hold pass removed them.

Sign-off asks for a buffer at every port, and the placed design had none, so ``buffer_ports`` now runs at placement.
Placed setup slack fell from +112 to +65 ps on the same netlist, and the routed slack stayed positive.

Figures of the routed design at ``KEY_BYTES`` = 15, from the flow's reports and from ``signoff run --only slack,electrical,clocks``:

==================================  =====================  ==========================
Item                                Flow (12_route)        Sign-off
==================================  =====================  ==========================
setup WNS, SS                       +89.3 ps               +98 ps
hold WNS, FF                        +4.5 ps                +3.9 ps
global route overflow               0
router violations                   0
clock skew, clk, SS                 26.5 ps                26 ps
port registers from the mean        11.5 ps                12.8 ps (bar 58.8 ps)
SRAM clock-pin slew                 36 ps at SS            37.9 ps at TT (bar 60 ps)
hold buffers                        1,556
==================================  =====================  ==========================

The hold margin at FF is thin, and there is no repair on the routed, extracted design.
The clocks check alone took 32 minutes.

The reports of these two routes were not kept.
The flow repeats the second one exactly up to ``12_route`` (+89.3 ps and +4.5 ps), and its own routed reports, in which ``scan_en`` is free so that one table covers both modes, give these worst paths:

Setup, corner slow, the worst 3 of 20 paths in ``build/pnr/12_route_setup.rpt``:

======================================  ========================================  =====  ==========  ====================================================================
Start                                   End                                       Group  Slack (ps)  Limited by
======================================  ========================================  =====  ==========  ====================================================================
``u_ingress.skid_count[0]$_SDFF_PP0_``  ``u_dispatch.packets[8]$_SDFF_PP0_``      clk    89.3        ``_050730_`` (AO332x1_ASAP7_75t_R), 67.3 ps
``u_ready_lists.head[191]$_DFFE_PP_``   ``u_dispatch.credits[2]$_SDFF_PP0_``      clk    92.7        ``u_ready_lists.head[191]$_DFFE_PP_`` (SDFHx1_ASAP7_75t_R), 107.5 ps
``u_ready_lists.head[129]$_DFFE_PP_``   ``u_ready_lists.pending_half$_DFFE_PP_``  clk    94.4        ``_051766_`` (OR4x2_ASAP7_75t_R), 111.3 ps
======================================  ========================================  =====  ==========  ====================================================================

Hold, corner fast, the worst 3 of 10 paths in ``build/pnr/12_route_hold.rpt``:

===========================================  ==========================================  =====  ==========  ===============================================================================
Start                                        End                                         Group  Slack (ps)  Limited by
===========================================  ==========================================  =====  ==========  ===============================================================================
``scan_in[27]``                              ``u_egress.g_slot[5].header[159]$_DFF_P_``  clk    4.5         ``hold8963`` (HB1xp67_ASAP7_75t_R), 28.8 ps
``scan_in[29]``                              ``u_egress.g_slot[6].header[140]$_DFF_P_``  clk    5.6         ``hold9034`` (HB1xp67_ASAP7_75t_R), 24.0 ps
``u_cfg_port.g_stage[3].value[12]$_DFF_P_``  ``u_program.u_memory.u_macro``              clk    7.1         macro ``u_program.u_memory.u_macro/wd_in[108]`` (fakeram7_64x256), hold 50.0 ps
===========================================  ==========================================  =====  ==========  ===============================================================================

