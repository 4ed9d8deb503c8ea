Release 1.5
===========

Release 1.5 carries the register-port mend of ``27_register_port_reset.rst`` into every level by laying each out again from the mended RTL, and signs off the ECO and metal-only revisions against their own locked limits, which hold the 610 and 590 ps link budgets.
Its layouts come from two runs, each in a clean clone whose ``build`` was a link to an empty folder under ``/var/cache``.

The runs
--------

.. code-block:: text

   commit 64df835, /work/release15:  make signoff SIGNOFF_FLAGS=--record
                                     started 03:20:01, ended 07:18:39, 239 minutes, exit 2
   commit 0c5b77c, /work/release15c: make compact; make signoff-compact SIGNOFF_FLAGS=--record;
                                     make checks-compact; make views-compact; make check-views-compact

The first run synthesized the mended RTL, ran the base flow to GDS, built the ECO revision, the speed grade, the compact derivative and the metal-only revision's patched sources side by side, then the metal-only change on the new ECO revision, and signed the five levels off one at a time on 12 threads, with the project's checks and views beside them.
Each sign-off took 30 to 35 minutes, against about 15 in release 1.4, with the views and checks of the other levels running beside it; the first one also shared the machine with a partial sign-off and a mutant check in the working folder.

.. code-block:: text

   SIGNOFF OPEN rde (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rde_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rde_1ghz (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rde_compact (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rde_metal_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The compact derivative of this run (final DEF ``40549cca...``) passed sign-off, but the project's own checks failed it twice, so the run ended with exit 2 and that layout is not released:

.. code-block:: text

   FAIL     pin order of the base: ... 2 differences ['south: scan_out[10] at place 21, where the base has scan_in[10]',
            "south: 53 pins on another layer than in the base ['scan_out[4]', 'scan_out[5]']"]
   FAIL     clock leaf span: target at most 30 um on every leaf net, measured largest 1 sinks (1 registers), span 54.46 um,
            slew 17.6 ps at TT, net clknet_leaf_90__017327_ from BUFx8_ASAP7_75t_L, 2 leaves over
   FAIL     pin order along the edges: base west 546, east 546, south 152, 1 edges differ ['south: scan_out[10] at place 21, ...']

The base laid out from the mended RTL orders and layers its south pins otherwise, while the compact derivative still followed the old base's list.
The tree builder had also left a leaf buffer 54 um from its only sink, which the leaf fit skipped because it split only leaves of two sinks or more, and a two-sink leaf fitted to 29.3 um ended at 30.02 um after routing.
Commit 0c5b77c writes the south pin list again from the new base, moves a lone sink's buffer to it, and fits the compact derivative's leaves to 29 um.
The base has no single-sink leaf over the bound at its tree stage and keeps the 30 um fit, and the base built at 0c5b77c in the second clone is byte for byte the first run's (``ab3ff9d4``), so the commits between change no other level.
In the second clone ``make compact`` built the compact derivative byte for byte as the working folder had (``cd226081``), and its sign-off with ``--record`` took 40 minutes beside a CI run and a DRC draw:

.. code-block:: text

   SIGNOFF OPEN rde_compact (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO revision, the speed grade and the metal-only revision built there at 0c5b77c are byte for byte the first run's as well.
``runs/signoff.csv`` holds the first run's rows of four levels and the second run's rows of the compact derivative.

Layouts
-------

==================  ====================================================================  ========
Level               Final DEF SHA-256                                                     Commit
==================  ====================================================================  ========
base                ``ab3ff9d442b35950c4060f6284ce580dbaf0d0bb107fba034b7708d6c0d1be19``  64df835
ECO revision        ``73a95c49de6d0480bc7fdd8e022594e90ae811b5d2fa1f2762a6ee1c260f7e11``  64df835
speed grade         ``226da528f0015811386a3276d0872592696794312fa65e8bd265a7f9e4aac4ae``  64df835
compact derivative  ``cd2260819f1f220f1a18e0a85e2f0d225a1fe811aa3e2119fff00fa0afadcf27``  0c5b77c
metal-only          ``c1e2519aaeccdd9147981f9b35ceb3afc5d42608e19dddfa6d61b4bf97fb7f57``  64df835
==================  ====================================================================  ========

Each is also what the working folder built from the same files.
The metal-only revision's comparisons against the ECO revision of the same run are those of ``27_register_port_reset.rst``: 26 nets routed again, every held net and every cell, pin, supply and fill shape as in the start, and the masks M2 to M7 and V1 to V6 changed with no base layer.
Sign-off's frozen check of the revision passed its base layers, ports, pins, pin order, outline and clock tree, with ``spare_13_16`` the one listed sink added.

Figures
-------

Worst slack in ps (setup at SS, hold at FF, both in the ``func`` mode unless named), against release 1.4 (``26_release_1_4.rst``):

==================  ==============  ==============  ===============  ================  ==================
Figure              Base            ECO revision    Speed grade      Compact           Metal-only
==================  ==============  ==============  ===============  ================  ==================
setup, SS           +74.4 (+108.7)  +61.8 (+71.6)   +17.8 (+18.5)    +103.9 (+85.1)    +63.4 (+71.6)
hold, FF            +12.4 (+12.5)   +12.4 (+11.1)   +12.4 (+12.5)    +11.5 (+12.6)     +12.5 (+10.9)
setup, SS, shift    +919.2          +919.2          +743.2           +947.2            +919.1
port skew, SS       19.0            19.0            19.0             26.2              19.0
clock skew, SS      34.3            36.6            34.3             47.8              36.6
clock-pin slew, TT  36.9            36.9            36.9             36.5              36.9
static drop, VDD    1.70%           1.70%           1.99%            1.19%             1.70%
power (mW)          108.2           108.2           125.6 at 1 GHz   108.2             108.2
==================  ==============  ==============  ===============  ================  ==================

Excerpts of each level's sign-off report (``report.json``: worst setup, output setup and hold, port-register skew and clock-pin slew, drop):

.. code-block:: text

   rde
      slack  setup/func/SS          0.074405 ns (at least 0), u_context_alloc.free[17]$_SDFF_PP1_/QN to u_context_store.park_context[2]$_DFF_P_/D
      slack  output_setup/func/SS   0.18473 ns (at least 0), u_egress.out_header[412]$_DFF_P_/QN to out_header[412]
      slack  hold/func/FF           0.012444 ns (at least 0), cfg_addr[0] to u_cfg_port.address_capture[0]$_DFF_P_/D
      clocks port_skew/func/SS/clk  0.019011 ns (at most 0.0588), u_ingress.port_header[244]$_DFF_P_/CLK at 0.2742, mean 0.2932; 0 of 1151 port re
      clocks slew/func/TT           36.94 ps (at most 60), u_ingress.port_header[436]$_DFF_P_/CLK; 0 of 15212 pins over
      ir     drop/VDD               1.7004 % (at most 3), 11.9 mV at u_ready_lists.u_links.u_macro (60.912, 16.68)
   rde_eco
      slack  setup/func/SS          0.074406 ns (at least 0), u_context_alloc.free[17]$_SDFF_PP1_/QN to u_context_store.park_context[2]$_DFF_P_/D
      slack  output_setup/func/SS   0.06179 ns (at least 0), u_egress.out_header[199]$_DFF_P_/QN to out_header[199]
      slack  hold/func/FF           0.012444 ns (at least 0), cfg_addr[0] to u_cfg_port.address_capture[0]$_DFF_P_/D
      clocks port_skew/func/SS/clk  0.018989 ns (at most 0.0588), u_ingress.port_header[244]$_DFF_P_/CLK at 0.2742, mean 0.2932; 0 of 1151 port re
      clocks slew/func/TT           36.94 ps (at most 60), u_ingress.port_header[436]$_DFF_P_/CLK; 0 of 15212 pins over
      ir     drop/VDD               1.7004 % (at most 3), 11.9 mV at u_ready_lists.u_links.u_macro (60.912, 16.68)
   rde_1ghz
      slack  setup/func/SS          0.017768 ns (at least 0), u_egress.sent_shadow$_SDFF_PP0_/QN to u_cfg_port.departures[31]$_SDFF_PP0_/D
      slack  output_setup/func/SS   0.056257 ns (at least 0), u_egress.out_header[369]$_DFF_P_/QN to out_header[369]
      slack  hold/func/FF           0.012444 ns (at least 0), cfg_addr[0] to u_cfg_port.address_capture[0]$_DFF_P_/D
      clocks port_skew/func/SS/clk  0.019011 ns (at most 0.05), u_ingress.port_header[244]$_DFF_P_/CLK at 0.2742, mean 0.2932; 0 of 1151 port regi
      clocks slew/func/TT           36.94 ps (at most 60), u_ingress.port_header[436]$_DFF_P_/CLK; 0 of 15212 pins over
      ir     drop/VDD               1.9929 % (at most 3), 13.9 mV at u_ready_lists.u_links.u_macro (60.912, 16.68)
   rde_compact
      slack  setup/func/SS          0.1039 ns (at least 0), u_ingress.skid_count[1]$_SDFF_PP0_/QN to u_dispatch.packets[8]$_SDFF_PP0_/D
      slack  output_setup/func/SS   0.18327 ns (at least 0), u_egress.out_header[453]$_DFF_P_/QN to out_header[453]
      slack  hold/func/FF           0.011465 ns (at least 0), u_egress.g_slot[1].header[82]$_DFF_P_/QN to u_egress.g_slot[7].header[238]$_DFF_P_/S
      clocks port_skew/func/SS/clk  0.021843 ns (at most 0.0588), u_egress.out_header[275]$_DFF_P_/CLK at 0.2941, mean 0.2723; 0 of 1153 port regi
      clocks slew/func/TT           36.468 ps (at most 60), u_cfg_port.g_stage[7].value[23]$_DFF_P_/CLK; 0 of 15212 pins over
      ir     drop/VDD               1.1943 % (at most 3), 8.36 mV at u_ready_lists.u_links.u_macro (80.508, 16.68)
   rde_metal_eco
      slack  setup/func/SS          0.074418 ns (at least 0), u_context_alloc.free[17]$_SDFF_PP1_/QN to u_context_store.park_context[2]$_DFF_P_/D
      slack  output_setup/func/SS   0.063448 ns (at least 0), u_egress.out_header[199]$_DFF_P_/QN to out_header[199]
      slack  hold/func/FF           0.01245 ns (at least 0), u_key_extract.key_header[454]$_DFF_P_/QN to u_match.lookup_header[454]$_DFF_P_/D
      clocks port_skew/func/SS/clk  0.018994 ns (at most 0.0588), u_ingress.port_header[244]$_DFF_P_/CLK at 0.2742, mean 0.2932; 0 of 1151 port re
      clocks slew/func/TT           36.94 ps (at most 60), u_ingress.port_header[436]$_DFF_P_/CLK; 0 of 15213 pins over
      ir     drop/VDD               1.7004 % (at most 3), 11.9 mV at u_ready_lists.u_links.u_macro (60.912, 16.68)

The worst setup path of the base, the speed grade aside, runs from ``u_context_alloc.free[17]`` into ``u_context_store.park_context[2]``, and that of the ECO and metal-only revisions is the moved east output ``out_header[199]`` against its 590 ps budget.
The worst hold at FF is a register-port input (``cfg_addr[0]`` into its capture register) in the base, the ECO revision and the speed grade.
Against release 1.4 setup fell at the base (by 34 ps), the ECO and metal-only revisions and the speed grade, and rose at the compact derivative, and the base's ``clk`` insertion delay rose from 262 to 293 ps at SS; all stay within their limits, and the cause was not examined.
The new register ``u_cfg_reset_core.reset_done`` is timed for recovery and removal from the release stage that clears it, with +1,046 ps and +17.7 ps at the worst corners.

Checks
------

The project's checks of the first run passed at the base, the ECO revision, the speed grade and the metal-only revision: scan shift through all 32 chains (31 of 486 flip-flops and one of 139; the metal-only revision's chain 13 holds 487), the four-state reset check, and the targets check (20, 21, 22 and 22 items).
Their views matched sign-off within 1 ps at every endpoint (largest difference 0.01 ps), in both modes at SS and FF.
At 0c5b77c the compact derivative passed its targets check (30 items, the base's pin order with no difference and the widest leaf 26.78 um), the scan and four-state reset checks, the comparison of its LEF abstract with the base's (pin names, directions and order along every edge) and the check of its views against its sign-off (every endpoint within 1 ps, 0.00 ps at the worst of each mode and corner).

The mutant score is the only open item at every level: 25 of 30 at the four levels on the release RTL, with the survivors 8, 9, 13, 17 and 19 of release 1.4, and 24 of 30 at the metal-only revision on its patched sources, with survivor 30 as well (``signoff/pending``).
The mended RTL changes no survivor.
The ``rde_action_merge`` entry, whose reason starts with ``tool:``, was tried again without the entry (a copy of ``signoff/rde.toml``, ``--only mutants``): with signoff 1.6d the workload run still fails with no mutant on (2,387 errors), so the entry stays.

DRC
---

Each sign-off ran the deck on a seeded fifth of the die's 10 um windows, none with a marker beyond stock rules.
The metal-only revision's 26 rerouted nets cross 15 windows, and its sign-off draw took 5 of them.
One more draw of the metal-only revision (seed 21, ``--only drc``, 54 minutes on 3 threads beside the other runs) passed, took 54 windows not seen before (168 of 570 with the sign-off draw) and one more of the crossed windows, 6 of 15 in all (``scripts/drc_windows.py --nets``).
The crossed windows (11, 1), (11, 2), (14, 2), (11, 3), (12, 3), (11, 4), (12, 4), (14, 4) and (13, 5), by column and row from the south, stay unchecked; a second draw was not run, for time.

CI
--

.ci/run with an empty HOME passed in a clean clone of commit 0c5b77c (exit 0, 36 minutes, on a machine loaded by the compact derivative's sign-off and a DRC draw); the commits after it change only documents and run records.
