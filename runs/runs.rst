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
Final sign-off          c29989a  sign-off PASS   +0.311    0.0         +0.050     0         0    1,579,086
======================  =======  ==============  ========  ==========  =========  ========  ===  ==========

The routed rows give the sign-off command's slack where it ran (the worst
over both modes at the slow corner) and the router's own figures otherwise.
The first whole sign-off's worst setup slack was in shift mode; functional
setup was +0.166 ns.

Records: trial_synthesis.rst, trial_placement.rst, route_first.rst,
signoff_first.rst, signoff_final.rst, own_checks.rst, scan_shift.rst,
reset_4state.rst, macro_flop_check.rst, floorplan_check_faults.rst.
