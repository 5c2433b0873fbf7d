Final sign-off run
==================

Run: ``signoff run signoff/macroom_ecf.toml --record --out build/signoff/final
-j 10`` on the layout of ``make final views`` at commit c29989a, every check,
both modes (func, shift), three corners. It took 36 minutes, most of it the
DRC deck. The project's own checks ran on the same layout (``make own-checks
scan-shift reset-4state check-macro-flops``).

Verdict: ``SIGNOFF PASS macroom_ecf: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. The own checks passed.

Timing, from the sign-off command (ns):

======  ================  =========  =========  ======
Mode    Corner            Setup      Hold       TNS
======  ================  =========  =========  ======
func    slow 1.08 V 125C  +0.311     +0.277     0
func    typ 1.20 V 25C    +2.210     +0.143     0
func    fast 1.32 V -40C  +2.872     +0.061     0
shift   slow              +2.230     +0.064     0
shift   typ               +4.375     +0.062     0
shift   fast              +5.474     +0.050     0
======  ================  =========  =========  ======

Other figures:

==========================================  ================================
Figure                                      Value
==========================================  ================================
clk_trig latency / skew (sign-off)          1.570 / 0.295 ns
port skew                                   0.178 ns
clock pin slew at typical                   66 ps (limit 150)
static IR drop, VDD / VSS                   0.044% (0.525 mV) / 0.041% (0.496 mV)
power, workload run                         65.6 mW
DRC / LVS / router violations / antennas    0 / clean / 0 / 0
placed cells / utilisation                  80,983 / 56.5%
die                                         2170 x 1356 um, 2,942,520 um2
SRAM clock offset, slow / fast (own)        -0.261 to -0.164 / -0.109 to -0.048 ns
scan chains (own shift simulation)          7 x 1082 to 1085 and 1 x 96 flops, all shift
==========================================  ================================

What changed since the first run: every port has a buffer, the ECO repair
keeps 15% of the slew and capacitance limits in hand, the reset and
``scan_en`` trees keep dont_touch after they are built, the ECO stage delays
SRAM clocks that routing made too early, the shift-mode crossing bounds start
at registers so that ``scan_en`` keeps its 10 ns shift budget, and the bench
holds from random start states.

Not checked here: metal density (the DRC deck's note says density was not
checked), the SRAM macros' insides (black boxes in LVS and DRC, the kit's),
glitch power, and the scan capture values against a model (the shift
simulation counts them only). The IR figure rests on the assumed chip
TopMetal2 straps of the integration notes.
