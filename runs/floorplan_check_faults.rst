Floorplan check on faulty layouts
=================================

scripts/check_floorplan.py was first run on the placed DEF of a trial on
a netlist of the top's ports, SRAM wrappers and filler logic, made before
the RTL existed, and on copies with one planted fault each. It passed on the clean DEF
and failed, with exit status 1, on every faulty one.

==  ==========================================================  ======
#   Fault                                                       Failed
==  ==========================================================  ======
1   Attenuation memory U turned to R0, pins                     3
    ``strip_u_energy[3]`` and ``[4]`` swapped
2   Scan inputs of a `clk_trig` flop and a `clk_cfg` flop       4
    swapped
3   One `clk_cfg` flop's scan input moved to a `clk_trig`       3
    flop's output
4   Signal layers set to Metal2-TopMetal1 in the settings       1
5   Global placement DEF checked without ``--unstitched``       1
6   Last flop of chain 0 named as a synchronizer's first        1
    stage in the settings
==  ==========================================================  ======

The lines that failed::

    1  FAIL u_atten_ram_u.u_macro orientation N is FS
       FAIL strip u inputs: in order north to south
       FAIL strip inputs: in order north to south
    2  FAIL chain 1 runs from scan_in[1] through 194 flops to scan_out[7]
       FAIL chain 1 is clocked by ['clk_cfg', 'clk_trig'], expected clk_trig
       FAIL chain 7 runs from scan_in[7] through 430 flops to scan_out[1]
       FAIL chain 7 is clocked by ['clk_cfg', 'clk_trig'], expected clk_cfg
    3  FAIL chain 1 runs from scan_in[1] through 4 flops to 2 scan loads on net trig_ack
       FAIL chain 7 runs from scan_in[7] through 7 flops to 0 scan loads on net fwd_req
       FAIL every scan flop is in a chain (613 not, such as ['beat_u[0]$_DFF_PP0_', 'beat_u[1]$_DFF_PP0_'])
    4  FAIL signal routing layers Metal2-TopMetal1 end at Metal5
    5  FAIL chains are stitched, or the stage allows them not to be
    6  FAIL chain 0 does not end on a synchronizer's first stage (u_gain_lane_w0.product_q[13]$_DFF_PP0_)

The faults were planted by editing copies of the DEF and of flow/settings.tcl
under build/phystest/bad/. The stitch keeps each synchronizer's first stage
just ahead of its second stage, so no chain of the layout ends on one. Fault 6
therefore names an ordinary flop as a first stage.

Repeated on the design's own placement
--------------------------------------

The check was run again on the detailed placement of the trial placement run
(``build/trial/placed.def``, see the trial placement record), where it passed,
and on two copies with one planted fault each:

* attenuation memory U turned from FS to N, which gave
  ``FAIL g_atten[0].u_atten_ram.u_macro orientation N is FS`` and exit status 1;
* one peak finder flop put back to its plain twin, which gave
  ``FAIL no flop is left without scan (1, ...)`` and two more chain failures.
