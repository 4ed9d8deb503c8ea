Clock tree: SRAM clock pins and hold buffers
============================================

Runs: ``make cts`` on the placed netlist of ``KEY_BYTES`` = 16, commits 3b31c3a to f880f3b.

SRAM clock pins hung after the tree
-----------------------------------

The 21 macro clock pins (20 macros, and the register file's ``rclk`` and ``wclk``) were first taken off ``clk`` for the tree and joined to tree nets afterwards, as review finding R5 warns.

=====================================  ===========  ============  ================
Attempt                                Register     Port regs     SRAM clock-pin
                                       skew (ps)    off mean      slew at SS (ps)
=====================================  ===========  ============  ================
nearest leaf nets, BUFx4               59           40 ps         64
trunk nets, BUFx8                      87           69 ps         
leaf buffers placed before the tree    22           10 ps         36
=====================================  ===========  ============  ================

The cause was branches of 100 to 180 um that loaded shared nets.
Each macro clock pin now has its own BUFx8 leaf buffer, placed in the macro's channel within 2.3 um of the pin before the tree is built, so the tree balances it like a register.
The macro clock pins then arrive within 9 ps of the register mean.

Hold buffers
------------

The first tree stage inserted 5,206 hold buffers.
Of about 10,200 scan-chain hops between flip-flops on different leaf nets, 3,755 were within 10 ps of a hold miss.
Re-ordering each chain by leaf net after the tree (same flip-flops and ends) cut those hops to 1,240 and the buffers to 1,249.
Repairing only the hold ends that miss brought the tree and global-route stages from about 3,700 to 1,556 buffers.
