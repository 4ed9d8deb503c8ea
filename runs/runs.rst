Runs
====

Each row is a run of the flow or of the sign-off command that decided something; its record is the file named in the last column.
Slacks are at the slow corner for setup and the fast corner for hold, in ps.
Area is the standard-cell area without the 20 macros (21,500 um2).
A dash is a figure that the run did not reach: the tree with the SRAM clock pins hung after it was stopped at 59 to 87 ps of skew, before any timing.
In the rows of ``21_spares_decap.rst`` a dash is also a figure whose log was not kept, and the area of a flow row is that of its final DEF, counted as sign-off counts it.

==========================  =========  ================  ======  =====  ======  ========  =====  ===========  ==========================
Run                         KEY_BYTES  Stage reached     WNS     TNS    Hold    Overflow  DRC    Area (um2)   Record
==========================  =========  ================  ======  =====  ======  ========  =====  ===========  ==========================
trial synthesis 12 to 16    12 to 16   synthesis         +4      0                                7,574        01_trial_synthesis.rst
first placement             16         detailed place    +112.4  0      -10.1   70 edges          9,414        02_first_placement.rst
SRAM pins after the tree    16         clock tree        \-      \-     \-      \-        \-     \-           03_clock_tree.rst
leaf buffers before tree    16         clock tree        +67     0      -11                                    03_clock_tree.rst
first route                 16         detailed route    +82     0      +4.4    0         7                    04_first_route.rst
route, pins off stripes     15         GDS               +89.3   0      +4.5    0         0                    04_first_route.rst
whole sign-off 1            15         sign-off          +98     0      +3.9    0         0      9,454        05_signoff_1.rst
whole sign-off, clean       15         sign-off          +98     0      +3.9    0         0      9,454        06_signoff_clean.rst
mutant survivors, 3 tries   15         sign-off mutants  \-      \-     \-      \-        \-     \-           07_mutants.rst
post-route hold stage       15         sign-off, part    +98.1   0      +12.2   0         0      9,481        10_route_hold.rst
ECO revision                15         sign-off          +84.5   0      +12.2   0         0      9,481        08_eco.rst
DRC draws of the base       15         DRC alone         \-      \-     \-      \-        0      \-           11_drc_coverage.rst
hand-off views, both        15         views             +98.1   0      +12.2   \-        \-     \-           09_views.rst
release 1.0, base           15         sign-off          +98.1   0      +12.2   0         0      9,481        12_release.rst
release 1.0, ECO            15         sign-off          +84.5   0      +12.2   0         0      9,481        12_release.rst
1 GHz trial, base layout    15         timing, 1.000 ns  -86.7   -7018  +15.0   \-        \-     9,481        13_grade_trial.rst
1 GHz grade, flavour step   15         sign-off          +19.7   0      +12.2   0         0      9,481        14_grade_closure.rst
DRC draws, ECO and grade    15         DRC alone         \-      \-     \-      \-        0      \-           15_drc_coverage.rst
release 1.1, base           15         sign-off          +98.1   0      +12.2   0         0      9,481        16_release_1_1.rst
release 1.1, ECO            15         sign-off          +84.5   0      +12.2   0         0      9,481        16_release_1_1.rst
release 1.1, 1 GHz grade    15         sign-off          +19.7   0      +12.2   0         0      9,481        16_release_1_1.rst
compact, first floorplan    15         detailed route    +40.7   0      +10.1   0         305    \-           17_compact_floorplan.rst
compact, M5 in channels     15         detailed route    +60.3   0      +10.0   0         292    \-           17_compact_floorplan.rst
compact, link edge on M4    15         detailed route    +82.1   0      +10.1   0         624    \-           17_compact_floorplan.rst
compact, link edge on M5    15         sign-off          +104.5  0      +11.3   0         0      9,670        18_compact_closure.rst
compact, base's pin order   15         GDS               +98.0   0      +15.1   0         0      9,612        18_compact_closure.rst
DRC draws of the compact    15         DRC alone         \-      \-     \-      \-        0      \-           19_compact_drc.rst
release 1.2, base           15         sign-off          +98.1   0      +12.2   0         0      9,481        20_release_1_2.rst
release 1.2, ECO            15         sign-off          +84.5   0      +12.2   0         0      9,481        20_release_1_2.rst
release 1.2, 1 GHz grade    15         sign-off          +19.7   0      +12.2   0         0      9,481        20_release_1_2.rst
release 1.2, compact        15         sign-off          +106.8  0      +8.9    0         0      9,612        20_release_1_2.rst
spares, routed hold repair  15         detailed route    +116.8  0      +1.4    \-        \-     \-           21_spares_decap.rst
spares, own hold repair     15         detailed route    +116.9  0      +14.9   \-        0      9,761        21_spares_decap.rst
spares, trial base          15         sign-off          +106.0  0      +9.5    \-        0      9,812        21_spares_decap.rst
spares, trial compact       15         sign-off          +96.9   0      +11.6   0         0      10,031       21_spares_decap.rst
gate nets before the tree   15         detailed route    +137.0  0      +14.8   0         0      \-           21_spares_decap.rst
spares FIRM, base           15         GDS               +89.9   0      +14.9   0         0      9,737        21_spares_decap.rst
spares FIRM, compact        15         GDS               +72.0   0      +14.9   0         0      9,894        21_spares_decap.rst
SRAM hold margin, slack     15         sign-off slack    +108.7  0      +12.5   0         0      \-           21_spares_decap.rst
release 1.3, base           15         sign-off          +108.7  0      +12.5   0         0      9,744        23_release_1_3.rst
release 1.3, ECO            15         sign-off          +71.6   0      +11.1   0         0      9,744        23_release_1_3.rst
release 1.3, 1 GHz grade    15         sign-off          +18.5   0      +12.5   0         0      9,744        23_release_1_3.rst
release 1.3, compact        15         sign-off          +85.1   0      +12.6   0         0      9,899        23_release_1_3.rst
DRC draws, release 1.3      15         DRC alone         \-      \-     \-      \-        0      \-           23_release_1_3.rst
views by corner, rel. 1.3   15         views             \-      \-     \-      \-        \-     \-           24_views_corners.rst
metal-only, changed nets    15         GDS               +44.5   0      +14.9   \-        0      9,744        25_metal_eco.rst
metal-only, level sign-off  15         sign-off          +71.6   0      +10.9   0         0      9,744        25_metal_eco.rst
DRC draws, metal-only       15         DRC alone         \-      \-     \-      \-        0      \-           25_metal_eco.rst
release 1.4, base           15         sign-off          +108.7  0      +12.5   0         0      9,744        26_release_1_4.rst
release 1.4, ECO            15         sign-off          +71.6   0      +11.1   0         0      9,744        26_release_1_4.rst
release 1.4, 1 GHz grade    15         sign-off          +18.5   0      +12.5   0         0      9,744        26_release_1_4.rst
release 1.4, compact        15         sign-off          +85.1   0      +12.6   0         0      9,899        26_release_1_4.rst
release 1.4, metal-only     15         sign-off          +71.6   0      +10.9   0         0      9,744        26_release_1_4.rst
metal-only, mended ECO      15         GDS               +16.7   0      +14.8   \-        0      \-           27_register_port_reset.rst
release 1.5, base           15         sign-off          +74.4   0      +12.4   0         0      9,790        28_release_1_5.rst
release 1.5, ECO            15         sign-off          +61.8   0      +12.4   0         0      9,790        28_release_1_5.rst
release 1.5, 1 GHz grade    15         sign-off          +17.8   0      +12.4   0         0      9,790        28_release_1_5.rst
compact, old south pins     15         sign-off          +131.1  0      +10.2   0         0      10,104       28_release_1_5.rst
release 1.5, compact        15         sign-off          +103.9  0      +11.5   0         0      9,888        28_release_1_5.rst
release 1.5, metal-only     15         sign-off          +63.4   0      +12.5   0         0      9,790        28_release_1_5.rst
==========================  =========  ================  ======  =====  ======  ========  =====  ===========  ==========================
