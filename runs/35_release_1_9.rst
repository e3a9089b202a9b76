Release 1.9: the clock trunk under the clock transition limit
==============================================================

Release 1.9 keeps release 1.8's netlist, floorplan and pins and rebuilds the
trunk of the ``clk_core`` tree, so that every clock pin meets the
specification's limit of 0.40 ns on clock nets at ss (clocking section). Every
layout below was built at 8 threads, with signoff 1.6d, and release run 35
signed the release off.

The fault
---------

Release 1.8's layout (run 34) passed the sign-off command's electrical check,
which held the pins to the libraries' and the constraints' data limit of 0.75
ns. The layout of commit d3481ff, rebuilt here with run 34's final DEF
checksum, shows in the flow's own report of the final stage 92 pins over the
constraints' 0.40 ns limit on clock paths at ss, the worst
``clk_core_upper_6_half6_half65_half115/A`` and ``clk_core_upper_6_half61/A``
at 0.55 ns, and the new timing summary counts the same 92 in ``func`` mode.
All 92 lie on the trunk: the inputs of upper buffers and their copies, the
outputs of the root and upper buffers, and the heads and antenna load cells
that the upper buffers drive.

The trunk had the root at the port on the south edge and 14 upper buffers
drawn 0.8 of the way from their heads towards the middle of all heads, so
they stood together near the die's middle, about 1 mm from the port. The root
and its copies drove them over 1.1 to 1.4 mm of wire, and each upper buffer
drove its heads over up to 1.6 mm, 66.7 mm of wire on 84 trunk nets in all.
Where a trunk net read slow, the tree stage gave it a copy that took half of
its loads but stood beside it, which leaves the wire to a far head as long as
it was; a net with one load got nothing, and the tree stage stopped after
three passes with copies still over its own limit. A ``clkbuf_16`` then reads
about 0.55 ns on 1.4 mm of the double-width wire.

Layouts
-------

Each row is ``make cts`` or ``make layout THREADS=8`` in a working tree on
release 1.8's netlist; figures are the flow's, on placed wires at the tree
stage and on its own extraction after routing. Insertion is at the latest
``clk_core`` sink at ss with the late derates.

============================== ============================================================
Layout                         Result
============================== ============================================================
1: a repeater halfway to the   tree stage: insertion 4.137 ns; the latest path ran through
   loads on each trunk net     the root, three repeaters, an upper buffer and three more
   over 0.30 ns whose loads    repeaters, each halving the distance left
   lie over 400 um away
2: a middle buffer for each    tree stage: insertion 3.366 ns, transition 0.297 ns
   upper buffer, halfway from
   the port to it; upper
   buffers drawn 0.5 of the
   way to the heads' middle
3: the middle buffers          tree stage: insertion 3.418 ns, skew 0.508 ns; the latest
   together, halfway to the    path, to an SRAM clock pin, took two repeaters
   heads' middle; repeaters
   only beyond 700 um
4: middle buffers 0.6 of the   tree stage 3.123 ns; final: insertion 3.472 ns, skew 0.365
   way; copies under 0.28 ns,  ns, and 15 pins over their limit: the branch buffers of
   repeaters only over 0.36    register-file gates 14 and 2, which the global route stage
   ns and beyond 300 um        had slowed to ``clkbuf_8`` while they read 0.30 ns on global
                               routes, read 0.465 and 0.422 ns at their 6 leaves each, and
                               ``u_metric_ram2.u_sram/din0[9]`` read 0.78 ns against 0.75
5: 4 with gated branch         tree stage 3.200 ns; final: insertion 3.517 ns, over the
   buffers slowed on global    3.5 ns cap; one pin over, ``u_metric_ram2.u_sram/din0[29]``
   routes only while they      at 0.76 ns
   read at most 0.22 ns;
   copies under 0.25 ns
6: 5 with each upper buffer    tree stage 3.093 ns; final: insertion 3.287 ns, skew 0.302
   drawn halfway from its      ns, clock pins at most 0.340 ns, no pin over a limit in the
   heads towards the middle    flow's report, setup +0.607 ns; the sign-off's power, slack,
   buffers, not towards the    clocks and electrical groups alone: 115.56 mW, setup +0.712
   heads' middle; copies       ns, hold +0.070 ns, all four passed
   under 0.28 ns (commit
   3a0f752)
============================== ============================================================

Layout 1 shows why a repeater is a last resort: a ``clkbuf_16`` stage costs
0.3 to 0.6 ns here, and the path from the port to the far SRAM heads runs over
about 3 mm, so each stage has to carry as much wire as the limit allows. In
layout 6 the root's copies drive the middle buffers over about 600 um, each
middle buffer drives one upper buffer and its copies, and the upper buffers
stand between the middle buffers and their heads, so no trunk wire runs past
its heads and back. The latest path has three trunk stages where release 1.8's
had two, and reaches its head at 1.711 ns, 0.08 ns later than release 1.8's
latest path at 1.632 ns (``make clock-levels``); the gated branch below it
takes 1.58 ns. Two repeaters, one with two copies, serve the far heads: one
in the west (``clk_core_branch15_head`` and the head of ``u_sample_ram1``'s
clock pin) and one in the north-east (``clk_core_branch43_head``,
``clk_core_branch44_head`` and the heads of ``u_llr_ram1``'s two clock pins).
The tree has 446 nets above the leaves in all (476 in run 34), and 1,006
``clk_core`` tree buffers (1,036).

In layout 4 the global route stage's estimate read the ruled branch nets of
the register-file gates about a third lighter than the extraction after
routing, so a branch buffer that it slowed within its 0.3 ns read 0.465 ns
routed. Layout 5's limit of 0.22 ns for gated branch buffers on global routes
left every branch within the clock limit. The SRAM data pins of layouts 4 and
5 over the 0.75 ns data limit are within 0.03 ns of it, on nets that the flow
repairs with a slew margin on global routes; layout 6 has none.

Commit 2de8033 makes the timing summary count the pins over the
constraints' and the libraries' slew, capacitance and fanout limits in both
modes at every corner, and fail on any; its bad input tightens the clock
limit to 0.05 ns and sees it fail.

Release run 35
--------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
commit 2de8033, with an empty home folder and the locked files beside it::

    SIGNOFF PASS demod_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: demod_slice: sign-off command exit 0, project checks exit 2

The final DEF checksum is 024762a0..., the same as layout 6's.
``signoff/pending`` is empty; the ``record`` check is not applicable under
``--record``, which wrote ``runs/signoff.csv``.

- Sign-off figures: setup +0.712 ns at ss with the aging derate, hold +0.070
  ns (ff), 115.56 mW on the workload at tt, static drop 0.057% (vccd1) and
  0.042% (vssd1), DRC 0 markers (236 rules), LVS clean (376,811 instances,
  70,236 nets, 182 ports), 0 antenna faults, 0 routing faults, 48,793
  synthesized cells, 665,890 um2 of cells, the burst of 1,024 symbols in
  39,722 cycles, mutants 29 of 30 and 17 of 20, coverage 99.1% of lines and
  98.6% of branches, the worst clock pin slew at tt 124 ps against 150 ps,
  ``clk_core`` latency 2.804 ns and skew 0.280 ns. Its electrical check gives
  the worst slew at ss as 0.377 ns at ``u_metric_ram1.u_sram/addr0[1]``
  against 0.75 ns, and names no clock limit. The sign-off's comparison of the
  final netlist with the RTL left 977 of 22,162 compare points to random
  cycles.
- Project checks: scan shift through 8 chains of 1,025 (five), 1,026 (two)
  and 95 flops; clock tree 3.287 ns insertion and 0.302 ns skew; clock rule
  446 of 446 nets; timing summary without a violating endpoint and without a
  pin over a slew, capacitance or fanout limit in both modes at the three
  corners, the pin nearest its limit ``clk_core_branch1_head/A`` at 0.340 ns
  against 0.40 ns at ss; four-state reset check on the patched RTL and its
  netlist; equivalence of the final netlist through the placed one, and its
  bad inputs; floorplan (85 checks); hand-off check (12 views, 182 pins, 30
  arcs within 0.02 ns); spare map check (65 clusters, 566 cells of function
  and 65 tie cells, 139.8 um cell reach, 261.3 and 173.1 um flop reach) and
  its bad input; the bad inputs of the saturation run, of the ``DROPPED``,
  ``HOLD`` procedure and core reset checks, of the clock rule check, of the
  timing summary and of the route stage's reading of the router's warnings;
  the cut request sweep: all passed. ``make clock-diode-check`` failed with 3
  faults (below).
- The balance stage brought the tree's own spread without derates from 0.424
  ns on the detailed routes to 0.274 ns in two rounds, within its 0.3 ns
  budget.
- The timing summary, the clock rule report, the cause table and the spare
  picture were written again from that checkout after the run (``make
  timing-excerpt clock-rule-excerpt clock-rule-causes clock-causes-excerpt
  spare-picture``).

The clock diode check
---------------------

Routed under antenna ratios fifteen times stricter, the clock had 8 pins over
the ratio on 7 nets; the route stage's diode step put 10 diodes, and 5 pins on
3 nets stay over the side-area ratio on met3:
``u_demodulator.u_correlation_gate.u_cell_copy3_leaf3/A``,
``clk_core_branch19_leaf4/A``, and the heads of register-file gates 8, 12
and 0 on ``clk_core_upper_3_clock``. ``clk_core_branch19_leaf4/A`` was among
release 1.8's three. The route stage of run 35 needed no diode at the kit's
ratios, and the sign-off's antenna check passes. The check stays as it is,
failing, and is a listed miss of release 1.9.

CI
--

``.ci/run`` on a clean clone of commit 1cbb9bc, with the release's documents,
an empty home folder and the locked files beside it: 13 passed, 0 failed, in
about 19 minutes; its spare reach check gave 141.8 um on the placed design.

Open
----

- The clock diode check fails (above).
- The sign-off command's electrical check did not report release 1.8's clock
  pins over the constraints' 0.40 ns clock limit; the timing summary stands in
  for it, on the flow's own extraction.
- Insertion is 3.287 ns against the 3.5 ns cap, with three trunk stages on
  the latest path.
