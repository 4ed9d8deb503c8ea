Post-route hold repair
======================

Run: ``make final`` at commit bb75967, which added the stage ``12_hold`` (``flow/route_hold.tcl``) between detailed routing and fill, then ``signoff run signoff/rde.toml`` with every layout, timing, logic and netlist-simulation check (all but lock, design, bench, coverage, mutants and goals) into ``build/signoff/rde_hold``.

Cause
-----

Hold at FF was +4.5 ps in the flow's routed report and +3.9 ps in sign-off, in both modes, although the clock-tree and global-route stages had repaired hold to a 10 ps margin on estimated wires.
Detailed routing took 5 to 6 ps from the short nets that those repairs had padded, and nothing repaired hold on the extracted design.
The routed design had 452 hold ends under 15 ps at FF, in these classes (extracted parasitics of ``12_route``, fast corner):

.. code-block:: text

   scan_in port to first flop       11  worst  4.5 ps
   macro input wd_in                87  worst  7.1 ps
   register to D                   171  worst  8.3 ps
   scan hop to SI                  206  worst  9.3 ps
   other port cfg_wdata              8  worst 10.9 ps
   other port cfg_addr               5  worst 11.1 ps
   other port cfg_write              1  worst 12.7 ps
   macro input wdata_in              1  worst 14.4 ps
   other port in_header              2  worst 14.6 ps

The worst class is the scan input ports.
Their hold budget counts from the mean clock arrival at the registers, and the first flop of chains 27 and 29 sits behind the clock gate of an egress slot, whose branch arrives about 22 ps after the mean (``scan_in[27]`` to ``u_egress.g_slot[5].header[159]``: capture clock 157.6 ps against an input edge at 135.8 ps).
The next class is the write data of the SRAMs, whose Liberty asks 50 ps of hold (estimates: typical-only views under the SDC's derates), launched from registers whose leaves arrive before the SRAM's own leaf buffer.

Fix
---

The stage repairs hold on extracted wires to a 15 ps margin at the fast corner, with the scan enable free so that shift paths are repaired too, then routes the touched nets again and extracts once more.
The margin is above the flow's 10 ps because sign-off read the routed design 0.6 to 2.8 ps worse than the flow, and the block's hold reads 4 to 6 ps worse again when the chip is timed flat.
It needed two rounds (first round 14.1 ps, second 15.0 ps), each routed with no violation left.

The router's own messages of the two rounds are quoted in ``tools/README.rst`` (Log excerpts).

Results
-------

=========================  ==================  ==================
Figure                     Before (12_route)   After (12_hold)
=========================  ==================  ==================
Flow setup, SS             +89.3 ps            +89.3 ps
Flow hold, FF              +4.5 ps             +15.0 ps
Sign-off setup, SS, func   +98.1 ps            +98.1 ps
Sign-off hold, FF, func    +3.9 ps             +12.2 ps
Sign-off hold, FF, shift   +3.9 ps             +12.2 ps
Hold buffers added         \-                  454 (417 + 37)
Cells resized              \-                  35
Design area (with macros)  31,230 um2          31,257 um2
Utilization                56%                 56%
Router violations          0                   0
=========================  ==================  ==================

The "before" sign-off figures are those of ``06_signoff_clean.rst``; the flow repeats that layout exactly up to ``12_route``.

Worst paths in sign-off after the stage (``build/signoff/rde_hold``, ``timing/MODE/CORNER``):

Setup, mode func, corner SS, the worst 3 of 15 paths in ``build/signoff/rde_hold/timing/func/SS/setup.rpt``:

======================================  ========================================  =====  ==========  ====================================================================
Start                                   End                                       Group  Slack (ps)  Limited by
======================================  ========================================  =====  ==========  ====================================================================
``u_ingress.skid_count[0]$_SDFF_PP0_``  ``u_dispatch.packets[8]$_SDFF_PP0_``      clk    98.1        ``_050730_`` (AO332x1_ASAP7_75t_R), 66.6 ps
``u_ready_lists.head[129]$_DFFE_PP_``   ``u_ready_lists.pending_half$_DFFE_PP_``  clk    103.9       ``_051766_`` (OR4x2_ASAP7_75t_R), 111.1 ps
``u_ready_lists.head[191]$_DFFE_PP_``   ``u_dispatch.credits[2]$_SDFF_PP0_``      clk    108.9       ``u_ready_lists.head[191]$_DFFE_PP_`` (SDFHx1_ASAP7_75t_R), 106.2 ps
======================================  ========================================  =====  ==========  ====================================================================

Hold, mode func, corner FF, the worst 3 of 10 paths in ``build/signoff/rde_hold/timing/func/FF/hold.rpt``:

==========================================  =========================================  =====  ==========  ========================================================================================
Start                                       End                                        Group  Slack (ps)  Limited by
==========================================  =========================================  =====  ==========  ========================================================================================
``u_context_store.park_state[22]$_DFF_P_``  ``u_context_store.u_bank0_state.u_macro``  clk    12.2        macro ``u_context_store.u_bank0_state.u_macro/wd_in[54]`` (fakeram_256x64), hold 50.0 ps
``u_cfg_port.g_stage[1].value[2]$_DFF_P_``  ``u_program.u_memory.u_macro``             clk    12.3        macro ``u_program.u_memory.u_macro/wd_in[34]`` (fakeram7_64x256), hold 50.0 ps
``u_cfg_port.g_stage[0].value[2]$_DFF_P_``  ``u_program.u_memory.u_macro``             clk    12.4        macro ``u_program.u_memory.u_macro/wd_in[2]`` (fakeram7_64x256), hold 50.0 ps
==========================================  =========================================  =====  ==========  ========================================================================================

Setup, mode shift, corner SS, the worst 3 of 15 paths in ``build/signoff/rde_hold/timing/shift/SS/setup.rpt``:

========================================  =============================================  ==========  ==========  =======================================================================
Start                                     End                                            Group       Slack (ps)  Limited by
========================================  =============================================  ==========  ==========  =======================================================================
``u_cfg_port.read_data[3]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[3]$_SDFFE_PP0P_``  path delay  915.8       ``u_cfg_port.read_data[3]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 139.9 ps
``u_cfg_port.read_data[2]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[2]$_SDFFE_PP0P_``  path delay  927.7       ``u_cfg_port.read_data[2]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 137.6 ps
``u_cfg_port.read_data[0]$_SDFFE_PP0P_``  ``u_cfg_port.rdata_register[0]$_SDFFE_PP0P_``  path delay  927.7       ``u_cfg_port.read_data[0]$_SDFFE_PP0P_`` (SDFHx1_ASAP7_75t_R), 98.0 ps
========================================  =============================================  ==========  ==========  =======================================================================

Hold, mode shift, corner FF, the worst 3 of 10 paths in ``build/signoff/rde_hold/timing/shift/FF/hold.rpt``:

==========================================  =========================================  =====  ==========  ========================================================================================
Start                                       End                                        Group  Slack (ps)  Limited by
==========================================  =========================================  =====  ==========  ========================================================================================
``u_context_store.park_state[22]$_DFF_P_``  ``u_context_store.u_bank0_state.u_macro``  clk    12.2        macro ``u_context_store.u_bank0_state.u_macro/wd_in[54]`` (fakeram_256x64), hold 50.0 ps
``u_cfg_port.g_stage[1].value[2]$_DFF_P_``  ``u_program.u_memory.u_macro``             clk    12.3        macro ``u_program.u_memory.u_macro/wd_in[34]`` (fakeram7_64x256), hold 50.0 ps
``u_cfg_port.g_stage[0].value[2]$_DFF_P_``  ``u_program.u_memory.u_macro``             clk    12.4        macro ``u_program.u_memory.u_macro/wd_in[2]`` (fakeram7_64x256), hold 50.0 ps
==========================================  =========================================  =====  ==========  ========================================================================================

The worst hold ends are now the SRAM write inputs (50 ps of library hold) at 12.2 ps, in both modes, and no scan port remains among them.
Next to try, if the chip's flat timing takes more than the 2.2 ps left over 10 ps: delay the leaf buffers of the program memory's and the context banks' SRAM clocks by a few picoseconds. That helps every write input of those macros at once, and costs the same on their read paths at SS, which would have to be timed again.
