Integration notes
=================

Tvertsa-RDE is delivered as a flat hard block, one instance for each of the NIC's four match pipelines.
The parser drives its west edge, the deparser takes its east edge, and the register port, scan, clocks and resets enter on the south edge.
Two revisions are delivered: the base, for the chip's trial assembly, and the ECO revision, in which the east link moves south and the link budgets are tightened.
Both revisions have the same function and the same ports, and the ECO revision keeps the base clock tree cell for cell.
The speed grade ``rde_1ghz`` is the base revision closed at 1 GHz for the chip's faster bin.
It has the base's pins, outline, clock tree and port budgets, so it takes the base's place in the chip floorplan unchanged, and only the chip's clock and its own timing views differ.
The compact derivative ``rde_compact`` is the base revision at 850 MHz in a smaller outline (266.976 x 166.860 um, 44,548 um2, against 298.944 x 186.840 um), for a denser chip floorplan.
It has the base's function, ports, pin names and order along each edge, pin edges and layers, constraints and port budgets, and its own pin positions, clock tree and timing views.

The ports and their protocol are given in the Interface chapter (``doc/interface.rst``), and the design, floorplan and budgets in the specification (``doc/spec.rst``).

Views
-----

The views of each revision are built by make from its routed database into a folder of their own.
``make views`` builds the base views in ``build/views_base`` from ``build/pnr``, and ``make views-eco`` builds those of the ECO revision in ``build/views_eco`` from ``build/eco``, once the ECO's own rules have brought that database up to date.
``make views-grade`` builds those of the speed grade in ``build/views_grade`` from ``build/rde_1ghz``, and fails unless its LEF abstract has the base's outline and every pin of the base's abstract with the same shapes and direction (``scripts/lef_compare.py``).
``make views-compact`` builds those of the compact derivative in ``build/views_compact`` from ``build/rde_compact``, and fails unless its abstract has every pin of the base's abstract with the same direction and use, in the same order along each edge, in its own outline (``scripts/lef_compare.py --own-outline``).
``make views-metal`` builds those of the metal-only revision in ``build/views_metal`` from ``build/metal_eco``, and fails unless its abstract has the ECO revision's outline and pins, or its functional SDC lacks the ECO revision's link budgets (``scripts/eco_budgets.py``).
The database, the folder and the two project SDC files of a revision are the variables ``VIEW_PNR_DIR``, ``VIEWS_DIR``, ``VIEW_FUNC_SDC`` and ``VIEW_SHIFT_SDC`` of ``flow/views.mk``.
Every file in the folder is generated, and the runs that built both revisions' views are recorded in ``runs/09_views.rst``.

===============  ===================================  ============================================================================
View             File                                 Contents
===============  ===================================  ============================================================================
GDS              ``rde.gds``                          full layout, macros merged
LEF abstract     ``rde.lef``                          outline, pins, obstructions on M1 to M7, supply pins on M8 and M9
Liberty          ``rde_SS.lib``, ``rde_TT.lib``,      timing model of the functional mode at SS (0.63 V, 100 C), TT (0.7 V, 25 C)
                 ``rde_FF.lib``                       and FF (0.77 V, 0 C)
netlist          ``rde.v``                            final netlist with scan, without filler and tap cells
SPEF             ``rde.spef``                         extracted parasitics of the routed block
SDC              ``rde_MODE_CORNER.sdc``              standalone constraints, one file for each mode (``func``, ``shift``) and corner
pin order        ``rde_pins.txt``                     every signal pin with its edge, order, layer and centre
===============  ===================================  ============================================================================

``make views`` also checks the form of every view and compares each Liberty view with the flat block, and ``make check-views`` (``make check-views-eco``, ``make check-views-grade``, ``make check-views-compact``, ``make check-views-metal``) compares the views' own timing with a sign-off run of the same layout.
The speed grade's SDC files are its own, at 1.000 ns, and its Liberty views are timed with them.
The SRAM macros have typical-only timing views, so every delay in the block's Liberty that passes through a macro is an estimate carrying a 10% derate.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers, so the chip must balance its clock pins to the block's mean insertion delay.
It is measured from the ``clk`` and ``cfg_clk`` pins to the register clock pins, midway between early and late arrival under the 5% derate, with SRAMs and clock gates left out.
The figures below come from the views of release 1.5, built on the sign-off extraction (``VIEW_EXTRACT=1``, see Parasitics) in the runs of ``runs/28_release_1_5.rst`` (``rde_func_CORNER_clocks.txt`` of each level's views).

=============  ======  ===========  ===========  =============  ===============
Clock          Corner  Base (ps)    ECO (ps)     1 GHz (ps)     Compact (ps)
=============  ======  ===========  ===========  =============  ===============
``clk``        SS      293.2        293.2        293.2          272.3
``clk``        TT      221.7        221.7        221.7          201.0
``clk``        FF      181.7        181.7        181.7          162.4
``cfg_clk``    SS      113.5        113.5        113.5          73.6
``cfg_clk``    TT      82.6         82.6         82.6           53.2
``cfg_clk``    FF      65.4         65.4         65.4           42.2
=============  ======  ===========  ===========  =============  ===============

The ECO revision and the speed grade keep the base's clock tree, so their insertion delays are the base's within 0.1 ps.
The compact derivative has a tree of its own, whose ``clk`` insertion is 21 ps shorter at SS than the base's, so a chip that takes it in place of the base must balance its clock pin to the derivative's figure.

Constraints
~~~~~~~~~~~

The project's constraints resolve each port's reference through a helper of the sign-off command, which a chip's timer does not have.
The SDC of each mode and corner is therefore written from the routed block by ``flow/views_sdc.tcl``, in a session of its own.
The session loads the routed DEF, the SPEF and the Liberty of one corner, reads the mode's project SDC with the clock tree marked as built, and writes the constraints back with ``write_sdc``.
Every port delay in the file then names, by ``-reference_pin``, the register clock pin whose arrival lies nearest the mean at that corner, which is the pin that sign-off names, and the file sources nothing.
``rde_MODE_CORNER_clocks.txt`` beside the SDC gives the pin and its offset from the mean.
A timer must read the file of the corner that it times.
Until release 1.3 one file served every mode's three corners with a pin chosen nearest the mean at all of them at once; its port paths lay up to 1.43 ps from sign-off's, because sign-off names another pin at each corner and a port path is timed against its reference pin's own derated clock path (``runs/24_views_corners.rst``).
In the ``func`` file ``scan_en`` is held low by case analysis, as sign-off holds it.

A timer reads the views as a fresh session does in ``make check-views``: the netlist, the SPEF, the Liberty of the cells and macros at one corner, and one SDC.
OpenROAD also needs the technology, cell and macro LEF files to link the netlist.
The clock gates' sequential library must be read without the ``when`` condition of the gated-clock arcs of the ``ICG`` cells, as sign-off reads it, because with ``scan_en`` held high that condition stops the clock at every gate.
With the kit's file, a session in shift mode timed about 3,400 of the 33,400 setup endpoints.
The views' make rules write such a copy of each sequential library into ``liberty/`` beside the views.

Parasitics
~~~~~~~~~~

The handed-off SPEF is extracted from the final DEF as sign-off extracts it, with OpenROAD's extractor, the kit's rules and the kit's cut resistances (``flow/views_spef.tcl``), and equals sign-off's parasitics but for its date line.
With ``VIEW_EXTRACT=0`` the views take the finish stage's own extraction (``build/pnr/final.spef``) instead.
From the finish stage's SPEF, a fresh session missed sign-off's worst setup slack at SS by up to 6.7 ps and single endpoints by up to 32 ps.
From the views' own extraction, every endpoint in both modes at SS and FF lay within 0.33 ps of sign-off's slack in the base and within 0.53 ps in the ECO revision.

Liberty views
~~~~~~~~~~~~~

Each Liberty view is written in a session of its own, with one corner loaded, from the functional SDC without its ``set_driving_cell`` lines, whose buffer the model would otherwise count into every arc.
Its setup and hold arcs include the block's derates, while its clock-to-output arcs are nominal and take the derate of the top like any cell, so a top that applies the specification's 5% derate to the instance gets the flat block's clock-to-output.
``scan_en`` is held low, so it has no arcs, and shift mode is timed at the top from the netlist, the SPEF and ``rde_shift_CORNER.sdc``.
The model writer leaves out exceptions with ``-to`` or ``-through``, which in this block are the bounds and hold exceptions between its two clocks, and the comparison below found no port arc that depends on them.

``make views`` compares every arc of the west inputs (setup and hold), the east outputs (clock-to-output, early and late) and the register port with the flat routed block at the view's corner.
Both sides are timed by ``flow/views_ports.tcl`` under the same clocks and loads, with every port delay 0 and no clock uncertainty, and ``scripts/views_ports.py`` fails on a difference above 2 ps.
The largest differences, up to 0.94 ps at SS, lie on the clock-to-output arcs, which the view gives as tables over the load and the timer interpolates at the SDC's 5 fF.
The tolerance of 2 ps is about twice that, and well under the 8 ps of hold uncertainty.

Pin order
~~~~~~~~~

``rde_pins.txt`` is written by ``scripts/pin_order.py`` from the routed DEF and holds one signal pin a line.
Supply pins are left out, because they are the straps of the LEF abstract.
Every port bit of the netlist appears exactly once, or the file is not written.

=========  ====================================================================================================
Column     Meaning
=========  ====================================================================================================
edge       ``west``, ``east``, ``south`` or ``north``
index      order along the edge from 0, south to north on the west and east edges, west to east on the others
pin        port bit
layer      metal layer of the pin shape
x_um       centre of the pin shape from the lower-left corner of the die, in um
y_um       as x_um
=========  ====================================================================================================

Clocks and resets
-----------------

=============  =================================================================================================
Input          What the chip must provide
=============  =================================================================================================
``clk``        850 MHz (1.176 ns) in operation and 100 MHz in shift
``cfg_clk``    100 MHz (10 ns), asynchronous to ``clk``, in operation and in shift
``rst_n``      core reset, active low, asynchronous assertion, released at any time
``cfg_rst_n``  register-port reset, active low, asynchronous assertion, released at any time
=============  =================================================================================================

The block was timed with 35 ps of setup and 8 ps of hold uncertainty on both clocks, which must cover the jitter of the chip's clocks.
Both resets are synchronized inside the block, so the chip needs no reset synchronizer of its own.
A reset may be of any length and may be given while its clock is stopped, in which case the logic is reset in the first cycles after the clock starts.
The ports stay closed from the fall of the reset until the logic behind them has been reset.

After a core reset ``in_ready`` stays low until software sets ``CONTROL.ENABLE``.
A core reset clears every table valid bit while it keeps the keys and action data, so software must stage and commit each table entry again before it is used.
The register-port master must be reset together with ``cfg_rst_n``, because that reset drops the block's side of the handshake.

Port budgets
------------

The input and output delays of the packet links and the register port are given in the specification (Timing budgets), for each revision.
They count from the mean clock arrival at the block's registers, not from the clock pin.
For a west input, the chip's path from its launching register to the block's pin must end no later than the input delay after that mean arrival, and for an east output the chip's path from the pin to its capturing register must take no longer than the output delay.
The minimum delays are 0, so the chip must hold each input until the mean arrival and may capture each output with no hold requirement beyond it.
The chip must therefore balance its own clock to the block's mean insertion delay, given for each corner under Views (Clock insertion delay).

``out_ready`` drives the clock-gate enable of the block's output register.
Its budget, like that of ``in_ready``, is the same in both revisions.
The speed grade has the base's budgets in picoseconds, so at 1.000 ns the chip's side of each link keeps the same 470 ps, and the block's side shrinks to 495 ps less its own uncertainty.

Pins
----

Pin spans, layers and the move of the east link are given in the specification (Pins).
The west link and the south pins are the same in both revisions.
In the ECO revision only the east link (``out_*``, 546 pins) moves, by 40% of the east edge toward the south, and the exact position of every pin is in the pin order file of each revision's views (``rde_pins.txt``).
The block routes no signal above M7, and uses M8 and M9 only for its supply straps.

The compact derivative keeps the base's pin names, edges and layers and the base's order along each edge, at positions of its own.
Its west link spans 25% to 75% of its west edge (41.7 to 125.1 um from the south-west corner) and its east link 45% to 95% of its east edge (75.1 to 158.5 um from the south-east corner), and its south pins stand in the gaps of its own south macro row.
Every position is in the pin order file of its views (``build/views_compact/rde_pins.txt``).

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M8 and M9 straps, which the chip connects from above.

The block's static IR drop is held to 3% of the supply on each rail, measured from its own supply pins to every cell and macro pin at the typical corner (21 mV at 0.7 V).
The chip grid's drop up to those pins adds to it, so the chip must hold its own drop at this block to its total limit less 3%.
The SRAMs are counted at full rate, 40.4 mW in all.
On the testbench's workload run at 850 MHz, sign-off gives the block 108.2 mW in both revisions of release 1.5, 91.7 mW of it in the macros as their Liberty and the assumed full-rate figures state, so the figure is an estimate (``runs/28_release_1_5.rst``).
The speed grade is held to the same 3% with the SRAM powers scaled to 1 GHz (47.5 mW in all), and on the same workload at 1 GHz sign-off gives it 125.6 mW, 107.4 mW of it in the macros, with a static drop of 1.99% on the worst rail (``runs/28_release_1_5.rst``).
Its leakage is 2.59 mW at TT, nearly all of it the macros' typical figure; in release 1.1 its 292 cells of faster flavours added 0.57 uW to the standard cells' 11.9 uW (``runs/14_grade_closure.rst``), and release 1.5 swaps 451.
The compact derivative is held to the same 3% with the base's SRAM powers, and on the workload at 850 MHz sign-off gives it 108.2 mW, with a static drop of 1.19% on the worst rail, less than the base's because its cells lie nearer the supply pins (``runs/28_release_1_5.rst``).

Spare cells and decap
---------------------

From release 1.3 every level carries spare cells and decap.
Release 1.5 lays every level out again from the RTL with the register-port reset mended, so every layer of every level changes and release 1.5 is a set of full-mask revisions.
The chip takes release 1.5's ECO revision as the layout that it tapes out, and any later metal-only change starts from that revision's final DEF, whose SHA-256 the README gives.
Releases 1.0 to 1.2 have no spares, so no metal-only change can be made against them.

Each level has clusters of 17 spare cells on a cover of its rows, so that every register lies within 25 um of a cluster's centre.
A cluster holds three ``INVx2``, two ``NAND2x1``, one ``NAND2x2``, two ``NOR2x1``, one each of ``AND2x2``, ``OR2x2``, ``AO21x1``, ``OA21x2``, ``AO22x1``, ``XOR2x1``, ``XNOR2x1`` and ``BUFx8``, and one scan flip-flop ``SDFHx1``, all RVT, named ``spare_NN_K`` with ``K`` in that order from 0.
Every input of a spare, the flip-flop's ``CLK``, ``D``, ``SI`` and ``SE`` included, is tied to one of the cluster's four ``TIELOx1`` cells (``spare_NN_tie0`` to ``spare_NN_tie3``, nets ``spare_NN_low0`` to ``spare_NN_low3``), and the outputs are open.
The spares are placed FIRM and are dont_touch in the databases.

A metal-only change may cut any spare input from its tie net and connect it to any net, connect a spare output to any input whose old driver it cuts off, and connect the spare flip-flop's ``CLK`` to a leaf net of the register tree near it.
The spare flip-flop is on no scan chain, and a change that gives it a function either leaves it unscanned or stitches it into a chain in metal, as the metal-only revision does.
A change may use the tie cells for any constant low, but no tie cell may then drive more than 10 inputs.
It must not move, resize or remove any cell, including the decap and the filler, since those are base layers.
The clusters of each level are listed in ``doc/spare_clusters.rst``, written by ``scripts/spare_table.py`` from the final DEFs.

The decap is 40 pF by the estimate of the specification (N times the input capacitance of ``INVx1`` at TT for ``DECAPxN``), placed FIRM after global routing beside clock buffers and gates, then in the busiest register bins and beside the macros, and kept out of the 12 um edge strips and of the clusters.
Sign-off checks only the static drop, so the dynamic drop at this block rests on that estimate and on the chip's own analysis.

.. include:: spare_clusters.rst

Metal-only revision
-------------------

``rde_metal_eco`` is release 1.5's ECO revision with ``CONTROL.MARK_LIMIT`` added by a change of the metal and via layers alone (doc/spec.rst, "Metal-only revision").
Its cells, fill, decap, taps, pins, outline and clock tree cells are those of the ECO revision, so its base-layer masks are the ECO revision's and only the masks in ``build/metal_eco/masks.rpt`` are made again: M2 to M7 and V1 to V6 (release 1.5 run, runs/28_release_1_5.rst); M1, M8, M9 and every base layer are the ECO revision's.
It uses 10 cells of spare cluster 13, and its new flip-flop is one more sink of ``clknet_leaf_61_clk`` and one more register of scan chain 13, between ``u_cfg_port.enable`` and ``u_dispatch.access_outstanding``, so that chain holds one more flip-flop and inverts once more than the others.
Its pins, their order and the LEF abstract are the ECO revision's, and its views are built by ``make views-metal`` into ``build/views_metal``.

For software, CONTROL bit 1 is MARK_LIMIT (doc/interface.rst).
It reads 0 on every other level, where a write of bit 1 has no effect, so a driver can tell the revision by writing it and reading it back.
While it is set, the deparser takes ``out_meta[31]`` as the pass-limit flag and drops the headers that carry it, which are exactly those counted in PASS_LIMIT.
The metadata format must then leave bit 31 to the engine, since a normal header's own bit 31 is lost on the way out.
A change of the bit in traffic applies to the headers accepted after the write's acknowledge; the headers in the engine at that time may leave with either value.
A core reset clears the bit, and a register-port reset keeps it.

Scan
----

The block has 32 scan chains.
Chains 0 to 30 are clocked by ``clk`` and chain 31 by ``cfg_clk``.
Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.

In shift mode both clocks run at 100 MHz, ``scan_en`` is high, and the scan ports have 3.0 ns input and output delays.
The kit's scan flip-flop has only an inverted output, so a chain inverts its data once for every flip-flop, and the length of each chain, and with it the polarity at ``scan_out``, can be read from the netlist: chains 0 to 30 hold 486 flip-flops each and chain 31 holds 139, and ``scripts/scan_chains.py`` writes every chain in order from a final netlist, as the scan check reads it.
In operation ``scan_en`` must be held low.
``scan_out`` then shows the last flip-flop of each chain, which toggles with the logic, and may be left open.

Register port master
--------------------

The chip's master must keep to the four-phase handshake of the Interface chapter:

- raise ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and hold all four until ``cfg_ack`` is high;
- take ``cfg_rdata`` while ``cfg_ack`` is high;
- lower ``cfg_req``, and wait for ``cfg_ack`` to fall before the next request.

Every request gets exactly one acknowledge.
Both levels cross two-flop synchronizers, so an access takes at least four ``cfg_clk`` cycles.
A program word is written as eight staging writes and one commit, and a table entry as five staging writes and one commit.
Only the commit and program or table reads take an issue slot from the packets.
