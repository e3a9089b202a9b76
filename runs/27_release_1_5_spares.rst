Release 1.5: spare cells
========================

Release 1.5 adds spare cells to the base layers of a new layout of release
1.4's RTL, so that a later change can be made in metal alone. The spares are
made in the global placement stage after the first global placement and before
the scan stitch (``flow/spares.tcl``), listed in a spare map at that stage and
among the hand-off views (``flow/spare_map.tcl``), and held to the layout and
to the two reaches by ``scripts/spare_map_check``. The targets are 400 to 600
cells of function, every synthesized cell within 150 um of a cluster's centre,
every synthesized flop within 300 um of a spare flop on its own clock, at most
67,800 cells besides the spares, taps, fill and decap, and at most 118 mW.
Each attempt was judged at global route first, and every layout below was
built at 8 threads in a folder named ``build``, as the release run is.

Attempts
--------

A. The plan covered every cell present after the first global placement,
   the timing-driven placer's own buffers among them, with a mix of six gates:
   80 clusters, 480 gates, 32 ``clk_core`` and 2 ``clk_fabric`` flops and 80
   tie cells. A whole sign-off of this layout on the working build at commit
   99c4e61 (run 23, ``make signoff THREADS=8``)
   passed every check of the sign-off command but ``record`` (the cell area
   moved by more than 2%, as a new layout does until ``--record``), with
   117.36 mW and +0.558 ns of setup. Two project checks failed: the clock rule
   check found one register-file branch with 1.1 um of tapered met3 up to
   22.4 um from a pin, and the clock diode check found no clock pin over the
   ratio at its factor of 10, so it could not exercise the step. The placer's
   buffers on the scan inputs had drawn clusters into the channels between
   the north SRAMs, where no synthesized cell stands.
B. The plan covered the synthesized cells alone, with the ten gates of the
   first mix list: 47 clusters. On the placed layout 60 cells lay beyond
   150 um (163.5 um at most). Between the first placement and the stage's end
   the incremental placement moved the synthesized cells by 31.3 um at the
   median, 58.8 um at the 90th percentile, 97.6 um at the 99th and 753 um at
   most, so a plan on the first placement's cells cannot hold their reach. A
   reach kept 25 or 30 um short gave 56 or 60 clusters and still 193.1 or
   152.4 um. A trial run of the stage without spares, whose end placement the
   plan then followed, moved cells from the trial by 7.8 um at the median and
   660 um at most: the placed layout met the reach (148.8 um) but the final one
   did not (222.1 um), and the route stage lost setup (+0.264 ns) with a skew
   of 0.610 ns.
C. The plan covered every row of the core: 102 clusters, which with six
   gates and 80 flops exceeds 600 cells of function.
D. The plan covers every row within 100 um of the first placement's logic
   (``spare_logic_spread``), with eight gates, and spare flops reach every such
   row for ``clk_core`` and the rows within 100 um of its registers for
   ``clk_fabric``: 61 clusters, 488 gates, 44 and 2 flops, 61 tie cells. This
   is the release's plan.
E. D with the tree builder joining each leaf of one or two registers to a
   nearby leaf with room (26 of D's 46 spare flops sat alone on a leaf): 992
   tree buffers against 1,071, but setup at global route fell to -0.013 ns
   and the sign-off's power rose to 118.14 mW, so the tree was left as it is.

================================ ========= ========= ========= ========= ==========
Figure                           Run 22    A         B (trial) D         E
================================ ========= ========= ========= ========= ==========
Clusters                         none      80        47        61        61
Spares of function, tie cells    none      514, 80   506, 47   534, 61   534, 61
Setup at global route, ns        +0.053    +0.013    -0.049    +0.184    -0.013
Insertion at global route, ns    3.388     3.359     3.407     3.432     3.459
Skew at global route, ns         0.365     0.381     0.391     0.391     0.445
Setup at the route stage, ns     +0.479    +0.463    +0.264    +0.495    +0.440
Skew at the route stage, ns      0.415     0.487     0.610     0.545     0.514
clk_core tree buffers            1,030     1,021     976       1,071     992
Overflow beyond tracks           0         0         0         0         0
Cell reach, final, um            none      145.8     222.1     141.6     not run
Sign-off power, mW               115.49    117.36    not run   117.93    118.14
Sign-off setup, ns               +0.544    +0.558    not run   +0.589    +0.607
================================ ========= ========= ========= ========= ==========

The setup, skew and buffer figures are the flow's own (``summary.txt`` of the
global route and route stages); the power and setup of the sign-off come from
``signoff run ... --only slack,electrical,power`` (D, E) and from run 23 (A).
``make power-estimate`` on the global route stage with run 22's activity gave
102.25 mW for run 22 and 105.31 mW for D; it was not run for A, B and E. The
tree's own spread is read from the hand-off check on a final layout only, so
the skew at global route stands for it before detailed routing. In D the spares themselves draw
0.17 mW in the sign-off's instance table, and the rest of the 2.44 mW over
run 22 lies in the clock tree (+1.23 mW) and the logic (+1.11 mW) of a
different placement.

The worst setup path of B at global route ran from a lane's select register
into a state register through six full adders, with its capture clock
0.45 ns earlier than its launch clock, so the loss was the tree's spread, not
the spares' sites.

Other findings
--------------

The route stage of attempt A stopped on the router's taper warning (DRT-9920)
at 4 places in the last clock taper round, while its own measure found no
metal within 0.6 um of a clock wire above the leaves. The router counts the
stage's keep-outs there as it counts metal, so the warning reader now fails on
that warning in the signal route only and lists it for the clock routes, where
the stage's measure decides.

The route stage set the pins of every other net aside for the clock route by
disconnecting them, which the spares' dont_touch mark refused (ODB-0370). The
stage now lifts the mark of held cells for that route and puts it back.

The clock diode check's factor of 10 left no clock pin over the ratio on
D's layout, so the step was not exercised. At 15 the check found three pins
over the ratio and the step cured them, and at 20 the step left four pins over
it. The factor is now 15, and the step's limit at 20 is listed as a weakness.

Loose ends of release 1.4
-------------------------

The cause table's guide-only mode (``make clock-rule-causes
CHECK_STAGE=global_route``) now takes each guide's distance from the same
clock metal measure as the clock rule check and the route stage: from the
guide's box to the nearest pin shape of the net, placed with its cell's
orientation, edge to edge and by straight line, in place of the cell's box.
On a global route stage of commit 88348cc at 4 threads it lists 10 of 473
nets either way, with farthest distances that moved by up to 6.2 um, and its
routed report is byte for byte the same. ``make clock-rule-causes-bad-input``
adds a met1 guide of ``clk_core`` at the die corner farthest from its pins and
passes only when the table lists the net at that guide's distance.

A layout built into an absolute build folder had differed from one built into
``build``: the constraints read the long-life set-up from ``build/setup``
whatever the folder, so such a synthesis ran without the derates and the
transition limits, with nine constraint warnings (46,291 cells against 49,066
at 4 threads). The constraints now read ``SETUP_DIR``, and synthesis stops on
a constraint command that fails; both folders then gave byte-identical
netlists, floorplans and global placements.

Not checked
-----------

Attempt E was not routed through the spare map check. No attempt varied the
mix or the flop count per cluster beyond what the count limit forced.
