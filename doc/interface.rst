Interface
=========

Tvertsa-RDE has two packet links, a register port, scan ports and two clock and reset pairs.
This chapter gives what can be seen at those ports and in the registers.
It is the reference for the testbench and the reference model.

Ports
-----

=================  ====  =====  ======  ============  ==========================================
Port               Dir   Width  Edge    Clock         Function
=================  ====  =====  ======  ============  ==========================================
``clk``            in    1      south                 core clock, 850 MHz
``rst_n``          in    1      south                 core reset, active low, asynchronous
``cfg_clk``        in    1      south                 register port clock, 100 MHz
``cfg_rst_n``      in    1      south                 register port reset, active low, asynchronous
``in_valid``       in    1      west    ``clk``       arrival link valid
``in_ready``       out   1      west    ``clk``       arrival link ready
``in_header``      in    512    west    ``clk``       header vector
``in_meta``        in    32     west    ``clk``       metadata
``out_valid``      out   1      east    ``clk``       egress link valid
``out_ready``      in    1      east    ``clk``       egress link ready
``out_header``     out   512    east    ``clk``       header vector
``out_meta``       out   32     east    ``clk``       metadata
``cfg_req``        in    1      south   ``cfg_clk``   request level
``cfg_write``      in    1      south   ``cfg_clk``   1 for a write
``cfg_addr``       in    16     south   ``cfg_clk``   word address
``cfg_wdata``      in    32     south   ``cfg_clk``   write data
``cfg_ack``        out   1      south   ``cfg_clk``   acknowledge level
``cfg_rdata``      out   32     south   ``cfg_clk``   read data
``scan_en``        in    1      south                 scan shift enable, 0 in operation
``scan_in``        in    32     south                 scan chain inputs
``scan_out``       out   32     south                 scan chain outputs
=================  ====  =====  ======  ============  ==========================================

Packet links
------------

Both links transfer a word on a rising edge of ``clk`` at which valid and ready are both high.
A header vector holds 64 bytes, and byte ``n`` is ``header[8n+7:8n]``.

``in_ready`` may depend only on registers.
Only a transfer counts, so the parser may lower ``in_valid``, or change ``in_header`` and ``in_meta``, at an edge without one.
The engine keeps ``in_ready`` low after a core reset until ``CONTROL.ENABLE`` is set, and while it is clear.
``out_valid`` stays high, with ``out_header`` and ``out_meta`` unchanged, until the transfer.
The engine raises ``out_valid`` whatever the level of ``out_ready``, so a sink may wait for ``out_valid`` before it raises ``out_ready``.
A stalled deparser holds back at most 10 finished headers (the egress places), and the ingress then takes up to 3 more arrivals before ``in_ready`` falls.

Headers leave in the order in which their last pass completes.
``out_meta`` is the ``in_meta`` that arrived with the header, unchanged.

Processing
----------

Each accepted header gets a 16-bit timestamp, the count of headers accepted before it since the core reset, modulo 2^16.
Timestamp ``a`` is older than ``b`` when ``(a - b) mod 2^16`` is at least 2^15.

Each cycle the engine issues at most one pass.
It issues the oldest, by timestamp, of the next arrival and the packets that wait for another pass.
The next arrival may issue only while the contexts in use plus the passes in flight are fewer than 256, and while it may not, the oldest waiting packet issues in its place.
The first pass of a packet runs the program at ``in_meta[5:0]``.

A pass runs as follows:

1. The program word at the packet's program counter is read (format below).
2. The key is formed from the header: key byte ``k`` is header byte ``SELECT[k]`` for ``k`` below ``KEY_BYTES``, and 0 for the others up to 15. Key byte ``k`` is key bits ``8k+7:8k``, so STAGE0 bits 7:0 hold key byte 0 of a table entry.
3. Each of the four ways computes its index from the key and the seed (below), and reads the entry at that index.
4. A way hits when its entry is valid and its 128-bit key equals the lookup key. When several ways hit, the lowest-numbered way wins.
5. On a hit, for each action byte ``j`` (0 to 3) whose enable is set, header byte ``OFFSET[j]`` becomes byte ``j`` of the winning entry's action data. When two enabled action bytes name the same offset, the higher-numbered one wins. On a miss the header is unchanged.
6. The pass count rises by one. The next program counter and the finish flag are those for a hit or for a miss.
7. A packet whose finish flag is set, or that has now completed nine passes, leaves on the egress link. A packet that leaves after its ninth pass with the finish flag clear counts in ``PASS_LIMIT``.
8. Any other packet waits with its new header and program counter, and runs its next pass when it is again the oldest candidate.

With ``KEY_BYTES`` = 16 every key byte is selected.

Hash
^^^^

The index of way ``w`` (0 to 3) is::

    index[w] = SEED[8w+7:8w] ^ rotl8(key byte 0, (0 + 3w) mod 8) ^ ... ^ rotl8(key byte 15, (15 + 3w) mod 8)

where ``rotl8(x, r)`` rotates the byte ``x`` left by ``r`` bits, so that ``rotl8(8'b1000_0001, 1)`` is ``8'b0000_0011``.

Program word
^^^^^^^^^^^^

============  ===========  ====================================================
Bits          Field        Meaning
============  ===========  ====================================================
95:0          SELECT       key byte ``k`` selects header byte ``[6k+5:6k]``
127:96        SEED         hash seed
155:128       ACTION       action byte ``j`` at ``[128+7j+6:128+7j]``: bit 6 enable, bits 5:0 ``OFFSET[j]``
161:156       HIT_PC       next program counter on a hit
162           HIT_FINISH   leave after a hit
168:163       MISS_PC      next program counter on a miss
169           MISS_FINISH  leave after a miss
255:170                    reserved, write 0
============  ===========  ====================================================

Throughput and latency
^^^^^^^^^^^^^^^^^^^^^^

With ``out_ready`` held high and no register-port access, the engine issues a pass in every cycle in which a candidate exists.
The latency of a one-pass packet into an idle engine, from the edge that accepts it at the west pins to the edge after which ``out_valid`` shows it, is 8 cycles (the bound is 11).

Register port
-------------

The register port uses a four-phase handshake on levels.
The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds all four until it sees ``cfg_ack`` high.
``cfg_rdata`` is valid while ``cfg_ack`` is high.
The master then lowers ``cfg_req``, and waits for ``cfg_ack`` to fall before the next request.
Every request gets exactly one acknowledge.
A write to a read-only or unmapped address is acknowledged and has no effect, and a read of an unmapped address returns 0.
A write to CONTROL takes effect before its acknowledge.
A read of STATUS or of a counter returns the value that it held in some cycle between the request and the acknowledge.

Register map
^^^^^^^^^^^^

Addresses are word addresses.

=============  ==========  ======  ==============================================================================
Address        Name        Access  Contents
=============  ==========  ======  ==============================================================================
0x0000         CONTROL     RW      bit 0 ENABLE, other bits read 0; reset 0 by the core reset
0x0001         STATUS      RO      bits 8:0 contexts in use (0 to 256)
0x0002         ARRIVALS    RO      headers accepted, modulo 2^32; reset 0 by the core reset
0x0003         DEPARTURES  RO      headers sent, modulo 2^32; reset 0 by the core reset
0x0004         PASS_LIMIT  RO      headers that left after nine passes without a finish flag; reset 0 by the core reset
0x0008-0x000F  STAGE0-7    RW      staging words; not reset, kept by both resets
0x1000-0x11FF  PROGRAM     RW      address bits 8:3 program counter, bits 2:0 word ``w``
0x2000-0x3FFF  TABLE       RW      address bits 12:11 way, bits 10:3 index, bits 2:0 field
=============  ==========  ======  ==============================================================================

STATUS bits 31:9 read 0.
PASS_LIMIT counts a header when it joins the egress queue, so while the deparser stalls it may lead the flagged headers sent by up to the 10 egress places.

A read of PROGRAM returns bits ``32w+31:32w`` of the program word.
A write to any address of a program word replaces the whole word with STAGE7 to STAGE0 (STAGE0 in bits 31:0), and ``cfg_wdata`` is ignored.

A read of TABLE returns field 0 to 3 as key bits ``32f+31:32f``, field 4 as the action data and field 5 as the valid bit in bit 0, with bits 31:1 reading 0. Fields 6 and 7 read 0.
A write to any address of a table entry replaces the whole entry: the key with STAGE3 to STAGE0, the action data with STAGE4, and the valid bit with ``cfg_wdata[0]``.

Software therefore stages a program word in eight writes, or a key and its action data in five, and then commits it with one write.
No memory is ever written in part.

Order
^^^^^

A program or table access takes one issue slot, in place of a pass, and acts on its memory at the point where a pass would read it.
It takes the slot between one ``cfg_clk`` cycle plus 4 ``clk`` cycles and two ``cfg_clk`` cycles plus 6 ``clk`` cycles after ``cfg_req`` rises, whatever the traffic: the pick that ends at the fifth ``clk`` edge after the second ``cfg_clk`` edge that samples ``cfg_req`` high, or the sixth where the synchronizer takes an extra edge.
A pass issued before the access sees the old word, valid bit and action data, and a pass issued after it sees the new ones.
Accesses to CONTROL, STATUS, the counters and the staging registers take no slot.
A register-port access is issued ahead of any waiting pass.

Resets
------

Each reset asserts asynchronously. It is released to the logic on the fourth rising edge of its own clock after the reset input rises, and the port gate opens on that edge, so a port never opens before the logic behind it has been reset, even after a reset pulse that spanned no clock edge.
Neither link accepts a transfer while the logic behind it is in reset: ``in_ready`` and ``out_valid`` are low from the moment ``rst_n`` falls, and ``cfg_ack`` is low from the moment ``cfg_rst_n`` falls.

A core reset alone (``rst_n``):

- drops every packet in the engine, in the ingress and in the egress queue, and clears CONTROL, the counters, the waiting lists, the contexts in use and every table valid bit;
- keeps the program and table memory contents and the staging registers;
- keeps the register port's handshake: an access already acknowledged is not served again, and a request not yet served when the reset comes is served after it ends, using the staging registers as they were.
  A program or table access whose slot was issued but that had not yet acted on its memory counts as not served.
  A CONTROL or table write that acted before the reset counts as served and is acknowledged after it, and the reset clears what it set (ENABLE, a valid bit), as it does for any earlier write.

A table entry written before a core reset is therefore invalid after it, with its key and action data still readable, and a table write served after the reset sets the valid bit from its ``cfg_wdata[0]``.

A register-port reset alone (``cfg_rst_n``):

- drops the register port's side of the handshake;
- lets an access that has already taken its slot complete, without an acknowledge;
- leaves packet traffic untouched.

The master belongs to the register-port domain, so it must lower ``cfg_req`` while ``cfg_rst_n`` is asserted.
Each side of the handshake leaves a register-port reset on its own clock, in either order.
The core side starts no new access after the reset until it has seen ``cfg_req`` low, for the order in which the ``clk`` side leaves first.
The ``cfg_clk`` side passes no request to the core after the reset until the ``clk`` side has left it too, for the other order, which needs ``clk`` to run: a request raised with ``clk`` stopped or slow waits for it, whatever either clock's power-up contents.
A request held high through the reset is therefore not served until ``cfg_req`` has been low, and the next request after the reset is served once, once ``clk`` runs.

After either reset ends, the first access or transfer may come in the first cycle.

Metal-only revision: CONTROL.MARK_LIMIT
---------------------------------------

The metal-only revision ``rde_metal_eco`` adds one control bit. Everything above stays true of it, except that CONTROL has a second read-write bit.

=============  ==========  ======  ==============================================================================
Address        Name        Access  Contents
=============  ==========  ======  ==============================================================================
0x0000         CONTROL     RW      bit 0 ENABLE, bit 1 MARK_LIMIT, other bits read 0; both reset 0 by the core reset
=============  ==========  ======  ==============================================================================

MARK_LIMIT is cleared by the core reset and kept by the register-port reset, as ENABLE is.

While MARK_LIMIT is set, ``out_meta[31]`` of every header that leaves carries its pass-limit flag instead of ``in_meta[31]``.
The flag is 1 for a header that left after its ninth pass with the finish flag clear, which is exactly a header that counts in PASS_LIMIT, and 0 for any other header, whatever ``in_meta[31]`` was.
Bits 30:0 of ``out_meta`` are ``in_meta[30:0]`` unchanged.
While MARK_LIMIT is clear, ``out_meta`` is ``in_meta`` unchanged.

The flag is taken when the header's last pass completes and it joins the egress queue, so a header waiting in the queue keeps the choice made then.
At the ports, a header follows the value written by the last CONTROL write acknowledged before the header was accepted (0 after a core reset).
It may instead follow the value of any CONTROL write whose acknowledge came after the header was accepted and whose request came before the header was sent.
So with a single write, every header accepted after its acknowledge follows the new value, every header sent before its request follows the old one, and any other may follow either.
