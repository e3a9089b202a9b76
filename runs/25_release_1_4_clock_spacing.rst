Release 1.4: the clock wire rule's spacing
==========================================

The clock wire rule asks double width and double spacing, 0.6 um and 0.6 um,
on met3 and met4 for every clock net above the leaves. Run record 23 found
that release 1.2's layout holds the width but not the spacing, and that no
check read the spacing. This record gives the measure that now judges it, the
survey of release 1.2's layout with that measure, the cause as the layouts
show it, the attempts at a fix on a new layout of the folded RTL, and the
result. Run record 26 gives the release run.

Every layout here is built by ``make final THREADS=8`` from the sources of the
commit named, in the working build or in a second checkout with a build folder
of its own at the same relative path, since the layout repeats exactly only at
the same thread count and build path.

The measure
-----------

``flow/clock_metal.tcl`` holds the one measure. Other metal is every shape on
met3 or met4 that is not the clock net's own: the wiring and vias of every
other net, clock nets included, the supply straps and the via stacks that join
them to the rails, the pins and obstructions of cells and SRAMs placed with
their orientation, ports and fill. The distance between two shapes is between
their edges, corner to corner by straight line. A place is a pair of shapes
closer than the rule's spacing; its pin reach is the distance from the clock
net's nearest pin shape to the farthest corner of the gap between the two
shapes. A shape lies near a pin when it lies wholly within the reach of one pin
shape of its net. The route stage's taper step, the route stage's own check,
``make clock-rule-check`` and its cause table, and ``make clock-spacing-survey``
all read this code. It measures release 1.2's layout in 2 s.

The survey of release 1.2's layout
----------------------------------

``make clock-spacing-survey SURVEY_DEF=...`` on run 20's final DEF (the
layout of releases 1.2 and 1.3), places by class and by pin reach in um::

    class              layer places  <=0.5    <=1    <=2    <=5     >5  nearest
    signal             met3     797    195    127     53     60    362    0.311
    signal             met4     173     36      5     12     12    108    0.311
    other clock        met3      51     11     16      8      0     16    0.332
    supply via stack   met3       4      0      4      0      0      0    0.490
    supply strap       met3       2      0      2      0      0      0    0.490

Of the 1,027 pairs of shapes, 486 lie farther than 5 um from a pin. The
signals carry 970 of them. In 41 of the 51 other clock pairs the other net is
a leaf net, routed with the signals; the other 10 pair two nets above the
leaves, most of them a branch's head net beside its second buffer's net. The six supply pairs are
one place at a clock pin, where a clock wire ends 0.49 um from the met3 pad of
a via stack at a rail. No SRAM, cell, port or fill metal comes within the rule.
Run record 23's survey counted 567 places because it read regular wiring of
nets without a rule alone and counted each other shape once.

The supply grid was expected to break the rule wherever a met3 clock wire
crosses under a met4 strap, since the stacks' met3 pads (0.33 um tall) sit on
every rail and the met3 tracks next to the middle of a row lie 0.555 um from a
pad. It does not: of 2,376 such crossings in run 20's layout, the clock wire
lies beside a stacked rail at none but the one place above. Each strap stacks
only its own rail, every second rail, and the router keeps the wide rule's
spacing from those pads while it routes the clock alone.

The cause
---------

- **Signals.** The route stage routes the clock alone, then holds its wires as
  special wiring while it routes the rest. The router keeps the kit's 0.3 um
  from special wiring, and its own final check warned of it in every release
  (``DRT-9933``, 521 places in run 20), which the flow did not read. The leaf
  clock nets are routed with the signals and meet the same held wires.
- **Near the clock pins.** Where a wide clock wire drops to a buffer's pin, the
  router tapers it and keeps only the kit's spacing from what lies beside it:
  supply pads and straps, and other clock nets. On the new layout's global
  route, release 1.2's route stage left 23 supply pairs, all but two within
  1 um of a pin, nearest 0.370 um (attempt 0 below).

The attempts
------------

Attempts 0 to F start from one global route of the folded RTL, made by the
global route stage of commit 28c457c (release 1.2's tree balancing, 473 nets
above the leaves). Attempt 0 is the route stage of commit 326f34b, release
1.2's. The
figures are the signal route's wire and vias, the violations that the signal
route reports and those of the router's check of the whole layout after it
(the finish stage), the places under the rule on the route stage's layout, the
router's own count of places inside a rule's spacing, and setup at the slow
corner on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Clock route
     - Signal route
     - Wire (um), vias
     - Violations: route, layout
     - Places
     - Router's places
     - Setup (ns)
   * - 0
     - alone, no keep-outs
     - clock held as special wiring (release 1.2)
     - 3,633,499; 589,919
     - 0; 0
     - 481
     - 223 (DRT-9933)
     - +0.456
   * - A
     - keep-outs around all supply, SRAM and cell metal (68,089)
     - blockages over the held clock, grown 0.3 um
     - 3,620,934; 571,688
     - 17,762 (shorts with the blockages); not run
     - 0
     - 2,491
     - +0.440
   * - B
     - as A
     - held clock wires and via pads grown 0.3 um as its own special wiring
     - 3,621,011; 571,702
     - 666; 0
     - 0
     - 596
     - +0.439
   * - C
     - as A
     - as B, each side facing another clock net grows half the room beyond 0.6 um
     - 3,621,121; 571,747
     - 545; 0
     - 0
     - 215
     - +0.440
   * - D
     - as A
     - as C, the growth cut to the stretch of the side that faces the neighbour, corners left out beside one
     - 3,620,767; 571,671
     - 509; 0
     - 0
     - 0
     - +0.440
   * - E
     - as A, taper step in up to three rounds, the keep-out grown each round or not
     - as D
     - 3,620,404; 571,564
     - 509; 0
     - 0
     - 1 (DRT-9920)
     - +0.438
   * - F
     - keep-outs only within 5 um of a clock pin (2,119), three rounds
     - as D
     - 3,634,617; 587,974
     - 517; 0
     - 0
     - 0
     - +0.441

- **A.** Blockages over the held clock wires keep signals out, but the router
  counts every held wire that overlaps one as a short and spends its rounds on
  them; it reported that its layout does not close.
- **B.** Growing the held wires as their own special wiring gives no short.
  The router still asks the rule's spacing between two clock nets' grown
  shapes, where no signal fits anyway, and counted 596 places. Setting the
  held nets' rule aside during the signal route changed no figure.
- **C and D.** Where two clock nets face each other closer than 1.2 um, each
  grows towards the other by half the room beyond 0.6 um, over the stretch of
  the side that faces it, and a corner beside another net's shape is left out.
  The router's count fell to 0. The signal route's own violations (about 500)
  are among the grown shapes of one net and of two clock nets; the check of
  the whole layout after the grown shapes are taken away reads 0.
- **D's clock rule check** failed on two nets, with 1.5 um and 0.03 um of
  tapered met3 up to 11.9 um and 16.9 um from their pins: a second taper round was needed,
  since routing one net again can push a neighbour into taper.
- **E.** The second round left one place where the router wrote taper for want
  of the rule's spacing (``DRT-9920``), and the route stage failed on it. The
  layout holds no metal within 0.6 um of a clock wire there, so the router
  counted a keep-out, not metal.
- **F.** Keep-outs only near the clock pins, where attempt 0 shows the router
  tapers and keeps the kit's spacing; away from the pins it keeps the rule's
  spacing from the supply itself (the survey above). No place, no warning, and
  the clock rule check passes.

The tree and the global route's share
-------------------------------------

Attempt F's tree is over its spread budget: 0.436 ns without derates on the
layout of attempt D (the hand-off check's table), where release 1.2's was
0.315 ns. Three small copies of the correlator's clock gate (13, 7 and 3
registers) arrive 0.36 to 0.48 ns before the latest branch. The balancing on global
routes slowed their heads to the slowest delay cell that kept their edge, and
no more. The global route stage now also slows the branch buffers of gated
branches (commit a55414c, attempt T1). A smaller balancing margin, 0.05 ns for
0.1 ns (T2), was worse.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Share kept back
     - Global route: overflowed edges, setup
     - Signal route: wire (um), vias, rounds
     - Places
     - Setup, hold fast (ns)
     - Skew (ns)
   * - T1
     - 0.5
     - 922 (0 beyond tracks), +0.053
     - 3,619,611; 571,000; 2
     - 0
     - +0.479, +0.090
     - 0.415
   * - T2 (margin 0.05)
     - 0.5
     - not kept
     - 3,629,082; 593,511; 5
     - 0, route failed on 2 router places (DRT-9920)
     - +0.412, +0.100
     - 0.456
   * - T1 at 0.3
     - 0.3
     - 846 (0), +0.027
     - 3,641,018; 585,644; 7
     - 0
     - +0.494, +0.087
     - 0.406
   * - T1 at 0.7
     - 0.7
     - 765 (0), +0.043
     - 3,615,915; 568,736; 2
     - 5, route failed
     - +0.489, +0.062
     - 0.463

The global route routes the clock without its rule, so its figures show no
cost of the rule; the detailed route does. Keeping 30% back cost 0.6% more
signal wire and 2.6% more vias, and the signal route took seven rounds for two,
for 0.015 ns of setup. Keeping 70% back gave the signals the most room, but the
clock route left two nets above the leaves 0.365 um apart near their pins,
which the route stage's measure failed on and the router's warnings did not
show. The release keeps half back.

The sign-off command's ``--only slack,electrical,power`` on T1's layout read
setup +0.544 ns, hold +0.110 ns and 115.49 mW. Its tree reads 0.375 ns of
spread without derates, 0.415 ns of skew with them, and 3.411 ns of insertion
(``make handoff-check``, ``make clock-tree-check``). The latest branches are a
copy of the lane gate (247 registers, 3.411 ns) and one waveform entry's gate
(32 registers, 3.374 ns), and the earliest are ungated branches (2.996 ns).
The ungated registers alone spread from 2.996 to 3.301 ns (3.048 to 3.362 ns
on global routes): the balancing slows a whole branch at its head or leaves,
and only one whose latest register arrives more than 0.2 ns early, so the
spread inside and between the ungated branches stays. From the global route to
the final layout, the detailed route of the wide clock wires moved each gated
branch's latest register by -0.14 to +0.10 ns. On run 22's layout (the same
DEF) the 1,086 ungated registers sit in 61 branches, each within 0.17 ns
inside, many of them of fewer than eight registers: the earliest branch, six
registers, arrives at 2.996 ns and the latest ungated one at 3.301 ns. On
global routes the balancing slowed 4 heads, 18 gated branch buffers and 39
leaves. Whether the branches that it left lay within its 0.2 ns allowance on
global routes, or found no slowing cell that fitted, was not read out. The
spread stays over its budget by
0.075 ns.

Spacing before and after
------------------------

Places under 0.6 um, by class and layer:

========================= ============================ =================== ============
Class and layer           Release 1.2 (run 20)         Attempt 0           Release 1.4
========================= ============================ =================== ============
Signal, met3              797 (362 beyond 5 um)        355 (110)           0
Signal, met4              173 (108)                    70 (40)             0
Other clock, met3         51 (16)                      33 (4)              0
Supply via stack, met3    4                            12                  0
Supply via stack, met4    0                            2                   0
Supply strap, met3        2                            6                   0
Supply strap, met4        0                            3 (2 within 5 um)   0
SRAM, cell, port, fill    0                            0                   0
Nearest                   0.311 um                     0.311 um            none under 0.6 um
========================= ============================ =================== ============

The release column is the release run's route stage (run record 26).

Not checked
-----------

- The signal route reports about 500 violations among the grown clock shapes
  and that its layout does not close. The finish stage's check of the whole
  layout and the sign-off's DRC judge the result.
- The cause table's guide-only mode, for a stage before detailed routing, still
  counts a guide's distance from a pin in routing cells from the cell's box,
  not by the shared measure.
- T1 at 0.3 was not signed off.
