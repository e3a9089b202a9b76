Albizia-DEMOD interface
=======================

This page describes what you see at the ports and registers of ``demod_slice``:
the streams, the AHB-Lite registers, the resets, and the outcome wherever two
requests can meet. The arithmetic behind the decoded bits is in the
specification.

Ports
-----

==================== ===== ===== ============ ===== ==================================================
Port                 Dir   Width Clock        Edge  Function
==================== ===== ===== ============ ===== ==================================================
``clk_core``         in    1                  south Core clock, 80 MHz
``rst_core_n``       in    1     async        south Core reset, asserted low
``clk_fabric``       in    1                  south AHB clock HCLK, 50 MHz
``rst_fabric_n``     in    1     clk_fabric   south AHB reset HRESETn, asserted low
``smp_valid``        in    1     clk_core     west  Sample beat valid
``smp_ready``        out   1     clk_core     west  Sample beat accepted when high with valid
``smp_data``         in    32    clk_core     west  {Q1, I1, Q0, I0}, I0 in bits 7:0
``smp_first``        in    1     clk_core     west  First beat of a burst
``smp_last``         in    1     clk_core     west  Last beat of a burst
``dec_valid``        out   1     clk_core     east  Output word valid
``dec_ready``        in    1     clk_core     east  Output word accepted when high with valid
``dec_data``         out   32    clk_core     east  Header or decoded bits, first bit in bit 0
``dec_first``        out   1     clk_core     east  Header word of a burst
``dec_last``         out   1     clk_core     east  Last word of a burst
``hsel``             in    1     clk_fabric   south AHB select
``haddr``            in    12    clk_fabric   south AHB address, 4 KB window
``htrans``           in    2     clk_fabric   south AHB transfer type
``hsize``            in    3     clk_fabric   south AHB transfer size
``hwrite``           in    1     clk_fabric   south AHB write
``hwdata``           in    32    clk_fabric   south AHB write data
``hready``           in    1     clk_fabric   south AHB bus ready
``hrdata``           out   32    clk_fabric   south AHB read data
``hreadyout``        out   1     clk_fabric   south AHB slave ready
``hresp``            out   1     clk_fabric   south AHB response, 1 for ERROR
``scan_en``          in    1                  north Scan shift enable, low in functional mode
``test_mode``        in    1                  north Test mode, low in functional mode
``scan_in``          in    8                  north Scan chain inputs
``scan_out``         out   8                  north Scan chain outputs
==================== ===== ===== ============ ===== ==================================================

Every output is driven from a register. ``scan_out`` is low in functional mode.

Sample stream
-------------

A beat moves on a rising ``clk_core`` edge at which ``smp_valid`` and
``smp_ready`` are both high. A burst is 16 to 1,024 beats from one with
``smp_first`` to one with ``smp_last``; the specification lists how other framing
is dropped and counted. ``smp_ready`` is high while the input buffer can take a
beat:

- between bursts, when the sample buffer is free and ``CTRL.HOLD`` is low;
- inside a burst and while discarding, on every cycle;
- low from the last beat of a legal burst until the demodulator's last pass over
  it has ended, so the next burst loads while the previous burst's last decoder
  pass runs;
- low during a core reset and in the first cycle after it.

``smp_ready`` does not depend on ``smp_valid`` in the same cycle. A beat offered
while ``smp_ready`` is low waits; the input buffer never drops a beat that it did
not accept.

Output stream
-------------

A word moves on a rising ``clk_core`` edge at which ``dec_valid`` and ``dec_ready``
are both high. While ``dec_valid`` is high and ``dec_ready`` low, ``dec_data``,
``dec_first`` and ``dec_last`` hold. Each burst sends its header word with
``dec_first``, then its data words, the last with ``dec_last``. Bursts leave in
the order in which they arrived. ``dec_ready`` can stay low for any time; the
block then stops decoding between windows and, once its output queue and the
next burst's sample buffer are full, holds ``smp_ready`` low.

Registers
---------

The registers are 32 bits wide, at word addresses. Accesses of another size,
accesses to addresses not listed, and writes to read-only registers end with an
ERROR response and change nothing. All registers except ``FSTATUS`` live in the
core domain and are reached through the crossing described below.

=========== ========= ====== ============ ================================================
Address     Name      Access Reset        Fields
=========== ========= ====== ============ ================================================
0x000       CTRL      RW     0x00000000   bit 0 HOLD: accept no new burst
0x004       ITER      RW     0x00000004   bits 3:0 iteration count, 1 to 8
0x008       STATUS    RO     0x00000000   bit 0 BUSY, bit 1 LOADING, bit 2 HELD,
                                          bit 3 DROPPED (from release 1.6)
0x00C       BURSTS    RO     0x00000000   bits 15:0 legal bursts accepted, wrapping
0x010       DROPS     RO     0x00000000   bits 15:0 drop count, saturating
0x014       FSTATUS   RW1C   0x00000001   bit 0 CORE_RESET: the core was reset (fabric domain)
0x100-0x13C WAVE0-15  RW     nominal      waveform table entry 4a + b, {wQ1, wI1, wQ0, wI0}
=========== ========= ====== ============ ================================================

Bits that the table does not list read as 0, and writes to ``CTRL`` and
``FSTATUS`` ignore them.

- ``STATUS.BUSY`` is high from the first accepted beat of a burst until the last
  decoder pass of the last burst has ended, and while the buffer discards the
  rest of an overlong burst. A dropped burst holds ``BUSY`` from its first
  accepted beat until it is dropped. ``LOADING`` is high inside a burst.
  ``HELD`` is high when ``CTRL.HOLD`` is set and no burst is loading.
- A write to ``ITER`` whose 32-bit value is outside 1 to 8 (0x15 included) ends
  with ERROR and changes nothing.
- A write to ``ITER`` or to a ``WAVE`` entry while ``STATUS.BUSY`` is high ends with
  ERROR and changes nothing. The core decides this in the cycle in which it
  performs the access. If the first beat of a burst is accepted in that same
  cycle, the write is performed, and applies to that burst. Software that needs a
  defined order sets ``CTRL.HOLD``, waits until ``STATUS.BUSY`` is low, writes, and
  clears ``HOLD``.
- ``CTRL.HOLD`` is read by the input buffer between bursts. A burst whose first
  beat was accepted in or before the cycle in which the write is performed runs
  to its end. While the buffer discards the rest of an overlong burst, a beat
  with ``smp_first`` still starts a new burst. Writes to ``CTRL`` are accepted
  while busy.
- ``BURSTS`` counts a burst when its last beat is accepted, and wraps from
  0xFFFF to 0. ``DROPS`` counts as the specification's burst framing section
  says, up to two drops in one cycle. From release 1.3 it saturates: a cycle
  whose drops would take it past 0xFFFF leaves it at 0xFFFF, so 0xFFFE and two
  drops also give 0xFFFF, and it stays there until a core reset. Releases 1.0 to
  1.2 wrap ``DROPS`` like ``BURSTS``, so software that must tell the releases
  apart reads 0xFFFF as "at least 65,535 drops" only from release 1.3.
- ``STATUS.DROPPED`` (release 1.6) tells software at each poll whether bursts
  were dropped since its last read of ``STATUS``, without keeping the last
  ``DROPS`` count. It is set at the end of every cycle in which at least one drop
  is counted, also while ``DROPS`` stands at 0xFFFF. A read of ``STATUS`` that the
  core performs returns the bit and clears it, unless a drop is counted in that
  same cycle: the bit then stays set, so the next read returns 1 again, and no
  drop goes unseen. An access that the core does not perform (an ERROR because
  the core was not ready, or an access of the wrong size, which the bridge
  refuses) leaves the bit as it is, as do reads and writes of every other
  register. A core reset clears it. A fabric reset alone leaves it as it is; a
  ``STATUS`` read that the core performed before a fabric reset cut off its
  response has cleared the bit, and that drop is then seen only in ``DROPS``.
  Releases 1.0 to 1.5 read 0 in bit 3.
- The iteration count of a burst is taken from ``ITER`` when its last beat is
  accepted, and the header word reports it.
- ``FSTATUS`` is answered by the bridge itself, with no crossing, so it can be read
  while the core is in reset. ``CORE_RESET`` is set whenever the bridge sees
  ``core_ready`` low (within the clock bounds of Crossing to the core, every core
  reset sets it), and is cleared by writing 1. It is set after a fabric reset,
  because the core's acknowledge state is unknown then.

AHB transfers
-------------

The slave takes a transfer in the address phase when ``hsel``, ``htrans[1]`` and
``hready`` are high. ``hsize`` must be 2 (word). The data phase of every core
register access has wait states while the access crosses to the core and back;
an ``FSTATUS`` access takes one wait state. An ERROR response takes the usual two
cycles, the first with ``hreadyout`` low. ``hrdata`` is valid in the last cycle of
an OKAY read and is zero otherwise.

OKAY means that the access was performed. ERROR means that it was not, or that
a core reset has since returned the register to its reset value. An access that
the core performed shortly before a core reset can still end with OKAY; the
register is then back at its reset value and ``FSTATUS.CORE_RESET`` is set, so
software that sees that bit set programs the block again.

Crossing to the core
--------------------

The bridge loads the address, write flag and data on the edge that raises a
request level, and holds them until it raises the next request. A two-flop
synchronizer brings the request into the core domain, where the register file
performs the access in one cycle and raises an acknowledge level, which a
two-flop synchronizer brings back. The bridge then drops the request,
and the core drops the acknowledge once it sees the request low. The held
address, data, write flag, read data and response have no reset.

The core drives a ``core_ready`` level to the bridge through a synchronizer.

- The core holds ``core_ready`` low from a core reset until at least 16
  ``clk_core`` cycles after the reset has ended, and then until it has seen the
  request low. It takes no request while ``core_ready`` is low.
- The bridge raises no request while it sees ``core_ready`` low, and ends with
  ERROR any access during which it sees ``core_ready`` low, outside its wait
  after its own reset.
- After its own reset, the bridge raises no request for 16 ``clk_fabric``
  cycles, and then until it sees the acknowledge low. A transfer that arrives
  meanwhile is captured and waits with ``hreadyout`` low. An access that the
  reset cut is thus performed by the core as itself or not at all, and its
  acknowledge never ends the next transfer.
- After an ERROR, the bridge raises no request until it sees the acknowledge low.

All of this holds within the clock bounds that the integration notes give under
Clock domain crossings, and only there.

Resets
------

``rst_core_n`` is synchronized on both edges, so the core and its stream ports
enter and leave reset on ``clk_core`` edges. ``clk_core`` must run for at least three
cycles while ``rst_core_n`` is low. In ``test_mode`` the synchronizer is bypassed.
``rst_fabric_n`` is released by the system on a ``clk_fabric`` edge and is used
directly, so the first transfer after it is taken.

======================= =========================================================
Reset                   Effect
======================= =========================================================
``rst_core_n`` alone    The burst in progress is abandoned, the sample and output
                        buffers are cleared, the registers and the waveform
                        table return to their reset values, and ``smp_ready``
                        and ``dec_valid`` are low. ``core_ready`` falls, so a
                        pending or later AHB access to a core register ends with
                        ERROR until the handshake has recovered. The next burst
                        that arrives after the reset is decoded normally, and its
                        output starts with its header. A burst cut off in its
                        output is not completed, so the frame assembler sees a
                        header before any ``dec_last`` and can drop the partial
                        frame.
``rst_fabric_n`` alone  The bridge returns to idle and ``FSTATUS.CORE_RESET`` is
                        set. The core carries on with its burst and keeps its
                        registers. An access that was pending in the core
                        completes there, but its response is lost with the reset.
                        The first transfer after the reset is captured.
======================= =========================================================

No port accepts a transfer while the logic behind it is in reset: ``smp_ready``,
``dec_valid`` and ``hreadyout`` are held as above. ``hreadyout`` is high and
``hresp`` low while ``rst_fabric_n`` is low.

Requests that can meet
----------------------

======================================== ==================================================
Case                                     Outcome
======================================== ==================================================
Table or ``ITER`` write while busy       ERROR, nothing changes
Table or ``ITER`` write in the cycle of  Performed, applies to that burst
a burst's first beat
``HOLD`` set while a burst loads         That burst completes; no new burst starts
``HOLD`` set in the cycle of a first     The burst is accepted and completes
beat
Core reset during a pending access       ERROR, or OKAY if the core performed it
                                         just before; the register is at its
                                         reset value, ``FSTATUS.CORE_RESET`` set
Core reset in mid-output                 Partial frame, then the next burst's header
Fabric reset during a pending access     No response; the core may have performed it
Fabric reset while ``core_ready`` is     The first transfer after the fabric reset
low after a core reset, or core reset    ends with ERROR, or with OKAY if the core has
during the bridge's wait after a         recovered by the end of the bridge's wait
fabric reset                             (it is then performed after the core reset);
                                         ``FSTATUS.CORE_RESET`` is set either way
Output backpressure                      Decoding stops between windows, then input
                                         stops; nothing is lost
``smp_first`` inside a burst             Burst so far dropped and counted, new burst
                                         starts
Drop counted in the cycle in which the   The read returns the bit as it was;
core performs a ``STATUS`` read          ``DROPPED`` stays set, so the next read
                                         returns 1
Drop while ``core_ready`` is low after   ``DROPPED`` set; the access that ends in
a core reset                             ERROR leaves it set, and the next
                                         performed ``STATUS`` read returns 1
``STATUS`` read of the wrong size        ERROR from the bridge; ``DROPPED`` unchanged
Fabric reset during a pending            The core may have performed the read and
``STATUS`` read                          cleared ``DROPPED``; the drop then shows
                                         only in ``DROPS``
======================================== ==================================================
