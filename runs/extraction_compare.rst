Extraction of the wide clock trunks
===================================

The hand-off models of release 1.0 did not agree with the sign-off timing at
the slow corner, and the clock trunk ``clknet_0_clk_trig`` showed why: the
flow's nominal SPEF gave it 127.1 fF and the sign-off command's typical SPEF
114.0 fF. Both read the same layout (the final DEF of the release layout,
commit 6415812) with the same rules file, the kit's
``IHP_rcx_patterns.rules``, and the same cut resistances. This record finds
where the 11% comes from and which extraction takes the wide wires right.

How the figures were made
-------------------------

``make compare-extraction`` extracts one final DEF four times and compares
the results net by net (scripts/extraction.mk, scripts/extract_def.tcl,
scripts/narrow_rule.py, scripts/compare_spef.py). Each extraction reads the
LEFs and the DEF, as the sign-off command does, so that both extractors see
the same database. The two extractors are the router's own and the OpenROAD
build that the sign-off command runs (``openroad`` on the path). The second
pair of runs reads a copy of the DEF in which the rule ``clock_trunk`` has
the layers' default widths and its double spacing, so that only the width of
the trunk wires changes. The figures below come from::

    make compare-extraction FLOW_RESULTS=<release build>/flow EXTRACTION_DIR=build/extraction_release

Clock trunk ``clknet_0_clk_trig``
---------------------------------

The net runs 965 um from ``clkbuf_0_clk_trig`` to ``clkbuf_1_0_0_clk_trig``,
760 um of it on Metal4 and 205 um on Metal5, at the rule's 0.4 um width
(default 0.2 um) and 0.42 um spacing.

=========================  ===============  ===============
Extraction                 Drawn, 0.4 um    Narrowed, 0.2 um
=========================  ===============  ===============
Router, C                  127.07 fF        108.01 fF
Router, R                  452.2 ohm        664.3 ohm
Sign-off command, C        113.97 fF        112.75 fF
Sign-off command, R        666.4 ohm        665.6 ohm
=========================  ===============  ===============

The router's extraction halves the wire resistance of the wide wires (the
rest is the vias) and adds 19.1 fF for the extra width. The sign-off
command's extraction gives the drawn net the resistance of the narrowed one
and 1.2 fF more capacitance, so it takes the trunk as if it were drawn at
the default width.

The extra width adds 0.2 um x 965 um = 193 um2 of plate. From the kit's
layer stack (oxide of 1.03 um between Metal3, Metal4 and Metal5, metal 0.49
um thick, so 0.54 um between the plates, relative permittivity 4.1), a plate
over or under full metal adds 0.067 fF/um2 on each face. The plate's own
capacitance to the substrate, the LEF's ``CPERSQDIST`` of Metal4, is
0.0089 fF/um2. The extra width must therefore add between 1.8 fF (nothing
above or below but the substrate) and 26 fF (metal over the whole length on
both faces). The router's 19.1 fF (0.099 fF/um2) lies inside that range.
The sign-off command's 1.2 fF lies below the lowest bound, and its unchanged
resistance cannot be right for a wire of twice the width. The router's
extraction takes the wide wires right, and the sign-off command's does not.

The narrowed net also differs, by 4.7 fF the other way (112.75 against
108.01 fF). On this one net that part is the two extractors' coupling
models. The sign-off command's extraction gives no coupling at all to this
net, because its pattern rules give side-to-side coupling only at the
minimum spacing and the rule keeps neighbours at twice that. Its capacitance
is all to ground.

Whole layout
------------

================  ======  ===========  ===========  ======  ======
Rule              Nets    C sign-off   C router     Ratio   Median
================  ======  ===========  ===========  ======  ======
``clock_trunk``   219     7.91 pF      9.22 pF      1.165   1.175
``control_tree``  39      5.51 pF      5.52 pF      1.002   1.003
Default           81,324  643.97 pF    666.24 pF    1.035   1.089
================  ======  ===========  ===========  ======  ======

With the trunk rule narrowed, the trunks agree within 1.9% (7.64 against
7.78 pF), which leaves the width as the cause of their difference. The
default-width nets carry 3.5% more capacitance in the router's extraction,
more on short nets (the median net 8.9%). On the shortest nets, a wire of a
few microns with a via stack at each end, the sign-off command's extraction
gives the via landings on Metal2 no capacitance (``_061828_``: 0.22 against
0.55 fF). Which of the two is right on those nets was not settled by hand.
Both differences make the sign-off command's extraction the lighter one.

Effect and what follows
-----------------------

The sign-off command times the block on its own extraction, so its slack
figures carry trunk wires at the default width and 3.5% less wire
capacitance overall. The hand-off models and SPEFs stay on the router's
extraction, which takes the wide wires right, and the integration notes say
so. The difference is listed in signoff/pending as a ``tool:`` row. In its
place, ``make check-views`` times the block on the views' own SPEF with the
sign-off command's constraints and holds the models to that, and it checks
that every port where the models and the sign-off command disagree by more
than the tolerance is explained by the two extractions (record *Hand-off
views read back*).

In release 1.1 the upper levels of the reset and scan enable trees moved to
double width too (rule ``control_tree``). The release 1.1 run gave the
clock trunks 16.6% and those nets 14.8% more capacitance in the router's
extraction than in the sign-off command's, and the default-width nets 3.5%
(record *Release 1.1 run*).
