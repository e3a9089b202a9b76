Release 1.5
===========

Release run 25 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean
checkout of commit a2e962c, with an empty home folder and the lock beside the
checkout. It built the layout with the spare clusters of attempt D (run record
27) and the balance stage (run record 28), the hand-off views with the spare
map, the whole sign-off and the project's checks::

    SIGNOFF PASS demod_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_burst_cycles=39722 synth_cells=49058 cell_area_um2=6.6975e+05
             wire_length_um=3.6726e+06 power_mw=117.86 setup_slack_ns=0.58943 hold_slack_ns=0.10394
    make signoff: sign-off command exit 0, project checks exit 0

Run 24, the same command on a clean checkout of commit f2be3c9, had built
attempt D without the balance stage, and also gave ``SIGNOFF PASS
demod_slice: 29 passed`` with every project check passing. Its layout is run
25's up to the route stage, byte for byte; run 25 replaces it as the release
because the balance stage takes the spread from 0.493 to 0.395 ns.

Figures
-------

================================ =============== =============== =====================
Figure                           Run 22 (1.4)    Run 24          Run 25 (1.5)
================================ =============== =============== =====================
Setup at ss, aging derate, ns    +0.544          +0.589          +0.589
Hold, ns                         +0.110 (ff)     +0.106 (ff)     +0.104 (ff)
Power at tt, mW                  115.49          117.93          117.86
Cells, spares aside              66,483          66,512          66,512
Spares of function, tie cells    none            534, 61         534, 61
Cell area, um2 (sign-off)        651,185         669,842         669,750
Wire length, um (sign-off)       3,619,611       3,673,452       3,672,555
Overflow beyond tracks           0               0               0
Routed utilization               44.95%          45.29%          45.29%
clk_core insertion, ns           3.411           3.444           3.444
clk_core skew, ns                0.415           0.545           0.438
Tree's own spread, ns            0.375           0.493           0.395
Sign-off's clock skew, ns        0.368           not read        0.398
Clock rule: nets, places         473 of 473, 0   494 of 494, 0   494 of 494, 0
Cell reach, um                   none            141.6           141.6
Flop reach, um                   none            264.5, 101.0    264.5, 101.0
Static drop, vccd1 and vssd1     0.056%, 0.079%  not read        0.056%, 0.070%
================================ =============== =============== =====================

The cell census of run 25's stages (``make cell-census`` in the release
checkout after the run) counts the spares apart. In the final database:

================================= ========
Kind                              Cells
================================= ========
Registers and clock gates         7,237
Other logic, tie cells            39,419
Spare gates and flops             534
Spare tie cells                   61
Placement and repair buffers      17,049
Scan enable tree, scan out gates  805
Clock tree, copies, SRAM buffers  1,107
Hold buffers                      622
Antenna diodes and cells          273
Total                             67,107
================================= ========

The placement and repair row holds the timing-driven placer's buffers, port,
slew and setup buffers and the logic that setup repair rebuilt.

The census counts the balance stage's changes in its final column, since the
stage lies between the route and finish stages.

The reaches are those of ``make spare-map-check`` on the final layout; on the
placed design, ``make spare-reach-check`` gave 141.6 um and 264.5 and 100.6 um
on run 25's build after the run. The scan shift check shifted its pattern
through chains of 1,025 flops (0 to 6) and 88 (7), the floorplan check found
``scan_en`` on 7,263 of 7,263 scan flops, and the spare map check's bad input
failed on the map without cluster ``spare_00``, naming its spares. The
equivalence of the final netlist passed through the placed one, and its bad
inputs found the changed gate and the loads moved onto ``spare_00``'s first
gate as differences at ``hresp``.

The balance stage took 103 s of the layout's 204 s (the stages'
``runtime.txt``, hand-off aside) and changed 19 branches in three rounds,
each at one cell's master; the route stage's worst setup
slack on the flow's extraction stayed at +0.494 ns against +0.495 ns. The
sign-off's power fell by 0.07 mW with it.

The timing summary, the clock rule report and the cause table in ``runs/``
were written again from the same clean checkout once ``runs/signoff.csv``,
which ``--record`` rewrites, was put back, so that each names commit a2e962c
without uncommitted changes. The recorded ``runs/signoff.csv`` is then
committed as the run left it.

Not checked
-----------

The sign-off's clock skew and static drop of run 24 were not read. The spread
stays over its 0.3 ns budget (run record 28), and the release notes list it as
a known weakness.
