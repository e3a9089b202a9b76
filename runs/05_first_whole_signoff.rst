First whole sign-off
====================

``signoff run signoff/demod_slice.toml`` ran whole on the first full pass
(commit 1f7e52c, outline 2,640 by 1,980 um, ``make layout``), in 61 minutes on
12 cores, the decks taking most of it. Its verdict::

    SIGNOFF FAIL demod_slice (not signed off): 27 passed; failed: drc, clocks, record
    figures: bench_burst_cycles=39722 synth_cells=49968 die_area_um2=5.2272e+06
             cell_area_um2=6.7806e+05 power_mw=113.3 period_ns=12.5
             setup_slack_ns=0.74814 hold_slack_ns=0.11203 die_aspect=1.3333

Everything else passed: bench, coverage, mutants (29 of 30 over all modules),
gate simulation on the synthesized and the final netlist from four starts,
equivalence, the RTL comparison, structure, crossings, placement, macros, grid,
antennas, routing, power (113 mW on the workload, 24 mW of it the SRAMs' stated
3 mW each) and static drop (0.06%, fed at the 72 met5 pin shapes of each rail),
slack in both modes at every corner, electrical limits, constraints and LVS.

The three misses:

- ``clocks``: 20 register clock pins had a typical-corner slew of up to 166 ps
  against 150 ps. The tree's leaves were aimed at 0.22 ns at the slow corner;
  at 0.20 ns the timing group passes (run 06).
- ``drc``: six markers of ``npc.2`` (nitride poly cut spacing, 0.27 um) between
  abutting standard cells in the logic, not at tie cells. The cause is not yet
  found; the rule stays in ``signoff/pending``.
- ``record``: ``runs/signoff.csv`` did not exist yet.

The project's own checks on this pass: scan shift through all eight chains
passes; the clock tree check measures skew 0.51 ns (passes) and insertion
4.63 ns (fails, limit 3.5 ns); the clock wire rule check finds 30 of 200 nets
above the leaves with met1 or met2 pieces away from pins (fails).

The routed area (cells, taps and macros, 2,458,667 um2) at 45% gives the frozen
outline of 2,720 by 2,040 um; this pass routed at 48.0%.
