Release 1.3 run 21
==================

Run 21 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout
of commit 675f6f9 with an empty build folder and the lock beside it (the locked
RTL, testbench and both limits files). It built release 1.2's layout from the
sources (the base), signed it off under ``signoff/demod_slice.toml``, ran the
project checks on it, then built release 1.3's ECO from the base's final
database, signed that off under ``signoff/demod_slice_eco.toml`` and ran the
project checks on the ECO's layout. Run record 23 gives how the ECO's flow came
to be.

The base
--------

The base's stages took 163 s. Its final DEF equals run 20's byte for byte, so
release 1.3's base is release 1.2's layout. The sign-off command took about 33
minutes::

    SIGNOFF PASS demod_slice: 29 passed; not applicable: frozen, rebuilt, levels,
        faults, record
    figures: bench_burst_cycles=39722 synth_cells=48909 power_mw=116.11
             setup_slack_ns=0.66554 hold_slack_ns=0.11047
    make signoff: demod_slice: sign-off command exit 0, project checks exit 0

Every figure equals run 20's. The project checks passed as in run 20: scan
shift through eight chains, insertion 3.382 ns and skew 0.348 ns, the clock
rule on 459 of 459 nets, the clock diode step, the timing summary, the
four-state reset check on the RTL and the synthesized netlist, the equivalence
of the final netlist through the placed one (and its bad input), the floorplan
check (85 of 85, 45.08%) and the hand-off check.

The ECO
-------

The patched RTL synthesized to 49,058 cells in 6 s, and its cone of the 16
``DROPS`` registers holds 50 gates. ``make eco-layout`` took 137 s for four
rounds, and its final DEF equals the working build's after run record 23's
fill fix (the table is ``scripts/eco_rounds`` on the round folders)::

    ============================= ====== ===== ===== =====
    Round                         1      2     3     4
    ============================= ====== ===== ===== =====
    Cells added, logic            62     4     2     1
    Cells added, fill and decap   100    20    11    7
    Cells removed, logic          34     0     0     0
    Cells removed, fill and decap 56     14    6     12
    Cells resized                 0      11    6     5
    Nets routed                   86     34    17    13
    Setup, changed paths (ns)     -1.556 0.084 0.269 0.608
    Hold, changed paths (ns)      0.362  0.362 0.362 0.362
    Limit violators, new logic    16     0     0     0
    Worst setup, ss (ns)          -1.556 0.084 0.269 0.566
    Worst hold, ff (ns)           0.094  0.094 0.094 0.094
    clk_core insertion (ns)       3.370  3.370 3.370 3.370
    clk_core skew (ns)            0.347  0.347 0.347 0.347
    Rule violations               0      0     0     0
    Antenna violations            0      0     0     0
    ============================= ====== ===== ===== =====

Each round's cells added, resized and removed, by name, and the nets it routed
are in ``runs/24_eco_round1_changes.txt`` to ``runs/24_eco_round4_changes.txt``,
as the rounds wrote them; a later round may replace fill or buffers of an
earlier one. The rounds' figures come from the flow's extraction of each
round's spliced layout; power, the clock rule check and the proofs ran on the
last round's layout alone, in the sign-off and the project checks below.

The first round copies the cone, sweeps 34 cells of the old adder and places
the new cells; the later rounds repair the new logic on the routed layout's own
extraction and route again only what they changed. The fourth round met the
goals on the flow's extraction: +0.608 ns of setup and +0.362 ns of hold on
the changed paths, and no slew, load or fanout violator on the new logic.

Against the base (``make eco-changes``, in ``runs/24_eco_changes.txt``), the
ECO added 69 logic cells, the 50 of the cone (``eco_*``, some on a larger
master than the synthesis chose), 15 slew buffers (``load_slew*``) and 4 hold
buffers (``hold34361`` to ``hold34364``), and 120 fill and decap cells. It
removed the 34 swept cells and 70 fill and decap cells, and resized and moved
no cell of the base. 70 nets are new, 35 are gone and 23 have other pins; no
other net is routed again. Those 128 are the nets whose pins the change joins
or breaks, and the list names each.

The ECO's sign-off
------------------

The sign-off command took about 31 minutes on the ECO's layout::

    SIGNOFF PASS demod_slice_eco: 30 passed; not applicable: rebuilt, levels,
        faults, record
    frozen: placement, clock_tree, ports, pins, pin_order, outline 0 changes;
        0 frozen.except names that match no change
    figures: cells_added=69 cells_removed=34 cells_resized=0 cells_moved=0
             nets_rerouted=128
    goals: cells_moved 0 (at most 0), cells_added 69 (at most 200),
           nets_rerouted 128 (at most 128)
    figures: bench_burst_cycles=39722 synth_cells=49058 power_mw=116.12
             setup_slack_ns=0.66553 hold_slack_ns=0.11037
    make signoff: demod_slice_eco: build exit 0, sign-off command exit 0,
        project checks exit 0

``record`` wrote the ECO's 16 figures into ``runs/signoff.csv``; the base's
rows are unchanged. Against the base, setup and hold at sign-off move by
0.00001 and 0.0001 ns: the worst setup path is still the lane's
``multiply_ring`` into ``select_sum``, and no path of the ECO is among the
worst. The bench's twelve runs passed, ``test=saturation`` among them, with
coverage of 99.4% of lines and 99.1% of branches and 29 of 30 mutants caught
(17 of 20 in control), as on the base. The sign-off's ``equiv`` proved the
ECO's final netlist equal to the patched RTL's synthesized netlist (7,217 of
7,217 registers), and ``rtl`` proved 6,258 of 7,217 registers against the
patched RTL, the rest resting on 64 random runs of 20,000 cycles (6,257 on the
base).

================================ ============== ============== ==============
Figure                           Base (run 21)  ECO (run 21)   Limit
================================ ============== ============== ==============
Setup at ss, worst               +0.666 ns      +0.666 ns      +0.5 ns
Hold, worst (ff)                 +0.110 ns      +0.110 ns      0
Power on the workload at tt      116.11 mW      116.12 mW
Cells, taps, fill and decap      65,816         65,851
aside (flow)
clk_core insertion, skew (flow)  3.382, 0.348   3.377, 0.347   3.5, 0.6 ns
Clock nets above the leaves      459 of 459     459 of 459
under the rule
Static drop, vccd1 and vssd1     0.061, 0.077%  0.061, 0.077%  3%
DRC markers, LVS                 0, clean       0, clean
================================ ============== ============== ==============

The ECO's insertion and skew come from the flow's extraction of its
database, read from DEF, which gives the same clock wires up to 0.012 ns
earlier than the base's database does; the sign-off's clock figures are the
same on both (latency 2.880 ns).

The ECO's project checks
------------------------

================== ============================================== =======
Project check      Result                                         Verdict
================== ============================================== =======
Scan shift         8 chains of 1,018 or 1,019 and 86 flops        PASS
Clock tree         insertion 3.377 ns, skew 0.347 ns              PASS
Clock wire rule    459 of 459 nets above the leaves               PASS
Timing summary     no violating endpoint, 2 modes, 3 corners      PASS
Four-state reset   patched RTL and its synthesized netlist, 842   PASS
                   edges
Floorplan, routed  85 of 85, utilization 45.09%                   PASS
Hand-off views     12 views, 182 pins, 30 arcs within 20 ps       PASS
Changes            69 logic cells added, 34 removed, 0 moved,     PASS
                   128 nets
Clock spacing      new wires at least 0.660 um from clock wires   PASS
                   above the leaves (rule 0.600 um)
Spacing, bad input the base's net at 0.311 um fails               PASS
Equivalence        patched RTL against the patched intermediate   PASS
                   (50 s)
Equivalence, final patched RTL through the intermediate (49 s)    PASS
                   to the ECO's routed netlist (6 s)
Equivalence, bad   patched RTL against the unpatched placed       PASS
input              netlist: undecided after 606 s, the DROPS
                   registers among the suspects
Saturation run,    BENCH FAIL on release 1.2's RTL and on one     PASS
bad inputs         that saturates only from 0xFFFF, BENCH PASS
                   on the patched RTL
================== ============================================== =======

``make clock-extraction-compare`` ran after the release run in its checkout,
once on the base and once on the ECO's layout with the ECO's sign-off
parasitics, each time on the latest sink that the layout's final clock report
names (``u_register_file.g_entry[11].entry_value[14]`` on the base): 0.375 and
0.128 ns on the base as in run 20, and 0.374 ns of statistic and 0.115 ns of
extraction on the ECO (integration notes).

Not run: the whole run took 88 minutes. ``make clock-spacing-survey``, which
fails on the base's layout (run record 23), is not part of ``make signoff``.

