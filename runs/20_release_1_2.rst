Release 1.2 run
===============

Run 18 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout
of commit c95c277 with an empty build folder and the DRC deck. The commit
holds release 1.1's flow with the regions set to none, so the run rebuilt run
17's layout: its final DEF is byte for byte that of run 17, and its final
summary the same.

The layout took 5 minutes, the sign-off command about 55 (the DRC deck 3,223 s
of it) and the project checks about 5::

    SIGNOFF PASS demod_slice: 29 passed; not applicable: frozen, rebuilt, levels,
        faults, record
    figures: bench_burst_cycles=39722 synth_cells=50093 die_area_um2=5.5488e+06
             cell_area_um2=7.0077e+05 wire_length_um=3.7461e+06 power_mw=121.61
             setup_slack_ns=0.6341 hold_slack_ns=0.11622 die_aspect=1.3333
    make signoff: sign-off command exit 0, project checks exit 0

``record`` wrote the same 16 figures to ``runs/signoff.csv`` as run 17 did, so
the file is unchanged.

================== ============================================ =======
Project check      Result                                       Verdict
================== ============================================ =======
Scan shift         8 chains of 7 x 1,001 and 86 flops           PASS
Clock tree         insertion 3.331 ns, skew 0.381 ns            PASS
Clock wire rule    600 of 600 nets above the leaves             PASS
Clock diode step   1 clock pin over a tightened ratio, 1 diode  PASS
Timing summary     no violating endpoint, 2 modes, 3 corners    PASS
Four-state reset   RTL and synthesized netlist, 842 edges       PASS
Equivalence        final routed netlist, through the placed one PASS
Floorplan, routed  85 of 85, utilization 45.86%                 PASS
Hand-off views     12 views, 182 pins, 30 arcs within 20 ps     PASS
================== ============================================ =======

Targets of release 1.2
----------------------

Both are missed on this layout: 69,929 cells after the final stage against
62,000, and 121.61 mW against 116 mW. Run record 19 gives the layouts tried and
what limits them. Setup at ss is +0.634 ns, over the +0.5 ns that release 1.2
asks for, and every other target of release 1.1 holds at the same figure.

The excerpts in ``runs/`` (timing summary, clock rule report, cause table)
were written in this run's checkout after the run.
