IR drop at sparser chip grids
=============================

The sign-off IR check feeds the block only where the chip's TopMetal2 straps
cross its TopMetal1 straps. The integration notes assume chip straps every
150 um for each net (``VDD`` at y = 40.5 + 150 k um, ``VSS`` at
y = 115.5 + 150 k um), which gives 252 feed points a rail and a drop of
0.044% in the sign-off run of the layout of commit c29989a. These runs repeat the check with fewer
feed points, to bound the drop for a sparser chip grid.

The feed points now live in ``signoff/feeds``, one file for each grid,
written by ``python3 scripts/feed_points.py build/flow/11_final.def`` from
the TopMetal1 straps of the final layout. The sign-off configuration includes
``signoff/feeds/$feed_grid.toml`` with ``feed_grid = "pitch150"``, so the
main run keeps the 252 points a rail. Every other grid was run as::

    signoff run signoff/macroom_ecf.toml --only ir --out build/ir_pitch/GRID -D feed_grid=GRID

A grid keeps the first chip strap of each net at y = 40.5 um (``VDD``) and
115.5 um (``VSS``) and takes every second, third, fourth, sixth or ninth
strap of the 150 um grid. At 1350 um only the first strap of each net
crosses the block, so the whole block is fed from its south edge. Two grids
feed only every second or fourth TopMetal1 strap from the west, as a chip
would that leaves out TopVia2 arrays, for example under its own TopMetal2
routing.

Results
-------

All runs read the layout of commit c29989a (``build/flow``, the same
11_final.def as in that run). Each one ran the power workload again and got
65.6 mW at the typical corner, so the rail current is about 54.7 mA at 1.2 V.

===========  ==========  ======  =====  =====  =====  =====  =================
Chip strap   TopMetal1   Points  VDD    VDD    VSS    VSS    Run folder
pitch a net  straps fed  a rail  %      mV     %      mV     (build/ir_pitch/)
===========  ==========  ======  =====  =====  =====  =====  =================
150 um       28 of 28    252     0.044  0.525  0.041  0.496  pitch150
300 um       28 of 28    140     0.051  0.616  0.049  0.589  pitch300
450 um       28 of 28    84      0.098  1.18   0.086  1.03   pitch450
600 um       28 of 28    84      0.068  0.814  0.066  0.793  pitch600
900 um       28 of 28    56      0.103  1.23   0.118  1.41   pitch900
900 um       14 of 28    28      0.135  1.62   0.150  1.80   pitch900_every2
900 um       7 of 28     14      0.219  2.62   0.235  2.81   pitch900_every4
one strap    28 of 28    28      0.635  7.61   0.575  6.90   pitch1350
one strap    7 of 28     7       0.901  10.8   0.727  8.72   pitch1350_every4
===========  ==========  ======  =====  =====  =====  =====  =================

The worst items of the coarsest grid, from its report.json::

    drop/VDD pass 0.901 % (at most 3), 10.8 mV at hold16659 (26.85, 1251.35)
    drop/VSS pass 0.72658 % (at most 3), 8.72 mV at rebuffer4149 (1008.98, 1315.11)

Every grid stays under the block's 3% share. The coarsest one tried, a
single chip strap a net at the south edge with TopVia2 arrays on only every
fourth TopMetal1 strap (7 points a rail), gives 0.90% on ``VDD``. The
block's own grid carries the current sideways, so the drop depends mainly
on how far a cell sits from the nearest chip strap along the TopMetal1
straps. For that reason 450 um is worse than 600 um. Its last ``VDD``
strap is at y = 940.5 um and leaves 415 um of the north edge unfed, whereas
600 um has one at 1240.5 um. The pitch150 run gave the figures of the
sign-off run of that layout exactly, which confirms that the included file is read.
The chip's own drop adds to every figure here, as noted below.

Feed point check
----------------

``make check-feed-points`` now follows the configuration's includes and
fills in its ``[vars]``. It passes on the main configuration with 252 points
a rail. On copies of the configuration it failed with exit status 1 on each
of these faults (copies in build/ir_pitch/fault/):

* the ``VDD`` point at (148.56, 190.5) moved to y = 191.5 um in a copy of
  pitch150.toml::

      check-feed-points: VDD: FAIL, point (148.56, 191.5) is at no crossing of a chip strap
      check-feed-points: VDD: FAIL, crossing (148.56, 190.5) is not listed
      check-feed-points: FAIL, 2 faults

* ``feed_grid = "pitch300"``, which leaves 112 crossings a rail unfed
  (``FAIL, 224 faults``),
* ``feed_grid = "pitch151"``, a file that does not exist (``cannot read the
  inputs``),
* the pitch150 points also written into the configuration itself (``feed
  points of VDD are given twice``).

With ``--pitch`` set to their own pitch, the files of 300, 450, 600 and
900 um pass the same check. The every2 and every4 files fail it only on the
crossings that they leave out.

Not covered
-----------

* The figures hold for the layout of commit c29989a. Later layouts keep the
  same straps, so the feed files are unchanged, but the drop follows their
  power and placement, and only the 150 um grid is run again with each
  whole sign-off run.
* The feed points are ideal sources. The resistance of the chip's TopMetal2
  straps and TopVia2 arrays, and the chip's own drop from its pads to the
  crossings, add to these figures.
* Current density was not judged. With 7 points a rail each TopVia2 array
  carries about 7.8 mA on average.
* Chip straps shifted in y, straps that do not cross the whole width of the
  block, and dynamic drop were not run.
