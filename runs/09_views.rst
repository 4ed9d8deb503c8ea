Hand-off views of both revisions
================================

Runs: ``make views check-views`` on the base layout after the post-route hold stage (``10_route_hold.rst``), once with the finish stage's SPEF (``build/views_base``) and once with ``VIEW_EXTRACT=1`` (``build/views_extract``), and ``make views`` with the ECO revision's variables, which ``views-eco`` passes, on the ECO database then built by the ECO's rules (``final.def`` SHA-256 2c01dedb), again with the finish stage's SPEF and with ``VIEW_EXTRACT=1`` (``build/views_eco``, ``build/views_eco_extract``).
The layout files were given to make with ``-o``, because in this checkout ``tools/tools.mk`` was newer than the synthesized netlist and make would otherwise have rebuilt both layouts.
Sign-off's reference (``VIEW_SIGNOFF_DIR``) for the base was the run in ``build/signoff/rde_hold``, whose ``report.json`` names the same ``final.def`` (SHA-256 04713fb4), and for the ECO revision the run in ``build/eco_signoff_try``, whose ``report.json`` names that ECO ``final.def``.
Each views build took about 15 minutes on three threads, most of it in the two SDC sessions, which load all three corners.

Standalone SDC against sign-off
-------------------------------

The first check-views failed.
With the finish stage's SPEF, the fresh session from the views was 6.7 ps below sign-off's worst setup slack at SS and 2.6 ps above its worst hold slack at FF, and single endpoints were up to 32 ps apart:

.. code-block:: text

   func   SS      setup  98.05          91.32       -6.73            33436      -31.88 at u_egress.g_slot[4].header[314]$_DFF_P_/D
   func   FF      hold   12.25          14.83       +2.58            33379      +14.90 at u_egress.g_slot[4].header[314]$_DFF_P_/D
   views_signoff: differs from sign-off by more than 1 ps: func SS setup; func SS hold; func FF setup; func FF hold; shift SS setup; ...

The SDC was not the cause.
The same session on sign-off's own ``parasitics/SS.spef`` gave sign-off's 98.053 ps and 40.845 ps exactly.
Sign-off extracts the layout afresh with OpenROAD's extractor, the kit's rules and the kit's cut resistances, while the finish stage copies the router's own extraction, which gave one sampled net 1.386 fF where sign-off has 1.274 fF.
``flow/views_spef.tcl`` extracts the final DEF as sign-off does, and its SPEF equalled sign-off's byte for byte but for the date line.
With ``VIEW_EXTRACT=1`` every endpoint was within 0.33 ps:

.. code-block:: text

   =====  ======  =====  =============  ==========  ===============  =========  ==============================================
   Mode   Corner  Check  Sign-off (ps)  Views (ps)  Difference (ps)  Endpoints  Largest endpoint difference (ps)
   =====  ======  =====  =============  ==========  ===============  =========  ==============================================
   func   SS      setup  98.05          98.05       +0.00            33436      +0.11 at u_cfg_port.data_capture[8]$_DFF_P_/D
   func   SS      hold   40.84          40.84       +0.00            33379      +0.32 at out_header[315]
   func   FF      setup  433.03         432.71      -0.32            33436      -0.32 at u_ingress.port_header[449]$_DFF_P_/D
   func   FF      hold   12.25          12.25       +0.00            33379      -0.03 at out_header[315]
   shift  SS      setup  915.82         915.82      +0.00            33436      +0.11 at u_cfg_port.data_capture[22]$_DFF_P_/D
   shift  SS      hold   40.84          40.84       +0.00            33379      +0.32 at out_header[315]
   shift  FF      setup  1053.85        1053.85     +0.00            33436      +0.33 at out_header[35]
   shift  FF      hold   12.25          12.25       +0.00            33379      -0.03 at out_header[315]
   =====  ======  =====  =============  ==========  ===============  =========  ==============================================

The remaining differences lie on port paths.
The SDC names one reference pin for all three corners (``u_egress.g_slot[0].header[245]$_DFF_P_/CLK`` for ``clk``, 0.15 ps below the SS mean and 0.18 ps above the FF mean), where sign-off picks the pin nearest the mean at each corner.

The check was seen to fail on a bad input.
In a copy of the passing views (``build/views_bad``), the maximum input delay of ``in_header[7]`` was raised from 470 to 480 ps, and ``flow/views_timing.tcl`` and ``scripts/views_signoff.py`` were run on the copy by hand.
The worst slacks did not move, but the endpoint comparison caught it:

.. code-block:: text

   func  SS      setup  98.05          98.05       +0.00            33436      -10.02 at u_ingress.port_header[7]$_DFF_P_/D
   func  FF      setup  433.03         432.71      -0.32            33436      -10.32 at u_ingress.port_header[7]$_DFF_P_/D
   views_signoff: differs from sign-off by more than 1 ps: func SS setup; func FF setup

The form check of ``make views`` failed on the same copy once the reference pin was taken off one delay of ``in_header[9]`` (``views: func: 1 of 2478 port delays have no reference pin``).

A session in shift mode that read the kit's own sequential library, instead of the copy without the gated-clock ``when`` condition that sign-off also uses, timed 3,374 of the 33,436 setup endpoints and still showed sign-off's worst slack of 915.82 ps.
A comparison of worst slacks alone would have passed it.

Liberty views against the flat block
------------------------------------

Every arc of the 545 west inputs, 545 east outputs and 83 register-port pins in each view was compared with the flat routed block at the view's corner, with every port delay 0 and no clock uncertainty on both sides.
A first comparison left out the derates on the view's side and found the east clock-to-output up to 34 ps apart, in both directions.
The view's clock-to-output arcs are nominal (with no load, the early arc of ``out_header[280]`` at SS times 0.95 gave the flat block's 574.57 ps exactly), while its setup and hold arcs hold the block's derates.
With the SDC's 5% derate on the view's instance, as a top applies it, the largest difference was 0.94 ps.
OpenROAD's own ``write_timing_model``, tried on the same session, gave one late arc a pin and was 17 ps off at the setup of ``in_header[436]`` and 30 ps at the clock-to-output of ``cfg_ack``, so the views stay with the layout tool's model writer.

Base, views on the sign-off extraction (``build/views_extract/ports_compare.rst``), largest difference of each kind:

.. code-block:: text

   ======  ===============  ===================  =====  ===============  ===============
   Corner  Ports            Arc                  Count  Largest at       Difference (ps)
   ======  ===============  ===================  =====  ===============  ===============
   SS      east output      clock to output max  545    out_header[330]  +0.93
   SS      east output      clock to output min  545    out_header[333]  -0.35
   SS      register input   hold                 50     cfg_wdata[31]    +0.05
   SS      register input   setup                50     cfg_wdata[27]    +0.12
   SS      register output  clock to output max  33     cfg_rdata[25]    +0.25
   SS      register output  clock to output min  33     cfg_rdata[30]    -0.15
   SS      west input       hold                 545    in_header[436]   -0.13
   SS      west input       setup                545    in_header[477]   +0.19
   TT      east output      clock to output max  545    out_header[422]  +0.75
   TT      east output      clock to output min  545    out_header[10]   -0.29
   TT      register input   hold                 50     cfg_addr[14]     -0.07
   TT      register input   setup                50     cfg_addr[0]      +0.06
   TT      register output  clock to output max  33     cfg_rdata[10]    +0.20
   TT      register output  clock to output min  33     cfg_rdata[13]    -0.12
   TT      west input       hold                 545    in_header[163]   -0.18
   TT      west input       setup                545    in_header[435]   +0.19
   FF      east output      clock to output max  545    out_header[166]  +0.61
   FF      east output      clock to output min  545    out_header[284]  -0.26
   FF      register input   hold                 50     cfg_addr[4]      +0.06
   FF      register input   setup                50     cfg_wdata[27]    -0.05
   FF      register output  clock to output max  33     cfg_rdata[1]     +0.23
   FF      register output  clock to output min  33     cfg_rdata[25]    -0.07
   FF      west input       hold                 545    in_meta[18]      -0.07
   FF      west input       setup                545    in_header[154]   +0.12
   ======  ===============  ===================  =====  ===============  ===============

A sample of single arcs at SS from the same table:

.. code-block:: text

   ======  ===============  ===================  =========  =========  ===============
   Corner  Port             Arc                  View (ps)  Flat (ps)  Difference (ps)
   ======  ===============  ===================  =========  =========  ===============
   SS      in_valid         setup                -48.01     -47.99     -0.02
   SS      in_valid         hold                 133.31     133.27     +0.04
   SS      in_header[0]     setup                -41.78     -41.81     +0.03
   SS      in_header[0]     hold                 124.92     124.97     -0.05
   SS      in_header[511]   setup                -33.21     -33.22     +0.01
   SS      in_header[511]   hold                 117.53     117.57     -0.04
   SS      out_valid        clock to output max  679.82     679.58     +0.24
   SS      out_valid        clock to output min  493.03     493.09     -0.06
   SS      out_header[0]    clock to output max  607.61     607.40     +0.21
   SS      out_header[0]    clock to output min  506.11     506.37     -0.26
   SS      out_header[511]  clock to output max  485.94     485.70     +0.24
   SS      out_header[511]  clock to output min  403.54     403.58     -0.04
   SS      cfg_req          setup                34.74      34.70      +0.04
   SS      cfg_req          hold                 23.62      23.61      +0.01
   SS      cfg_wdata[0]     setup                57.59      57.54      +0.05
   SS      cfg_wdata[0]     hold                 9.54       9.53       +0.01
   SS      cfg_ack          clock to output max  409.70     409.56     +0.14
   SS      cfg_ack          clock to output min  280.22     280.34     -0.12
   SS      cfg_rdata[31]    clock to output max  309.26     309.14     +0.12
   SS      cfg_rdata[31]    clock to output min  251.79     251.93     -0.14
   ======  ===============  ===================  =========  =========  ===============

The views on the finish stage's SPEF (``build/views_base``) gave the same picture, with 0.94 ps at most.
The comparison was seen to fail once: a copy of ``rde_SS.lib`` with the first setup value of ``in_header[100]`` raised by 5 ps gave ``views_ports: SS in_header[100] setup: view -16.77, flat -21.02 ps`` and exit 1.

ECO revision
------------

The ECO views were built from ``build/eco`` with ``sdc/rde_eco_func.sdc`` and ``sdc/rde_shift.sdc``.
Their functional SDC holds 610 ps on the 545 west inputs and 590 ps on the 545 east outputs, and names the same reference pins as the base, whose clock tree the ECO keeps.
Every Liberty arc was within 0.67 ps of the flat block on the finish stage's SPEF and within 0.79 ps on the sign-off extraction.
Against sign-off, the finish stage's SPEF failed as in the base (3.00 ps of worst setup slack at SS, 2.59 ps of hold at FF, 31.90 ps at one endpoint), and ``VIEW_EXTRACT=1`` passed:

.. code-block:: text

   =====  ======  =====  =============  ==========  ===============  =========  =============================================
   Mode   Corner  Check  Sign-off (ps)  Views (ps)  Difference (ps)  Endpoints  Largest endpoint difference (ps)
   =====  ======  =====  =============  ==========  ===============  =========  =============================================
   func   SS      setup  84.46          84.70       +0.24            33436      -0.24 at u_ingress.port_header[372]$_DFF_P_/D
   func   SS      hold   40.84          40.84       +0.00            33379      +0.48 at out_meta[19]
   func   FF      setup  332.67         332.51      -0.15            33436      -0.20 at cfg_rdata[25]
   func   FF      hold   12.24          12.24       +0.00            33379      -0.53 at out_header[391]
   shift  SS      setup  915.82         915.82      +0.00            33436      -0.24 at u_ingress.port_header[13]$_DFF_P_/D
   shift  SS      hold   40.84          40.84       +0.00            33379      +0.48 at out_meta[19]
   shift  FF      setup  1053.85        1053.85     +0.00            33436      -0.20 at cfg_rdata[25]
   shift  FF      hold   12.24          12.24       +0.00            33379      -0.53 at out_header[391]
   =====  ======  =====  =============  ==========  ===============  =========  =============================================

ECO revision, views on the sign-off extraction (``build/views_eco_extract/ports_compare.rst``):

.. code-block:: text

   ======  ===============  ===================  =====  ===============  ===============
   Corner  Ports            Arc                  Count  Largest at       Difference (ps)
   ======  ===============  ===================  =====  ===============  ===============
   SS      east output      clock to output max  545    out_header[119]  +0.79
   SS      east output      clock to output min  545    out_header[433]  -0.42
   SS      register input   hold                 50     cfg_wdata[31]    +0.05
   SS      register input   setup                50     cfg_wdata[27]    +0.12
   SS      register output  clock to output max  33     cfg_rdata[14]    +0.25
   SS      register output  clock to output min  33     cfg_rdata[30]    -0.15
   SS      west input       hold                 545    in_header[436]   -0.13
   SS      west input       setup                545    in_header[477]   +0.19
   TT      east output      clock to output max  545    out_valid        +0.66
   TT      east output      clock to output min  545    out_header[210]  -0.31
   TT      register input   hold                 50     cfg_addr[14]     -0.07
   TT      register input   setup                50     cfg_addr[0]      +0.06
   TT      register output  clock to output max  33     cfg_rdata[10]    +0.20
   TT      register output  clock to output min  33     cfg_rdata[13]    -0.12
   TT      west input       hold                 545    in_header[163]   -0.18
   TT      west input       setup                545    in_header[435]   +0.19
   FF      east output      clock to output max  545    out_valid        +0.69
   FF      east output      clock to output min  545    out_header[312]  -0.26
   FF      register input   hold                 50     cfg_addr[4]      +0.06
   FF      register input   setup                50     cfg_wdata[27]    -0.05
   FF      register output  clock to output max  33     cfg_rdata[1]     +0.23
   FF      register output  clock to output min  33     cfg_rdata[25]    -0.07
   FF      west input       hold                 545    in_meta[18]      -0.07
   FF      west input       setup                545    in_header[154]   +0.12
   ======  ===============  ===================  =====  ===============  ===============

The ECO's views were built with the variables of ``views-eco`` given to ``make views`` directly, because make does not pass ``-o`` down to the sub-make of ``views-eco``, which would then have rebuilt the ECO database in another engineer's folder.

Clock insertion delay
---------------------

Mean arrival at the register clock pins, from the SDC sessions (``rde_func_clocks.txt``), in ps, with the finish stage's SPEF and with the sign-off extraction:

=============  ======  ============  ===============  ============  ===============
Clock          Corner  Base, finish  Base, sign-off   ECO, finish   ECO, sign-off
=============  ======  ============  ===============  ============  ===============
``clk``        SS      247.46        248.91           247.45        248.90
``clk``        TT      182.90        184.66           182.90        184.66
``clk``        FF      147.61        149.54           147.60        149.54
``cfg_clk``    SS      106.51        105.96           106.51        105.96
``cfg_clk``    TT      77.48         77.18            77.48         77.18
``cfg_clk``    FF      61.57         61.38            61.57         61.38
=============  ======  ============  ===============  ============  ===============

Open and unchecked
------------------

- ``make check-views`` fails with the default SPEF, the finish stage's, by up to 6.7 ps of worst slack and 32 ps at an endpoint. It passes with ``VIEW_EXTRACT=1``; either that becomes the default or the finish stage writes its SPEF with sign-off's extraction.
- ``make check-views`` needs a sign-off run of the same layout. ``build/signoff/rde`` held the run from before the hold stage and is refused until ``make signoff`` is run again.
- The TT corner is compared only in the Liberty check, not against sign-off.
- The LEF abstract is checked for pins and layers only, and the GDS is a copy; neither is compared with the other.
- The Liberty views cover the functional mode only, and both sides of their comparison are timed by OpenROAD, so a fault that the timer shares with itself would not show.
