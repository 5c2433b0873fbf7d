Table accesses next to the BIST select
======================================

In release 1.2 the BIST select of the macros (``A_BIST_EN``, which is
``bist_en`` registered once) does not rise at the edge where a macro samples
a register port table access. ``bist_if`` holds it low for one more cycle
when ``cfg_regs`` is in its SAMPLE state, so the access at that edge keeps
the same select at the edges before and after it, as the SRAM datasheet
requires. In release 1.1 that access completed without ``cfg_error``, and
the datasheet does not guarantee its result.

Macro model
-----------

The kit's behavioural SRAM model ignores the datasheet rule, so no run could
show the release 1.1 fault at the ports. ``tb/sram_models.sv`` now stands in
``tb/bench.f`` in place of the kit's three files. It defines both macros
with the kit's ports and behaves as the kit's model does: the pins are
chosen by ``A_BIST_EN`` at the clock edge, writes take the bit mask, a write
with ``A_REN`` reads the new word, and read data is registered. An access
sampled at an edge where ``A_BIST_EN`` differs from its value at the edge
before or after is spoiled in a fixed way. A write stores the inverse of
its masked bits, and a read returns the inverted word. The model reads
``A_BIST_EN`` after the edge of a read, so the capture flop of the wrapper
already takes the inverted word one edge later.

The rule is applied to the BIST pins as well as the functional pins. The
existing runs keep their strobes low next to every change of ``bist_en``,
and a read that a ``clk_trig`` reset cuts off is not checked, so all ten
pass with the model. Functional reads of the data path next to a change are
spoiled too, and the windows that hold them are discarded as before.

The run bist_table
------------------

``tests/cases/bist_table/accesses.hex`` is written by
``model/make_cases.py`` from ``table_access_completes`` in the reference
model, and lists 24 accesses: a read and a write for a rising and a falling
``bist_en`` at each sample edge from E - 2 to E + 3. E is the edge that ends
the first cycle with the new ``bist_en`` at the ports. Each line gives the
word before the access, the expected ``cfg_error`` and ``cfg_rdata``, and
the word after it.

The testbench cannot see the sample edge, so it finds it from the ports.
Every trial starts at the same ``clk_cfg`` phase and the same gap after the
last transfer, and changes ``bist_en`` a number of ``clk_trig`` edges after
the first edge that follows ``cfg_req``. A sweep of that delay against a read
gives the boundary between refused and completed reads, which lies between
E + 1 and E for a rise and between E + 2 and E + 3 for a fall, in both
releases. Both boundaries must place the sample edge on the same edge, and
the 24 accesses are then driven from it. Each access checks ``cfg_error``
and ``cfg_rdata`` and reads its word back. After every rise a BIST write and
a BIST read are made at the first cycle that the BIST port allows, which
catches a select that comes two cycles late or drops again. The run repeats
this at three ``clk_cfg`` phases (0.3, 2.9 and 5.7 ns) and reads all 1728
table words back through the BIST port at the end. You can run it alone with
``make -f tb/bench.mk bench-run-bist_table``.

Results
-------

Release 1.1 is the RTL of the checkout with the release 1.2 change reversed
in a copy under ``build/bench_edges_base/``. All runs used seed 1. These
runs came before the change described under Sign-off below.

=====================================  ==============  ==============
Run                                    Release 1.1     Release 1.2
=====================================  ==============  ==============
bist_table, kit's macro model          PASS            PASS
bist_table, own macro model            FAIL, 7 errors  PASS
bist, own macro model                  FAIL, 3 errors  PASS
the other nine runs, own macro model   PASS            PASS
bist_table, four-state simulator       FAIL, 7 errors  PASS
=====================================  ==============  ==============

On release 1.1 the boundaries are found as on release 1.2, and the accesses
at E of a rising ``bist_en`` complete with spoiled data at all three
phases::

    [    15.425 us] bist_table: a table access is sampled 10 clk_trig edges after the first one that follows cfg_req
    [    21.792 us] bist_table: table write of 2255 sampled at E-1 of a rising bist_en: completed
    [    22.921 us] bist_table: ERROR table read of 1219 sampled at E of a rising bist_en: expected cfg_error 0 data de9741ff, seen cfg_error 0 data 2168be00
    [    24.992 us] bist_table: ERROR read of the word after the table write of 121b sampled at E of a rising bist_en (121b): expected data 485957a7 error 0, seen data b7a6a858 error 0
    [    26.592 us] bist_table: table read of 206a sampled at E+1 of a rising bist_en: refused
    ...
    BENCH FAIL

The bist run fails on the same fault, in its sweep of a rising ``bist_en``
against table accesses (``read of a word written (25f8): expected data
efe8c219 error 0, seen data 10173de6``). On release 1.2 every run passes,
and the sample edge lies 10 edges after the first edge that follows
``cfg_req`` at every phase. With ``+period_ns`` of 7, 9 and 10.3 the run
also passes, with the sample edge 8 to 11 edges after.

Mutants
-------

Each mutant of the new logic was applied to a copy of ``rtl/`` under
``build/bench_edges_mut_NAME/``, and all eleven runs were made on it. The
line in ``bist_if`` is ``bist_active <= bist_en && (bist_active ||
!table_sample)``, and ``cfg_regs`` sets ``table_sample = (state ==
SAMPLE)``.

==============  ================================================  ===============================  ======================================
Mutant          Change                                            Failing runs                     First failure in bist_table
==============  ================================================  ===============================  ======================================
drop_active     ``bist_en && !table_sample``                      bist_table                       BIST read after a rise, spoiled
drop_sample     ``bist_en && bist_active``                        all 11                           select never rises
invert_sample   ``bist_en && (bist_active || table_sample)``      all 11                           select never rises
or_to_and       ``bist_en && (bist_active && !table_sample)``     all 11                           select never rises
and_to_or       ``bist_en || (bist_active || !table_sample)``     all 11                           select never falls
sample_0        ``table_sample = 1'b0`` (release 1.1)             bist, bist_table                 read and write at E of a rise
sample_1        ``table_sample = 1'b1``                           all 11                           select never rises
sample_issue    ``state == ISSUE``                                bist, bist_table                 the two boundaries one edge apart
sample_capture  ``state == CAPTURE``                              bist, bist_table                 read and write at E of a rise
sample_decode   ``state == DECODE``                               bist, bist_table                 read and write at E of a rise
sample_respond  ``state == RESPOND``                              bist, bist_table                 read and write at E of a rise
sample_idle     ``state == IDLE``                                 all 11                           select never rises
==============  ================================================  ===============================  ======================================

Every mutant is caught, so none needs an argument of equivalence.
drop_active lowers the select for one cycle when an access is sampled while
it is already high, and only the BIST accesses after a rise see that. With
the kit's macro model, sample_0 passes both runs and drop_active and
sample_issue still fail bist_table, so the mutants that restore release 1.1
are caught only where the bench uses the own model.

Sign-off
--------

Sign-off takes a macro's model from the ``model`` key of its ``[[macro]]``
entry, and otherwise the kit's file of the macro's name. Both entries of
``signoff/macroom_ecf.toml`` now name ``tb/sram_models.sv``, which has the
same pins as the kit's LEF for both macros. The first release 1.2 run
(commit 9fbf3d0) failed the gate-level check in bist_table on both
netlists from all four starts, with errors only in the final read-back of
the tables (``bist_dout 4 cycles after a read: expected 9312a129a59458f3,
seen e1a48e4670f90b39``). The run compared the memories with a shadow that
assumed their start values, and gate-level runs fill the memories at
random. The run now writes every table word through the BIST port first
(commit e8d1faa), and the gate-level check of the same netlists then passed
its 22 items in 5 min 26 s. In the release 1.2 run (commit de395dd) the gate-level check passed its
22 items, bist_table among them, on the synthesized and the final netlist
from all four starts.

Repeatable targets
------------------

``make bench-release-1-1`` builds the testbench on release 1.1's RTL (the
ECO's patch reversed by the base build) and passes only if bist_table fails
there at edge E of a rising ``bist_en`` and at no other edge. After the
change above it still does, with 7 errors at E. Given the fixed RTL in place
of release 1.1's, the target fails, as it should.

``make select-mutants`` plants the twelve mutants of the table above in
copies of ``rtl/`` under ``build/select_mutants/``, runs all eleven runs on
each and fails if one leaves them all passing. On commit e8d1faa it caught
all twelve, with the failing runs of the table above, in 7 min 20 s.

Times
-----

=========================================================  ===========
Step                                                       Wall time
=========================================================  ===========
``make -f tb/bench.mk bench``, build and eleven runs       34.7 s
eleven runs alone, with the plusargs of ``design.json``    5.4 s
bist_table alone (172 us simulated)                        0.14 s
``--only bench`` of sign-off                               27 s
``make -f tb/bench.mk bench-4state``, eleven runs          12.9 s
=========================================================  ===========

Not checked
-----------

The scan shift and four-state reset checks under ``scripts/`` still use the
kit's macro model, which is enough for them since neither changes
``bist_en`` next to an access. The bench places a change of ``bist_en``
only in whole ``clk_trig`` cycles, and the sample edge is found from the
outcome of reads, so a fault that changes neither an outcome nor the data
of an access is not seen. A one-cycle ``bist_en`` pulse, which the
specification excludes, was not run.
