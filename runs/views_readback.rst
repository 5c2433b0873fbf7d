Hand-off views read back
========================

``make check-views`` reads the hand-off views as a chip team receives them
and holds them against *macroom-ecf integration notes*, the RTL top and a
sign-off run of the same layout. It rebuilds neither. The run below read the
views of layout build/flow_r5 of the working tree after commit e0fcff2,
written to build/views_r5/, against the sign-off run of that layout in
build/signoff/r5/::

    make check-views VIEWS_DIR=build/views_r5 VIEWS_SIGNOFF=build/signoff/r5 VIEWS_CHECK_DIR=build/views_check/r5

The script is scripts/check_views.py, with scripts/views_top.tcl for the
timing in sta (OpenSTA). ``VIEWS_DIR``, ``VIEWS_SIGNOFF`` (by default the
folder that ``make signoff`` writes), ``VIEWS_CHECK_DIR`` and
``VIEWS_TOLERANCE_PS`` move the inputs, the work folder and the tolerance.
Every failure is printed on its own line, and the last line is
``VIEWS CHECK PASS`` or ``VIEWS CHECK FAIL``. A missing file, an unparsed
line and a missing report section fail the check.

What is read
------------

* The views' GDS must be the file that the sign-off run judged, by its
  SHA-256 against the run's report.json, and the die that sign-off measured
  must be the outline of section Block.
* The netlist must have the RTL's 544 ports, and the three SPEF files (one
  for the flow and one for each corner) a header of ``macroom_ecf``.
* The LEF is held against sections Block, Pins, Power and Hand-off views.
  Every signal pin is checked for its edge, layer, width, depth and
  position. The first and last pin of each table row must sit at the stated
  centre within 6 nm, and each step between neighbours must be one of the
  edge's track pitches (on the east edge, which gives none, within one
  routing pitch of the nominal pitch). ``VDD`` and ``VSS`` must be the 28
  TopMetal1 straps each of the Power table, edge to edge. Metal1 to TopMetal1
  must be obstructed over the outline, and nothing may lie above.
* Each Liberty model must have the library name and corner of the Hand-off
  views table, and every port with the RTL's direction and with arcs related
  to exactly the clock of its budget in sign-off's constraints.
* A wrapper instantiates the block from its Liberty model alone and is timed
  in one sta session for each corner, with the clocks, budgets, loads and
  driving cells of constraints/func.sdc but without its derates, which the
  model's arcs are to carry. The worst setup and hold slack of
  each port group and of each port is compared with the sign-off run's
  timing/func/CORNER/sta.tsv. The model's clock tree paths, added to the
  arrival at the block's clock pin, must bracket sign-off's reference
  arrival.

The block's budgets count from the clock arrival at a reference register.
In the wrapper each budget goes on a virtual clock at sign-off's reference
arrival (1.572 ns for clk_trig at the slow corner). Sign-off counts every
setup check from the late arrival of that register (the reference times
1.05) and every hold check from the early one (times 0.95), outputs
included. sta captures a setup check at a clock's early latency, so the
outputs get a second virtual clock with early and late swapped. The earlier
version of the check gave both one clock, which captured the outputs' setup
157 ps too early and their hold 157 ps too late at the slow corner, and so
hid most of the model error described below.

Results
-------

The release run (record *Release run*) ran the same check on the views of
the release layout, in ``make signoff``. It failed the same way, with 34
failures, all in the Liberty timing. The worst group differences at the slow
corner were +160 ps (``scan_out`` 0 to 6, hold), +159 ps (``bist_*`` out,
hold) and +141 ps (``cluster_*`` out, hold), and the worst port,
``bist_dout[30]``, was +237 ps in hold. At the fast corner no group was off
by more than +73 ps and no port by more than +83 ps. The inputs failed only where a group
or a port was 35 to 54 ps optimistic in setup at the slow corner
(``bist_*``, ``scan_in`` and ``strip_v_energy[44]``). The LEF, ports and
clocks passed again. The tables below are from the r5 run.

After the release run, the top was changed to derate the block's delay
arcs by the constraints' on-chip variation (0.95 early, 1.05 late, with
``set_timing_derate -cell_delay`` on the block instance), as the chip's own
timing derates every cell, since the models' setup and hold checks carry it
already and their delay arcs do not. On the same release views and
sign-off run the check then gave 19 failures, all at the slow corner::

    check-views: FAIL slow bist_* out on clk_trig setup: model 1.286 ns at bist_dout[30], sign-off 1.345 ns at bist_dout[30]
    check-views: FAIL slow scan_* out on clk_trig hold: model 0.644 ns at scan_out[2], sign-off 0.596 ns at scan_out[2]
    check-views: FAIL slow port bist_dout[53] setup: model differs by -68 ps
    check-views: FAIL slow port strip_v_energy[44] setup: model differs by +54 ps
    check-views: 19 failures
    VIEWS CHECK FAIL

At the fast corner every group now lies within 22 ps. At the slow corner the
outputs are 32 to 68 ps pessimistic in setup and 26 to 47 ps optimistic in
hold, and the inputs up to 54 ps optimistic in setup. The models' clk_trig
registers lie later than sign-off's at the slow corner, because the flow's
extraction, from which the slow model is written, gives more wire
capacitance than the sign-off extraction does (766 against 740 pF nominal on
the r5 layout, and 11.8% more on the clock nets). On the release layout the
difference lies on the clock trunks, which have the double-width rule: the
flow's nominal SPEF gives ``clknet_0_clk_trig`` 127.1 fF against 114.0 fF in
sign-off's typical SPEF, and two lower trunk nets 12 to 15% more, while
reset tree nets and clock leaves differ by 1 to 7%. Which extraction takes
the wider wires right was not settled.

The LEF passes every check, and so do the netlist, the SPEF headers, the
GDS hash and both models' ports, directions and clocks. 538 ports are
related to exactly the clock of their budget. ``scan_en`` and ``scan_mode``
are held at 0 and have no arcs. ``rst_trig_n`` and ``rst_cfg_n`` are bounded
by ``set_max_delay`` and listed without being compared.

The timing does not match. The check fails with 35 failures, among them::

    check-views: FAIL slow cluster_* out on clk_trig hold: model 0.628 ns at cluster_word[62], sign-off 0.480 ns at cluster_word[62]
    check-views: FAIL slow scan_* in on clk_trig setup: model 1.824 ns at scan_in[5], sign-off 1.773 ns at scan_in[5]
    check-views: FAIL slow port strip_v_energy[14] hold: model differs by +125 ps
    check-views: 35 failures
    VIEWS CHECK FAIL

Slow corner (1.08 V, 125 C), worst slack in ns, difference model minus
sign-off:

=========================  =====  ======  ========  ==========
Port group                 Check  Model   Sign-off  Difference
=========================  =====  ======  ========  ==========
``bist_*`` in              setup  2.501   2.489     +12 ps
``bist_*`` in              hold   0.463   0.491     -28 ps
``bist_*`` out             setup  1.617   1.472     +145 ps
``bist_*`` out             hold   0.981   0.818     +163 ps
``cfg_*`` in               setup  16.593  16.622    -29 ps
``cfg_*`` in               hold   0.374   0.386     -12 ps
``cfg_*`` out              setup  18.549  18.468    +81 ps
``cfg_*`` out              hold   0.578   0.500     +78 ps
``cluster_*`` out          setup  3.376   3.309     +67 ps
``cluster_*`` out          hold   0.628   0.480     +148 ps
``scan_in[7]``             setup  35.061  35.046    +15 ps
``scan_in[7]``             hold   0.403   0.415     -12 ps
``scan_in`` 0 to 6         setup  1.824   1.773     +51 ps
``scan_in`` 0 to 6         hold   0.550   0.600     -51 ps
``scan_out[7]``            setup  35.044  35.016    +28 ps
``scan_out[7]``            hold   0.675   0.589     +86 ps
``scan_out`` 0 to 6        setup  1.914   1.785     +129 ps
``scan_out`` 0 to 6        hold   0.774   0.605     +168 ps
``strip_*`` in             setup  0.671   0.645     +26 ps
``strip_*`` in             hold   0.509   0.558     -49 ps
=========================  =====  ======  ========  ==========

Fast corner (1.32 V, -40 C):

=========================  =====  ======  ========  ==========
Port group                 Check  Model   Sign-off  Difference
=========================  =====  ======  ========  ==========
``bist_*`` in              setup  3.237   3.248     -11 ps
``bist_*`` in              hold   0.172   0.160     +12 ps
``bist_*`` out             setup  3.027   2.944     +83 ps
``bist_*`` out             hold   0.335   0.292     +43 ps
``cfg_*`` in               setup  18.515  18.525    -10 ps
``cfg_*`` in               hold   0.122   0.124     -3 ps
``cfg_*`` out              setup  19.319  19.286    +33 ps
``cfg_*`` out              hold   0.197   0.167     +30 ps
``cluster_*`` out          setup  3.885   3.835     +50 ps
``cluster_*`` out          hold   0.212   0.172     +40 ps
``scan_in[7]``             setup  35.483  35.479    +4 ps
``scan_in[7]``             hold   0.122   0.124     -3 ps
``scan_in`` 0 to 6         setup  3.048   3.049     -0 ps
``scan_in`` 0 to 6         hold   0.195   0.189     +5 ps
``scan_out[7]``            setup  35.481  35.468    +14 ps
``scan_out[7]``            hold   0.228   0.195     +32 ps
``scan_out`` 0 to 6        setup  3.118   3.044     +74 ps
``scan_out`` 0 to 6        hold   0.244   0.195     +49 ps
``strip_*`` in             setup  2.886   2.891     -5 ps
``strip_*`` in             hold   0.194   0.193     +1 ps
=========================  =====  ======  ========  ==========

Every output group is optimistic at both corners, by up to 168 ps. The
clock tree paths pass. clk_trig's registers lie at 1.350 to 1.892 ns in the
model and 1.478 to 1.840 ns at sign-off, around the reference of 1.572 ns,
at the slow corner.

Cause
-----

The output arcs carry no on-chip variation. Each model has two
clock-to-output groups per output, and the model's header says that the one
with ``sdf_cond`` holds the early times. For ``cluster_valid`` at the slow
corner the two differ by 1.5 ps (2.258 and 2.260 ns in their first entry).
At zero clock slew and the 20 fF load both give 2.347 ns from clock pin to
port, which is exactly the netlist's delay without derates, timed flat on
the views' SPEF. With the derates of constraints/func.sdc the netlist gives
2.465 ns late and 2.185 ns early. The input checks and the clock tree paths
do carry the derates, and the inputs agree with the flat timing within the
offset of the next cause.

The flow's parasitics differ from sign-off's. The views' slow SPEF holds
766 pF in all, sign-off's 740 pF, both scaled by 1.12 from the same rules
and cut resistances. On the 1,202 clock nets the views hold 11.8% more
(25.4 against 22.8 pF), so the flat netlist puts the mean clk_trig arrival
at 1.610 ns on the views' SPEF and 1.572 ns on sign-off's. The model's
registers are therefore 38 ps later than the budgets' reference, which moves
the inputs by about +40 ps in setup and -40 ps in hold at the slow corner,
and the outputs the other way. At the fast corner the arrivals differ by
7 ps.

To confirm both, trial models were built in build/views_check/diag/ and
checked as above. The first scaled the clock-to-output tables of the views'
models by 0.95 (the ``sdf_cond`` group) and 1.05 (the other). The second
was written by the router from sign-off's own SPEF with the views'
constraints and scaled the same way. Slow corner, difference to sign-off:

=========================  =====  ============  =============  ==============
Port group                 Check  As delivered  Outputs        Also sign-off
                                                derated        parasitics
=========================  =====  ============  =============  ==============
``bist_*`` in              setup  +12 ps        +12 ps         -23 ps
``bist_*`` in              hold   -28 ps        -28 ps         -1 ps
``bist_*`` out             setup  +145 ps       -43 ps         -3 ps
``bist_*`` out             hold   +163 ps       +39 ps         +5 ps
``cfg_*`` in               setup  -29 ps        -29 ps         +5 ps
``cfg_*`` in               hold   -12 ps        -12 ps         -3 ps
``cfg_*`` out              setup  +81 ps        -2 ps          -5 ps
``cfg_*`` out              hold   +78 ps        +26 ps         +7 ps
``cluster_*`` out          setup  +67 ps        -52 ps         -4 ps
``cluster_*`` out          hold   +148 ps       +41 ps         +6 ps
``scan_in[7]``             setup  +15 ps        +15 ps         +8 ps
``scan_in[7]``             hold   -12 ps        -12 ps         -3 ps
``scan_in`` 0 to 6         setup  +51 ps        +51 ps         +7 ps
``scan_in`` 0 to 6         hold   -51 ps        -51 ps         -3 ps
``scan_out[7]``            setup  +28 ps        -30 ps         -4 ps
``scan_out[7]``            hold   +86 ps        +29 ps         +8 ps
``scan_out`` 0 to 6        setup  +129 ps       -43 ps         -4 ps
``scan_out`` 0 to 6        hold   +168 ps       +54 ps         +6 ps
``strip_*`` in             setup  +26 ps        +26 ps         -1 ps
``strip_*`` in             hold   -49 ps        -49 ps         -3 ps
=========================  =====  ============  =============  ==============

With both changes every group agrees within 8 ps at both corners, except
``bist_*`` in setup at the slow corner. There the model finds 2.466 ns at
``bist_men[2]``, whose path ends at a register where sign-off lists
another, worse path. The netlist timed flat on sign-off's SPEF gives 2.460
ns for that group, against 2.489 ns in sign-off's list. Because sign-off
keeps one path per endpoint, its figure for an input is an upper bound, so
the check fails an input group or port only where the model is better.

Four strip inputs stay apart even in the second trial
(``strip_v_energy[14]``, ``[19]``, ``[21]`` and ``strip_u_energy[5]``). The
router took each of them on a detour of 2.0 to 2.7 mm, as far as x = 975 um,
to a first cell 20 to 24 um inside the west edge, where a neighbour such as
``strip_v_energy[13]`` has 201 um of wire. Their pins therefore load the
receivers with 0.33 to 0.45 pF. The driving cell sees that load lumped
instead of the wire, and the model is optimistic in hold by up to 176 ps at
the slow corner and 60 ps at the fast corner, and pessimistic in setup by up
to 142 and 46 ps.

The following changes to the flow would fix these:

#. Scale each model's clock-to-output tables by the early and late derates
   after it is written, as the trials did.
#. Write each corner's model from parasitics extracted as sign-off extracts
   them, with the open extractor on the final DEF.
#. Route the four strip inputs without their detours.

Tolerance
---------

The tolerance is 20 ps on every port group, every port and the reference
arrival. With the first two changes the model reproduces sign-off within
8 ps, which leaves room for the interpolation of the Liberty tables. 20 ps
is also small against the smallest port hold slack at the fast corner
(124 ps at ``cfg_*`` in), so a model that hides a hold miss at the chip
fails here.

Broken views
------------

A copy in build/views_check/broken/ had ``strip_u_energy[0]`` moved 5 um into
the block in the LEF (``RECT 5 1100.3 5.72 1100.5``) and the pin
``cfg_error`` deleted from the slow model. It gave these four failures on top
of the 35 above, and make exited with status 2::

    make check-views VIEWS_SIGNOFF=build/signoff/r5 VIEWS_DIR=build/views_check/broken VIEWS_CHECK_DIR=build/views_check/broken_run

    check-views: FAIL LEF pin strip_u_energy[0] is 0.2 um wide on Metal3 from 5 to 5.72 across the west edge, the notes give 0.2 um on Metal3 from 0 to 0.72
    check-views: FAIL slow Liberty ports differ from the RTL: missing ['cfg_error'], extra []
    check-views: FAIL slow port cfg_error setup: timed at sign-off, not in the model
    check-views: FAIL slow port cfg_error hold: timed at sign-off, not in the model
    check-views: 39 failures
    VIEWS CHECK FAIL

A LEF with an unknown statement, a view folder without the fast SPEF, a
sign-off run without a slack check (build/signoff/bench) and a PATH without
sta each stopped the check with one failure.

Block timing on the models' own extraction
------------------------------------------

Record *Extraction of the wide clock trunks* showed that the sign-off
command's extraction takes the double-width clock trunks at the default
width and gives every net 3.5% less capacitance than the flow's extraction,
from which the views are written. The models therefore stay on the flow's
extraction, and the check holds them to the block timed on that extraction.

The check now times the routed block itself in sta (scripts/block_timing.tcl),
with the constraints that sign-off held for the mode and corner, read from
its effective SDC. On sign-off's own parasitics the block repeats sign-off
exactly: every port slack, both worst slacks and the reference arrivals agree
within 0.003 ps at both corners and in both modes, against a limit of 5 ps
(``VIEWS_VALIDATION_PS``). The check then times the block on the views'
parasitics and holds the Liberty models to that within the unchanged 20 ps.
The budgets in the wrapper count from the reference register's arrival on
the same parasitics, because the extraction also moves that arrival
(clk_trig 1.592 ns against 1.563 ns at the slow corner). Against sign-off, a
port over 20 ps passes only where the block's own change between the two
extractions accounts for it within 20 ps. Such ports are printed as
``extraction difference (listed)``, and the difference is the ``tool:`` row
*extraction* of signoff/pending.

On the release 1.0 views and sign-off run (func mode):

======  ==============  ======================  ===============  ==========  ==========
Corner  Model - block   Largest extraction      Listed           Setup WNS   Hold WNS
                        difference at a port                     (sign-off)  (sign-off)
======  ==============  ======================  ===============  ==========  ==========
slow    9.7 ps          -35.1 ps                127 on 78 ports  0.161 ns    0.339 ns
                                                                 (0.220)     (0.325)
fast    5.3 ps          +18.4 ps                none             2.919 ns    0.107 ns
                                                                 (2.920)     (0.103)
======  ==============  ======================  ===============  ==========  ==========

The listed checks are ``bist_dout`` setup and hold, ``scan_out``,
``strip_w_energy`` and ``strip_v_energy`` setup, and the largest remainder
after the extraction difference is 7.8 ps. The check ended with no failure
and ``VIEWS CHECK PASS``. A Liberty view with both ``cluster_valid`` arcs
scaled by 1.02, together with a sign-off port slack moved by 10 ps, gave 6
failures and ``VIEWS CHECK FAIL``. The typical corner, the shift mode and the
reset ports are not compared. Whether the flow's extraction is right beyond
the wide wires is not judged here.

Release 1.1
-----------

In the release 1.1 run (record *Release 1.1 run*) the validation held again:
the block on sign-off's parasitics gave every port slack, both worst slacks
and the reference arrivals of sign-off within 0.1 ps at both corners. The
models failed on five strip inputs and nowhere else:

======  ====================================  =========================  ========
Corner  Model - block, worst                  Extraction differences     Failures
                                              listed (largest)
======  ====================================  =========================  ========
slow    +164.0 ps, ``strip_v_energy[15]``     28 checks (-45.0 ps,       14
        hold                                  ``cfg_req`` setup)
fast    +62.8 ps, ``strip_v_energy[15]``      47 checks (+25.4 ps,       14
        hold                                  ``bist_dout[5]`` setup)
======  ====================================  =========================  ========

The failing ports are ``strip_u_energy[5]``, ``strip_u_valid`` and
``strip_v_energy[15]``, ``[19]`` and ``[21]``, whose nets global routing led
2.2 to 2.7 mm round the gain memories. ``strip_v_energy[15]`` carries 429 fF
and reaches its input cell with a 0.83 ns edge at the slow corner, and the
models' input arcs give these ports data 0.08 to 0.16 ns later than the
block's own timing. Each of the five fails in setup and hold at both
corners, and the block keeps at least 0.81 ns of setup and 0.99 ns of hold
slack on them. The check is on the pending list with these figures. A
trial that gave the west channel its full Metal2 capacity in global routing
routed the five nets straight and passed this check (9.2 ps slow, 4.6 ps
fast), but led a clock leaf round gain V instead (record *Release 1.1 run*).

Not checked
-----------

* Only the functional mode and the slow and fast corners are timed. The
  shift mode has no model. The sign-off run itself failed its slack check in
  the shift mode (hold at ``scan_en``), which this check does not judge.
* The GDS is compared by its hash alone, not with the LEF's pins and layers.
* The antenna data of the LEF pins, the netlist beyond its ports, the SPEF
  files beyond their headers and the views' SDC beyond its clocks are not
  read.
* The reset ports are not compared. The model gives ``rst_trig_n`` 2.313 ns
  in setup against 1.583 ns at sign-off, because its setup arcs fold in the
  clock latency that the maximum delay leaves out.
* Whether a router at the chip accepts a TopVia2 onto the straps under the
  TopMetal1 obstruction was not tried.
