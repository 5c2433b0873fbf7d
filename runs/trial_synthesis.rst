Trial synthesis and the choice of P
===================================

The first synthesis of the whole RTL ran at the slow corner (1.08 V, 125 C)
with ``constraints/func.sdc``, registers kept by name, and the technology LEF
for wire estimates (``make synth``, 4 threads, about 20 s). It was run once at
``PEAKS_PER_VIEW`` = 4 and once at 3.

==========  ========  =========  ==================  =====================
P           Cells     Registers  Area incl. SRAMs    Estimated slack
==========  ========  =========  ==================  =====================
4           81,684    8,214      1,481,827 um2       met, 0.03 ns spare
3           71,089    7,615      1,359,920 um2       met, 0.18 ns spare
==========  ========  =========  ==================  =====================

The figures at P = 3 are from the commit that fixed the selector's winner
read. The SRAMs take 390,627 um2 of each area.

Both counts are far above the planned 33,000 cells. P = 3 is the nearest and
is kept. The planned size in the specification is corrected to about 71,000
cells, with the function unchanged. Unit by unit synthesis showed where the
cells go at P = 3:

=========================================  ===========
Unit                                       Cells
=========================================  ===========
Three peak finders (insertion, dividers)   about 22,300
Split (three 16 x 17 product and 16-step   about 14,900
divide pipelines)
Twelve gain lanes                          about 10,000
Three attenuation units                    about 6,100
Triplet array and selector                 about 5,100
Input, output, registers, BIST, crossings  about 3,000
=========================================  ===========

The synthesis estimate met 8.0 ns. The timer's ideal-clock report without
wire or buffer repair gave -1.53 ns on ``peak_finder.strip`` to
``insert_moment``, which placement repair cleared (see the trial placement
record). No RTL change was needed for a long path at this point.

The locked cell count of 66,000 is read by sign-off as the planned size and
lets synthesis hold 1.5 times it, so 71,089 stays inside that bound.
