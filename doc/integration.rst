Integration notes
=================

Tvertsa-RDE is delivered as a flat hard block, one instance for each of the NIC's four match pipelines.
The parser drives its west edge, the deparser takes its east edge, and the register port, scan, clocks and resets enter on the south edge.
Two revisions are delivered: the base, for the chip's trial assembly, and the ECO revision, in which the east link moves south and the link budgets are tightened.
Both revisions have the same function and the same ports, and the ECO revision keeps the base clock tree cell for cell.

The ports and their protocol are given in the Interface chapter (``doc/interface.rst``), and the design, floorplan and budgets in the specification (``doc/spec.rst``).

Views
-----

Every view will be built by make from the routed database of its revision.
None has been produced yet.

=====================  ===============================================================  ==================  ==================
View                   Contents                                                         Base                ECO revision
=====================  ===============================================================  ==================  ==================
GDS                    full layout, macros merged                                       to be delivered     to be delivered
LEF abstract           outline, pins, obstructions, supply pins                         to be delivered     to be delivered
netlist                final netlist with scan, as routed                               to be delivered     to be delivered
Liberty                timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF      to be delivered     to be delivered
SPEF                   extracted parasitics of the routed block                         to be delivered     to be delivered
SDC                    one file per mode (``func``, ``shift``)                          to be delivered     to be delivered
pin order              each pin with its edge, layer and position                       to be delivered     to be delivered
=====================  ===============================================================  ==================  ==================

The SRAM macros have typical-only timing views, so every delay in the block's Liberty that passes through a macro is an estimate carrying a 10% derate.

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
The chip must therefore balance its own clock to the block's mean insertion delay, which the Liberty views will give (to be delivered).

``out_ready`` drives the clock-gate enable of the block's output register.
Its budget, like that of ``in_ready``, is the same in both revisions.

Pins
----

Pin spans, layers and the move of the east link are given in the specification (Pins).
The west link and the south pins are the same in both revisions.
In the ECO revision only the east link (``out_*``, 546 pins) moves, by 40% of the east edge toward the south, and the exact position of every pin is in the pin order file of each revision (to be delivered).
The block routes no signal above M7, and uses M8 and M9 only for its supply straps.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M8 and M9 straps, which the chip connects from above.

The block's static IR drop is held to 3% of the supply on each rail, measured from its own supply pins to every cell and macro pin at the typical corner (21 mV at 0.7 V).
The chip grid's drop up to those pins adds to it, so the chip must hold its own drop at this block to its total limit less 3%.
The SRAMs are counted at full rate, 40.4 mW in all, and the block's total power from the workload run is to be delivered.

Scan
----

The block has 32 scan chains.
Chains 0 to 30 are clocked by ``clk`` and chain 31 by ``cfg_clk``.
Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.

In shift mode both clocks run at 100 MHz, ``scan_en`` is high, and the scan ports have 3.0 ns input and output delays.
The kit's scan flip-flop has only an inverted output, so a chain inverts its data once for every flip-flop, and the length of each chain, and with it the polarity at ``scan_out``, is given in a chain list (to be delivered).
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
