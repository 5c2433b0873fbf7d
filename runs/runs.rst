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

Records, in the order of the runs: *Trial synthesis and the choice of P*,
*Trial placement*, *First routed layout*, *First whole sign-off run*,
*Final sign-off run* (the sign-off of c29989a), *Own checks of the final
layout*, *Scan shift through the placed chains*, *Four-state reset check*,
*SRAM pin flop check on a faulty netlist*, *Floorplan check on faulty
layouts*, *Surviving mutant in the SUM_TOLERANCE compare*, *IR drop at
sparser chip grids*, *Closure of the clock, reset and scan enable trees*
(r2 to v11), *Metal fill and density rules*, *Hand-off views read back* and
*Release run*. The DRC of the release run fails only on the TopMetal2
density rule TM2.c, which is on the pending list.
