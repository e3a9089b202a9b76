Clock tree and routing, first passes
====================================

The first passes through clock tree, repair, global and detailed routing ran on
the flow of commit 1f7e52c before it was committed, stage by stage, each
judged before the next was started.

Wire estimates
--------------

The first detailed route read -2.97 ns of setup at the slow corner where the
placement had read +0.83 ns. Extraction with the kit's calibre-derived rules
gave about twice the capacitance per micron that the placement estimate had
used, so every long net had been estimated fast. ``scripts/fit_wire_rc`` fitted
per-layer resistance and capacitance for each corner to that extraction, and the
stages now estimate with them. Placement then reads +0.46 ns instead of +0.83 ns,
and routed setup lands near the estimate.

Clock tree
----------

================================================ ============ ========
Tree                                             Insertion    Skew
================================================ ============ ========
Levels and gates placed by script                6.0 ns       2.6 ns
Tree builder, clock buffers only                 4.2 ns
Tree builder with the library's inverters        2.9 ns
Script places gates and SRAM pins, builder the   3.35 ns      0.42 ns
levels (sign-off's parasitics)
================================================ ============ ========

The clock gate cell could not drive long trunks, and the dense lane cluster
needed extra levels, so a tree placed wholly by script was far over the cap.
The stage now puts each large clock gate at the centroid of its registers (the
root of its branch) at drive 4, gives each SRAM clock pin a buffer of its own so
that the builder treats it as a register sink, lets the builder make the
levels, speeds up tree cells with slow edges, and puts every net above the
leaves on the double-width rule on met3 and met4.

The typical-corner clock-pin slew first failed sign-off (180 ps against 150 on
361 pins); aiming the leaves at 0.22 ns and the tree at 0.30 ns at the slow
corner brought it to 146.6 ps.

Result of that pass, from the sign-off command's timing and layout groups::

    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    figures: period_ns=12.5 setup_slack_ns=0.44152 hold_slack_ns=0.068565

Power and drop could not run: the workload failed on the routed netlist with
``scan_out is 00001000 in functional mode``, since a stitched chain drives its
scan output in every mode. Run 04 records the fix.
