=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second review of
the same kind gave the six cases that follow the first nine. The last row is
the change of architecture that replaced the first fix of the close backlog.
Bench runs are runs of the top-level testbench, and the ``runs/`` records are
the project's run records.

+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| Case                                         | Severity | Fix, or reason for none                      | Covered by                           |
+==============================================+==========+==============================================+======================================+
| One beat can close three peaks, at the       | High     | The top-P insertion takes up to three closes | ``model/enumerate_closes.py``, bench |
| window end (U strips 31 to 35 = 500, 0, 500, |          | per beat, and only the kept peaks are        | run ``test=corners``                 |
| 0, 500) or in mid-window (strips 18 to 23 =  |          | divided (last row).                          |                                      |
| 800, 300, 800, 0, 300, 0), against two       |          |                                              |                                      |
| centroid dividers per view.                  |          |                                              |                                      |
+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| Three channels of 115 um under the gain      | High     | Channels of about 180 um, at about 60% local | runs/ record of the trial placement  |
| SRAMs need 97% density for 11,000 cells      |          | density. The stack is 733 um of the 1235 um  | (channel density, overflow at the    |
| before hold buffers, and each has one exit   |          | core height.                                 | mouths),                             |
| for about 310 nets.                          |          |                                              | ``scripts/check_floorplan.py``       |
+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| Four clusters share U peak 0. Slot 0's share | Medium   | Products start as winners appear, only slots | bench run ``test=split``, latency of |
| needs the other three, so with slot 0 sent   |          | 3, 2 and 1 are divided, and the earliest     | ``test=workload``                    |
| first, slot 3 left at cycle 36 or 37.        |          | slot of a group takes the remainder. Slots   |                                      |
|                                              |          | leave as 3, 2, 1, 0 with ``cluster_last`` on |                                      |
|                                              |          | slot 0.                                      |                                      |
+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| In back-to-back windows, the third window's  | Medium   | Each winner's energies, centroids and peak   | bench run ``test=workload``          |
| insertion overwrites the first window's peak |          | indices are captured at the selector output. |                                      |
| list while its split still reads it.         |          |                                              |                                      |
+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| ``bist_en`` rises five cycles after a        | High     | A window with any SRAM read made on the BIST | bench run ``test=bist``              |
| window's last beat, or falls one cycle       |          | pins is discarded and counted.               |                                      |
| before a start beat. The window is kept with |          |                                              |                                      |
| wrong energies.                              |          |                                              |                                      |
+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| ``rst_trig_n`` pulses after a read is        | High     | The front end captures on the first          | bench runs ``test=reset_min``,       |
| acknowledged while ``cfg_req`` is high. The  |          | acknowledge, holds ``cfg_ack`` until         | ``test=handshake``                   |
| repeated execution acknowledges the next     |          | ``cfg_req`` falls and ignores the            |                                      |
| request with the earlier data.               |          | acknowledge from a ``clk_trig`` reset until  |                                      |
|                                              |          | that side is out of reset and its            |                                      |
|                                              |          | acknowledge is low.                          |                                      |
+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| ``rst_trig_n`` falls 0.4 to 0.8 ns after the | Medium   | Flops that drive macro pins have no          | ``scripts/check_macro_flops.py``,    |
| SRAM clock edge during a table write and     |          | asynchronous reset. A synchronously asserted | bench run ``test=reset_trig``        |
| moves the address inside the macro's hold    |          | reset copy clears their enables.             | (writes read back)                   |
| window.                                      |          |                                              |                                      |
+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| A die of 2000 x 1250 um gives a 2.37 mm\     | Medium   | Trial die 2040 x 1275 um with a 2000 x 1235  | ``scripts/check_floorplan.py`` on    |
| :sup:`2` core, 53.9% utilization and a       |          | um core (2.47 mm\ :sup:`2`), recomputed at   | the trial placement                  |
| 1.62:1 core.                                 |          | RTL freeze.                                  |                                      |
+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| The locked ``cells`` value of 66,000 lets    | Low      | No change. The size is an estimate and the   | runs/ record of the trial synthesis  |
| synthesis hold 99,000 cells.                 |          | locked value only bounds the count. The      |                                      |
|                                              |          | specification keeps the planned 33,000, and  |                                      |
|                                              |          | the trial synthesis sets P against it.       |                                      |
+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| The strict-minimum peak rule splits 0, 800,  | Medium   | A peak is split only where the energy rises  | bench run ``test=corners``           |
| 300, 300, 0 into two peaks.                  |          | after a fall.                                |                                      |
+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| After a ``clk_trig`` reset the register port | High     | On a ``clk_trig`` reset the front end        | bench runs ``test=reset_min``,       |
| can hang, depending on the phase of the two  |          | withdraws an unacknowledged request, and     | ``test=handshake``                   |
| clocks.                                      |          | forwards it again after the release and a    |                                      |
|                                              |          | low acknowledge.                             |                                      |
+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| A strip stream that stops in mid-window      | High     | A window needs nine consecutive valid        | bench run ``test=protocol``          |
| keeps the block busy, so the tables cannot   |          | cycles, and a gap discards it.               |                                      |
| be loaded.                                   |          |                                              |                                      |
+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| The asynchronously asserted ``rst_trig_n``   | High     | The reset indication passes a ``sync_cell``, | bench runs ``test=reset_min``,       |
| is used as data in the ``clk_cfg`` state     |          | and the front end waits three cycles after   | ``test=handshake``                   |
| machine.                                     |          | capture before it acknowledges, and retries  |                                      |
|                                              |          | if a reset was seen.                         |                                      |
+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| A ``clk_cfg`` reset during a table write can | High     | The forwarded address, data and write flag   | bench run ``test=reset_cfg``         |
| write another word.                          |          | have no reset and load only with a new       |                                      |
|                                              |          | request. After the reset the front end waits |                                      |
|                                              |          | for a low acknowledge.                       |                                      |
+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| A table access that meets a rising           | Medium   | The access completes with ``cfg_error`` when | bench run ``test=bist``              |
| ``bist_en`` is lost but acknowledged without |          | the macro's BIST select is high in its       |                                      |
| an error.                                    |          | sampling cycle.                              |                                      |
+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
| Architecture change. Closes arrive in bursts | High     | Only the kept peaks are divided, after the   | ``model/enumerate_closes.py``, bench |
| (five in two beats), so two dividers per     |          | top-P insertion, so neither the queue nor a  | run ``test=corners``                 |
| view needed a close queue and a fixed delay  |          | divider sits on the close path.              |                                      |
| of the list hand-off.                        |          |                                              |                                      |
+----------------------------------------------+----------+----------------------------------------------+--------------------------------------+
