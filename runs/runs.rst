Runs
====

One line for each run that decided something. Slack is at the slow corner,
hold at the fast corner. Each run has its record beside this table.

======================  =======  ==============  ========  ==========  =========  ========  ===  ==========
Run                     Commit   Stage reached   WNS (ns)  TNS (ns)    Hold (ns)  Overflow  DRC  Area (um2)
======================  =======  ==============  ========  ==========  =========  ========  ===  ==========
Trial synthesis, P = 4  d25bc69  synthesis       met est.  n/a         n/a        n/a       n/a  1,481,827
Trial synthesis, P = 3  f904732  synthesis       met est.  n/a         n/a        n/a       n/a  1,359,920
Trial placement         43d747a  detailed place  +0.303    0.0         not run    not run   n/a  1,525,104
First routed layout     759e673  final, views    +0.363    0.0         +0.117     0         0    1,564,078
First whole sign-off    c407d31  sign-off FAIL   -10.161   see record  +0.077     0         0    1,564,078
Sign-off of c29989a     c29989a  sign-off PASS   +0.311    0.0         +0.050     0         0    1,579,086
Layout r2               e0fcff2  ECO             +0.558    0.0         +0.072     0         0    1,593,576
Layout r3               e0fcff2  ECO             +0.483    0.0         +0.130     0         0    1,585,576
Layout r4               e0fcff2  ECO             +0.296    0.0         +0.130     0         0    1,610,125
Layout r5               e0fcff2  sign-off, part  +0.210    0.0         -0.100     0         0    1,588,176
Layout r6               e0fcff2  ECO             +0.260    0.0         +0.086     0         0    1,588,209
Layout r8               e0fcff2  global route    +0.317    0.0         -0.169     n/a       n/a  n/a
Layout r9               5f687b0  sign-off, part  +0.133    0.0         +0.120     0         0    1,584,724
Layout v10              5f687b0  ECO             +0.440    0.0         +0.132     0         0    1,585,752
Layout v11              5f687b0  ECO             +0.453    0.0         +0.085     0         0    1,582,292
Filled GDS, DRC only    b8c0786  sign-off, part  n/a       n/a         n/a        n/a       1    n/a
Release run             6415812  sign-off OPEN   +0.220    0.0         +0.103     0         1    1,582,292
Layout c1               d17b540  ECO             +0.557    0.0         +0.124     0         0    1,583,913
Layout n1               536b937  ECO             +0.324    0.0         +0.127     0         0    1,588,846
Layout n2               536b937  ECO             +0.294    0.0         +0.127     0         0    1,597,907
Layout n3               536b937  ECO             +0.663    0.0         +0.127     0         0    1,606,750
Layout n4               536b937  ECO             +0.024    0.0         +0.136     0         0    1,591,847
Layout n5               536b937  ECO             +0.484    0.0         +0.130     0         0    1,600,612
Layout n8               36e5fd5  ECO, max RC     +0.354    0.0         +0.082     0         0    1,599,810
Release 1.1 run         d4472b1  sign-off PASS   +0.433    0.0         +0.083     0         0    1,599,810
West channel trial      f3c4eef  sign-off FAIL   +0.342    0.0         +0.060     0         0    see record
ECO e1                  4efab65  ECO patch       +0.323    0.0         +0.082     0         0    1,599,830
ECO e2                  8502f70  sign-off, part  +0.428    0.0         +0.093     0         0    1,599,859
Release 1.2, first run  9fbf3d0  sign-off, part  as below  as below    as below   0         n/a  as below
Release 1.2 run         de395dd  sign-off PASS   +0.412    0.0         +0.093     0         0    1,599,868
Strip trial t1          8b8e429  final           +0.464    0.0         +0.126     0         0    n/a
Strip trial t6          e37865f  final           +0.423    0.0         +0.083     0         0    1,598,720
Release 1.3, first run  e8d7b54  sign-off PASS   +0.528    0.0         +0.095     0         0    see record
Strip trial t8          2f9bfd4  final           +0.583    0.0         +0.125     0         0    see record
Release 1.3 run         bb5f352  sign-off PASS   +0.651    0.0         +0.127     0         0    1,607,707
Area recovery layout    43e79a5  final           +0.266    0.0         +0.127     0         0    see record
Repair aimed at 0.35    c95b3c6  final           +0.505    0.0         +0.108     0         0    see record
Clones with a reset     7a0381c  final           +0.513    0.0         +0.109     0         0    see record
Release 2.0, first run  0128b43  sign-off PASS   +0.609    0.0         +0.110     0         0    1,342,797
Release 2.0 run         ffa7b59  sign-off PASS   +0.568    0.0         +0.102     0         0    1,339,226
Release 2.1, first run  2524486  sign-off PASS   +0.682    0.0         +0.134     0         0    1,347,825
Region trial t8         45e988c  final           +0.524    0.0         +0.131     0         0    see record
Release 2.1, second     a83f15b  sign-off PASS   +0.479    0.0         +0.112     0         0    1,346,277
Region trial t10        07872fe  final           +0.577    0.0         +0.128     0         0    see record
Release 2.1, third      07872fe  sign-off PASS   +0.645    0.0         +0.107     0         0    1,343,662
Tree trial c8           e78ba5e  final           +0.608    0.0         +0.135     0         0    see record
Release 2.1 run         e78ba5e  sign-off PASS   +0.665    0.0         +0.127     0         0    1,350,724
Gating trial a1         6e63412  sign-off FAIL   +0.730    0.0         +0.127     0         0    see record
Placement trial t22d    61836e3  final           +0.503    0.0         +0.115     0         0    see record
Release 2.2 run         9539ff7  sign-off PASS   +0.575    0.0         +0.108     0         0    1,345,495
Decap fill d1           2aa1daf  sign-off, part  +0.499    0.0         +0.115     0         0    1,345,495
Spare clock trial c2    6e36d42  sign-off, part  +0.628    0.0         +0.122     0         n/a  see record
Tied clock trial c3     6e36d42  sign-off, part  +0.615    0.0         +0.071     0         n/a  see record
Fence trial f1          19ab316  global route    n/a       n/a         n/a        10,919    n/a  see record
SRAM margin trial t2    3bcc79f  final           +0.530    0.0         +0.127     0         0    1,362,587
Release 2.3, first run  52a54a1  sign-off PASS   +0.616    0.0         +0.122     0         0    1,362,587
Release 2.3 run         48500a8  sign-off PASS   +0.616    0.0         +0.122     0         0    1,362,587
Reset trial t3          bcaadb2  sign-off, part  +0.540    0.0         +0.111     0         n/a  1,363,494
Release 2.4 run         4195b63  sign-off PASS   +0.540    0.0         +0.111     0         0    1,363,494
Chain trial b1          f032340  final           +0.542    0.0         +0.126     0         0    1,357,490
Mouth trial m1          f032340  global route    +0.710    0.0         +0.100     1,184     n/a  1,358,847
Release 2.5 run         3b5031c  sign-off PASS   +0.593    0.0         +0.121     0         0    1,361,943
======================  =======  ==============  ========  ==========  =========  ========  ===  ==========

The routed rows give the sign-off command's slack where it ran (the worst
over both modes at the slow corner) and the router's own figures otherwise.
The first whole sign-off's worst setup slack was in shift mode; functional
setup was +0.166 ns.

The layouts r2 to r9, v10 and v11 are the closure runs of the clock, reset
and scan enable trees, each built by the flow of the working tree after the
commit given, with the change that its record describes. Their figures are
the router's at the ECO stage, except r5, whose sign-off run without DRC
failed on a shift-mode hold of -0.100 ns and a clock slew of 411 ps (both
behind a clock leaf routed round the gain memories), and r8, which stopped
at global routing. The sign-off run of r9 without DRC failed only on the
clock slew at two flops (226 ps), which v11 removed. The DRC row is the
sign-off DRC with the density rules on the filled GDS of the c29989a layout:
one rule, TM2.c, fails.

The layouts c1 and n1 to n8 lead to release 1.1, each built by the flow of
the working tree after the commit given. c1 has the clone stage that keeps a
copy only where placement shows a gain (record *Release 1.1 run*). n1 to n5
and n8 change the reset and scan enable trees (record *Crosstalk noise on
the reset and scan enable trees*): n1 cuts the two lowest levels' groups at
the memories and gives the upper levels four loads, n2 two loads and the
attenuation memories' own SRAM clock bound, n3 cuts at every level after
grouping and adds the feed buffer, n4 cuts each group at a memory before it
is halved, n5 raises the repairs' setup margin to 0.25 ns, and n8 moves the
clock gates' scan enables and times the routed stages at max and min RC.
The router's slack of c1 to n5 is at nominal RC, and at the slow corner it
reads about 0.29 ns better than the same layout at max RC, so n4 would have
failed. n6 bounded the lower groups' span to 300 um, which changed no group,
because the tree builder moves the clock gate that had caused the long leaf
only after the grouping, so the bound was taken out again. n7 stopped when
it moved a clock gate's scan enable off a net that the stage holds
dont_touch. n8's layout is the one that the release 1.1 run built. The west
channel trial is release 1.1 with the channel between the west edge and the
gain memories at full Metal2 capacity in global routing, a change made on
top of the commit given and not kept: its sign-off failed only on a 400 ps
clock edge (record *Release 1.1 run*).

Records, in the order of the runs: *Trial synthesis and the choice of P*,
*Trial placement*, *First routed layout*, *First whole sign-off run*,
*Final sign-off run* (the sign-off of c29989a), *Own checks of the final
layout*, *Scan shift through the placed chains*, *Four-state reset check*,
*SRAM pin flop check on a faulty netlist*, *Floorplan check on faulty
layouts*, *Surviving mutant in the SUM_TOLERANCE compare*, *IR drop at
sparser chip grids*, *Closure of the clock, reset and scan enable trees*
(r2 to v11), *Metal fill and density rules*, *Hand-off views read back* and
*Release run*, then *Extraction
of the wide clock trunks*, *Crosstalk noise on the reset and scan enable
trees* (n1 to n8), *Metal fill in the timing*, *Release 1.1 run*, *Table accesses next to the BIST
select*, *Release 1.2 run* and *Release 1.3 run*. The DRC
of the release 1.0 run fails only on the TopMetal2 density rule TM2.c, which
release 1.1 leaves to the filled configuration, where it is on the pending
list.

The ECO rows are functional ECOs on release 1.1's final layout (record
*Release 1.2 run*). e1 placed every new cell beside the changed register,
so that three state outputs of ``cfg_regs`` ran 1.2 mm to it and the router
moved 16 neighbours, and slack fell by 31 ps on an unrelated path. e2
places each cell at the median of what it connects to and repeats the one
long net; its sign-off without DRC (figures of sign-off) failed only the
fanout limit at ``u_cfg_regs.state[2]``, which the ECO now keeps by a
buffer. The first release 1.2 run was stopped after its gate-level check
failed in bist_table (record *Table accesses next to the BIST select*);
every other check that it reached passed. Its layout is the one that the
release 1.2 run built, since the change after it touched only the
testbench. A second run of commit e8d1faa stopped when the machine's disk
filled during its DRC (the sign-off command could not write its checked
GDS); old trial folders were deleted and the release 1.2 run was started
again from a clean clone.

The strip trials are new layouts of release 1.2's RTL to the final stage
(record *Release 1.3 run*, which also gives t2 to t5). t1 had the strip, the
mouth buffers and the fixed input registers with release 1.2's clock tree
stage, and left 16 clock nets across a memory. t6 added the clock tree
stage's span repair, the soft blockage over the strip and the port buffers
west of their registers, and became the first release 1.3 run, which
signed off but failed the views' check on three BIST inputs whose port
buffers lay far from their pins. t8 fixed every input buffer beside its pin.
Slack and hold of the trials are the flow's own at the final stage.

The region trials are layouts of release 2.0's netlist with the placement
fences of release 2.1 (record *Release 2.1 run*, which also gives t1 to t7).
t5 became the first release 2.1 run, which signed off but failed the views'
check on the hold model of ``cfg_req``, whose logic the placer had spread
over the whole south-west. t8 sized the register port's fence from the south
edge. t9 stood each clock's root buffer beside its pin and became the second
release 2.1 run, which signed off but failed the filled configuration's
Metal4 density and put the reset tree's feed net over its crosstalk margin.
t10 stood every tree's feed buffer halfway to its root and became the third
release 2.1 run, which signed off but missed the filled Metal5 density and put
one reset tree net over its crosstalk margin. The figures of t8 and t10 are
the flow's at the final stage.

The tree trials (record *Release 2.1 run*, which also gives c0 to c9) ran the
flow from the third run's detailed placement with the reset and scan enable
trees' span limit, the clock tree's cells named and, in c8, the setup margin
of 0.5 ns. c8 became the release 2.1 run. Its figures are the flow's at the
final stage.

The gating trial a1 is the first whole sign-off of release 2.2's RTL, with
the gain lanes fenced alone (record *Release 2.2 run*). Its block sign-off
failed only the record check, which holds release 2.1's figures, and ``make
check-routes`` and ``make compare-extraction`` failed on its layout. The
placement trial t22d ran the flow from a1's power grid database with the
strip input fenced and the gain memory wrappers out of their channels'
fence, and became the release 2.2 run. Its figures are the flow's at the
final stage.

The decap fill d1 ran the ECO and final stages of 2aa1daf and the GDS rule
on a copy of release 2.2's routed database, with decap cells in the filler
stage (record *Decap cells in the filler stage*). Its routing is release
2.2's, its figures are the flow's at the final stage, and the sign-off
command's DRC, LVS and routing checks passed on it.

The trials c2, c3, f1 and t2 and both release 2.3 runs are in the record
*Release 2.3 run*. c2 and c3 ran the sign-off command's checks that need no
GDS on trial layouts with the spare flops clocked from clk_trig and with
their clocks tied; f1 fenced the peak finders' mouth regions and the centre
and was stopped in its ECO stage, its overflow being the global router's
tracks over the adjusted capacity; t2 became the release layout. The first
release 2.3 run signed off, but two of the project's own scripts stopped on
the spare cells' open outputs, so it was run again at the commit that mends
them.

The reset trials t1, t2 and t3 are in the record *Release 2.4 run*. t1 and
t2 ran the clock tree stage alone from one placement, with the changed BIST
interface and uncommitted drafts of the reset tree changes; t3 ran the whole
flow with the flow of bcaadb2 and the RTL of 4195b63 and the sign-off
command's timing checks on it, and its layout and figures are the release
run's.

The trials b1 and m1 are in the record *Release 2.5 run*. b1 ran the whole
flow on release 2.5's RTL with the strip chains straightened and became the
first release run's layout, which CI then failed on a spare cell distance;
m1 added buffers at the channels' east mouths for the nets to the south, in
an uncommitted draft on top of b1's flow, and was stopped after global
routing. Overflow in the m1 row is tracks over the adjusted capacity, with
no gcell edge short of tracks.
