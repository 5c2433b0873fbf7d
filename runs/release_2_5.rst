Release 2.5 run
===============

Release 2.5 is a layout change of release 2.4 (4195b63) for two faults found
after it: a table write was spoiled where a ``clk_trig`` reset met a rising
``bist_en`` at the write's sample edge, and the release 2.4 layout failed the
project's own route check. The RTL changes in ``cfg_regs`` alone, and the
flow straightens the strip inputs' hold buffer chains. The results, the
latency of 34 cycles, the window rate and the abstract (outline, pins with
their shapes and order, supply straps) are release 2.4's. The layout is a new
run of the whole flow, not an ECO, so no ECO script or patch belongs to this
release. The earlier ECO patch in ``eco/`` is release 1.2's and applies at
that release's commit (de395dd).

The release run, a whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of 3b5031c with ``build/`` linked to an empty folder, no shared folder
beside the clone and an empty HOME, took 7,690 s (128 minutes, with a CI run
of the same tree beside it for its first 20 minutes) and ended with exit 0.
The sign-off command gave SIGNOFF PASS for the block: 29 checks passed,
frozen among them (ports, pins, pin order and outline against release 2.2's
final DEF, which releases 2.3 and 2.4 kept, 0 changes each), and lock,
rebuilt, levels, faults and record had nothing to judge in the clone. ``make
release-2-2`` rebuilt 9539ff7 in that run, and its final DEF matched the
committed checksum. The filled configuration's DRC failed only TM2.c, which
belongs to the chip and stays pending. Every own check of ``make signoff``
passed, ``make check-routes`` among them, and the design figures ran
through. ``make band-crossings``, which is not part of ``make signoff``, ran
in the release clone after it. The commits after 3b5031c change only the run
record, documents, pictures and the pending list.

Table write cut by a reset next to a rising ``bist_en``
--------------------------------------------------------

``bist_if`` holds the BIST select low for one cycle where it would rise at
the edge at which a macro samples a table access. The hold came from
``table_sample``, which ``cfg_regs`` decoded from the execution state
(``state == SAMPLE``). That state has an asynchronous reset, so
``table_sample`` dropped as soon as ``rst_trig_n`` fell. The table enables
and the SRAM pin flops have no asynchronous reset and clear only under the
synchronously asserted copy (``rst_sync``) from the third edge of the reset.
A write in its issue or sample cycle when the reset fell therefore still stood
on the macro pins at its sample edge, while the select rose at that very
edge. The SRAM models that sign-off names spoil such an access, and the word
read back after the reset was the inverse of the data written.

``table_sample`` is now a flop without asynchronous reset, loaded every cycle
from the table enables and cleared by ``rst_sync``, as the pin flops are. It
is high exactly in the cycle in which a table access stands on the macro
pins, which without a reset is the SAMPLE cycle as before. The other guards
on the select were read for the same fault. The BIST strobes and the
select's fall in a reset already follow ``rst_sync``. A data path read never
meets a table access, and one next to a change of the select only reads, its
window discarded or cleared by the reset.

The ``bist_table`` run of the testbench makes, at each of its three
``clk_cfg`` phases, seven table writes with ``rst_trig_n`` falling 3 ns after
the edge that ends the decode, issue or sample cycle (E3, E4 or E5, placed
from the sample edge that the run's rising sweep finds at the ports), and
``bist_en`` high at the ports from the cycle that ends at E6, the sample edge,
with the strobes low. After the release the request that the front end sends
again is refused with ``cfg_error``, ``bist_en`` falls, and four cycles later
the word is read through the register port. It must hold its old value or the
value written. The words are 0x112E (gain V, word 23, bits 31:0; the issue
named it gain U, bits 63:32, which is 0x102F and is written too), 0x1278
(gain W, word 60, bits 31:0) and attenuation V word 437 (0x23B5). Before the
change (seeds 1, 2, 3 and 7 alike, 18 errors each):

.. code-block:: text

   bist_table: ERROR table write of 6bda9101 to 112e cut by rst_trig_n in the sample cycle: expected 77cb2a88 (old) or 6bda9101 (written), seen 94256efe
   bist_table: ERROR table write of 6bda9101 to 112e cut by rst_trig_n in the issue cycle: expected 77cb2a88 (old) or 6bda9101 (written), seen 94256efe
   bist_table: ERROR table write of 1e919165 to 1278 cut by rst_trig_n in the issue cycle: expected 39f4630e (old) or 1e919165 (written), seen e16e6e9a
   bist_table: ERROR table write of c6aad040 to 23b5 cut by rst_trig_n in the sample cycle: expected bf4fb665 (old) or c6aad040 (written), seen 39552fbf
   bist_table: table write of 6bda9101 to 112e cut by rst_trig_n in the decode cycle (fall 3.000 ns after E3, 142 ns long): old word kept
   BENCH FAIL

After it, in two-state and four-state simulation:

.. code-block:: text

   bist_table: table write of 6bda9101 to 112e cut by rst_trig_n in the sample cycle (fall 3.000 ns after E5, 150 ns long): written
   bist_table: table write of 6bda9101 to 112e cut by rst_trig_n in the issue cycle (fall 3.000 ns after E4, 133 ns long): written
   bist_table: table write of 6bda9101 to 112e cut by rst_trig_n in the decode cycle (fall 3.000 ns after E3, 142 ns long): old word kept
   BENCH PASS

A copy of the RTL with P = 5 fails and passes the run in the same way. P = 4
was not run. All eleven bench runs pass on the changed RTL (14.9 s).
``make lockstep`` against release 2.2 passes unchanged on four seeds of
3,000,000 cycles (0 port and 0 enable mismatches, 30 to 43 later select falls
in a reset a seed). Its random traffic never makes a reset meet a rising
``bist_en`` at a table write, so it neither shows nor excludes the intended
difference. ``make select-mutants`` now plants its mutants on the new flop:
a load of 0 or 1, of the gain or the attenuation enables alone, and a
decode of one execution state in its place (release 2.4's ``state == SAMPLE``
among them). All 15 mutants are caught (``make select-mutants``, 19 minutes).
Release 2.4's form fails ``bist_table`` alone, on the new case, and so does
the attenuation enables alone:

.. code-block:: text

   select_mutants: sample_atten    failing runs: bist_table (71 s)
   select_mutants: sample_state    failing runs: bist_table (70 s)
   select_mutants: pass, 15 of 15 caught

Strip input routes
------------------

In the release 2.4 layout ``strip_v_energy[24]`` and ``[26]`` were routed at
2.07 and 2.21 times their distance. Each runs from its pin through the input
buffer and three hold buffers to its register, one hold buffer from each
timing stage's repair (clock tree, global route, ECO), and legalization put
each new buffer wherever the strip's rows had room. For ``[24]`` the first
and second stood 7 um east of the register, in two rows, and the third 6 um
west of it, so the chain ran east, back west and east again. Release 2.3 had
the same buffers and was luckier.

After the hold repair of each of the three stages the flow now straightens
every strip energy chain whose path through its cells is longer than 1.25
times the input buffer's distance to the register plus 10 um: it puts the
repeaters in order on that line, each in the nearest free site, and keeps
the new places only where the chain gets shorter. In the ECO stage the moved
cells' nets are routed again with the rest of the ECO.
On the release layout the clock tree stage straightened 3 chains (114.5 um
of path through their cells to 95.0 um), the global route stage none, and
the ECO stage 3 more (113.9 to 103.3 um). ``make check-routes``:

.. code-block:: text

   check-routes: strip inputs: 162 ports, 162 measured, 0 failing
   check-routes: worst ratio 1.61 at strip_v_energy[20] (85.0 um routed, 52.6 um distance)
   check-routes: clock nets: 1158 examined, 0 spanning a macro (0 net and macro pairs)

On the first placement of this RTL, before the blockage of the next section
(trial b1, the same netlist), the straightening left every route within 1.63
times, and 54 nets crossed view W's rows.

Nets across the gain memories' rows
-----------------------------------

Most of the nets that cross view W's rows in the west strip are register
read-back nets from the U and V channels to the register port's read
multiplexer south-west of the stack (22 and 14 of release 2.4's 59). Their
drivers stand 500 to 800 um east of the strip, nearer the stack's east end,
but the router takes them round the west end, since the stack's east mouths
carry the channels' own traffic and are the more congested side. The count
follows the placement and differs from run to run: release 2.2 had 55 at W,
release 2.3 53, release 2.4 59.

Trial m1 drove each such net's loads south of the stack from a buffer at its
channel's east mouth, placed after global placement and held from repair (26
nets on this netlist). The first global route grew from 954 to 1,624 tracks
over the adjusted capacity (921 against 1,184 after the stage's repairs),
and the crossings did not fall: U 7, V 44, W 55, against 3, 39 and
54 without it, since the repair stages buffer the read-back paths again and
the new nets round the west end as before. It was stopped after global
routing and not kept.

The release layout, without any step aimed at these nets, has 5, 40 and 53
nets across the U, V and W memories' rows (``make band-crossings`` on the
release run's global routing), within the 55 that the strip was sized for.
U and V stay worse than release 2.2's 3 and 38, as in release 2.3 (5, 39),
and that small miss stays on the pending list. The W count depends on where
the router sends the read-back nets, and no step of the flow holds it, so a
later layout can exceed 55 again. The margin is two nets.

.. code-block:: text

   band g_view\[2\].u_gain_ram.u_macro, y 676.62 to 740.98 um, middle 708.80 um
     Metal2  13 gcells west of the stack: capacity 194, usage 153
     Metal4  13 gcells west of the stack: capacity 194, usage 94
     nets crossing west of x 873.28 um: 53

Release run figures
-------------------

===========================================  =================  =================
Figure                                       Release 2.4        Release 2.5
===========================================  =================  =================
Setup, slow (functional)                     +0.540 ns          +0.593 ns
Shift, slow (worst path)                     +0.613 ns          +0.821 ns
Hold, fast                                   +0.111 ns          +0.121 ns
Power, windows back to back                  56.89 mW           56.36 mW
Power, whole workload                        30.51 mW           30.34 mW
Static IR drop, worst rail                   0.099%             0.107%
Synthesized cells                            56,781             56,434
Registers, copies                            5,602, 79          5,603, 89
Scan chains                                  800, 798, 797,     802, 799, 799,
                                             798, 797, 798,     799, 799, 799,
                                             797, 96            799, 96
SRAM clocks early, slow and fast             158-233, 72-87 ps  140-195, 54-96 ps
Crosstalk, worst                             0.352 V            0.358 V
Strip input routes within twice              160 of 162         162 of 162
Nets across the gain rows, U, V, W           3, 46, 59          5, 40, 53
Cells outside their region                   6,058 of 63,473    6,291 of 63,116
Largest distance to a spare cluster          165 um             160 um
===========================================  =================  =================

The sign-off slacks at the three corners, functional mode: setup +0.593,
+2.165 and +2.796 ns (slow, typical, fast), hold +0.383, +0.213 and +0.121
ns. Scan shift, with 4.0 ns outside both resets: recovery from
``rst_trig_n`` +0.821, +1.845 and +2.432 ns, setup from ``rst_trig_n`` into
the synchronizers +1.878, +2.545 and +2.947 ns. With the metal fill grounded
the slow setup is +0.266 ns (+0.481 ns without the fill, flow's extraction)
and the fast hold +0.124 ns. The largest change of the Liberty models
against release 2.2's is the clock-to-output arc of ``cluster_word[45]``,
1.37 ns later at the slow corner, and the cluster outputs keep their budget
with +1.677 ns at sign-off. The LEF keeps its size, pins and obstructions,
and the antenna figures of 182 pins change.

The unit region report is worse than release 2.2's at 20 units (6,291 of
63,116 counted cells outside their region against 6,033 of 62,745), most of
them by repair buffers and the gain memory wrappers' capture registers, as
in releases 2.3 and 2.4. It stays on the pending list.

The extraction ``tool:`` row was tried again with the same sign-off command:
unchanged in kind (``clknet_0_clk_trig`` 165.65 fF and 979 ohm against
184.91 fF and 687 ohm in the flow's extraction, 159.21 against 156.00 fF
once narrowed to the default width, default-width nets 1.8% lighter), and
the block on the flow's extraction meets timing (+0.481 ns setup slow,
+0.123 ns hold fast).

Not run for this release: the bench on the netlists outside sign-off's own
gatesim, P = 4, and a lockstep case in which a reset meets a rising
``bist_en`` at a table write (its random traffic never makes one).

Spare cells beside the lowest memory
------------------------------------

The first release run of this RTL (at 6fe7c12) was stopped before sign-off,
because CI failed on it: the spare cell check on the detail-placed layout
found a scan enable repair buffer, ``rebuffer2520``, legalized into the west
strip beside the W memory's rows, 180 um from the nearest cluster against
170 um. The final layout of that run passed at 170.0 um, with a clock leaf
buffer in the same corner. The spare grid puts a cluster row along each
channel's centre line, and the W memory stands between that corner and both
the V and the W channel's rows, so no cluster reaches the strip's rows
beside it within the pitch. Release 2.4 had no cell there (largest distance
165 um).

A placement blockage now covers the strip beside the lowest memory's rows
from global placement through the ECO stage's repairs, and is lifted before
the filler and decap cells. No cell that the floorplan fixes stands there.
On the same netlist the detail-placed layout then passes the spare cell
check, largest distance 160 um (a joining gate of the valid and start
inputs at the V memory).
