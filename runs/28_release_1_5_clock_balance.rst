Release 1.5: balancing the clock on the detailed routes
=======================================================

The tree's own spread of ``clk_core`` without derates is budgeted at 0.3 ns.
Release 1.2 measured 0.315 ns and release 1.4 0.375 ns (run 22), and this is
the third attempt. Run record 25 pointed at balancing on the detailed route's
timing rather than on global routes.

Cause
-----

On run 22's layout the detailed route moved each branch's latest register by
-0.190 to +0.023 ns from the global-route estimate that the balancing had
read, and on the first spare-cell layout (attempt A of run record 27) by
-0.185 to +0.067 ns. Nearly all of it lies in the wide clock wires above the
leaves: root to upper buffer -0.034 ns on average (standard deviation
0.019 ns), while the leaf nets add under 0.01 ns. Balancing on global routes
therefore leaves about 0.2 ns of error between branches. Arrivals read right
after the clock-only route, before the signals, were no better: the
extraction refuses a partly routed layout, and the leaf-input arrivals there
differed from the final ones by +0.222 ns on average (0.053 ns standard
deviation).

Fix
---

A balance stage between the route and finish stages (``flow/balance.tcl``)
reads each branch's earliest and latest late arrival without derates on the
route stage's extraction. It brings every branch into a window of 0.28 ns with
the fewest changes, or else the narrowest window that all can reach, with one
cell from the slowing list per branch: at the second buffer or branch buffer,
which drive the branch alone, or at the head of a group of branches where
those cannot reach the window. A cell is changed only where the new master
fits the free sites beside it and keeps its output edge within 0.3 ns. A
change may not take setup below the route stage's worst slack, nor any hold
slack below 0.05 ns, on the flow's extraction. The changed nets are routed
again clock first, in a box cleared of other nets' met3 and met4 wire near
their guides and of all wire within 2 um of their pins, and the cleared nets
are then routed around the clock held wider. The stage reads the arrivals
again for up to three rounds, puts back the original master of a cell whose
nets stay tapered, measures its layout with the clock metal measure and reads
the router's warnings as the route stage does. Changed branches landed within
-0.041 to +0.049 ns of their predicted arrival.

The taper rounds of the clock route now judge every clock net above the
leaves after each round, not only the nets that they routed again, since a
route can push a neighbour into taper. This mended the register-file branch
that attempt A left tapered 22.4 um from its pins (run record 27).

Attempts
--------

Spread is without derates, from the hand-off check's table; skew and insertion
with derates, from ``make clock-tree-check``. Setup and hold are on the flow's
extraction, with the sign-off's figure after the slash where it was run. The
rows up to C4 were built at 4 threads, and the last row at 8 threads as the
release is.

======================================== ======= ======= ========= ================ ================ ======
Layout and attempt                       Spread  Skew    Insertion Setup, ns        Hold ff, ns      Places
======================================== ======= ======= ========= ================ ================ ======
Run 22's layout, route stage only        0.375   0.415   3.411     +0.479 / +0.544  +0.090 / +0.110  0
B2: other nets held fixed                0.513   0.569   3.597     +0.490           +0.023           19
B5: cleared box, 0.2 ns edge limit       0.313   0.347   3.374     +0.478           +0.078           0
B7: 0.3 ns edge limit                    0.289   0.320   3.377     +0.486 / +0.593  +0.089 / +0.091  0
Attempt A's layout, route stage only     0.443   0.491   3.349     +0.455           +0.113           0
C1: branch cells only                    0.357   0.395   3.349     +0.455           +0.099           0
C4: 0.28 ns window first, heads too      0.271   0.298   3.313     +0.456 / +0.563  +0.091 / +0.090  0
Attempt D's layout, route stage only     0.493   0.545   3.444     +0.495 / +0.589  +0.096 / +0.106  0
D2: all wire near changed pins cleared   0.395   0.438   3.444     +0.494 / +0.589  +0.096 / +0.104  0
D3: setup floor at 0.45 ns (not kept)    0.357   0.395   3.403     +0.487           +0.096           0
D2 at 8 threads (release)                0.395   0.438   3.444     +0.494 / +0.589  +0.096 / +0.104  0
======================================== ======= ======= ========= ================ ================ ======

"Places" counts other metal within 0.6 um of a clock wire above the leaves.
B1, which routed the changed nets with the whole design free, left 20 places
and 73,880 router violations, and B3, B4 and D1 stopped on a net that stayed
tapered or on a changed head whose input pin the router could not reach. The
stage takes 77 to 130 s. On D's layout at 8 threads the sign-off gave
117.86 mW against 117.93 mW without the stage.

What limits it
--------------

On the release layout the latest branch is a copy of the lane gate, with 101
registers at 3.076 to 3.121 ns behind the largest branch buffer. Only its head
could make it earlier, and every faster head takes the lane registers' setup
below the route stage's worst slack of +0.495 ns. With that floor at 0.45 ns
(D3) the spread reaches 0.357 ns. Several early gated branches already carry
the slowest branch buffer that keeps the edge within 0.3 ns, and head changes
miss their prediction by up to 0.05 ns. Changes at single leaves and slowing
the gate itself were not tried. The spread stays over its budget on the
release layout, at 0.395 ns, after three attempts (releases 1.2, 1.4 and 1.5).

Not checked
-----------

The final code of the stage was not run on run 22's layout (B7 is from an
earlier version). The whole sign-off ran only on the release layout (run
record 29).
