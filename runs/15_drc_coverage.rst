DRC draws of the ECO revision and the speed grade
=================================================

Sign-off's drc check runs the kit's deck on a fifth of the die's 10 um windows, 114 of 570, drawn by its seed.
The ECO revision and the speed grade were checked again with other draws, each as the drc check alone in a folder of its own, beside the other runs:

.. code-block:: text

   signoff run signoff/rde_eco.toml --only drc --seed N --out build/drc_eco_N -j 2      (N = 1 to 6)
   signoff run signoff/rde_1ghz.toml --only drc --seed N --out build/drc_grade_N -j 2   (N = 1 to 4)

The ECO draws read the GDS of the release 1.0 run (``12_release.rst``, final DEF SHA-256 2c01dedb), and the grade's draws the GDS that ``14_grade_closure.rst`` signed off (final DEF 4a33935b).
The release 1.1 run (``16_release_1_1.rst``) rebuilt both layouts with the same final DEF.
``scripts/drc_windows.py`` maps each checked clip to its window, counts the windows over the draws, the windows of the east edge (columns 28 and 29, where the ECO moved its pins and port buffers), and the windows that hold a cell changed against the base's final DEF, at its new place and at its old one.

ECO revision
------------

Each of the six draws passed with no marker beyond the rules that stock blocks break (79,434 to 81,432 such markers a draw, not judged), as did the ECO's own sign-off draw:

.. code-block:: text

   PASS  drc          3 of 3 items passed        (each of seeds 1 to 6)
   drc_violations = 0 in every report.json

``scripts/drc_windows.py --die 298.944 186.84 --columns 28 29 --changed build/pnr/final.def build/eco/final.def --map`` over the ECO's own draw and the six others:

.. code-block:: text

   build/eco_signoff/drc: 114 windows, 114 not seen before, 114 of 570 in all
   build/drc_eco_1/drc: 114 windows, 55 not seen before, 169 of 570 in all
   build/drc_eco_2/drc: 114 windows, 38 not seen before, 207 of 570 in all
   build/drc_eco_3/drc: 114 windows, 24 not seen before, 231 of 570 in all
   build/drc_eco_4/drc: 114 windows, 22 not seen before, 253 of 570 in all
   build/drc_eco_5/drc: 114 windows, 15 not seen before, 268 of 570 in all
   build/drc_eco_6/drc: 114 windows, 12 not seen before, 280 of 570 in all
   distinct windows: 280 of 570 (49.1%)
   columns 28 to 29: 25 of 38 windows (65.8%)
   not checked (column, row from the south): 28,0 28,12 29,12 28,13 29,13 28,14 28,15 29,15 28,16 29,16 28,17 29,17 28,18
   windows with a changed cell: 11 of 18 checked (61.1%), 569 cells changed
   not checked (column, row from the south): 28,0 28,12 28,13 28,14 28,15 28,16 28,17
   ......11.....................1
   ..21..21..3....2..............
   ..........13......1...1.......
   ...........1..1........1......
   ...........1.......1...1...1.1
   12.1......2...11.......2..1...
   253...11......2....1..........
   152....1......12..2....2....11
   2513153322521232.1113343.1.352
   241425332656244454157564342432
   422336134766755742334554425363
   422333322746663543237673233121
   1..1354..13464655222316531..22
   ...36354.1.23663341363443...21
   ...3634123112313..12334421..41
   ...16351.11..223...12..1....11
   ...1.341...1.125..1.1....1..11
   .............442....32.1...111
   ......1......454..32.413...1.1

Seven draws together checked at least 280 of the 570 windows (49.1%), 25 of the 38 windows of the east edge and 11 of the 18 windows that hold a cell that the ECO added, resized or moved.
The seven changed windows left unchecked are the old places of port buffers that moved south, in column 28 from row 12 to row 17 (the north half of the base's east link, where fill now stands), and the south-east corner window (28, 0).
Every window of the moved pins (column 29, rows 0 to 8) was checked, and every window of the moved port buffers but the corner one.


Speed grade
-----------

Each of the four draws passed with no marker beyond the stock rules (79,297 to 81,445 a draw), as did the grade's own sign-off draw:

.. code-block:: text

   PASS  drc          3 of 3 items passed        (each of seeds 1 to 4)
   drc_violations = 0 in every report.json

``scripts/drc_windows.py --die 298.944 186.84 --columns 28 29 --changed build/pnr/final.def build/rde_1ghz/final.def --map`` over the grade's own draw and the four others:

.. code-block:: text

   build/signoff/rde_1ghz/drc: 114 windows, 114 not seen before, 114 of 570 in all
   build/drc_grade_1/drc: 114 windows, 54 not seen before, 168 of 570 in all
   build/drc_grade_2/drc: 114 windows, 37 not seen before, 205 of 570 in all
   build/drc_grade_3/drc: 114 windows, 23 not seen before, 228 of 570 in all
   build/drc_grade_4/drc: 114 windows, 20 not seen before, 248 of 570 in all
   distinct windows: 248 of 570 (43.5%)
   columns 28 to 29: 18 of 38 windows (47.4%)
   not checked (column, row from the south): 28,0 29,0 28,1 29,2 28,3 28,4 29,4 28,5 28,6 29,7 29,12 29,13 28,14 28,15 29,15 28,16 29,16 28,17 29,17 28,18
   windows with a changed cell: 39 of 45 checked (86.7%), 292 cells changed
   not checked (column, row from the south): 4,2 13,2 2,4 7,4 14,4 28,15
   .......1.....................1
   ..21..21..2....1..............
   ...........2......1...1.......
   ...1.......1..1....1...1......
   ...........1.................3
   12.1......1....1.......2..1.2.
   142...11......2....1........2.
   151....1......11..2....1....21
   14.2.322.1421221.1..2231.1.334
   23.313221544132342.35353222231
   221324122544534532233333313323
   31133222154454243313545213211.
   ...1244...2354434121314321...1
   ...24343.1.12453241252342....1
   ...2423.2221.3.2...12234.1....
   ...14231.1...2.2...12..1.....1
   .....321...2..14..1......1..1.
   .............231....22.1...1.1
   .............343..21.211......

Five draws together checked at least 248 of the 570 windows (43.5%) and 39 of the 45 windows that hold a cell swapped to a faster flavour.
With ``--with-fill`` the comparison also counts the fill cells that took the flavour of a swapped neighbour (1,586 cells in all), and 43 of the 52 windows that hold any of them were checked.
The nine unchecked ones are (4,2), (13,2), (14,3), (2,4), (7,4), (14,4), (29,13), (28,15) and (29,15).

Apart from those 52 windows the grade's final DEF is the base's, cell for cell and flavour for flavour: with the flavour suffixes taken out, the two files are the same.
Those windows of the grade are therefore also covered by the base's nine draws of ``11_drc_coverage.rst``, and the grade's five draws took no window that the base's had not: over all fourteen folders the count is 300 of 570 (52.6%).


Reading the draws
-----------------

The draws of one seed take nearly the same windows on the three layouts (54, 37, 23 new windows for seeds 1 to 3 on the base, 55, 38, 24 on the ECO and 54, 37, 23 on the grade), since they follow the placement, which the ECO changed only at the east edge and the grade not at all.
They favour the band of standard cells between the macro rows and seldom take windows over the north and south macro rows or over windows that hold only fill.
Each new draw added fewer windows than the one before (55, 38, 24, 22, 15, 12 on the ECO), so further draws of this kind would add little.
A seventh ECO draw (seed 7) was stopped unfinished, at 88 of its 114 windows, and is not counted.
No window of the ECO or the grade drawn so far holds a marker beyond the stock rules, but 290 of the ECO's windows and 270 of the grade's have not been checked on their own layout.
