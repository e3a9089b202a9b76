Release run
===========

Two whole runs of ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on clean
checkouts, each with an empty build folder and the DRC deck.

Release candidate
-----------------

Commit eea5428, the first with the scripted tree, the decap, the stitch by
clock gate and ``and2_0`` left out::

    SIGNOFF FAIL demod_slice (not signed off): 27 passed; failed: drc, clocks
    figures: synth_cells=50093 cell_area_um2=6.7857e+05 power_mw=116.22
             setup_slack_ns=0.67615 hold_slack_ns=0.11037

The DRC deck found no marker; ``drc`` failed only because the pending row of
``npc.2`` had nothing left to fail. ``clocks`` failed on the typical clock-pin
slew: 191.07 ps against 150 ps at ``u_register_file.g_entry[0]`` registers, 96
of 7,093 pins. A register-file gate copied into the leaves drove up to ten
registers at 0.33 ns at the slow corner, and the slew pass neither sized it up
(``sdlclkp_4`` is the largest) nor copied it. Commit d8c6911 lets the slew pass
copy a gate at the leaves, aims the leaves at 0.18 ns, and removes the closed
pending rows. The summaries also counted the decap as logic (96% utilization);
commit edaa0c1 counts it apart.

Release run (run 12)
--------------------

Commit d8c6911. The layout took 4 minutes, the sign-off command about 68 (the
DRC deck 4,029 s of it), and the project checks about 6::

    SIGNOFF PASS demod_slice: 29 passed; not applicable: frozen, rebuilt,
        levels, faults, record
    figures: bench_burst_cycles=39722 synth_cells=50093 die_area_um2=5.5488e+06
             cell_area_um2=6.6769e+05 wire_length_um=3.672e+06 power_mw=115.75
             setup_slack_ns=0.64804 hold_slack_ns=0.12756 die_aspect=1.3333

``record`` wrote ``runs/signoff.csv``. The sign-off command's clock figures are
a mean latency of 2.64 ns at ss (1.47 ns at tt, 0.98 ns at ff), a skew of
0.35 ns and a clock-pin slew of 117 ps at tt; the static drop is 0.056% on
``vccd1`` and 0.042% on ``vssd1``.

======================= ========================================== ==========
Project check           Result                                     Verdict
======================= ========================================== ==========
Scan shift              8 chains of 7 x 1,001 and 86 flops         PASS
Clock tree              insertion 3.230 ns, skew 0.510 ns          PASS
Clock wire rule         58 of 281 nets above the leaves with met1  FAIL
                        or met2 pieces beyond 5 um from a pin      (pending)
Timing summary          no violating endpoint, 2 modes, 3 corners  PASS
Four-state reset        RTL and synthesized netlist, 842 edges     PASS
Floorplan, routed       85 of 85, utilization 45.25%               PASS
Hand-off views          12 views, 182 pins, 30 arcs within 20 ps   PASS
======================= ========================================== ==========

The timing summary above was written again on the same database after commit
68d372d, which corrected the script's test for a built tree: it had timed the
register-file leaves' gates as unbuffered and so left the clocks ideal. Its
excerpt is ``runs/timing_summary.rst``; the clock rule's per-net report is
``runs/clock_rule.rst``. The cell census of this run is in run record 10.

Against the baseline (run 07): insertion 4.388 to 3.230 ns, skew 0.528 to
0.510 ns, DRC 3 markers to none, setup slack at sign-off +0.771 to +0.648 ns,
hold +0.076 to +0.128 ns, power 112.1 to 115.7 mW, and the clock wire rule 27
of 200 nets to 58 of 281. The block is not signed off while the clock wire
rule stays open.
