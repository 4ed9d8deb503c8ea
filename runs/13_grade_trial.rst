Speed grade: trial timing at 1.000 ns
=====================================

Run: ``make grade-trial`` at commit 756a52e (the same rule, which later writes into ``build/pnr/trial_1ghz``).
It reads the base's final database and the flow's extracted parasitics (``build/pnr/final.odb``, ``final.spef``, the layout of release 1.0, final DEF SHA-256 04713fb4), applies ``sdc/rde_1ghz_func.sdc`` with ``scan_en`` held low as sign-off holds it, and lists every endpoint whose setup slack at SS is below zero (``scripts/endpoint_slack.tcl``).
``scripts/endpoint_classes.py`` sorts them by the class of their worst path.

The same script with the base's own constraints gives +89.3 ps and no missing endpoint, 8.8 ps less than sign-off's +98.1 ps on the same layout, so the flow's extraction is the more pessimistic of the two.

Missing endpoints
-----------------

.. code-block:: text

   class                          endpoints  worst ps   total ps
   port paths                             2      -8.2      -13.4
   SRAM reads                             0         -        0.0
   SRAM writes and addresses              9     -60.5     -274.1
   allocator grant and retire             8     -63.4     -348.1
   oldest-head pick                     233     -86.7    -5500.7
   other register to register            44     -53.3     -882.0
   all                                  296

A path is a port path if it starts or ends at a port, an SRAM read if it starts at a macro, an SRAM write if it ends at one, and otherwise belongs to the allocator if it starts or ends in ``u_context_alloc``, and to the pick if it starts or ends in ``u_ready_lists`` or ``u_dispatch``.
The worst three of each class (slack in ps, pins on the path):

.. code-block:: text

   port         -8.2   10 u_egress.out_header[280]$_DFF_P_/QN -> out_header[280]
   port         -5.2   10 u_egress.out_header[424]$_DFF_P_/QN -> out_header[424]
   sram_write  -60.5   32 u_ready_lists.head[129]$_DFFE_PP_/QN -> u_ready_lists.u_links.u_macro/ren_in
   sram_write  -33.7   32 u_ready_lists.head[129]$_DFFE_PP_/QN -> u_ready_lists.u_links.u_macro/raddr_in[2]
   sram_write  -29.2   34 u_ready_lists.head[129]$_DFFE_PP_/QN -> u_ready_lists.u_links.u_macro/raddr_in[4]
   allocator   -63.4   46 u_context_alloc.free[161]$_SDFF_PP1_/QN -> u_context_store.park_context[6]$_DFF_P_/D
   allocator   -62.6   46 u_context_alloc.free[161]$_SDFF_PP1_/QN -> u_context_store.park_context[7]$_DFF_P_/D
   allocator   -60.4   46 u_context_alloc.free[161]$_SDFF_PP1_/QN -> u_context_store.park_context[5]$_DFF_P_/D
   pick        -86.7   58 u_ingress.skid_count[0]$_SDFF_PP0_/QN -> u_dispatch.packets[8]$_SDFF_PP0_/D
   pick        -83.3   40 u_ready_lists.head[191]$_DFFE_PP_/QN -> u_dispatch.credits[2]$_SDFF_PP0_/D
   pick        -81.6   36 u_ready_lists.head[129]$_DFFE_PP_/QN -> u_ready_lists.pending_half$_DFFE_PP_/D
   other       -53.3   66 u_ingress.valid_capture$_DFF_P_/QN -> u_cfg_port.arrivals[31]$_SDFF_PP0_/D
   other       -42.9   42 u_ingress.skid_count[0]$_SDFF_PP0_/QN -> u_ingress.u_first_gate.u_cell/ENA
   other       -41.5   46 u_ingress.skid_count[0]$_SDFF_PP0_/QN -> u_ingress.u_second_gate.u_cell/ENA

Reading the list
----------------

Four fifths of the missing endpoints, and the worst of them, are on the oldest-head pick: the list heads' stamps through the nine-way compare into the pop of the chosen list, the list's head and second registers, the packet count and the credits.
The SRAM class holds only the read enable and address of the link register file, which the same pop drives, so it is the pick loop too.
The allocator's find-first misses by up to 63 ps into the context number of the park.
The "other" class is the arrival side of the pick (the skid count and the capture valid into the clock-gate enables and the arrival counter of the register port).
No SRAM read path misses, and the two port paths miss by 8 ps on the east outputs.

Every miss is under 87 ps, 9% of the period, and lies on paths of 18 to 33 cells, nearly all of them RVT (the base has 53,963 RVT, 1,419 LVT and 7 SLVT cells).
In the kit's SS tables an LVT cell is 20 to 24% faster than its RVT twin of the same footprint, and an SLVT cell 32 to 38% (NAND2x1 and AO21x1, rising output, first row), so swapping a few cells on each path can close the misses without moving a cell or a wire.

Levers decided
--------------

- Threshold voltage first: a flavour step on the base's routed database, RVT to LVT on the missing paths, then LVT to SLVT only where LVT does not close a path, and every swapped cell stepped back down where its paths keep the margin (``flow/vt_swap.tcl``).
- Placement, the clock tree and the RTL are left as they are unless the flavour step leaves a miss. The list gives no path that needs them: the worst miss is a tenth of the delay of its path.

The result of the flavour step is in ``14_grade_closure.rst``.
