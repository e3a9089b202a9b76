Cell census and hold margin
===========================

``make cell-census`` reads the synthesized netlist and the database of each
stage in order, sorts every cell by the stage in which it first appears, by its
name and by what it connects to, and writes ``build/reports/cell_census.rst``.
It fails when a stage's database is missing, when a cell fits no kind, or when
a name that a step must produce matches nothing; ``make cell-census-bad-input``
shows it failing on a flow folder without the clock tree stage, on renamed taps
and on renamed hold buffers.

Release run
-----------

The table below is the census of the release run (run 12, commit d8c6911,
``build/demod_slice`` of its clean checkout), copied from the generated report.
Synthesis gives 50,093 cells, and the final stage holds 71,107 beside 47,525
taps, 26,793 fill and 235,416 decap cells, so layout adds 21,014 cells (42%).

================================= ======================================== ========= ========= ============ ====== ========== ====== ============ ======= ====== ======= ========
Kind                              Called by                                Synthesis Floorplan Global place Place  Clock tree Repair Global route Route   Final  Added   In final
================================= ======================================== ========= ========= ============ ====== ========== ====== ============ ======= ====== ======= ========
Registers                         synthesis                                7,093                                                                                 7,093   7,093
Clock gates                       synthesis (RTL wrappers)                 20                                                                                    20      20
Other logic                       synthesis                                42,978                                                                                42,978  38,010
Tie cells                         synthesis, tie fan-out repair            2                                119                                                  121     121
Well taps                         tapcell, 14.0 um apart                             47,525                                                                      47,525  47,525
Scan output gates                 scan stitch                                                  8                                                                 8       8
Placement buffers                 timing-driven global placement                               12,938                                                            12,938  9,644
Scan enable tree                  design repair of scan_en                                     774                            95     1                           870     818
Port buffers                      buffer_ports                                                              171                                                  171     171
Slew and load buffers             repair_design, 0.75 ns transition                                         331               4      24                          359     241
Setup buffers                     setup repair, 0.1 ns margin                                                                 1,766  3,232                       4,998   4,790
Setup logic rebuilt               setup repair, 0.1 ns margin                                                                 8,959                              8,959   8,918
Clock tree, clk_core              clock stage, leaves of 24                                                        689                                           689     689
Clock tree, clk_fabric            clock stage, leaves of 24                                                        5                                             5       5
Clock cell copies                 clock stage, 0.18 ns leaf edge
Clock gate copies                 clock stage                                                                      180                                           180     180
SRAM clock buffers                clock stage, one per SRAM clock pin                                              10                                            10      10
Hold buffers, scan data           hold repair, 0.15 ns margin                                                                 162    22                          184     184
Hold buffers, scan and other data hold repair, 0.15 ns margin                                                                 6                                  6       6
Hold buffers, data, clk_core      hold repair, 0.15 ns margin                                                                 64     7                           71      71
Hold buffers, data, clk_fabric    hold repair, 0.15 ns margin                                                                 37                                 37      37
Hold buffers, set and reset       hold repair, 0.15 ns margin                                                                 2      1                           3       3
Hold buffers, scan enable         hold repair, 0.15 ns margin
Hold buffers, other               hold repair, 0.15 ns margin
Antenna diodes                    repair_antennas, 30% ratio margin                                                                  22           14             36      36
Antenna gates, open output        repair_antennas                                                                                    5                           5       5
Antenna repeaters                 repair_antennas                                                                                    47                          47      47
Fill cells                        filler_placement                                                                                                26,793         26,793  26,793
Decap cells                       filler_placement before detailed routing                                                                        235,416        235,416 235,416
Synthesized cells removed         repairs                                                      957                            3,973  38                          4,968
Layout cells removed              repairs                                                                                     3,113  600                         3,713
Cells on another master           scan swap, sizing                                  7,093     7,989        9,040  20         6,505  12,380                      43,027
Cells after the stage             taps and fill aside                      50,093    50,093    62,856       63,477 64,361     68,370 71,093       71,107  71,107         71,107
================================= ======================================== ========= ========= ============ ====== ========== ====== ============ ======= ====== ======= ========

Most of the added cells come from placement and setup repair. The
timing-driven global placement adds 12,938 buffers and 774 on the scan enable
tree, and 9,644 of the former stay. Setup repair rebuilds 8,959 cells of logic
and adds 4,998 buffers, 3,232 of them on global routes. The clock stage adds 689
tree cells, 180 gate copies and 10 SRAM clock buffers, hold repair 301 and
antenna repair 88. Every group serves a check: setup and hold at the two
corners, the transition limits, the clock limits and the antenna rule.

Against the baseline (run 07, the builder's tree and the stitch by location),
the release run has 3,903 more cells: 2,339 more setup buffers and 301 hold
buffers instead of 381. The baseline added 816 setup buffers at the repair
stage and none on global routes, where its buffering was taken back; this
record first gave the 816 as global-route buffers. Run record 15 traces the
3,232 that run 12 added on global routes.

Hold margin
-----------

The flow repairs hold with a margin of 0.15 ns, on placement estimates in the
repair stage and again on global routes. On the layout of run 06 the worst hold
slack at the fast corner fell from +0.150 ns at repair to +0.144 ns on global
routes, +0.089 ns on the flow's extraction and +0.076 ns at sign-off. Taken
endpoint by endpoint (3,918 endpoints under 0.25 ns, the router's timer run by
hand on the repair and global route databases against sign-off), the drop from
estimate to sign-off was at most 0.031 ns on functional paths, 0.054 ns on scan
links within one clock branch and 0.088 ns on scan links between branches, all
of the latter four links of one chain from the ungated part to the lane gate.

The scan chains are now stitched by clock gate (specification, Test), which cut
the links between gates from 1,015 to 20 on the same placement, and the hold
buffers on scan data from 269 (run 06) to 190 (run 12). The release run ends at
+0.132 ns of hold at the fast corner on the flow's extraction. The margin stays
at 0.15 ns: the proposal to lower it to 0.08 ns rests on the run 06 drops and
the old tree, and no layout with the scripted tree was built with a lower margin.

What was not checked
--------------------

The per-endpoint drops come from one layout of the builder's tree, taken by
hand, not from a make target. A lower hold margin was not tried, and the setup buffers added on global
routes were counted but not traced to their paths.
