Release 1.4
===========

Release 1.4 is commit bc0cd08.
It adds the metal-only revision ``rde_metal_eco`` (``CONTROL.MARK_LIMIT``, ``25_metal_eco.rst``) as a fifth level, built on release 1.3's ECO revision, and writes the constraint views one corner a session (``24_views_corners.rst``).
The base, the ECO revision, the speed grade and the compact derivative are release 1.3's layouts, rebuilt from the same files.

The run
-------

The release was built and signed off by one command in a clean clone of commit bc0cd08 (``/work/release14``, with ``build`` a link to a folder under ``/var/cache`` that began empty), on a machine whose build folders had all been lost, so every result was built from committed files:

.. code-block:: text

   time make signoff SIGNOFF_FLAGS=--record        started 09:38:32, ended 11:19:06, 100 minutes, exit 0

The command synthesized the frozen RTL and ran the base flow to GDS (16 minutes), built the ECO revision, the speed grade, the compact derivative and the metal-only revision's patched sources and netlist side by side, then the metal-only change on the ECO revision's routed database, signed the five levels off one at a time on 12 threads with ``--record``, ran the project's checks and views of all five beside the sign-offs, and held the views to the timing that sign-off had just written.
Nothing else ran on the machine but the local CI run below and one mutant check of the base without its tool entry (below), each on its own folder.

.. code-block:: text

   SIGNOFF OPEN rde (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rde_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rde_1ghz (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rde_compact (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rde_metal_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The mutant score is the only open item at every level: 25 of 30 against 26 at the four levels of release 1.3, 24 of 30 at the metal-only revision on its patched sources (``signoff/pending``).
``--record`` wrote the same figures to ``runs/signoff.csv`` as the rows already committed, so the file did not change.

Layouts
-------

==================  ====================================================================  =============================
Level               Final DEF SHA-256                                                     Against release 1.3
==================  ====================================================================  =============================
base                ``2c0f9779125362bb4ba99ab21a109f47ca0431e3f28c02dd10f5f3ff87afabe8``  the same, byte for byte
ECO revision        ``5d81d17069f8570c7fb8cdc0f4fcd0f9ba309c020706bc46f661cdc9802975b0``  the same, byte for byte
speed grade         ``9915cd286565462cec8d31a596c715dd11b963e0087e8bea862e1c221fe0ddae``  the same, byte for byte
compact derivative  ``148d92dba1ce2ab5a433d4165175d9b7abdb7ef4d866d3c2067651569945accd``  the same, byte for byte
metal-only          ``77d9dfa97bfba600b50221592ab9bd33c479a961bcb5736c94acf4f1256e7624``  new; the same as ``25_metal_eco.rst``
==================  ====================================================================  =============================

The metal-only revision's own comparisons (``build/metal_eco/masks.rpt`` and ``nets.rpt``), against the ECO revision's final GDS and DEF of the same run:

.. code-block:: text

   20/0   M2 drawing           metal         0.733230  differs
   21/0   V1 drawing           metal         0.034020  differs
   25/0   V2 drawing           metal         0.059940  differs
   30/0   M3 drawing           metal         1.124154  differs
   35/0   V3 drawing           metal         0.057888  differs
   40/0   M4 drawing           metal         3.693864  differs
   45/0   V4 drawing           metal         0.081792  differs
   ...    (M5, V5 and M6 differ as well; every base layer, M1, M7 and above, and every label and pin layer the same)
   PASS: no base layer differs
   26 nets routed again
   PASS: every held net's wiring and every cell, pin, supply and fill shape as in the start; changed nets within the signal layers

The masks that change are M2 to M6 and V1 to V5; no base layer, M1, M7 or above changes.
The sign-off's frozen check of the metal-only revision against the ECO revision's final DEF:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         base_layers 0 changes; ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes
         clock_tree 0 changes (frozen.except allows 1 changes: the MARK_LIMIT flip-flop's clock pin)
         listed 0 frozen.except names that match no change

Sign-off figures
----------------

From the five reports of the run (``build/signoff/rde``, ``build/eco_signoff``, ``build/signoff/rde_1ghz``, ``build/signoff/rde_compact``, ``build/signoff/rde_metal_eco``).
Slacks in ps, setup at SS and hold at FF, ``func`` mode; the ``shift`` mode's hold equals it at every level.

==================  =======  =====  ===========  ============  =============  ======  ==========
Level               Setup    Hold   Drop VDD/VSS  Slew at TT    Port skew SS   Power   Wire (um)
==================  =======  =====  ===========  ============  =============  ======  ==========
base                +108.7   +12.5  1.71/1.66%   34.8 ps       16.4 ps        108.36  786,320
ECO revision        +71.6    +11.1  1.71/1.66%   34.8 ps       15.1 ps        108.37  788,150
speed grade         +18.5    +12.5  2.00/1.95%   34.8 ps       16.4 ps        125.87  786,330
compact derivative  +85.1    +12.6  1.19/1.13%   36.3 ps       21.0 ps        108.32  780,430
metal-only          +71.6    +10.9  1.71/1.66%   34.8 ps       15.1 ps        108.38  788,310
==================  =======  =====  ===========  ============  =============  ======  ==========

Power is in mW on the workload (the grade's at 1 GHz).
The four levels of release 1.3 give the figures of that release's run (``23_release_1_3.rst``), and the metal-only revision those of its own sign-off in ``25_metal_eco.rst``.

Project checks and views
------------------------

All in the run's own log (``build/level_checks.log`` and the ``check-levels`` step):

.. code-block:: text

   level      scan          xprop        targets             views                   views against sign-off
   base       SCAN PASS 32  XPROP PASS   20 passed, 0 failed  every view checked      every slack within 1 ps (largest endpoint 0.01 ps)
   ECO        SCAN PASS 32  XPROP PASS   21 passed, 0 failed  every view checked      every slack within 1 ps (0.01 ps)
   grade      SCAN PASS 32  XPROP PASS   22 passed, 0 failed  every view checked      every slack within 1 ps (0.01 ps)
   compact    SCAN PASS 32  XPROP PASS   30 passed, 0 failed  every view checked      every slack within 1 ps (0.01 ps)
   metal-only SCAN PASS 32  XPROP PASS   22 passed, 0 failed  every view checked      every slack within 1 ps (0.01 ps)

Every level's Liberty arcs matched the flat block within 2 ps (``views_ports: every arc within 2 ps``).
The metal-only revision's LEF abstract equals the ECO revision's (``lef_compare.py``: outline 298.944 x 186.84 um, 1246 pins, 0 missing, 0 added, 0 with other shapes or direction), and ``eco_budgets.py`` on its func SDC at SS found 545 ports at 610 ps and 545 at 590 ps.
The release 1.3 run's miss of the view check (up to 1.43 ps at port endpoints) is closed: with the views written one corner a session, every endpoint of every level is within 0.01 ps of sign-off in both modes at SS and FF.

The mutant check's tool entry, tried again
------------------------------------------

With ``signoff 1.6d`` unchanged since release 1.3, the base's mutant check was run once more without its ``[[mutants.keep]]`` entry for ``rde_action_merge`` (a copy of ``signoff/rde.toml`` without the entry, ``--only mutants``, outside the release folder):

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 72 s
         error run: with no mutant on, run test=workload,seed=1 of rde_tb does not pass on the RTL as Yosys reads it:
         BENCH FAIL: 2387 errors, ... packet 2408 (pc 2) left with a wrong header, expected 2 passes: byte 34 expected 46 got a3 ...

The same failure as before, so the entry stays, with its ``tool:`` reason.

CI
--

``.ci/run`` in a clean clone of commit bc0cd08 with an empty ``HOME`` (``HOME`` a new empty folder) passed in 12 minutes, beside the release run's sign-offs.
A first local attempt with the whole environment cleared (``env -i``) failed at synthesis, which takes the kit's Liberty paths from the machine's environment; CI runs with the machine's environment, as before.

What stays open
---------------

- Mutants at every level (``signoff/pending``).
- DRC of the metal-only revision: windows (11, 1) and (12, 3), crossed by rerouted nets, were not in any draw (``25_metal_eco.rst``); this run's sign-off draw passed (no marker beyond stock rules), and the windows that it took were not counted again. After the release, three more draws on the same layout rebuilt in the working folder (final DEF ``77d9dfa9...``; ``signoff run signoff/rde_metal_eco.toml --only drc --seed N`` for N = 11, 12, 13, each into its own folder) passed with no marker beyond stock rules and took 225 windows between them, 10 of the 15 crossed by rerouted nets, but again neither (11, 1) nor (12, 3) (``scripts/drc_windows.py --nets``: not checked 11,1 11,2 11,3 12,3 13,4 of those three draws alone).
- ``make metal`` in a build folder without the ECO revision's GDS failed at the mask comparison, since the comparison did not name the start's GDS as an input; the release run had built that GDS first. Fixed with this record (``eco/metal/route.mk``: the rule now names it, and ``make metal`` in the working folder then ran through); no layout depends on it.
