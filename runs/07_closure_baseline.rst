Closure baseline
================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
1620c9d (the frozen outline, 2,720 by 2,040 um), with an empty build folder and
the DRC deck included, on 8 threads. The layout took 25 minutes and the sign-off
command 57, most of it the DRC deck (3,442 s). Its verdict::

    SIGNOFF OPEN demod_slice (not signed off): 28 passed; open: drc;
        not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_burst_cycles=39722 synth_cells=49968 die_area_um2=5.5488e+06
             cell_area_um2=6.6317e+05 power_mw=112.08 setup_slack_ns=0.77115
             hold_slack_ns=0.076056 wire_length_um=3.458e+06

``record`` wrote the figures to ``runs/signoff.csv`` and compared nothing. The
``make`` recipe then stopped at the first failing project check; the remaining
checks were run on the same build with ``make -k``.

Failing classes
---------------

====================== ============================================== =====================
Class                  Report                                         Count
====================== ============================================== =====================
DRC ``npc.2``          nitride poly cut spacing 0.27 um, at           3 markers
                       (1648.26, 787.31), (1772.46, 1443.09),
                       (1678.62, 879.68)
Clock insertion        ``clock_tree_check: FAIL insertion 4.388 ns,   0.888 ns over
                       limit 3.50 ns``
Clock wire rule        ``clock_rule_check: FAIL, 27 of 200 clock nets 27 nets
                       above the leaves break the rule``
====================== ============================================== =====================

Every other check passed: all sign-off groups but ``drc`` (LVS, equivalence,
slack in both modes at every corner, electrical limits, clocks, grid, drop,
antennas, crossings, bench, coverage and mutants), and the project's scan shift
(eight chains), clock skew (0.528 ns), timing summary (no violating endpoint),
four-state reset (RTL and synthesized netlist) and floorplan (85 of 85) checks.

The three markers sit at the three sites that run record 08 found by its own
scan of the same layout before the deck ran, each an ``and2_0`` abutting a
neighbour whose NPC reaches above the common band. The insertion is that of
run 06 (the builder's tree, eleven levels). The clock wire rule failures are
met1 and met2 pieces of trunk and branch nets away from their pins.

Size: the layout added 17,136 cells to the 49,968 of synthesis (run record 10).
Decap: none; the finish stage placed fill cells only.
