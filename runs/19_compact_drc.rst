DRC draws of the compact derivative
===================================

Sign-off's drc check runs the kit's deck on a fifth of the die's 10 um windows, 92 of the compact derivative's 459, drawn by its seed.
Six more draws ran on the derivative's GDS, each as the drc check alone in a folder of its own, beside the release run:

.. code-block:: text

   signoff run signoff/rde_compact.toml --only drc --seed N --out build/drc_compact_N -j 2      (N = 1 to 6)

They read the GDS of ``make compact`` in the working checkout, whose final DEF (SHA-256 d71a9621) is the one that the release 1.2 run rebuilt and signed off (``20_release_1_2.rst``); the two GDS files differ only in their write dates.
Each draw passed with no marker beyond the rules that stock blocks break (60,600 to 67,936 such markers a draw, in 15 to 17 rules, not judged), as did the release run's own draw.
Each took 58 to 66 minutes on two threads beside the release run.

``scripts/drc_windows.py --die 266.976 166.86 --columns 0 1 --columns 25 26 --rows 4 8 --map`` over the release run's draw and the six others:

.. code-block:: text

   build/signoff/rde_compact/drc: 91 windows, 91 not seen before, 91 of 459 in all      (release run)
   build/drc_compact_1/drc: 92 windows, 47 not seen before, 138 of 459 in all
   build/drc_compact_2/drc: 92 windows, 38 not seen before, 176 of 459 in all
   build/drc_compact_3/drc: 92 windows, 21 not seen before, 197 of 459 in all
   build/drc_compact_4/drc: 91 windows, 11 not seen before, 208 of 459 in all
   build/drc_compact_5/drc: 91 windows, 14 not seen before, 222 of 459 in all
   build/drc_compact_6/drc: 91 windows, 11 not seen before, 233 of 459 in all
   distinct windows: 233 of 459 (50.8%)
   columns 0 to 1: 22 of 34 windows (64.7%)
   columns 25 to 26: 23 of 34 windows (67.6%)
   rows 4 to 8: 125 of 135 windows (92.6%)

Four draws put two clips into one window, so 233 is a lower bound.
Columns 0 and 1 hold the west edge strip (x below 12.17 um) and columns 25 and 26 the east one (x above 254.81 um); rows 4 to 8 (y 40 to 90 um) hold the band between the macro rows (y 46.82 to 82.85 um) with the macros' edges above and below it.
The windows that no draw took, by the map (north up, a digit is the number of draws that checked the window, a dot none):

.. code-block:: text

   3..........2.......1.....12
   3..........1...............
   2..........1...1...1...1.1.
   11.1.......2...1.......2.1.
   1......1...........1.....12
   ...........1...2...1...2.2.
   21.........2...1...1...1.1.
   22.........1...1...2.....31
   221312.21.11.2351.12.112315
   342433353534263322137643143
   152313334565556253223144231
   .3134144355546633413623432.
   3.2333445453.2.362253243241
   31.2.2541424...33443.215.5.
   5..1.3421563...5423..31..6.
   1..1.262.44....3311..313.21
   .....331.3.4...43432.312...

The draws take windows where there are standard cells, and seldom those over the north macro row (rows 8 to 16), whose only shapes of the block's own are the M5 to M7 wires over the macros and the pin channels.
Ten band windows were not checked, and 23 of the 68 strip windows, most of them beside the north row; the south-west and south-east corners, where the ingress, the egress and the south pins lie, were checked.
