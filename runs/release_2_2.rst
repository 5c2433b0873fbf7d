Release 2.2 run
===============

Release 2.2 is a power recovery derivative of release 2.1 (e78ba5e). Every
result, the latency of 34 cycles, the window rate of one window every nine
cycles, the port list and every BIST and table outcome are release 2.1's, and
so is the abstract: the outline, the pins with their shapes and order, and the
supply straps. The power falls by clock gates on the data register groups and
by reads of the memories that are no longer made where their word cannot
change a result. This record covers the measurement of release 2.1 that
decided the gates, the RTL changes and their checks, the layout changes, what
was tried and not kept, and the release run.

The release run, a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of 9539ff7 with ``build/`` linked to an empty folder, no shared folder
beside the clone and an empty HOME, took 4,778 s (80 minutes) and gave
SIGNOFF PASS for the block with the new goal on ``power_mw`` among its goals
(30.45 mW against at most 43.6 mW). 29 checks passed, frozen among them
(ports, pins, pin order and outline against release 2.1's final DEF, 0
changes each), and lock, rebuilt, levels, faults and record had nothing to
judge in the clone. ``make release-2-1`` rebuilt e78ba5e in that run, and its
final DEF matched the committed checksum. The filled configuration's DRC
failed only TM2.c, which belongs to the chip and stays pending. Every own
check and design figure passed, and ``make signoff`` ended with exit 0.

Release 2.1's power
-------------------

Release 2.1 signs off at 51.37 mW on the testbench's workload case at the
typical corner (``typ_1p20V_25C``, mode ``func``), over 49,344 ns (6,168
``clk_trig`` cycles). ``make power-breakdown`` splits the sign-off command's
per-instance report of that run by unit, with the units of the area
breakdown on the final DEF, and by the sign-off command's own kinds, which it
reproduces instance for instance:

=============  =======  ========  =========  =======  ======  =====
Kind           Cells    Internal  Switching  Leakage  Total   Share
=============  =======  ========  =========  =======  ======  =====
Clock tree     919      4.875     6.193      0.000    11.068  21.5%
Sequential     5,580    27.992    1.192      0.004    29.188  56.8%
Combinational  163,706  1.692     4.667      0.008    6.367   12.4%
Macro          6        4.716     0.029      0.001    4.746   9.2%
Total                   39.276    12.080     0.013    51.369
=============  =======  ========  =========  =======  ======  =====

All figures are in mW, and the memories' rest on the kit's typical Liberty.
Two findings changed the plan's estimate. The memories draw 4.75 mW, not the
20.6 mW that the plan took from a read in every cycle, because the sign-off
workload carries a window in only 22% of its cycles (``make register-groups``
on a trace of the same run):

===============================================  ======  =====
State of the cycle (first match)                 Cycles  Share
===============================================  ======  =====
Reset                                            29      0.5%
Window in flight (t0 to t8 + 34 of any window)   1,384   22.4%
BIST select high (table load and check by BIST)  3,465   56.2%
Register access                                  840     13.6%
Idle                                             450     7.3%
===============================================  ======  =====

And a flop draws about 5.4 uW at its clock pin whether or not its data
changes, twice the plan's 2.7 uW, so nearly all of the sequential power is
paid in every cycle, and a gate saves a group's share in every cycle in which
its enable is low. The flops behind release 2.1's seven configuration gates
draw almost nothing (``u_cfg_regs.stage_wdata``, 32 flops, 0.001 mW).

The register group table (``make register-groups``, 370 groups,
``runs/register_groups_release_2_1.txt``, and the release's own in
``runs/register_groups_release_2_2.txt`` with each gate's enable activity)
lists every register group with its width, its
sources, the cycles of the window in which it changes on the workload and
the power of its flops. Grouped by the number of window cycles with a
change:

====================  ======  =====  ======
Cycles with a change  Groups  Flops  mW
====================  ======  =====  ======
0                     64      546    2.430
1 or 2                128     770    3.951
3 to 6                43      1,023  5.274
7 to 9                135     3,241  17.535
====================  ======  =====  ======

The largest groups by the power of their flops:

================================================  =======  =====  ========================  ======================
Group                                             Flops    mW     Changes in t0 to t8 (%)   Sources
================================================  =======  =====  ========================  ======================
``u_strip_input.beat_raw``                        156      0.831  99 to 100 in each         data path
``u_strip_input.read_raw``                        156      0.819  100 in each               data path
``u_strip_input.macro_raw``                       156      0.818  99 to 100 in each         data path
``u_triplet_array.peak_energy_q``                 144+9    0.779  t1 only (99)              data path
``u_energy_split.history_q``                      144      0.778  84 to 98 in each          data path
``u_bist_if.ram_bist_din``                        64       0.728  none (BIST only)          BIST port
``u_energy_split.store_energy_q``                 144      0.726  t0, t5, t7                data path
``u_bist_if.ram_bist_bm``                         64       0.627  none (BIST only)          BIST port
``u_energy_split.g_view[*].u_divider.state_q``    3 x 105  1.725  96 to 98 in each          data path
``u_cluster_output.centroid_q``                   108      0.533  t3 to t6                  data path
``g_view[*].u_peak_finder.u_insert.list_moment``  3 x 78   1.248  25 to 53, t6 99           data path
``g_view[*].u_gain_ram.rdata``                    3 x 64   1.077  99 to 100 in each         data path, table, BIST
``g_atten[*].u_atten_ram.rdata``                  3 x 32   0.503  t7, t8, t0, t1            data path, table, BIST
================================================  =======  =====  ========================  ======================

The reference is t8, the cycle in which beat 8 is on the strip ports, so a
stage working at t8 + n shows in column t((8 + n) mod 9). A load of an
unchanged value shows no change, so the RTL's load conditions were read
beside the table. The memories' enabled cycles in a window:

===================  ==============  ========  ===========  ==========
Memory               Enabled cycles  A window  Reads        BIST reads
                                               (workload)   and writes
===================  ==============  ========  ===========  ==========
Gain U, V, W         t0 to t8        9         1,350 each   64 + 64
Attenuation U, V, W  t6, t7, t8, t0  4         600 each     512 + 512
===================  ==============  ========  ===========  ==========

The groups that the plan's rule takes (a data group of eight flops or more
that changes in at most six of the nine cycles) hold 1,384 flops and
7.1 mW, and the skipped reads about 1 mW at most, against the 7.8 mW that 15%
needs. The rule was applied as written, with each group's enable from its own
load condition, which is low in every idle, BIST and register access cycle
too, and that is where most of the saving came from (Results).

Skipped reads
-------------

A view's gain read for a beat whose four raw strips are zero is no longer
made. The zero test of each view is formed from the strip ports in the
request cycle, so the strip energy ports now have a second load besides
their input register, which the strip placement script allows. A flag
travels with the beat to the lanes, which give zero after the product
register for a skipped beat, off the multiplier path. On the workload 979 of
the 4,050 view beats skip their read (gain reads 1,040, 1,022 and 1,009
against 1,350 each).

An attenuation read for an empty slot is no longer made: 509 of the 600 slots
read (3.31 reads a window against 4). The weight, product and corrected
energy registers then keep their last value, which the output register never
sends, since an empty slot carries only the window sequence number. The BIST
discard rule keeps its cycles.

Clock gates
-----------

83 new gates, each a hand-instantiated ``clock_gate`` wrapper with its test
enable from ``scan_en``, take 3,516 flops of the RTL, and the seven existing
gates keep their 150. The specification (Clock gating and skipped reads)
gives every gate with its enable. The enables come from flops with an
asynchronous reset through at most a few gates. Each gate's enable activity
on the workload (``make register-groups`` on the release RTL, the average
over the gates of a row):

===============================================  =====  ======  ==========  ============
Gates                                            Gates  Flops   Opens in a  Workload
                                                        each    window      cycles
===============================================  =====  ======  ==========  ============
Peak list entries                                3      156     4.19        10.23%
Peak closing sums, first close                   3      48      3.32        8.09%
Peak closing sums, second and third close        6      38/33   0.29, 0.00  0.71%, 0.01%
Centroid divider held operands                   9      26      0.99        2.43%
Centroid divider state                           9      37      3.97        9.73%
Triplet array lists and tests                    2      239/27  0.99        2.43%
Selector sums and winners                        2      66/82   3.94        9.73%
Split winner store, slots 0 to 2                 3      82      0.99        2.43%
Split slot stream, slot 0 mask                   2      31/9    3.92, 0.98  9.73%, 2.43%
Split energy history                             1      144     3.90        9.73%
Split divider product                            3      33      2.94        7.30%
Split divider divisors and plain divisor         12     19/16   0.98        2.43%
Split divider states                             9      35      4.90        12.16%
Attenuation read data                            3      32      3.31        16.55%
Attenuation weight, product, corrected           9      21-16   3.29        8.25%
Output fields, slots 3 to 0                      4      31      0.98        2.43%
Output cluster word                              1      64      4.87        12.16%
BIST pin registers                               1      137     0           56.19%
BIST read data                                   1      64      0           28.02%
Configuration registers and register port stage  7      10-49   0           0.02-0.34%
===============================================  =====  ======  ==========  ============

Groups that load in every window cycle stay on the ungated clock, as the plan
says: the strip input stages, the gain read pin flops and capture registers,
the gain lanes and the peak finders' streaming stages, and so do the
strobes, valids, memory enables and counters, and groups under eight flops.
The split's divider states load five times a window each (t8 + 22 to 26, 23
to 27 and 24 to 28), not three as the plan has it, and are gated stage by
stage. The attenuation read data gate opens on any read of the cycle before,
data path, table or BIST (review C3), and the BIST pin registers' gate on
``bist_en`` or the registered select (review C1).

Where a stuck-on enable would only reload a value that nothing reads before
its next load, no test can see it, and the bench, the lockstep and the proofs
pass with it. These gates are listed: the peak list entries (a stuck-on
enable reloads every live entry in place), the closing sums and centroid
divider state (read only in the cycle after the load), the triplet tests,
the selector sums, the split slot stream, history, divider product and
states, the attenuation read data, weight, product and corrected registers,
the output cluster word (zero loaded over zero) and the BIST pin registers.
The list entries' clear term is not seen by the bench either, since entries
beyond the list's valid count never reach a result.

Comparison with release 2.1
---------------------------

``make lockstep`` runs this RTL beside release 2.1's renamed RTL on random
traffic with table writes and reads and BIST sessions among the windows, and
compares every port before every edge of either clock and each memory's
accesses at every ``clk_trig`` edge: it fails where this RTL makes an access
that release 2.1 did not, or skips a write or a BIST access, and counts the
skipped functional reads. From CI's run of the release RTL (four seeds of
3,000,000 cycles), seed 1::

    lockstep: 7199969 comparisons, 0 port mismatches, 0 table words differ
    lockstep: 939 BIST sessions, 288 begun over windows, 69450 BIST accesses, 139955 BIST writes and 140452 BIST reads at the macros of release 2.1
    lockstep: 2999943 macro enable comparisons, 0 enable mismatches
    lockstep: functional reads by release 2.1: gain 697087/697064/697008, attenuation 281445/281522/281481 (U/V/W)
    lockstep: skipped reads: gain 340673/340040/340059, attenuation 187053/187053/187053 (U/V/W), BIST 0
    lockstep: seed 1: LOCKSTEP PASS

The random traffic has many more zero beats and empty slots than the
workload, so its skip shares (49% and 66%) are not the workload's. With the
review's case planted, the attenuation pin flops behind a gate that opens
only on the data path's loads, the lockstep fails while every port still
matches (``make check-lockstep-fault``, in CI)::

    lockstep: 2133 macro enable comparisons, 201 enable mismatches
    lockstep: first mismatch at 16795.9 ns, before the clk_trig rise, attenuation U macro: read by this RTL (A_MEN 1, A_REN 1), not by release 2.1, cycle 1 after its last read

The four-state reset check probes every clock gate output in the RTL, every
flop clock in the netlist and every memory enable and strobe, and fails on
two planted faults (``make check-reset-4state-faults``, in CI): a gate enable
from an unreset flop (25 unknown samples) and BIST strobes without a reset
(184).

Layout
------

Sign-off's frozen check compares the ports, pins, pin order and outline with
release 2.1's own final DEF, which ``make release-2-1`` rebuilds from e78ba5e
and checks against ``releases/release_2_1.sha256``. The pins are placed from
``flow/pins_release_2_1.txt``, written from that DEF (the same rows as
release 2.0's), and the floorplan check holds the die and core.

Each view's gain lanes are fenced into their channel during global
placement, which keeps view V's lane 3 out of the U channel, and so is the
strip input, whose two raw stages the placer otherwise put east of the stack
once the lanes were fenced (510 of its cells outside its region). The gain
memory wrappers are left out of their channel's fence: fenced, their capture
registers drew the read-back nets to the BIST band past the U memory's east
end. Before the scan enable tree is built, each clock gate moves to the
centre of its registers, and the tree builder then treats each gate as a node
with its own subtree, balanced against the ungated leaves
(``reports/8_clock_gates.rpt``). ``make check-clocks`` reports each gate's
registers against the registers of the same clock that feed them and that
they feed, at both corners, and fails over 0.5 ns.

The release layout's figures, from the release run and from ``make
band-crossings`` and ``make area-breakdown`` run in its clone after it:

==============================================  ======================  ======================
Figure                                          Release 2.1 (e78ba5e)   Release 2.2 (9539ff7)
==============================================  ======================  ======================
Nets across the U, V, W memory rows             9, 140, 142             3, 37, 54
Metal2 / Metal4 use at W, of 194 tracks         181 / 155               154 / 96
Cells outside their unit's region               10,114 of 65,560        6,033 of 62,745
V lane 3 outside the V channel                  904 of 906              4 of 870
Peak finders outside their mouths, U, V, W      1,753, 3,194, 2,368     1,617, 1,540, 821
Gain memory wrappers outside, U, V, W           64, 65, 58              216, 175, 179
Clock gates, registers behind them              7, 150                  90, 3,748
Largest skew, gate to neighbour, slow / fast    0.277 ns / not run      0.167 / 0.053 ns
SRAM clock offset, slow / fast                  159-247 / 52-100 ps     95-262 / 56-99 ps
Registers cloned, copies kept                   18, 18                  45, 82
==============================================  ======================  ======================

Release 2.1's crossings are counted on its final route guides, which ``make
band-crossings`` reads from the rebuilt release (its own run counted 9, 136
and 141 on its global routing), and its gate skew was measured on its final
database while the report was written. The unit region report is worse than
release 2.1's at 18 units: the three gain memory wrappers, whose capture
registers now stand at the stack's east end (trials t22c to t22e below), and
15 units by 1 to 44 cells, most of them repair buffers of the gain lanes
(2 to 13 a lane) and the configuration registers (363 against 319). The
target, no worse at any unit, is missed there and listed on the pending list.

The clone stage found 45 candidates, all selector energy registers but two
peak energy registers, since the selector's winners now drive their fanout
from a gated clock, and kept every one: 82 copies, worst Q slack 0.798 ns
before cloning and 1.208 ns after, largest fanout 12 before and 8 after, gains
of 0.038 to 0.671 ns, none undone. Every copy takes its source's gated clock
(the winner and the triplet list gates), as a trace of the clock nets of the
final DEF to their roots shows.

Tried and not kept
------------------

=====  ================================================================  ==============================================
Trial  Change                                                            Result
=====  ================================================================  ==============================================
a1     The gated RTL on the lanes' fence alone (gain memory wrappers     30.89 mW; +0.654 / +0.129 ns; nets across the
       fenced with their lanes)                                          U, V, W rows 14, 72, 87; strip input 510
                                                                         cells outside its region; ``make
                                                                         check-routes`` failed at ``strip_w_energy[31]``
                                                                         (2.13 times its distance, the branch to its
                                                                         zero test gate); ``make compare-extraction``
                                                                         could not extract the narrowed trunk (metal
                                                                         of ``clknet_0_clk_trig`` reaching no pin);
                                                                         block sign-off passed every check but record,
                                                                         which holds release 2.1's figures
t22c   a1 with the wrappers out of the fence                             clock tree stage stopped: no tap brings the U
                                                                         gain memory's clock into its window
t22d   t22c with the strip input fenced                                  3, 37, 54 nets; +0.503 / +0.115 ns: kept
t22e   t22d with the wrappers fenced again                               clock tree stage stopped: no tap for the U
                                                                         gain memory
s2     Second attempt: gates on the view path's streaming groups too     not taken: the first attempt met the goal
       (strip input stages, gain lanes and capture, peak finder          with the plan's rule, which keeps these groups
       boundary and carry stages; 24 gates, 1,257 flops)                 ungated
=====  ================================================================  ==============================================

The timing pairs are setup at the slow and hold at the fast corner on the
flow's extraction after the final stage. The second attempt passed the
locked testbench in two and four states and the lockstep against release
2.1 on its own branch, and its estimate was about 5 mW more; it was neither
laid out nor signed off.

Results
-------

The release run's figures against release 2.1's run, at the slow corner for
setup and the fast corner for hold unless stated:

==========================================  ======================  ======================
Figure                                      Release 2.1 (e78ba5e)   Release 2.2 (9539ff7)
==========================================  ======================  ======================
Power, typical corner, workload             51.37 mW                30.45 mW (-40.7%)
  clock tree / sequential                   11.07 / 29.19 mW        6.82 / 13.68 mW
  combinational / memories                  6.37 / 4.75 mW          5.54 / 4.41 mW
  internal / switching / leakage            39.28 / 12.08 / 0.01    21.72 / 8.71 / 0.01
Standard cells placed (area script)         68,363, 964,948.2 um2   65,729, 961,045.0 um2
Synthesized cells (sign-off size)           59,418                  56,421
Utilization after placement and repair      56.8%                   56.6%
Setup WNS, functional, slow / typical       +0.665 / +2.223 ns      +0.575 / +2.162 ns
Setup WNS, functional, fast                 +2.819 ns               +2.761 ns
Hold WNS, fast / slow                       +0.127 / +0.412 ns      +0.108 / +0.357 ns
Setup WNS, scan shift                       +2.537 ns               +2.479 ns
TNS, every mode and corner                  0                       0
Setup with the fill extracted               +0.315 ns               +0.330 ns
Static IR drop, 150 um chip grid            0.064% (0.77 mV)        0.075% (0.90 mV)
Crosstalk bound, worst net                  0.315 V (reset root)    0.374 V (scan enable,
                                                                    margin 0.554 V)
Wire length                                 4,417,517 um            4,469,069 um
==========================================  ======================  ======================

From the sign-off report::

    PASS  slack        setup/func/slow_1p08V_125C 0.57478 ns (at least 0),
          g_view[1].u_gain_ram.rdata[19]$_DFF_P_/Q to g_view[1].g_lane[1].u_gain_lane.whole[16]$_DFF_P_/D
    PASS  slack        hold/func/fast_1p32V_m40C 0.10774 ns (at least 0),
          bist_ren to u_bist_if.ram_bist_ren$_SDFF_PP0_/D
    PASS  frozen       ports, pins, pin_order, outline: 0 changes each
    PASS  ir           drop/VDD 0.075167 % (at most 3), 0.902 mV at input278 (21.09, 850.332)
    PASS  power        total 30.45 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  goals        power_mw 30.446 (at most 43.6); die_area_um2 2.5135e+06 (at most 2.5135e+06)
    SIGNOFF PASS macroom_ecf: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    OPEN  drc          (filled configuration) 3 of 4 items passed: rule/TM2.c (pending)

The power by module (``make power-breakdown`` on both runs, mW):

=================================  ==========  ==========  ==========  ==========  =====  =====
Module (three of each where [*])   Sequential              Clock tree              Total
                                   2.1         2.2         2.1         2.2         2.1    2.2
=================================  ==========  ==========  ==========  ==========  =====  =====
``g_view[*].u_peak_finder``        10.17       3.67        3.74        2.14        14.88  6.50
``u_energy_split``                 5.77        0.94        1.90        0.53        8.70   2.27
``g_view[*].u_gain_ram``           1.22        1.21        0.85        0.58        6.33   5.85
``u_strip_input``                  2.73        2.78        0.90        1.12        3.68   3.95
``g_atten[*].u_atten_ram``         0.69        0.37        0.48        0.38        3.49   3.03
``u_bist_if``                      1.89        1.45        0.38        0.27        3.02   2.23
``g_atten[*].u_atten_view``        1.61        0.91        0.54        0.43        2.62   1.65
``g_view[*].g_lane[*]``            1.07        1.12        0.50        0.59        2.23   2.39
``u_triplet_array``                1.41        0.09        0.46        0.02        1.95   0.17
``u_cluster_output``               1.11        0.26        0.41        0.18        1.57   0.48
``u_cluster_select``               1.03        0.41        0.38        0.22        1.50   0.69
``u_cfg_regs``                     0.34        0.34        0.46        0.30        1.16   1.02
=================================  ==========  ==========  ==========  ==========  =====  =====

The memories' share falls from 4.75 to 4.41 mW: the gain memories from 2.93
to 2.63 mW, the attenuation memories from 1.82 to 1.78 mW. The ungated
groups (strip input, gain lanes, the gain memory wrappers' capture and pin
registers) keep their power, and the BIST pin registers save only outside
the BIST sessions, which take 56% of the workload's cycles.

The own checks of the run: ``make check-clocks`` passed at both corners
(90 gates over 3,748 registers, largest skew to a neighbour 0.167 ns slow and
0.053 ns fast; SRAM clocks 95 to 262 ps early slow, 56 to 99 ps fast), ``make
check-routes`` found 162 of 162 strip inputs within 1.69 times their distance
and 0 of 1,190 clock nets across a memory, ``make scan-shift`` shifted and
captured all eight chains (801, 797, 798, 798, 798, 797, 798 and 96 flops,
the 82 copies among them) with the gates' test enables from ``scan_en``,
``make reset-4state`` found no unknown value at the 90 gate outputs of the RTL,
the 5,601 flop clocks of the netlist, the 54 memory pins or the control
outputs, ``make check-views`` passed at every port (largest model difference
5.8 ps slow, 2.8 ps fast; 44 slow and 3 fast port checks over 20 ps from
sign-off listed as extraction differences, largest remainder 4.2 ps), ``make
control-noise`` found no net over its margin on either extraction, and
``make fill-timing`` gave +0.330 ns setup slow and +0.108 ns hold fast with
the fill grounded (+0.503 and +0.115 without). ``make views-change``: the
LEF's size, pins and obstructions are release 2.1's and the antenna figures
of 181 pins differ; the Liberty arcs of 542 pins change, the largest the
strip energy inputs' setup constraints, up to 2.18 ns larger at the slow
corner and 0.72 ns at the fast one, since each input also feeds its view's
zero test, whose result the gain memory's pin flops take in the same cycle.
The strip inputs keep their 3.2 ns budget (worst setup slack +0.954 ns slow,
release 2.1: +1.188 ns).

``make compare-extraction`` repeats the ``tool:`` row's picture:
``clknet_0_clk_trig`` 182.75 fF and 1,139 ohm in the sign-off command's
extraction against 203.31 fF and 828 ohm in the flow's, 177.18 against
173.20 fF once narrowed to the default width, and the default-width nets
1.2% lighter; the block on the flow's extraction meets timing (+0.503 ns
setup slow, +0.115 ns hold fast).

Three mutants survive, and the mutant check passes (93.3% of all, 95% of
control). Two are release 2.1's. The new one, ``g_view[2].u_peak_finder.
u_insert.u_gate_list.enable`` stuck at 1, reloads the peak list entries in
cycles in which nothing reads them, a listed gate; the testbench is locked at
release 2.1's files, so no test was added. Coverage is 100% of lines and
branches. The equivalence check passed with 595 of 18,515 compare points on
20,000 random cycles, as release 2.1's did (606 of 18,206).

Not checked
-----------

The register group table's load cycles are value changes in the RTL, so a
load of an unchanged value is not seen and the estimates built on it are
upper bounds. The memories' power is the kit's typical Liberty with the
enable pins' duty, as the sign-off command computes it. The sign-off
workload is the testbench's workload case, in which windows take 22% of the
cycles, so the saving of the gates is far larger there than with windows
back to back, where the gated groups hold in only their idle cycles of each
window. Stuck-on enables of the gates listed above are not caught by any
test, and only the power figure would show one.
