Four-state reset check
======================

``make reset-4state`` runs ``tests/reset_4state_tb.sv`` in the four-state
simulator, first on the RTL and then on the synthesized netlist
(``build/synth/macroom_ecf.v``) with the kit's cell models and no timing. Every
flop and both reset pins start unknown. At 1 ns, before the first clock edge,
both resets are asserted for their minimum lengths (``rst_cfg_n`` 80 ns,
``rst_trig_n`` 120 ns) with the clocks at 8 ns and 40 ns and every other input
idle. From each release on, the outputs of that domain are sampled at every
falling clock edge:

====================================  ========  ==========================
Output                                Clock     Required after the release
====================================  ========  ==========================
``cluster_valid``, ``cluster_last``   clk_trig  0 or 1
``bist_dout``                         clk_trig  0, its reset value
``cfg_ack``, ``cfg_error``            clk_cfg   0 or 1
====================================  ========  ==========================

Four clk_cfg cycles after the release the testbench reads the ID register, so
that a block that never leaves reset cannot pass. Sampling ends after 300
clk_trig cycles.

Both designs passed. Before the reset every output was unknown, and after it::

    reset_4state: ID 4d454346 read after 7 clk_cfg cycles
    reset_4state: 300 clk_trig and 61 clk_cfg samples after the release
    reset_4state: after reset cluster_valid 0 cluster_last 0 cfg_ack 0 cfg_error 0 bist_dout 0000000000000000
    RESET 4STATE PASS

The whole target, both runs, takes under a second.

Failing inputs
--------------

A copy of ``rtl/cfg_frontend.sv`` under ``build/checks/reset_mutant/`` without
the reset of ``cfg_ack`` was given as ``RESET_4STATE_RTL``, and a copy of the
netlist with ``RESET_B`` of the ``cfg_ack`` flop tied high as
``RESET_4STATE_NETLIST``. Each failed in the same way::

    reset_4state: rst_cfg_n released at 81.0 ns
    FAIL cfg_ack x, cfg_error 0 at 120.0 ns
    reset_4state: rst_trig_n released at 121.0 ns
    FAIL cfg_ack x, cfg_error 0 at 160.0 ns
    ...
    reset_4state: 11 failed samples
    RESET 4STATE FAIL

``cfg_ack`` stays unknown until the ID read sets and clears it.

The reset is asserted before any clock edge on purpose. With the clocks
running for 200 ns first, the RTL's ``case`` default of the front end cleared
``cfg_ack`` from the unknown state before the reset, and the RTL copy without
the reset passed, while the netlist copy still failed. A flop whose input is known during the reset, such as one
fed only by reset registers, becomes known through its clock and is not
caught by this check.
