Metal fill and density rules
============================

The sign-off run of commit c29989a ran its DRC deck without the kit's
density rules, and the block's GDS had no fill. The kit's density deck
(``run_drc.py --density_only``) on the merged GDS of that layout failed 13
rules::

    Violated rules are : {'M1.j', 'M5.j', 'M3Fil.h', 'M2.j', 'M2Fil.h', 'M5Fil.h',
    'M3.j', 'M4.j', 'TM1.c', 'AFil.g', 'TM2.c', 'M4Fil.h', 'M1Fil.h'}

Every routing layer was below the global minimum of 35% (25% for TopMetal1),
Metal1 to Metal5 were below 25% in some 800 um windows, and Activ was at 33.1%
against 35%.

Fix
---

``scripts/metal_fill.py`` now adds fill to the top cell of the merged GDS,
and the GDS rule in flow/flow.mk runs it after the merge. Each layer is
filled with rectangles on its filler datatype (22). The first pass places the
largest rectangle on one lattice for the whole block, and later passes place
smaller ones, polygon by polygon, in what is left. Every layer keeps out of
the six SRAMs, whose own layout sets their density. TopMetal2 is not filled.

==========  ===========================  ==========  ============================================
Layer       Rectangles (um)              Gap (um)    Keep-outs (um)
==========  ===========================  ==========  ============================================
Activ       4 x 4, then 2 x 2            1.0         outside every cell outline, 0.42 from Activ,
                                                     1.1 from GatPoly and Cont, 1.0 from NWell,
                                                     1.5 inside the block outline
Metal1-5    5 x 5, then eight passes     1.0, then   0.42 from the layer's own shapes, 1.0 inside
            from 5 x 2 down to 1 x 1     0.5         the block outline
TopMetal1   8 x 8, then 8 x 5 and 5 x 8  4.0         3.0 from TopMetal1 and inside the outline
==========  ===========================  ==========  ============================================

The filled GDS was built by the make rule in a scratch folder from the same
routed DEF (``make -o .../11_final.odb FLOW_RESULTS=build/fill/mk``). The
merge and the fill took 2 minutes 11 seconds, of which the fill took 124 s
with four processes (Metal1 116 s, Metal2 91 s, the rest under 40 s each).
It added 8,098 Activ, 80,967 Metal1, 136,184 Metal2, 119,656 Metal3, 122,040
Metal4, 106,179 Metal5 and 11,973 TopMetal1 rectangles, and the GDS grew from
99 to 137 MB.

Results
-------

Global density from the kit's density deck, and the range over the 15
windows of 800 um at a 400 um step (computed separately with KLayout):

==========  ============  ========  ========  ==============  ==============
Layer       Rule          Before    After     Windows before  Windows after
==========  ============  ========  ========  ==============  ==============
Activ       35 to 55%     33.12%    36.46%    33.0 to 36.1%   35.7 to 37.9%
GatPoly     15% min       22.14%    22.14%    not filled      not filled
Metal1      35 to 60%     26.40%    47.47%    24.4 to 28.7%   45.8 to 49.1%
Metal2      35 to 60%     11.61%    37.99%    7.0 to 14.9%    32.7 to 39.6%
Metal3      35 to 60%     15.63%    37.61%    8.5 to 22.4%    31.9 to 40.2%
Metal4      35 to 60%     13.14%    45.53%    6.0 to 18.6%    36.0 to 49.0%
Metal5      35 to 60%     11.80%    40.60%    5.1 to 19.0%    31.3 to 51.0%
TopMetal1   25 to 70%     10.32%    33.85%    10.0 to 10.7%   30.5 to 38.1%
TopMetal2   25 to 70%     0.00%     0.00%     0               0
==========  ============  ========  ========  ==============  ==============

The window rules are 25 to 75% for Metal1 to Metal5 and 25 to 65% for Activ.
Metal3 has the least margin, 2.6 points above its global minimum.

The kit's main deck (``run_drc.py --disable_extra_rules --mp=6``, with the
density deck on one thread) took 26 minutes 47 seconds on the filled GDS::

    Violated rules are : {'metal1_pin_Offgrid', 'TM2.c'}

No filler rule failed (AFil, GFil, MnFil and TM1Fil tables). The 1,536
``metal1_pin_Offgrid`` markers lie on pin shapes inside the SRAM's
``RM_IHPSG13_1P_BLDRV`` cells and are in the GDS without fill as well. The
sign-off command treats the kit's SRAMs as black boxes and does not report
them.

The sign-off command's DRC with the density rules on, run on this filled GDS
with the routed DEF of the same layout (``signoff run ... --only drc -D
layout=build/fill/layout``, 1,976 s), failed one item::

    FAIL  drc          3 of 4 items passed, 1976 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1085.00, 678.00) in macroom_ecf

The release run, which fills the release layout with the same script in
the flow, gave the same single item, on the pending list, and its LVS of
the filled GDS passed.

Release 1.1
-----------

TopMetal2 must stay empty in the block, so TM2.c (global TopMetal2 density
at least 25%) fails on the block alone and cannot be fixed by its fill. The
chip's TopMetal2 straps and fill meet it at chip level. The block's
configuration, ``signoff/macroom_ecf.toml``, therefore no longer turns on
the density rules, and its sign-off DRC runs the kit's main and extra rules
on the filled GDS without them. ``signoff/macroom_ecf_filled.toml`` includes
the block's configuration with ``[decks] density = true``, and ``make
signoff`` runs it with ``--only drc`` beside the block's run, on the same
GDS. Its TM2.c item is on the pending list under that configuration's name,
and every other density rule must pass. ``signoff validate`` accepts both
files and ``signoff lock`` passes.

Since release 1.1 the fill keeps 0.55, 0.95 and 0.72 um from the routed
signal wires of Metal2, Metal4 and Metal5, where it kept 0.42 um, to limit
its coupling (record *Metal fill in the timing*). The release 1.1 run
(record *Release 1.1 run*) measured with the kit's density deck, through the
filled configuration:

==========  ============  ============  ============
Layer       Rule          Release 1.0   Release 1.1
==========  ============  ============  ============
Activ       35 to 55%     36.50%        36.65%
GatPoly     15% min       22.11%        22.02%
Metal1      35 to 60%     47.51%        47.42%
Metal2      35 to 60%     37.90%        36.80%
Metal3      35 to 60%     37.33%        37.51%
Metal4      35 to 60%     45.29%        37.66%
Metal5      35 to 60%     40.32%        36.24%
TopMetal1   25 to 70%     33.85%        33.85%
TopMetal2   25 to 70%     0.00%         0.00%
==========  ============  ============  ============

The release 1.0 column is the same configuration run on the release 1.0
layout (``--only drc``, 2,309 s), which left TM2.c as its only open item as
well. Metal5 keeps the least margin, 1.24 points above its minimum, then
Activ (1.65) and Metal2 (1.80).
