Area and power trace
====================

Release run 17 (commit 195f3ac) draws 121.61 mW on the workload at tt, 5.86 mW
more than release run 12 (commit d8c6911, 115.75 mW), and holds 12,194
placement buffers against 9,644 (run record 16). Two make targets trace where
the cells and the power sit, and every later layout can be held to these
tables. Both were run at commit ef25791 on the build folders of the two
release runs, each with its own checkout's limits file::

    make placement-buffer-trace PLACEMENT_FLOW=RUN/build/demod_slice PLACEMENT_NAME=run17
    make power-groups POWER_FLOW=RUN/build/demod_slice POWER_SIGNOFF=RUN/build/signoff/demod_slice \
        POWER_LIMITS=RUN/src/signoff/demod_slice.limits.toml POWER_NAME=run17 \
        POWER_AGAINST=build/reports/power_groups_run12.groups.tsv

``make power-groups`` lists the clock network of the final database
(``scripts/clock_instances.tcl``, the clock walk of the flow from
``clk_core`` and ``clk_fabric`` down to the register and SRAM clock pins),
then ``scripts/power_groups`` sums the sign-off's power of each instance
(``power/instances.tsv``) by group. Cells that the router added are sorted by
the names in ``tools/instance_names.txt`` and by the first stage netlist that
declares them. The sign-off adds 3.0 mW for each SRAM from the limits file, and
the script adds the same. The groups add up to 121.61 mW and 115.75 mW, equal
to the sign-off's ``power_mw`` of each run within 0.01 mW, and the script fails
when they do not. ``make power-groups-bad-input`` raised one register by
0.1 mW and cut one line short, and the script failed on both.

``make placement-buffer-trace`` follows each placement buffer back to its root
driver and forward to its loads in the final database, and sorts the trees by
cause. ``make placement-buffer-trace-bad-input`` took the global place netlist
away and renamed its buffers, and the trace failed on both. The reports are
written to ``build/reports``.

Power by group
--------------

Power on the workload at tt, internal and switching power by group, leakage
as a group of its own:

============================================== ======= ======= ====== ====== ==========
Group                                          Cells   Cells   mW     mW     Difference
                                               run 12  run 17  run 12 run 17 (mW)
============================================== ======= ======= ====== ====== ==========
Clock network (tree cells, gates, gate copies) 904     1,248   14.73  18.38  +3.65
Registers (clock pin power inside)             7,093   7,093   20.72  20.91  +0.19
Combinational logic                            38,139  38,508  18.14  20.02  +1.88
Placement buffers                              10,366  12,946  11.72  15.69  +3.97
Place, repair and global route buffers         5,127   371     4.82   0.23   -4.59
Rebuilt logic                                  8,918   8,778   4.76   5.38   +0.61
Port buffers                                   171     171     0.10   0.10   +0.01
Antenna gates and repeaters                    52      196     0.01   0.12   +0.10
Hold buffers                                   301     544     0.05   0.09   +0.05
SRAMs, from their models                       8       8       16.59  16.60  +0.00
SRAMs, 3.0 mW each from the limits                             24.00  24.00  0.00
Physical cells (taps, decap, fill, diodes)     309,770 309,795 0.00   0.00   0.00
Leakage of every cell                                          0.09   0.09   0.00
All                                            380,849 379,658 115.75 121.61 +5.86
============================================== ======= ======= ====== ====== ==========

The rise comes from the clock network and the logic. The clock network gains
3.65 mW with 344 more cells, the head and second buffers of every branch and
27 more gate copies of release 1.1 (run record 16). Its internal power rises
from 6.66 to 8.42 mW and its switching power from 8.07 to 9.96 mW. Combinational and rebuilt logic gain
2.49 mW with only 229 more cells, most of it in switching (10.99 to 12.18 mW
for combinational logic). This fits the setup repair of release 1.1, which
sized cells rather than adding buffers (run record 15), but the tables do not
separate sizing from wire. The buffers almost cancel: placement buffers gain
3.97 mW while the setup buffers of the later stages, 4,790 in run 12 and none
in run 17, give back 4.59 mW. Registers, SRAMs and leakage hardly move.

The sign-off gives ``clock_power_mw`` of 14.73 and 18.42 mW for the two runs,
close to the clock network group here. The power table is by instance, so the
internal power of the register and SRAM clock pins cannot be taken apart from
the rest of those cells: it is inside the registers and the SRAMs.

Placement buffers
-----------------

A placement buffer is a cell of the router's repair buffer name that the
global place netlist holds and the synthesized netlist does not. In run 17
13,836 were added and 12,946 survive in the final database, 746 of them on the
scan enable tree; the cell census counts 12,194 outside that tree, 6 fewer
than this trace, since it sorts the scan enable tree at the global place stage
and this trace on the final database. The trees of run 17 by cause, each tree
taking the first cause that applies:

===================== ======= ===== ============ =========== ========= ========= ======== ===== ===== =====
Cause                 Buffers Root  Fan-out      Fan-out     Tree wire Span mean Span max By    By    By
                              nets  mean         max         (um)      (um)      (um)     reg.  SRAM  port
===================== ======= ===== ============ =========== ========= ========= ======== ===== ===== =====
scan enable           746     1     7,102        7,102       126,423   4,197     4,197    0     0     746
high fan-out (16+)    2,442   545   39.9         706         473,150   404       2,130    875   0     0
long, to or from SRAM 433     172   1.5          3           161,403   921       2,324    74    115   0
long, to or from port 42      17    1.6          5           19,069    1,105     1,959    4     0     24
long, between logic   2,208   1,029 5.6          15          715,930   641       1,916    923   0     0
short (under 400 um)  7,075   6,292 3.7          15          880,146   128       400      1,725 116   2
all                   12,946  8,056 7.2          7,102       2,376,120 231       4,197    3,601 231   772
===================== ======= ===== ============ =========== ========= ========= ======== ===== ===== =====

The remaining buffers of each row have a logic cell as their root driver
(8,342 in all). The span is the half perimeter of the box around driver and
loads, and the tree wire is the routed length of the tree's nets. More than
half of the buffers (7,075) sit on short nets of low fan-out, where placement
buffered for timing rather than for load or length. High fan-out nets and long
nets between logic carry 2,442 and 2,208. Long wires to SRAM pins and to ports
are few (433 and 42). Run 12 has the same shape with fewer buffers: 675 on the
scan enable tree, 1,836 on high fan-out nets, 437 to SRAMs, 49 to ports, 1,696
on long nets between logic and 5,673 on short nets, 10,366 in all.

The root nets with the most buffers in run 17 are ``scan_en`` (746 buffers to
7,102 pins), the reset from ``u_reset_sync`` (64 buffers to 706 pins, behind a
hold buffer), a decode of ``u_demodulator.u_control`` (54 buffers to
471 pins) and ``u_demodulator.u_control.tap_slot[24]`` (35 buffers to 383
pins). The longest SRAM trees are control outputs of ``u_demodulator.u_control``
spanning 2.3 mm, 7 buffers each.

Placement buffers by the unit of their root driver, the largest units:

=============================== ====== ====== ======== ======== ============
Unit                            Run 12 Run 17 High     Long,    Short, low
                                              fan-out  logic    fan-out
                                              (run 17) (run 17) (run 17)
=============================== ====== ====== ======== ======== ============
u_demodulator.u_control         1,420  1,659  1,097    124      347
u_demodulator.u_correlator      898    1,270  367      43       858
u_demodulator.lanes[0]          815    1,153  53       297      799
u_demodulator.lanes[2]          723    1,053  47       159      845
u_demodulator.lanes[3]          756    1,036  51       334      651
u_register_file                 694    964    157      114      693
u_demodulator.u_state_registers 850    915    0        156      759
u_demodulator.lanes[1]          641    900    39       264      595
port                            714    772    0        0        2
all                             10,366 12,946 2,442    2,208    7,075
=============================== ====== ====== ======== ======== ============

The demodulator holds 8,714 of the 12,946 (6,708 of 10,366 in run 12), the
four lanes 4,142 and its control 1,659, most of the control's on high fan-out
nets. The 2,580 more placement buffers of run 17 fall mainly in the lanes
(+1,207), the correlator (+372) and the register file (+270).

A unit is the first two levels of the root driver's hierarchical name, with a
generate block of the register file counted in ``u_register_file``. Most root
drivers are unnamed synthesized cells, and each takes the most common unit
among the nearest named registers and SRAMs in its fan-in cone, or in its
fan-out cone where its fan-in holds none; a port is its own unit.

What was not checked
--------------------

The thresholds of the causes (a fan-out of 16, a span of 400 um) were chosen
here; the spans of the low fan-out trees fall off smoothly, with no break to
set them by. The trace reads the final database, not the global place stage,
so a later stage's cell between two placement buffers splits a tree. The
register and SRAM clock pin power is not separated. Neither trace says why
global placement buffered a given net; it says where the buffers sit.
