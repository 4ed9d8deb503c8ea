Whole sign-off from a clean checkout
====================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit fd35160, which rebuilt synthesis and the whole layout flow to GDS and then ran every sign-off check in both modes at every corner and the project's own checks on the final netlist.
The flow took about 5 minutes and the sign-off 50 minutes on 6 threads.

The flow repeated the earlier run exactly (routed slack +89.3 ps setup at SS and +4.5 ps hold at FF in the flow's own report), and the sign-off gave the same figures as the first whole run (``05_signoff_1.rst``).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1007 s
   PASS  ir           2 of 2 items passed, 2162 s
   PASS  clocks       16 of 16 items passed, 2436 s
   PASS  drc          3 of 3 items passed, 2964 s
   OPEN  mutants      2 of 3 items passed, 3002 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rde (not signed off): 27 passed; open: mutants

The project's own checks on the final netlist:

.. code-block:: text

   scan: 32 passed, 0 failed
   xprop: 7 passed, 0 failed
   PASS     SRAM clock-pin slew: target at most 60 ps, measured 37.3 ps at u_match.u_way3_action.u_macro/clk
   PASS     one-pass latency: target at most 11 cycles, FIGURE single_pass_latency_cycles of the latency run, measured 8 cycles, run passed
   targets: 12 passed, 0 failed

``runs/signoff.csv`` holds the 18 recorded figures of this run.
The only open item is the mutant score (25 of 30 against 26), listed in ``signoff/pending``.
The DRC deck ran on 114 of the die's 570 windows, as sign-off chooses for a die of this size.
