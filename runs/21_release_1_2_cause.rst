Release 1.2 attempts at the cause
=================================

Run record 19 ended on a cause that its layouts did not touch: the setup
paths that bound attempts I and J on global routes start at
``u_demodulator.u_control.compute_select``, a register of 8 bits whose
buffers reach about 120 of the correlator's loads each, and run from the
register file's waveform table through that select into the multiply, all in
the multiply's cycle. Release 1.2 allows copies of such a register as an RTL
change with the trace as its reason. This record gives the attempts
that change the RTL there (K and L), the layouts built on L (L1 to L3, M1, N1,
N2, N5), and the flow step that N4 adds for the clock wire rule. N4 is the
layout that release run 20 signs off (run record 22).

Each attempt was laid out from the sources of commit a758c7e with the changes
named below, in a scratch build at 8 threads, and judged at the global route
stage as in run record 19. The builds were made again from those sources for
this record, and their global route summaries equal the figures read when the
attempts were first made. Cells by kind come from ``make cell-census`` on the
routed build (route and final add only antenna diodes and fill), and are left
out where the route stage refused a layout. The power estimate is ``make
power-estimate`` at tt on global routes, on the workload activity of the
sign-off's power check of N4's layout (``signoff run --only power,slack``)
carried over by name; it is given only for layouts of L's RTL, whose net
names that activity carries, and it compares layouts but is no sign-off figure
(102.36 mW for N4's global route against the sign-off's 116.11 mW on its final
layout). Wire length is the global router's total on the stage's first route.

Attempts
--------

- K. **Copies of the select, one a lane** (run record 19, Not done: one register
  driving about 120 far loads a bit). ``demod_control`` gives each of the four
  lanes a 4-bit copy of the one-hot select, each copy meant to stand beside
  its lane's select gates; with J1's flow (spending at placement only, no gate
  copied into the leaves). K1 met the route stage's floor (-0.067 ns on
  global routes, against J1's -0.204 ns) and was routed: 64,567 cells, +0.351
  ns on the flow's extraction, skew 0.587 ns, and at the sign-off's power and
  slack checks 116.14 mW and +0.473 ns, under the +0.5 ns that release 1.2
  keeps. The worst paths were still the select into ``correlation_real``,
  now from the copies, and the clock arrived 0.36 ns later at the launching
  register than at the capturing one. The clock wire rule failed on 1 of 399
  nets (``clk_core_upper_2_half3_clock``, a tapered met3 piece 5.6 um from a
  pin). K2 (K with J2's setup repair on global routes, which swaps pins)
  missed by 0.145 ns there.
- L. **No select across the correlator in the multiply's cycle.** The control
  gives the slot's group and a valid a cycle ahead (tap 3), and each lane
  loads its waveform entry from the table into a register of its own then,
  so that neither the select nor the table crosses the correlator in the
  cycle of the multiply (commit 35e3336). Synthesis gives 48,917 cells
  against 50,093; the locked testbench, coverage, mutants (29 of 30, 17 of
  20, the same survivors) and the placed netlist's equivalence proof pass.
  L1 uses J1's flow: +0.111 ns on global routes, routed +0.591 ns, and at the
  sign-off's power and slack checks 117.15 mW and +0.690 ns; the clock wire
  rule holds on all 459 nets. L2 uses I's flow (spending at placement, kept
  by the later repairs): +0.070 ns, 65,813 cells at global route, routed
  65,818 cells, 116.11 mW and +0.648 ns; the clock wire rule failed on 1 of
  459 nets. L3 keeps the register-file gate copies in the leaves
  (``clock_leaf_gate_most 64``): -0.067 ns and 66,132 cells.
- M1. **L with the placement regions** (the Floorplan section; D's regions with
  the south band at density 0.3). -0.115 ns on global routes, from the lanes'
  multiply ring into the select sums, 67,586 cells and 1,741 gcell edges
  over the reserved capacity: the regions still cost setup and cells.
- N1. **L2 with power recovery after the repair on global routes** (the
  repair on global routes sized 21,293 cells up by its own count, from
  -1.616 ns on those routes, which the extraction reads about 0.5 ns
  better). ``repair_timing -recover_power 100`` with the flow's setup margin
  behind the global route stage's repair. The step resized no cell: with
  spending on, the repair had already given the slack beyond its margin
  back.
- N2. **L2 with leaves of 32 registers** (the clock network is 17.17 mW of L2's
  116.11 mW and half of it is the leaf buffers, 179 of them ``clkbuf_16``
  under the gate copies). The tree copied more cells to hold the leaves'
  edge: 47 more tree buffers, +0.049 ns of insertion, 630 more cells.
- N4. **L2 with the tapered clock net routed again.** L2's one clock fault is a
  register-file branch net beside an SRAM with two tapered met4 pieces 59 um
  from its pins, which the router wrote where it could not keep the wide
  rule's spacing (``make clock-rule-causes``: displaced, beside a macro). The
  route stage now finds such pieces after the clock-alone route, keeps each
  place, grown by 2 um, off its layer and routes the net again alone (commit
  3b0d762). The step found that net, and no other, and left none; the clock
  wire rule holds on all 459 nets. Placement and global route are L2's; the
  final stage differs from L2's in 2 cells and 0.009 ns of setup.
- N5. **N4 with the leaves aimed at 0.20 ns** (N4's worst clock-pin slew at tt is
  120 ps against the sign-off's 150 ps). The leaves took fewer large
  buffers (clock estimate 20.33 mW against 20.56 mW), but setup repair added
  486 cells and the estimate rose by 0.55 mW.

Settings
--------

====== =====================================================================
Layout Change on commit a758c7e
====== =====================================================================
K1     K's RTL; ``router_step spend_slack`` in the placement stage and
       ``router_step spend_slack 0`` in the repair and global route stages;
       ``clock_leaf_gate_most 0``
K2     K1 with the global route stage's setup repair
       ``-sequence {size buffer unbuffer swap}``
L1     L's RTL with K1's flow
L2     L's RTL; ``router_step spend_slack`` in the placement stage only, so
       that the later repairs spend too; ``clock_leaf_gate_most 0``
L3     L2 with ``clock_leaf_gate_most 64``
M1     L2 with ``unit_regions`` as in ``flow/settings.tcl`` and the south band
       at density 0.3
N1     L2 with ``repair_timing -recover_power 100 -setup_margin $setup_margin``
       and hold repair again after the global route stage's repair
N2     L2 with ``clock_leaf_sinks 32``
N4     L2 with the route stage's step for tapered clock wire (commit 3b0d762)
N5     N4 with ``clock_leaf_slew 0.20``
====== =====================================================================

Figures at global route
-----------------------

Run 17's row is run record 19's. Placement buffers, setup buffers, rebuilt
logic, clock tree cells (tree buffers, gate copies and SRAM clock buffers) and
hold buffers are those left in the last stage of the census.

====== ====== ====== ====== ======= ===== ==== ==== ======= ====== ====== ====== ===== ======
Layout Cells  Place. Setup  Rebuilt Clock Hold Wire Over-   Setup  Hold   Inser- Skew  Power
              buff.  buff.  logic   tree       (m)  flow    (ns)   (ns)   tion   (ns)  (mW)
====== ====== ====== ====== ======= ===== ==== ==== ======= ====== ====== ====== ===== ======
run 17 69,913 12,946 --     8,778   1,228 544  4.94 1,015/0 +0.124 +0.120 3.325  0.280 --
K1     64,561 10,100 1,609  3,415   984   438  4.74 1,011/0 -0.067 +0.137 3.400  0.433 --
K2     64,558 --     --     --      --    --   4.74 1,004/0 -0.145 +0.133 3.354  0.371 --
L1     66,499 9,752  4,342  4,619   1,036 607  4.83 762/0   +0.111 +0.120 3.481  0.354 103.90
L2     65,813 9,828  4,247  3,021   1,036 584  4.81 714/0   +0.070 +0.132 3.511  0.398 102.36
L3     66,132 9,944  4,620  2,067   1,161 606  4.80 616/0   -0.067 +0.137 3.432  0.355 104.11
M1     67,586 --     --     --      --    --   5.62 1,741/0 -0.115 +0.113 3.509  0.462 103.57
N1     65,819 9,828  4,247  3,021   1,036 590  4.81 738/0   +0.066 +0.122 3.507  0.396 102.39
N2     66,443 9,838  4,613  3,335   1,084 592  4.82 976/0   +0.038 +0.126 3.560  0.430 103.10
N4     65,813 9,828  4,247  3,021   1,036 584  4.81 714/0   +0.070 +0.132 3.511  0.398 102.36
N5     66,299 9,930  5,011  2,068   1,036 530  4.81 821/0   +0.053 +0.121 3.495  0.410 102.91
====== ====== ====== ====== ======= ===== ==== ==== ======= ====== ====== ====== ===== ======

Overflow gives the gcell edges over the capacity that the global route keeps
for signals, the clock's corridors included, and then those over the real
tracks. Run 17's power estimate was taken on its own activity (111.36 mW) and
does not compare with these.

Routed layouts
--------------

Figures of the final stage on the flow's extraction, the clock wire rule from
``make clock-rule-check``, and power, setup and hold from the sign-off's power
and slack checks (``signoff run --only power,slack``) on each layout, taken
again on the rebuilt K1 and L1 for this record with the same figures as at
first; run 17's and N4's are those of the whole sign-off of runs 17 and 20.

====== ====== ====== ====== ===== ========== ====== ====== ======
Layout Cells  Setup  Inser- Skew  Clock rule Power  Setup  Hold
              (flow) tion   (ns)  faults     (mW)   (ns)   (ns)
====== ====== ====== ====== ===== ========== ====== ====== ======
run 17 69,929 +0.523 3.331  0.381 0 of 600   121.61 +0.634 +0.116
K1     64,567 +0.351 3.459  0.587 1 of 399   116.14 +0.473 +0.118
L1     66,505 +0.591 3.465  0.428 0 of 459   117.15 +0.690 +0.129
L2     65,818 +0.568 3.385  0.350 1 of 459   116.11 +0.648 +0.110
L3     66,138 +0.464 3.411  0.395 0 of 546   --     --     --
N1     65,825 +0.570 3.422  0.370 1 of 459   --     --     --
N2     66,450 +0.552 3.459  0.416 0 of 469   --     --     --
N4     65,816 +0.577 3.382  0.348 0 of 459   116.11 +0.666 +0.110
N5     66,305 +0.488 3.425  0.381 1 of 459   --     --     --
====== ====== ====== ====== ===== ========== ====== ====== ======

K2 and M1 missed the route stage's floor of -0.1 ns and were not routed. L3,
N1, N2 and N5 were routed for this record only, and the sign-off's checks were
not run on them. N1 was built before the step for tapered clock wire, and
fails on L2's net. On N5 the step found two nets and left one
(``u_register_file.g_entry[4]``'s branch net, tapered met4 37.7 um from a
pin); a trial with up to three rounds, each keeping the places of the rounds
before, left that net too, so the step does not cure every such net, and the
clock wire rule check stays the judge.

What limits the targets
-----------------------

L with I's flow (L2, and N4 with its clean clock route) is the closest layout
to both targets that keeps every target of release 1.1: 65,816 cells against
62,000, and 116.11 mW at the sign-off's power check against 116 mW, with
setup at +0.666 ns. Against run 17 it holds 4,113 fewer cells and draws
5.5 mW less.

- Setup repair on global routes still puts 13,232 cells on another master
  and adds 3,211 setup buffers in N4 (census), from -1.616 ns on those routes
  before the repair, where the extraction then reads about 0.5 ns better than
  the global routes. That repair is what holds the +0.5 ns setup target
  (run record 19), and the spending that gives slack back (N1) finds none
  left beyond the repair's 0.1 ns margin.
- The clock network is 17.17 mW of N4's 116.11 mW, 2.44 mW over release
  1.0's: the head and second buffers of every branch that release 1.1's clock
  wire rule needs, and the leaf buffers that hold the clock-pin edge. Larger
  leaves (N2) and a slower leaf aim (N5) each cost more in repair and tree
  cells than they saved.
- L's entry registers, 128 of them, draw 0.52 mW in N4; they take the select
  and the table out of the multiply's cycle, which K's copies did not.
- The regions of the Floorplan section still cost setup with L's RTL (M1).
