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
``triplet_array``                             1        P\ :sup:`3` coordinate tests
``cluster_select``                            1        Energy sums, four most energetic valid triplets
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
planned size was corrected to about 71,000 cells with the function kept. The
largest units were the three peak finders (about 22,000 cells), the split
(about 15,000, in its three pipelines of 16 x 17 products and 16-step
divisions) and the twelve gain lanes (about 10,000).

Release 2.0 recovers area from release 1.3 with the same results, latency and
window rate. Flops were the largest part of release 1.3 (7,615 scan flops,
45% of its synthesized standard-cell area), so most of the recovery removes
registers that held a value for longer than the pipeline needs it. Delay
lines in the split and the output unit become registers indexed by slot,
the split keeps one product stage per view and a divider state per divided
slot, the peak finders carry narrower sums and store the moment instead of
the centroid dividend, and each attenuation unit keeps one product. The
table memories take their write data and mask from the configuration stage
registers. The aim is a standard-cell area at least 20% below release 1.3's,
both after scan replacement and after placement.

=======  =================  ==============  ==============
Release  Synthesized cells  Registers       Placed cells
=======  =================  ==============  ==============
1.3      71,118             7,615           82,105
2.0      59,418             5,562           67,639
=======  =================  ==============  ==============

The planned size of about 33,000 cells stays the direction, and the release
2.0 count above is the size that this specification records. Sign-off reads
its locked cell count as the planned size and bounds the synthesized cells at
1.5 times it (99,000).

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

Release 2.0 is a derivative of release 1.3, made because release 1.3's
netlist is more than twice the planned size (see Size). Its RTL is frozen at
commit 29773bc. Up to that commit the microarchitecture, the
placement of registers in the pipeline and the synthesis settings could
change, provided that every result stayed bit for bit that of release 1.3 and
that the ports, P, the window rate and every target were kept. The latency
could also have changed once, to another fixed value of at most 37 cycles,
and the memory read cycles and the BIST discard rule with it. Release 2.0
keeps all three, so L is still 34 cycles and no window's outcome around a
reset, a disable or a refused table write moves. The testbench of release
1.3 must pass unchanged on the RTL and both netlists. The gain read is still
requested from the ports in the beat's own cycle and is not predicted,
because a start can come in any cycle and begins a new window at word 0.

The outline of release 2.0 is computed from its synthesized area at 52% and
1.6:1 (see Area and utilization), and the pins are spaced again along their
edges in the same order. From the freeze on, a change to ``rtl/`` again needs
a reason and a run record as above.

Release 2.1 is a layout revision of release 2.0 with the RTL unchanged. It
keeps release 2.0's abstract (outline, pins with their shapes and order,
supply straps), so chip integration keeps the release 2.0 LEF, and it restores
register cloning and places the units along the data flow (see Placement).

Release 2.4 changes ``bist_if`` once, to lower the BIST select one
``clk_trig`` edge after the strobes in a ``clk_trig`` reset. The reason is the
bench run ``test=reset_trig``, whose BIST write at the second edge of a reset
fails on the earlier RTL (run record *Release 2.4 run*).

Release 2.5 changes ``cfg_regs`` once, to take the select's hold at a table
access's sample edge from a flop that follows the table enables into the pin
flops, in place of a decode of the execution state. The reason is the bench
run ``test=bist_table``, whose table writes cut by a ``clk_trig`` reset in
their issue or sample cycle while ``bist_en`` rises are spoiled on the
earlier RTL (run record *Release 2.5 run*).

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
entry holds S0, the beat b in which the peak closed, and the 26-bit moment
M = sum of e\ :sub:`i` x (4b + 3 - i), taken about the last strip of that
beat. E is S0 saturated to 16 bits. Kept peaks are indexed 0 to P - 1 by
descending E, and an index beyond the number of peaks is empty.

The centroid division is made only for the P kept peaks of each view, after
the window's last insertion. Each kept peak has its own divider. It takes M,
S0 and b from the list in a load cycle, and in the three cycles after it
finds three bits a cycle of the 9-bit quotient of 8 x M by S0. A nonzero
final remainder rounds the quotient up, and the centroid is

.. code-block:: text

   c = 8 x (4b + 3) + 4 - ceil(8 x M / S0)

This equals the definition under Peaks, because
8 x M = 8 x S0 x (4b + 3 - first) - 8 x S1w. The dividers load at the same
edge at which the next window's first insertion can overwrite the list, and
they hold S0 and the entry's validity until their next load, so one window is
divided while the next one is built. The centroid is formed from the quotient
and remainder registers in the one cycle in which the triplet array captures
the lists.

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

Each view has one multiplier, whose 33-bit product register takes slots 3, 2
and 1 in stream order, one a cycle. Each of these slots has a divider unit of
its own, with a divisor register and a state register that takes the product
in the next cycle. The unit finds three quotient bits in each of five cycles
and the last bit in the sixth, as the slot's share leaves. A slot with no
earlier member in its group divides by its own O, which gives E\ :sub:`x`.
Slot 0 is not divided, and its energy passes through a register of its own to
the same last stage. The earliest member then subtracts the shares of its
group's later members, which leave before it. The next window loads each unit
nine cycles after the last.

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

The unit registers f after the table read and forms E' x f in one 16 x 21-bit
product. Only bits 33:17 of the product are registered, together with a flag
for any higher bit. A is the kept bits plus one, halved, and it saturates at
65535 when the flag is set or the kept bits are all ones. This is exact,
because adding 2\ :sup:`17` before a shift by 18 gives the same result as
adding 1 after a shift by 17 and then halving.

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
Gain multiply, raw strips and gains together       ``gain_lane``         3
Peak boundaries                                    ``peak_finder``       4
Peak sums                                          ``peak_finder``       5
Top-P insertion                                    ``peak_finder``       6
Centroid division, load and three step cycles      ``centroid_divider``  7 to 10
Peak list capture and triplet tests                ``triplet_array``     11 to 12
Selector, four passes of two cycles                ``cluster_select``    13 to 20
Split products, slots 3, 2 and 1                   ``energy_split``      21 to 23
Slot stream, slots 3, 2, 1 and 0                   ``energy_split``      22 to 25
Divisions of slots 3, 2 and 1, six cycles each     ``split_divider``     22 to 29
Attenuation reads requested, slots 3 to 0          ``atten_view``        24 to 27
Split energies, slots 3 to 0                       ``energy_split``      28 to 31
Corrected energies, slots 3 to 0                   ``atten_view``        30 to 33
Output register, slots 3 to 0 on the ports         ``cluster_output``    31 to 34
=================================================  ====================  ==============

The gain read is requested combinationally from the ports in the cycle in
which its beat is on them. The address is the beat index from the registered
beat counter, or 0 when the raw start flag is set. The pin flops load at the
end of that cycle, the macro samples the read at the next edge, and the raw
strips meet their gains three cycles after the beat. Each gain lane registers
the whole part of its product once, and the 16-bit saturation is done on the
way into the peak finder in the next cycle.

The centroid dividers load at t8 + 7 and step at t8 + 8 to 10, so the
centroids are on the peak finders' outputs at t8 + 11, for that cycle only,
when the triplet array captures the lists. The selector adds the energies in
its passes and captures the winners of slots 0 to 3 at t8 + 15, 17, 19 and 21.
The split forms one product per view for each of slots 3, 2 and 1 in output
order from t8 + 21, and the divider unit of each of these slots takes six
cycles from the cycle after its product. The split energies follow the slot
stream by six cycles.

Each view requests one attenuation read per slot that holds a cluster, two
cycles after the slot enters the stream, at the offsets R = 24, 25, 26 and 27
from t8. The BIST discard rule in Windows, errors and control uses these
offsets for every slot, read or not. The three
cycles left below the limit are kept for stages that placed timing may add.

Every stage finishes with a window within nine cycles, so a window can start
every nine cycles. The selector uses eight.

Clock gating and skipped reads
==============================

Memory reads
------------

A view's gain read for a beat whose four raw strips are all zero is not
made: the memory's enable and read strobe stay low in that cycle, because the
beat's products are zero whatever the gains. The zero test is formed from the
strip ports in the request cycle, and a flag travels with the beat, so that
each lane of a skipped beat gives zero after its product register, whatever
the capture register holds. A skipped read keeps the data path's place ahead
of a table access and still loads the address.

An attenuation read for an empty slot is not made either. The weight,
product and corrected energy registers behind the memory then keep their last
value, which the output register never sends, since an empty slot carries
only the window sequence number. The BIST discard rule keeps its cycles
(R = 24 to 27) whether or not a read is made in them.

Clock gates
-----------

A data register group of at least eight flops that holds its value in at
least three of the nine cycles of a window has a clock gate of its own
(``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, test enable from
``scan_en``), and no hold multiplexer. The latch-based gate passes an edge
only when its enable was high in the cycle before, so each enable is the
group's load condition. It covers every source that loads the group and is
formed from flops with an asynchronous reset, or from ports, through a few
gate levels, so it is known after a reset.

Strobes, valids, macro enables, handshake and counter state stay on the
ungated clock with their asynchronous reset, and so do the groups that load
in every cycle of a window: the strip input stages, the gain read pin flops
and capture registers, the gain lanes and the peak finders' streaming
stages. The table gives the gates by unit. The offsets are the cycles, from
t8 (Pipeline and latency), in which a gate opens on a window.

==================================================  =====  ==========  ============================================  ==================
Gates (instances)                                   Gates  Flops each  Enable                                        Opens at t8 +
==================================================  =====  ==========  ============================================  ==================
Peak list entries (per view)                        3      156         first beat of the window, or any peak closed  -2, -1 to 6
Peak closing sums, first to third close (per view)  9      48, 38, 33  that close's valid                            -3 to 5
Centroid divider held operands (per divider)        9      26          divider load                                  7
Centroid divider state (per divider)                9      37          divider load or step                          7 to 10
Triplet array peak lists                            1      239         peak lists valid                              11
Triplet tests                                       1      27          lists captured                                12
Selector sums and winners                           2      66, 82      first and second half of each pass            13 to 20
Split winner store, slots 0 to 2                    3      82          winner valid for that slot                    15, 17, 19
Split slot stream and slot 0 mask                   2      31, 9       stream entry valid                            21 to 24
Split energy history                                1      144         quotient of a slot ready                      27 to 30
Split divider product and plain divisor (per view)  6      33, 16      product and divisor stage bits                21 to 24
Split divider divisors and states (per view)        18     19, 35      that stage's bit, one stage each              21 to 28
Attenuation read data (per view)                    3      32          any read of the cycle before: data path,      26 to 29
                                                                       table or BIST
Attenuation weight, product, corrected (per view)   9      21, 18, 16  read pipeline stage bits                      27 to 32
Output fields, slots 3 to 0, and cluster word       5      31, 64      slot written, word valid or being cleared     22 to 25, 30 to 34
BIST pin registers                                  1      137         ``bist_en`` or the registered select          BIST only
BIST read data                                      1      64          BIST read captured                            BIST only
Configuration registers and register port stage     7      10 to 49    register write, request taken, response       register port
==================================================  =====  ==========  ============================================  ==================

The BIST pin registers' gate opens on the port's ``bist_en`` as well as on
the registered select, so the pin registers load at the same edge as the
select and capture the port in the exit cycle. The attenuation read data
register opens on every read of the cycle before, so a table or BIST read
never returns a word that the data path left behind.

Register map
============

The register port has a 16-bit word address and 32-bit data. The map has
three regions. The fields of every register are given in *macroom-ecf interface*,
section Registers.

=============================  =====================================  ======================
Address                        Contents                               Access
=============================  =====================================  ======================
0x0000..0x000A                 ID, control, status, thresholds, S,    Registers
                               T and three counters
0x1000 + 0x100 x + 0x00..0x7F  Gain table of view x (0 to 2), two     Idle only
                               addresses per 64-bit word
0x2000..0x25FF                 Attenuation tables, 0x200 per view     Idle only
=============================  =====================================  ======================

All other addresses are unmapped. ``STATUS`` bits 31:28 hold the metal
revision, 0 in releases 2.3 and 2.4, which only a metal-only change of the layout
alters (*macroom-ecf interface*, section Registers).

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
rise at the edge where a macro samples a table access. The hold follows the
access on the macro pins, so it also holds when a ``clk_trig`` reset falls
while the access is on its way to the macro. That access cannot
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

While ``rst_trig_n`` is low, the control state of ``clk_trig`` is held at
its reset value. This is the pipeline's valid and stage bits, the window and
sequence state, the counters, the register port's handshake state, the
configuration registers and the output registers. The pipeline therefore
empties, the counters clear, ``CONTROL.enable`` is 0 and no window is
accepted. The BIST inputs are ignored from the third ``clk_trig`` edge of the
reset on. An access taken at the second edge reaches the macros at the third
and is carried out, because the BIST select falls only at the fourth edge.
The SRAM contents are kept.

Data registers behind a valid or a clock gate have no asynchronous reset and
keep their value through a reset. Among them are the strip energies and gain
products, the peak sums, list entries and divider states, the selector's
winners, the split's operands and divider states, and the attenuation
addresses, factors and products. Each is loaded every cycle or under a valid
or stage bit that is reset, and is read only under a later bit of the same
chain, so after a reset it is written before a port or a control decision
reads it. The selector's taken marks are the exception. They keep their reset,
because a reset in mid- window ends the passes before the last one can clear
them. The SRAM pin flops, the table enables that load them and the
configuration stage registers have no asynchronous reset for the reason given
in Memories.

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
the release the front end takes a request no earlier than the fourth
``clk_cfg`` edge after the one at which the domain leaves reset
(*macroom-ecf interface*, section Register port).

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
reset copy and four to lower the BIST select, and 15 cycles cover both.

The state, handshake and response flops of the ``clk_cfg`` side have
asynchronous reset, so assertion clears them at once. The forwarded address,
data and write flag have none, so that a ``clk_cfg`` reset never changes a
request that the ``clk_trig`` side may still be executing. The minimum length
of ``rst_cfg_n`` is set by what samples the domain's state at ``clk_cfg``
edges, such as the register port master, which must see ``cfg_ack`` low at
least once. A low level of two periods always contains one edge clear of the
setup and hold window, whatever its phase, which gives 80 ns.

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

Each macro sits behind a wrapper with ``A_DLY`` tied high. Pin flops in the
wrapper drive the enable, write, read and address pins, loaded by a data path
read or by a table access. The write data and bit mask pins have no pin flops.
They are driven straight from the configuration stage registers. A gain memory
gets the staged word on both halves of its data and a mask decoded from bit 0
of the staged address, and an attenuation memory gets the staged word with
every mask bit set. The stage registers load only when the register port takes
a request while idle, so they hold from the decode of a table access until at
least three cycles after the macro samples it. A ``clk_trig`` reset sends the
port to its ARM state, which lasts at least three cycles, so a write in flight
still sees the same data. The macros sample data and mask only on a write.

The pin flops, the table enables that load them, the flop that marks a table
access on the pins for the BIST select's hold and the stage registers have
no asynchronous reset, because a reset edge shortly after a clock edge would
move the address or data inside the macro's hold window during a write. A
synchronously asserted copy of ``rst_trig_n`` clears the enables at a clock
edge instead. The clock-to-output time at the slow corner is 5.3 ns for the
64 x 64 macro and 6.5 ns for the 512 x 32, so each read is captured by a flop
placed at the macro's pins with no logic in front of it. The hold time on the
address, data and mask pins is 0.85 to 1.2 ns at the slow corner, and you
should expect several hundred hold buffers in front of the macros.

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

After the flops are replaced by scan flops, the standard cells of release
2.0's synthesis take 849,102.4 um\ :sup:`2`. The core must hold them and the
macros at 52%, so the die width W solves
(W - 40) x (W / 1.6 - 40) = (849,102.4 + 390,627) / 0.52, rounded to whole
microns so that the block starts at no more than 52%. This gives a die of
2006 x 1253 um and a core of 1966 x 1213 um, which starts at 51.99%.

Release 2.1 holds this die and core as frozen with release 2.0's abstract,
because any resynthesis moves the area by thousands of um\ :sup:`2` and the
outline has only a few hundred to spare. The floorplan check reports the
netlist's starting utilization instead (51.99% for the unchanged RTL).

Releases 1.0 to 1.3 used a die of 2170 x 1356 um, computed the same way from
the 1,066,902 um\ :sup:`2` of the trial synthesis at P = 3. The trial outline
of the plan (2040 x 1275 um, a core of 2000 x 1235 um) would have started that
netlist at 59%.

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
The gain stack is 3 x (64.36 + 180) = 733.08 um high, so it ends
479.92 um above the south core edge. It stands 68.64 um east of the west
core edge and ends at x = 873.28 um. The attenuation row is 3 x 416.64 +
2 x 30 = 1309.92 um wide and 191.34 um high. It leaves 656.08 um of the
south edge to its west for the south pins, and 288.58 um between its top
and the bottom of the gain stack.

A channel of 180 um under a 784.48 um macro covers about 141,200 um\ :sup:`2`.
Each view's channel logic (four gain lanes, the gain memory's wrapper with
its capture flops, and a third of the strip input) takes about 61,000
um\ :sup:`2` in release 2.0's final layout, or 43% of the channel, by the
area breakdown. This leaves room for the hold buffers in
front of the SRAM pins and for the buffering of the nets at the mouth. The
macros block Metal1 to Metal4 and Metal5 runs horizontally, so nothing crosses
a macro from north to south. About 310 nets leave each channel at its east
mouth (BIST, table writes and read data, lane outputs). At the 0.42 um pitch
of the horizontal tracks, 180 um offers about 428 tracks on each of Metal3 and
Metal5. Metal5 carries no power straps outside the macros.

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
clones such registers after global placement, from placed timing. A register
is cloned when its name is a captured peak list bit of the triplet array or a
selector register, it reaches 8 sinks or more and its placed slack is under
2.0 ns, and its copies stay where they gain 10 ps or more. A copy takes its
source's D net, clock and enable, so the two differ only until the first load
after power-up, which the proof of the placed netlist takes into account.
Release 2.0 cloned no register, because its clone stage then left out every
register without a reset. The clone stage fails when it keeps no copy.

The smaller die of release 2.0 leaves free rows south of the gain stack and
west of the attenuation row, and the placer filled them with part of a peak
finder and configuration logic, whose nets then crossed the west strip. Global
placement therefore fences three kinds of region, derived from the macros'
places. The south-west rows (x 20.16 to 665.36 um, y 22.68 to 496.62 um) hold
the register port and the configuration registers and nothing else. Their
fence is sized for their cells at a density of 0.45 from the south edge, about
100 um deep next to the south pins, and a blockage keeps the rest of the
south-west rows empty during global placement. A band
45 um deep under the north pins, east of the stack's halo, holds the BIST
interface, and a strip 150 um deep north of each attenuation memory holds its
unit. The placer keeps every other cell out of a fenced region, so the peak
finders are not fenced, and the fences are lifted after global placement.
``make unit-regions`` counts each unit's cells outside its planned region,
which also gives the peak finders a region 600 um wide at their mouths and
the triplet array, selector, split and output register the core east of the
stack.

Pins
----

=====  =======================================================  ====  ============
Edge   Signals, in order                                        Pins  Length (um)
=====  =======================================================  ====  ============
West   U, V, W from north to south, at their channels. Each     162   180 per view
       view has valid, start, then energy bits 51 to 0.
East   ``cluster_valid``, ``cluster_last``, then word bits      66    1011.66
       63 to 0, north to south, above the attenuation row.
South  Register port, clocks, resets and scan, west of the      106   656.08
       attenuation row.
North  BIST, from 20 um east of the gain stack's halo to 20 um  210   1062.72
       inside the core's east end.
=====  =======================================================  ====  ============

The length is the part of the edge that the group may use. The densest edge
is the west, at 54 pins in 180 um (3.3 um pitch). From release 2.1 on, every
pin stands where release 2.0's final DEF puts it, with its layer and shape,
read from ``flow/pins_release_2_0.txt`` (written by ``scripts/pin_table.py``).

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

Every crossing passes a two-flop ``sync_cell`` or carries data qualified by
one. Qualified data is loaded at the edge that launches its level and is first
sampled after the synchronizer, at least two periods of the receiving clock
later. Each crossing is constrained with ``set_max_delay
-ignore_clock_latency`` of 8.0 ns, which must stay under those two periods,
and ``set_false_path -hold``. The port budgets leave the following time
inside the block at the slow corner.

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
at most eight sinks, of the buffers ``sg13g2_buf_4``, ``_8`` and ``_16``
alone, with a ``sg13g2_buf_16`` at the root. The SRAM clock pins are taken from an earlier point of
the tree so that they arrive 0 to 300 ps before the mean register arrival,
which helps both the 6.5 ns read path and the hold on the macro address. The
project's own script reports skew, insertion delay and this SRAM clock offset.
``clk_cfg`` has its own small tree in the south-west. The root buffer of
each tree stands at the core edge beside its clock pin, because the hand-off
models take the net between a port and its first cell as the port's load.
The 90 clock gates of Clock gating and skipped reads each stand at the
centre of their registers, and the tree builder treats each as a node with a
subtree of its own, balanced against the ungated leaves. The SRAM clock pins
stay on the ungated tree.

The reset and scan enable nets get balanced buffer trees of their own, with
eight loads a buffer at the lower levels and two from the third level up.
A group of more than two loads whose box measures over 1,000 um across and
up together is halved again, and each tree's feed buffer stands halfway
between the source and the root buffer, so that no tree net runs far enough
for its neighbours to pull it past the inputs' noise margin.

Test
====

Every flop is a scan flop on a chain, except the flops of the spare cells
(*macroom-ecf integration notes*, section Spare cells), which stay outside the
chains. The flow builds seven ``clk_trig`` chains and one ``clk_cfg`` chain.
Chains do not mix clocks and do not end on the first stage of a synchronizer.
``scan_mode`` makes every reset synchronizer output follow its reset pin, and
``scan_en`` drives the test enable of every clock gate.
