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
figure. Wire length is the global router's total on the stage's first route,
before the stage's repairs.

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
H. **D with a setup margin of 0.3 ns** (D's misses on global routes). The
   repair stage reached +0.241 ns, but global routes still missed by 0.117 ns.
I. **G with register-file gates as ordinary gated branches** (both levers of
   run record 17's power table on run 17's placement). The estimate fell to
   106.02 mW and the cells to 68,779; setup missed by 0.337 ns on global routes,
   from ``u_demodulator.u_control.compute_select`` into the correlator, a
   register whose buffers reach about 120 loads.
J. **I with the spending stopped after placement.** The setting stays with
   the saved design, so in G and I the later repairs spent slack too; J turns
   it off in the repair and global route stages. J1: 66,211 cells and 104.08 mW,
   setup missed by 0.204 ns on global routes, with repair on global routes
   unable to close the ``compute_select`` paths by sizing. J2: that repair also
   swaps pins (no rebuilt logic), -0.034 ns, 68,830 cells, 106.49 mW; routed to
   the final stage it read +0.323 ns on the flow's extraction, insertion 3.397
   ns, skew 0.482 ns, and 1 of 445 clock nets broke the wire rule. J3: full
   repair on global routes, +0.110 ns but 77,354 cells and 129.48 mW. J4 and
   J5: J2 with setup margins of 0.3 and 0.2 ns in the repair stage, +0.046 and
   +0.053 ns, 69,882 and 72,511 cells, 114.19 and 116.77 mW: the slack bought
   back costs the power that J1 saved.

D and E were also laid out on a second placement, at density 0.55 (D', E'):
both lost more setup (-0.521 and -0.916 ns) and insertion (3.835 and 3.996 ns)
than at 0.53. The other attempts were judged on one placement.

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
H      D with ``setup_margin 0.3``
I      G with ``clock_leaf_gate_most 0``
J1     I with ``router_step spend_slack 0`` in the repair and global route stages
J2     J1 with the global route stage's setup repair ``-sequence {size buffer
       unbuffer swap}``
J3     J1 with that repair free of ``-skip_pin_swap -skip_gate_cloning``
J4, J5 J2 with ``-setup_margin 0.3`` and ``0.2`` in the repair stage
D', E' D and E at ``place_density 0.55``
====== =====================================================================

Figures at global route
-----------------------

====== ====== ====== ======= ======= ===== ==== ======= ==== ===== ====== ====== ====== ===== ======
Layout Cells  Synth. Repair  Rebuilt Clock Hold Place.  Wire Over- Setup  Hold   Inser- Skew  Power
              cells  buffers logic   tree       buffers (m)  flow  (ns)   (ns)   tion   (ns)  (mW)
====== ====== ====== ======= ======= ===== ==== ======= ==== ===== ====== ====== ====== ===== ======
run 17 69,913 45,611 13,317  8,778   1,228 544  12,946  4.94 1,015 +0.124 +0.120 3.325  0.280 111.36
A      71,691 45,964 16,554  7,101   1,138 509  0       4.73 1,634 +0.051 +0.139 3.360  0.334 112.74
B      75,710 42,281 16,770  14,518  1,200 496  10,431  5.89 110   -1.062 +0.064 3.607  0.568 --
C      66,213 45,087 13,029  6,061   1,129 463  10,072  5.21 1,806 -1.135 +0.010 3.997  0.776 110.55
D      70,278 45,539 16,436  6,399   971   524  10,145  5.48 1,011 -0.092 +0.115 3.410  0.361 112.60
D'     69,400 45,963 16,534  4,860   942   655  9,813   5.24 2,119 -0.521 +0.068 3.835  0.663 111.98
D2     71,080 --     --      --      --    --   9,966   6.30 2,173 -1.161 +0.017 3.727  0.476 --
E      69,189 46,773 16,839  3,670   972   502  10,100  5.47 1,072 -0.356 +0.113 3.458  0.369 108.49
E'     68,309 46,893 16,353  3,106   941   585  10,109  5.20 1,955 -0.916 +0.065 3.996  0.821 108.57
F1     69,326 45,936 16,903  4,614   888   556  9,709   5.16 2,252 -0.572 +0.025 3.932  0.684 110.94
F2     67,792 44,104 13,536  8,247   964   519  9,590   5.45 8,948 -2.332 +0.061 4.020  0.653 120.98
G      69,107 46,893 16,356  3,672   1,233 542  11,641  4.78 1,042 -0.152 +0.134 3.385  0.287 109.19
H      68,481 45,027 13,277  8,285   971   486  10,354  5.50 720   -0.117 +0.133 3.417  0.328 112.42
I      68,779 46,881 16,210  3,679   1,035 553  11,620  4.86 1,363 -0.337 +0.105 3.354  0.330 106.02
J1     66,211 46,988 13,531  3,723   1,035 518  13,146  4.76 1,140 -0.204 +0.118 3.391  0.382 104.08
J2     68,830 46,944 16,214  3,701   1,035 519  12,216  4.76 1,211 -0.034 +0.129 3.394  0.404 106.49
J3     77,354 41,438 16,126  17,831  1,035 515  11,246  4.76 1,414 +0.110 +0.125 3.406  0.397 129.48
J4     69,882 44,115 12,440  11,350  1,035 526  10,239  4.90 1,274 +0.046 +0.126 3.353  0.344 114.19
J5     72,511 44,017 15,469  11,032  1,035 540  9,460   4.90 1,252 +0.053 +0.130 3.359  0.339 116.77
====== ====== ====== ======= ======= ===== ==== ======= ==== ===== ====== ====== ====== ===== ======

Repair buffers count the buffers of setup, slew and load repair of every
stage, the placement buffers among them. Overflow is the gcell edges over the
capacity that the global route keeps for signals, the clock's corridors
included; the edges over the real tracks were 0 in every layout but C, D'
and D2 (1 each) and F2 (5). B's estimate is left out, since its 14,518 rebuilt
cells left 23,866 nets without a name from the workload; D2's build was
overwritten before its estimate was taken. Only D and J2 were routed, since
the others missed the route stage's floor, and the clock wire rule was judged
on those two alone.

What limits the targets
-----------------------

Neither target was met by any layout that meets the requirements, so release
1.2 keeps run 17's layout (run record 20). The lowest cell counts (J1, C) came
with setup misses of 0.2 and 1.1 ns on global routes, and the lowest power
estimate (J1, 104.08 mW) with the miss of 0.2 ns. Where setup was bought back
(J3 to J5) the power came back with it, and J2, the closest, read +0.323 ns on
the flow's extraction, where run 17 read +0.523 ns and signed off at +0.634
ns.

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
each, so copies do not apply to them. The paths that bound I and J start at
``u_demodulator.u_control.compute_select``, each bit of which reaches about 120
of the correlator's loads through buffers, and the core reset, which missed
its bound in C, drives hundreds of pins; copies of those registers beside
their groups of loads are the RTL change that these layouts point to, and it
was not made in this release. No attempt was taken to sign-off, and the power
figures here are estimates.
