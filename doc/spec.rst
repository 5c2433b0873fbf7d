=========================
macroom-ecf specification
=========================

Design
======

macroom-ecf is the three-view strip cluster finder of the calorimeter trigger
ASIC. It is hardened flat on IHP SG13G2 as one level, ``macroom_ecf``, and runs
on ``clk_trig`` at 125 MHz. In every trigger window of 72 ns (nine cycles) the
strip receivers deliver 36 pedestal-subtracted energies for each of the views
U, V and W, four strips per view per cycle. The block corrects each strip by
its gain and finds the peaks of each view. It then tests every U, V, W peak
combination against a programmed coordinate sum and keeps the four most
energetic clusters. Where clusters share a peak, its energy is split between
them. Each view's energy is then corrected for attenuation along the strip,
and four 64-bit cluster words leave on the east edge. The latency is the same
for every window, and a new window can start every nine cycles.

Six SRAM macros hold the tables. Three 64 x 64 memories hold the gains and
three 512 x 32 memories hold the attenuation tables. You load them, together
with the thresholds and the triplet sum target and tolerance, through a
four-phase register port on the asynchronous 25 MHz clock ``clk_cfg`` while
the block is idle. The chip's memory test controller reaches the macros
through a BIST port on the north edge. The ports, the registers and the
handshakes are specified in *macroom-ecf interface*.

The data path is a pipeline with no stall and no data-dependent timing. The
units below are each one module of the RTL.

============================================  =======  ===================================================
Unit                                          Count    Function
============================================  =======  ===================================================
``strip_input``                               1        Window tracking, gain read requests, beat delay
``gain_ram``                                  3        Gain macro, pin flops and read capture register
``gain_lane``                                 12       Gain multiply of one strip lane
``peak_finder``                               3        Threshold, peaks, top-P list, centroid division
``triplet_array``                             1        P\ :sup:`3` coordinate tests and energy sums
``cluster_select``                            1        Four most energetic valid triplets
``energy_split``                              1        Shares of peaks used by more than one cluster
``atten_view``, ``atten_ram``                 3 each   Table read, interpolation and correction
``cluster_output``                            1        Word assembly and output register
``cfg_frontend``, ``cfg_regs``, ``bist_if``   1 each   Register port and BIST input registers
============================================  =======  ===================================================

Size
----

The number of peaks kept per view is the parameter ``PEAKS_PER_VIEW`` (P) in
the package ``macroom_pkg``. The RTL is written for any P from 3 to 5, and the
design uses P = 3. The plan aimed at about 33,000 standard cells at P = 4. The
first synthesis at the slow corner (run record
*Trial synthesis and the choice of P*) counted more than twice that figure.

===  ======  =========  ==============================
P    Cells   Registers  Area with SRAMs, um\ :sup:`2`
===  ======  =========  ==============================
4    81,684  8,214      1,481,827
3    71,089  7,615      1,359,920
===  ======  =========  ==============================

P = 3 comes nearest to the planned size, so it is the design's value, and the
planned size is corrected to about 71,000 cells with the function kept. The
largest units are the three peak finders (about 22,000 cells), the split
(about 15,000, in its three pipelines of 16 x 17 products and 16-step
divisions) and the twelve gain lanes (about 10,000).

RTL freeze
----------

The RTL is frozen at commit 2b09099, after the first routed layout and the
first whole sign-off run. The outline was computed from that RTL's area
(see Area and utilization). From here on, a change to ``rtl/`` needs a reason
from a report, a review or a failing test, and the run record that gave it.
Release 1.2 changed ``bist_if`` and ``cfg_regs`` once, to hold the BIST select
low at a table access's sample edge. The reason is the review finding on the
BIST select and the bench run ``test=bist_table``, which fails on the frozen
RTL (run record *Table accesses next to the BIST select*). The change is
``eco/bist_select_hold.patch``, and release 1.2's layout took it by a
functional ECO. Release 1.3 synthesizes it with the rest of the RTL, which is
unchanged since release 1.2.

Arithmetic
==========

The reference model (``model/``) implements every rule of this section, and
the block's results must equal it bit for bit. All quantities are unsigned
unless stated otherwise.

===================================  ====  ==================================================
Quantity                             Bits  Range or definition
===================================  ====  ==================================================
Raw strip energy                     13    0 to 8191
Gain g                               16    Q4.12
Strip energy e                       16    min(65535, floor(raw x g / 4096))
Threshold                            16    One per view
Peak sum S0                          22    Sum of e over the peak, at most 36 x 65535
Weighted sum S1w                     26    Sum of e x (i - first), at most 630 x 65535
Peak energy E                        16    min(65535, S0)
Centroid c                           9     4 to 284, in eighths of a strip
Triplet sum target S, tolerance T    10    Registers
Triplet index t                      5     clog2(P\ :sup:`3`) bits in general
Cluster key                          18    E\ :sub:`u` + E\ :sub:`v` + E\ :sub:`w`
Other-view energy O                  17    Sum of the cluster's two other unsplit energies
Split divisor D                      19    Sum of O over a sharing group of up to four
Attenuation factor f                 21    Q3.18, 0 to 1,703,900
Corrected energy A                   16    Saturating
Coordinate residual                  11    c\ :sub:`u` + c\ :sub:`v` + c\ :sub:`w` - S, two's complement
===================================  ====  ==================================================

Peaks
-----

A strip whose energy is below its view's threshold counts as 0, so a zero
energy always counts as 0. A peak is a run of nonzero strips. It is split
only where the energy rises again after it has fallen. Strips of equal
energy leave the falling state unchanged, so a plateau is one peak and the
minimum strip of a valley belongs to the peak on its left. For example, the
pattern 0, 800, 300, 300, 0 is one peak of energy 1400. The rule for the
strips i = 0 to 35 of one view is:

.. code-block:: text

   in_peak = 0
   for i in 0..35:
       if e[i] == 0:
           if in_peak: close (last = i - 1); in_peak = 0
       elif not in_peak:
           open (first = i); falling = 0; add i
       elif e[i] > e[i-1] and falling:
           close (last = i - 1); open (first = i); falling = 0; add i
       else:
           if e[i] < e[i-1]: falling = 1
           add i
   after i = 35: if in_peak: close (last = 35)

Each peak carries S0 and S1w at full width. Its energy is E = min(65535, S0)
and its centroid is c = 8 x first + 4 + floor(8 x S1w / S0). Because S1w / S0
never exceeds last - first, c stays within 4 to 284.

A close happens on a zero after a peak, on a rise after a fall, or at the end
of the window. After a close at strip i the next strip can close only if the
close at i was on a rise and strip i + 1 is zero, and the strip after a zero
can only open a peak. Four strips therefore give at most three closes, and
the window end does not add a fourth. The script ``model/enumerate_closes.py``
checks this by enumeration, the window end included, and reports at most
three closes per beat.

Top-P list and centroids
------------------------

Each peak finder keeps the P peaks with the largest E, and ties go to the
lower first strip. Its top-P insertion takes up to three closes in one beat,
so no close waits in a queue and no divider sits on the close path. A list
entry holds E, first, S0 and S1w. Kept peaks are indexed 0 to P - 1 by descending E, and an index beyond the
number of peaks is empty.

The centroid division is made only for the P kept peaks of each view, after
the window's last insertion. Each kept peak has its own divider, which
computes the 9-bit quotient of the 29-bit 8 x S1w by the 22-bit S0 in three
cycles. The list is double-buffered, so one window's list is divided while
the next one is built.

Triplets and selector
---------------------

For every iu, iv and iw in 0 to P - 1, triplet t = iu x P\ :sup:`2` + iv x P + iw
is valid when all three peaks exist and
\|c\ :sub:`u` + c\ :sub:`v` + c\ :sub:`w` - S\| <= T. Its key is the
18-bit sum E\ :sub:`u` + E\ :sub:`v` + E\ :sub:`w`. The selector picks the
four valid triplets with the largest key, and a tie goes to the lower t.
They become slots 0 to 3, slot 0 being the most energetic. With fewer valid
triplets, the last slots are empty. Each winner's energies, centroids and
peak indices are captured at the selector output, so nothing downstream reads
the peak lists.

The selector finds one winner in each pass of two cycles, and masks it for
the later passes. The first cycle takes, for every U and V peak pair, the
lowest free W index and then compares all V candidates of each U peak pair by
pair. The second cycle adds the U energy and compares all U candidates pair
by pair. This relies on the peak lists being sorted by energy, because the
lowest free index then has the largest sum and also wins a tie by the lower
t. No comparison tree is built.

Energy split
------------

For view x, the present slots that use the same peak index i\ :sub:`x` form a
sharing group G. A slot alone in its group keeps E\ :sub:`x`. In a group of
two or more, O\ :sub:`k` is the sum of slot k's unsplit energies in the two
other views and D is the sum of O\ :sub:`k` over G. Every member except the
one with the largest O (ties to the earlier slot) gets
floor(E\ :sub:`x` x O\ :sub:`k` / D) from a 33-bit product and a 16-bit
quotient. The remaining member gets E\ :sub:`x` minus the other shares.
Because every key in a group is E\ :sub:`x` + O, that member is always the
group's earliest slot, so slot 0 is never divided. D is never zero, because
every peak has an energy of at least 1. The shared flag of view x is set for
every member of a group of two or more.

Attenuation
-----------

For a present slot and view x, s = c\ :sub:`x` >> 3 is the strip and the
position p is the centroid of the next view (U uses V, V uses W and W uses
U). The bin is b = floor(p / 21), which is at most 13, and frac = p - 21 x b.
Word 14 x s + b (0 to 503) of the view's attenuation memory holds the factor
in bits 31:16 (unsigned Q2.14) and the slope in bits 15:0 (signed, 18
fractional bits per eighth strip). The factor is
f = max(0, 16 x factor + slope x frac), and the corrected energy is
A = min(65535, floor((E' x f + 2\ :sup:`17`) / 2\ :sup:`18`)), where E' is the
view's energy after the split. This rounds half up.

Cluster word
------------

============  ==============================================================
Bits          Field
============  ==============================================================
63            Present
62:54         c\ :sub:`u`
53:45         c\ :sub:`v`
44:36         c\ :sub:`w`
35:18         A\ :sub:`u` + A\ :sub:`v` + A\ :sub:`w`
17:7          (c\ :sub:`u` + c\ :sub:`v` + c\ :sub:`w` - S) mod 2\ :sup:`11`
6, 5, 4       Shared flags U, V, W
3:0           Window sequence number
============  ==============================================================

An empty slot is zero except for the sequence number in bits 3:0.

Pipeline and latency
====================

The latency L counts ``clk_trig`` cycles from cycle t8, in which beat 8 of a
window is on the strip ports, to the cycle in which slot 0 of that window is
on the cluster ports. L is 34 cycles for every window, against the limit of
37. The workload run of the testbench measures it on every window. The table
gives the cycles, counted from t8, in which each stage works on beat 8 or on
the whole window.

=================================================  ====================  ==============
Stage                                              Unit                  Cycles, t8 +
=================================================  ====================  ==============
Gain read request, from the ports                  ``strip_input``       0
Pin flops to the macro, macro read, capture        ``gain_ram``          1 to 2
Gain multiply, raw strips and gains together       ``gain_lane``         3 to 4
Peak boundaries                                    ``peak_finder``       5
Peak sums                                          ``peak_finder``       6
Top-P insertion                                    ``peak_finder``       7
Centroid division of the kept peaks                ``centroid_divider``  8 to 10
Triplet tests and energy sums                      ``triplet_array``     11 to 12
Selector, four passes of two cycles                ``cluster_select``    13 to 20
Split products and divisions                       ``energy_split``      21 to 31
Slot stream, slots 3, 2, 1 and 0                   ``energy_split``      22 to 25
Attenuation reads requested, slots 3 to 0          ``atten_view``        24 to 27
Corrected energies, slots 3 to 0                   ``atten_view``        30 to 33
Output register, slots 3 to 0 on the ports         ``cluster_output``    31 to 34
=================================================  ====================  ==============

The gain read is requested combinationally from the ports in the cycle in
which its beat is on them. The address is the beat index from the registered
beat counter, or 0 when the raw start flag is set. The pin flops load at the
end of that cycle, the macro samples the read at the next edge, and the raw
strips meet their gains three cycles after the beat. The selector captures the
winners of slots 0 to 3 at t8 + 15, 17, 19 and 21. The split forms the
products in output order from t8 + 21, and one pipelined divider per view
takes six cycles for each of slots 3, 2 and 1. The split energies follow the
slot stream by six cycles (t8 + 28 to 31).

Each view requests one attenuation read per slot, two cycles after the slot
enters the stream, at the offsets R = 24, 25, 26 and 27 from t8. The BIST
discard rule in Windows, errors and control uses these offsets. The three
cycles left below the limit are kept for stages that placed timing may add.

Every stage finishes with a window within nine cycles, so a window can start
every nine cycles. The selector uses eight.

Register map
============

The register port has a 16-bit word address and 32-bit data. The map has
three regions. The fields of every register are given in *macroom-ecf interface*,
section Registers.

===============  =====================================  ======================
Address          Contents                               Access
===============  =====================================  ======================
0x0000..0x000A   ID, control, status, thresholds, S,    Registers
                 T and three counters
0x1000..0x127F   Gain tables, 0x100 per view, two       Idle only
                 addresses per 64-bit word
0x2000..0x25FF   Attenuation tables, 0x200 per view     Idle only
===============  =====================================  ======================

All other addresses are unmapped.

Windows, errors and control
===========================

A cycle is a start beat when all three valids and all three start flags are
high. A cycle in which the three valids differ, or the three start flags
differ, is a mismatch. A start beat opens a window when ``CONTROL.enable`` is
1 in that same cycle, and the window takes the next 4-bit sequence number.
The first window after a reset gets 0 and the number wraps.

The window's beats 1 to 8 must come in the eight cycles right after the start
beat, each with all valids high and all start flags low. The window is
discarded if one of these cycles has every valid low, is a mismatch or is a
start beat. A start beat that aborts a window opens the next one if the block
is enabled.

A window is also discarded when the registered BIST select (``A_BIST_EN`` of
the macros) is high at, one cycle before or one cycle after any edge at which
a macro samples one of the window's reads. The SRAM datasheet allows no access
next to a change of that select (*macroom-ecf interface*, section BIST port),
so a read there is as bad as one made on the BIST pins. At the ports, the window is
discarded when ``bist_en`` is high in cycle k - 1, k or k + 1, where k is the
cycle of any of its nine beats (gain reads) or any cycle t8 + R (attenuation
reads).

A discarded window gives no output, is counted once in
``DISCARDED_WINDOWS`` and uses up its sequence number. Every cycle out of
reset in which some strip valid is high and which is not a beat of an open
window is counted in ``IGNORED_BEATS``. A start beat that opens a window is
its beat 0. More than P peaks in a view is not an error. The weakest peaks
are dropped and counted in ``DROPPED_PEAKS``, which adds the drops of the
three views of every window that reaches its ninth beat. A window discarded
by the BIST rule at its gain reads is left out, because its peaks are
meaningless. A window discarded only at its attenuation reads is counted.

A kept window gives four consecutive cycles with ``cluster_valid`` high,
carrying slots 3, 2, 1 and 0 in that order, and ``cluster_last`` is high on
slot 0. Slot 0 is on the ports in cycle t8 + L. Every kept window gives all
four cycles, with empty slots where fewer than four triplets are valid. In
every other cycle ``cluster_valid``, ``cluster_last`` and ``cluster_word`` are
0.

Clearing ``CONTROL.enable`` stops acceptance at the next start beat, and
windows already open complete. The block is idle when it is disabled, no
window is open or in flight and the macros are off their BIST pins. The
register accesses that need the block idle are listed in *macroom-ecf
interface*, section Registers.

Table accesses next to the BIST select
--------------------------------------

A table access is made by a macro at one ``clk_trig`` edge, and the SRAM
datasheet guarantees it only if the macro's BIST select is the same at that
edge and at the edges before and after it. Let E be the edge at which the
registered select would change: the edge that ends the first cycle in which
``bist_en`` has its new value at the ports. The macros first see the new
value at E + 1.

=================  ===============================================  ==============================================
Macro samples the  ``bist_en`` rises                                ``bist_en`` falls
access at
=================  ===============================================  ==============================================
E - 2, E - 1       Completes normally                               Refused: ``cfg_error``, no effect
E                  Completes normally. The select does not rise at  Refused: ``cfg_error``, no effect
                   E but at E + 1, one cycle late (release 1.1:
                   completed with a result that the datasheet
                   does not guarantee)
E + 1, E + 2       Refused: ``cfg_error``, no effect                Refused: ``cfg_error``, no effect
=================  ===============================================  ==============================================

From E + 3 on, an access completes normally after a fall and is refused
after a rise. An access is refused with no effect when the select is high at
the edge where the macro samples it (the macro is then on its BIST pins), or
when the select is high in the cycle in which the request is decoded (the
block is not idle). The select is held low for one cycle only when it would
rise at the edge where a macro samples a table access. That access cannot
be refused instead, because its pins are loaded a cycle before ``bist_en``
rises at the ports, and moving the select later for every BIST session would
also move the window discard rule of the cluster outputs. Such an access needs
the block idle, so no window is open or in flight and no cluster output
changes. The chip's memory test controller allows for that cycle by keeping
its strobes low in the first two cycles after it raises ``bist_en``
(*macroom-ecf interface*, section BIST port).

Known limitation
----------------

The block cannot withdraw a functional access that a macro samples at an
edge next to a change of its BIST select when ``bist_en`` is high for a
single cycle. A pulse of one cycle in the cycle in which a table request is
decoded raises the select for one cycle before the macro samples the access,
and the access completes, although the datasheet does not guarantee its
result. ``bist_en`` must therefore stay high for at least two cycles once it
is raised; a pulse of one cycle carries no BIST access anyway, since the
strobes stay low next to each change. A window with a read next to such a
pulse is discarded by the rule above.

Resets
======

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own clock. The logic of a domain leaves reset at the
second rising edge of its clock after the pin rises. Strip beats before that
edge are ignored and not counted. A reset of one domain alone leaves the other
running, and when both are applied together each must meet its own minimum.

While ``rst_trig_n`` is low, all ``clk_trig`` state returns to its reset
value. The pipeline empties, the registers and counters clear and
``CONTROL.enable`` is 0. No window is accepted. The BIST inputs are ignored
from the third ``clk_trig`` edge of the reset on, and the last access taken
before that reaches the macros at the third edge. The SRAM contents are kept.

The register port's ``clk_trig`` side starts from its ARM state after the
reset. It takes a request only after it has seen the synchronized request
low, so a request that was already acknowledged is never executed again. A
request not yet acknowledged is withdrawn by the front end, sent again after
the release, and executes then. The ``clk_cfg`` front end learns of the reset
only through its own synchronizer, so a ``clk_trig`` reset shorter than the
minimum below can be missed there. The front end then keeps its request
forwarded while the ``clk_trig`` side waits in ARM for it to fall, and the
register port waits until ``rst_cfg_n`` is asserted.

While ``rst_cfg_n`` is low, ``cfg_ack`` is low and requests are ignored. A
request already forwarded may still execute on the ``clk_trig`` side. After
the release the front end waits for the acknowledge to be low before it takes
a request.

============== ================================================
Reset          Minimum low time
============== ================================================
``rst_trig_n`` 120 ns (3 ``clk_cfg`` periods, 15 ``clk_trig`` cycles)
``rst_cfg_n``  80 ns (2 ``clk_cfg`` periods)
============== ================================================

The ``clk_cfg`` front end learns of a ``clk_trig`` reset only through a
two-flop synchronizer that samples ``rst_trig_n`` as data. A low level of two
``clk_cfg`` periods always contains an edge at which the first flop samples
it cleanly, whatever the phase of the two clocks, even when the first edge
falls inside the flop's setup and hold window. One more period is added as
margin, which gives 120 ns. The ``clk_trig`` side itself needs three of its
edges to clear the macro pin enables through their synchronously asserted
reset copy, and 15 cycles cover that.

The ``clk_cfg`` side has asynchronous reset on all its flops, so assertion
clears it at once. Its minimum is set by what samples the domain's state at
``clk_cfg`` edges, such as the register port master, which must see
``cfg_ack`` low at least once. A low level of two periods always contains one
edge clear of the setup and hold window, whatever its phase, which gives
80 ns.

Memories
========

==============  ====================================  =====  ==========================
Memory          Macro                                 Count  Size
==============  ====================================  =====  ==========================
Gain            ``RM_IHPSG13_1P_64x64_c2_bm_bist``    3      784.48 x 64.36 um
Attenuation     ``RM_IHPSG13_1P_512x32_c2_bm_bist``   3      416.64 x 191.34 um
==============  ====================================  =====  ==========================

Gain word n holds the gains of strips 4n to 4n + 3, strip 4n + k in bits
16k+15:16k, and words 9 to 63 are never read by the data path. Attenuation
word 14s + b holds the factor and slope of strip s and bin b, and words 504 to
511 are never read by the data path. Register port
accesses use the functional port, 32 bits at a time, and a gain word is
written one half at a time through the bit mask.

Each macro sits behind a wrapper with ``A_DLY`` tied high. The flops that
drive macro pins have no asynchronous reset, because a reset edge shortly
after a clock edge would move the address inside the macro's hold window
during a write. A synchronously asserted copy of ``rst_trig_n`` clears their
enables at a clock edge instead. The clock-to-output time at the slow corner
is 5.3 ns for the 64 x 64 macro and 6.5 ns for the 512 x 32, so each read is
captured by a flop placed at the macro's pins with no logic in front of it.
The hold time on the address, data and mask pins is 0.85 to 1.2 ns at the slow
corner, and you should expect several hundred hold buffers in front of the
macros.

Floorplan
=========

The block is a rectangle at 1.6:1, long from west to east, because the data
flows from the strip inputs on the west edge to the cluster outputs on the
east edge. The core is inset 20 um on every side, and the outline is derived
below from the measured area at a starting utilization of 52%.

Area and utilization
--------------------

The three gain macros take 3 x 50,489.1 = 151,467.4 um\ :sup:`2` and the
three attenuation macros 3 x 79,719.9 = 239,159.7 um\ :sup:`2`, which makes
390,627 um\ :sup:`2` in all.

After the flops are replaced by scan flops, the standard cells of the trial
synthesis at P = 3 take 1,066,902 um\ :sup:`2`. With the macros the total is
1,457,529 um\ :sup:`2`, and at 52% it needs a core of 2,802,940
um\ :sup:`2`. Solving (W - 40) x (W / 1.6 - 40) = 2,802,940 for the die
width W gives 2170 um, so the die is 2170 x 1356 um. Its core of 2130 x 1316
um is 2,803,080 um\ :sup:`2`, and the block starts at 52.0%. The trial
outline of the plan (2040 x 1275 um, a core of 2000 x 1235 um) would have
started at 59%.

Placement
---------

=========================  =================================================  =====
Object                     Place                                              Orient
=========================  =================================================  =====
Gain SRAMs                 North stack at x = 88.80 um, flush with the north  R0
                           core edge, east of the west strip. U on top,
                           then V, then W, each followed by its channel.
                           Pins face south into the view's own channel.
West strip                 Rows from the west core edge to the stack's
                           halo, 58.64 um wide. Each view's energy input
                           registers beside their pins, in their order,
                           and the gates that join the views' valid and
                           start inputs at the V memory.
Gain channels              About 180 um high, opening to the east. Each
                           holds its view's gain capture flops and four
                           gain lanes, lane k under bits 16k+15:16k of
                           ``A_DOUT``.
Mouth buffers              At each gain channel's east mouth. One for each
                           net that feeds more than one gain memory's data
                           or mask pins (BIST and table buses).
Peak finders               At the east mouths of the gain channels
Triplet array, selector    Centre of the core
Attenuation SRAMs          Flush with the south and east core edges, U, V,    MX
                           W from west to east, 30 um apart. Pins face
                           north.
Attenuation units          Directly north of their SRAMs
Split                      East of the selector, above the attenuation units
Output register            East edge, above the attenuation row
Register port, registers   South-west, next to their pins
BIST input registers       North edge, under the BIST pins
=========================  =================================================  =====

Each macro has a 10 um halo on every side that does not touch the core edge.
The gain stack is 3 x (64.36 + 180) = 733.08 um high, so it ends 582.92 um
above the south core edge. It stands 68.64 um east of the west core edge and
ends at x = 873.28 um. The attenuation row is 3 x 416.64 + 2 x 30 =
1309.92 um wide and 191.34 um high. It leaves 820.08 um of the south edge to
its west for the south pins, and 391.58 um between its top and the bottom of
the gain stack.

A channel of 180 um under a 784.48 um macro covers about 141,200
um\ :sup:`2`. Each view's channel logic (four gain lanes, the gain capture
flops and the input registers) takes about 50,000 um\ :sup:`2`, or 35% of
the channel. This leaves room for the hold buffers in front of the SRAM pins
and for the buffering of the nets at the mouth. The macros block Metal1 to
Metal4 and Metal5 runs horizontally, so nothing crosses a macro from north to
south. About 310 nets leave each channel at its east mouth (BIST, table
writes and read data, lane outputs). At the 0.42 um pitch of the horizontal
tracks, 180 um offers about 428 tracks on each of Metal3 and Metal5. Metal5
carries no power straps outside the macros.

West strip
~~~~~~~~~~

The macros leave no north-south route past a gain memory except at the
stack's ends, so every net between the strip pins, the channels and the
strip inputs' loads that runs north or south at the west end needs the strip.
With the stack flush west, release 1.2's route guides had 82 and 85 nets
crossing the V and W memory rows west of the stack's east end, in the 20 um
inset, and six strip inputs went 2.3 to 2.7 mm round the memories. Of the 85,
30 were the BIST data and mask buses that every gain memory shares. These
and the shared table write buses now enter each channel from a buffer at its
east mouth, which leaves 55 crossing nets.

Metal2 (0.35 of its tracks left to the global router) and Metal4 (0.85) run
north to south at a pitch of 0.48 um, which gives 2.5 tracks a micron. At
half of them for the 55 nets the strip needs 44.0 um. Its rows must also run
past a whole VDD strap, or the rails beside the memories would float. The
first VDD strap is at 72.96 um (VSS is at 35.16 um), so with 4 um of strap
and one row height (3.78 um) to spare the rows reach 78.74 um, a strip of
58.58 um. The larger figure holds, and with the 10 um halo on the site grid
the stack stands at x = 88.80 um. The floorplan stage derives this from the
settings, and the power grid stage fails on any row that no VDD and no VSS
strap crosses.

The peak registers fan out to P\ :sup:`2` triplets each and the 27 triplet
results converge on the selector, so both sit in the open centre. The flow
clones these registers after global placement, from placed timing, and the
run records give each clone's fanout and slack before and after.

Pins
----

=====  =======================================================  ====  ============
Edge   Signals, in order                                        Pins  Length (um)
=====  =======================================================  ====  ============
West   U, V, W from north to south, at their channels. Each     162   180 per view
       view has valid, start, then energy bits 51 to 0.
East   ``cluster_valid``, ``cluster_last``, then word bits      66    1124
       63 to 0, north to south, above the attenuation row.
South  Register port, clocks, resets and scan, west of the      106   820
       attenuation row.
North  BIST, from 20 um east of the place where a stack flush   210   1335
       with the west core edge would end, as in release 1.2.
=====  =======================================================  ====  ============

The densest edge is the west, at 54 pins in 180 um (3.3 um pitch).

Power grid
==========

The grid uses Metal1 followpins on the 3.78 um rows and TopMetal1 vertical
straps, 4.0 um wide at a pitch of 75.6 um, which are the block's supply pins.
Metal1 and Metal5 both run horizontally in this kit, so the rails reach the
TopMetal1 straps through via stacks at every crossing. Metal5 straps are
drawn over the SRAMs only, where they cross the macros' Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins and connect to them, and ``VDDARRAY!`` is
joined to VDD. Nothing is drawn on TopMetal2, which belongs to the chip. The
chip's TopMetal2 straps cross the TopMetal1 straps at a pitch stated in the
integration notes, and sign-off feeds the grid only at those crossings. The
static drop must stay under 3% on each rail.

Clocking
========

``clk_trig`` (8.0 ns) clocks the whole data path, the configuration registers
and the twelve SRAM clock pins, functional and BIST. ``clk_cfg`` (40.0 ns)
clocks only the register port's front end. The two clocks are asynchronous.
The uncertainty is 250 ps for setup and 50 ps for hold. In the shift mode
both clocks run at 40.0 ns.

Every crossing passes a two-flop ``sync_cell`` or carries data held stable and
qualified by one. Each crossing is constrained with
``set_max_delay -ignore_clock_latency`` of 8.0 ns and ``set_false_path
-hold``. The port budgets leave the following time inside the block at the
slow corner.

==========================================  =====================  ===============
Path                                        Taken outside          Left inside
==========================================  =====================  ===============
Strip inputs to the input register          3.2 ns                 4.55 ns
Output register to cluster outputs          3.6 ns                 4.15 ns
Register port, each way                     20 ns                  19.75 ns
BIST port, each way                         4.0 ns                 3.75 ns
512 x 32 macro clock to capture flop        6.5 ns in the macro    1.25 ns
==========================================  =====================  ===============

The time left inside is net of the 250 ps setup uncertainty. The read path of
the attenuation macro also gains the 0 to 300 ps by which the macro clock
arrives early.

Clock tree
----------

The ``clk_trig`` pin is on the south edge. The tree is built with clusters of
at most eight sinks. The SRAM clock pins are taken from an earlier point of
the tree so that they arrive 0 to 300 ps before the mean register arrival,
which helps both the 6.5 ns read path and the hold on the macro address. The
project's own script reports skew, insertion delay and this SRAM clock offset.
``clk_cfg`` has its own small tree in the south-west. Clock gates
(``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper) gate the configuration
register groups and the table access staging registers.

Test
====

Every flop is a scan flop. The flow builds seven ``clk_trig`` chains and one
``clk_cfg`` chain. Chains do not mix clocks and do not end on the first stage
of a synchronizer. ``scan_mode`` makes every reset synchronizer output follow
its reset pin, and ``scan_en`` drives the test enable of every clock gate.
