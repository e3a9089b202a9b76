Release 1.2 runs 19 and 20
==========================

Both runs are ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean
checkout with an empty build folder and the DRC deck, on the layout of attempt
N4 (run record 21): the correlator's entry registers, repair that spends slack
from placement on, no clock gate copied into the leaves, and the route stage's
step for tapered clock wire.

Run 19
------

Commit 3b0d762. The layout took about 3 minutes and the sign-off command about
37 (the DRC deck 2,015 s of it, in parallel with the other checks)::

    SIGNOFF PASS demod_slice: 29 passed; not applicable: frozen, rebuilt, levels,
        faults, record
    make signoff: sign-off command exit 0, project checks exit 2

The project check ``make clock-diode-check`` failed: under antenna ratios ten
times stricter for gates without diffusion, the clock route left one pin over
the ratio (``clk_core_branch8_head/A``), the route stage's diode step put a
diode beside it, and the met3 wire at the gate stayed over the ratio (side
area 86.76 against 40): the diode did not join that met3 piece, but the net
above it, and keeping met4 off the diode (below) cured it, so the join was
through met4. Every other project check passed. Run 19 is not the release
run.

Commit 1e72886 changes the step: a net still over the ratio after its diodes
is routed again alone, up to two rounds, with met4 kept 2 um off its diodes and
the cell over the ratio. On run 19's global route the check then passed after
one round, its bad-input twin with the step turned off still failed, and
``make layout`` gave run 19's final DEF byte for byte, since the route stage's
own clock route leaves no pin over the kit's ratio. The same check at stricter
factors on that global route: at 12, 1 pin, cured; at 15, 8 pins and 3 left;
at 20, 24 pins and 6 left.

Run 20
------

Commit 1e72886. The layout took about 3 minutes (191 s over the stages) and
gave run 19's final DEF byte for byte; the sign-off command took about 36
minutes (the DRC deck 1,952 s of it), and the project checks about 5::

    SIGNOFF PASS demod_slice: 29 passed; not applicable: frozen, rebuilt, levels,
        faults, record
    figures: bench_burst_cycles=39722 bench_cycles=1.1735e+05 synth_cells=48909
             die_area_um2=5.5488e+06 core_area_um2=5.4487e+06
             cell_area_um2=6.5846e+05 wire_length_um=3.7e+06 power_mw=116.11
             period_ns=12.5 setup_slack_ns=0.66554 hold_slack_ns=0.11047
             timed_endpoints=32375 exceptions=10 excepted_endpoints=2440
             max_delays_ns=52.5 die_aspect=1.3333
    make signoff: sign-off command exit 0, project checks exit 0

Every sign-off figure equals run 19's but the simulation time. ``record``
wrote the new figures to ``runs/signoff.csv``: 48,909 synthesized cells
against 50,093, 116.11 mW against 121.61, setup +0.666 ns against +0.634,
hold +0.110 ns against +0.116, and 2,440 endpoints under the exceptions
against 3,132.

================== ============================================ =======
Project check      Result                                       Verdict
================== ============================================ =======
Scan shift         8 chains of 1,018 or 1,019 and 86 flops      PASS
Clock tree         insertion 3.382 ns, skew 0.348 ns            PASS
Clock wire rule    459 of 459 nets above the leaves             PASS
Clock diode step   1 clock pin over a tightened ratio, 1 diode  PASS
Timing summary     no violating endpoint, 2 modes, 3 corners    PASS
Four-state reset   RTL and synthesized netlist, 842 edges       PASS
Equivalence        final routed netlist, through the placed one PASS
Floorplan, routed  85 of 85, utilization 45.08%                 PASS
Hand-off views     12 views, 182 pins, 30 arcs within 20 ps     PASS
================== ============================================ =======

Figures
-------

================================= ============ ============ ==============
Figure                            Run 17       Run 20       Limit or target
================================= ============ ============ ==============
Synthesized cells                 50,093       48,909       --
Registers                         7,093        7,217        --
Cells after the final stage       69,929       65,816       62,000 (1.2)
Cell area, taps aside (um2)       700,767      658,463      --
Utilization                       45.86%       45.08%       45%
Power on the workload at tt (mW)  121.61       116.11       116 (1.2)
Clock network (mW)                18.38        17.20        --
Setup at ss (ns)                  +0.634       +0.666       +0.5 (1.2)
Hold at ff (ns)                   +0.116       +0.110       0
Insertion, clock tree check (ns)  3.331        3.382        3.5
Skew, clock tree check (ns)       0.381        0.348        0.6
Tree's own spread, no derate (ns) 0.346        0.315        0.3 budget
Clock-pin slew at tt (ps)         --           120          150
Clock nets above the leaves       600 of 600   459 of 459   every net
Wire length (m)                   3.75         3.70         --
Static drop vccd1, vssd1          0.056, 0.068 0.061, 0.077 3%
================================= ============ ============ ==============

Run 17's clock network figure is run record 17's group table; run 20's is the
sign-off's ``clock_power_mw``. ``make power-groups`` in run 20's checkout,
against run record 17's table for run 17:

============================================== ======= ======= ====== ====== ==========
Group                                          Cells   Cells   mW     mW     Difference
                                               run 17  run 20  run 17 run 20 (mW)
============================================== ======= ======= ====== ====== ==========
Clock network (tree cells, gates, gate copies) 1,248   1,056   18.38  17.17  -1.21
Registers (clock pin power inside)             7,093   7,217   20.91  21.35  +0.44
Combinational logic                            38,508  38,400  20.02  18.45  -1.57
Placement buffers                              12,946  10,511  15.69  12.34  -3.35
Place, repair and global route buffers         371     4,668   0.23   4.32   +4.09
Rebuilt logic                                  8,778   3,021   5.38   1.48   -3.90
Port buffers                                   171     168     0.10   0.11   +0.01
Antenna gates and repeaters                    196     144     0.12   0.09   -0.03
Hold buffers                                   544     584     0.09   0.10   +0.01
SRAMs, from their models                       8       8       16.60  16.60  0.00
SRAMs, 3.0 mW each from the limits                             24.00  24.00  0.00
Leakage of every cell                                          0.09   0.09   0.00
All                                                            121.61 116.11 -5.50
============================================== ======= ======= ====== ====== ==========

The 128 entry registers draw 0.52 mW of the registers' 21.35 mW. The logic
and its buffers fell by 4.74 mW in all: repair on global routes now adds
setup buffers (3,211) where run 17's rebuilt logic, with 5,757 fewer rebuilt
cells, and the placement buffers are 2,435 fewer.

Targets of release 1.2
----------------------

Both are missed on this layout, by less than in run 17: 65,816 cells after the
final stage against 62,000 (3,816 over), and 116.11 mW against 116 mW
(0.11 mW over). Run records 19 and 21 give the layouts tried and what limits
them. Setup at ss is +0.666 ns, over the +0.5 ns that release 1.2 asks for,
and every other target of release 1.1 holds, the clock wire rule on all 459
nets above the leaves included. The standard cells still stand in one block
between the metric banks: the placement regions of the Floorplan section are
not set.

The excerpts in ``runs/`` (timing summary, clock rule report, cause table) and
the layout picture were written in this run's checkout after the run.
