=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second review of
the same kind gave the six cases that follow the first nine. The next row is
the change of architecture that replaced the first fix of the close backlog,
and the last two were found in the RTL and its testbench. Bench runs are runs
of the top-level testbench, named by their ``test`` argument, and the
``runs/`` records are the project's run records.

.. list-table::
   :header-rows: 1
   :widths: 32 9 35 24

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - One beat can close three peaks, at the window end (U strips 31 to 35 =
       500, 0, 500, 0, 500) or in mid-window (strips 18 to 23 = 800, 300, 800,
       0, 300, 0), against two centroid dividers per view.
     - High
     - The top-P insertion takes up to three closes per beat, and only the
       kept peaks are divided (architecture change below).
     - ``model/enumerate_closes.py``, bench run ``test=corners``
   * - Three channels of 115 um under the gain SRAMs need 97% density for
       11,000 cells before hold buffers, and each has one exit for about 310
       nets.
     - High
     - Channels of 180 um, checked against the channel logic that the trial
       synthesis measured.
     - *Trial placement* (channel density, overflow at the
       mouths), ``scripts/check_floorplan.py``
   * - Four clusters share U peak 0. Slot 0's share needs the other three, so
       with slot 0 sent first, slot 3 left at cycle 36 or 37.
     - Medium
     - Products start as winners appear, only slots 3, 2 and 1 are divided,
       and the earliest slot of a group takes the remainder. Slots leave as
       3, 2, 1, 0 with ``cluster_last`` on slot 0.
     - Bench run ``test=split``, latency of ``test=workload``
   * - In back-to-back windows, the third window's insertion overwrites the
       first window's peak list while its split still reads it.
     - Medium
     - Each winner's energies, centroids and peak indices are captured at the
       selector output.
     - Bench run ``test=workload``
   * - ``bist_en`` rises five cycles after a window's last beat, or falls one
       cycle before a start beat. The window is kept with wrong energies.
     - High
     - A window with any SRAM read made on the BIST pins is discarded and
       counted.
     - Bench run ``test=bist`` with the ``bist`` case
   * - ``rst_trig_n`` pulses after a read is acknowledged while ``cfg_req``
       is high. The repeated execution acknowledges the next request with the
       earlier data.
     - High
     - The front end captures on the first acknowledge, holds ``cfg_ack``
       until ``cfg_req`` falls and ignores the acknowledge from a
       ``clk_trig`` reset until that side is out of reset and its acknowledge
       is low.
     - Bench runs ``test=reset_min``, ``test=handshake``
   * - ``rst_trig_n`` falls 0.4 to 0.8 ns after the SRAM clock edge during a
       table write and moves the address inside the macro's hold window.
     - Medium
     - Flops that drive macro pins have no asynchronous reset. A synchronously
       asserted reset copy clears their enables.
     - ``scripts/check_macro_flops.py``, bench run ``test=reset_trig``
       (writes read back)
   * - A die of 2000 x 1250 um gives a 2.37 mm\ :sup:`2` core, 53.9%
       utilization and a 1.62:1 core.
     - Medium
     - Trial die 2040 x 1275 um. The outline was then recomputed from the
       area of the trial synthesis at 52%, which that die would have exceeded
       (specification, section Floorplan).
     - ``scripts/check_floorplan.py`` on the recomputed outline in
       *Trial placement*
   * - The locked ``cells`` value of 66,000 lets synthesis hold 99,000 cells.
     - Low
     - No change. The size is an estimate and the locked value only bounds
       the count. The trial synthesis came nearest to the planned size at
       P = 3, still more than twice it, so P is 3 and the planned size is
       corrected with the function kept (specification, section Size).
     - *Trial synthesis and the choice of P*
   * - The strict-minimum peak rule splits 0, 800, 300, 300, 0 into two
       peaks.
     - Medium
     - A peak is split only where the energy rises after a fall.
     - Bench run ``test=corners``
   * - After a ``clk_trig`` reset the register port can hang, depending on
       the phase of the two clocks.
     - High
     - On a ``clk_trig`` reset the front end withdraws an unacknowledged
       request, and forwards it again after the release and a low
       acknowledge.
     - Bench runs ``test=reset_min``, ``test=handshake``
   * - A strip stream that stops in mid-window keeps the block busy, so the
       tables cannot be loaded.
     - High
     - A window needs nine consecutive valid cycles, and a gap discards it.
     - Bench run ``test=protocol``
   * - The asynchronously asserted ``rst_trig_n`` is used as data in the
       ``clk_cfg`` state machine.
     - High
     - The reset indication passes a ``sync_cell``, and the front end waits
       three cycles after capture before it acknowledges, and retries if a
       reset was seen.
     - Bench runs ``test=reset_min``, ``test=handshake``
   * - A ``clk_cfg`` reset during a table write can write another word.
     - High
     - The forwarded address, data and write flag have no reset and load only
       with a new request. After the reset the front end waits for a low
       acknowledge.
     - Bench run ``test=reset_cfg``
   * - A table access that meets a rising ``bist_en`` is lost but
       acknowledged without an error.
     - Medium
     - The access completes with ``cfg_error`` when the macro's BIST select
       is high in its sampling cycle.
     - Bench run ``test=bist``
   * - Architecture change. Closes arrive in bursts (five in two beats), so
       two dividers per view needed a close queue and a fixed delay of the
       list hand-off.
     - High
     - Only the kept peaks are divided, after the top-P insertion, so neither
       the queue nor a divider sits on the close path.
     - ``model/enumerate_closes.py``, bench run ``test=corners``
   * - The SRAM datasheet allows no access in the cycle before or after a
       change of the BIST select. A gain or attenuation read, or a table
       access, is sampled one cycle before ``bist_en`` rises, and the
       window or the access is kept.
     - High
     - A window is discarded when the select is high at, one cycle before or
       one cycle after any of its read edges. A table access sampled with the
       select high gets ``cfg_error``. Since release 1.2 the select is held
       low for a cycle when it would rise at the edge where a macro samples
       a table access, so that access completes with a guaranteed result
       (specification, section Table accesses next to the BIST select). A
       ``bist_en`` pulse of one cycle stays a known limitation.
     - Bench run ``test=bist`` with the ``bist`` case (pulses at, next to and
       two cycles from every read), and ``test=bist_table`` with an SRAM model
       that spoils an access next to a change of the select (fails on
       release 1.1, ``make bench-release-1-1``)
   * - A slow master holds ``cfg_req`` after ``cfg_ack``, and a ``clk_trig``
       reset ends just before it drops the request. The ``clk_trig`` side
       executes the acknowledged request again, and a write sets its
       register again after the reset has cleared it.
     - Medium
     - After a reset the ``clk_trig`` side waits in its ARM state until it has
       seen the request low, so an acknowledged request never executes again.
     - Bench runs ``test=handshake``, ``test=reset_min``

Layout revision 1.3
===================

The plan of release 1.3, a new layout of release 1.2's RTL that routes every
strip input straight, was reviewed in the same way by one reviewer. The
five findings and what covers each are below. Release 1.3's run record is
*Release 1.3 run*.

.. list-table::
   :header-rows: 1
   :widths: 32 9 35 24

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - With the stack moved 40 um east, the strip's only TopMetal1 strap is
       VSS at 35.16 um. About 32 VDD followpins of the rows beside the
       memories reach no VDD strap, and the placer uses those rows.
     - High
     - The strip's rows run past the first VDD strap (72.96 um) with a row
       height to spare, which puts the stack at x = 88.80 um. The power grid
       stage fails on a row that no VDD and no VSS strap crosses, and the
       floorplan check on a strip without a whole VDD strap.
     - Sign-off grid, ir and lvs; the power grid stage's row check; CI's
       floorplan check (fails on release 1.2's placement)
   * - ``make base`` runs the current flow scripts, so after the move its DEF
       is no longer release 1.2's and ``[frozen]`` would compare the revision
       with itself. The north pin span starts at the stack's east end, so a
       move shifts all 210 BIST pins.
     - Medium
     - ``make release-1-2`` unpacks release 1.2's commit and runs its own
       make, and its final DEF must match the committed checksum of the
       release run. ``[frozen]`` starts from that DEF and keeps ports, pins,
       pin order and outline, with no ECO goals. The north span is placed
       from where a stack flush with the west edge would end.
     - Sign-off frozen; ``make check-views`` against the integration notes'
       pin table; CI's floorplan check of the BIST span
   * - The strip inputs cross the strip on Metal3 whatever its width, and
       about 138 nets (shared BIST and table buses, control) would want its
       north-south tracks. ``strip_u_valid`` has no input register: it meets
       the V and W valids 491 um away.
     - Medium
     - The strip is sized from the band crossings in release 1.2's route
       guides less the shared buses, which enter each channel from a buffer
       at its east mouth (162 nets, 485 buffers). The four gates that join
       the valid and start inputs are fixed in the strip at the V memory, and
       each energy input register beside its pin.
     - The run record's band crossings before and after; ``make
       check-routes``; ``make check-views``
   * - The SRAM tap step ranks candidates by straight-line distance, so a
       clock net across a memory from the SRAM's clock pin can be taken, with
       a route about 900 um round the macro.
     - Medium
     - The tap step leaves out every candidate that the new tap would make
       span a memory. After the tree builder, each clock net with pins on
       both sides of a memory has its far loads moved to a net on their side
       or to a copy of its driver there, and the stage stops on any span
       left.
     - ``make check-clocks`` (offsets at both corners); ``make check-routes``
       (fails on release 1.2's 18 spanning nets); the clock tree stage's span
       report
   * - The CI floorplan check and the specification's Placement section say
       that the stack is flush with the west core edge.
     - Low
     - Both follow the new stack in the same change: the check holds the
       stack in one column east of a strip wide enough for its crossing nets
       and a VDD strap, and the specification derives the strip.
     - CI's floorplan check on the revised placement


Release 2.0 area recovery
=========================

The plan of release 2.0, an area recovery derivative of release 1.3 with the
function held and a new outline at 52%, was reviewed by one reviewer. The
five findings and what covers each are below. The recovery's run record is
*Release 2.0 run*.

.. list-table::
   :header-rows: 1
   :widths: 32 9 35 24

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A gain read predicted from the beat counter fetches word 5 for a
       window restarted in cycle 5, so its strips 0 to 3 get the gains of
       strips 20 to 23. The first cycle after a ``rst_trig_n`` release, the
       first start after ``CONTROL.enable`` rises and a back-to-back start
       after one idle cycle fail the same way.
     - High
     - The gain read is not predicted. It is still requested from the ports
       in the beat's own cycle, and the raw strips keep their three delay
       stages, because the pin flops, the macro's read and the capture flop
       leave the read path no cycle to give.
     - The locked testbench's protocol run (premature starts) and reset_trig
       run (an access in the first cycle after the reset) on the RTL and both
       netlists; ``make lockstep`` against release 1.3 under premature
       starts and resets of both domains
   * - One split divider for all three views needs 40 cycles (38 with
       unneeded divisions skipped), against the limit of 37.
     - High
     - Not taken, and neither is the option of two dividers at a latency of
       36. Each view keeps its divider, restructured with one product stage
       and a state register for each divided slot, at the same issue order
       and latency.
     - The locked testbench's workload run (latency 34 in every window) on
       the RTL and both netlists
   * - A latency change moves which windows complete around a ``clk_trig``
       reset, a disable or a refused table write, not only around BIST.
     - Medium
     - The latency stays at 34, and the memory read cycles and the BIST
       discard rule with it, so no case's expected output changes. The model
       was not run at a second latency, and no case was regenerated.
     - The locked testbench's reset_trig, regs and bist runs; ``make
       lockstep``, which compares every port with release 1.3's RTL in every
       cycle through resets, disables, table accesses and BIST sessions
   * - The candidates of the plan reach about half of the 20% target, the
       peak finders have none, and about 9,700 synthesized cells belong to no
       listed unit.
     - Medium
     - ``scripts/area_breakdown.py`` reports area, cells and flops by unit
       and kind, and places every cell in a unit by its fanout. Each
       candidate was sized from it before work, including the peak finders'
       internals, and each change was measured by it before it was kept.
       Release 2.0 takes 849,102.4 um2 after scan replacement (1,068,686.5
       in release 1.3, 20.5% less) and 951,033.1 um2 placed (1,219,114.8,
       22.0% less).
     - The area breakdown of release 1.3's netlist and final DEF and of each
       change, in the run record
   * - The plan called the locked cell count a ceiling that release 1.3
       would break.
     - Low
     - No change. Sign-off reads the count as the planned size and bounds
       the synthesized cells at 1.5 times it (99,000).
     - Sign-off's size check on the release 2.0 netlist


Release 2.1 layout revision
===========================

The plan of release 2.1, a layout revision of release 2.0 that restores
register cloning and places the units along the data flow with the abstract
held, was reviewed before the work. The five findings and what covers each
are below. The revision's run record is *Release 2.1 run*.

.. list-table::
   :header-rows: 1
   :widths: 32 9 35 24

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The first plan gave the free south-west rows to the BIST interface
       and the strip input as well as the register port. The BIST pins are on
       the north edge and the strip input's registers are fixed in the strip,
       so about 208 raw-strip nets and the BIST nets would cross the W
       memory's rows on top of the 110 that remain.
     - High
     - Global placement fences the south-west rows for the register port and
       the configuration registers alone, the BIST interface into a band
       under its north pins and each attenuation unit north of its memory.
       The strip input is not fenced and stays in the strip and channels.
     - ``make unit-regions`` (seen to fail in ``make check-regions-script``)
       and ``make band-crossings`` on the release run's layout
   * - With the peak finders back at their mouths about 110 crossings remain
       at W, above 55. Widening the strip moves the stack and most of the
       210 north pins, which the frozen check forbids.
     - High
     - The strip is not widened. The count, the layers' use and the routes
       are recorded, and the strip's derivation is listed as open. Every pin
       is placed from a table of release 2.0's final DEF.
     - Sign-off's frozen check against release 2.0's final DEF (pins, pin
       order, outline), rebuilt by ``make release-2-0``
   * - The floorplan check derives the outline from the netlist's area, and
       the 2.0 die has a few hundred um2 to spare, so any resynthesis would
       break it.
     - High
     - The floorplan check holds release 2.0's die and core and reports the
       netlist's starting utilization.
     - CI's floorplan check, sign-off's frozen and goals checks
   * - Resetting every register that the clone patterns match reaches 389
       bits and grows the reset tree into the centre, where the worst reset
       net is already near its crosstalk margin.
     - Medium
     - No reset is added. The proof of the placed netlist folds each copy
       into its source and proves the folded netlist from a reset, then
       proves the placed netlist against the folded one with the copies
       paired by hints. No RTL changes, and the reset tree keeps its sinks.
     - CI's proofs of the placed netlist, the four-state reset runs, ``make
       lockstep`` against release 2.0, ``make control-noise``
   * - The clone stage saves a report with headers only when it finds no
       candidate or undoes every copy, which is how release 2.0 lost the
       requirement without a failing check.
     - Medium
     - The stage fails when it keeps no copy, unless ``clone_miss`` names the
       miss.
     - ``make check-clone-miss`` (in CI) runs the stage with patterns that
       match no register and passes only if it stops


Release 2.2 power recovery
==========================

The plan of release 2.2, a power recovery derivative of release 2.1 by clock
gating and skipped memory reads on release 2.1's abstract, was reviewed before
the work. The four findings and what covers each are below. The release's run
record is *Release 2.2 run*.

.. list-table::
   :header-rows: 1
   :widths: 32 9 35 24

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The latch-based gate passes an edge only if its enable was high in
       the cycle before. With the registered BIST select as the enable of
       the BIST pin registers, the first cycle of every BIST session puts
       the last session's strobes, address and data on the memories' BIST
       pins, so the write to address 0 is lost and a stray write can land.
     - High
     - The BIST pin registers' gate opens on the port's ``bist_en`` or the
       registered select, so that the pin registers load at the same edge
       as the select, as in release 2.1, and capture the port in the exit
       cycle.
     - ``test=bist`` and ``test=bist_table`` of the locked testbench on the
       RTL and both netlists, ``make lockstep`` with BIST sessions in its
       traffic and the memories' pins compared, and ``make reset-4state``
       with no unknown macro enable
   * - A control flop that must return to an idle value keeps its last
       value when it is gated. The attenuation memories' read strobes would
       stay high after R = 27 and read again at R = 28 to 32, 15 extra reads
       a window, with no result changed.
     - High
     - Strobes, valids, macro enables, handshake and counter state stay on
       the ungated clock with their asynchronous reset. Only data groups
       are gated.
     - ``make lockstep``, which compares each memory's enables in every
       cycle with release 2.1 and fails where release 2.2 enables a memory
       in a cycle in which release 2.1 did not (seen to fail on a planted
       strobe held high)
   * - A gated capture register shared by the data path, table read-back
       and BIST reads keeps a stale word when its enable follows the
       window's counters alone, and returns it on ``bist_dout`` or
       ``cfg_rdata``.
     - Medium
     - Each gate's enable covers every source that loads its group. The
       attenuation read data registers open on the data path's, the table's
       and the BIST's reads of the cycle before. The register group table in
       the run record lists the sources of every group.
     - ``make lockstep`` with table reads and BIST sessions in traffic, and
       the locked testbench's ``test=bist``, ``test=regs`` and
       ``test=bist_table``
   * - The estimate counted the gateable clock power as the saving and left
       out the memories, which gating cannot touch.
     - Medium
     - Reads of a view's gain memory for an all-zero beat and of an
       attenuation memory for an empty slot are skipped, and the gating is
       estimated per held cycle. The split's divider stages are gated stage
       by stage.
     - ``make power-breakdown`` before and after, the register group table,
       the skipped reads counted by ``make lockstep``, and sign-off's goal on
       ``power_mw``


Release 2.3 tape-out base
=========================

The plan of release 2.3, spare cells, a metal revision field and decap cells
on release 2.2's abstract, with the power judged over the workload's
back-to-back windows, was reviewed before the work. The five findings and
what covers each are below. The release's run record is *Release 2.3 run*.

.. list-table::
   :header-rows: 1
   :widths: 32 9 35 24

   * - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A cluster's 27 spare inputs on two ties give 14 and 13 loads, against
       the kit's fanout limit of 8, so every cluster fails the electrical
       check and the repair stage buffers the tie nets.
     - High
     - Four ties a cluster (three tie-low, one tie-high) hold the 27 inputs
       with 8, 8, 7 and 4 loads. Spare cells and their tie nets are
       dont_touch, so no repair buffers them.
     - Sign-off's electrical check in the release run, and ``make
       spare-cells``, which lists each tie's loads and fails above eight
   * - The scan stitch stage takes a spare scan flop, stops on its tied
       clock, or, once clocked, stitches it with its scan enable on a tie,
       so that every later bit of its chain reads 0.
     - High
     - Scan stitch, clone, the reset tree collection and the floorplan and
       scan check leave ``spare_*`` out. With a tied clock the timer lists
       the spare flops as unclocked, and the clone stage's constraint check
       stopped on them (79 register pins in the first trial). The flow's
       check now allows these pins and no other, and sign-off's constrained
       and slack checks passed a trial layout with tied clocks, so the spare
       flops keep their clocks tied and draw no clock power.
     - ``make scan-shift`` on every chain and the chain lengths against
       release 2.2's in the run record, equivalence, sign-off's constrained
       and slack checks
   * - The held 43.6 mW goal fails on the new power window, where the
       memories alone draw about 16 mW.
     - High
     - The goal is retired. Release 2.2's layout drew 56.775 mW on the
       window with the same stimulus, so the goal is 58.47 mW (3% above).
       The whole workload's figure is reported beside it.
     - Sign-off's goal on ``power_mw`` in the release run, ``make
       power-workload`` and release 2.2's window figure in the run record
   * - A 170 um grid puts a cluster within 120 um only in a straight line;
       along tracks, and round a memory, a channel cell is up to 240 um from
       its nearest cluster.
     - Medium
     - Distance is Manhattan and never across a memory. Each gain channel
       has its own row of clusters along its centre line, and the grid is
       spread evenly so that no core edge is more than half a pitch from a
       row or column.
     - ``make spare-cells`` (limit 170 um), seen to fail by ``make
       check-spare-drop`` on the layout without channel U's clusters (in CI
       on the placed design)
   * - The revision's tie-high drives nothing, so synthesis removes it and
       placement puts it anywhere; a check of the read data cones alone
       passes without it.
     - Medium
     - A keep attribute on the tie-high and a kept hierarchy on the
       ``metal_revision`` wrapper. The eight ties stand as four fixed,
       abutting pairs placed before global placement and kept from repair.
       The check counts the pairs and each bit's net on its tie-low as well
       as the read data flops' cones.
     - ``make check-revision`` (in CI on the placed design and in the
       release run), ``make check-revision-faults`` with a bit tied to a
       constant and a tie-high missing, and the testbench's reset check of
       ``STATUS``
