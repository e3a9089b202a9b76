Verification
============

The block is verified at its ports by one self-checking testbench, written from
the specification and the interface description, against golden cases from the
bit-exact reference model. Unit harnesses check the demodulator, the decoder
and the AHB bridge against the model's traces and the crossing cases. The
sign-off command runs the testbench on the RTL and on the netlists, measures
coverage and draws mutants.

Reference model
---------------

``model/demod_model.py`` implements the transmitter, the channel and the
receiver exactly as the specification's arithmetic. ``model/gen_cases.py``
writes the golden cases into ``tests/cases`` (``index.txt`` lists them) and
checks them with ``--check``. ``model/test_model.py`` tests the interleaver for
every length, the encoder's termination, noiseless decoding, the reset table,
the spread assertions and a second, plain-integer receiver against the main one.
Clean bursts decode correctly even with small arithmetic faults, so the cases
include pure noise, a long noisy burst and a clipped low-SNR burst, whose
decisions expose such faults.

Testbench runs
--------------

=========================== ===================================================
Run                         What it checks
=========================== ===================================================
``test=workload``           Three 1,024-symbol bursts back to back at four
                            iterations; prints ``FIGURE burst_cycles`` and fails
                            above 44,000 cycles
``test=stalls``, two seeds  Random gaps on ``smp_valid`` and random and long
                            lows on ``dec_ready``; nothing lost, order kept
``test=lengths``            16, 17, 49, 96, 97 and 1,000 symbols
``test=iterations``         One and eight iterations, ``ITER`` range, an ``ITER``
                            write swept across a first beat, latency of a short
                            eight-iteration burst
``test=framing``            Every framing rule with ``DROPS`` and ``BURSTS``
                            read after each, and overlong bursts; then the
                            ``HOLD`` procedure across a discard (release 1.7)
``test=registers``          Reset values, ERROR cases, writes while busy,
                            ``HOLD``, a programmed table
``test=core_reset``         Core reset alone in mid-load, mid-demodulation and
                            mid-output, between edges, with AHB traffic; the
                            first cycle after the reset
``test=fabric_reset``       Fabric reset alone at each handshake phase; the
                            first transfer after the reset
``test=crossing``           Three-cycle core resets and one-cycle fabric resets
                            against pending accesses, over clock phases; then
                            table writes cut by fabric resets at a 20 ns
                            ``clk_core`` (release 1.8)
``test=noise``              Noise only, long noise, low SNR, programmed table
``test=saturation``         ``DROPS`` climbed to 0xFFFE by 65,535 beats with
                            ``smp_first``, then two drops in one cycle, one
                            drop, a legal burst and two more drops, each read
                            as 0xFFFF; a core reset reads 0, then one drop
                            reads 1; ``BURSTS`` checked at each read
=========================== ===================================================

Release 1.3 added the twelfth run and made the bench's own model of ``DROPS``
saturate, and left every other run and check as it was. Its bench ran from a
patched copy of ``tb/``, and from release 1.4 it is ``tb/`` itself.
``make saturation-bench-bad-input`` builds the bench on two copies of ``rtl/``,
each with a patch of ``tests/faults``: one gives back release 1.2's ``DROPS``,
which wraps, and the other a ``DROPS`` that saturates only from 0xFFFF. It
passes only if ``test=saturation`` ends with BENCH FAIL on both, at the read
after two drops from 0xFFFE, and with BENCH PASS on ``rtl/``. CI and ``make
signoff`` run it.

Release 1.3's bench and its checks are in commit 675f6f9, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of that commit rebuilds
release 1.3, as release run 21 did. Its lock check needs the locked files of
release 1.3, which hold release 1.2's ``rtl/`` and ``tb/`` and the ECO's limits
file.

Release 1.6 added ``STATUS.DROPPED``, and its bench change is
``eco/tb.patch``, which make applies to a copy of ``tb/`` with
``eco/rtl.patch`` on a copy of ``rtl/`` (``make eco-sources``, in the order of
``eco/series``). It adds checks
to three existing runs, not a run of its own, and times every case from the
ports; the bench's own register model holds the bit.

=========================== ===================================================
Run                         DROPPED checks (release 1.6)
=========================== ===================================================
``test=registers``          One drop: a read returns 1, the next 0. Two drops
                            in one cycle. Reads of ``DROPS`` and ``BURSTS``,
                            other accesses and a ``STATUS`` read of the wrong
                            size, which the bridge refuses with ERROR, leave it
                            set. A drop moved one core cycle at a time over 14
                            offsets across two back-to-back ``STATUS`` reads:
                            at every offset exactly one read returns 1, and
                            the offsets reach from a drop before the first read
                            to one after it.
``test=crossing``           24 steps of a short core reset around a pending
                            ``STATUS`` read's address phase, a drop offered as
                            the reset ends and counted while ``core_ready`` is
                            low, a read that ends in ERROR, and the next read
                            that returns 1. The read pending at the reset
                            must end in ERROR, or in OKAY with bit 3 clear.
``test=saturation``         A drop while ``DROPS`` stands at 0xFFFF sets the
                            bit, single and double counts; a core reset clears
                            it, and a drop after the reset sets it again.
=========================== ===================================================

``make eco-bench-bad-input`` (``scripts/eco_bench_bad_input``, in CI and ``make
signoff``) builds the bench with the bench patches on three wrong register
files and expects each named run to end with its first failure: the unpatched
RTL (registers, saturation and crossing: ``DROPPED is 0, expected 1``), a read
that clears the bit even with a drop in its cycle
(``tests/faults/dropped_read_wins.patch``: the drop sweep finds an offset
where neither read returns 1), and a clear that ignores ``core_ready``
(``tests/faults/dropped_clear_not_ready.patch``: the crossing run's read after
the reset returns 0). It passes only when all of these fail so and the patched
sources pass.

Known weaknesses of the DROPPED checks:

- The drop sweep starts each offset at the same phase of the two clocks, which
  repeats every five fabric cycles at the 12.5 ns core period. At another core
  period the sweep would need its phase step set again.
- The bench's model takes a drop as counted within 8 core cycles
  (``DROP_SETTLE``) of the beat that drops the burst; a read that starts
  within that window takes the bit as unknown and is not checked.
- The clear while ``core_ready`` is low needs a stretched fabric cycle (46 ns,
  within four core periods) that lets the bridge's request still reach the
  core after the reset. Each of the 24 crossing steps puts the reset's fall
  and the fabric edge before it at a phase of ``clk_core`` of its own (release
  1.8), and all 24 show the fault in Verilator. The phases were chosen on the
  faulty register file, and the end steps lie 0.3 ns from a phase that misses.
  The reset takes three positions against the address phase.
- The crossing case for that fault was built with the patched register file's
  RTL in view, not from the interface description alone.

Release 1.7 keeps ``STATUS.BUSY`` high while the buffer discards the rest of
an overlong burst. Its bench change is ``eco/busy_tb.patch``, applied after
``eco/tb.patch`` in the order of ``eco/series``, and adds the ``HOLD``
procedure to the end of ``test=framing``, timed from the ports:

- ``CTRL.HOLD`` is written while a burst of 1,031 beats without ``smp_last``
  loads, and must end OKAY before the 1,025th beat; the drop is read back in
  ``DROPS``.
- Software polls ``STATUS`` every 20 fabric cycles until ``BUSY`` is low,
  within the cycle budget of a 64-symbol burst. The golden case ``len49``
  (reset table, four iterations) is offered after the first poll, meets the
  discard, starts a burst and must decode at the old configuration.
- Once ``BUSY`` reads low, the case ``table`` (120 symbols, two iterations,
  a programmed table) is offered. Until the write that clears ``HOLD``, no
  first beat may be accepted and all 120 beats must still wait. ``ITER`` and
  the 16 ``WAVE`` entries are written meanwhile; each write must end OKAY and
  read back. ``HOLD`` is then cleared, and the waiting burst must decode at
  the new configuration.

``make eco-bench-bad-input`` also builds the bench on the series without
``eco/busy_rtl.patch`` and expects ``test=framing`` to fail first with
``HOLD procedure: first beat accepted in core cycle ... under HOLD, after
STATUS read 0000000c``: without the change the first poll reads ``BUSY`` low
during the discard, and ``len49`` is then accepted under ``HOLD``.

Known weaknesses of the ``HOLD`` procedure check:

- The first beat is offered once, after the first poll with six beats
  discarded; it is not swept across the cycle in which ``BUSY`` falls.
- ``HOLD`` set during the discard rather than while the burst loads, a
  discard ended by a beat with both ``smp_first`` and ``smp_last``, and a
  discard ended by ``smp_last`` under ``HOLD`` are not driven.
- ``BUSY``, ``LOADING`` and ``HELD`` during the discard are printed, not
  compared; the check holds the procedure's outcome, not the bit.
- The window closes when the write that clears ``HOLD`` is issued, since the
  bench cannot see the cycle in which the core performs it: a first beat
  accepted between the two would not be flagged.
- The new and old configurations are each checked on one golden case, and
  the sign-off runs the bench at seed 1 only.

Release 1.8 loads the bridge's held address, write flag and data only on the
edge that raises the request, and makes the bridge wait 16 ``clk_fabric``
cycles after its reset. Its bench change is ``eco/bridge_tb.patch``, a cut
write sweep near the end of ``test=crossing``:

- While the block is idle, ``clk_core`` is set to 20 ns, which with the 20 ns
  ``clk_fabric`` is within the integration notes' bounds.
- In each of 30 steps, a word write of a random value with bit 0 set to a
  table entry is cut by a one-cycle fabric reset 4 ns after the edge that
  samples its data, with the reset's fall stepped over one core period. The
  first transfer after the reset, taken in the first cycle after it, is a
  ``CTRL`` write of 0 (OKAY) or a byte write to another entry (ERROR), two
  steps of each in turn.
- ``smp_ready`` is watched every core cycle of the step and must stay high,
  since software never sets ``HOLD``. ``CTRL`` must then read 0, the cut entry
  its old value or the cut write's, every other entry and ``ITER`` their old
  values, and ``FSTATUS.CORE_RESET`` 1.

On the series without ``eco/bridge_rtl.patch`` the run fails first with ``cut
write step 0: smp_ready fell in core cycle ... with the block idle and HOLD
never set``, and ``make eco-bench-bad-input`` expects that.

``make cut-request-sweep`` (``scripts/cut_request_sweep``, in CI and ``make
signoff``) runs the bridge and the register file alone
(``tests/crossing/cut_request_tb.sv``) with every crossing bit delayed by up
to 12.4 ns, the bound that the constraints set. It cuts a table write by a
fabric reset at 120 phases, with the first transfer a ``CTRL`` write, an
``ITER`` read or a byte write, resets low at no edge or at one, over nine
clock pairs at the corners of the bounds (the rated pair, equal periods,
``clk_core`` at three ``clk_fabric`` periods, ``clk_fabric`` at four
``clk_core`` periods and pairs between). It expects no fault at any of the 324
points, ``HOLD was set`` without ``eco/bridge_rtl.patch``, and a wrong ``ITER``
read with an eight-cycle wait (``tests/faults/bridge_window_eight.patch``).

Known weaknesses of the cut request checks:

- The bench sweep runs at one clock pair, and only 6 of its 30 steps put a
  core edge between the request and the reset. It infers the request's edge
  from the bus, and cannot see whether the core sampled it.
- The ``CTRL`` write of 0 leaves ``CTRL`` as it was, so a first transfer
  performed twice or a ``CTRL`` write ended by the cut write's acknowledge
  shows only through the other checks of the step.
- Neither check drives stream traffic during the cut, or cuts a read, an
  ``ITER`` write or a ``CTRL`` write.
- The crossing delays of the sweep are transport delays on whole signals,
  the same for every bit of a bus; skew between the held bits is not driven.
- The sweep's harness was written with the bridge's RTL in view.

``test=core_reset`` also asserts both resets together with ``ITER`` at 8,
releases ``rst_fabric_n`` after one ``clk_fabric`` edge and ``rst_core_n``
after three to four core periods, and writes 1 to ``FSTATUS`` in the first
cycle after the fabric reset (``eco/core_reset_tb.patch``). The write must end
OKAY, ``ITER`` must then read 4 and ``FSTATUS`` 1, because the core reset
inside the bridge's wait sets ``CORE_RESET`` again. On the series without
``eco/core_reset_rtl.patch`` the run fails first with ``core reset in the
fabric wait: FSTATUS reads 00000000, CORE_RESET clear after a core reset``, and
``make eco-bench-bad-input`` expects that.

Known weaknesses of this step:

- It drives one reset timing at the rated clocks. The fault shows only where
  the core's whole ``core_ready`` low time ends inside the bridge's wait: with
  ``clk_core`` at 15 ns or slower, the RTL without the change passes the step.
- It does not sweep the release of the core reset or the time of the clear
  within the wait, and drives no traffic during the resets.
- It checks what ``FSTATUS`` reads afterwards, not the cycle in which the bit
  is set.
- With ``clk_core`` at 30 ns, outside the sign-off's clock, ``test=core_reset``
  stops at an earlier step (``smp_ready`` is not low during the core reset or
  in the first cycle after it), on the RTL with and without the change.

Every run checks each output word against the model, the stream and AHB
protocols, that the stream outputs move only on ``clk_core`` edges, and that no
output is unknown when it is valid.

Mutants that no test can catch
------------------------------

Two draws of mutants were analysed to the end. Each survivor below changes no
behaviour that the specification or the interface promises at the ports, so no
test was added for it. They stand here as known limits of the testbench.

========================================= =====================================
Mutant                                    Why no port shows it
========================================= =====================================
Metric bank 0, or both sample banks,      An idle read changes no memory
selected in every idle cycle              contents, and every reader takes
                                          data only in the cycle its own read
                                          lands.
Demodulator start accepted while a pass   The sequencer starts a pass only
runs                                      when the previous one has ended.
Reload of state (3,0) into the second     Only backward passes over even
ping-pong half                            windows do it, and backward steps
                                          read references from the ring.
Sequencer's last-iteration flag while a   A burst cannot finish loading while
burst is pending and the demodulator      the demodulator runs.
runs
Decoder waits for one more window of      Changes only when the decoder pauses
room under output backpressure            under backpressure; the interface
                                          gives no queue depth.
Waveform entry written on the falling     The table is read much later; it
edge (inverted gate clock)                would matter only in scan shift,
                                          which the testbench does not run.
A-priori values captured again on a       The value is overwritten at the same
forward token in its last slot            edge that passes the held value on.
========================================= =====================================

The scan chains are checked by the project's own shift simulation, not by the
testbench.

Unit harnesses
--------------

The harnesses in ``tb/unit`` compare one unit with the model's per-symbol trace.
Write a trace with ``python3 model/demod_model.py case tests/cases/NAME.hex
--trace DIR``, then build the harness in Verilator with the unit's RTL files,
``rtl/clock_gate.sv`` and the kit's cell models, and run it with
``+case=tests/cases/NAME.hex +trace=DIR`` (``demodulator_tb``, which also takes
``+later=ITERATION`` and is built with ``-GLANES=2`` for the two-lane size) or
``+trace0=DIR`` (``decoder_tb``). ``bridge_tb`` needs no trace; it sweeps the
two crossing cases of the review table and the register rules. These harnesses
ran while the units were written; they are not part of CI.
