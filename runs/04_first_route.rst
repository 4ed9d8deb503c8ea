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
