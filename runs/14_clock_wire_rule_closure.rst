Clock wire rule closure
=======================

Each attempt below was laid out from the floorplan on, with the frozen RTL and
outline, by ``make final`` in a scratch build, and judged by ``make
clock-rule-check``, ``make clock-tree-check`` and the cause table of run record
13. Each was tried on two placement densities where the table shows two rows.
Figures are the route stage's own (slow corner, the flow's extraction; hold at
the fast corner), or the global route stage's where marked GR; the cell count
is the global route stage's, taps, decap and fill aside. A dash marks a figure
that was not kept.

Attempts
--------

A. **A head buffer before every gate** (cause 1). Every clock gate and copy gets
   a buffer of its own beside it, so that the net into the gate's latch is a
   few micrometres long and the upper nets end on buffers only, which the
   global router takes for trunks. The balancing slows the ungated branches,
   a level short, and now the SRAM branches too. Leaf routes fell from 32 nets
   to 2, but the global router moved 40 trunks onto met1 and met2.
B. **Global routes without the wide rule** (cause 2, found under A). With the
   rule set, the global router prices a met3 or met4 segment of a clock net at
   three tracks and a met1 or met2 one at a single track, since the rule covers
   met3 and met4 only, and the per-net layer range is a preference. Routed
   without it, no net above the leaves had a met1 or met2 guide beyond one
   routing cell from a pin (34 with it); the detailed router takes the rule
   from the saved database.
C. **Clock corridors and the clock first.** The global route keeps half of met3
   and met4 back along the clock's first routes, and the detailed router takes
   the nets above the leaves first, on their guides' layers. The centre level
   went (the upper buffers sit 80% of the way to the middle of the heads, 0.2 ns
   less insertion), gate heads stand against their gates and the SRAM branches
   are balanced. The pieces left were dips: where signals hold the track ahead,
   a met3 trunk changes track through a met2 via stack and 3 to 15 um of met1.
   A corridor share of 0.7 gave 17 failing nets and corridors one routing cell
   wider 25 and 24 (two router seeds).
D. **The clock routed alone on met3 and met4.** The route stage sets the pins of
   every other net aside, routes the nets above the leaves with met3 as the
   lowest layer, puts the pins back and routes the rest. Routed alone with
   met1 allowed, 14 nets of C's layout still dipped, so the dips are the
   router's way of changing tracks; with met3 as the lowest layer 3 failed.
   The tree is balanced again on global routes before the repairs (skew on
   global routes 0.57 to 0.40 ns).
E. **Crowded pins.** The failures left under D were tapered wires near packed
   tree cells, above all the sixteen register-file gates, each with a head, a
   branch buffer and copies, at the same middle of the register file. E0 puts
   each gate's branch buffer against it and the SRAM branches 30 um out from
   the SRAM edge (and, with one free site beside every tree cell and a 60%
   antenna margin, 6 failing nets). E1 copies the register-file gates into the
   leaves, one copy for each ten registers with a head of its own: 4 and 2
   failing nets, but skew rose to 0.71 and 0.76 ns, since a branch mixed the
   copies' two levels with the leaf buffers' one. E2 gives the copies branches
   of their own: 1 failing net, an antenna cure that moved a trunk onto met2.
F. **Every branch as deep.** Ungated and SRAM branches get a second buffer
   behind the head where a gated branch has its gate, the register-file copies
   go in branches of at most twelve, and the route stage gives a clock pin over
   the antenna ratio a diode before the signals are routed. The fabric clock's
   port net failed on both densities with 5.4 um of tapered met4, 0.1 um over
   the allowance: its pin was 0.8 um deep against the core clock pin's 2.0 um.
G. **The fabric clock pin and the second buffers.** The fabric clock pin takes
   the core clock pin's length, and each second buffer stands against its
   head. Dips came back mid-trunk: the router moves held wires of the clock
   aside under ``dont_touch`` as well.
H. **The clock held as special wiring.** While the signals are routed, the nets
   above the leaves are special nets, which the router leaves in place; the
   rule passed on both densities, with no router marker and no antenna fault.
   At 0.53 the tree missed its limits (3.503 ns, 0.631 ns): the latest branch
   was a register-file branch whose branch buffer the balancing had sized down
   on global routes, and whose 18 wide loads read slower routed.
I. **Branch buffers keep their size.** The balancing slows heads and leaves
   only, and the placement density is 0.53. Release run 16 is this layout.

Results
-------

======= ======== ============= ============= ========== ========== ============ ======== ======
Attempt Density  Failing nets  Insertion ns  Skew ns    Setup ns   Hold (ff) ns Overflow Cells
======= ======== ============= ============= ========== ========== ============ ======== ======
Run 12  0.55     58 of 281     3.230         0.510      +0.648     +0.128       7        71,093
A       0.55     52 of 378     3.457 (GR)    0.567 (GR) +0.250 GR  +0.147 GR    11       68,406
A       0.40     53 of 432     3.489 (GR)    0.608 (GR) +0.257 GR  +0.149 GR    0        71,887
A, B    0.55     26 of 378     3.361         0.504      +0.683     +0.132       7        68,406
C       0.55     19 of 399     3.296         0.503      +0.543     \-           \-       \-
D       0.55     6 of 399      3.348         0.481      +0.579     +0.102       1,152    68,704
D       0.53     5 of 397      3.394         0.590      +0.476     +0.100       1,396    71,039
E0      0.55     6 of 399      3.335         0.517      +0.581     +0.088       1,202    \-
E1      0.55     4 of 490      3.434         0.707      +0.516     +0.116       936      \-
E1      0.53     2 of 521      3.459         0.763      +0.560     +0.104       988      \-
E2      0.55     1 of 504      3.356         0.539      +0.641     +0.105       900      \-
F       0.55     1 of 582      3.289         0.445      +0.510     +0.105       1,052    \-
F       0.53     2 of 610      3.338         0.391      +0.681     +0.115       1,009    \-
G       0.55     4 of 618      3.387         0.473      +0.476     +0.091       1,300    70,145
G       0.53     7 of 600      3.466         0.611      +0.521     +0.112       1,099    \-
H       0.55     0 of 618      3.431         0.460      +0.475     +0.089       1,300    70,145
H       0.53     0 of 600      3.503         0.631      +0.518     +0.097       1,099    \-
I       0.55     0 of 618      3.432         0.442      +0.590     +0.116       1,160    66,988
I       0.53     0 of 600      3.337         0.384      +0.522     +0.089       1,015    69,913
======= ======== ============= ============= ========== ========== ============ ======== ======

Overflow counts the gcell edges over the reserved capacity; from C on, the
corridors hold half of met3 and met4 back, so that count rises while no edge
is over its tracks. Layout H at 0.55 was built twice, at seven and at eight
threads, from commit 2231fd5, with the same figures. Between the two I layouts
the spread is 0.095 ns of insertion, 0.058 ns of skew and 0.068 ns of setup
slack, and the rule passes on both.

Every attempt also cost insertion: the head level adds about 0.37 ns to the
gated branches, and the release run's latest path reads 3.337 ns against run
12's 3.230 ns. The budget in the specification's Clocking section is split
again over the new levels; the centre level, which the upper buffers now
replace, gave back about 0.2 ns.
