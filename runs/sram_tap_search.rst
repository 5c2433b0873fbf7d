SRAM clock tap search
=====================

The clock tree stage hangs each SRAM on a net of the built ``clk_trig`` tree
through a buffer of its own beside the clock pins. A tap is kept where the
pins arrive 0.09 to 0.24 ns before the mean register arrival at the slow
corner, 0.07 to 0.25 ns before it at the fast corner (0.03 to 0.25 ns for the
attenuation memories), and where the tap's own driver moves by 0.03 ns at
most. In trial t6 of release 2.1 and trials t22c and t22e of release 2.2 the
stage stopped with ``no tap of the clock tree brings
g_view[0].u_gain_ram.u_macro into the window``, every time on gain U.

Reproduction
------------

The stage of 629e04c was run on copies of the detailed placements of t22c
and t22e and of the release 2.2 run, for example::

    make FLOW_RESULTS=build/t22c FLOW_THREADS=4 -o build/t22c/7_detail_place.odb build/t22c/8_clock_tree.odb

Both trials stopped again after 48 tries on gain U, and release 2.2's
placement gave the release run's clock tree DEF byte for byte. To see every
tap, a copy of the stage saved the database before the SRAM taps, and on it
each tap within 1,600 um was tried with ``sg13g2_buf_4`` and ``sg13g2_buf_2``
and timed at both corners.

Cause
-----

The clock pin of gain U lies in the channel between gain U and gain V, at
(475, 1154) um, about 400 um from either mouth. In t22c the nets within
250 um are leaves and the level above them, fed from buffers at the channel
mouths, and through a buffer they arrive with the registers. The earlier
nets lie 430 um away or more. Their wire falls less than the cells do
between the corners, so the level 6 nets land early enough at the slow corner
and too late at the fast one, while the earlier leaves land too early at the
slow corner. No tap lands at both corners without moving its driver by more
than 0.03 ns.

==========================  ========  =====  =====  =====  ======
t22c, tap (buffer)          Distance  Level  Slow   Fast   Shift
==========================  ========  =====  =====  =====  ======
``7_10__f`` (buf_2)         123 um    7      0.046  0.002  +0.004
``6_1_0`` (buf_2)           482 um    6      0.173  0.052  +0.024
``6_4_0`` (buf_2)           579 um    6      0.161  0.069  +0.024
``6_5_0`` (buf_2)           847 um    6      0.167  0.066  +0.033
``leaf_8`` (buf_2)          593 um    leaf   0.341  0.134  +0.008
``leaf_11`` (buf_2)         882 um    leaf   0.405  0.173  +0.037
==========================  ========  =====  =====  =====  ======

Slow and fast are ns early of the mean register arrival (1.622 and
0.728 ns). The closest miss, ``6_4_0``, is 1 ps short at the fast corner.

Of the 256 tries in t22c, one landed in the window at both corners, on
``4_1_0`` at 1,253 um (0.226 and 0.079 ns), and it moved its tap by
+0.161 ns.

In t22e the placement put a level 6 net 82 um from the pin. Through a buffer
it lands 0.328 and 0.134 ns early, too early at the slow corner, and the
level 7 net at 33 um lands 0.115 and 0.045 ns early, too late at the fast
one. Four tries landed in the window but moved their tap too far:
``6_3_0`` at 492 um with either buffer (0.198 and 0.090 ns, +0.055 ns, and
0.179 and 0.081 ns, +0.057 ns), ``6_2_0`` at 599 um (0.155 and 0.071 ns,
+0.075 ns) and ``6_8_0`` at 773 um (0.222 and 0.079 ns, +0.040 ns). One more,
``leaf_19`` at 1,276 um with ``buf_4``, gave 0.240 and 0.077 ns early with a
shift of +0.020 ns, on the slow edge of the window to the printed digit, but
the search used its 48 tries within 773 um and never reached it.

The window is the root of it. The fast bound of 0.07 ns, scaled by the ratio
of the mean arrivals (0.449 in t22c), stands for 0.156 ns at the slow
corner, so a tap with a short wire must land 0.156 to 0.24 ns early, and
the search aims at 0.165 ns, near the lower edge of that. A buffer alone
gives two delays about 0.02 ns apart, so the search cannot move a tap's
arrival into that band. In t22c the reach was not the limit, because the
search widened to taps 1,474 um away. The attenuation memories were hung
first, on leaves near the south edge, and whether their buffers moved the
taps near gain U was not examined.

Fix
---

Where no tap lands through a buffer alone, the stage now searches again with
one to three ``sg13g2_buf_1`` in front of the buffer, all beside the clock
pins. A chain of cells falls between the corners as the registers do, so an
early tap can be delayed into the window at both corners. The second search
aims at the middle of the slow window above the scaled fast bound (0.198 ns
in t22c), with its own guess of each chain's delay, corrected after each try
as before. The window, the tap shift limit and the first search are
unchanged (``sram_clock_delay_buffer``, ``sram_clock_delay_steps`` and
``sram_clock_delay_step_guess`` in the settings). Where the second search
finds nothing either, the stage stops with the try that came closest and
the limits that it missed.

Results
-------

Each placement was run through the final stage with the new flow, and ``make
check-clocks`` was run on the final database and its SPEF. The stage
estimate is from ``reports/8_clock_tree.sram_clock.rpt``, and the offsets of
gain U (ns early, slow and fast) are from ``make check-clocks``.

=============  ========================  ============  ============  ===============  ===============
Placement      Gain U tap                Stage est.    Final         Global route     Final
                                                                     setup / hold     setup / hold
=============  ========================  ============  ============  ===============  ===============
t22c           ``leaf_8``, 593 um,       0.230 0.089   0.222 0.078   +0.545 / +0.097  +0.492 / +0.116
               buf_1 and buf_4
t22e           ``6_5_0``, 82 um,         0.216 0.086   0.169 0.073   +0.806 / +0.100  +0.739 / +0.092
               buf_1 and buf_4
Release 2.2    ``5_16_0``, 141 um,       0.192 0.073   0.153 0.066   +0.414 / +0.102  +0.503 / +0.115
               buf_2
=============  ========================  ============  ============  ===============  ===============

Setup is the worst slack at the slow corner and hold at the fast corner,
from the stages' own ``slack.rpt``. On release 2.2's placement the first
search finds the same taps, and the clock tree, global route and final DEF
are byte for byte the release run's. ``make check-clocks`` passed on all
three layouts, with the twelve SRAM pins at 0.140 to 0.230 ns early at the
slow corner and 0.054 to 0.093 ns at the fast one in t22c, and 0.169 to
0.233 and 0.073 to 0.098 ns in t22e. The detailed routes had no violations.

With ``sram_clock_delay_steps`` set to 0 on t22c, the stage stops as
follows::

    no tap of the clock tree brings g_view\[0\].u_gain_ram.u_macro into the
    window: clknet_6_4_0_clk_trig, 579 um away, through sg13g2_buf_2, came
    closest with 0.161 and 0.069 ns early and a tap shift of +0.024 ns,
    against 0.090 to 0.240 ns at the slow corner, 0.070 to 0.250 ns at the
    fast one and 0.030 ns

The clock tree stage also ran on the placements of t22b, t22f and release
2.1 and on a placement with the spare clusters from a release 2.3 build in
progress. The first search placed every memory there, so the second was not
needed.

Not covered
-----------

* No sign-off run was made on these layouts.
* The chain stands at the memory, so the wire from a distant tap still hangs
  on the tap's net. A memory whose only early taps are far away and whose
  wire moves the tap by over 0.03 ns can still stop the stage. It then stops
  with the reason after the tree is built, not before.
* Gain U of t22c keeps 0.078 ns at the fast corner after routing, against
  the 0.07 ns that the stage asks for at its own estimate.
