Albizia-DEMOD release notes
===========================

Release 1.2
-----------

Release 1.2 hands the same RTL and the same layout as release 1.1 to chip
integration, and misses both of its own targets. Its figures come from release
run 18, a ``make signoff`` on a clean checkout of commit c95c277 (run record
20), which rebuilt run 17's layout byte for byte.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

====================================== ============= ===================================
Target                                 Limit         Release 1.2
====================================== ============= ===================================
Cells after the final stage, taps,     62,000        **missed**: 69,929 (run 18); the
fill and decap aside                                 fewest in a layout that met setup
                                                     on global routes, 69,913 (run 17's)
Power on the workload at tt            116 mW        **missed**: 121.61 mW (run 18)
Targets of release 1.1, setup at ss    kept, +0.5 ns met: every one, setup +0.634 ns
====================================== ============= ===================================

Run record 19 gives eighteen layouts in ten attempts, each from the tables of
run record 17: the placement buffers left out, placement regions after the
Floorplan section in several forms, register-file gates as ordinary gated
branches, and repair that gives slack back for power. The lowest cell count
and power estimate on global routes, 66,211 cells and 104.08 mW against
69,913 and 111.36 mW for run 17 (attempt J1), came with setup missed by 0.204
ns there. The two routed attempts broke the clock wire rule on 3 nets and 1
net, and the closer of them read +0.323 ns of setup on the flow's extraction,
where run 17 read +0.523 ns. What limits both targets is setup at ss: the
repair on global routes that holds the +0.5 ns target is where the cells and
power go, slack bought back brought the power back with it, and the Floorplan
section's south band and side regions lengthen the paths into the correlator
and the clock trunks.

What is signed off
~~~~~~~~~~~~~~~~~~

Every target of the requirements and of release 1.1, as run 18 measured them
(README): the sign-off command and every project check passed, and
``signoff/pending`` is empty. The placement does not follow the Floorplan
section's data flow: the regions are in the flow (``flow/regions.tcl``) but
set to none.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make placement-buffer-trace`` and ``make power-groups`` sort the placement
  buffers by cause and the sign-off's power by group of cells (run record 17).
- ``make power-estimate`` estimates a stage's power on the workload, to judge
  layouts at global route.
- ``make clock-extraction-compare`` traces the sign-off's lower clock latency:
  0.420 ns of the 0.538 ns in run 17 is what each figure counts, and 0.118 ns
  the extraction (run record 18). The specification's Clocking section says
  what the insertion, the skew and the 0.3 ns spread budget count; the tree's
  own spread is 0.346 ns, over that budget.
- The route stage's clock diode step runs in ``make clock-diode-check`` on a
  case built to need it, among the project checks, and puts a diode only
  beside the pins over the ratio.
- The cell census and the setup repair trace read the router's cell names
  from ``tools/``.

Known weaknesses
~~~~~~~~~~~~~~~~

- The clock diode step cures its one pin at a tenth of the kit's ratio, but
  under ratios of a twelfth to a twentieth it left about half of the pins over
  the ratio, since the router may join the diode through met4.
- ``make clock-extraction-compare`` traces a sink named in the Makefile, run
  17's latest, which another layout may change.
- ``make power-estimate`` reads 111.36 mW where the sign-off reads 121.61 mW
  on the same layout, and its activity is carried over by name.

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
- Power on the workload at tt rose from 115.75 mW (run 12) to 121.61 mW (run
  17). The clock network draws 3.65 mW more, with 344 more cells (the head and
  second buffers of every branch and 27 more gate copies), and the logic 2.49
  mW more, mostly switching, as setup repair on global routes now sizes cells
  up where release 1.0 added buffers. Placement buffers gained 3.97 mW and the
  later setup buffers, none in run 17, gave back 4.59 mW (run record 17).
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
