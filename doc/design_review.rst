Design review
=============

Before design work the plan was checked against the requirements by working concrete cases through it step by step: ordinary operation, limits and mode changes, and the budgets for area, timing and power.
Every finding below comes with its failing case, and the plan in the specification has been fixed for each.
Findings R1 to R8 come from that review.
Findings L1 to L7 were found later by reading the plan and the wrappers, and L8 to L10 while the testbench and the layout were built.
Findings C1 to C4 come from the review of the compact derivative's plan against its budgets, and C5 was found in its first detailed route.
Findings M1, M3 to M5, M7, M8, M10 and M12 come from a reading of the plan for spare cells, decap, clock leaves and hold margins against the budgets, and M2, M6, M9 and M11 from a reading of the plan for the metal-only revision ``rde_metal_eco``, which also holds M5 and M7 as they apply to it.
Of these only L6 was seen in a simulation, of the reset synchronizer alone, which also showed the fixed synchronizer keeping the port closed.

Testbench runs are named as in ``tb/``, and layout items by the flow stage or sign-off check that shows them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With ``out_ready`` high and back-to-back one-pass packets, a credit taken by the pick before edge 1 returns only after the transfer at edge 9.
       Credits sized to the 7 or 8 passes between issue and egress give 8 passes in 9 or 10 cycles (89% or 80%, against 99.5%), and less with each wire stage.
     - serious
     - Credits and egress places cover the whole loop, 9 cycles in the RTL, plus one for every wire stage and every register on the credit return; the tenth place is spare.
     - ``workload`` (``pass_rate_pct``), with back-to-back one-pass packets and with a mix of up to five passes
   * - R2
     - A read is served and ``cfg_ack`` is high while ``cfg_req`` is still high, and a core reset clears the core's acknowledge level.
       After the reset the core sees the request again and serves it a second time, so ``cfg_ack`` falls and rises again while the master may have moved on to its next request.
     - serious
     - The core side of the handshake (acknowledge level, served flag, read data) is reset only by the register-port reset, synchronized into ``clk``.
     - ``core_reset``, with resets before and after the acknowledge of a request, checking one acknowledge per request and no repeated write
   * - R3
     - ``rst_n`` falls between edges while ``in_ready`` and ``in_valid`` are high.
       ``in_ready`` comes from a synchronously reset flip-flop, so the parser counts a transfer at the next edge, and the ingress drops the header.
       With the clock stopped during the reset, ``in_ready`` stays high throughout.
     - serious
     - ``in_ready`` and ``out_valid`` are ANDed at the port with the core reset synchronizer's gate, which asserts asynchronously, and ``cfg_ack`` with the register-port one.
     - ``core_reset`` and ``cfg_reset``, asserting each reset between edges during traffic and checking that no transfer completes while its domain is in reset
   * - R4
     - The ``fakeram7_64x256`` has no write mask, so a 32-bit write of a program word would overwrite the other 224 bits, and a pass issued between partial writes would mix old and new fields.
     - serious
     - Program words are staged in eight 32-bit writes and committed whole in one slot, as table entries are.
     - ``collide``, rewriting a program word while packets use that program counter, checking that each pass sees wholly the old or wholly the new word
   * - R5
     - Every SRAM clock pin lies at the far end of the pin edge from read data (83.6 um up on a 256x128) and loads 25 fF.
       Joined to tree nets in the band after the tree is built, the pins reach 90 to 150 ps of slew at typical against the 60 ps limit, and the frozen tree forbids a repair in the ECO.
     - serious
     - The SRAM clock pins are sinks of the register tree, each fed by a leaf buffer in its macro's channel within about 20 um of the pin.
     - clock tree stage report of SRAM clock-pin slew and latency, and sign-off's clocks check
   * - R6
     - A stage clock-gated by its own valid bit does not load on the edge at which a pass arrives after a bubble, so the next stage works on the previous header.
     - minor
     - Each stage's clock gate takes the valid bit of the pass that enters it.
     - ``latency`` and the scoreboard of every run
   * - R7
     - ``out_ready`` must stop the output register in the same cycle, and with a minimum input delay of 0 the input flip-flops need hold buffers at FF, so the port registers cannot be free of logic.
     - minor
     - ``out_ready`` drives the output register's clock-gate enable (in the form that L1 gives), hold buffers may stand between input pins and flip-flops, and all these registers count as port registers for the skew rule.
     - placement and routed timing of the port paths at SS and FF, in the base and the ECO revision, and sign-off's slack and clocks checks
   * - R8
     - M6 and M8 are both horizontal in ASAP7, so M6 stripes and M8 straps never cross and the grid cannot be joined.
     - minor
     - M7 straps join them, with vias at a cut pitch that the DRC deck accepts.
     - sign-off's grid, ir and drc checks
   * - L1
     - The deparser waits for ``out_valid`` before it raises ``out_ready``.
       ``out_ready`` alone drives the output register's clock-gate enable, so an empty output register never loads, ``out_valid`` never rises, and the engine hangs.
     - serious
     - The enable is ``out_ready`` OR NOT ``out_valid``.
     - ``backpressure``, with a sink that waits for ``out_valid``
   * - L2
     - Writing one ready-list link would destroy the neighbouring context's link if the 128x64 register file could only be written whole.
     - none
     - The case does not hold for this macro.
       The ``fakeregfile_128x64`` has a 64-bit write mask (``wmask_in``), so each context's 32-bit half word is written alone.
     - ``ready_lists``
   * - L3
     - A core reset comes during an egress stall.
       The output register's clock gate is closed by ``out_ready`` low, so its synchronous reset never acts, and an old packet is still valid at the east port after the reset.
     - serious
     - The gate also opens during the core reset, and ``out_valid`` is gated at the port by the reset.
     - ``core_reset``, with ``out_ready`` low from before the reset until after it
   * - L4
     - The asynchronous assertion of a reset reaches synchronously reset logic part-way through a cycle, so an SRAM enable or write enable can change at any time and corrupt program or table contents that must survive the reset.
     - serious
     - The logic reset is resynchronized on both edges, and the asynchronously asserted signal only gates the ports.
     - ``core_reset``, reading program and table contents back after resets in mid-traffic, and sign-off's crossings check on the reset structure.
       RTL simulation cannot show the glitch itself.
   * - L5
     - A commit is pending when a core reset comes, and is served after it ends.
       If the staging registers were reset, it would write cleared data into the program or table word.
     - serious
     - The staging registers are not reset, so a core reset leaves them unchanged.
     - ``core_reset``, with resets between staging writes and while a commit is pending
   * - L6
     - A reset pulse with no rising clock edge inside it, or one given while the clock is stopped, releases the port gate on the second edge, but the logic reset first acts on the third.
       For one cycle the port shows the flip-flops' old state, which is ``in_ready`` or ``out_valid`` from before the reset, or a spurious ``cfg_ack``.
       A simulation of ``rde_reset_sync`` alone showed the old port value for one cycle after such a pulse.
     - serious
     - The port gate is the release stage ANDed with NOT the logic reset, so it opens only at the edge at which the logic reset releases.
     - ``core_reset``, with pulses shorter than a clock period during traffic; with the old gate it fails on ``in_ready`` high while CONTROL.ENABLE is clear.
       ``cfg_reset`` gives such pulses too, but with the port idle, so it would not show the old fault.
   * - L7
     - A core reset drops a program or table token between its slot and its memory.
       If the sequencer counted the request as served at the slot, the write would be acknowledged but never done.
     - serious
     - A request counts as served only when its token has reached its memory, and a dropped token is issued again after the reset.
     - ``core_reset``, with resets at random points of a pending program commit
   * - L8
     - An arrival is always younger than every parked packet, so the oldest-first pick issues it only while every ready list is empty.
       The contexts in use therefore never exceed the passes in flight: the ``contexts`` run peaks at 3, no list holds more than two entries, the allocator never passes its first group of 16, the link register file is never read, and the admission limit of 256 never binds.
     - minor
     - None in the design, because the requirements fix both the oldest-first pick and the two 256-entry context banks.
       The unit testbenches in ``tests/unit`` drive the allocator to all 256 contexts and the lists to 169 entries, which the ports cannot.
       The five mutants that survive in this logic are listed in ``signoff/pending``, and ``runs/07_mutants.rst`` shows from the specification why no port sequence reaches them.
     - ``contexts`` (``peak_contexts_in_use``), also with stalls that fill the egress ahead of nine-pass packets, core resets with contexts in use and back-to-back register-port slots, and ``make unit`` for the pick, the allocator and the lists
   * - L9
     - Sign-off asks for a buffer at every port that switches, but the plan allows only hold buffers between an input pin and its flip-flop.
     - minor
     - Each port has one buffer, ahead of any hold buffers, and the input budgets of 470 ps and 3.5 ns include it.
     - sign-off's electrical and slack checks at SS and FF
   * - L10
     - The plan counts 20 SRAM clock pins, but the ``fakeregfile_128x64`` has two (``rclk`` and ``wclk``), so 21 pins need leaf buffers.
     - minor
     - Each of the 21 pins has its own leaf buffer, placed within 2.3 um of it before the tree is built.
     - the clock tree stage's macro clock-pin report, and sign-off's clocks check
   * - C1
     - The band of the compact outline is about 33.9 um high between halos, against 56 um in the base.
       At the cut beside the program SRAM about 1,470 nets cross in the base's order of banks, and about 1,920 where a whole bank's read bus runs along the band, while M4 and M6 in the band give about 1,160 tracks, about 870 after the grid and a 0.25 derating.
     - serious
     - Bank 0 and bank 1 macros of each slice face one channel, so the bank select stands at the channel's mouth and no bank-wide read bus runs along the band.
       M6 over the macro rows is the planned layer for the long buses, and the estimate counts M2, M4 and M6 at every vertical cut, less the grid.
       The worst cut of the routed layout has 1,803 nets against 3,669 free tracks, 1,914 of them in the band.
     - ``scripts/cut_capacity.py`` on the placed and routed DEFs (specification, Routing capacity), and the first global route's overflow and congestion map in ``runs/17_compact_floorplan.rst``
   * - C2
     - Rounding the height down to whole rows at 65% gives 619 rows, an odd count whose rails do not pair, and rounding to the nearest even count gives 620 rows and 44,836 um2, over the 44,730 um2 ceiling.
     - minor
     - The floorplan rounds down to an even count of rows (618, 266.976 x 166.860 um, 44,548 um2) and down to whole sites.
     - the floorplan stage's report, the floorplan and targets checks at level ``rde_compact``, and sign-off's ``die_area_um2`` goal
   * - C3
     - Counting M5 and M7 at a vertical cut would overstate the west-east capacity, because both run north to south.
     - minor
     - The estimate counts only M2, M4 and M6, and M5 and M7 serve only to climb to M6.
     - ``scripts/cut_capacity.py``, which takes the horizontal layers from the technology LEF
   * - C4
     - The port-register skew limit could be read as 5% of the period (58.8 ps) or as 30 ps.
     - minor
     - The limit is 58.8 ps of the mean arrival, the larger of the two.
     - sign-off's clocks check and the targets check on the compact layout
   * - C5
     - The link file's M4 obstruction stops 0.1 um short of its edges, and its write-mask nets each reach up to 17 pins of one edge.
       In the compact layout, with no stripe over that edge, the router joined those pins along the strip inside the macro and into its M4 supply pins, and left 305 violations after five rounds.
     - serious
     - M4 routing obstructions close both strips, one spacing clear of the pins, and M5 is closed over the pin edge, so that each net's spine stands at least 0.4 um outside it.
     - the detailed route of ``make compact`` (no violation), and sign-off's routing and DRC checks
   * - M1
     - A metal-only change is drawn on a layout that the chip does not hold, such as the base's final DEF while the chip carries the ECO revision, or a release without spares.
       Its new wires and cut tie nets then land on cells and tracks that differ from the chip's.
     - serious
     - Release 1.3 is a set of full-mask revisions, and any later metal-only change starts from the final DEF of its ECO revision.
       Releases 1.0 to 1.2 have no spares.
     - the DEF hashes of the release run
   * - M2
     - A normal header that arrives with ``in_meta[31]`` = 1 while MARK_LIMIT is set.
       With the flag ORed into the meta bit it leaves marked, and the deparser drops a header that finished normally.
     - serious
     - While MARK_LIMIT is set the bit is the engine's: a multiplexer (``AO22x1``) selects the pass-limit flag, so the header leaves with the bit clear.
     - the patched testbench's runs with finished and pass-limit headers, each with ``in_meta[31]`` 0 and 1, which fail on a copy of the RTL with an OR; equivalence of the gate-level patch with the patched RTL
   * - M3
     - A cover of the band and the edge strips alone (36 clusters in the base and 19 in the compact at a 22 um radius) leaves the registers at the top of the 84 um north channels up to 94 um (base) and 103 um (compact) from a spare.
       A change there needs a wire along most of a channel.
     - serious
     - The cover takes every row, with the north channels and the south gaps, and every sample is a candidate centre, so each 7 um channel has candidates.
       On the release 1.2 rows it gives 55 clusters in the base and 49 in the compact, with every register within 23.3 um of one.
     - the targets check of the largest register-to-cluster distance (at most 25 um)
   * - M4
     - At a few fF per decap cell, 100 pF of decap is about 25,000 cells.
       Counted as standard cells they would dilute the SLVT share by about a third and raise the ECO's 4% allowance by about 1,000 cells, with no change to the logic.
     - serious
     - Spare, tie, decap, fill and tap cells are counted apart, and the cell count, the SLVT share and the ECO allowance are taken over functional cells alone.
       The amount is sized to one cycle's switched charge, 40 pF, which took 17,709 cells in the base and 18,679 in the compact derivative of release 1.3, in at most half of each row gap.
     - the targets check, and the ECO's cell count
   * - M5
     - The compact's 20 west input registers ended at +8.9 ps at FF in release 1.2, under the +10 ps kept for flat chip timing.
       With spares, a metal change repairs only the paths that it touches, so a level that ships under the margin keeps the shortfall until a full-mask revision.
     - serious
     - The +10 ps stands at every level of release 1.3.
       The post-route hold stage lowers the minimum input delay of the west inputs and ``out_ready`` by ``port_hold_margin`` (8 ps) in its own session, so that the port paths are repaired to that much more margin than the others.
       The first trial base with spares then read +9.5 ps at three SRAM write inputs in sign-off, where the flow read +14.9 ps, so the same stage also gives the SRAM clock pins 6 ps more hold uncertainty (``macro_hold_margin``).
     - the release's hold figures at FF at every level (``runs/21_spares_decap.rst``, ``runs/23_release_1_3.rst``), and the metal-only revision's sign-off hold at FF, which starts from the ECO revision's margin (``runs/25_metal_eco.rst``)
   * - M6
     - The new flip-flop clocked from a gated leaf, or from a leaf that drives port registers, moves their skew or samples on the wrong edges, and a leaf at its sink bound breaks the slew target.
     - minor
     - Its clock comes from ``clknet_leaf_59_clk``, an ungated leaf of the register port's core side with 14 sinks and no port register, which grows to 15 of the 48 allowed. Slew and port-register skew are checked again.
     - sign-off's clocks check and frozen clock tree (one sink added, listed), and the targets check of leaves and port-register skew on the revision
   * - M7
     - The spare flip-flops are on no chain, because the chains are stitched before the spares are added.
       A scan check that expects every flip-flop but the reset synchronizers on a chain then fails, and the specification's list of unscanned flip-flops is wrong.
     - minor
     - Stitching skips the spare flip-flops, the scan check allows for them, and the specification lists them with the reset synchronizers as the only unscanned flip-flops.
     - the scan check; in the metal-only revision, which stitches its one used spare flip-flop into chain 12 in metal, the scan check with the patch's used spares
   * - M8
     - The 17 cells of a cluster have 36 inputs, so a single tie cell would drive 36 loads, over the fanout limit.
     - minor
     - Each tie cell drives at most 10 inputs, so a cluster has 4.
     - sign-off's fanout check, and the targets check of tie fanout
   * - M9
     - A rerouted net that breaks the antenna rule is repaired by the router with a diode, which is a new cell and changes the base layers.
     - minor
     - The revision repairs antennas by changing layers alone, and a base layer that differs fails the mask comparison.
     - sign-off's antenna check and frozen base layers, and the mask comparison of the revision's stage
   * - M10
     - Decap placed wherever rows are free fills the edge strips, where the port registers, their leaf buffers and the west hold repair stand, and where the ECO revision places its east port buffers beside their moved pins.
       The ECO would then find no free sites there and move cells against its allowance.
       Decap placed by register density alone also leaves none beside the macros' supply pins.
     - serious
     - No decap in the edge strips (``port_column_width`` plus 2 um) or within 2 um of a spare cluster, and the gaps beside macros come third in its order, after clock cells and register bins.
     - the targets check of the kept-out regions, and the ECO's cell count
   * - M11
     - A CONTROL write during traffic marks some headers already in the engine, and a check at the cycle of the write cannot be met by a bench that sees only the ports.
     - minor
     - The interface gives the window at the ports: a header accepted after the write's acknowledge follows the new value, a header sent before its request the old one, and any other either.
     - the patched testbench's write during traffic, checked against that window
   * - M12
     - The specification gives the port-register skew limit as 58.8 ps (C4), but the project's own check holds the port registers to 30 ps, so a tree can pass sign-off and fail the project's check with no rule in the specification behind it.
     - minor
     - The specification states both, once: 58.8 ps in sign-off, the larger of 5% of the period and 30 ps, and 30 ps in the project's own check.
       The leaf bounds keep a leaf's own wire skew to about a third of the 30 ps.
     - sign-off's clocks check, and the targets check

The review also worked through and found sound the timestamp wrap, the nine-pass limit with eight lists, bank steering of parks against resumes, context re-grant, the widths of the link entry and the state fields, the macro area (21,500 um2), the core outline (300 x 187 um at 52%), the SRAM power total (40.4 mW), the 8-cycle latency against 11, the one-cycle loops (estimated at 0.45 to 0.8 ns), and the reach of the ECO (no output flip-flop moves, and about 1,100 cells are estimated against 2,000 allowed).
For the compact derivative it also found sound the outline at 618 rows (65.27% starting), 546 link pins on M4 alone in an 83.4 um span, the south pins in the south row's gaps, the 10 um port-register column in the edge strip, a static drop of about 2%, a leaf clock buffer in a 7 um channel, and the SRAM read paths at 1.176 ns.
