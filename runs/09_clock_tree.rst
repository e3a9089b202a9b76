Scripted clock tree
===================

Run 06 left ``clk_core`` at 4.39 ns of insertion against the 3.5 ns limit. The
tree builder balanced every branch to the lane clock gate, which drove 3,708
registers, and reached eleven levels of about 0.35 ns each; between placements
its insertion moved from 3.0 to 4.6 ns with the same settings. The clock stage
now builds the tree by script from the budget in the clocking section of the
specification (``flow/clock.tcl``, ``flow/clock_tree.tcl``), and leaves no level
to the builder.

Trials
------

Each trial was judged at the clock tree stage and at global route, on the
placement of run 06 (old netlist) and on placements of the present netlist
(``build/p2`` at density 0.55; ``build/p3`` at density 0.53 with the scan chains
stitched by clock gate). Figures are the flow's own, at ss with the late
derates, in ns.

=== ======================================================== ================== =====================
#   Change                                                   Tree stage         Cause found
=== ======================================================== ================== =====================
1   Gates copied per 320 registers and driving their leaves  3.45, skew 0.85    The register file's
    directly; upper levels by quarters                                          one-leaf gates were
                                                                                ``sdlclkp_1`` and
                                                                                read 3.6 to 4.0 ns of
                                                                                transition
2   All gates ``sdlclkp_4``, copied per 128 registers        3.82, skew 1.15    A gate drives four
                                                                                leaves 300 um apart
                                                                                at 0.3 to 0.7 ns
3   Gate, then a ``clkbuf_16`` branch buffer, then leaves;   4.06, skew 1.34    SRAM buffers placed
    head buffers for ungated branches and SRAMs                                 inside the macro and
                                                                                legalized away
4   One upper level; SRAM pins with their own head, branch   3.17, skew 0.80    Small branches are
    and leaf at the pin                                                         fast, nothing slows
                                                                                them
5   Early branches slowed at head, branch and leaves by      3.07, skew 0.49    Routed upper nets
    delay cells and smaller buffers                                             read 0.43 at the
                                                                                upper buffers' inputs
6   Upper buffers drawn 40% towards the centre, upper nets   2.91, skew 0.36    \-
    aimed at 0.20, register-file gates copied into the
    leaves, ungated heads fast (``clkbuf_8``)
=== ======================================================== ================== =====================

Trial 5 also showed that the six-level tree is too deep for ``clk_fabric``: its
86 registers reached 2.5 ns, and the port budgets, which follow the mean clock
arrival, lost 1.9 ns on the ``scan_en`` to ``scan_out`` paths. A clock without
gates or SRAMs and of one branch or less now goes from its root buffer straight
into its leaves (0.73 ns).

Two placements
--------------

Trial 6 on both placements of the present netlist, through routing and
extraction with the kit's maximum RC rules:

============================ ================ ================ ================
Figure                       Run 06 (builder) ``build/p2``     ``build/p3``
============================ ================ ================ ================
Insertion, tree stage        4.207            2.912            2.945
Skew, tree stage             0.308            0.365            0.395
Insertion, global route      4.570            3.168            3.206
Skew, global route           0.351            0.457            0.469
Insertion, routed            4.388            3.065            3.169
Skew, routed                 0.528            0.412            0.506
Clock transition, routed     0.370            0.328            0.365
Setup slack ss, routed       +0.661           +0.635           +0.666
Hold slack ff, routed        +0.089           +0.137           +0.112
============================ ================ ================ ================

The two placements differ by 0.03 ns of insertion at the tree stage and 0.10 ns
routed, against 1.6 ns for the builder. Routing adds about 0.25 ns to the
placement estimate at global route and 0.15 to 0.22 ns after extraction, which
the 0.3 ns routing share of the budget covers. The skew is set by the register
file: its 512 registers are spread over the south band, so its gate copies
drive small leaves that arrive early, and delay cells at their heads can slow
them only as far as the 0.3 ns edge limit allows.

The first whole sign-off of this tree (the release candidate, run record 12)
failed the typical clock-pin slew on 96 register-file pins (191 ps against
150 ps): a gate at the leaves had no larger size and was not copied. With such
gates copied by the slew pass and the leaves aimed at 0.18 ns, ``build/p2``
routed at 3.061 ns insertion and 0.378 ns skew, with the worst register clock
pin at 132 ps at tt on the maximum RC extraction, which the timer of the flow
measured with the typical library.

Not settled here
----------------

The clock wire rule: the scripted tree has 296 nets above the leaves, and on
``build/p2`` 52 of them carried met1 or met2 pieces beyond 5 um from a pin
(run 06: 27 of 200). That class has a record of its own.
