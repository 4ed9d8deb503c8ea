First whole sign-off run
========================

Run: ``signoff run`` of every check, both modes, every corner, on the routed design of ``KEY_BYTES`` = 15 from the flow at commit 190a662 (RTL of commit 2ea3972), started 19:27 and ended after 54 minutes on 6 threads.

The verdict was SIGNOFF FAIL with 27 checks passed, one open (mutants) and one failed (record).

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1401 s
   PASS  clocks       16 of 16 items passed, 2576 s
   PASS  ir           2 of 2 items passed, 2060 s
   PASS  drc          3 of 3 items passed, 3199 s
           note: the deck ran on 114 of the die's 570 windows; --seed draws others
           note: 77946 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 638 s
   OPEN  mutants      2 of 3 items passed, 3261 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rde: run once with --record, and commit it
   SIGNOFF FAIL rde (not signed off): 27 passed; failed: record; open: mutants

Main figures:

===============================  ======================  ============================
Figure                           Value                   Limit
===============================  ======================  ============================
setup slack, func, SS            +98.1 ps                0
hold slack, func, FF             +3.9 ps                 0
hold slack, shift, FF            +3.9 ps                 0
clock skew, clk                  26.3 ps
port registers from the mean     12.8 ps                 58.8 ps (5% of the period)
clock-pin slew at TT             37.9 ps                 60 ps
clock latency, SS                249 ps
static IR drop, VDD / VSS        1.71% / 1.66%           3%
power on the workload            108.0 mW                (91.7 mW of it the macros)
router violations                0                       0
DRC markers beyond stock rules   0                       0
standard cells placed            54,935                  synthesized 48,058
cell area                        9,454 um2
utilization after routing        55.9%                   52% at the start
lines / branches covered         98.4% / 96.7%           90%
mutants caught, all / control    25 of 30 / 16 of 20     26 / 14
===============================  ======================  ============================

The macro power comes from the assumed full-rate SRAM powers of the specification and from the macros' typical-only views, so power and IR drop are estimates.
Paths that touch a macro rest on a typical-only view with a 10% derate and are estimates as well.

The mutants miss is listed in ``signoff/pending`` with its cause: the five survivors lie in logic that the oldest-first pick keeps out of reach of the ports (finding L8 of the design review).
The record check fails because ``runs/signoff.csv`` did not exist yet; the next whole run is made with ``--record``.
The DRC deck ran on a fifth of the die's windows, as sign-off does for a die of this size; the other windows were not checked.
Hold at FF has 3.9 ps of margin, and there is no repair on the routed, extracted design.
The layout of this run is the one that ``06_signoff_clean.rst`` rebuilt, with the same figures, and its worst paths in each mode are given there.

