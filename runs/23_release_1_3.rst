Release 1.3
===========

Release 1.3 is commit 7469574.
Every level now carries spare clusters and decap, so the base, the ECO revision, the speed grade and the compact derivative are full-mask revisions of their release 1.2 layouts, with the RTL of commit 2ea3972 unchanged.
The chip tapes out the ECO revision of this release, and any later metal-only change starts from its final DEF.

The run
-------

The release was built and signed off by one command in a clean clone of commit 7469574 (``/work/release13``, with ``build`` a link to a folder under ``/var/cache`` that began empty):

.. code-block:: text

   time make signoff SIGNOFF_FLAGS=--record        started 21:10:16, ended 02:16, 306 minutes, exit 2

The command built the base, then the ECO revision, the speed grade and the compact derivative side by side, ran the project's checks and views of all four beside the sign-offs, signed the four levels off one at a time with ``--record``, and held the views to the timing that sign-off had written.

.. code-block:: text

   SIGNOFF OPEN rde (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rde_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rde_1ghz (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rde_compact (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines of the four sign-off reports (``build/signoff/rde.log``, ``build/eco_signoff.log``, ``build/signoff/rde_1ghz.log``, ``build/signoff/rde_compact.log``), the same at every level except the item counts shown:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed           (ECO revision; speed grade 6 of 6)
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        3 of 3 items passed           (ECO revision 4 of 4)
         drop/VDD 1.7104 % (at most 3), 12 mV at u_ready_lists.u_links.u_macro      (base)
         slew/func/TT 36.255 ps (at most 60), u_ingress.port_header[445]$_DFF_P_/CLK  (compact)
         die_area_um2 44548 (at most 44730)                                          (compact)

The mutant score, 25 of 30 against 26, is the only open item at every level, as in every release (``signoff/pending``).
The project's checks passed at every level: the scan shift through all 32 chains and the four-state reset check at all four, and the targets check with 20 items at the base, 21 at the ECO revision, 22 at the speed grade and 30 at the compact derivative.
The views were built at all four levels, and the ECO revision's were held to sign-off within 1 ps at every endpoint, but the check of the views against sign-off (``make check-views``, the last step, which made the run exit with 2) failed at the other three, by little over its 1 ps tolerance at port endpoints:

.. code-block:: text

   base     FF hold  sign-off 12.46  views 11.53  -0.94 ps   largest endpoint difference +1.07 ps at out_header[445]
   grade    FF hold  sign-off 12.46  views 11.53  -0.94 ps   largest endpoint difference +1.07 ps at out_header[445]
   compact  SS hold  sign-off 34.99  views 35.70  +0.71 ps   largest endpoint difference -1.43 ps at out_header[434]
   compact  SS setup sign-off 85.08  views 85.08  +0.00 ps   largest endpoint difference +1.13 ps at port_header[73]/D

The differing endpoints are all port paths, whose delays the views' SDC counts from one reference register pin for all three corners and sign-off from the pin nearest the mean at each corner, but the cause of the difference over the 0.2 ps of the reference offsets was not examined.
This is a miss of the project's own check, listed as open, and the views are handed off as built.

==================  ====================================================================
Level               Final DEF SHA-256
==================  ====================================================================
base                ``2c0f9779125362bb4ba99ab21a109f47ca0431e3f28c02dd10f5f3ff87afabe8``
ECO revision        ``5d81d17069f8570c7fb8cdc0f4fcd0f9ba309c020706bc46f661cdc9802975b0``
speed grade         ``9915cd286565462cec8d31a596c715dd11b963e0087e8bea862e1c221fe0ddae``
compact derivative  ``148d92dba1ce2ab5a433d4165175d9b7abdb7ef4d866d3c2067651569945accd``
==================  ====================================================================

The base and the compact derivative are the same, byte for byte, as the layouts built from the same commit in the working checkout before the release run, whose sign-off slack checks are in ``21_spares_decap.rst``.

A make started by mistake in the working checkout, with the release folder's level folders given as its layout folders, ran the flow again in the release folder from 00:02 to 00:34, while the speed grade's sign-off ran, after the project's checks and views had ended (00:00) and before the compact derivative's sign-off began.
It ran the same flow files (no file under ``flow/``, ``eco/``, ``tools/``, ``sdc/`` or ``signoff/`` differs between commit 7469574 and the checkout it ran from), and it wrote every final DEF again with the same SHA-256 as above.
Of the GDS files only the compact derivative's was merged again, from the same DEF, and it differs from the earlier merge of that DEF in the working checkout only in the date fields of its structures (1,792 bytes of 115,316,458).
The release's own make was not interrupted, and the compact derivative's sign-off read the merged GDS again.

Release 1.2 against release 1.3
-------------------------------

Sign-off's figures of both release runs, functional and physical cells from the targets check, and the largest clock leaves from the targets check's leaf report (release 1.2's from the same check run on its final DEFs).
Slacks are in ps, setup at SS and hold at FF in the ``func`` mode; the ``shift`` mode's hold equals it at every level.

.. list-table::
   :header-rows: 1
   :widths: 26 9 9 9 9 9 9 10 10

   * - Figure
     - Base 1.2
     - Base 1.3
     - ECO 1.2
     - ECO 1.3
     - Grade 1.2
     - Grade 1.3
     - Compact 1.2
     - Compact 1.3
   * - setup, SS
     - +98.1
     - +108.7
     - +84.5
     - +71.6
     - +19.7
     - +18.5
     - +106.8
     - +85.1
   * - hold, FF
     - +12.2
     - +12.5
     - +12.2
     - +11.1
     - +12.2
     - +12.5
     - +8.9
     - +12.6
   * - scan shift setup, SS
     - +915.8
     - +931.9
     - +915.8
     - +931.9
     - +739.8
     - +755.9
     - +942.7
     - +948.1
   * - static drop, VDD / VSS (%)
     - 1.71 / 1.66
     - 1.71 / 1.66
     - 1.71 / 1.66
     - 1.71 / 1.66
     - 2.00 / 1.94
     - 2.00 / 1.95
     - 1.19 / 1.14
     - 1.19 / 1.13
   * - power on the workload (mW)
     - 108.0
     - 108.4
     - 108.0
     - 108.4
     - 125.5
     - 125.9
     - 108.1
     - 108.3
   * - clock power (mW)
     - 2.9
     - 3.3
     - 2.9
     - 3.3
     - 3.3
     - 3.7
     - 3.1
     - 3.2
   * - functional cells
     - 55,389
     - 57,668
     - 55,393
     - 57,673
     - 55,389
     - 57,674
     - 57,664
     - 59,515
   * - spare and tie cells
     - 0
     - 1,155
     - 0
     - 1,155
     - 0
     - 1,155
     - 0
     - 1,029
   * - decap cells (pF)
     - 0
     - 17,709 (40.0)
     - 0
     - 17,709 (40.0)
     - 0
     - 17,709 (40.0)
     - 0
     - 18,679 (40.0)
   * - SLVT share of functional cells
     - 0.01%
     - 0.03%
     - 0.01%
     - 0.03%
     - 0.07%
     - 0.19%
     - 0.02%
     - 0.03%
   * - wirelength (um)
     - 786,514
     - 786,323
     - 787,910
     - 788,154
     - 786,514
     - 786,329
     - 785,876
     - 780,434
   * - clock skew, SS
     - 26.3
     - 28.5
     - 26.0
     - 28.5
     - 26.3
     - 28.5
     - 38.7
     - 37.8
   * - port register skew, SS
     - 12.8
     - 16.4
     - 10.7
     - 15.1
     - 12.8
     - 16.4
     - 14.5
     - 21.0
   * - clock-pin slew, TT
     - 37.9
     - 34.8
     - 37.9
     - 34.8
     - 37.9
     - 34.8
     - 53.4
     - 36.3
   * - largest leaf by sinks: sinks, span (um), slew at TT (ps)
     - 63, 47.2, 38.1
     - 44, 28.0, 30.6
     - the base's
     - the base's
     - the base's
     - the base's
     - 64, 13.7, 38.1
     - 36, 9.5, 31.8
   * - widest leaf: sinks, span (um), slew at TT (ps)
     - 2, 100.0, 18.5
     - 32, 29.2, 31.0
     - the base's
     - the base's
     - the base's
     - the base's
     - 2, 105.0, 19.2
     - 32, 28.6, 36.3
   * - leaves over 48 sinks / over 30 um
     - 43 / 236
     - 0 / 0
     - the base's
     - the base's
     - the base's
     - the base's
     - 33 / 270
     - 0 / 0
   * - clock insertion, SS
     - 248.9
     - 262.1
     - 248.9
     - 262.2
     - 248.9
     - 262.1
     - 277.9
     - 272.4

The ECO revision and the speed grade keep the base's clock tree cell for cell (sign-off's frozen check), so their leaves are the base's.
The leaf report counts the leaves of 1,450 nets in the base and 1,776 in the compact derivative, against 479 and 576 in release 1.2: the tree builder now fills its clusters to 48 sinks within 15 um.
The compact derivative's worst clock-pin slew fell from 53.4 to 36.3 ps, and its hold at FF rose from +8.9 to +12.6 ps, so it keeps the +10 ps of the specification; every level now does, the ECO revision with the least, +11.1 ps.
Setup at SS fell at the ECO revision (+84.5 to +71.6 ps) and at the compact derivative (+106.8 to +85.1 ps), and both keep their port budgets.

The ECO revision changed 569 functional cells, 0.99% of the base's 57,668 (5 added, 18 resized, 546 moved), with the spares, tie cells and decap of the base unchanged, and sign-off's frozen check found no change of ports, clock tree, logic, outline or pin order.
Its 610 and 590 ps budgets held (``scripts/eco_budgets.py``).
The speed grade's flavour step swapped 393 cells (301 to LVT, 92 to SLVT) with every spare, tie and decap cell the base's.

DRC
---

Sign-off's drc check runs the deck on a fifth of the die's 10 um windows, drawn by its seed, and the release run drew one set for each level.
More draws were run on the release's own layouts beside it (``signoff run signoff/LEVEL.toml --only drc --seed N -j 2`` in the release clone, each into a folder of its own), and ``scripts/drc_windows.py`` counted the windows over the release's draw and the others.
Every draw passed, with no marker outside the 14 rules that stock blocks break too.

==================  ====================  ===================  =============================================================
Level               Draws                 Windows checked      Parts counted on their own
==================  ====================  ===================  =============================================================
ECO revision        release, seeds 1-7    293 of 570 (51.4%)   east edge (columns 28 and 29) 24 of 38; windows with a cell
                                                               changed by the ECO 11 of 17
compact derivative  release, seeds 1-7    240 of 459 (52.3%)   band (rows 4 to 8) 126 of 135; south macro row (rows 0 to 3)
                                                               68 of 108; north macro row (rows 9 to 16) 46 of 216; edge
                                                               strips (columns 0 and 1, 25 and 26) 27 and 22 of 34
base                release, seed 1       169 of 570 (29.6%)
speed grade         release               114 of 570 (20.0%)
==================  ====================  ===================  =============================================================

The draws favour windows with many shapes, so each new one adds fewer windows not seen before (the compact's seventh added 6), and the north macro row, where the compact derivative's long buses run on M6, stays the least checked.

Not checked or still open
-------------------------

- The views' timing against sign-off, 1 ps at every endpoint, at the base, the speed grade and the compact derivative (above).
- The mutant score, 25 of 30 against 26, at every level.
- No level is signed off, since sign-off's mutant item is open.
- DRC is checked on part of each die: 51.4% of the ECO revision's windows and 52.3% of the compact derivative's, but 21.3% of the compact's north macro row, 29.6% of the base's and 20.0% of the speed grade's; 6 of the 17 windows with a cell that the ECO changed were never drawn.
- The decap amount rests on the specification's estimate of its capacitance, and sign-off checks only the static drop.
