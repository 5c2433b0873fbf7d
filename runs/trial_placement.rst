Trial placement
===============

Run: ``make place equivalence early FLOW_RESULTS=build/trial
CI_PLACED_DEF=build/trial/placed.def`` on the netlist of the trial synthesis
(P = 3, 71,089 cells), 4 threads, at the commit that added this record.

Outline
-------

The plan's trial outline (die 2040 x 1275 um) was first used. With the
measured area it started at 54.7% before scan replacement and the placed
design reached 61.5%, above the floorplan check's 60% ceiling. The outline was
then computed as the specification's rule asks for at RTL freeze: standard
cells after scan replacement (1,066,902 um2) plus the SRAMs (390,627 um2) at a
52% starting utilization give a core of 2,802,940 um2, and at 1.6:1 with a
20 um inset the die is 2170 x 1356 um. The outline will be computed again at
RTL freeze.

Stages
------

===================  ========  ========  ========  ================================
Stage                Wall (s)  WNS (ns)  TNS (ns)  Note
===================  ========  ========  ========  ================================
1 floorplan          1                             1,283 synthesis buffers removed
2 scan swap          1                             7,615 flops swapped
3 power grid         1                             VDD and VSS connected
4 global placement   12        -0.972    -12.9     before repair, 54% utilization
5 cloning            2         +0.465    0.0       after repair, 61 registers cloned
6 scan stitch        1                             8 chains
7 detailed place     2         +0.303    0.0       55% utilization
===================  ========  ========  ========  ================================

Slack is at the slow corner with ideal clocks, placement parasitics, 5% early
and late derates and 0.25 ns of setup uncertainty. Hold was not timed before
the clock tree.

The worst path before repair ran from ``u_strip_input.beat_raw`` to the first
stage of a gain lane's multiply (``u_gain_lane.whole[16]``), -0.97 ns, on the
long wires from the channel's input registers across the lane. Repair resized
271 cells and added 793 buffers, and the path met. After detailed placement
the worst path is from a gain lane's output to a peak finder's boundary flags,
with +0.30 ns.

Density
-------

The three gain channels (784 x 180 um each) hold their four gain lanes and
input and capture registers at about 35% of their rows, which leaves room for
the SRAM hold buffers. The placement picture shows no empty region and no
region packed beyond the rest. Congestion was not measured in this run:
global routing was not run on it.

Cloning
-------

Cloning ran after global placement and its repair, on registers of the triplet
array's peak lists and of the selector with a fanout of 8 or more through
buffers and under 2 ns of slack. Each copy takes the loads nearest to it.
61 registers were cloned into two or three copies. From
``build/trial/reports/clone.rpt``, the first rows:

==============================================  ======  =======  ======  ======  =======
Register                                        Fanout  Slack    Copies  Fanout  Slack
                                                before  before           after   after
==============================================  ======  =======  ======  ======  =======
u_cluster_select.out_energy_q[0]                9       0.895    2       5       0.902
u_cluster_select.out_energy_q[10]               10      0.956    2       6       1.366
u_cluster_select.out_energy_q[1]                11      0.948    3       4       1.130
u_cluster_select.out_energy_q[29]               9       1.464    2       6       2.029
u_cluster_select.out_energy_q[16]               9       0.904    2       7       0.865
u_triplet_array.peak_centroid_q[28]             8       1.892    2       5       2.215
u_triplet_array.peak_energy_q[100]              8       1.327    2       5       1.651
==============================================  ======  =======  ======  ======  =======

One clone (``out_energy_q[16]``) lost 39 ps, since the original keeps the
D net that now also feeds its copy. At P = 3 every peak register has nine
triplet loads, so the cloning gains little slack here; it mattered more at
P = 4, where the loads are sixteen.

Checks
------

* Equivalence of the cloned, unstitched placement with the RTL: proved, in
  two steps (RTL to synthesized netlist, synthesized to placed netlist).
* The early sign-off run on the placed DEF: ``sdc``, ``constrained`` and
  ``exceptions`` passed in both modes.
* ``scripts/check_floorplan.py`` on the detailed placement: all checks
  passed (die, macros, halos, orientations, pins, layers, eight chains).
