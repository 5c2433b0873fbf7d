=====================
macroom-ecf interface
=====================

The block has four groups of ports. Strip energies enter on the west edge and
cluster words leave on the east edge, both on ``clk_trig``. The register port
on the south edge runs on ``clk_cfg``, and the BIST port on the north edge
runs on ``clk_trig``. Every input is sampled at the rising edge of its clock
and every output changes after it. The window rules are given in the section
Windows, errors and control of *macroom-ecf specification*, which also gives
the arithmetic, the latency L and each reset's minimum length.

Ports
=====

=============================================  ===  =====  =========  ======================================================
Port                                           Dir  Width  Clock      Description
=============================================  ===  =====  =========  ======================================================
``clk_trig``                                   in   1                 125 MHz data clock
``clk_cfg``                                    in   1                 25 MHz register port clock, asynchronous
``rst_trig_n``, ``rst_cfg_n``                  in   1                 Active-low resets of the two domains
``strip_u_valid``, ``_v_valid``, ``_w_valid``  in   1      clk_trig   Beat valid, one per view
``strip_u_start``, ``_v_start``, ``_w_start``  in   1      clk_trig   First beat of a window
``strip_u_energy``, ``_v_energy``,             in   52     clk_trig   Four 13-bit energies. Lane k is bits 13k+12:13k and
``_w_energy``                                                         carries strip 4 x beat + k.
``cluster_valid``                              out  1      clk_trig   High in the four slot cycles of a window
``cluster_last``                               out  1      clk_trig   High on slot 0, the last one out
``cluster_word``                               out  64     clk_trig   Cluster slot
``cfg_req``                                    in   1      clk_cfg    Request level
``cfg_write``                                  in   1      clk_cfg    1 for a write, 0 for a read
``cfg_addr``                                   in   16     clk_cfg    Word address
``cfg_wdata``                                  in   32     clk_cfg    Write data
``cfg_ack``                                    out  1      clk_cfg    Acknowledge level
``cfg_error``                                  out  1      clk_cfg    Access refused or unmapped, valid with ``cfg_ack``
``cfg_rdata``                                  out  32     clk_cfg    Read data, valid with ``cfg_ack``. It is 0 on an
                                                                      error and on writes.
``bist_en``                                    in   1      clk_trig   Puts all six SRAMs on their BIST pins
``bist_men``                                   in   6      clk_trig   Memory enables. Bits 0 to 2 are gain U, V, W and
                                                                      bits 3 to 5 attenuation U, V, W.
``bist_wen``, ``bist_ren``                     in   1      clk_trig   Write and read strobes
``bist_addr``                                  in   9      clk_trig   Word address (gain memories use bits 5:0)
``bist_din``, ``bist_bm``                      in   64     clk_trig   Write data and bit mask (attenuation memories use
                                                                      bits 31:0)
``bist_dout``                                  out  64     clk_trig   Read data
``scan_en``, ``scan_mode``                     in   1                 Shift enable, test mode
``scan_in``, ``scan_out``                      in,  8                 Seven ``clk_trig`` chains (0 to 6) and one
                                               out                    ``clk_cfg`` chain (7)
=============================================  ===  =====  =========  ======================================================

The strip ports have no ready signal and the cluster ports take no
back-pressure. Outside the four slot cycles of a kept window,
``cluster_valid``, ``cluster_last`` and ``cluster_word`` are 0. For timing,
the strip inputs arrive 3.2 ns after ``clk_trig``, the cluster outputs are
taken 3.6 ns before it, the BIST port has 4.0 ns each way and the register
port 20 ns each way of ``clk_cfg``.

Register port
=============

The register port uses a four-phase handshake:

#. The master drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and
   raises ``cfg_req``. It holds them stable while ``cfg_req`` is high.
#. The block raises ``cfg_ack``, with ``cfg_rdata`` and ``cfg_error`` valid
   while it stays high.
#. The master drops ``cfg_req``.
#. The block drops ``cfg_ack``. The master raises the next request only
   after it has seen ``cfg_ack`` low.

The ``clk_cfg`` front end takes the request at a clock edge. This is the
first edge that samples ``cfg_req`` high from the fourth edge after the one at
which ``cfg_ack`` falls or at which the domain leaves reset, or from the
second after ``cfg_ack`` falls if a ``clk_trig`` reset has already cleared the
acknowledge. At that edge the front end copies ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` into hold registers, which have no reset and load only when a
new request is taken. It forwards a request level through a two-flop
synchronizer into ``clk_trig``, where the access executes and raises an
acknowledge level. That level returns through a second synchronizer. On its
rise the front end captures the read data and error, waits three ``clk_cfg``
cycles and then raises ``cfg_ack``, unless a ``clk_trig`` reset was seen since
the request was forwarded. The ``clk_trig`` side leaves reset in its ARM state
and takes a request only after it has seen the forwarded request low.

The cycle counts below are counted in ``clk_cfg`` edges from the edge that
takes ``cfg_req``. The range covers the uncertainty of the synchronizers. The
shortest period assumes a master that drops ``cfg_req`` in the cycle in which
``cfg_ack`` rises and raises the next request in the cycle in which
``cfg_ack`` falls. The master must still wait for ``cfg_ack`` rather than
count.

==================================================================  ============================  ====================================
Access                                                              ``cfg_ack`` rises at edge     Shortest period, ``clk_cfg`` periods
==================================================================  ============================  ====================================
Register, or a table access refused because the block is not idle   6 (6 to 8)                    11
Table                                                               7 (7 to 8)                    12
==================================================================  ============================  ====================================

Registers
=========

The registers live in ``clk_trig``. Unused bits read 0 and are ignored on
writes. Registers marked idle only can be read at any time, but a write
executes only when the block is idle (``STATUS.idle`` = 1). A ``CONTROL``
write executes in every state and always writes ``enable``, so set bit 0 as
you want it when you clear the counters.

==============  =====================  ==========  ===========  =================================================
Address         Name                   Access      Reset        Contents
==============  =====================  ==========  ===========  =================================================
0x0000          ``ID``                 R                        0x4D454346
0x0001          ``CONTROL``            RW          0            Bit 0 ``enable``. Bit 1 ``clear_counters``, where
                                                                a 1 clears the three counters. It reads 0.
0x0002          ``STATUS``             R                        Bit 0 ``idle``, bit 1 ``busy`` (a window open or
                                                                in flight), bit 2 ``bist_active`` (the
                                                                registered ``bist_en``), bit 3 ``enable``,
                                                                bits 31:28 ``metal_revision``
0x0003..0x0005  ``THRESHOLD_U``,       RW, idle    0            Bits 15:0, strip energy threshold
                ``_V``, ``_W``         only
0x0006          ``SUM_TARGET``         RW, idle    0            Bits 9:0, S
                                       only
0x0007          ``SUM_TOLERANCE``      RW, idle    0            Bits 9:0, T
                                       only
0x0008          ``DISCARDED_WINDOWS``  R           0            Bits 15:0, saturating count
0x0009          ``IGNORED_BEATS``      R           0            Bits 15:0, saturating count
0x000A          ``DROPPED_PEAKS``      R           0            Bits 15:0, saturating count of all views
==============  =====================  ==========  ===========  =================================================

``STATUS.metal_revision`` tells software which metal revision of the block it
runs on. It reads 0 in releases 2.3 and 2.4 and in every earlier release, where bits
31:28 read 0. Each bit is driven by a tie-low cell that stands beside an
unused tie-high cell, so a metal-only change sets a bit by moving its net
from the tie-low to the tie-high, a Via1 and Metal2 edit, and leaves the base
layers as they are. Each such change gives the field its next value.

The tables are reached through the SRAMs' functional port and take both reads
and writes only when the block is idle. Their contents are kept through
either reset and are undefined after power-up. View x is 0, 1 or 2 for U, V
or W.

======================================  ==================================================================
Address                                 Contents
======================================  ==================================================================
0x1000 + 0x100 x + 2n + h               Gain memory x, word n (0 to 63). Half h = 0 is bits 31:0 and
                                        h = 1 is bits 63:32. A write changes only that half.
0x2000 + 0x200 x + n                    Attenuation memory x, word n (0 to 511). Bits 31:16 are the
                                        factor and bits 15:0 the slope.
======================================  ==================================================================

An access completes with ``cfg_error`` = 1, changes nothing and returns
``cfg_rdata`` = 0 in these cases:

* a write to ``ID``, ``STATUS`` or a counter,
* any access to an unmapped address, which is every address not listed above,
* a write to an idle-only register or any table access while the block is not
  idle,
* a table access that the macro samples while its BIST select is high.

To load the tables, clear ``CONTROL.enable``, wait until ``STATUS.idle`` reads
1, and make sure that ``bist_en`` stays low until you are done.

BIST port
=========

Every ``bist_*`` input is registered once at the north edge. The registered
``bist_en`` is the BIST select of all six macros, the registered
``bist_men[m]`` enables memory m, and the strobes, address, data and mask are
shared. An access is taken when ``bist_en`` is high in the same cycle as the
strobes, and each memory whose ``bist_men`` bit is set takes part.

* A read whose strobes are on the ports in cycle t gives its data on
  ``bist_dout`` in cycle t + 4. The word comes from the lowest-numbered memory
  enabled in that read, and an attenuation word is zero-extended.
  ``bist_dout`` is 0 after a ``clk_trig`` reset and holds the word of the last
  BIST read until the next one arrives. A read with no ``bist_men`` bit set
  gives no word, and ``bist_dout`` holds.
* A write in cycle t is made at the ``clk_trig`` edge that ends cycle t + 1,
  in every bit whose ``bist_bm`` bit is 1. A read in cycle t + 1 or later
  returns the new data.
* Both strobes in one cycle make a write-through, as the macro defines it.

The SRAM datasheet of the IHP SG13G2 kit (Operation Tables) allows no access
in the cycle before or after a change of the BIST select. All ``bist_*``
inputs pass the same register, so keep ``bist_wen``, ``bist_ren`` and
``bist_men`` low in the last cycle before and the first cycle after each
change of ``bist_en``, and in the first two cycles after ``bist_en`` rises.
The second cycle after a rise is needed since release 1.2: the block holds
the select low for one cycle when it would rise at the edge where a macro
samples a table access. If ``bist_en`` is high when ``clk_trig`` leaves
reset, the first cycle out of reset counts as the cycle in which ``bist_en``
rises. The fall of the select in a ``clk_trig`` reset needs no such gap,
because no access that the port has taken is at a macro at the edge at which
it falls or at the edge after (section Resets at the ports). Once raised,
``bist_en`` stays high for at least two cycles. Functional reads next to a
change discard their window, and table accesses next to a change are covered
in Where requests meet. The specification's section Known limitation states
what the block cannot withdraw.

Resets at the ports
===================

The logic of each domain leaves reset at the second rising edge of its clock
after its reset pin rises. The cycle that this edge starts is the first in
which the domain accepts a transfer.

============================  ===============================================  ============================================
Ports                         While ``rst_trig_n`` is low                      While ``rst_cfg_n`` is low
============================  ===============================================  ============================================
Strip inputs                  Ignored and not counted                          Unaffected
Cluster outputs               0                                                Unaffected
Register port                 A request waits. It executes and is              ``cfg_ack`` is low and ``cfg_req`` is
                              acknowledged after the release.                  ignored.
BIST port                     Ignored from the third ``clk_trig`` edge of the  Unaffected
                              reset. An access taken at the second edge
                              reaches the macros at the third and is carried
                              out. The select falls at the fourth edge.
============================  ===============================================  ============================================

A ``clk_trig`` reset returns every register and counter to its reset value
and keeps the SRAM contents. A ``clk_cfg`` reset leaves the registers, the
tables and the data path as they are.

Where requests meet
===================

Each case below gives the outcome, or states that the order is free. A
register request executes in a ``clk_trig`` cycle that the master cannot
choose, because it crosses two synchronizers. Where a case depends on that
cycle, both outcomes are allowed and the block gives one of them whole.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Idle-only write or table access while enabled, while a window is open
       or in flight, or while ``bist_en`` is registered high
     - ``cfg_error``, nothing changes, ``cfg_rdata`` = 0. Register reads and
       ``CONTROL`` writes execute in every state.
   * - Table access meeting a rising ``bist_en``
     - If the registered ``bist_en`` is high in the cycle whose closing edge
       samples the access in the macro (``bist_en`` high at the ports one
       cycle earlier), the access has no effect and completes with
       ``cfg_error``. If the macro samples the access at the edge that
       registers the rise, the select is held low for one more cycle and the
       access completes normally. Earlier accesses complete normally. The
       specification's section Table accesses next to the BIST select gives
       the outcome at each edge.
   * - Table access meeting a falling ``bist_en``
     - Refused with ``cfg_error`` and no effect if the macro samples it up
       to two edges after the edge that registers the fall; completes
       normally from the third. A ``bist_en`` pulse of one cycle is outside
       the BIST port's rules (specification, section Known limitation).
   * - ``CONTROL`` write meeting a start beat
     - ``enable`` is sampled in the start beat's own cycle. A start beat near
       the write is either accepted and its window kept whole, or ignored
       with its beats counted. The order is free. Clearing ``enable`` never
       cuts a window that is already open.
   * - Register read meeting counter events
     - The value read is the count in the execution cycle. The order against
       events in the neighbouring cycles is free.
   * - ``clear_counters`` meeting counter events
     - The counters are 0 after the execution cycle, and an event in that
       same cycle is not counted. The order against events in the
       neighbouring cycles is free.
   * - Counter saturation
     - A counter stops at 0xFFFF and holds until it is cleared or
       ``rst_trig_n`` is asserted. ``DROPPED_PEAKS`` can add several peaks at
       once and also stops at 0xFFFF.
   * - BIST during windows
     - A window with a read next to the BIST select, as the specification's
       section Windows, errors and control defines it, is discarded and
       counted. Windows before and after it are exact, and the BIST accesses
       themselves are unaffected.
   * - Data path reads meeting table writes, or two register requests
     - They never meet. Table accesses need the block idle, and the
       handshake carries one request at a time.
   * - Request during ``rst_cfg_n``
     - Ignored, with ``cfg_ack`` low. If ``cfg_req`` is still high after the
       front end has seen the acknowledge low, it is taken as a new request.
   * - ``rst_cfg_n`` during a forwarded request
     - The ``clk_trig`` side executes the request with its own address and
       data, or does not execute it. It never writes another word, because
       the hold registers have no reset. If ``cfg_req`` is still high after
       the release, the request is taken again and can execute twice, which
       leaves the same state because writes are idempotent.
   * - Request during ``rst_trig_n``
     - The request waits and is executed after the release.
   * - ``rst_trig_n`` falls more than two ``clk_cfg`` periods before the
       edge that would raise ``cfg_ack``
     - The front end withdraws the request, waits for the release and a low
       acknowledge, and forwards it again. The request executes after the
       release and ``cfg_ack`` carries the result of that execution, so a
       read returns the reset value. A table write that the reset cuts after
       its decode cycle may already have reached the macro, so the word then
       holds its old or its new data, whatever the later execution returns.
   * - ``rst_trig_n`` falls within the last two ``clk_cfg`` periods before
       the edge that raises ``cfg_ack``
     - The two-flop synchronizer may not show the reset in time. Either the
       request is sent again as above, or ``cfg_ack`` carries the result of
       the execution before the reset. A read returns either the old or the
       reset value.
   * - ``rst_trig_n`` while ``cfg_ack`` is high
     - The request is complete and is never executed again. After the
       release the ``clk_trig`` side waits in its ARM state until the master
       drops ``cfg_req``. A register that the write set holds its reset
       value.
   * - ``rst_trig_n`` after ``cfg_req`` falls
     - The next request waits until the ``clk_trig`` side is out of reset and
       the acknowledge is low.
   * - BIST access during ``rst_trig_n``
     - Taken up to the second ``clk_trig`` edge of the reset and ignored
       from the third. An access taken at the second edge reaches the macros
       at the third and is carried out, so a write there reads back as
       written, and the select falls at the fourth edge. ``bist_dout`` is 0
       from the fall of ``rst_trig_n``, so a read still in flight gives no
       word.
   * - ``rst_trig_n`` shorter than its minimum
     - The front end can miss it, and the port then waits until ``rst_cfg_n``
       is asserted (see Resets in the specification).

Protocol errors
---------------

The block never stalls on an error. Strip port errors discard the window
(as the specification's section Windows, errors and control defines) and the
block is ready for a start beat in the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Error
     - Outcome
   * - Gap of one or more cycles within beats 1 to 8
     - The window is discarded and counted. Later beats of it are counted
       as ignored.
   * - Views disagree on valid or start
     - A mismatch. In an open window it discards the window. The cycle is
       counted as ignored if any valid is high.
   * - Start beat before beat 8
     - The open window is discarded, and the start beat opens the next one
       if ``enable`` is 1.
   * - Beats outside a window, or a start beat while disabled
     - Ignored and counted.
   * - ``cfg_addr``, ``cfg_write`` or ``cfg_wdata`` changed while ``cfg_req``
       is high
     - The request executes with the values that the front end took with
       it.
   * - ``cfg_req`` raised again before ``cfg_ack`` is low
     - The front end takes it only after it has seen its acknowledge low.
