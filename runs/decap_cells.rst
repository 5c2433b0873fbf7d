Decap cells in the filler stage
===============================

Release 2.2 fills its rows with filler cells alone, and the flow's settings
gave as the reason that decap cells break the Metal1 spacing rule M1.b (0.18
um). No run had shown that case. This run fills release 2.2's routed layout
with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` and checks Metal1 with the
kit's deck, and the filler stage now places decap cells by a rule that keeps
them off routed Metal1.

Trying to reproduce M1.b
------------------------

The ECO stage was run on a copy of release 2.2's
``10_1_detail_route.odb`` and ``.spef`` (release run of 9539ff7), with
``make build/flow/10_2_eco.odb -o build/flow/10_1_detail_route.odb``, once
with the decaps ahead of the four filler cells and once with the decaps and
``sg13g2_fill_2`` and ``sg13g2_fill_1`` alone. The filler stage takes the
widest cell first, so with ``sg13g2_fill_8`` in the list it placed only
11,792 decaps, and without it 73,787. The nets of both DEFs are identical to
release 2.2's. The DEF was merged with ``scripts/merge_gds.py`` as the GDS
rule of flow/flow.mk does, without the metal fill, and the kit's Metal1 table
ran on it::

    run_drc.py --path=decap_every.gds --table=metal1 --mp=4 --topcell=macroom_ecf
    KLayout DRC run for tables 'metal1' completed in 306.6 seconds
    KLayout DRC Check Passed: No DRC violations detected in the layout.

The case did not occur. Signals route on Metal2 and above, so the only routed
Metal1 is the 230,102 Via1 landings on cell pins (no Metal1 wire or patch).
The nearest landing to any decap's Metal1 is 0.26 um away, for example the
landing of net ``_016917_`` at x 1057.10 to 1057.31 um beside the
``sg13g2_decap_4`` at (1057.44, 423.36), whose VDD finger starts 0.13 um
inside the cell. Abutting cells cannot break the rule either, because the
library keeps a cell's Metal1 at least 0.105 um from its sides
(``sg13g2_and2_1``) and the decaps keep theirs 0.13 um (``sg13g2_decap_4``)
and 0.155 um (``sg13g2_decap_8``) away. The same global route detail-routed
on the stock platform's tracks (Metal2 at a 0.42 um pitch, off the cell
grid) came no closer than 0.185 um, and that to a decap's VSS rail, which
every filler cell has as well.

The deck does find the case. Three Metal1 rectangles planted 0.10 um east of
the VDD finger of three ``sg13g2_decap_8`` in the same GDS gave five markers,
one at each finger and two at the neighbouring cells' Metal1::

    Violated rules are : {'M1.b'}
    M1.b  edge-pair: (1006.025,427.72;1006.025,428.52)|(1005.925,428.67;1005.925,427.57)
    M1.b  edge-pair: (1003.145,471.12;1003.145,471.92)|(1003.045,472.07;1003.045,470.97)

Note that the router's own filler stage already keeps a decap off a routed
Metal1 shape. With five Via1 landings planted on sites where it had put
``sg13g2_decap_8``, it put ``sg13g2_fill_2`` cells there instead.

Placement rule
--------------

The filler stage (flow/decap_cells.tcl, sourced by flow/eco.tcl) fills the
rows with the two decaps and with ``sg13g2_fill_2`` and ``sg13g2_fill_1``
where less than four sites are left. It then takes out every decap whose
Metal1 pin or obstruction shape comes within the technology LEF's Metal1
spacing of routed Metal1 of a signal net, and fills those sites with filler
cells, whose Metal1 is the rails alone. The rule does not depend on the
router's own filler stage, so it holds if that step changes tools. On
release 2.2's layout it takes out no decap::

    decap_cells: 73787 decap cells placed, 0 of them beside routed Metal1 replaced by filler cells

``make check-decap-landings`` shows the rule at work. It plants five Via1
landings 0.085 um from the VSS finger of five ``sg13g2_decap_8`` of the
routed layout, forces the decaps back onto them, and requires the router's
checker to report spacing markers before the rule and none after it::

    violation type: Metal Spacing
        srcs: net:VSS net:planted_landing_0
        bbox = (20.9700, 24.4350) - (21.0550, 24.4900) on Layer Metal1
    decap_landings: 10 spacing markers with the decaps forced onto the landings
    decap_cells: 73786 decap cells placed, 5 of them beside routed Metal1 replaced by filler cells
    decap_landings: 0 spacing markers after the decap rule

With the rule's spacing set to 0 the check failed as it must (``expected
spacing markers before the rule and none after it, found 10 and 10``). The
rule costs about 3 s of the ECO stage, which took 43 s against 40 s.

Results
-------

The flow of 2aa1daf ran the ECO and final stages and the GDS rule on the
copy of release 2.2's routed database. ``make decap-cells`` gives the decaps
by planned region, with the area and the leakage (``cell_leakage_power``) of
the typical Liberty, ``typ_1p20V_25C``, which sign-off's power uses:

============  =======  ==========  ============
Region        Decaps   Area (um2)  Leakage (uW)
============  =======  ==========  ============
registers     21,375   269,460.2   16.77
centre        9,612    106,430.9   6.47
channel_w     7,198    88,361.3    5.47
channel_v     6,836    83,556.7    5.17
channel_u     6,824    83,404.3    5.16
mouth_w       5,726    64,184.4    3.91
mouth_v       3,553    39,334.4    2.39
mouth_u       3,025    34,108.9    2.08
atten_u       2,329    27,266.8    1.67
atten_v       2,248    26,330.6    1.62
atten_w       2,221    25,764.5    1.58
bist          1,941    23,547.3    1.46
core          899      10,302.2    0.63
All           73,787   882,052.4   54.38
============  =======  ==========  ============

A decap counts in the smallest region that holds its origin, and ``core`` is
what no other region holds. The registers region holds the most because its
fence is sized for its cells from the south edge, and the rest of its rows
stay free. Every row holds decaps. The 38,752 sites under filler cells (7.4%
of the free sites) all lie in gaps or remainders under four sites, which the
narrower decap needs. No run of four free sites or more is left to filler
cells.

================================  ===========  ===========
Figure                            Release 2.2  This run
================================  ===========  ===========
Decap cells                       0            73,787
Filler cells                      95,251       26,331
Decap area (um2)                  0            882,052
Decap leakage, typical (mW)       0            0.054
Router violations after the fill  0            0
Metal1 markers (kit's deck)       0            0
Sign-off DRC markers              0            0
Sign-off LVS and routing          pass         pass
Setup WNS, slow (ns)              +0.503       +0.499
Hold WNS, slow (ns)               +0.364       +0.371
Hold WNS, fast (ns)               +0.115       +0.115
Final netlist                     as built     identical
Unit regions                      as built     identical
================================  ===========  ===========

The sign-off command's DRC, LVS and routing checks ran on this layout's
final DEF and filled GDS, from a copy of the block's configuration
(``signoff run ... --only drc,lvs,routing -j 4``), and passed::

    PASS  lvs          11 of 11 items passed, 779 s
    PASS  routing      6 of 6 items passed, 2067 s
    PASS  drc          3 of 3 items passed, 2591 s
            note: density was not checked

The DRC ran the kit's main and extra rules with no marker, so the decaps
break no front-end rule against their neighbours either, and LVS took the
decaps as kit cells on VDD and VSS.

The density rules, which the filled configuration runs, were checked with
the kit's density deck alone (``run_drc.py --density_only``) on the same
GDS, against release 2.2's filled sign-off run. Only TM2.c fails, as in
release 2.2, since TopMetal2 belongs to the chip. The decaps replace Metal1
fill, so Metal1 falls:

=========  =========  ===========  ========
Layer      Rule       Release 2.2  This run
=========  =========  ===========  ========
Activ      35 to 55%  36.64%       41.39%
GatPoly    15% min    22.08%       23.53%
Metal1     35 to 60%  47.81%       43.41%
Metal2-5   35 to 60%  unchanged    unchanged
=========  =========  ===========  ========

The timing figures are the final stage's on its own extraction. The decaps'
Metal1 adds a little coupling to nearby pins, which moves the slow setup
slack by 4 ps. The decaps' leakage is four times release 2.2's whole
leakage in sign-off (0.013 mW) but 0.2% of its 30.45 mW. The Liberty gives no
capacitance for the decaps, so none is given here.
