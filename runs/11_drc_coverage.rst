DRC draws of the base
=====================

Sign-off's drc check runs the kit's deck on a fifth of the die's 10 um windows, 114 of 570, drawn by its seed.
The base's final GDS (after the post-route hold stage, the same file as in the release run of ``12_release.rst``) was checked again with other draws, each as the drc check alone in a folder of its own:

.. code-block:: text

   signoff run signoff/rde.toml --only drc --seed N --out build/signoff/drc_N -j 4     (N = 1 to 8; 2 to 4 threads)

Every draw passed with no marker beyond the rules that stock blocks break (77,959 to 82,847 such markers a draw, not judged):

.. code-block:: text

   PASS  drc          3 of 3 items passed        (each of the default draw and seeds 1 to 8)
   drc_violations = 0 in every report.json

``scripts/drc_windows.py`` maps each checked clip to its window and counts the windows over the draws:

.. code-block:: text

   build/signoff/rde_hold/drc: 114 windows, 114 not seen before, 114 of 570 in all
   build/signoff/drc_1/drc: 114 windows, 54 not seen before, 168 of 570 in all
   build/signoff/drc_2/drc: 114 windows, 37 not seen before, 205 of 570 in all
   build/signoff/drc_3/drc: 114 windows, 23 not seen before, 228 of 570 in all
   build/signoff/drc_4/drc: 114 windows, 20 not seen before, 248 of 570 in all
   build/signoff/drc_5/drc: 114 windows, 16 not seen before, 264 of 570 in all
   build/signoff/drc_6/drc: 114 windows, 13 not seen before, 277 of 570 in all
   build/signoff/drc_7/drc: 114 clips fall in only 112 windows, so the count is a lower bound
   build/signoff/drc_7/drc: 112 windows, 13 not seen before, 290 of 570 in all
   build/signoff/drc_8/drc: 114 windows, 10 not seen before, 300 of 570 in all
   distinct windows: 300 of 570 (52.6%)

Nine draws together checked at least 300 of the 570 windows (52.6%).
The count is a lower bound: the script finds a clip's window from the middle of its layers whose shapes stay local, and in the draw of seed 7 two clips at the edges of macros fell in windows already counted.
The map below shows, north up, how many draws checked each window (a dot for none):

.. code-block:: text

   ......11.....................1
   1.21..21..3...12..1...........
   ..........13......11..2...1...
   ...2.......1..1....1...1....1.
   ...........1.......2...1...1.3
   12.1......2...11.......2..1.2.
   275...11...1..2....1......1.3.
   374....1......22..31..12....31
   2733165532721241.1113364.11475
   353537543867354666369676554563
   533457235988866852444674627554
   433344522767764655359784343131
   11.15551.155867654343276411.13
   ..138565.1.24885562473463....1
   ...4754123212523..13434511..1.
   1..17451.11..233...13..1.....1
   ....2541...2.135..111....1..1.
   .............552...13211...1.1
   ......1..1...554..511514...1.1

The draws favour the band of standard cells between the two macro rows and seldom take windows over the macros of the north and south rows, so those are the windows least checked.
Each new draw added fewer new windows (54, 37, 23, 20, 16, 13, 13, 10), so more draws of this kind would add little.
The ECO revision was checked only on the default draw of its own sign-off runs (``08_eco.rst``, ``12_release.rst``), so the windows that the ECO changed were checked only as far as that draw reached.
