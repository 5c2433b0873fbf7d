Surviving mutant in the SUM_TOLERANCE compare
=============================================

The mutant check of the sign-off run of commit c29989a caught 28 of 30
mutants and passed.
Survivor 28 is given in its report as::

    survivor 28 (all): rtl/cfg_regs.sv:170: u_cfg_regs.stage_addr[2] inverted in
    'stage_addr[3:0] <= ADDR_SUM_TOLERANCE', in the logic of
    u_cfg_regs.register_writable (Yosys's $le, pin A, bit 2 of 4)

In the RTL this is the upper bound of the idle-only range in
``register_writable`` (``rtl/cfg_regs.sv``, line 170). The mutant turns

.. code-block:: systemverilog

    (stage_addr[3:0] <= ADDR_SUM_TOLERANCE)

into

.. code-block:: systemverilog

    ({stage_addr[3], ~stage_addr[2], stage_addr[1:0]} <= ADDR_SUM_TOLERANCE)

The same compare on line 171, which forms ``register_idle_only``, is a cell of
its own in the mutated design and keeps its original input.

Why no access can catch it
--------------------------

``ADDR_SUM_TOLERANCE`` is 4'h7 (line 69). An unsigned four-bit value is at
most 4'b0111 exactly when its bit 3 is 0, so the compare is
``!stage_addr[3]`` and bit 2 plays no part in it. Inverting bit 2 only moves
each code by four within its own half:

===============  ====================  ================  ==========
stage_addr[3:0]  Code seen by mutant   Compare, both     Writable
===============  ====================  ================  ==========
0x0 to 0x3       0x4 to 0x7            1                 0x1, 0x3
0x4 to 0x7       0x0 to 0x3            1                 all four
0x8 to 0xB       0xC to 0xF            0                 none
0xC to 0xF       0x8 to 0xB            0                 none
===============  ====================  ================  ==========

In four-state simulation an unknown bit 2 gives an unknown result in both,
because its inverse is also unknown. The signals downstream then agree in
every cycle:

* ``stage_addr`` (lines 159 to 165) is the same register in both designs,
  loaded from ``fwd_addr`` by the gated stage clock and never reset.
* ``register_writable`` (lines 169 and 170) is the same function of it, as
  the table shows.
* Its only reader is ``refused`` (lines 194 to 205, the branch on line 198).
  The other inputs of ``refused`` are ``register_hit``, ``stage_write``,
  ``register_idle_only``, ``table_hit`` and ``idle``, and none of them is
  changed.
* ``refused`` sets ``register_write`` and ``table_start`` (lines 208 and 209),
  the step out of DECODE (lines 233 to 240), the register loads (lines 298 and
  310 to 314) and the response (lines 417 to 440).

No state, busy flag, enable, BIST select or reset enters the changed term.
Reads and writes at all sixteen low address codes, writes while a window is
open or the block is enabled, the reset values and every ``cfg_error``
response are therefore the same in both designs. The mutant is equivalent, and
no test can catch it, so the testbench is unchanged.

Runs
----

The mutant was applied by hand to a copy of ``rtl/`` under
``build/mutant_check/`` at commit d19d02f. A second copy inverts bit 3
instead (``{~stage_addr[3], stage_addr[2:0]} <= ADDR_SUM_TOLERANCE``), which
makes 0x3 to 0x7 read-only, as a control that both checks must catch.

For the equivalence proof, ``cfg_regs`` of each copy was synthesized with
the project's synthesis script and compared with the checkout's RTL, with
``scan_en`` held at 0 and the registers not paired by name. The testbench
``regs`` run (seed 1) was built in Verilator from each copy.

=====================================  ===========  ==============================  ======================================
Check                                  Checkout     Mutant (bit 2)                  Control (bit 3)
=====================================  ===========  ==============================  ======================================
Equivalence of ``cfg_regs`` with RTL   reference    equivalent                      not equivalent, at ``response_error``
``regs`` run                           BENCH PASS   BENCH PASS, same log            BENCH FAIL, stopped after 20 errors
=====================================  ===========  ==============================  ======================================

The mutant log matches the checkout log line for line, apart from the
simulator's wall time. The control fails on its first idle-only write::

    [     5.702 us] regs: register writes and reads
    [     6.182 us] regs: ERROR write of ffffffff to register 3 (0003): expected error 0, seen 1
    [     6.662 us] regs: ERROR read of register 3 after writing register 3 (0003): expected data 0000ffff error 0, seen data 00000000 error 0
    ...
    [    46.502 us] regs: stopped after 20 errors
    BENCH FAIL

Not run: the other bench runs on the mutant copy, which the equivalence proof
covers, and the sign-off mutant check, because neither the RTL nor the
testbench changed. Survivor 28 will stay in that report and counts against
its score. The other survivor (19, the clk_trig reset synchronizer) is not
covered here.
