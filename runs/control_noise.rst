Crosstalk noise on the reset and scan enable trees
==================================================

The ``clk_trig`` reset (``_000828__tree_*``) and the scan enable
(``scan_en_tree_*``) reach their pins through buffer trees that the tree
stage builds (``flow/clock_tree.tcl``). The reset tree ends at 6,408
``RESET_B`` pins of ``sg13g2_sdfrbpq_1`` and ``_2``, and the scan enable
tree at 7,669 ``SCE`` pins of the same flops and 7 of ``sg13g2_slgcp_1``
clock gates. This record bounds the glitch that switching neighbours can put
on each of these nets while its driver holds it, names the nets over the
inputs' noise margin on the release 1.0 layout, and gives the fix and the
figures after it. It is a design estimate, not a sign-off check, and it
replaces the coupling share of record *Closure of the clock, reset and scan
enable trees*, which left the driver out.

``make control-noise`` times the aggressors' edges in sta (about a minute a
corner), then runs ``scripts/control_noise.py``, which writes a table of
every tree net and a summary. ``NOISE_SPEF_DIR`` names the extraction, one
file a corner under sign-off's corner names. ``make signoff`` runs it twice
after the checks (``make design-figures``): on the sign-off run's parasitics
into ``build/noise/signoff/`` and on the flow's own extraction
(``make flow-parasitics``, the views' scaled SPEFs) into
``build/noise/flow/``.

Bound
-----

The script uses Devgan's bound for an RC tree. The victim's driver is the
first resistance of the tree, and every aggressor injects a current
``C_c * Vdd / t_r`` at the node where its coupling capacitance sits. The
peak at node ``n`` is bounded by::

    V(n) <= sum over the resistances R_k on the path from the driver to n of
            R_k * (sum of the coupling currents below R_k)

with ``R_1 = R_hold`` carrying every current. The bound is capped at Vdd.
The table gives the worst sink, the part of the bound that is the driver's
(``R_hold`` times the total current) and each aggressor's share at the worst
sink, through the resistance that its node shares with the path to that
sink.

* Resistance and coupling come from the SPEF, with its ``*C_UNIT`` (the slow
  and fast files are the typical one with capacitance scaled by 1.12 and
  0.88). A resistor that closes a loop is dropped. None of the tree nets has
  a loop.
* ``t_r`` is the aggressor's full ramp, its 20 to 80% slew from sta divided
  by 0.6. The slew is taken at the aggressor's driver pin. A reset net is
  held high, so only the aggressor's falling edge counts. A scan enable net
  can be held either way, so the faster of both edges counts. sta reads the
  final netlist, the kit's Liberty of the corner for the standard
  cells and the SRAMs, the SPEF of the corner and ``constraints/func.sdc``, with
  every clock propagated.
* Nets of the victim's own tree are left out, since they are quiet whenever
  the victim is. Tie cells (slew 0) are left out too.
* ``R_hold`` is the slope of the cell delay against load in the corner's
  Liberty, fitted by least squares over the seven loads at the fastest input
  transition (18.6 ps). A reset net uses ``cell_rise``, since its driver
  holds it high with the pull-up. A scan enable net uses the larger of
  ``cell_rise`` and ``cell_fall``.

=============  ==============  ==============  ==============
Cell           Fast (up/down)  Typical         Slow
=============  ==============  ==============  ==============
sg13g2_buf_4   446 / 378 ohm   700 / 563 ohm   1093 / 934 ohm
sg13g2_buf_8   223 / 191 ohm   350 / 283 ohm   546 / 469 ohm
sg13g2_buf_16  112 / 95 ohm    175 / 141 ohm   273 / 234 ohm
=============  ==============  ==============  ==============

Note that the delay slope is larger than the resistance that holds a quiet
net. A DC operating point in ngspice, with 100 uA drawn from the output of
``sg13g2_buf_4``, gave 441 ohm pulling up and 247 ohm pulling down at the
typical corner. The driver's part of the bound is therefore pessimistic by
1.6 to 2.3 times.

The table also gives a single-pole estimate, which is not a bound. Each
aggressor's share is multiplied by ``1 - exp(-t_r / tau)``, with ``tau`` the
Elmore delay to the worst sink. Where the victim is much slower than the
edge, as on the long nets below, the bound overstates the peak, and the
estimate shows by how much.

Margin
------

The kit's Liberty has no ``input_voltage`` or noise data for the scan flops,
so the margin was derived from DC sweeps in ngspice with the kit's models
(``mos_tt``, ``mos_ff``, ``mos_ss`` at 25, -40 and 125 C). ``RESET_B``
enters ``sg13g2_sdfrbpq_1`` through three NAND stages, and ``SCE`` through
an inverter. ``sg13g2_sdfrbpq_2`` has the same input transistors. A reset
net is held high, so its glitch must stay above the upper unity-gain point
(VIH) of the NAND stage. A scan enable net is held low in functional mode
and high in shift, so its glitch must stay below VIL or above VIH of the
inverter, whichever is tighter.

======================================  ========  ========  ========
Input stage                             Fast      Typical   Slow
======================================  ========  ========  ========
RESET_B NAND, VIH                       0.726 V   0.655 V   0.592 V
RESET_B NAND, switching point           0.643 V   0.587 V   0.531 V
RESET_B level that clears a held flop   0.646 V   0.588 V   0.530 V
(Vdd - VIH) / Vdd                       0.450     0.454     0.452
SCE inverter, VIL                       0.579 V   0.532 V   0.481 V
SCE inverter, VIH                       0.755 V   0.679 V   0.613 V
Tighter of VIL and Vdd - VIH, over Vdd  0.428     0.434     0.432
Same for SCE of sg13g2_slgcp_1          0.430     0.438     0.441
======================================  ========  ========  ========

The margins are 0.45 Vdd for the reset tree and 0.42 Vdd for the scan
enable tree, which is 0.594 and 0.554 V at the fast corner. The flop-clearing level
came from a flop holding 1 with ``RESET_B`` ramped from Vdd to 0 over 2 us.
The typical deck, with the NAND stage copied from the cell netlist::

    * RESET_B and SCE input margins, typical corner
    .lib cornerMOSlv.lib mos_tt
    .include sg13g2_stdcell.spice
    .temp 25
    .subckt nand_rb out rb other vdd vss
    XP19 out rb vdd vdd sg13_lv_pmos w=420n l=130n
    XP18 out other vdd vdd sg13_lv_pmos w=420n l=130n
    XN18 out other mid vss sg13_lv_nmos w=420n l=130n
    XN19 mid rb vss vss sg13_lv_nmos w=420n l=130n
    .ends
    .subckt inv_sce out in vdd vss
    XN0 out in vss vss sg13_lv_nmos w=550n l=130n
    XP0 out in vdd vdd sg13_lv_pmos w=840n l=130n
    .ends
    vdd vdd 0 1.2
    vin in 0 0
    xnand nand_out in vdd vdd 0 nand_rb
    xinv inv_out in vdd 0 inv_sce
    vclk clk 0 pwl(0 0 2n 0 2.05n 1.2 4n 1.2 4.05n 0)
    vd d 0 1.2
    vsce sce 0 0
    vscd scd 0 0
    vrb rb 0 pwl(0 1.2 10n 1.2 2010n 0)
    xff q clk d rb scd sce vdd 0 sg13g2_sdfrbpq_1
    .control
    dc vin 0 1.2 0.001
    let gnand = deriv(v(nand_out))
    let ginv = deriv(v(inv_out))
    meas dc nand_vil when gnand=-1 cross=1
    meas dc nand_vih when gnand=-1 cross=2
    meas dc inv_vil when ginv=-1 cross=1
    meas dc inv_vih when ginv=-1 cross=2
    tran 0.1n 2010n
    meas tran rb_clear find v(rb) when v(q)=0.6 fall=1
    .endc
    .end

Copy the kit's ``.spiceinit`` beside the deck and set ``PDK=ihp-sg13g2``.

Release 1.0
-----------

The fast corner is the worst. Its edges are fastest, and the ratio of the
bound to Vdd is the highest of the three corners. The two extractions of the
release 1.0 layout (commit 6415812) disagree on coupling. The sign-off
command's pattern rules give lateral coupling at the minimum spacing alone
(for Metal4 over substrate 0.117 fF/um at 0.21 um, and none from 0.42 um
on), so the nets on the ``control_tree`` rule show no coupling there, and the
first-level reset nets a coupling share of 0.163 on average against 0.568 in
the flow's extraction. The flow's extraction is therefore the one that the
trees are held to.

=========================  ===============  ===============
Nets over the margin       Sign-off's       Flow's
                           extraction       extraction
=========================  ===============  ===============
Fast corner                10               22
Typical corner             10               19
Slow corner                7                not run
=========================  ===============  ===============

The worst nets at the fast corner on the flow's extraction (V is the bound,
*est* the single-pole estimate, *um* the routed length and *span* that of
the placed cells):

=========================  ======  =====  ======  =====  ====  ====  ==================
Net                        Driver  R_w    Cc fF   V      est   um    Cause
=========================  ======  =====  ======  =====  ====  ====  ==================
_000828__tree_3_0_net      buf_16  3657   137.5   1.320  0.48  3154  long upper net
scan_en_tree_0_297_net     buf_4   1848   145.5   1.320  0.54  1614  crosses gain W
scan_en_tree_0_298_net     buf_4   1778   195.2   1.320  0.51  2556  crosses gain W
scan_en_tree_0_357_net     buf_4   1250   141.2   1.320  0.50  1196  crosses gain V
scan_en_tree_1_34_net      buf_8   2110   188.3   1.320  0.55  2597  crosses gain W
scan_en_tree_1_37_net      buf_8   1564   192.9   1.320  0.55  1944  crosses gain W
scan_en_tree_1_41_net      buf_8   1616   151.6   1.320  0.52  2471  crosses gain V
scan_en_tree_3_0_net       buf_16  4884   175.5   1.320  0.50  3615  long upper net
scan_en_tree_0_200_net     buf_4   1136   106.2   1.266  0.51  1080  clock gate moved
scan_en_tree_root_net      buf_16  2952   74.2    1.080  0.34  1962  long upper net
_000828__tree_root_net     buf_16  1765   114.5   0.752  0.34  1982  long upper net
=========================  ======  =====  ======  =====  ====  ====  ==================

Cause
-----

Most nets over the margin cross a gain memory. Their driver sits on one side
of gain W or gain V and one to five of their sinks on the other, often the
memory's pin registers in the row below it (``pin_bm``, ``pin_men``,
``pin_wen``, ``rdata``). The memories block Metal1 to Metal4 and Metal5 runs
east to west, so such a net goes round the east end of the memory. A group
150 to 440 um across is then routed over 1.0 to 2.6 mm, and that wire
carries 73 to 195 fF of coupling and 0.8 to 2.1 kohm, two to ten times the
driver's holding resistance. No single aggressor dominates, and the bound
is the sum of 40 to 130 small neighbours along the detour. The tree stage
halved the pins by location without regard to the memories. Of the scan
enable leaves that do not cross a memory, none was over 0.197 V.

The second cause is length. The third level and the roots of both trees
had eight loads a net spread over half the die, and ran 2.0 to 3.6 mm.
Double width alone on them, estimated as half their resistance, brought
only the roots under the margin.

The third is the tree builder. ``scan_en_tree_0_200_net`` ended at the
clock gate ``u_cfg_regs.u_threshold_u.u_gate``, which the tree builder moved
360 um after the scan enable tree had been grouped. A glitch on a clock
gate's ``SCE`` while ``clk_trig`` is low opens the gate for a cycle.

Stronger drivers reach only the driver's part of the bound. Estimated on the
sign-off extraction, ``sg13g2_buf_8`` on the leaves and ``sg13g2_buf_16`` on
the first level left 9 of the 10 nets over at the fast corner, and half the
coupling (double spacing on those nets alone) left 2.

Fix
---

The tree stage was changed at each cause, and the rules and drivers of the
lower levels are unchanged:

* A group is cut at a memory that has some of its pins above and some below
  it in its columns, before the group is halved by location. Where the cuts
  would leave a level with no fewer groups than loads, that level is halved
  by location alone, since the two sides must meet somewhere higher up.
* The levels from the third up take two loads a net, and the top level is
  driven from a ``sg13g2_buf_16`` at the centre of its loads, fed by another
  beside the source (``*_tree_feed_net``).
* The upper levels, the root and the feed are routed at double width and
  double spacing (rule ``control_tree``), as the clock trunks are.
* After the tree builder, each clock gate's ``SCE`` is moved to the nearest
  scan enable leaf with room for a load. In the release 1.1 layout all seven
  gates moved, each to a leaf 16 to 20 um away.

The cuts and the shorter upper levels cost buffers. The scan enable tree has
1,781 buffers in 10 levels (it had 1,171 nets in 5 levels), and the reset
tree 1,107 in 9 levels. The routed utilization is in record *Release 1.1
run*.

After
-----

On the flow's extraction of the layout that ``make signoff`` builds at the
release 1.1 commit, no tree net is over the margin at any corner. The fast
corner:

=========================  ======  =====  ======  =====  =====  ====
Net                        Driver  R_w    Cc fF   V      est    um
=========================  ======  =====  ======  =====  =====  ====
scan_en_tree_feed_net      buf_16  1036   57.9    0.507  0.284  1254
_000828__tree_feed_net     buf_16  1103   53.4    0.380  0.237  1379
_000828__tree_3_4_net      buf_16  1374   60.6    0.290  0.216  956
_000828__tree_2_8_net      buf_16  987    76.4    0.253  0.204  1066
scan_en_tree_4_4_net       buf_16  1163   38.2    0.233  0.178  1091
scan_en_tree_1_138_net     buf_8   402    48.4    0.166  0.153  459
_000828__tree_0_135_net    buf_4   159    12.7    0.164  0.158  213
=========================  ======  =====  ======  =====  =====  ====

The worst net is the scan enable feed, 47 mV under its margin of 0.554 V.
Every leaf and first-level net of both trees is at 0.166 V or less.

Bad input
---------

The script stops on input that it cannot read, with the file and line.
Each of these was run on a damaged copy of the typical inputs in
``build/noise/bad/`` and exited with status 1:

=======================================  ===================================================================
Damage                                   Message
=======================================  ===================================================================
Value cut off a resistance line          ``truncated_line.spef:414935: unparsed resistance: 5 *2128:22 *2128:24``
SPEF cut off in the middle               ``truncated_file.spef:2102364: unparsed resistance: 4 *56046:27 *260268:``
Aggressor net deleted from the SPEF      ``SPEF node *2922:52 belongs to no net``
Aggressor missing from the slews         ``1 aggressors have no slew, such as net15193``
=======================================  ===================================================================

``scripts/aggressor_slews.tcl`` exits with status 1 when an input variable
is not set or a command fails, and the make rule keeps no slew file then.

Not checked
-----------

* Timing windows are not used. Every aggressor is taken to switch at the
  same moment and in the same direction as the others. A scan enable glitch
  matters at a flop only near its capturing edge.
* The margin is a DC one and takes no credit for a glitch that is shorter
  than the input stage's delay.
* Only the functional mode was timed for the slews. In shift mode the same
  drivers switch with the same loads, at 25 MHz.
* The SRAM outputs' slews are read with the standard cells' 20 to 80%
  thresholds, although the SRAM Liberty measures 30 to 70%.
* The driver's holding resistance is the Liberty delay slope, which DC
  operating points in ngspice put 1.6 to 2.3 times too high, so the driver's
  part of the bound is pessimistic.
* The flow's extraction gives up to eight times the coupling of the sign-off
  command's on some nets. Which one takes the spaced wires right was not
  settled by hand, and the trees are held to the larger.
