SRAM pin flop check on a faulty netlist
=======================================

scripts/check_macro_flops.py traces every functional and BIST input pin of
the six SRAM macros back through buffers and inverters to its flop, and fails
on a flop whose asynchronous reset or set is not tied to its inactive level.
It was run on the synthesized netlist and on a copy with one planted fault.

The fault connects ``RESET_B`` of the flop that drives ``A_ADDR[3]`` of gain
memory V (``g_view[1].u_gain_ram.pin_addr[3]``) to the synchronized
``clk_trig`` reset net of the configuration registers, in place of the tie
cell. The copy is build/macro_flops/bad_reset.v.

============================  ==============  ===========  ======
Netlist                       Flops checked   Live resets  Exit
============================  ==============  ===========  ======
Synthesized                   785             0            0
Planted fault                 785             1            1
============================  ==============  ===========  ======

The output on the faulty copy::

    macro flops: macroom_ecf, 71052 instances in build/macro_flops/bad_reset.v
    macro flops: 6 macros, 1290 functional and BIST pin bits traced (1284 from a flop, 6 from a port)
    macro flops: list written to build/checks/macro_flops.txt
    FAIL g_view[1].u_gain_ram.pin_addr[3]$_DFFE_PP_ (sg13g2_dfrbpq_1): RESET_B is driven from logic _073536_ (sg13g2_mux2_1), not tied to its inactive level 1
    macro flops: 785 flops checked, 1 with a live asynchronous reset or set
    FAIL macro flops

The six pin bits that reach a port are the ``A_BIST_CLK`` pins on
``clk_trig``. A netlist cut short and a copy with the macros removed both
failed with exit status 1 (``netlist ends early`` and ``no RM_IHPSG13_1P_*
macro``). No placed netlist was checked, because the layout stages so far
write only DEF and database files.
