Tvertsa-RDE specification
=========================

Tvertsa-RDE is the packet re-dispatch engine of one match pipeline in a 400G SmartNIC.
The NIC has four match pipelines, each with one engine, and this flat block is one instance.
Headers arrive from the parser on the west edge, run through one or more match passes, and leave to the deparser on the east edge.
A register port on the south edge loads programs and table entries.
The block is built in the ASAP7 kit with a core clock of 850 MHz, about 50,000 standard cells and 20 SRAM macros.

What is seen at the ports and in the registers, with the bit-exact formats of the program word, the key, the hash and the register map, is given in the Interface chapter (``doc/interface.rst``).
This chapter gives the design behind it.
Figures that rest on the plan's cell estimate or on a typical-only SRAM view are marked as estimates.

Units
-----

Every unit is one module in one file under ``rtl/``.
The two one-cycle loops, the oldest-head pick and the allocator, are units of their own so that they can be timed and tested alone.

=====================  ==============================================================================
Module                 Contents
=====================  ==============================================================================
``rde``                top level and port gates
``rde_ingress``        west port register, two-entry skid buffer, timestamp counter
``rde_age_pick``       nine-way wrap-aware timestamp compare and one-hot select
``rde_dispatch``       candidates, admission control, egress credits, issue register, register-port slot
``rde_ready_lists``    eight linked lists, head and second registers, link register file access
``rde_context_alloc``  256-bit free vector, find-first grant, retire, occupancy count
``rde_context_store``  two banks of context SRAMs and bank steering
``rde_program``        program SRAM and field decode
``rde_key_extract``    ``KEY_BYTES`` byte selects
``rde_hash``           four way hashes
``rde_match``          key and action SRAMs of the four ways, valid bits, compare, way select
``rde_action_merge``   action byte writes, next program counter, pass count, finish decision
``rde_egress``         egress queue, credit return, east port register
``rde_cfg_port``       register-port handshake, crossings, core-side access sequencer, registers
``rde_pkg``            sizes, field positions and register addresses
wrappers               ``rde_sram_256x128``, ``rde_sram_256x64``, ``rde_sram_256x32``, ``rde_sram_64x256``,
                       ``rde_regfile_128x64``, ``rde_clock_gate``, ``rde_sync``, ``rde_reset_sync``
=====================  ==============================================================================

Function
--------

Candidates and the pick
^^^^^^^^^^^^^^^^^^^^^^^

Each cycle the dispatcher issues at most one pass.
The candidates are the next arrival from the ingress and the heads of eight ready lists.
Ready list ``i`` holds the parked packets that have completed ``i + 1`` passes.
The winner is the oldest candidate by arrival timestamp that may issue, and it is held in the issue register.
A register-port access that needs a slot is issued ahead of every candidate.

The timestamp is a 16-bit count of accepted headers, stamped by the ingress.
Timestamp ``a`` is older than ``b`` when ``(a - b) mod 2^16`` is at least ``2^15``.
This compare gives the true order as long as every two live packets are fewer than ``2^15`` (32,768) arrivals apart.
The design keeps them within a few hundred arrivals, for the following reasons:

- Arrivals issue in order, each list is first in first out, and a list is filled only from the list below it (or, for list 0, from arrivals).
  Every list is therefore in timestamp order, and its head is its oldest packet.
- The pick is oldest-first, so no packet younger than a waiting packet P issues while P waits in a list.
  Younger packets can leave ahead of P only if they issue while one of P's passes is in the pipeline.
  That allows at most 9 passes of 8 cycles, or 72 packets.
- Younger packets that are still live fit in the 256 contexts, the 9 pipeline stages, the egress (10 places, see below) and the 3 ingress places, which is at most 278.

A live packet is thus never more than about 350 arrivals older than the youngest, a hundredth of the range.
Because the timestamp counts arrivals and not cycles, backpressure and long stalls cannot age a packet past the wrap.

Passes
^^^^^^

A pass reads the program word at the packet's program counter from the 64x256 program SRAM.
The first program counter of a packet is ``in_meta[5:0]``.
``KEY_BYTES`` header bytes, chosen by the word's byte selects, form the key, which is zero-extended to 128 bits.
``KEY_BYTES`` is set in ``rtl/rde_pkg.sv`` (16 is planned, and 12 to 16 is accepted if the first synthesis calls for fewer) and does not change the throughput.
Each of the four table ways hashes the key with its byte of the 32-bit seed to an 8-bit index.
A way hits when its entry at that index is valid and its stored 128-bit key equals the lookup key, and the lowest-numbered hitting way wins.
On a hit, up to four action bytes from the winning entry's 32-bit action data are written into the header at the offsets that the program word gives.
The pass count then rises by one, and the hit or miss fields of the program word give the next program counter and the finish flag.

Each way is a 256x128 SRAM of keys and a 256x32 SRAM of action data.
The 1,024 valid bits are flip-flops and are cleared by the core reset, so that a reset leaves no stale entry valid while the SRAM contents stay in place.

Finish and the pass limit
^^^^^^^^^^^^^^^^^^^^^^^^^

A pass whose finish flag is set sends the packet to the egress.
A packet that has completed its ninth pass has no ready list to join, so it leaves whatever its program says, and ``PASS_LIMIT`` counts it if its finish flag was clear.
Eight lists thus cover every packet that may run again, and no packet can stay in the engine for more than nine passes.

Parking
^^^^^^^

A packet that does not leave parks in a context.
A context holds 576 bits: the 512-bit header, the 32-bit metadata and the 32-bit state.

=========  ====  =====================================
Bits       Size  State field
=========  ====  =====================================
5:0        6     program counter
9:6        4     pass count
25:10      16    timestamp
31:26      6     reserved
=========  ====  =====================================

The allocator keeps a 256-bit free vector.
In one cycle it grants the lowest free context (find-first) and retires the context of a resume.
A resumed context is retired once its bank read has been launched, so that it can be granted again to the park of the same or a later pass.

Contexts are stored in two banks of 256 entries.
Each bank is built from four ``fakeram_256x128`` (header) and one ``fakeram_256x64`` (metadata and state), all single-ported.
A context ID is 8 bits and names an entry in both banks.
Every cycle can carry one resume read and one park write, at different pipeline stages.
A park therefore writes the bank that the resume of the same cycle does not read, and with no resume it writes bank 0.
The chosen bank bit travels with the context's list entry, and the resume reads that bank.
Half of the 512 bank entries are therefore unused at any time, which is the cost of single-ported macros.

The eight ready lists are linked through the ``fakeregfile_128x64``, which has one read and one write port.
Each context owns one 32-bit half word (word ``ID[7:1]``, half ``ID[0]``), which holds the link to the next context in its list.

=========  ====  =========================================
Bits       Size  Link field
=========  ====  =========================================
7:0        8     ID of the next context
8          1     bank bit of the next context
14:9       6     program counter of the next context
30:15      16    timestamp of the next context
31         1     unused
=========  ====  =========================================

The register file has a 64-bit write mask (``wmask_in``), so a link is written into its own half word without a read of the other half.
Each list keeps its head, its second entry and its length in flip-flops.
The pick reads the head timestamps from these registers and never waits for the register file.
A pop moves the second entry to the head and reads the link of the new second entry, so a list can be popped in every cycle.
A push into a list that holds fewer than two entries goes to the registers, and a push into a longer list writes the link of its tail.
When a pop and a push meet on a list of two entries, the pushed context becomes the second entry directly.
A pop thus never reads a link that a push writes in the same cycle, which the register file would return as the old word.

The push of a parked context happens no earlier than its bank write, so that a resume never reads a context before it is written.

Admission control
^^^^^^^^^^^^^^^^^

A new arrival may issue only while the contexts in use plus the passes in flight are fewer than 256.
Every pass in flight may need a context when it parks, and this rule reserves one for each.
A resume may always issue, because it frees its own context before it can need one.
The engine therefore never parks without a free context, and the pipeline needs no stall between the pick and the park write.
While an arrival is held back by this rule, the oldest list head issues in its place.

Egress queue and credits
^^^^^^^^^^^^^^^^^^^^^^^^

A finished packet enters the egress queue, whose head is the east port register.
The pipeline has no stall after the pick, so every pass that may finish must have a place at the egress before it issues.
The dispatcher keeps one credit per egress place, a pass issues only with a credit, and a pass that parks returns its credit at once: the merge decides at edge 7, so the pick that ends at edge 8 can use the returned credit.
A credit is returned when its packet is transferred at the east pins.

The credit loop is counted on the pipeline table below, with ``out_ready`` held high:

- the pick takes a credit in the cycle that ends at edge 1;
- the finished pass enters the output register at edge 8, and ``out_valid`` shows it;
- the transfer happens at edge 9, and the egress registers ``out_valid`` and ``out_ready`` at that edge as the credit return;
- the first pick that can use that credit ends at edge 10.

The loop is thus 9 cycles long.
One pass per cycle needs a credit for every cycle of the loop, so the egress must hold at least 9 packets, the output register included.
Every wire stage added on the path from the pick to the egress, and every register added on the credit return, lengthens the loop and needs one more place.
``EGRESS_DEPTH`` in ``rtl/rde_pkg.sv`` counts these places and must be at least this figure.
It is set to 10, which leaves one place for a register on the credit return across the band, should the layout need one; the routed layout has none.
On copies of the RTL, the workload run gave 100% with 9 places and 88.85% with 8, under the 99.5% bar.

Output register enable
^^^^^^^^^^^^^^^^^^^^^^

The east port register is clock-gated, through ``rde_clock_gate``, with the enable ``out_ready`` OR NOT ``out_valid``, OR the core reset.
It holds its packet while the deparser stalls, and loads whenever it is empty, so a deparser may wait for ``out_valid`` before it raises ``out_ready``.
The reset term opens the gate during a core reset, so that the synchronous reset of the valid bit takes effect even while ``out_ready`` is low.
``out_ready`` reaches the clock-gate enable with no register between, and the 470 ps input budget covers that path.

Throughput
^^^^^^^^^^

The engine issues one pass per cycle, new and parked combined.
A minimum-size Ethernet packet occupies 84 bytes (672 bits) on the line, so 400 Gb/s carries 595 million packets per second, and each of the four engines takes 149 million.
At 850 MHz an engine runs 170 million packets per second at five passes each, 14% above that rate.
At six passes it would run 142 million and fall short.
Four engines therefore carry 400 Gb/s of minimum-size packets at up to five passes.

A register-port access to a program or table word takes one issue slot.
Each access needs at least four ``cfg_clk`` cycles (40 ns, or 34 core cycles), because both edges of the acknowledge cross a two-flop synchronizer.
Software writing without a pause therefore takes at most one slot in 34, about 3%, and 165 million packets per second remain at five passes.

Register port
^^^^^^^^^^^^^

The register port uses a four-phase handshake on ``cfg_req`` and ``cfg_ack``, as given in the Interface chapter.
The request level reaches the core through ``rde_sync``.
Address, write data and the write flag are held stable by the master while the request is high, and the core samples them only after it sees the synchronized level.
The core side holds its read data stable while its acknowledge level is high, and the ``cfg_clk`` side samples it only after the acknowledge has crossed through ``rde_sync``.
No multi-bit value crosses while it can change.

The core-side sequencer serves each request once.
CONTROL, STATUS, the counters and the eight staging registers are served directly, with no issue slot.
A program or table access takes the next issue slot, and its token travels down the pipeline with the passes.
It reads or writes its memory at the stage where a pass would read it, which is edge 2 for the program SRAM and edge 5 for the key SRAMs, action SRAMs and valid bits of a table entry.
A pass issued before the token sees the old contents, and a pass issued after it sees the new ones.

A program word (256 bits) and a table entry (128-bit key, 32-bit action data and a valid bit) are never written in part.
Software writes the staging registers first, and a write to the word's address then commits the whole word from them in one slot.
The program SRAM has no write mask, so this is the only way a pass can be kept from seeing a mixture of old and new fields.
The staging registers cannot change while a commit is pending, because the master holds one request at a time.
They are not reset by either reset, so that a commit served after a core reset writes the data that software staged.

The acknowledge level, a served flag and the read data of the core side are reset by the register-port reset, synchronized into ``clk``, and not by the core reset.
A core reset therefore never takes back an acknowledge or serves an acknowledged request a second time.
An access whose token was dropped by a core reset before it reached its memory is not yet served, and it is issued again after the reset ends.

Pipeline
--------

Latency is counted in core cycles from the edge that accepts a header at the west pins to the edge after which ``out_valid`` shows it at the east pins, for a one-pass packet into an idle engine.

====  ==============  ======================================================================================
Edge  Stage           Work
====  ==============  ======================================================================================
0     ingress         west port register captures the header and stamps it
1     pick            oldest-head pick, admission and credit, winner held in the issue register
2     read            program SRAM and, for a resume, the context bank take their addresses
3     assemble        header from the arrival or the context bank, program fields registered
4     key             key bytes selected
5     hash            four way indexes to the table SRAMs
6     match           keys compared, hit way and action data selected
7     merge           action bytes written into the header, next program counter, pass count and finish
8     egress or park  output register (finished) or park register beside the context banks (parked)
9     park write      context bank write and list push
====  ==============  ======================================================================================

The latency is 8 cycles against the bound of 11.
The 3 spare cycles are held for wire stages that placement may call for on the 544-bit header path, which crosses the block from west to east and loops back from the merge to the context banks.
Each wire stage adds one cycle of latency and one place to the egress.

Every stage carries a valid bit.
Each stage's header register is clock-gated by the valid bit of the pass that enters it, which is the valid bit of the stage before.
The register thus loads on the edge at which a pass arrives, also after a bubble.

Two loops must each close in one cycle, because one park and one resume can issue in every cycle:

- the oldest-head pick, a nine-way wrap-aware compare of 16-bit timestamps with a one-hot select, whose result pops a list head that the next pick reads;
- the allocator's grant and retire, a find-first over the 256-bit free vector with its update, which the next grant reads.

Neither can be pipelined without losing the one-pass-per-cycle rate.
Before synthesis each was estimated at 0.45 to 0.8 ns of the 1.176 ns period.

Memories
--------

================================  =======================  =====  ==============  ==========
Role                              Macro                    Count  Size (um)       Area (um2)
================================  =======================  =====  ==============  ==========
program                           ``fakeram7_64x256``      1      33.25 x 46.80   1,556
table keys                        ``fakeram_256x128``      4      16.72 x 84.00   5,618
table action data                 ``fakeram7_256x32``      4      8.36 x 42.00    1,404
context header                    ``fakeram_256x128``      8      16.72 x 84.00   11,236
context metadata and state        ``fakeram_256x64``       2      16.72 x 42.00   1,404
ready-list links                  ``fakeregfile_128x64``   1      8.36 x 33.60    281
total                                                      20                     21,500
================================  =======================  =====  ==============  ==========

Every macro has only a typical Liberty view (0.7 V, 25 C).
At the slow and fast corners its delays therefore carry a 10% derate, twice that of the cells, and every timing figure that rests on a macro is an estimate.
All signal pins of a macro lie on M4 along one vertical edge, with read data at the lower end and the clock pin at the upper end (83.6 um up on a 256x128).

The simulation models of the five macros and of the clock-gate cell in ``models/`` are the project's own.
The kit ships only an empty stub for the ``fakeram7_64x256`` and a register file model with other ports.
In these models a read of the word being written returns the old word, and an SRAM's read data is unknown after a cycle without its enable, so a unit that needs read data for longer registers it.

Clocks and resets
-----------------

=============  ==========  ============  ====================================================
Clock          Frequency   Period        Use
=============  ==========  ============  ====================================================
``clk``        850 MHz     1.176 ns      core, both packet links
``cfg_clk``    100 MHz     10 ns         register port, asynchronous to ``clk``
both (shift)   100 MHz     10 ns         scan shift
=============  ==========  ============  ====================================================

The core clock tree is rooted at the ``clk`` pin on the south edge.
The SRAM clock pins are sinks of the register tree.
There are 21 of them, because the link register file has a read and a write clock.
Each is fed by its own leaf buffer, placed in the macro's channel within about 20 um of the pin before the tree is built, so that its slew stays under the kit's 60 ps limit and the tree balances it like a flip-flop.
Registers on port paths (west, east and south) must be clocked within 5% of the period (58.8 ps) or 30 ps of the mean clock arrival, whichever is larger, and the tree balances them for it.
``cfg_clk`` has its own small tree in the south.

Every reset asserts asynchronously and is released through ``rde_reset_sync``.
Its first two flip-flops take the reset asynchronously and form the release stage, which rises on the second clock edge after the reset input rises.
Two more flip-flops resynchronize the release stage on both edges into the logic reset, which every other flip-flop uses synchronously.
The logic reset asserts on the second edge after the input falls and releases on the fourth edge after it rises.
The port gate is the release stage ANDed with NOT the logic reset.
It falls at once and opens at the edge at which the logic reset releases, so a port never opens before the logic behind it has been reset.
This also holds after a reset pulse with no rising clock edge inside it, or one given while the clock is stopped, for which the release stage alone would open the port one cycle before the logic reset acts.
The synchronizer also gives the gate as a register, ``reset_done``, cleared asynchronously with the release stage and set on the edge after the logic reset releases, so that another clock domain sees a level that falls at once, with the clock stopped too, and rises only after this domain's logic has been reset.
The asynchronous signal thus reaches the port gates and ``reset_done``, and never an SRAM enable.
The gated ``in_ready`` and ``out_valid`` are also sampled by one register each in the ingress and the egress (``ready_capture``, ``sent_shadow``), so the asynchronous fall reaches their data inputs part-way through a cycle.
Everything those two registers feed is cleared by the logic reset two edges later, and nothing that a reset keeps depends on them.
The kit has no scan flip-flop with an asynchronous reset, which is a second reason for synchronous resets.

==========================  ===========  ==============================================
Synchronizer input          Clock        Reset used by
==========================  ===========  ==============================================
``rst_n``                   ``clk``      core logic, ``in_ready`` and ``out_valid`` gates
``cfg_rst_n``               ``cfg_clk``  register-port logic, ``cfg_ack`` gate
``cfg_rst_n``               ``clk``      core side of the handshake, ``reset_done``
==========================  ===========  ==============================================

A core reset alone drops every packet in the ingress, the pipeline and the egress, and clears CONTROL, the counters, the lists, the allocator and the table valid bits.
It keeps the program and table SRAM contents, the staging registers and the core side of the handshake.
A register-port reset alone drops the ``cfg_clk`` side of the handshake and resets the core side through its own synchronizer.
The two copies leave the reset in either order.
Where the ``clk`` copy leaves first, a request level from before the reset can still be up, so the core side serves nothing until it has seen the level low once.
Where the ``cfg_clk`` copy leaves first, as with ``clk`` stopped or slow, the ``cfg_clk`` side raises no request level until ``reset_done`` of the ``clk`` copy, through ``rde_sync``, is high, so no request reaches the core before its side has been reset.
An access that has already taken its slot completes without an acknowledge, and packet traffic goes on.
Neither link accepts a transfer while the logic behind it is in reset.

The crossings between ``clk`` and ``cfg_clk`` are the request and acknowledge levels and the ``clk`` copy's ``reset_done``, each through ``rde_sync``, and the held address, data and read data.
Every crossing path, and the assertion path of each reset, is bounded by a maximum delay of 1.176 ns, and none has a hold check.

Test
----

Scan flip-flops are swapped in after the floorplan and stitched by location after the first global placement, into 32 chains.
After the clock tree is built, each chain is re-ordered by clock leaf net, with the same flip-flops and the same ends, so that fewer chain hops cross between leaves and need hold buffers.
Chains 0 to 30 hold the ``clk`` domain, balanced to within one flip-flop, and chain 31 holds the ``cfg_clk`` domain.
With the 15,212 flip-flops of the synthesized netlist, a core chain is 486 long, which shifts in 4.9 us at 100 MHz.
No chain ends on a synchronizer's first stage.
The reset synchronizers and the spare flip-flops, one in each spare cluster with its inputs tied low, are the only unscanned flip-flops.
The kit's scan flip-flop has only an inverted output, so the chains invert, and a shift test must expect it.

``scan_en``, ``scan_in`` and ``scan_out`` are declared in the RTL, so the RTL, the LEF and the pin order agree from the first synthesis.
In the RTL, ``scan_en`` reaches only the test enables of the ``rde_clock_gate`` wrappers, which hold every gated clock running during shift.
Stitching connects ``scan_en`` to the scan flip-flops and the chain ends to ``scan_out``, and ``scan_en`` gets its own buffer tree.
In shift mode both clocks run at 100 MHz, ``scan_en`` is held high by case analysis, and the scan ports have 3.0 ns budgets.
In operation ``scan_en`` is held low.

Floorplan and power grid
------------------------

Outline
^^^^^^^

The core is a rectangle 1.6 times as wide (west to east) as it is high, at 52% starting utilization.
The plan's cell estimate is 7,700 um2 (about 13,800 scan flip-flops and 27,000 logic cells).
With the 21,500 um2 of macros, 52% gives a core of about 56,000 um2, or 300 x 187 um.
These are estimates, and the floorplan script computes the outline from the synthesized netlist's own areas.
The first synthesis at ``KEY_BYTES`` = 15 gave 7,574 um2 of cells, and the core is 298.944 x 186.840 um (55,855 um2) at 52.07%.

The width agrees with the north macro row.
Twelve 256x128 macros (200.6 um) and their pin channels take 235.6 um, so the macro-free strip at each of the west and east edges is 31.65 um at the real outline, more than the planned 25 um.

Macro placement
^^^^^^^^^^^^^^^

- A north row holds the twelve 256x128 macros, the context header macros in the west and centre and the table key macros in the east.
  They stand in back-to-back pairs whose pin edges face channels of about 7 um, with read data at the lower end, nearest the core.
- A south row holds the short macros, mirrored so that read data is at the upper end.
  From west to east these are the link register file, the two context metadata macros, the program SRAM and the four action-data macros under the key macros.
  The south pins sit in the gaps of this row.
- The central band, about 55 um high (187 um less 84 um and 46.8 um of macros), carries the header pipeline from west to east.
  The dispatcher and allocator lie in the west, key extraction and hashing in the centre, and compare, merge and egress in the east.
  The park path runs back west along the band to the context macros.
- A strip of about 25 um along the west and east edges stays free of macros for the port registers, the ingress skid and the egress queue.

Pins
^^^^

=================================  ======  ============  ========================  ========================
Pins                               Edge    Layers        Base span                 ECO span
=================================  ======  ============  ========================  ========================
``in_*`` (546)                     west    M4, M6        25% to 75%                unchanged
``out_*`` (546)                    east    M4, M6        45% to 95%                5% to 55%
``cfg_*``, ``scan_*``, clocks,     south   M5, M7        gaps of the south row     unchanged
resets (152)
=================================  ======  ============  ========================  ========================

Spans on the west and east edges are measured from the south corner.
The ECO moves the east link south by 40% of the edge.
The output registers stand in a column along the east edge that covers both spans, so that the ECO re-routes and buffers these nets without moving a flip-flop.
Signal routing uses M1 to M7.

Power grid
^^^^^^^^^^

======  ==========  ====================================================
Layer   Direction   Use
======  ==========  ====================================================
M1, M2  horizontal  standard-cell rails
M5      vertical    stripes over core and macros, joins the macros' M4 supply stripes
M6      horizontal  stripes over core and macros
M7      vertical    straps joining M6 to M8
M8      horizontal  straps, block supply pins
M9      vertical    straps, block supply pins
======  ==========  ====================================================

M6 and M8 are both horizontal, so the M7 straps are needed to join them.
The vias between M6 and M7 use a cut pitch that the kit's DRC deck accepts.

The static drop limit is 3% of the supply on each rail, taken at the typical corner (0.7 V), or 21 mV.
The SRAMs are assumed at full rate: 2.5 mW per 256x128, 1.8 mW per 256x64 and 64x256, and 1.0 mW per 256x32 and 128x64, or 40.4 mW in all.
At 0.7 V that is 57.7 mA, so the grid's effective resistance from the supply pins to the macros must stay well under 0.36 ohm.
The standard cells' current adds to it, and is known once the workload run gives their power.

Cells
^^^^^

At most 32% of the standard cells may be SLVT.
The plan counts about 50,000 standard cells, and the ceiling for the size check is 100,000.

Timing budgets
--------------

Timing is signed off at SS (0.63 V, 100 C) for setup and hold, and at FF for hold.
The uncertainty is 35 ps for setup and 8 ps for hold.
On-chip variation is a 5% derate, early and late, on cells and nets, and 10% on the macros.
Port delays count from the mean clock arrival at the registers, and the minimum delays are 0.

==================================  ==============  ===============  ======================================
Path                                Budget outside  Period           Left inside (less setup uncertainty)
==================================  ==============  ===============  ======================================
west inputs, base                   470 ps          1.176 ns         671 ps
west inputs, ECO revision           610 ps          1.176 ns         531 ps
east outputs, base                  470 ps          1.176 ns         671 ps
east outputs, ECO revision          590 ps          1.176 ns         551 ps
``in_ready``, ``out_ready``         470 ps          1.176 ns         671 ps
register port                       3.5 ns          10 ns            6.465 ns
scan ports in shift                 3.0 ns          10 ns            6.965 ns
clock crossings, reset assertion    max delay       1.176 ns         no hold check
==================================  ==============  ===============  ======================================

The west and east port registers sit at their edges, so that the ECO budgets close on the base placement.
Only one port buffer and hold buffers may stand between an input pin and its flip-flop, and these registers count as port registers for the skew rule.

ECO revision
------------

After base sign-off the chip floorplan moves the deparser.
The east link moves south by 40% of the east edge, from 45% to 95% of the edge to 5% to 55%, the west input delay rises to 610 ps, and the east output delay rises to 590 ps.
The base ships first, and both revisions are delivered.

The ECO is a script on the base routed database, and the netlist stays equivalent to the frozen RTL.
It moves the pins, re-routes and buffers the east nets, and repairs timing.
The clock tree is frozen, so no clock buffer, inverter or gate is added, removed, resized or moved, and every flip-flop keeps its leaf buffer.
At most 4% of the standard cells may be added, resized or moved (about 2,000 at the planned size, an estimate), and the ECO reports its count.

Steps
^^^^^

``make eco`` runs the steps below on ``build/pnr/final.odb`` and saves a database after each of them in ``build/eco``.
Its settings (shift, spans, repair margins and the cell limit) are in ``eco/settings.tcl``, and its constraints in ``sdc/rde_eco_func.sdc``, which reads the base's and sets the two new budgets.
The base flow, RTL and constraints are not changed, so ``make`` still rebuilds the base.

=========  ================================================================================================
Step       Work
=========  ================================================================================================
pins       fill removed, every east pin moved south by one distance, with its layer, shape and order kept
route      wires of the moved nets destroyed, incremental global route, detailed route
buffers    each east port buffer placed beside its new pin, every other cell locked, its nets routed again
repair     slew and load repair with 10% of each limit in hand, then setup and hold repair, with every
           base cell locked and every clock net and clock cell dont_touch, in rounds until a round
           changes nothing
finish     fill, supply connections, extraction, final DEF, netlist, SPEF and GDS
=========  ================================================================================================

The shift is 40% of the east edge, rounded to a whole number of tracks of every pin layer, so that each pin lands on a track of its own layer.
Every east pin is on M4, whose tracks are 48 nm apart, and 40% of the 186.84 um edge is exactly 1,557 of them (74.736 um).
The bus then spans 5.02% to 47.02% of the edge (``runs/08_eco.rst``).
The east port buffers move with their pins, because the base placed each of them beside its pin and the long wire to the new pin would otherwise hang on the buffer.
The repair keeps 10% of the slew and load limits in hand, because sign-off's extraction read 7% more slew than the flow's on one of these long nets (``runs/08_eco.rst``).

Change count
^^^^^^^^^^^^

Cells are compared by instance name between the base's final DEF and the ECO's.
A cell is added if its name is new, removed if its name is gone, resized if its master changed, and moved if its location or orientation changed.
All four kinds count against the limit, which is 4% of the base's standard cells.
Fill, tap cells and macros are counted apart and are not standard cells for this share:

- Fill is removed before the ECO and placed anew at its end, so its names and places carry no meaning, and it is neither counted nor compared.
- Tap cells and macros are compared like standard cells, but must not change at all.

``scripts/eco_count.py`` makes the count, prints it by kind, and fails ``make eco`` above the limit or on any change of a tap cell or a macro.
The sign-off configuration ``signoff/rde_eco.toml`` holds the same share as a goal over its own counts of the frozen check, which leave fill out too.

Sign-off of the revision
^^^^^^^^^^^^^^^^^^^^^^^^

``signoff/rde_eco.toml`` includes the revision's locked limits (``signoff/rde_eco.limits.toml``: the base's, with 610 ps into ``in_valid``, ``in_header`` and ``in_meta``, 590 ps out of ``out_valid``, ``out_header`` and ``out_meta``, and 470 ps on ``in_ready`` and ``out_ready``), names the ECO's layout and constraints, and keeps the base's ports, clock tree, logic, outline and pin order under ``[frozen]``, which starts from ``build/pnr/final.def``.
Sign-off's constraint check holds those budgets; the metal-only revision's configuration includes ``signoff/rde_metal_eco.limits.toml``, which has the same.
``scripts/eco_budgets.py`` reads the functional constraints as the timer holds them and fails unless every west input has 610 ps, every east output 590 ps, ``in_ready`` and ``out_ready`` 470 ps, and every minimum 0 ps; ``make eco`` and ``make views-metal`` run it on the layout's and the views' constraints.
``scripts/eco_pins.py`` checks the moved pins against the base, and ``make eco-equiv`` proves the ECO netlist equal to the RTL.

Speed grade
-----------

The speed grade ``rde_1ghz`` is the base revision closed at 1 GHz (1.000 ns) at SS, 0.63 V, 100 C, for the chip's faster bin, which takes it in place of the base without a change to the chip floorplan.
Its function, outline, pins and pin order, port budgets, the 20 macros and ``KEY_BYTES`` (15) are the base's.
Latency stays 8 cycles and the throughput one pass a cycle, so both scale with the clock.
The 850 MHz revisions are not changed by it.

Clocking and budgets
^^^^^^^^^^^^^^^^^^^^

The grade keeps the base's uncertainty (35 ps setup, 8 ps hold), its 5% derate on cells and nets, and the 10% derate on the macros' typical-only views.
Its constraints (``sdc/rde_1ghz_func.sdc``, ``sdc/rde_1ghz_shift.sdc``) differ from the base's only in the clock period and the crossing and reset bounds, which are one core period.
The port budgets stay in picoseconds, so the 470 ps of each link now take 47% of the period, and the port registers must be clocked within 50 ps of the mean arrival.

==================================  ==============  ===============  ======================================
Path                                Budget outside  Period           Left inside (less setup uncertainty)
==================================  ==============  ===============  ======================================
west inputs, east outputs           470 ps          1.000 ns         495 ps
``in_ready``, ``out_ready``         470 ps          1.000 ns         495 ps
register port                       3.5 ns          10 ns            6.465 ns
scan ports in shift                 3.0 ns          10 ns            6.965 ns
clock crossings, reset assertion    max delay       1.000 ns         no hold check
==================================  ==============  ===============  ======================================

An SRAM read takes 218 ps from its clock in the macros' Liberty, 240 ps under the 10% derate, which leaves about 725 ps from a macro's output to the next register.
An SRAM input must arrive 50 ps before the macro's clock, which leaves about 915 ps from the launching register.
The 50 ps of library hold at every SRAM input is the same as in the base.

Two paths must close in one cycle at 1.000 ns, as at 1.176 ns, because one park and one resume issue every cycle:

- the allocator's grant and retire, a find-first over the 256-bit free vector and its update;
- the oldest-head pick, the nine-way wrap-aware stamp compare and select, with the pop of the chosen list and the update of the packet and credit counts.

Closure
^^^^^^^

The grade is built on the base's routed database after its post-route hold stage (``build/pnr/12_hold.odb``) and its extracted parasitics, so the placement, routing and clock tree are the base's.
RVT stays the default flavour.
``make grade`` runs three steps into ``build/rde_1ghz``:

===========  ================================================================================================
Step         Work
===========  ================================================================================================
flavour      paths under a 15 ps setup margin at 1.000 ns get faster cells of the same footprint, RVT to
             LVT first and LVT to SLVT only where LVT does not close the path, then every swapped cell whose
             paths keep the margin is stepped back down
hold         the post-route hold stage of the base, on the new database
finish       fill, supply connections, final DEF, netlist, SPEF and GDS
===========  ================================================================================================

A swap changes only the cell's threshold implant, since the three flavours share their layouts and pins, so no wire is routed again.
The swap takes, on each of the worst paths, the slowest cell of the lowest flavour on that path, so that no LVT cell on a path goes to SLVT while an RVT cell remains on it.
Cells behind the RTL's wrappers (clock gates and synchronizers) and the clock tree keep their flavour.
So do the flip-flops, because the swap walks each path from the launching register's output and never takes its clock-to-output delay, which keeps the hold of every register's fan-out as in the base.
The flavour step works to a setup margin of 15 ps, 5 ps above the flow's, because the hold stage after it may still add buffers and resize cells on paths that the swaps have made faster.

At most 32% of the standard cells may be SLVT, as in the base.
``signoff/rde_1ghz.toml`` includes the grade's locked limits, whose SRAM powers are the base's full-rate figures scaled to 1 GHz (2.942 mW per 256x128, 2.118 mW per 256x64 and 64x256, 1.177 mW per 256x32 and 128x64), and keeps the base's ports, pin shapes and order, outline, clock tree and logic under ``[frozen]`` from ``build/pnr/final.def``.
The targets check also holds every pin and the die to the base's final DEF, and the grade's LEF abstract is compared with the base's for outline and pins.

Compact derivative
------------------

The compact derivative ``rde_compact`` is the base revision placed and routed again at 850 MHz in an outline of at most 44,730 um2, for a denser chip floorplan.
Its RTL (frozen at 2ea3972), synthesized netlist, clocks, modes, constraints, port budgets, pin names and order, pin edges and layers are the base's.
Its outline, macro arrangement, power grid, pin positions along each edge, placement, scan order, clock tree and routing are its own.
The flow is the base's, run into ``build/rde_compact`` by ``make compact`` with ``flow/levels/rde_compact.tcl`` read over ``flow/settings.tcl``, so every value that the level file does not set is the base's.
The base, the ECO revision and the speed grade are not changed by it.

Outline
^^^^^^^

The outline ceiling is 65% starting utilization of the synthesized cells (7,573.5 um2) and macros (21,499.7 um2), or 44,728 um2, and the width is 1.6 times the height.
At that area the height is 167.20 um, or 619.3 rows of 0.27 um.
The height is rounded down to an even number of rows, so that the rails pair up and the ceiling holds, and the width down to whole sites of 0.054 um:

==================  ==========  ============  ==========  ================
Rounding            Rows        Core (um)     Area (um2)  Utilization
==================  ==========  ============  ==========  ================
down, even          618         266.976 x     44,548      65.27%
                                166.860
nearest, even       620         267.840 x     44,836      64.95%, over the
                                167.400                   ceiling
==================  ==========  ============  ==========  ================

The floorplan stage takes ``row_rounding`` from the settings, ``nearest`` for the base and ``down`` here.

Macro arrangement
^^^^^^^^^^^^^^^^^

Two 256x128 macros (84 um each) no longer stack in 166.86 um, so the twelve stay in one north row, and the short macros (33.6 to 46.8 um) in one south row.
Between the rows the band is 36.02 um high, 33.86 um between the 1.08 um halos, against 56 um in the base.
The arrangement follows the data flow through the macros:

- A resume reads one context from bank 0 or bank 1, and the bank select is made per bit slice.
  The park register writes each slice's 128 bits to both banks.
  Bank 0 and bank 1 of one slice therefore face each other across one channel, so that the select stands at the channel's mouth and the park slice drives both macros from there.
  No bank-wide read bus runs along the band, which in the base's order of banks (bank 0 in the west, bank 1 in the centre) crossed up to 512 more nets at the centre.
- The two metadata macros take the same select, and face each other across the first channel in the south row.
- The four key macros are read together by the compare, and face each other in pairs across the two eastern channels, with each action macro below its key's channel.
- The link file faces the second channel and the program SRAM the third, so that the pick's pop and the program fields reach the band near the dispatcher and the key extraction.

So every macro faces a channel, and none faces an edge strip:

=========  ==============================================================================  ==================
Row        West to east (pin edge)                                                         Channel
=========  ==============================================================================  ==================
north      bank 0 slice 0 (east), bank 1 slice 0 (west)                                    1, 28.9 to 35.9 um
north      bank 1 slice 1 (east), bank 0 slice 1 (west)                                    2, 69.3 to 76.3 um
north      bank 0 slice 2 (east), bank 1 slice 2 (west)                                    3
north      bank 1 slice 3 (east), bank 0 slice 3 (west)                                    4
north      key way 0 (east), key way 1 (west)                                              5
north      key way 2 (east), key way 3 (west)                                              6, 231.1 to 238.1 um
south      metadata bank 0 (east), metadata bank 1 (west)                                  1
south      link file (west)                                                                2
south      program SRAM (west)                                                             3
south      action ways 0 and 1 (east, west), action ways 2 and 3 (east, west)              5 and 6
=========  ==============================================================================  ==================

Six channels of 7 um and 200.64 um of macros take 242.64 um, which leaves edge strips of 12.168 um.
The west and east port-register columns (10 um, as in the base) fit in the strips.
The channels keep the base's width because each one carries two macros' pins, the select or the compare inputs at its mouth, the leaf clock buffers and hold buffers.
The south row leaves gaps of 8 to 33 um between its macros, and the south-west and south-east corners free, for the ingress, the egress queue and the south pins.

The link file's own M4 obstruction stops 0.1 um short of both of its edges.
Its write-mask nets each reach up to 17 pins of one edge, and in the first route the router joined them along that strip, inside the macro and into its M4 supply pins (305 violations after five rounds).
The layout therefore closes both strips with M4 routing obstructions, one spacing clear of the pins, and closes M5 over the pin edge from 0.1 um inside to 0.4 um outside, so that the spine that joins each net's pins stands clear of the edge (``seal_macro_edges``).
In the base the M5 stripes covered that edge and gave the same clearance.

Routing capacity
^^^^^^^^^^^^^^^^

Only M2, M4 and M6 run west to east, and the macros block M1 to M4, so at a vertical cut through both rows the horizontal capacity is M2, M4 and M6 in the band and M6 over the macros.
M5 and M7 add no west-east track and serve only to climb to M6.
``scripts/cut_capacity.py`` counts the tracks at every vertical cut, less those that the grid's stripes and vias block at minimum spacing, and sets them against the signal nets whose pins span the cut.
At the worst cut, beside the program SRAM, the compact layout gives (from its routed DEF):

=============================  ========  =========  ===============  ======================
Layer and region               Tracks    Blocked    Free (derated    Wires of the routed
                                                    by 0.25)         layout
=============================  ========  =========  ===============  ======================
M2, band                       935       127        808 (606)        435
M4, band                       751       125        626 (469)        452
M6, band                       564       84         480 (360)        338
M6, over the north row         1,312     180        1,132 (849)      210
M6, over the south row         731       108        623 (467)        387
all                                                 3,669 (2,751)    1,822
=============================  ========  =========  ===============  ======================

1,803 nets cross this cut, against 3,669 free tracks (0.49 of them, 0.66 after derating), while the band alone gives 1,914.
The band alone therefore cannot carry the crossing buses once the router keeps a share of every track free, and M6 over the macro rows is the planned layer for the long buses (the forward header, metadata and state, and the park bus).
In the base the worst cut has 1,979 nets against 4,907 tracks (0.54 derated), with 3,227 in the band.
The channels' own cuts carry more (up to 2,200 nets at the third channel), where all layers are free.
The first global route is judged against this estimate in ``runs/17_compact_floorplan.rst``.

Pins
^^^^

The pins keep the base's names, edges, layers and order.
The west link takes 25% to 75% and the east link 45% to 95% of the new edges (41.7 to 125.1 um and 75.1 to 158.5 um from the south corners), and the 546 pins of each link fit on M4 alone, three tracks apart (1,738 M4 tracks in 83.4 um).
The south pins stand in the gaps of the new south row, and each chain's ``scan_in`` and ``scan_out`` in one of 32 equal shares of the free south edge, as in the base.

Power grid
^^^^^^^^^^

The grid has the base's layers, widths and straps, with one change.
The channels are 40.44 um apart, and at the base's M5 pitch of 5.4 um a stripe pair fell at a different place in each channel, in some within 0.3 um of a macro's pin edge.
The M5 pairs are 5.76 um apart (120 M5 tracks) with the first pair centred in the first channel, so every channel has a pair within 0.6 um of its centre and at least 2.7 um from its pin edges.
Every macro is at least 8.36 um wide, more than one pitch and a pair, so M5 lands on every macro's M4 supply pins.
M6 (5.4 um), M7 (10.8 um), M8 and M9 (21.6 um) keep the base's pitches and offsets, and the power stage checks that every macro and cell is on the grid.
With the same currents over a smaller core and 6% fewer M5 pairs, the static drop is expected at about 2%, against the base's 1.71%.
Sign-off measured 1.19% (``runs/20_release_1_2.rst``): the shorter distance from every cell to the M9 supply pins outweighs the denser current.

Clock tree and scan
^^^^^^^^^^^^^^^^^^^

The tree has the base's structure: a leaf buffer within 20 um of each of the 21 SRAM clock pins before the tree is built, the register tree balanced by the tree builder, and the port registers within 58.8 ps of the mean arrival, the larger of 5% of the period and 30 ps.
Scan flip-flops are swapped in after the floorplan and stitched by location into 32 chains after the first global placement, then re-ordered by leaf net after the tree, as in the base.

Closure and sign-off
^^^^^^^^^^^^^^^^^^^^

Ideas are judged at placement or global route, from the congestion map, the overflow and the placed timing at SS with on-chip variation, uncertainty, scan flip-flops and clock gates.
Detailed routing starts only with no overflow and every slack above minus 25 ps, as in the base.
The targets are the base's: setup at or above 0 at SS in both modes, hold at or above +10 ps at FF after the post-route hold stage, static drop at most 3% per rail, SRAM clock-pin slew under 60 ps at TT, at most 32% SLVT, no signal above M7.
``signoff/rde_compact.toml`` includes the compact limits, with the base's constraints and design file.

Spare cells and decap
---------------------

From release 1.3 every level carries clusters of spare cells, so that a later fix of the logic can be made by a change of the metal layers alone, and decap cells between the supply rails.
Release 1.3 is a set of full-mask revisions, because the spares and decap change the base layers of every level.
Its ECO revision's final DEF is the layout from which any later metal-only change starts, since that is the layout the chip holds.
Releases 1.0 to 1.2 have no spares.

Spare clusters
^^^^^^^^^^^^^^

A metal-only change can use only the cells already in the layout, and a change that reaches a spare far from the register it mends adds a long wire to a path that was closed without it.
Every placed register must therefore lie within ``spare_reach`` (25 um, from the register's cell centre to the nearest cluster centre) of a cluster.
The clusters cover every standard-cell region: the band, the west and east edge strips, the north channels between the macros and the gaps of the south row.

The stage ``flow/spares.tcl`` runs after scan stitching and before detailed placement (``8_spares.odb``).
It samples the rows, which end at every macro's halo, on a 3 um grid, and adds clusters one at a time at the sample that covers most uncovered samples within ``spare_cover_radius`` (22 um), until every sample is covered.
Every sample is also a candidate centre, so the 7 um channels (4.8 um between halos) get candidates of their own.
The cover radius is 3 um short of the bound: a register can lie up to 2.1 um (half a diagonal of the grid) from the nearest sample, and the cluster itself spans about 1.4 by 1.6 um (``spare_cluster_rows``, six rows) around its centre, which the legalizer may shift.

The cover of the release 1.2 rows, made with these settings, gives the counts below.
Every register of those layouts lies within 23.3 um of a centre.

=========  ==============  ========  ===========  ==========  =======================  ======================
Level      Samples         Clusters  Spare cells  Tie cells   Share of functional      Share of functional
                                                              cells                    cell area
=========  ==============  ========  ===========  ==========  =======================  ======================
base       3,636           55        935          220         1.7%                     1.3% (123 um2)
compact    2,395           49        833          196         1.4%                     1.1% (109 um2)
=========  ==============  ========  ===========  ==========  =======================  ======================

These are estimates, because the layouts of release 1.3 are placed again with the spares in them.
The cluster count, the largest register-to-cluster distance and the spare and tie cell counts of each level are reported by the targets check and recorded in ``runs/21_spares_decap.rst``.

Each cluster holds the 17 RVT cells of ``spare_cells``, chosen for the repairs that a metal change most often needs:

=====================  =====  ==========================================================================
Cell                   Count  Use
=====================  =====  ==========================================================================
``INVx2``              3      inversion of a control or enable, and a polarity fix on either side of a gate
``NAND2x1``            2      gating and decode, with an inverter any AND or OR
``NAND2x2``            1      as above, for a larger load
``NOR2x1``             2      gating and decode
``AND2x2``             1      qualifying a condition in one cell
``OR2x2``              1      as above
``AO21x1``             1      a term added to an enable or a select
``OA21x2``             1      a term masked out of an enable or a select
``AO22x1``             1      a two-way select
``XOR2x1``             1      a polarity that depends on a signal, a compare bit
``XNOR2x1``            1      as above
``BUFx8``              1      a long new net, such as a control taken across a macro row
``SDFHx1``             1      a missing pipeline stage or a state bit
=====================  =====  ==========================================================================

Names end in ``_ASAP7_75t_R``.
The logic cells of cluster ``NN`` (two digits from 00) are ``spare_NN_k``, with ``k`` the index in ``spare_cells``, its tie cells are ``spare_NN_tiek`` and their nets ``spare_NN_lowk``.

Every spare input, the flip-flop's ``CLK``, ``D``, ``SI`` and ``SE`` included, is tied to a ``TIELOx1_ASAP7_75t_R`` of its own cluster, and no tie cell drives more than ``spare_tie_fanout`` (10) inputs.
The 17 cells have 36 inputs (4 each on the flip-flop and ``AO22x1``, 3 each on ``AO21x1`` and ``OA21x2``, 2 each on the nine two-input gates, and 1 each on the inverters and the buffer), so a cluster has 4 tie cells, with 10, 10, 10 and 6 loads.
The outputs are left open.
A metal change cuts a spare input from its tie net and connects it where it is needed.

The spare cells and tie cells are dont_touch from the spare stage on, so that no repair or resize of a later stage uses or removes them.
The spare flip-flop is left free until the clock tree is built and is dont_touch from then on, because the tree builder stops on a dont_touch flip-flop.
Its clock pin is tied low, so it is not a sink of the tree and has no clock until a change connects one.
It is not stitched into a chain, because the chains are stitched before the spares are added, and the scan check allows for it.

Decap
^^^^^

The stage ``flow/decap.tcl`` places the kit's decap cells ``DECAPx10``, ``DECAPx6``, ``DECAPx4``, ``DECAPx2`` and ``DECAPx1`` (RVT) on the globally routed layout (``11_decap.odb``).
It runs after the tree, whose buffers and gates come first in its order, and before detailed routing, because a cell added after routing can break the spacing to wires already drawn.
Each free gap of a row gets the largest cells that fit in up to half its length (``decap_gap_share``), so that the post-route hold repair still finds room beside the registers, and the decap is placed FIRM, so that the legalizer of later stages places new cells round it.
The kit's LEF classes the decap cells as spacers, like the filler, so the post-route hold stage repairs with OpenROAD's own commands, which legalize the new buffers around them.
The gaps are taken in this order:

1. gaps within 3 um of a clock buffer or clock gate (``decap_clock_reach``), whose currents are the largest and flow at every edge;
2. gaps in 10 um bins (``decap_bin``) ordered by their count of register clock pins, the proxy for the workload's switching power, since clock pins switch every cycle;
3. gaps within 3 um of a macro, which face the macros' supply pins.

No decap is placed in the west and east edge strips of the core, each ``port_column_width`` (10 um) plus ``decap_keepout`` (2 um) wide.
These hold the port registers and their leaf buffers, the west hold repair, and the sites where the ECO revision places its east port buffers beside their moved pins.
None is placed within 2 um of a spare cluster's box either, so that the wires of a metal change can reach the spares' pins.

The amount is sized to the charge that the cells switch in one cycle.
On the workload at TT sign-off gives the block 108.0 mW, of which the macros take 91.7 mW, so the standard cells switch C = P / (V^2 f) = 16.3 mW / ((0.7 V)^2 x 850 MHz), or about 39 pF, in each cycle.
``decap_target_ff`` is set to 40 pF, the same as that switched capacitance.

The block also decouples itself.
A net that holds its value in a cycle keeps its capacitance across the rails through its driver's conducting transistor when it holds a 1, and gives little when it holds a 0, and an input pin in either state has about half its gate capacitance on a conducting transistor.
The intrinsic decoupling is therefore estimated as half the capacitance of the nets that do not switch.
The release 1.2 base has 144.3 pF of signal and clock wire (its SPEF) and 111.3 pF of cell input pins (TT Liberty), so about (255.6 - 39) / 2, or 110 pF, and the compact the same within 2 pF.
The droop below is the bound for one cycle's switched charge (27 pC) drawn at once from the block's own capacitance, with no current from the chip's grid in that time, V x C_switched / (C_switched + C_block).
It is a bound and not a prediction.
The block's grid, about 0.08 ohm from its supply pins by the static drop, refills that capacitance in about 12 ps, so the droop that the cells see is set mostly by the chip's supply network and package, which only the chip's own analysis holds.

==========================  ===================  ============  ==============
Case                        Block capacitance    Droop bound   Share of 0.7 V
==========================  ===================  ============  ==============
without explicit decap      110 pF               184 mV        26%
with 40 pF of decap         150 pF               145 mV        21%
==========================  ===================  ============  ==============

Sign-off checks only the static drop, so this amount rests on the estimate above and is not measured.

No Liberty of the kit describes the decap cells.
``DECAPxN`` has N times the fins of ``INVx1_ASAP7_75t_R``, so its capacitance is taken as N times the input capacitance of ``INVx1_ASAP7_75t_R`` at TT in the kit's Liberty, 0.620 fF, or 6.20 fF for ``DECAPx10``.
A small-signal simulation of the kit's extracted ``DECAPx10`` and ``DECAPx1`` netlists with its TT transistor models gives 5.36 and 0.56 fF at 0.7 V, so the estimate may be about 14% high, and the 40 pF by this count about 35 pF by the netlists.
40 pF is 64,500 units of ``DECAPx1``.
Filled into whole gaps of the release 1.2 layouts outside the edge strips, largest cells first, it would take about 13,000 cells (3,400 of them ``DECAPx10``) and 2,300 um2 in the base, and 14,000 cells and 2,300 um2 in the compact, about a quarter of the functional cell area.
Filled into at most half of each gap, as the stage does, it took 17,709 cells in the base and 18,679 in the compact derivative of release 1.3, most of them beside clock cells (``runs/21_spares_decap.rst``).
These figures are estimates. The decap count and its capacitance by the same count are reported by the targets check, the cells in each priority by the decap stage's log, and both are recorded in ``runs/21_spares_decap.rst``.

A decap cell has no transistor off with a voltage across it, so it leaks only through its gates.
The same simulation gives 19 pW for ``DECAPx10`` and 1.6 pW for ``DECAPx1``, about 0.12 uW for 40 pF.
N times the leakage of ``INVx1_ASAP7_75t_R`` at TT (51 pW in the Liberty) gives 3.3 uW, an upper bound.
Either is an estimate.
At TT the speed grade's run gave 11.9 uW of leakage in the standard cells and 2.59 mW in the whole block, nearly all of it the macros' (``runs/14_grade_closure.rst``), so even the upper bound adds under 0.2% to the block.

Counting
^^^^^^^^

Spare logic cells, tie cells, decap, fill and tap cells are counted apart from the functional cells.
The cell count against the plan's estimate of about 50,000, the SLVT share (at most 32%) and the ECO revision's allowance of 4% are all taken over functional cells alone, so that cells which carry no logic neither dilute the SLVT share nor enlarge the number of cells that the ECO may change.
The ECO's count reports spares, ties and decap apart from the functional cells, and only functional cells count against its allowance.

Clock tree leaves
^^^^^^^^^^^^^^^^^

Every leaf net, a clock buffer and the register clock pins it drives, is held to ``clock_leaf_max_sinks`` (48) sinks and ``clock_leaf_max_span`` (30 um), the half-perimeter of the box of the driver and its sinks.
The bounds come from the clock-pin slew, which must stay under 60 ps at TT, and from the port-register skew rule.

The load of a leaf is its sinks and its wire.
A register clock pin (``SDFHx1``) loads 0.477 fF at TT and 0.448 fF at SS.
The routed leaves of release 1.2 have about 0.78 sqrt(N A) um of wire for N sinks in a box of area A (their SPEF), and the clock layers M4 to M7 carry 0.15 to 0.19 fF and 12 to 20 ohm per um (``setRC.tcl``), of which M5 (0.172 fF and 19.3 ohm per um) is taken.
A leaf of 48 sinks in a square box of 30 um half-perimeter thus loads 22.9 fF of pins and 13.9 fF of wire.
The table gives the slew at the last sink for a ``BUFx12f_ASAP7_75t_L`` driver with a 40 ps input slew, from the kit's output-transition tables, with the wire's Elmore delay added in quadrature, for the driver at the centre of the sinks and at a corner of their box.

=======  ===========  =========  =========================  =========================
Sinks    Span (um)    Load (fF)  Slew, driver at centre     Slew, driver at a corner
                                 (TT / SS, ps)              (TT / SS, ps)
=======  ===========  =========  =========================  =========================
32       30           27         25 / 34                    29 / 37
48       30           37         33 / 45                    39 / 49
64       30           47         41 / 55                    48 / 60
48       40           41         38 / 51                    49 / 59
64       40           52         47 / 62                    61 / 72
=======  ===========  =========  =========================  =========================

At 48 sinks and 30 um the slew stays under 40 ps at TT and 50 ps at SS wherever the driver stands in the box, which leaves room for a slower input slew and for the sign-off extraction.
One step further in either bound brings SS to the 60 ps that TT must keep, and both together pass it at TT.
The same model gives 50.2 ps for the compact's worst clock pin of release 1.2 (below), against 53.4 ps measured.
Within a leaf the wire adds at most 11 ps between the nearest and farthest sink at TT (5 ps with the driver at the centre), about a third of the project's skew rule, and the tree balances the rest.

Port registers are clocked within 58.8 ps of the mean arrival in sign-off, the larger of 5% of the period and 30 ps, and within 30 ps in the project's own check.
The port registers stand in the 10 um columns at the west and east edges, up to about six a micron of column (545 west registers over 89 um in the base).
48 of them take about 8 um of column, so for a port leaf the sink bound decides, and the leaf spans about 18 um.

The tree builder forms its leaves within the bounds: it fills a sink cluster up to 48 sinks and up to a span of 15 um on either side, half the half-perimeter bound.
It leaves a clock gate's net of 48 sinks or fewer as it is, however wide, and two such nets in the register port's stages (32 registers each, 32 um) broke the span bound in the first base of this release.
Before the tree is built the flow therefore moves every such gate to its sinks' centre and, where the net still breaks a bound, gives it a buffer for each half of its sinks, so that the tree builder balances those buffers with the rest (``flow/cts.tcl``).
After the tree is built, a leaf still over a bound gets its driver at its sinks' centre and, if that is not enough, is split at the median of the longer side of its sinks' box into two leaves, each with a buffer of the leaf's cell fed from the net that fed the original, so the depth of the tree does not change.
Splitting every leaf of the tree builder's default clusters in this way after the tree was built, without the clustering bounds, raised the base's register skew at SS from 26.5 ps to 44.3 ps, because the moved and added buffers were never balanced; with the bounds given to the tree builder the skew after the tree is 24.4 ps.

In release 1.2 the tree builder's largest leaves held 63 sinks (base) and 64 sinks (compact), and 43 of the base's 490 leaves and 33 of the compact's 595 had more than 48.
About half the leaves of both levels spanned more than 30 um, and a quarter more than 37 um, so the trees of release 1.3 have more leaves.
The compact's worst clock-pin slew was 53.4 ps at TT, at ``u_ingress.port_header[349]`` on ``clknet_leaf_5__017340_``, whose ``BUFx12f`` stood 21 um from its 53 sinks (an 8.5 x 7.8 um box, 37 um of span with the driver), and the base's was 37.9 ps.

Hold at every level
^^^^^^^^^^^^^^^^^^^

Hold at FF must be at least +10 ps after the post-route hold stage at every level of this release, as kept for flat chip timing.
A metal-only change can repair only the paths it touches with the spares near them, so the margin that the chip's flat timing needs must already be in every level's layout.

In release 1.2 the compact's 20 west input registers ended at +8.9 ps in sign-off, while the flow read them at +15.1 ps and more (7.2 ps apart at the worst).
1.9 ps of the difference lies in the reference register of the input delay, which the flow picks in a session with both corners loaded and sign-off at FF alone, and the rest in the two extractions.
The post-route hold stage therefore lowers the minimum input delay of the west inputs and ``out_ready`` by ``port_hold_margin`` (8 ps, more than the 7.2 ps) in its own session, so that the port paths are repaired to that much more margin than the others.
The constraints of every other stage and of sign-off are unchanged.

Targets
-------

The testbench checks every run against the reference model (``tb/rde_model.sv``), which works pass by pass from the Interface chapter.

==============================  ===============================  =============================================
Target                          Limit                            Measured by
==============================  ===============================  =============================================
core clock                      1.176 ns at SS, hold also at FF  sign-off timing, every mode and corner
core clock, speed grade         1.000 ns at SS, hold also at FF  sign-off timing of ``rde_1ghz``
throughput                      pass rate at least 99.5%         workload run, ``FIGURE pass_rate_pct``
one-pass latency                at most 11 cycles                latency run alone,
                                                                 ``FIGURE single_pass_latency_cycles``
static IR drop                  3% per rail                      sign-off power and drop checks
SLVT share                      at most 32% of cells             project check on the final netlist
ECO cell changes                at most 4% of standard cells     ECO script's count
==============================  ===============================  =============================================

Metal-only revision
-------------------

The revision ``rde_metal_eco`` adds ``CONTROL.MARK_LIMIT`` (doc/interface.rst, "Metal-only revision"), so that the deparser can drop the headers that leave at the pass limit, which it cannot tell from finished ones.
It is made on the layout that the chip holds, the ECO revision of release 1.5 (final DEF SHA-256 ``73a95c49...``), by a change of the metal and via layers alone: spare cells are joined by new wires, and every cell keeps its master, place and orientation.
The base, the ECO revision, the speed grade and the compact derivative are not changed by it.

Logic change
^^^^^^^^^^^^

The RTL change is a patch in ``eco/metal/rtl.patch``, applied by make to a copy of the frozen RTL.
The register port gains the register ``mark_limit``, written with bit 1 of a CONTROL write and cleared by the core reset, exactly as ``enable`` is, and CONTROL reads it back in bit 1.
Meta bit 31 of a header that joins the egress queue becomes ``mark_limit ? done_pass_limit : done_meta[31]``.
The select is a multiplexer, not an OR with the meta bit, so a normal header that arrived with ``in_meta[31]`` set leaves with the bit clear while the mark is on.
``done_pass_limit`` is the merge register that already counts PASS_LIMIT, so the flag and the counter always agree.
The bit is taken at the egress queue's input, where the merge hands over a finished header, and not at the link: a header that waits in the queue keeps the value of ``mark_limit`` of the cycle in which it joined.
A CONTROL write acts in the cycle in which the register port serves it, before its acknowledge, and a header accepted after the acknowledge reaches the merge later still, so it follows the new value.
A header sent before the write's request left the queue before the write could act, so it follows the old value.

Gate-level patch
^^^^^^^^^^^^^^^^

No tool computes a functional patch from the RTL, so the gate-level change is written by hand against the ECO revision's netlist in ``eco/metal/patch.txt``, one ``net`` or ``connect`` line each, and proved before any layout work.
``make metal-netlist-equiv`` applies it to the ECO revision's netlist (``eco/metal/patch_netlist.py``) and proves that netlist equal to the patched RTL.
Its cells are those of spare cluster 13 (centre at about 132, 41 um), 10 um from ``u_cfg_port.enable`` and 7 um from ``u_action_merge.done_pass_limit``.
The nets that it reads are the enable register's own write decode and the nets of the read path, found by tracing the netlist from the registers that keep their names.

==================  ===========  =============================================  ===========================================
Spare               Cell         Function                                       Reads
==================  ===========  =============================================  ===========================================
``spare_13_16``     ``SDFHx1``   ``mark_limit``, its output inverted (QN)       ``mark_limit_next``, clock ``clknet_leaf_61_clk``
``spare_13_0``      ``INVx2``    ``mark_limit``                                 QN of ``spare_13_16``
``spare_13_8``      ``AND2x2``   write of bit 1                                 write decode ``_044741_``, ``access_data[1]`` (``_023956_``)
``spare_13_10``     ``AO21x1``   hold or write                                  write decode inverted ``_044739_``, ``mark_limit``, write of bit 1
``spare_13_11``     ``OA21x2``   core reset clears                              hold or write (both A inputs), not reset (``net2821``)
``spare_13_3``      ``NAND2x1``  read of CONTROL with the mark set, inverted    served read ``_024338_``, ``mark_limit``
``spare_13_6``      ``NOR2x1``   read of CONTROL with the mark set              the NAND, address other than CONTROL ``_024324_``
``spare_13_9``      ``OR2x2``    new ``D`` of ``u_cfg_port.read_data[1]``       old ``D`` (``_024370_``), the NOR
``spare_13_1``      ``INVx2``    ``done_pass_limit``                            QN of ``u_action_merge.done_pass_limit``
``spare_13_12``     ``AO22x1``   meta bit 31 into the egress                    ``mark_limit``, the flag, QN of ``spare_13_16``, ``done_meta[31]`` (``_020531_``)
==================  ===========  =============================================  ===========================================

Eleven existing pins move to new nets: ``D`` of ``u_cfg_port.read_data[1]`` to the OR, and the ``D`` pins of the nine egress slots' meta bit 31 and the ``A1`` pin of the bypass into ``out_meta`` (``_052048_``) to the AO22.
``done_meta[31]`` keeps its other load, the context store's park register, which must keep the bit of a header that goes round for another pass.
The old driver of the read data bit keeps its load, the OR, and no functional cell is left without a load.

Clock and scan
^^^^^^^^^^^^^^

The new flip-flop's clock pin leaves its tie net for ``clknet_leaf_61_clk``, the ungated leaf of ``u_cfg_port.enable``, ``u_action_merge.done_pass_limit`` and 12 other core registers, none of them a port register, driven by a ``BUFx4`` (LVT).
The leaf grows from 14 to 15 sinks, within the 48 of the leaf bound, and no clock cell changes, so its slew and the skew of the port registers are checked again by sign-off and the targets check rather than expected to move.
It is the one sink added to the tree, listed as an exception of the sign-off's frozen clock tree.

The flip-flop is stitched into the chain of ``u_cfg_port.enable`` in metal, between that register and ``u_dispatch.access_outstanding``: its ``SI`` takes the enable register's output, its ``SE`` the enable register's scan-enable net, and the next register's ``SI`` takes its output.
All three registers are on the same leaf, so the two new shift paths have no clock skew to repair.
The chain grows by one register and one inversion, which the scan check traces from the netlist.

Layout
^^^^^^

The stage ``eco/metal/`` works on the ECO revision's final DEF: it applies the patch, routes the changed nets with every other wire held, repairs antennas by layer changes alone (a diode would be a new cell), and writes the final views.
Fill, decap and taps are unchanged.
The masks that differ from the ECO revision's GDS are listed by ``scripts/mask_compare.py``, and a base layer among them fails the stage.
The change routes 26 nets again (10 new, 12 that gained or moved a pin, and the 4 tie nets of the cluster) and holds the other 61,076, and the masks that differ are M2 to M7 and V1 to V6 (``runs/27_register_port_reset.rst``).
The revision keeps the ECO revision's targets: setup at or above 0 at SS and hold at or above +10 ps at FF in both modes, the 610 and 590 ps link budgets, static drop, clock-pin slew and port-register skew, DRC, LVS, antennas and no signal above M7.
