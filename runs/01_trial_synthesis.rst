Trial synthesis and KEY_BYTES
=============================

Run: synthesis at the slow corner (``make synth``), 4 threads, on the RTL of commit 75302e6 and copies of it with ``KEY_BYTES`` from 12 to 16.

The key extraction is the only unit that grows with ``KEY_BYTES``.
The counts below are standard cells without the 20 macros, from ``rde_vt.rpt``.

=========  ===============  ================
KEY_BYTES  Standard cells   Cell area (um2)
=========  ===============  ================
12         45,432
13         45,862
14         46,144
15         48,058           7,573.5
16         46,990           7,576.3
=========  ===============  ================

The step from 15 to 16 goes the wrong way by about 2%, which is the noise of the synthesis's area recovery: the cell areas of the two runs agree within 0.1%.
All five lie below the planned 50,000, and 15 comes nearest, so ``KEY_BYTES`` was set to 15 (commit 2ea3972).
Throughput and latency do not depend on it.

The synthesis estimate met 1,176 ps by 4 ps at 15 and 5 ps at 16, with the latest path from the egress ready capture to the DEPARTURES counter.
SLVT cells were 1.2% of the cells at 15.
