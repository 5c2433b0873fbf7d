Scan shift through the placed chains
====================================

``make scan-shift`` writes the netlist of a layout database with the router's
``write_verilog`` (``scripts/write_netlist.tcl``) and simulates it in
Verilator with cell models that Yosys reads from the slow corner Liberty, the
kit's SRAM models and a model of ``sg13g2_slgcp_1`` of our own
(``tests/sg13g2_slgcp_1.sv``), which Liberty leaves out. The testbench
(``tests/scan_shift_tb.sv``) holds ``scan_mode`` and ``scan_en`` at 1 with
both resets released and both clocks at 40 ns. It flushes zeros through every
chain, shifts in a marker bit followed by pseudo-random bits, and requires
each ``scan_out`` to show the marker after exactly the chain's length and then
the whole pattern. One capture cycle with ``scan_en`` at 0 follows, and the
captured state is unloaded while a second pattern is loaded. That pattern must
again appear after exactly the chain's length, and the capture must have
changed at least one flop of each chain. The expected lengths are counted
from the stitching listing ``reports/scan_chains.txt``, not from the netlist.

The run below is on the trial placement
(``make scan-shift FLOW_RESULTS=build/trial``, database
``build/trial/7_detail_place.odb``, 77,663 instances of which 7,677 are scan
flops).

=====  ========  ======  ================  ===============  ================
Chain  Clock     Flops   Marker out after  Pattern errors   Capture changed
=====  ========  ======  ================  ===============  ================
0      clk_trig  1,083   1,083             0                435
1      clk_trig  1,085   1,085             0                382
2      clk_trig  1,083   1,083             0                406
3      clk_trig  1,082   1,082             0                428
4      clk_trig  1,083   1,083             0                419
5      clk_trig  1,082   1,082             0                359
6      clk_trig  1,083   1,083             0                483
7      clk_cfg   96      96                0                7
=====  ========  ======  ================  ===============  ================

Writing the netlist takes under a second and building the model 3.5 to 4
minutes on 4 threads. The simulation of 3,392 clock cycles takes 0.4 s. When
the netlist has not changed, the model is not rebuilt and the whole target
takes about a second.

Failing inputs
--------------

The check was run twice on bad inputs, and failed both times.

In a copy of the netlist with one link of chain 3 broken, the scan input of
``g_view[0].u_peak_finder.insert_moment[72]`` was taken from flop 70 in place
of flop 71, so the chain skips one flop
(``SCAN_SHIFT_NETLIST=build/checks/scan_broken/broken.v``)::

    FAIL chain 3: 1082 flops, marker out after 1081 shifts, 33 of 68 pattern bits wrong
    FAIL chain 3: capture changed 522 of 1082 flops, 39 of 68 pattern bits wrong after it
    scan_shift: 2 checks failed
    SCAN SHIFT FAIL
    make: *** [scripts/checks.mk:54: scan-shift] Error 1

With the right netlist and a wrong expected length for chain 7
(``SCAN_SHIFT_LENGTHS`` with ``+length7=97``)::

    FAIL chain 7: 97 flops, marker out after 96 shifts, 526 of 1053 pattern bits wrong
    FAIL chain 7: capture changed 54 of 97 flops, 525 of 1053 pattern bits wrong after it
    SCAN SHIFT FAIL

The other chains passed in both runs.

Not checked
-----------

The simulation has no delays, so hold on the shift paths is left to timing
analysis. Verilator has two states and starts every flop at a random value,
which the first flush clears. The captured values are not compared with a
model of the logic, only counted. The final layout has not been run yet. Its
clock tree adds only buffers and inverters ahead of the flops, and the check
runs on it with ``SCAN_SHIFT_LAYOUT`` set to the final database.
