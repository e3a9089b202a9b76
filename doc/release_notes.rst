Albizia-DEMOD release notes
===========================

Release 1.1
-----------

Release 1.1 hands the same RTL (frozen at commit afc8bd6) on the same outline
to chip integration, with a new clock tree and clock routing. Its figures come
from release run 17, a ``make signoff`` on a clean checkout of commit 195f3ac
(run record 16), unless they name run 16, the release candidate at commit
4a6ca00, whose layout differs only in the routes to 288 set pins.

What is signed off
~~~~~~~~~~~~~~~~~~

The sign-off command passed every check on run 17 (``SIGNOFF PASS demod_slice:
29 passed``): the testbench, coverage and mutants, equivalence, crossings,
setup and hold in both modes at ss, tt and ff, the electrical limits and
clocks, placement, the grid and static drop, antennas, routing, DRC with no
marker, and LVS. The project's own checks passed on the same layout: scan shift
through all eight chains, clock insertion (3.331 ns) and skew (0.381 ns), the clock
wire rule on all 600 nets above the leaves, the timing summary, the four-state
reset check, the equivalence of the final routed netlist, the floorplan check
and the hand-off check. ``signoff/pending`` is empty, and the block is signed
off. The SRAMs have typical timing views only, so every SRAM path and the
power and drop figures are estimates.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- Every clock gate has a head buffer of its own against it and its branch
  buffer against its other side, so that no long net ends on a gate's latch,
  which the global router routes as a leaf; ungated and SRAM branches have a
  second buffer where a gated branch has its gate, the register-file gates are
  copied into branches of their own, and the centre level is gone (run records
  13 and 14, specification, Clocking).
- The global router routes the clock without its wide rule and keeps half of
  met3 and met4 back along it; the detailed router routes the clock alone on
  met3 and met4 first and holds it while it routes the signals.
- The tree is balanced again on global routes; branch buffers keep their size.
- The placement density is 0.53 (0.55 in release 1.0).
- The fabric clock pin is 2.0 um deep, as the core clock pin.
- The route keeps its contacts off the first set port of the ``sdfstp`` scan
  flops, whose abstract leaves out the cell's own contact there; run 16 failed
  the contact length rule at four of them.
- ``clk_core`` insertion is 3.331 ns and skew 0.381 ns (run 17), against 3.230
  and 0.510 ns (run 12). The head level costs about 0.37 ns on the gated
  branches.
- Setup repair on global routes added no buffers in run 16, against 3,232 in
  run 12 (run record 15); the layout of run 17 holds 69,929 cells without
  taps, fill and decap, against 71,107 in run 12 (run record 16).
- The root buffer is copied at the ``clk_core`` pin, which now loads 0.074 pF
  in the slow model, against 0.036 pF (integration notes, Clocks).
- ``make equiv-final`` proves the final routed netlist equal to the RTL, and
  ``make signoff`` runs it.
- The hand-off check tabulates the clock arrivals from a sharp edge at the pin
  and behind the constraints' port driver; the integration notes give the
  insertion that the chip must balance to from a sharp edge.

Release 1.0
-----------

Release 1.0 hands ``demod_slice`` to chip integration: the RTL frozen at commit
afc8bd6, the layout on the frozen outline of 2,720 by 2,040 um, and the hand-off
views that ``make handoff`` builds from the routed database (GDS, LEF, Liberty
at ss, tt and ff, netlists with and without supplies, SPEF at three corners and
the SDC of both modes). Its figures come from the release run, run 12, a
``make signoff`` on a clean checkout of commit d8c6911.

What is signed off
~~~~~~~~~~~~~~~~~~

The sign-off command passed every check on run 12 (``SIGNOFF PASS demod_slice:
29 passed``): the testbench, coverage and mutants, equivalence, crossings,
setup and hold in both modes at ss, tt and ff, the electrical limits and
clocks, placement, the grid and static drop, antennas, routing, DRC with no
marker, and LVS. The project's own checks passed on the same layout: scan shift
through all eight chains, clock insertion (3.230 ns) and skew (0.510 ns), the
timing summary, the four-state reset check, the floorplan check and the
hand-off check.

What is not
~~~~~~~~~~~

The block is not signed off in full. The clock wire rule of the long-life
set-up is open: 58 of the 281 clock nets above the leaves carry met1 or met2
wire more than 5 um from a pin (``make clock-rule-check``, run record 11). Every
such net carries the double-width rule, and the routed clock meets its
transition, insertion and skew limits. The SRAMs have typical timing views
only, so every SRAM path and the power and drop figures are estimates.

Changes since the frozen outline
--------------------------------

- The clock tree is built by script from a six-level budget, with the large
  clock gates copied per group of registers. ``clk_core`` insertion fell from
  4.388 ns (run 07, the baseline at commit 1620c9d) to 3.230 ns (run 12), both
  from ``make clock-tree-check`` on the routed layout, and now meets the 3.5 ns
  limit (run records 07, 09 and 12).
- ``and2_0`` is left out of synthesis and layout, which removes the nitride poly
  cut spacing markers (run record 08). Synthesis gave 49,968 cells in run 07 and
  50,093 in run 12.
- The route stage fills every row gap of three sites or more with decap before
  detailed routing (integration notes, Decap).
- The scan chains are stitched by clock gate, which cut the hold buffers on
  scan data from 269 (run 06) to 190 (run 12), as the cell census of run record
  10 counts them.
- ``make handoff`` writes the typical model on its own nominal extraction, both
  netlists and SPEF for three corners, and ``make handoff-check`` holds the views
  to the layout.
