Release 1.8: register accesses across a fabric reset, and a new layout
======================================================================

Release 1.8 makes a core register access that a fabric reset cuts either
complete in the core as itself or not at all, and makes the first transfer
after the reset complete once, as itself (interface description, Crossing to
the core and Resets). It also makes every core reset that the bridge sees set
``FSTATUS.CORE_RESET``, inside the bridge's wait after its own reset too
(interface description, Registers). Every layout below was built at 8
threads, with signoff 1.6d, and release run 34 signed the release off.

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

CORE_RESET in the bridge's wait
-------------------------------

The bridge set ``core_reset_seen`` only when ``must_refuse`` was high, that is
once its wait after its own reset had ended. A minimal core reset holds
``core_ready`` low for about 19 ``clk_core`` cycles (about 240 ns at 12.5 ns),
which fits inside the 16-cycle wait (320 ns at 20 ns). At the rated clocks,
with both resets asserted together, ``rst_fabric_n`` low for one
``clk_fabric`` cycle and ``rst_core_n`` for three ``clk_core`` cycles, a
write of 1 to ``FSTATUS`` in the first cycle after the fabric reset cleared
the bit, ``ITER`` then read 4, its reset value, and ``FSTATUS`` read 0.

The change is ``eco/core_reset_rtl.patch``, applied after
``eco/bridge_rtl.patch``. The bridge sets the bit whenever its ``core_ready``
synchronizer reads low from the third cycle after its own reset on, when the
synchronizer holds real samples; its reset sets the bit itself. A clear in
the first two cycles is performed as before.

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
- ``eco/core_reset_tb.patch`` adds a step to ``test=core_reset`` that drives
  the case above at the ports (verification notes). On the series without
  ``eco/core_reset_rtl.patch`` it fails first with ``core reset in the fabric
  wait: FSTATUS reads 00000000, CORE_RESET clear after a core reset``; with
  it the twelve runs pass. The bench was written from the interface
  description, without the RTL in view.
- ``make eco-bench-bad-input`` expects the cut write sweep's failure on the
  series without the bridge change and the new step's failure on the series
  without the core reset change, and CI and ``make signoff`` run ``make
  cut-request-sweep``, which also passes with the core reset change.

Layouts of the new netlist
--------------------------

Each row is ``make layout THREADS=8`` in a working tree, with ``signoff run
--only power,slack`` and the quick project checks where the layout finished.
Layouts 1 to 10 are of the bridge change alone (48,818 synthesized cells);
layouts 11 to 13 also carry the core reset change (48,793 cells).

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
11: commit 05a473d (the core     stopped at the route stage: setup -0.141 ns on global routes,
    reset change)                under the least of -0.1 ns, against +0.04 ns beyond the
                                 margin after the stage's repair; the worst path runs from a
                                 lane's ``select_imaginary`` into the state registers, with
                                 its launch clock 3.202 ns and its capture clock 2.646 ns
12: 11 with a least setup of     a look at the next stop only: the route stage stopped on 3
    -0.2 ns                      places of met3 0.55 um apart between the nets into and out
                                 of the second buffers of branches 33 and 39, both slowed to
                                 ``clkbuf_1``, whose input pin lies at its right edge and
                                 output at its left, between a head to its left and the
                                 branch buffer to its right
13: 11 with no ``clkbuf_1``      finished: setup +0.548 ns on global routes (the added
    among the slowing cells and  repair found no end under its margin, and hold repair added
    a second repair after the    49 buffers), no clock spacing place after routing; 117.88 mW,
    full global route (commit    setup +0.678 ns, hold +0.088 ns; 65 clusters, 566 cells of
    467df18)                     function, reach 141.8 um placed; clock tree 3.294 and 0.305
                                 ns, clock rule on 476 nets, clock diode check 3 pins
================================ ============================================================

The global route estimate reads 0.46 ns below the route stage's extraction at
the median endpoint of layout 3 (0.13 ns at least, over 1,077 endpoints). A
setup margin of 0 on global routes would save about 0.6 mW on the estimate,
but the +0.5 ns setup target then rests on that gap alone, so it was dropped.
The leaf slew of 0.20 ns of layouts 8 to 10 was dropped too, since the cause
of layout 9's antenna faults on port nets was not found.

Commit 467df18 makes two changes to the flow. ``clkbuf_1`` is no longer among
the clock's slowing cells (``flow/settings.tcl``), since its pins cross the
two ruled nets of a second buffer within 1.4 um. The global route stage
repairs setup and hold once more on its full route and routes in full again
(``flow/global_route.tcl``), since the full route of layout 11 read 0.18 ns
worse than the incremental update that the first repair timed. On layout 13
the first change moved the tree enough that the second repair had no setup
end to mend.

Release run 34
--------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
commit 467df18, with an empty home folder and the locked files beside it::

    SIGNOFF PASS demod_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: demod_slice: sign-off command exit 0, project checks exit 2

The final DEF checksum is 1d89a0ac..., the same as layout 13's.
``signoff/pending`` is empty; the ``record`` check is not applicable under
``--record``, which wrote ``runs/signoff.csv``.

- Sign-off figures: setup +0.678 ns at ss with the aging derate, hold +0.088
  ns (ff), 117.88 mW on the workload at tt, static drop 0.057% (vccd1) and
  0.062% (vssd1), DRC 0 markers (236 rules), LVS clean (377,319 instances,
  70,643 nets, 182 ports), 0 antenna faults, 0 routing faults, 48,793
  synthesized cells, 669,186 um2 of cells, the burst of 1,024 symbols in
  39,722 cycles, mutants 29 of 30 and 17 of 20, coverage 99.1% of lines and
  98.6% of branches, the worst clock pin slew at tt 133 ps against 150 ps. The
  sign-off's comparison of the final netlist with the RTL left 977 of 22,162
  compare points to random cycles.
- Project checks: scan shift through 8 chains of 1,025 (five), 1,026 (two)
  and 95 flops; clock tree 3.294 ns insertion and 0.305 ns skew; clock rule
  476 of 476 nets; timing summary without a violating endpoint; four-state
  reset check on the patched RTL and its netlist; equivalence of the final
  netlist through the placed one, and its bad inputs; floorplan; hand-off
  check (12 views, 182 pins, 30 arcs within 0.02 ns); spare map check (65
  clusters, 566 cells of function and 65 tie cells, 140.2 um cell reach,
  261.3 and 173.1 um flop reach) and its bad input; the bad inputs of the
  saturation run, of the ``DROPPED``, ``HOLD`` procedure and core reset
  checks, of the clock rule check and of the route stage's reading of the
  router's warnings; the cut request sweep: all passed. ``make
  clock-diode-check`` failed with 3 faults (below).
- The balance stage brought the tree's own spread without derates from 0.398
  ns on the detailed routes to 0.276 ns in three rounds, within its 0.3 ns
  budget.
- The timing summary, the clock rule report, the cause table and the spare
  picture were written again from that checkout after the run (``make
  timing-excerpt clock-rule-excerpt clock-rule-causes clock-causes-excerpt
  spare-picture``).

The clock diode check
---------------------

Routed under antenna ratios fifteen times stricter, the clock had 9 pins over
the ratio on 5 nets; the route stage's diode step put 12 diodes, and 3 pins
stay over the side-area ratio on met3 (``clk_core_branch19_leaf4/A``,
``clk_core_branch39_leaf4/A`` and ``clk_core_branch36_head/A``), as on the
layouts of release 1.7. The route stage of run 34 needed no diode at the
kit's ratios, and the sign-off's antenna check passes. The check stays as it
is, failing, and is a listed miss of release 1.8.

CI
--

``.ci/run`` on a clean clone of commit 467df18, with an empty home folder and
the locked files beside it: 13 passed, 0 failed; on commit 272f9ac, with the
release's documents, 13 passed, 0 failed, in about 9 minutes.

Open
----

- The clock diode check fails (above).
- Power is 117.88 mW against the 118 mW target, 0.12 mW of margin.
- The leaf slew of 0.20 ns gave antenna faults on port nets whose cause was
  not found (layout 9).
