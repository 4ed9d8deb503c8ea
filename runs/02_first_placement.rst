First placement on the full netlist
===================================

Run: ``make place`` on the netlist of ``KEY_BYTES`` = 16 (46,990 cells), commit 6dcef2b, 4 threads, 47 to 59 s from setup to detailed placement.

The core came out at 298.944 x 186.840 um (ratio 1.600) from 7,581 um2 of cells and 21,500 um2 of macros at 52.07%.
The north row of twelve 256x128 macros needs 235.6 um with its 7 um channels, so the macro-free strips at the west and east edges are 31.65 um and not the planned 25 um.

=====================================  ============================
Item                                   Result
=====================================  ============================
setup WNS at SS (ideal clocks)         +112.4 ps, TNS 0
hold at SS                             -10.1 ps on input ports, left for the tree stage
utilization after placement            55.6%
standard cells after placement         51,857 (scan_en tree of 951 buffers)
trial global route (adjustment 0.25)   70 gcell edges over the adjusted capacity, all with free tracks
=====================================  ============================

The 545 west and 545 east link registers were held in 10 um columns along their edges.
The east column covers 5% to 95% of the edge, so that the change order's move of the egress bus needs no flip-flop to move.

Not run at this stage: the clock tree, and any check of IR drop beyond an estimate (worst point 2.49% at a clock-gate cell that drove a whole branch before the tree existed).
