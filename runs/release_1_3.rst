Release 1.3 run
===============

Release 1.3 is a new layout of release 1.2's RTL, with the BIST select fix
synthesized rather than patched in. It moves the gain stack east of a west
strip so that every strip input is routed straight, and keeps the abstract
that chip integration holds: every pin's name, layer, position and order,
the outline and the TopMetal1 supply straps. This record is of a whole
``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of bb5f352, with
``build/`` linked to an empty folder, no shared folder beside the clone and
an empty HOME. It took 4,969 s (83 minutes) and gave SIGNOFF PASS
for the block: 29 checks passed, and lock, rebuilt, levels, faults and
record had nothing to judge in the clone. The filled configuration's DRC
left only TM2.c open, as in release 1.2. ``make signoff`` ended with exit 0: the own checks, the views' check among them, and the design figures passed too.

Cause
-----

The gain stack stood flush with the west core edge. The macros block Metal1
to Metal4 and Metal5 runs east to west, so a net that runs north or south at
the west end of the channels can pass a gain memory only in the 20 um core
inset. ``make band-crossings`` (``scripts/band_crossings.tcl``) counts the
nets whose route guides cross a memory's middle line west of the stack's
east end, sorts them by what they join, and reads the global router's
capacity and usage over the strip from the database. On release 1.2's final
database, rebuilt by ``make release-1-2``:

::

    band g_view\[1\].u_gain_ram.u_macro, y 1024.38 to 1088.74 um, middle 1056.56 um
      Metal2  3 gcells west of the stack: capacity 44, usage 64
      Metal4  3 gcells west of the stack: capacity 51, usage 54
      nets crossing west of x 804.64 um: 82
        shared, BIST data and mask   38
    band g_view\[2\].u_gain_ram.u_macro, y 778.68 to 843.04 um, middle 810.86 um
      Metal2  3 gcells west of the stack: capacity 44, usage 66
      Metal4  3 gcells west of the stack: capacity 51, usage 56
      nets crossing west of x 804.64 um: 85
        strip input                  18
        shared, BIST data and mask   19
        one memory, BIST data and mask 11

The capacity is the raw track count of the gcells, and the usage counts the
tracks that the layer adjustment withholds, so it can pass the capacity.
The global router's summary of that layout (release 1.1's global routing,
which the ECO kept) names the same place as the tightest on the die:

::

    [INFO GRT-9010] 1121 gcell edges exceed the adjusted capacity by 2219 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (14.4, 777.6) (43.2, 806.4) um: 135% of what detailed routing can fill; 0.5% of the die is above 100%.

The congestion map (``runs/congestion_release_1_2.png``, north-south usage
over capacity, macros in grey) shows the inset beside gain V and W at 105%
or more. The BIST data and mask buses took 30 of the 85 crossings at the W
memory (41 of 82 at V). Each bit reaches the same pin of all three gain
memories, and those pins are spread over the memories' whole width, so for
the western bits the shortest route between two channels ran through the
inset. The strip inputs' routes were left without room. ``make
check-routes`` on release 1.2's layout finds six strip inputs routed round
the memories, one more than the views' check named (``strip_u_energy[6]``
stays within that check's 20 ps), and 18 clock nets with pins on both sides
of gain V or W.

Floorplan change
----------------

The strip's width comes from two demands, each derived in the floorplan
stage from the settings, the macros and the straps:

* The crossings less the shared buses: 85 - 30 = 55 nets. Metal2 (0.35 of
  its tracks left by the layer adjustment) and Metal4 (0.85) give 2.5
  north-south tracks a micron, and at half of them for the 55 nets the
  strip needs 44.0 um.
* A whole VDD strap over the strip's rows (finding L1). The first VDD strap
  is at 72.96 um, so with the strap's 4 um and one row height to spare the
  rows reach 78.74 um, a strip of 58.58 um.

The larger holds. With the 10 um halo, on the site grid, the stack stands at
x = 88.80 um and ends at 873.28 um::

    west strip: 44.00 um for 55 crossing nets at 2.50 tracks a um, 58.58 um to run past the VDD strap at 72.96 um; stack at x 88.80 um

The power grid stage fails on a row that no VDD and no VSS strap crosses.
Global placement then fixes these cells before it runs:

* A buffer at each gain channel's east mouth for every net that feeds the
  data or mask pins of more than one gain memory, directly or through the
  pin registers' input gates (finding L3): 162 nets (64 BIST data, 64 BIST
  mask, 32 table write data and two of their enables) and 485 buffers. Each
  memory's share of the net then stays in its channel.
* Each view's 52 energy input registers in the strip beside their pins, in
  the pins' order, in two columns, and each port's buffer west of its
  register.
* The four gates that join the views' valid and start inputs, in the strip
  at the V memory, with the six valid and start buffers beside their pins.
* Every other input's buffer in the free site nearest its pin.

A soft blockage keeps other logic out of the strip in global placement.
The north BIST span is placed from where a stack flush with the west edge
would end, so every pin stays where release 1.2 has it (finding L2).

The clock tree stage (finding L4) leaves out every SRAM tap candidate that
the new tap would make span a memory, and after the tree builder moves the
far loads of each spanning clock net to a net on their side, or gives them
a copy of their driver there. In this run it mended 21 nets; the
span check after the fix, after the taps and after repair found none.

Trials
------

Each trial ran the flow to the final stage (build/t1 to build/t8, 4 threads)
and ``make check-routes``:

==========  ===========================================  ========  =======  ===============  ==========
Trial       Change                                       Setup     Hold     Strip inputs     Clock
                                                         (ns)      (ns)     over 2x          spans
==========  ===========================================  ========  =======  ===============  ==========
t1          Strip, mouth buffers, fixed registers        +0.464    +0.126   0                16
t2          Clock tree stage mends spans                 +0.549    +0.110   1 (2.11)         0
t3          Soft blockage, port buffer east of register  +0.407    +0.065   21               1
t4          As t3 without the blockage                   +0.503    +0.108   18               0
t5          Port buffer west of register, no blockage    stopped   n/a      n/a              n/a
t6          As t5 with the blockage                      +0.423    +0.083   0                0
t8          t6 with every input buffer at its pin        +0.583    +0.125   0                0
==========  ===========================================  ========  =======  ===============  ==========

Setup is at the slow corner and hold at the fast one, on the flow's own
extraction at the final stage. In t3 the span was a clock leaf with sinks
2 um inside the stack's west end, after legalization had moved them, so the
stage now judges spans on the macros widened by their halo. In t5 the SRAM
tap step found no tap for gain U within the offset window, and that layout
was not taken further. The first release run (e8d7b54, layout t6) gave
SIGNOFF PASS (+0.528 ns setup, +0.095 ns hold), but ``make check-views``
failed on ``bist_en``, ``bist_men[2]`` and ``bist_men[4]``: the placer had
put their port buffers 0.6 to 1.3 mm from the pins, so those port nets
carried 112 to 220 fF, and the models missed the block's own timing by up
to 73 ps. That run also stopped in ``make views-change``, whose table
comparison could not take tables of another size. Both were mended before
this run (commits 2f9bfd4 and bb5f352). Its control-noise figures had two
tree feed nets over their margin on the flow's extraction (reset feed 0.610
V against 0.594 V, scan enable feed 0.562 V against 0.554 V, fast corner).

Before and after
----------------

The strip inputs' length is the routed length of the port net and its
buffer nets, and the capacitance the sum of those nets' total capacitance
in the views' slow SPEF (``make check-routes`` with ``--spef``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (de395dd)
     - Release 1.3 (bb5f352)
   * - Stack west edge, strip width
     - 20.16 um, none
     - 88.80 um, 58.64 um of rows
   * - Nets crossing the V and W memory rows west of the stack's east end (route guides)
     - 82 and 85
     - 55 and 110
   * - North-south usage over raw capacity in the strip at the V and W memories (router's gcells)
     - V: M2 64/44, M4 54/51; W: M2 66/44, M4 56/51
     - V: M2 154/194, M4 91/194; W: M2 173/194, M4 140/194
   * - Global route, edges over adjusted capacity
     - 1121 edges, 2219 tracks
     - 361 edges, 526 tracks
   * - Tightest area in global routing
     - the inset at the W memory, 135%
     - channel V near the stack's east end, 105%
   * - Gcells at 105% or more on the congestion map
     - 92
     - 14
   * - ``strip_u_energy[5]``, routed length and capacitance
     - 2529 um, 351 fF
     - 46 um, 5.8 fF
   * - ``strip_u_valid``
     - 2325 um, 336 fF
     - 256 um, 25.0 fF
   * - ``strip_v_energy[15]``
     - 2726 um, 432 fF
     - 32 um, 4.5 fF
   * - ``strip_v_energy[19]``
     - 2405 um, 379 fF
     - 64 um, 8.4 fF
   * - ``strip_v_energy[21]``
     - 2487 um, 383 fF
     - 41 um, 4.6 fF
   * - Strip inputs over twice their distance
     - 6
     - 0 (worst ratio 1.74)
   * - Clock nets that span a memory
     - 18
     - 0
   * - ``make check-views``
     - FAIL, 28 items, up to 164 ps slow
     - PASS, every port within 12.6 ps slow and 7.0 ps fast
   * - Setup, functional, slow / typical / fast (ns)
     - +0.412 / +2.158 / +2.887
     - +0.651 / +2.262 / +2.893
   * - Hold, both modes, fast / slow (ns)
     - +0.093 / +0.349
     - +0.127 / +0.348
   * - TNS
     - 0
     - 0
   * - Setup, scan shift, slow (ns)
     - +3.326
     - +3.497
   * - Placed cells, synthesized cells
     - 81,687, 71,118
     - 82,105, 71,118
   * - Utilization
     - 57.3%
     - 57.6%
   * - Static IR drop, 150 um chip grid
     - 0.053% (0.64 mV)
     - 0.106% (1.27 mV)
   * - Power, typical corner
     - 65.6 mW
     - 66.1 mW

The strip's north-south tracks serve more than the 55 nets that sized it:
the router takes them for channel logic that reaches the peak finders
south-west of the stack, which went round the stack's east end before. The
map of this run (``runs/congestion_release_1_3.png``) shows the strip at
95 to 105% at the W memory, with no overflow. The gcell counts of the maps
come from the grid that each layout's last full global routing stored.

Frozen and sign-off
-------------------

``make release-1-2`` unpacked de395dd into ``build/releases/release_1_2``,
ran its own make (its base flow, ECO and final stage) and checked the final
DEF::

    cd build/releases/release_1_2/build/flow && sha256sum -c .../releases/release_1_2.sha256
    11_final.def: OK

Sign-off's ``[frozen]`` table compares the new layout with that DEF and
keeps ports, pins, pin order and outline: 4 of 4 items passed. Its figures (cells added,
removed, resized and moved, nets rerouted) count a new layout and have no
goals.

The sign-off summary of this run::

    PASS  frozen       4 of 4 items passed
    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 2376 s
    SIGNOFF PASS macroom_ecf: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Setup is +0.651 ns at the slow corner (+2.262 typical, +2.893 fast) and hold
+0.127 ns at the fast corner (+0.348 slow), in both modes, TNS 0; scan shift
setup +3.497 ns. The static drop, with the strip's new rails, is 0.106%
(1.27 mV) at the assumed 150 um chip grid (release 1.2: 0.053%). Power is
66.1 mW and utilization 57.6% with 82,105 placed cells. The frozen figures
count a new layout against release 1.2's: 10,307 cells added, 9,872
removed, 54,072 resized, 71,783 moved and 89,608 nets rerouted, with ports,
pins, pin order and outline unchanged. ``runs/signoff.csv`` was written by
this run.

Own checks
----------

All of them passed in the run:

=============================  ==================================================================
Check                          Result
=============================  ==================================================================
``make check-clocks``          SRAM offsets 117 to 231 ps early slow, 55 to 111 ps fast, all in
                               the window; the ECO guard delayed no memory
``make check-routes``          162 strip inputs within 1.74 times their distance, 0 of 1,203
                               clock nets across a memory
``make check-views``           every port within 20 ps at both corners (largest 12.6 ps slow,
                               7.0 ps fast)
``make check-topmetal2``,      no TopMetal2 shape; every feed point at a crossing
``check-feed-points``
``make scan-shift``            7 x 1081 to 1084 and 1 x 96 flops shift and capture
``make reset-4state``,         no unknown control output after reset; no SRAM pin flop with a
``check-macro-flops``          live asynchronous reset
``make control-noise``         no net over its margin; worst 0.568 V against 0.594 V (reset
                               feed, fast corner, flow's extraction)
``make fill-timing``           with the fill grounded, setup +0.400 ns slow, hold +0.132 ns fast
                               (without it +0.583 and +0.127)
``make compare-extraction``    as in release 1.2: ``clknet_0_clk_trig`` 96.88 fF and 610 ohm
                               against the flow's 108.29 fF and 425 ohm, 94.41 and 91.32 fF once
                               narrowed; default-width nets 2.7% lighter
``make views-change``          LEF size, pins and obstructions unchanged, antenna figures of
                               532 pins changed; Liberty arcs changed at every port
=============================  ==================================================================

The views' comparison in the run printed the largest change over each
table. ``scripts/compare_liberty.py`` now also gives the change at each
table's first point (no input slew, no load beyond the port's own net), run
after the release on the same views: the ``bist_dout`` clock-to-output arcs
are up to 1.30 ns earlier at the slow corner (0.57 ns fast), because their
port nets carry about 60 fF against about 300 fF in release 1.2, and the
setup constraints of the strip valid and start inputs and ``bist_en`` are up
to 0.96 ns later (0.28 ns fast). The integration notes give these figures.

Not checked or left open
------------------------

* The west strip carries more north-south nets than it was sized for (110
  at the W memory against 55), since the router takes it for channel logic
  bound for the peak finders south-west of the stack. There is no overflow.
* Part of the attenuation logic is placed north-east, between the peak
  finders and the split, rather than directly north of its memories as the
  specification's Placement section plans.
* The SRAM tap search failed in trial t5, so the clock tree stage is
  sensitive to the placement.
* The reset tree's feed net is 26 mV under its crosstalk margin, and was
  over it in the first release run.
* ``make check-routes`` takes distances under 50 um as 50 um.
* The sign-off extraction's ``tool:`` row stands with this run's figures.
* ``make band-crossings`` was run after the release run, from commit
  bb5f352, on this run's databases; it is not part of ``make signoff``.
