Runs
====

One line for each run that decided something. Slack is at the slow corner,
hold at the fast corner. Each run has its record beside this table.

==========================  ===========  ================  ========  =========  ========  ========  =====  ===============
Run                         Commit       Stage reached     WNS (ns)  TNS (ns)   Hold      Overflow  DRC    Area (um2)
==========================  ===========  ================  ========  =========  ========  ========  =====  ===============
Trial synthesis, P = 4      d25bc69      synthesis         met est.                                      1,481,827
Trial synthesis, P = 3      f904732      synthesis         met est.                                      1,359,920
Trial placement             this record  detailed place    +0.303    0.0        not run   not run   n/a    1,525,104
==========================  ===========  ================  ========  =========  ========  ========  =====  ===============

Records: trial_synthesis.rst, trial_placement.rst, macro_flop_check.rst,
floorplan_check_faults.rst.
