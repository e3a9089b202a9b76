Release 1.8: a register access cut by a fabric reset, and a new layout
=====================================================================

Release 1.8 makes a core register access that a fabric reset cuts either
complete in the core as itself or not at all, and makes the first transfer
after the reset complete once, as itself (interface description, Crossing to
the core and Resets). Every layout below was built at 8 threads, with signoff
1.6d.

The fault
---------

The bridge loaded ``register_index`` and ``register_write`` at every capture
of a transfer, and ``register_write_data`` in ``DECODE``. A fabric reset drops
the request at once, but the register file's two-flop synchronizer can still
carry a request that it sampled before the reset for two more core edges, and
the core then performs it with the held bits as they stand. A transfer
captured in the first cycle after a short reset had by then replaced the
address and write flag. With both clocks at 20 ns, a table write of
0x0E56A1F7 to ``WAVE3`` cut by a fabric reset was performed on ``CTRL``
after a ``CTRL`` write was captured, so ``HOLD`` was set and ``smp_ready``
fell, and ``WAVE3`` kept its value. A byte write to another entry in place of
the ``CTRL`` write ended with ERROR, yet that entry took the cut write's
value.

The change is ``eco/bridge_rtl.patch``. The bridge keeps a captured transfer
apart (``transfer_index``, ``transfer_write``) and loads the held address,
write flag and data only on the edge that raises the request, the data from
``hwdata``, which the master holds through the wait states. The held bits
then stay as they were until the next request rises, at least 16 fabric
cycles after the reset.

The 16-cycle wait
-----------------

With the held bits mended, ``make cut-request-sweep`` (verification notes)
runs the bridge and the register file with every crossing bit delayed by up
to 12.4 ns. At ``clk_core`` 58 and 60 ns and ``clk_fabric`` 20 ns, within the
integration notes' bounds, the acknowledge of a request cut just before a
fabric edge came up in the bridge only after its eight-cycle wait, so the
first ``ITER`` read after the reset ended OKAY with the cut write's response,
0, and was not performed (5 of 120 steps at the sweep's point with a reset
0.1 ns long, just before a fabric edge). The cut request's acknowledge can come up as late as two
core periods and both delays after the reset, which at three fabric periods a
core period is more than the seven fabric cycles before the bridge's
synchronizer is read. The bridge now waits 16 fabric cycles, and the sweep
finds no fault at 324 points over nine clock pairs at the corners of the
bounds. With an eight-cycle wait (``tests/faults/bridge_window_eight.patch``)
it fails, and without the RTL change it fails with ``HOLD was set``.

The checks
----------

- ``eco/bridge_tb.patch`` adds the cut write sweep to ``test=crossing``: 30
  steps at a 20 ns ``clk_core`` (verification notes). On the series without
  ``eco/bridge_rtl.patch`` it fails first with ``cut write step 0: smp_ready
  fell in core cycle 10177 with the block idle and HOLD never set``; steps 0,
  1, 2, 4 and 5 fail there, and step 2's byte write shows ``WAVE9 reads
  ce54a243 after the byte write to WAVE9, expected its old value bc6bbc6b,
  and holds the cut write's value``. With it the twelve runs pass.
- The longer wait moved the rest of the crossing run in time, and its
  pending ``STATUS`` steps then caught the clear while ``core_ready`` is low
  (``tests/faults/dropped_clear_not_ready.patch``) at none of 24 steps in
  Verilator, so ``make eco-bench-bad-input`` failed. Each step now sets its
  own phase against ``clk_core`` (``eco/pending_status_tb.patch``), and the
  fault shows at all 24 steps for seeds 1 to 3.
- ``make eco-bench-bad-input`` expects the cut write sweep's failure on the
  series without the RTL change, and CI and ``make signoff`` run ``make
  cut-request-sweep``.

Layouts of the new netlist
--------------------------

No layout of release 1.8 is signed off yet. Each row is ``make layout
THREADS=8`` in a working tree, with ``signoff run --only power,slack`` and the
quick project checks where the layout finished. The synthesized netlist has
48,818 cells (48,810 besides the SRAMs).

================================ ============================================================
Layout                           Result
================================ ============================================================
1: commit 5e7f501, spread 120 um ``make spare-reach-check`` failed: ``_068602_`` at (1199.7,
                                 219.0) um in the south band, 155.5 um from a cluster centre;
                                 118.05 mW, setup +0.541 ns, hold +0.097 ns; clock tree 3.344
                                 and 0.308 ns, clock rule passed, clock diode check 7 pins
2: spread 150 um                 reach 141.5 um, but 69 clusters and 604 cells of function,
                                 above 600; 118.90 mW, setup +0.569 ns
3: spread 140 um (commit         67 clusters, 586 cells of function, reach 139.7 um; clock tree
   1b66968)                      3.309 and 0.302 ns, clock rule passed; 118.75 mW, setup
                                 +0.558 ns, hold +0.080 ns; clock diode check 7 pins
4 to 6: global route setup       stopped: balance stage (no access point for a register-file
   margin 0, spreads 130 to 150  flop's clock pin), route stage (clock spacing, 0.55 um), and
                                 the route stage's least setup on global routes (-0.127 ns)
7: spread 130 um                 stopped at the route stage on 4 places of another clock net
                                 within 0.365 to 0.380 um of a register-file gate branch
8: layout 3 with leaf slew       stopped at the route stage on one signal within 0.407 um of a
   0.20 ns                       register-file gate branch; 1.32 mW less than layout 3 on the
                                 global-route power estimate (clock 0.55 mW less)
9: 8 with the spacing rounds     finished; the route stage routed two clock nets again and
    (commit a5bccfc)             cleared the place, but six port nets (``scan_in[2]``,
                                 ``scan_in[3]``, four ``smp_data`` bits) keep antenna faults
                                 from the route stage on, each into a setup buffer placed far
                                 from its pin; not signed off
10: 7 with leaf slew 0.20 ns     stopped at the balance stage: a register-file gate branch
    and the spacing rounds       net kept tapered wire away from its pins
================================ ============================================================

The global route estimate reads 0.46 ns below the route stage's extraction at
the median endpoint of layout 3 (0.13 ns at least, over 1,077 endpoints). A
setup margin of 0 on global routes would save about 0.6 mW on the estimate,
but the +0.5 ns setup target then rests on that gap alone, so it was dropped.

Open
----

- Release 1.8 is not laid out and signed off. Layout 3, the committed
  settings, misses the 118 mW power target by 0.75 mW, and the clock diode
  check stays a listed miss.
- The leaf slew of 0.20 ns (layout 8) saves power on the estimate but gives
  antenna faults on six port nets, whose cause was not found.
- The route and balance stages' spacing rounds (commit a5bccfc) ran on one
  layout only (layout 9), and not in a whole sign-off.
