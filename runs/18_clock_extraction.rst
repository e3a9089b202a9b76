Clock extraction, flow against sign-off
=======================================

The sign-off command reports a ``clk_core`` latency of 2.793 ns for release run
17, and ``make clock-tree-check`` reports an insertion of 3.331 ns on the same
layout. This record traces the 0.538 ns between them. Every figure comes from
the final database of run 17 (commit 195f3ac) at ss, 1.60 V, 100 C, timed in
OpenSTA by ``make clock-extraction-compare`` once on the flow's
``final/slow.spef`` and once on the sign-off's
``parasitics/ss_100C_1v60.spef``, with the functional constraints.

What each figure counts
-----------------------

======================= =========================== ===============================
Item                    Clock tree check            Sign-off latency
======================= =========================== ===============================
Statistic               latest late arrival         mean of early and late arrival
Sinks                   7,017 pins, SRAMs included  7,007 register pins, no SRAM
Derates                 long-life late derates      long-life early and late
Port driver             ``buf_4`` of the            the same
                        constraints
Extraction              the router's, maximum rules OpenROAD's, maximum rules, with
                                                    the cut resistances that the
                                                    sign-off sets
======================= =========================== ===============================

The clock tree check extracts the database itself, and on run 17 it gives the
same 3.331 ns as the flow's ``slow.spef`` read into OpenSTA. The sign-off's
extraction sets a resistance of 9.3, 4.5, 3.41, 3.41 and 0.38 ohm on each cut
of mcon, via, via2, via3 and via4 (its ``parasitics/ss_100C_1v60.tcl``).

Where the difference comes from
-------------------------------

================================================== ========= =========
Step, ns                                           Run 17    Run 12
================================================== ========= =========
Clock tree check, latest late arrival              3.331     3.230
Mean late arrival of all sinks in place of latest  -0.202    -0.267
Registers alone, mean of early and late            -0.218    -0.208
Sign-off's extraction in place of the flow's       -0.118    -0.112
Derates and port driver                            0         0
Sign-off latency                                   2.793     2.642
================================================== ========= =========

So four fifths of the difference is the statistic in both runs. The
extraction accounts for 0.118 ns of run 17's mean and 0.122 ns of its latest
arrival (3.331 against 3.209 ns). The derates add 0.312 ns and the port driver
0.416 ns to the latest arrival, but they add them to both figures alike.

At the latest sink of the flow's extraction in run 17
(``u_demodulator.u_state_registers.halves[1].states[11].sum_register[0]``),
which reads 3.331 and 3.208 ns, the difference splits by level as follows.

======================================= ======== ========
Part of the path, ns                    Run 17   Run 12
======================================= ======== ========
Port driver, less wire load             0.010    0.003
Tree cells, less load capacitance       0.143    0.187
Wires, more resistance                  -0.030   -0.019
Total                                   0.123    0.171
======================================= ======== ========

Run 12's latest sink is
``u_demodulator.u_state_registers.halves[0].states[3].difference_register[8]``
on both extractions, at 3.230 and 3.059 ns, which are the figures that the
integration notes give for run 12.

The clock nets of run 17 in the two extractions, without pin capacitance:

================================ ======= ======== ======== ======
Nets of run 17                   Flow    Sign-off Change   Share
================================ ======= ======== ======== ======
598 above the leaves, ground pF  14.72   11.96    -2.76    -19%
598 above, coupling pF           5.83    5.55     -0.28    -5%
598 above, resistance kohm       55.9    68.4     +12.4    +22%
646 leaf nets, ground pF         11.93   8.61     -3.32    -28%
646 leaf nets, coupling pF       3.87    4.88     +1.01    +26%
646 leaf nets, resistance kohm   191.0   229.2    +38.2    +20%
================================ ======= ======== ======== ======

Summed over the clock nets, the sign-off's extraction reads a fifth to a
quarter less ground capacitance, and that lighter load makes the tree cells
0.143 ns faster along the latest path. Its resistance is a fifth higher, which
slows the wires by 0.030 ns. The cut resistances are part of that fifth, but
they were not split from the metal's, because the sign-off's run folder holds
one extraction only. Coupling is about a quarter of each net's capacitance in
both, a little lower above the leaves and higher at them, and both timers
ground it, so it counts with the ground capacitance.

Run 12's clock nets (279 above the leaves, 621 leaves) read 13% and 13% less
total capacitance and 22% and 20% more resistance on the sign-off's extraction.

Skew
----

The same timing gives the spread of the tree on the flow's extraction.

=============================================================== ========
Spread of ``clk_core`` arrivals, run 17                          ns
=============================================================== ========
Late arrivals, all 7,017 sinks, derated (clock tree check)       0.381
Late arrivals, all sinks, no derate (the tree's own spread)      0.346
Late arrivals, registers alone, no derate                        0.346
Mean of early and late, registers alone, derated                 0.355
The same on the sign-off's extraction (sign-off's skew)          0.390
Latest late less earliest early, derated                         0.792
=============================================================== ========

The clock tree check's skew is the latest late arrival less the earliest late
arrival, so it counts the late derates on the whole path but not the early
ones. Without derates the spread is 0.346 ns whether the SRAM pins are counted
or not, since neither end is an SRAM pin, and it is the same from a sharp edge
at the pin. The port driver adds nothing to it. The sign-off command's skew,
0.390 ns in its ``report.json`` (``clock_skew_ns``), is the spread of the mean of
early and late over the register pins on its own extraction. Run record 16
gives it as 0.396 ns, which matches no figure in run 17's sign-off folder.

How it was run
--------------

``make clock-extraction-compare`` ran with ``BUILD`` set to run 17's build
folder and its results written into this checkout's build, in about 5 minutes
on four timers side by side, and wrote ``build/reports/clock_extraction.rst``.
``make clock-extraction-compare-bad-input`` cut the sign-off's SPEF inside
``clk_core_root_half111_clock``, and the comparison stopped on that net.

What was not checked
--------------------

The via resistance was not separated from the metal's, and the router's
extraction was not run with the sign-off's cut resistances. Run 12 was timed
with the same scripts outside ``make``, because its sign-off folder lies
outside this build, and the skew was not broken down for it.
