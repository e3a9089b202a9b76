Frozen outline
==============

Commit eab76eb fixes the outline at 2,720 by 2,040 um from the routed area of
the first pass and aims the clock leaves at 0.20 ns. ``make layout`` (4 minutes
on 8 threads; the same figures came out on 4) then gave, from the flow's own
summaries:

============== ========= ========= ========= ========= ===========
Stage          Setup ss  Hold ff   Insertion Skew      Utilization
============== ========= ========= ========= ========= ===========
clock tree     -1.030    -0.091    4.207     0.308     44.13%
repair         +0.134    +0.150    4.218     0.310     44.09%
global route   +0.279    +0.144    4.570     0.351     45.16%
final          +0.661    +0.089    4.388     0.528     45.17%
============== ========= ========= ========= ========= ===========

Times in ns, insertion and skew by the flow's extraction with the max RC rules.
The router left no marker and no antenna violation.

``signoff run`` with every check but the DRC deck (which takes an hour on this
die) gave::

    SIGNOFF FAIL demod_slice (not signed off): 28 passed; failed: record
    figures: bench_burst_cycles=39722 synth_cells=49968 die_area_um2=5.5488e+06
             cell_area_um2=6.6317e+05 power_mw=112.08 period_ns=12.5
             setup_slack_ns=0.77115 hold_slack_ns=0.076056 die_aspect=1.3333

Every other check passed, LVS and the clocks among them (typical clock-pin slew
137.8 ps against 150). ``record`` failed only because ``runs/signoff.csv`` was
being written by a concurrent ``--record`` run that left out five figures; the
figures that it holds lay within 2%. The command's own clock figures are a mean
latency of 3.69 ns and a skew of 0.46 ns at the slow corner.

The project's checks on this layout: scan shift passes on all eight chains; the
timing summary finds no violating endpoint in either mode at any corner; the
floorplan check passes on the routed design (45.17%); the four-state reset check
passes on the RTL and the synthesized netlist; the clock tree check fails on
insertion (4.39 ns against 3.5 ns, skew 0.53 ns passes); the clock wire rule
check fails on 27 of 200 nets above the leaves, which carry short met1 or met2
jogs away from their pins.

The insertion miss comes from the depth of the tree: the builder balances every
branch to the lane clock gate, which drives 3,708 registers, and reaches eleven
levels of about 0.35 ns each. Trials of a wider sink cluster and a longer
buffer distance did not shorten it (4.18 and 4.74 ns at the clock tree stage,
against 4.21). The next step is to split that gate into clones, one for each
placement cluster of the lanes, so that no gated branch needs more than four
levels.
