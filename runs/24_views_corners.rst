Constraint views by corner
==========================

The release 1.3 run (``runs/23_release_1_3.rst``) built the views of all four levels, but the check of the views against sign-off (``make check-views``, 1 ps at every endpoint) passed only at the ECO revision.
At the base and the speed grade a port endpoint differed by 1.07 ps at FF hold (``out_header[445]``), and at the compact derivative by 1.43 ps at SS hold (``out_header[434]``) and 1.13 ps at SS setup (``port_header[73]``).

Cause
-----

Every port delay of the project's constraints is counted from the mean clock arrival at the registers, through a ``-reference_pin`` that the sign-off helper resolves in the timing session.
Sign-off times one corner a session, so at each corner it names the register clock pin nearest that corner's mean.
``flow/views_sdc.tcl`` loaded all three corners in one session and wrote one file for each mode, whose pin lay nearest the mean at all three corners at once.
The two pins differ, as the effective constraints of the release's sign-off of the base show:

======  =============================================  =============================================
Corner  Sign-off's reference pin (``clk``)             Pin of the views' single file
======  =============================================  =============================================
SS      ``u_key_extract.key_header[218]``              ``u_cfg_port.arrivals[9]``
TT      ``u_egress.g_slot[3].header[417]``             ``u_cfg_port.arrivals[9]``
FF      ``u_ready_lists.head[224]``                    ``u_cfg_port.arrivals[9]``
======  =============================================  =============================================

Both pins lie within 0.05 ps of the mean at FF, so the difference at a port endpoint is not the reference arrival itself.
A port path is timed against its reference pin's own derated clock path, and that path differs from one register to another.

Fix
---

``flow/views_sdc.tcl`` now runs once for each mode and corner, with that corner's Liberty alone loaded, and writes ``rde_MODE_CORNER.sdc`` with ``rde_MODE_CORNER_clocks.txt`` beside it.
The Liberty views and the port comparison take the functional file of their own corner, and ``make check-views`` times each corner with its own file.
The tolerance of the check stays 1 ps.

Result
------

The views of the four release 1.3 layouts were built again from this commit in the working build folder, whose final DEFs are the release's (base ``2c0f9779...``, ECO ``5d81d170...``, grade ``9915cd28...``, compact ``148d92db...``), and checked against copies of the release run's sign-off timing (``report.json`` and ``timing/MODE/CORNER/sta.tsv`` of each level).
Each session chose the pin that sign-off chose at that corner, at every level.

=======  ================================================  ========================================  ===================
Level    Largest endpoint difference, release run (ps)     Largest endpoint difference, now (ps)     Worst slacks
=======  ================================================  ========================================  ===================
base     1.07 (FF hold)                                    0.01                                      equal to 0.01 ps
ECO      0.63 (within tolerance)                           0.01                                      equal to 0.01 ps
grade    1.07 (FF hold)                                    0.01                                      equal to 0.01 ps
compact  1.43 (SS hold)                                    0.00                                      equal to 0.01 ps
=======  ================================================  ========================================  ===================

The Liberty views against the flat block (``make views``, 2 ps) are unchanged at the base, with the largest difference 0.98 ps at ``out_valid`` clock-to-output at SS, and every view checked.
This is a change of the views alone: no layout and no sign-off figure moves, and the views of release 1.3 are superseded by those of the next release run.
