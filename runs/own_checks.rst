Own checks of the final layout
==============================

Three scripts cover targets of the final layout that the sign-off command
does not measure. ``make own-checks`` runs them all (``check-clocks``,
``check-topmetal2`` and ``check-feed-points``) and fails if any one fails.
They read build/flow/11_final.odb, .def and .spef and
build/flow/macroom_ecf.gds, and do not rebuild them.

=====================  =======================================  ==================================================
Target                 Script                                   Fails when
=====================  =======================================  ==================================================
SRAM clock offset      scripts/clock_report.tcl (the router)    an SRAM clock pin lies outside -0.300 to 0.000 ns
TopMetal2 kept empty   scripts/check_topmetal2.py (KLayout)     any shape on TopMetal2 or TopVia2, or no GDS read
Feed points            scripts/check_feed_points.py             a point off a crossing, or a crossing not listed
=====================  =======================================  ==================================================

The clock report runs one router session for each corner, with that corner's
Liberty alone and the SPEF that the final stage writes. That SPEF is one
extraction with the flow's rules, used at both corners, whereas the sign-off
command extracts max RC for the slow corner and min RC for the fast one. An
arrival is the mean of the early and late rising arrival under the 5% derates
of the SDC. Registers are the edge-triggered clock pins of each clock, without
clock gates and SRAMs. The SRAMs are found by their LEF class, because the
SRAM Liberty has no ``is_macro_cell`` and the router reports them as ordinary
cells. For that reason the SDC's ``mean_clock_arrival`` counts the six
``A_CLK`` pins among the registers, which moves the slow clk_trig mean by
0.5 ps (1.4974 against 1.4980 ns). The window comes from the SRAM clock
settings of the flow, and ``SRAM_EARLY_MIN`` and ``SRAM_EARLY_MAX`` (ns) on
the make command line replace it. The TopMetal2 check takes the layer numbers
by name from the kit's KLayout layer properties (TopMetal2 134, TopVia2 133,
every datatype) and checks each of the 346 cells below the top cell. The feed
point check derives the crossings from the TopMetal1 straps of each net in
the DEF and from the chip straps that the integration notes assume (VDD at
y = 40.5 + 150 k um, VSS at y = 115.5 + 150 k um, within the die).

Results on the final layout
---------------------------

The SRAM clock offset misses its window at the slow corner. Both clock pins
of attenuation memory W arrive 348 ps before the mean register arrival, 48 ps
more than the window allows. Every other check passes::

    clock report: clk_trig slow: insertion 1.388/1.498/1.743 ns (min/mean/max), skew 0.354 ns, SRAM offset -0.348 to -0.124 ns at 12 pins, window -0.300 to 0.000, FAIL, 2 outside, utilization 56.0 %
    clock report: clk_cfg slow: insertion 0.559/0.566/0.570 ns (min/mean/max), skew 0.011 ns, no SRAM, utilization 56.0 %
    clock report: clk_trig fast: insertion 0.610/0.657/0.824 ns (min/mean/max), skew 0.215 ns, SRAM offset -0.133 to -0.021 ns at 12 pins, window -0.300 to 0.000, all inside, utilization 56.0 %
    clock report: clk_cfg fast: insertion 0.244/0.245/0.248 ns (min/mean/max), skew 0.004 ns, no SRAM, utilization 56.0 %
    check-topmetal2: pass, no shape on TopMetal2, TopVia2 in 346 cells
    check-feed-points: VDD: 252 points listed, 252 crossings of 28 TopMetal1 straps with 9 chip straps
    check-feed-points: VSS: 252 points listed, 252 crossings of 28 TopMetal1 straps with 9 chip straps

The taps of the SRAM clocks are chosen at the clock tree stage, on parasitics
estimated from the placement. Routing and the repairs after it moved the
memory faster than the registers, so its margin was used up:

=======================================  ====================  ===============
Slow corner, clk_trig                    Clock tree (est.)     Final (SPEF)
=======================================  ====================  ===============
Mean register arrival                    1.579 ns              1.498 ns
``g_atten[2]`` ``A_CLK`` arrival         1.297 ns              1.149 ns
Offset                                   -0.282 ns             -0.348 ns
=======================================  ====================  ===============

The layout must be fixed for this, for example by checking the taps again
on the routed layout. Until then the miss stands as an open item.

Failing inputs
--------------

Each check was run on a copy under build/own_checks_faults/ with one planted
fault, and each failed with exit status 1 from its script.

A 10 by 100 um TopMetal2 rectangle at (1000, 600) um in the top cell of a copy
of the GDS::

    check-topmetal2: layers TopVia2 133, TopMetal2 134
    check-topmetal2: 1 shapes on TopMetal2 134/0 in cell macroom_ecf, within (1000,600;1010,700)
    check-topmetal2: FAIL, 1 shapes on TopMetal2, TopVia2

The same GDS cut after 1 MB::

    check-topmetal2: FAIL, cannot read build/own_checks_faults/macroom_ecf_truncated.gds: Unexpected end-of-file (position=1000000, record number=81728, cell=RM_IHPSG13_1P_512x32_c2_bm_bist), in file: build/own_checks_faults/macroom_ecf_truncated.gds in Layout.read

The VDD feed point at (148.56, 190.5) moved to y = 191.5 in a copy of the
sign-off configuration::

    check-feed-points: VDD: FAIL, point (148.56, 191.5) is at no crossing of a chip strap
    check-feed-points: VDD: FAIL, crossing (148.56, 190.5) is not listed
    check-feed-points: FAIL, 2 faults

The fast corner, which passes with the normal window, with the window
narrowed to -0.300 to -0.050 ns (``SRAM_EARLY_MIN=0.05``), so that gain
memory V's clock is late::

    clock report: clk_trig fast: insertion 0.610/0.657/0.824 ns (min/mean/max), skew 0.215 ns, SRAM offset -0.133 to -0.021 ns at 12 pins, window -0.300 to -0.050, FAIL, 2 outside, utilization 56.0 %
      g_view\[1\].u_gain_ram.u_macro/A_CLK              0.636     -0.021 FAIL
      g_view\[1\].u_gain_ram.u_macro/A_BIST_CLK         0.636     -0.021 FAIL
    check-clocks: FAIL

A missing database also fails (``ORD-0007 ... does not exist``). Without a
SPEF the clock report estimates the parasitics from the placement and says
so in its output and report.

Not checked
-----------

The constraints set no ``set_max_transition``, with or without
``-clock_path`` (a search of constraints/, flow/ and signoff/ finds none).
The only clock slew limit is therefore the sign-off command's own, and no
clock slew script is needed. The clock report covers the functional mode
only, because scan shift runs both clocks at 25 MHz and the SRAM window
concerns the functional read path.
