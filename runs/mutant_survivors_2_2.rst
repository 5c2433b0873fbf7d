Surviving mutants of release 2.2
================================

The mutant check of the release 2.2 run (9539ff7) passed with three
survivors. Their proofs were cut at the command's 20 s limit without a
verdict, so none was replaced. Each mutant was applied by hand to a copy of
``rtl/`` under ``build/mutants/``, and the copy was run through every bench run
and through ``make lockstep`` against release 2.2's RTL (seeds 1 and 2,
300,000 cycles, unreset registers random, every port compared before each
clock edge).

======  ==============================================  =====================  ==================================
Number  Mutant                                          Bench, 11 runs         Lockstep against release 2.2
======  ==============================================  =====================  ==================================
19      ``u_cfg_frontend.u_sync_trig_reset.stage1``     BENCH PASS in all      LOCKSTEP FAIL, ``cfg_ack`` high
        never reset                                                            one ``clk_cfg`` period early at
                                                                               859.9 ns (seed 1)
27      ``u_cfg_regs.stage_addr[2]`` inverted in        BENCH PASS in all      LOCKSTEP PASS, both seeds
        ``stage_addr[3:0] <= ADDR_SUM_TOLERANCE``
        (``register_writable``)
107     ``g_view[2].u_peak_finder.u_insert.u_gate_list  BENCH PASS in all      LOCKSTEP PASS, both seeds
        .enable`` stuck at 1
======  ==============================================  =====================  ==================================

No bench test was added for any of them, for the reasons below.

Mutant 19
---------

The first flop of the front end's synchronizer of ``rst_trig_n`` keeps
sampling the pin while ``rst_cfg_n`` holds the front end in reset. After the
release the front end therefore sees the ``clk_trig`` side running one
``clk_cfg`` edge sooner, leaves WAIT_LOW one edge sooner and takes a waiting
request one edge sooner. No value at any port changes, only the time of
``cfg_ack``. A read of ``ID`` held through a ``clk_cfg`` reset, counted in
``clk_cfg`` edges from the rise of ``rst_cfg_n`` at three phases of
``clk_cfg`` (0.5, 3.5 and 6.5 ns), gives ``cfg_ack`` at edge 12 in the RTL
and at edge 11 in the mutant.

The specification leaves that edge to the design. The domain leaves reset at
edge 2, and the front end must see the acknowledge low before it takes a
request. The acknowledge synchronizer takes its first sample after the reset
at edge 3 and shows it at edge 4, so a front end that takes the request at
edge 5 meets the specification, and the interface's six edges from the take
to ``cfg_ack`` then give edge 11. That is what the mutant does. A test that
fails on the mutant would have to demand edge 12, which the specification
does not give, and would fail a design that meets it. The cleared
acknowledge that the mutant trusts at edge 4 could only matter if the
``clk_trig`` side still held an acknowledge at edge 3. The forwarded request
falls when ``rst_cfg_n`` is asserted, and the ``clk_trig`` side drops its
acknowledge at the latest eight ``clk_trig`` edges (64 ns) later, after
finishing a table access that it took in the synchronizer's last cycle.
Edge 3 comes at least 80 ns plus two ``clk_cfg`` periods after the
assertion.

Only the lockstep sees the mutant, because it compares with release 2.2 and
not with the specification. The sign-off command's mutant check runs the
bench alone.

Mutant 27
---------

The argument of the record *Surviving mutant in the SUM_TOLERANCE compare*
holds for release 2.2, where the compare is on line 173 of
``rtl/cfg_regs.sv``. ``ADDR_SUM_TOLERANCE`` is 4'h7, and an unsigned four-bit
value is at most 7 exactly when its bit 3 is 0. Inverting bit 2 leaves bit 3,
so ``register_writable`` is the same function of ``stage_addr`` and the mutant
is equivalent. No test can catch it.

Mutant 107
----------

With the enable stuck at 1, the list entries of view W load in every cycle
instead of only on a window's first beat (``clear``) or a closing peak. In a
cycle with neither, the next value of a live entry is the entry itself, and
that of an entry that is not live is zero. The two designs differ only where
an entry is not live and holds a value that is not zero. That is the case
from a ``clk_trig`` reset or power-up, which clears ``list_valid`` but not
the entries, until the next window's first beat, which loads every entry in
both designs. In that interval nothing reads the entries:

* the insertion logic takes an entry only where ``live`` is set;
* the dividers load the list at ``divide_load``, which follows a window's last
  beat, and beat 8 of a window comes only after its beat 0, which raises
  ``clear``;
* ``peak_count`` and ``list_valid`` do not depend on the entries.

No output can differ in any cycle, so no port-level test can catch the
mutant. The proof needs an invariant over a reset in mid-window, which is
why it does not finish in 20 s.

Runs
----

The bench of commit 0964b12, which prints the power window figures and reads
the revision field, was built in Verilator from each copy and run with the
plusargs of ``design.json``. The lockstep ran as ``make lockstep``
with ``LOCKSTEP_RTL`` set to the copy's files. The timing of mutant 19 was
read from a small harness under ``build/mutants/`` that holds a read of
``ID`` through a ``clk_cfg`` reset. Not run: a proof of mutants 19 and 107
without the command's time limit.

The sign-off command's design, bench, coverage and mutant checks were run
again with that bench (``signoff run signoff/macroom_ecf.toml --only
design,bench,coverage,mutants``). All four passed, with the same draw and the
same verdicts as the release 2.2 run::

    PASS  mutants      2 of 2 items passed, 278 s
    all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent, 1 set aside)
    figures: bench_windows_start_ns=35760 bench_windows_end_ns=46560 bench_window_cycles=9 bench_latency_min_cycles=34 bench_latency_max_cycles=34
