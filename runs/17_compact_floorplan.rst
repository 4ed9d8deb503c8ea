Compact derivative: first floorplan and route
=============================================

Runs: ``make compact`` into ``build/rde_compact`` with ``flow/levels/rde_compact.tcl`` over the base's settings, four times between commits d180253 and 7f79dcb, on the base's synthesized netlist (48,058 cells).
The outline, the macro rows and the first grid are derived in the specification (Compact derivative).
The fourth run is the layout of commit 7f79dcb; the three before it are that commit's level file without the entries that each later run added, as the table says.

Floorplan
---------

The floorplan stage gave the planned outline:

.. code-block:: text

   floorplan: cells 7573.5 um2, macros 21499.7 um2, core 266.976 x 166.860 um, utilization 65.3%
   macros: north row 242.640 um with 6 channels, edge strips 12.168 um

Placement (``9_placed``, SS, ideal clocks, before any timing repair) gave -4.1 ps on the egress's output-register enable, whose ``out_ready`` capture fans out to all 546 output registers across the east strip.
The base at the same stage gave +75.1 ps.
Every unit kept its place along the band, but the egress queue (4,896 flip-flops in nine slots) no longer fits in the east: ``scripts/unit_map.py`` put 1,252 of its 5,476 registers in the western third, against none in the base.

Routing capacity and first global route
---------------------------------------

``scripts/cut_capacity.py`` on the placed DEF found the worst vertical cut at x = 124.6 um, over the program SRAM and the second bank 1 macro: 1,831 crossing nets against 3,669 free tracks (1,914 of them in the band, 1,132 on M6 over the north row and 623 on M6 over the south row), or 0.67 of the tracks at a 0.25 derating.
The base's worst cut is 0.54.
The largest buses at that cut run between the band's logic and the key extraction (341), the context store (172) and the compare (87), which are the forward header and the park path.

The first global route (``11_global_route``, the clock-tree database, before repair) ended with no overflow.
Its first routes were short of 36,871 tracks on 8,163 gcell edges, and its congestion rounds brought that to none.
Its tightest area, (117.4, 41.0) to (119.7, 43.3) um, was filled to 121% of what detailed routing can use, and 4.4% of the die lay above 100%, as in the base.
Its wirelength was 917,483 um (922,889 um in the base).
The router's own lines are in ``tools/README.rst`` (Log excerpts).

Its tightest area is at the west edge of the program SRAM, below the worst cut of the estimate.
``scripts/congestion_map.tcl`` (``make congestion-compact``) repeated the first global route on the fourth run's clock-tree database, with the same congestion report line for line as that run's log, and drew its maps.
The horizontal map shows the band's crowding over the program SRAM between x = 90 and 150 um, with 77% of the M2, M4 and M6 tracks used at the most crowded cut of the band (x = 146.5 um), against 60% at the base's, while M6 over the die is at 26%.
So the band alone would not have carried the crossing buses, and the router put them on M6 over the macro rows as planned: at the worst cut 597 of 1,822 routed wires lie on M6 over the macros.
After repair the global route gave +40.7 ps of setup at SS and +10.1 ps of hold at FF.

The same maps of the released layout (final DEF d71a9621, ``make congestion-compact``) and of the base (``make congestion-map``) are committed as ``doc/images/rde_compact_congestion.png`` and ``doc/images/rde_congestion.png``: the worst horizontal layer of each gcell, white at 0% to red at 100% of its tracks and black above, macros outlined in blue.
In the released layout the band's most crowded cut moved to the third channel's mouth (x = 107.7 um, 82% of 2,205 tracks), against 60% of 3,449 at the base's (x = 225.7 um), and 0.45% of the gcells have a horizontal layer above 100% (0.23% in the base).

Detailed route
--------------

==========================================  =================  ========================================
Run (level file)                            Router violations  Where
==========================================  =================  ========================================
1: outline, macro rows                      305 after 5 rounds  the link file's pin edge, x = 76.3 um
2: and M5 pairs centred in the channels     292 after 5 rounds  the same
3: and M4 closed inside the macro's edges   624 after 6 rounds  the same, same-net spacing on M4 and M5
4: and M5 closed 0.4 um beside the pins     0                  \-
==========================================  =================  ========================================

The first run's violations were 152 metal spacings, 76 shorts and 55 end-of-line keep-outs on M4, all between x = 70 and 77 um in the south row.
They lay in the 0.1 um strip that the link file's own M4 obstruction leaves open along its pin edge, where the router joined the write-mask pins (up to 17 pins of one net on one edge, 0.144 um apart) with M4 runs into the macro's M4 supply pins.
The second run moved the M5 pairs off the channels' pin edges, which the grid's derivation asks for anyway, and left the count where it was.
The third closed the strips with M4 routing obstructions, and the router then stacked the spine of each such net on M5 right against the edge, with same-net cut and end-of-line violations.
In the base the M5 stripes covered that edge, and its spines stood 0.58 um from it.
The fourth closed M5 from 0.1 um inside to 0.4 um outside the pin edge as well, and routed clean.

The fourth run's south pins were placed freely, and the targets check found them out of the base's order (128 of 152 places differed) and 87 of them on the other of M5 and M7.
Commit e092452 places them in the base's order and on the base's layers (``flow/levels/rde_south_pins.txt``), and that layout routed clean too, with +98.0 ps of setup at SS and +15.1 ps of hold at FF in the flow's last stage.

Not checked here
----------------

The congestion maps count a pin's access patch as a track of use and leave the grid's stripes in the track count, so they read high beside the macros' pin edges and low under the stripes.
The estimate's demand counts every net whose pins span a cut, local nets included.
