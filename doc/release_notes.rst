Albizia-DEMOD release notes
===========================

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
