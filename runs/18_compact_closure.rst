Compact derivative: sign-off and comparison with the base
=========================================================

Runs: the sign-off of the fourth layout of ``17_compact_floorplan.rst`` (``signoff run signoff/rde_compact.toml``, every check, 10 threads, into ``build/signoff/rde_compact``), the targets check on it, the layout of commit e092452 with the base's south pin order (final DEF SHA-256 d71a9621), and that layout's sign-off in the release 1.2 run of commit f4d8ca3 (``20_release_1_2.rst``).

Sign-off of the fourth layout
-----------------------------

The fourth layout, the first to route clean, passed every sign-off check but the mutant score and the record, which had no row for the new level yet:

.. code-block:: text

   SIGNOFF FAIL rde_compact (not signed off): 27 passed; failed: record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Setup was +104.5 ps at SS and hold +11.3 ps at FF in both modes, the static drop 1.19% (VDD) and 1.13% (VSS), and the DRC draw of 92 windows had no marker beyond stock rules.
The project's targets check then failed one item: its free south pins were out of the base's order at 128 of 152 places, and 87 of them on the other of M5 and M7.
The base's pin order and layers are part of the derivative's definition, so the next layout (commit e092452) places the south pins in the base's order on the base's layers, and nothing else changed.
Its flow gave +98.0 ps of setup at SS and +15.1 ps of hold at FF, against +73.5 and +15.1 ps for the fourth layout, and it routed with no violation.

Worst paths
-----------

Before: the flow's last stage (``12_hold``) of the layout with the base's pin order, timed with ``scan_en`` free.

Setup, corner slow, the worst 3 of 20 paths in ``build/rde_compact/12_hold_setup.rpt``:

=======================================  ===========================================  =====  ==========  ======================================================================
Start                                    End                                          Group  Slack (ps)  Limited by
=======================================  ===========================================  =====  ==========  ======================================================================
``u_context_alloc.free[80]$_SDFF_PP1_``  ``u_context_store.park_context[0]$_DFF_P_``  clk    98.0        ``u_context_alloc.free[80]$_SDFF_PP1_`` (SDFHx1_ASAP7_75t_R), 114.6 ps
``u_context_alloc.free[1]$_SDFF_PP1_``   ``u_context_store.park_context[3]$_DFF_P_``  clk    102.2       ``u_context_alloc.free[1]$_SDFF_PP1_`` (SDFHx1_ASAP7_75t_R), 112.8 ps
``u_context_alloc.free[49]$_SDFF_PP1_``  ``u_context_store.park_context[2]$_DFF_P_``  clk    105.5       ``u_context_alloc.free[49]$_SDFF_PP1_`` (SDFHx1_ASAP7_75t_R), 111.6 ps
=======================================  ===========================================  =====  ==========  ======================================================================

Hold, corner fast, the worst 3 of 10 paths in ``build/rde_compact/12_hold_hold.rpt``:

==================================================  ==================================================  =====  ==========  ================================================================================
Start                                               End                                                 Group  Slack (ps)  Limited by
==================================================  ==================================================  =====  ==========  ================================================================================
``in_header[88]``                                   ``u_ingress.port_header[88]$_DFF_P_``               clk    15.1        ``hold10220`` (HB3xp67_ASAP7_75t_R), 34.3 ps
``u_match.g_valid[2].valid_bits[94]$_SDFFE_PP0P_``  ``u_match.g_valid[1].valid_bits[64]$_SDFFE_PP0P_``  clk    15.1        ``u_match.g_valid[2].valid_bits[94]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 45.6 ps
``u_match.lookup_header[504]$_DFF_P_``              ``u_match.match_header[504]$_DFF_P_``               clk    15.1        ``u_match.lookup_header[504]$_DFF_P_`` (SDFHx1_ASAP7_75t_R), 40.5 ps
==================================================  ==================================================  =====  ==========  ================================================================================

After: the same layout's sign-off in the release 1.2 run.

Setup, mode func, corner SS, the worst 3 of 15 paths in ``build/signoff/rde_compact/timing/func/SS/setup.rpt``:

=======================================  ===========================================  =====  ==========  ======================================================================
Start                                    End                                          Group  Slack (ps)  Limited by
=======================================  ===========================================  =====  ==========  ======================================================================
``u_context_alloc.free[80]$_SDFF_PP1_``  ``u_context_store.park_context[0]$_DFF_P_``  clk    106.8       ``u_context_alloc.free[80]$_SDFF_PP1_`` (SDFHx1_ASAP7_75t_R), 112.5 ps
``u_context_alloc.free[49]$_SDFF_PP1_``  ``u_context_store.park_context[2]$_DFF_P_``  clk    113.8       ``u_context_alloc.free[49]$_SDFF_PP1_`` (SDFHx1_ASAP7_75t_R), 109.9 ps
``u_context_alloc.free[1]$_SDFF_PP1_``   ``u_context_store.park_context[3]$_DFF_P_``  clk    120.4       ``u_context_alloc.free[1]$_SDFF_PP1_`` (SDFHx1_ASAP7_75t_R), 111.4 ps
=======================================  ===========================================  =====  ==========  ======================================================================

Hold, mode func, corner FF, the worst 3 of 10 paths in ``build/signoff/rde_compact/timing/func/FF/hold.rpt``:

==================  ======================================  =====  ==========  ============================================
Start               End                                     Group  Slack (ps)  Limited by
==================  ======================================  =====  ==========  ============================================
``in_header[235]``  ``u_ingress.port_header[235]$_DFF_P_``  clk    8.9         ``hold10379`` (HB2xp67_ASAP7_75t_R), 25.9 ps
``in_header[137]``  ``u_ingress.port_header[137]$_DFF_P_``  clk    9.0         ``hold11086`` (HB3xp67_ASAP7_75t_R), 33.4 ps
``in_header[246]``  ``u_ingress.port_header[246]$_DFF_P_``  clk    9.1         ``hold10388`` (HB2xp67_ASAP7_75t_R), 27.6 ps
==================  ======================================  =====  ==========  ============================================

Setup, mode shift, corner SS, the worst 3 of 15 paths in ``build/signoff/rde_compact/timing/shift/SS/setup.rpt``:

========================================  =============================================  ==========  ==========  =======================================================================
Start                                     End                                            Group       Slack (ps)  Limited by
========================================  =============================================  ==========  ==========  =======================================================================
``u_cfg_port.read_data[1]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[1]$_SDFFE_PP0P_``  path delay  942.7       ``u_cfg_port.read_data[1]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 126.1 ps
``u_cfg_port.read_data[4]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[4]$_SDFFE_PP0P_``  path delay  945.1       ``u_cfg_port.read_data[4]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 122.3 ps
``u_cfg_port.read_data[5]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[5]$_SDFFE_PP0P_``  path delay  948.4       ``u_cfg_port.read_data[5]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 120.4 ps
========================================  =============================================  ==========  ==========  =======================================================================

Hold, mode shift, corner FF, the worst 3 of 10 paths in ``build/signoff/rde_compact/timing/shift/FF/hold.rpt``:

==================  ======================================  =====  ==========  ============================================
Start               End                                     Group  Slack (ps)  Limited by
==================  ======================================  =====  ==========  ============================================
``in_header[235]``  ``u_ingress.port_header[235]$_DFF_P_``  clk    8.9         ``hold10379`` (HB2xp67_ASAP7_75t_R), 25.9 ps
``in_header[137]``  ``u_ingress.port_header[137]$_DFF_P_``  clk    9.0         ``hold11086`` (HB3xp67_ASAP7_75t_R), 33.4 ps
``in_header[246]``  ``u_ingress.port_header[246]$_DFF_P_``  clk    9.1         ``hold10388`` (HB2xp67_ASAP7_75t_R), 27.6 ps
==================  ======================================  =====  ==========  ============================================

The worst setup path is the allocator's find-first into the park context, with its launching register the largest stage, as in the speed grade.
The worst hold ends are the west input registers, at +8.9 to +9.1 ps.
20 of them, all ``u_ingress.port_header`` bits, end between +8.9 and +10.0 ps, below the +10 ps that the specification keeps for flat chip timing, while the flow's last stage put them at +15.1 ps and more (the base's worst hold, +12.2 ps, is at an SRAM write input).
On the worst, ``in_header[235]``, the flow reads +16.1 ps and sign-off +8.9 ps.
1.9 ps of the 7.2 ps lie in the reference edge of the input delay, the register nearest the mean arrival, which the flow picks in a session with both corners loaded (``u_action_merge.done_header[13]``, 155.3 ps early at FF) and sign-off at FF alone (``u_match.g_valid[2].valid_bits[63]``, 153.4 ps).
The rest lies in the two extractions: sign-off's capture clock arrives 2.6 ps later and its data path is 2.6 ps faster than the flow's.
A hold margin of about 18 ps on these port paths in the derivative's hold stage, or a hold stage timed on sign-off's own parasitics at FF alone, would close them; either changes the layout and needs a new release run, so neither was made.

Comparison with the base
------------------------

Both columns come from the release 1.2 run: its sign-offs for timing, drop, skew, power and wirelength, its views for the insertion delays (``rde_func_clocks.txt``), ``scripts/cell_classes.py`` on the final DEFs for the cells, and ``make congestion-map`` and ``make congestion-compact`` on the same layouts for the first global route.

=====================================  ======================  ======================
Figure                                 Base (``rde``)          Compact (``rde_compact``)
=====================================  ======================  ======================
outline                                298.944 x 186.840 um    266.976 x 166.860 um
die area                               55,855 um2              44,548 um2
starting utilization                   52.05%                  65.26%
standard-cell area, final              9,481 um2               9,612 um2
wirelength, routed                     786,514 um              785,876 um
first global route, band's worst cut   59.8% of 3,449 tracks   82.2% of 2,205 tracks
  (M2, M4 and M6)                      (x = 225.7 um)          (x = 107.7 um)
standard cells, final                  55,389                  57,664
hold buffers                           3,022                   3,876
buffers, inverters                     3,893, 13,031           4,698, 13,557
RVT / LVT / SLVT                       53,963 / 1,419 / 7      53,584 / 4,071 / 9
setup slack, func, SS                  +98.1 ps                +106.8 ps
setup slack, shift, SS                 +915.8 ps               +942.7 ps
hold slack, func and shift, FF         +12.2 ps                +8.9 ps
clock skew, clk                        26.3 ps                 38.7 ps
port registers from the mean           12.8 ps                 14.5 ps
worst clock-pin slew, TT               37.9 ps                 53.4 ps
insertion delay, clk, SS / TT / FF     248.9 / 184.7 / 149.5   277.9 / 205.4 / 165.6
insertion delay, cfg_clk               106.0 / 77.2 / 61.4     105.3 / 76.4 / 60.6
static IR drop, VDD / VSS              1.71% / 1.66%           1.19% / 1.14%
power on the workload, TT              108.0 mW                108.1 mW
=====================================  ======================  ======================

The derivative holds the same netlist in 80% of the area.
Its first global route uses 82% of the band's M2, M4 and M6 tracks at the band's most crowded cut (x = 107.7 um, at the third channel's mouth), against 60% in the base, and its long buses take M6 over the macro rows, so that its wirelength is the base's to within 1%.
Repair added 854 hold buffers, 805 buffers and 526 inverters more than in the base, mostly on the longer paths of the egress queue, which no longer fits in the east and spreads west along the band (``17_compact_floorplan.rst``), and 2,652 more cells went to LVT.
Its ``clk`` tree is 29 ps longer at SS and its skew 14 ps larger, because the port-register columns in the 12 um edge strips and the egress slots spread over the band make longer leaves.
The worst clock slew of the block at TT, 53.4 ps against the limit of 60 ps (the base's worst is 37.9 ps), is at a leaf buffer (BUFx12f) that drives 815 west port registers over 29 um of the west strip; the fourth layout's worst was 57.9 ps at such a leaf of 639 registers.
The static drop is lower than the base's, because the smaller core puts every cell nearer the M9 supply pins.

Not checked here
----------------

The targets check holds the port registers to 30 ps of their mean, tighter than the 58.8 ps of the specification, and sign-off's clocks check holds them to 58.8 ps.
The power and the drop rest on the SRAMs' assumed full-rate figures.
