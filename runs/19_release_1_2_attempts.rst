Release 1.2 attempts
====================

Release 1.2 aims at 62,000 cells or fewer after the final stage (taps, fill
and decap aside) and at most 116 mW on the workload at tt, with every target of
release 1.1 kept and setup at ss no worse than +0.5 ns. Run record 17 gives
the tables that each attempt starts from: the 5.86 mW between runs 12 and 17
is the clock network (+3.65 mW) and the logic (+2.49 mW), more than half of the
12,946 placement buffers sit on short nets of low fan-out, and the demodulator
holds two thirds of them.

Each attempt was laid out from the committed sources with the settings named
below, in a scratch build, and judged at the global route stage, where the
flow's rules and the cost of the clock show. The figures are the global route
stage's own (slow corner on global routes, hold at the fast corner). Placement
buffers are the global place stage's buffers that are left at global route,
out of those it added. Cells by kind are sorted by instance name. The power is
``make power-estimate`` at tt on run 17's workload activity carried over by
name, which read 111.36 mW for run 17's own global route against the sign-off's
121.61 mW on its final layout, and so compares layouts but is no sign-off
figure. Wire length is the global router's total.

Attempts
--------

A. **Placement buffers not kept** (run record 17: 7,075 placement buffers on
   short nets of low fan-out, which the placer buffers for timing on its own
   estimate). Both global placements take ``-keep_resize_below_overflow 0``.
   The placement stage's repair then inserted 5,711 buffers for slew and load
   and 10,279 for setup, and rebuilt no fewer cells: these buffers are needed,
   and the flow keeps the placer's.
B. **Regions, each unnamed cell to its nearest named cell** (the Floorplan
   section; the crowded middle of run 17). ``flow/regions.tcl`` with
   ``unit_regions`` as in ``flow/settings.tcl``. Held through every stage, the
   regions took in the repair's buffers by their drivers' units, and the
   test-mode reset path ran through a chain of 40 buffers in the south band
   (-6.9 ns at placement), so from this attempt on the regions hold through
   global placement only. The nearest-cell rule gave the south band 68,342 um2
   of cells, against 27,197 um2 under C's rule, so that logic of the middle's
   units stood in the south band; the paths from the demodulator's control
   into the correlator missed by 5.5 ns at global placement, and 9,081 cones
   were rebuilt at placement.
C. **Regions, unnamed logic to the registers it feeds.** The south band now
   holds 27,197 um2. Placement and repair added 3,934 fewer cells than run 17,
   but on global routes the register file's paths into the correlator, which
   pass the clock trunk in the channel between the bottom metric banks, missed
   by 1.1 ns, and the reset's bound from ``rst_core_n`` by 1.0 ns. The register-file
   gate copies near the root were slowed to the latest branch and became it:
   insertion 4.0 ns.
D. **C, the south band at density 0.3, and register-file gates as ordinary
   gated branches** (run record 17: the clock network, and the 412
   register-file gate copies, their heads and branches, drew 2.07 mW in run 17).
   ``clock_leaf_gate_most 0``. Routed to the final stage: setup +0.334 ns on
   the flow's extraction, insertion 3.369 ns, skew 0.482 ns, 70,297 cells, and
   3 of 453 clock nets break the wire rule. A middle widened by 150 um into the
   side channels (D2, ``middle_reach 150``) overflowed 2,173 gcell edges.
E. **D with repair that spends slack** (the logic's +2.49 mW: setup repair on
   global routes sized 17,142 cells up in run 17). The router step
   ``spend_slack`` in the placement, repair and global route stages. Rebuilt
   logic fell to 3,670 cells and the estimate to 108.49 mW, but setup on global
   routes missed by 0.356 ns, below the route stage's floor of -0.1 ns.
F. **The south band under the bottom channel** (F1, with E's step at
   placement only) **or a correlator box over that channel** (F2, on D). Both
   crowded the channel that the trunk takes: F1 lost 0.57 ns and 0.5 ns of
   insertion, F2 overflowed 8,948 edges, 5 beyond the tracks.
G. **Repair that spends slack at placement, no regions.** Run 17's placement
   with the ``spend_slack`` step in the placement stage: 806 cells and about
   2.2 mW fewer than run 17 on global routes, but setup missed by 0.152 ns
   there, and the route stage refused it.

Settings
--------

Each attempt changed commit 7b48782 as follows; the regions take the wrappers
that the comment in ``flow/settings.tcl`` lists.

====== =====================================================================
Layout Change
====== =====================================================================
A      ``-keep_resize_below_overflow 0`` on both global placements, no regions
B      regions with densities 0.5, each unnamed cell to the unit of its nearest
       named cell (a rule no longer in ``flow/regions.tcl``); held through every
       stage in a first layout
C      regions with densities 0.5
D      C with ``south 0.3`` and ``clock_leaf_gate_most 0``; D2 also
       ``middle_reach 150``
E      D with ``router_step spend_slack`` in the placement, repair and global
       route stages
F1     D with the step at placement only and the south band centred under the
       channel between the bottom metric banks (no longer in the script)
F2     D with ``correlator {u_demodulator.u_correlator}`` at density 0.5
G      no regions, ``router_step spend_slack`` at placement only
====== =====================================================================

Figures at global route
-----------------------

====== ====== ====== ======= ======= ===== ==== ======= ==== ===== ====== ====== ====== ======
Layout Cells  Synth. Repair  Rebuilt Clock Hold Place.  Wire Over- Setup  Hold   Inser- Power
              cells  buffers logic   tree       buffers (m)  flow  (ns)   (ns)   tion   (mW)
====== ====== ====== ======= ======= ===== ==== ======= ==== ===== ====== ====== ====== ======
run 17 69,913 45,611 13,317  8,778   1,228 544  12,946  4.94 1,015 +0.124 +0.120 3.325  111.36
A      71,691 45,964 16,554  7,101   1,138 509  0       4.73 1,634 +0.051 +0.139 3.360  112.74
B      75,710 42,281 16,770  14,518  1,200 496  10,431  5.89 110   -1.062 +0.064 3.607  --
C      66,213 45,087 13,029  6,061   1,129 463  10,072  5.21 1,806 -1.135 +0.010 3.997  110.55
D      70,278 45,539 16,436  6,399   971   524  10,145  5.48 1,011 -0.092 +0.115 3.410  112.60
D2     71,080 --     --      --      --    --   9,966   6.30 2,173 -1.161 +0.017 3.727  --
E      69,189 46,773 16,839  3,670   972   502  10,100  5.47 1,072 -0.356 +0.113 3.458  108.49
F1     69,326 45,936 16,903  4,614   888   556  9,709   5.16 2,252 -0.572 +0.025 3.932  110.94
F2     67,792 44,104 13,536  8,247   964   519  9,590   5.45 8,948 -2.332 +0.061 4.020  120.98
G      69,107 46,893 16,356  3,672   1,233 542  11,641  4.78 1,042 -0.152 +0.134 3.385  109.19
====== ====== ====== ======= ======= ===== ==== ======= ==== ===== ====== ====== ====== ======

Repair buffers count the buffers of setup, slew and load repair of every
stage, the placement buffers among them. Overflow is the gcell edges over the
capacity that the global route keeps for signals, the clock's corridors
included; the edges over the real tracks were 0 in every layout but C (1),
D2 (1) and F2 (5). Skew on global routes was 0.280 ns for run 17, and 0.334,
0.568, 0.776, 0.361, 0.476, 0.369, 0.684, 0.653 and 0.287 ns for A to G in the
order of the table. B's estimate is left out, since its 14,518 rebuilt cells
left 23,866 nets without a name from the workload; D2's build was overwritten
before its estimate was taken. Only D was routed, since the others missed the
route stage's floor; the clock wire rule was judged on D alone.

What limits the targets
-----------------------

Neither target was met by any layout that meets the requirements, so release
1.2 keeps run 17's layout (run record 20). The lowest cell counts (C, F2) came
with setup misses of 1.1 and 2.3 ns on global routes, and the lowest power
estimate (E) with a miss of 0.36 ns.

- Setup repair on global routes is what holds setup at ss: run 17's global
  routes read 0.4 ns worse than its extraction, and the +0.5 ns setup target at
  sign-off rests on that repair's 0.1 ns margin. Every attempt that gave slack
  back for power missed that margin.
- The south band puts the register file 0.4 to 1 mm from the correlator's
  multipliers, through the channel between the bottom metric banks that the
  clock trunk also takes. These paths were the worst of C to F.
- The clock tree has 0.17 ns of insertion left in run 17. The regions lengthen
  the trunks to the side regions, and the global route stage's balancing made
  the insertion 3.4 to 4.0 ns.
- In the one routed attempt (D), the register file's ordinary gated branches
  in the south band broke the clock wire rule on 3 nets, as the crowded gates
  of run record 14 (attempt E) did.

Not done
--------

Register copies at the cause (one register driving hundreds of far loads) were
not tried. The register file's outputs that bound C to F drive two loads
each, so copies do not apply to them. The core reset, which drives hundreds of
pins and missed its bound in C, could take a copy of its synchronizer's last
stage and bypass for each region; that RTL change was not made in this
release. No attempt was taken to sign-off, and the power figures here are
estimates.
