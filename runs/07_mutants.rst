Mutant survivors
================

Runs: ``signoff run signoff/rde.toml --only mutants -j 4`` with signoff 1.6d, each about 380 s, first on the testbench of commit 8393f55 and then on each of three attempts, the second of which is the testbench of commit 4bed1bc.
The draw is 30 mutants over all modules and 20 more in control logic, with ``rde_action_merge`` kept out of the draw as ``signoff/rde.toml`` says.

.. code-block:: text

   OPEN  mutants      2 of 3 items passed, 385 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
           note: survivor 8 (all): rtl/rde_context_alloc.sv:28: 'lower | free[g][b]' inverted, in the logic of u_context_alloc.bit_first
           note: survivor 9 (all): rtl/rde_ready_lists.sv:90: the value after 'if (pushing[i] & (length[i] >= 9'd2)) begin' inverted [...], in the logic of u_ready_lists.u_links.write_enable
           note: survivor 13 (all): rtl/rde_age_pick.sv:33: '!candidate_valid[j] | beats[i][j]' stuck at 1 [...], in the logic of u_dispatch.u_age_pick.winner
           note: survivor 17 (all): rtl/rde_sram_256x64.sv:10: u_context_store.u_bank0_header0.address[6] stuck at 1 at pin addr_in of u_context_store.u_bank0_state.u_macro
           note: survivor 19 (all): rtl/rde_regfile_128x64.sv:12: u_cfg_port.g_stage[0].u_stage_gate.clk inverted at pin rclk of u_ready_lists.u_links.u_macro

The control draw caught 16 of 20 (bar 14) in every run.

Survivors
---------

The place of each change was read from the mutated netlist of the check, where every mutant is an exclusive OR with its select bit.

======  ======================================  ===================================================  ==========================================
Mutant  Place                                   Change                                               What a run needs to reach it
======  ======================================  ===================================================  ==========================================
8       allocator find-first, group 1           running OR of the free bits inverted after bit 3,    16 contexts in use, so that group 0 is
                                                so group 1 grants two contexts or none               full at a grant
9       link write enable                       enable of lists 0 and 1 inverted, so their links     a pop of a list of four or more, the only
                                                are not written and context 0's link is written      time a link is read
                                                in idle cycles
13      oldest-head pick, candidate 3 (list 2)  list 2's head no longer compared with the arrival    an arrival older than the head of list 2
17      context bank 0, state and metadata      address bit 6 stuck at 1 on every read and write     two contexts 64 apart in use in bank 0 at
        macro                                                                                        once, so a context ID of 64 or more
19      link register file, read clock          ``rclk`` inverted                                    a link read, as for mutant 9
======  ======================================  ===================================================  ==========================================

Why no port sequence reaches them
---------------------------------

The arguments rest on the Candidates and the pick, Parking and Pipeline sections of the specification.

*Contexts.*
Timestamps count accepted headers, so the next arrival is younger than every packet that waits in a list, and the pick issues it only while every list is empty.
A pass picked at edge 1 joins its list at edge 9, so at the pick of an arrival every other unfinished packet is one of the passes picked in the eight cycles before.
Unfinished packets (contexts in use plus passes in flight) grow only when an arrival issues, so they never exceed 9.
With the lowest free context granted first, no context above 8 is ever granted.
Mutant 8 needs 16 contexts in use and mutant 17 a context ID of 64 or more, so neither changes an output.

*List entries.*
A park returns its credit in the cycle before its push, and with a list head waiting the pick spends that credit on a pop in the same cycle.
Counting the entry being pushed, the waiting entries of all lists therefore never exceed two, except that a register-port slot takes the cycle of a pop and adds one.
The slot leaves a cycle with no push nine cycles later, in which its banked credit pops that entry again.
Slots are at least 34 core cycles apart at the specified clocks (four ``cfg_clk`` cycles per access), so at most three entries wait at once.
The core side synchronizes both edges of the handshake, so even with ``cfg_clk`` at 0.5 ns in a scratch run the closest slots were 14 cycles apart.
A link is read only when a list of four or more is popped, so mutants 9 and 19, which change only link writes and link reads, change no output.

*Arrival and heads.*
Live packets stay within a few hundred arrivals of each other, far inside the 2^15 of the wrap-aware compare, so the arrival never compares older than a waiting packet.
Mutant 13 lets list 2's head ignore the arrival, which matters only when the arrival is older.

The four control survivors need the same reach.
Mutant 93 makes list 2's head beat list 1's, which is wrong only if list 1 holds the older packet.
An older packet is picked ahead of a younger one for every pass, and every pass loop is 9 cycles, so it has never completed fewer passes than a younger one.
Mutant 96 changes only the address of link writes that are never read.
Mutant 105 loads list 0's tail in every cycle, which matters only at a pop of a list of three in list 0 after a later park, and with at most three entries waiting that pop comes in the cycle after the third push.
Mutant 106 lets a table write act in the first cycle of a core reset.
The write is served again after the reset from the same staging registers, and only a register-port reset at the same time could leave it unserved, a case for which the Interface chapter gives no outcome.

Attempts
--------

Each attempt was checked with the full mutant run.
The reach figures come from a scratch copy of the testbench that also reads the allocator's count, the list lengths and the link enables inside the design.
It is not committed, because the testbench must not look inside the design.

======================================================  ==========  ===========  ============  ==========  ========
Run                                                     Contexts    Entries in   Highest       Link reads  Caught,
                                                        in use      all lists    context                   all
======================================================  ==========  ===========  ============  ==========  ========
``contexts`` before (stalls with passes of 5 to 9)      3           2            3             0           25 of 30
1: 0 to 10 one-pass packets ahead of 12 nine-pass       3           2            3             0           25 of 30
packets under a held stall, with core resets with
contexts in use
2: and 80 back-to-back commits of one table entry,      4           2            4             0           25 of 30
one issue slot each, with passes of 2 to 9 and the
sink stalled and released every 5 to 80 cycles
(131 slots in the run)
3: attempt 2 with 400 commits and ``cfg_clk`` at        4           2            4             0           25 of 30
2 ns, five times the specified rate (scratch copy,
451 slots, the closest 26 cycles apart)
all twelve runs, and a random search of stalls and      4           2            4             0
commits over six seeds (scratch)
======================================================  ==========  ===========  ============  ==========  ========

No run pushed more than two entries into the lists at once or popped a list of three, and no link was read.
Attempts 1 and 2 stay in the ``contexts`` run, since they check every packet, STATUS and the counters after a reset with contexts in use.
Attempt 3 runs the register port outside the specification and was kept in the build folder only.

The allocator, the lists with their link register file and the pick are tested to full by ``make unit``, and its testbenches fail on the changes of mutants 8, 9, 13 and 19.
Mutant 17 lies in the context store, which has no unit testbench.

The action merge
----------------

The ``[[mutants.keep]]`` entry for ``rde_action_merge`` was tried again with signoff 1.6d, from a scratch copy of ``signoff/rde.toml`` without it.
With no mutant on, all twelve runs still fail on the netlist that the check writes back, which still reads the action-byte store at a negative base (``_12996_[$signed(_02906_) +: 512]``, four such reads):

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 111 s
           error run: with no mutant on, run test=workload,seed=1 of rde_tb does not pass on the RTL as Yosys reads it:
           BENCH FAIL: 2387 errors, after: ERROR at 21996.492 ns, cycle 18705: packet 2408 (pc 2) left with a wrong header

The entry stays, and the draw is unchanged.

Result
------

==================  ========  ========
Draw                Before    After
==================  ========  ========
all (bar 26 of 30)  25        25
control (bar 14)    16        16
==================  ========  ========

The score stays one short of the bar after three attempts, and ``signoff/pending`` keeps the row with this figure and cause.
