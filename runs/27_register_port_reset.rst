Register-port reset with the core clock stopped
===============================================

The fault
---------

The locked testbench's ``cfg_reset`` run now gives six register-port resets with ``clk`` stopped and raises a request in the first ``cfg_clk`` cycle after each, before ``clk`` starts again; from the fourth round a core reset is given with ``clk`` stopped too.
On the RTL of release 1.4 (commit bc0cd08, every level and the metal-only revision's patched sources) it failed in the simulator:

.. code-block:: text

   rde_tb: test cfg_reset, seed 1, clk period 1.176 ns, KEY_BYTES 15
   ERROR at 28153.300 ns, cycle 23759: no acknowledge for the access to 0000
   BENCH FAIL: 1 errors

``cfg_rst_n`` has two synchronizers, ``u_cfg_reset`` on ``cfg_clk`` and ``u_cfg_reset_core`` on ``clk`` (``port_reset``).
A logic reset acts only at its own clock's edges, so with ``clk`` stopped the ``cfg_clk`` side left the reset first and raised the request level for the new request.
When ``clk`` started, ``port_reset`` cleared ``request_low_seen`` while the synchronized request level was already high.
That flag is set again only while the level is low, which needs the acknowledge, which needs an access, which needs the flag, so the port hung until another register-port reset was given with ``clk`` running.
The rule that the core side serves nothing until it has seen the request low covered only the order in which the ``clk`` side leaves the reset first.
A ``clk`` slower than ``cfg_clk`` gives the same order without any stop.

The mend
--------

``rde_reset_sync`` gives its port gate also as a register, ``reset_done``, which is cleared asynchronously with the release stage and set on the edge after the logic reset ends.
It falls at the assertion even with the clock stopped and rises only after that domain's logic has been reset, and as a register it cannot glitch into another domain.
The ``cfg_clk`` side of the register port starts a request only while ``reset_done`` of ``u_cfg_reset_core``, through ``rde_sync`` (``u_open_sync``), is high.
Whichever copy of the reset leaves last, no request level rises before the core side has been reset, and ``request_low_seen`` still covers the other order.
In normal operation the level is high and the handshake's timing does not change.

The new register is a ``DFFASRHQNx1``, like the other reset synchronizer stages, so it stays off the scan chains.
Sign-off's crossing check passed with ``u_cfg_reset_core.reset_done`` listed under the synchroniser scheme in every configuration (base, 5 of 5 items, in a partial run of the base before the release).
The SDC's bounds between ``clk`` and ``cfg_clk`` already cover the new crossing.

Tests
-----

=====================================================  ================================  ================================
Run                                                    RTL of release 1.4                Mended RTL
=====================================================  ================================  ================================
``cfg_reset``, seed 1, 850 MHz                         fails at 28,153 ns                passes
``cfg_reset``, seeds 1 to 3, 850 MHz and 1 GHz         \-                                passes (6 runs)
the other eleven runs of the testbench                 pass                              pass
metal-only revision's patched testbench, twelve runs   \-                                pass on the patched RTL
``make unit-register_reset`` (19 accesses)             11 errors                         0 errors
=====================================================  ================================  ================================

The locked run covers only a stopped ``clk`` at speed.
``tests/unit/tb_register_reset.sv`` runs the whole block through register-port resets with ``clk`` stopped and started 1 to 19 ``cfg_clk`` cycles later, with ``clk`` at 23, 41 and 97 ns, each alone and beside a core reset, at speed, and once from power-up with every register unknown (four-state).
Each round raises a request in the first ``cfg_clk`` cycle after the release and checks one acknowledge per request and the value of CONTROL.
On the RTL of release 1.4, 11 of its 19 accesses got no acknowledge: the rounds with ``clk`` started 7, 13 and 19 cycles after the request, the register-port reset alone at 23 ns, every round at 41 and 97 ns and the reads after them, and both resets with ``clk`` stopped.
The power-up round, the start after one cycle and the rounds at speed passed there.
On the mended RTL every access passes.
Power-up contents are covered by that four-state round alone, not by random two-state starts; sign-off's gate-level runs of the locked testbench start from three random states and from all ones.

Layouts
-------

The RTL change is carried into every level by a new run of its flow, from synthesis to GDS, so no level's layout is that of release 1.4.
The ECO revision is made again by ``make eco`` on the new base, the speed grade by its flavour step on the new base, and the compact derivative by its own flow.

The metal-only revision stays a change of the metal and via layers of the ECO revision, now of the new one.
Synthesis numbers its nets afresh, so ``eco/metal/patch.txt`` was written again by tracing the new ECO revision's netlist from the registers that keep their names (the table in the specification's "Gate-level patch").
The enable register, its write decode, the served-read decode and the scan order around ``u_cfg_port.enable`` are as before, on the leaf ``clknet_leaf_61_clk``.
No buffer now drives exactly the egress's copy of ``done_meta[31]``, so the nine slots and the ``out_meta`` bypass move to the AO22 one pin each, 11 moved pins in all, against 2 before.
The same ten spares of cluster 13 are used.
``make metal-netlist-equiv`` proved the patched netlist equal to the patched RTL in 28 s, and ``make metal`` then routed 26 nets again with 61,076 held:

.. code-block:: text

   route: 61076 nets held with 1414124 shapes, 26 nets to route
   route: 0 violations left by the router
   PASS: every held net's wiring and every cell, pin, supply and fill shape as in the start; changed nets within the signal layers
   12 of 50 layers differ: 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0
   PASS: no base layer differs

The masks that change are now M2 to M7 and V1 to V6; a rerouted net takes M7 over a short stretch (XOR area 0.15 um2 on M7 and 0.01 um2 on V6).
The stage's start checksum in ``eco/metal/route.mk`` is that of the new ECO revision's DEF.
The patch for release 1.4's ECO revision runs at commit bc0cd08.

Link budgets
------------

The ECO and metal-only revisions' configurations now include their own locked limits, ``signoff/rde_eco.limits.toml`` and ``signoff/rde_metal_eco.limits.toml``, which give 610 ps into the west link and 590 ps out of the east link.
Their own port entries, which the base's 470 ps entries overrode, are gone, so sign-off's constraint check holds the revisions' budgets.
``scripts/eco_budgets.py`` still checks the layout's and the views' constraints in ``make eco`` and ``make views-metal``.

The cell-change goal of the ECO revision divides by the new base's 58,053 functional cells, as ``scripts/eco_count.py`` counts them, in place of a count from before the spare cells.

Sign-off of the new layouts is recorded in ``28_release_1_5.rst``.
