Runs
====

One row for each run that decided something. Slack is at the slow corner
(ss_100C_1v60 with the long-life derates) for setup and at the named corner for
hold; "ideal" means before the clock tree. Area is standard cells and taps.
Each run has a record of its own in this folder. ``runs/signoff.csv`` is
written by ``signoff run signoff/demod_slice.toml --record`` and holds the main
figures that the sign-off command's ``record`` check compares with.

RTL freeze
----------

The RTL was frozen at commit afc8bd6. The first full pass
(run 05) routed 678,060 um2 of standard cells, taps aside, beside 1,738,474 um2 of
SRAMs. With the taps, the flow measured 2,458,667 um2 in all at the end of that pass, and 45%
utilization at 4:3 gives a core of 2,699 by 2,024 um and the outline of
2,720 by 2,040 um, which the flow uses from commit eab76eb on. Later RTL changes
need a reason from a report, a review or a failing test.

The one change since is commit 35e3336, for release 1.2: each correlator lane
holds its waveform entry in a register of its own, loaded a cycle ahead, in
place of the control's one-hot select register. Its reason is the setup trace
of run record 19 (the paths of attempts I and J from that select into the
correlator), and run record 21 gives the layouts on it. The outline stays as
it is.

Release 1.3's change, ``DROPS`` saturating at 0xFFFF, is a functional ECO on
release 1.2's layout. ``rtl/`` and ``tb/`` stay frozen at release 1.2 and
locked; the change is the patches in ``eco/``, which make applies to a copy.
Its reason is that a gateway that reads ``DROPS`` seldom could not tell a
link that drops very many bursts from one that drops few (run records 23 and
24). Release 1.4 folds the change into ``rtl/`` and ``tb/``, which the lock
now holds with it, and builds a new layout from them (run records 25 and 26).
Release 1.6's ``STATUS.DROPPED`` and release 1.7's ``BUSY`` change are RTL and
bench patches in ``eco/``, which make applies to a copy of the locked ``rtl/``
and ``tb/`` in the order of ``eco/series``. Release 1.6 was a change in metal
alone on release 1.5's layout (run records 30 to 32); release 1.7 lays the
patched copy out anew (run record 33). Its reason is a failing case at the
ports: ``STATUS.BUSY`` read 0 while the buffer discarded an overlong burst, so
the ``HOLD`` procedure let a burst start under ``HOLD``.

Table
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `first synthesis <01_first_synthesis.rst>`_
     - 8f3c81c
     - synthesis
     - -2.60 (estimate, unrepaired)
     - -1,941
     - n/a
     - n/a
     - n/a
     - 49,976
     - 2,203,317 with macros
   * - `first placement <02_first_placement.rst>`_
     - 8f3c81c
     - detailed placement
     - +0.832 (ideal)
     - 0.000
     - -0.395 (slow, ideal, unrepaired)
     - n/a
     - n/a
     - 55,858 and 43,062 taps
     - 590,142
   * - `clock tree and routing <03_clock_tree_and_routing.rst>`_
     - 1f7e52c
     - routed, filled, GDS
     - +0.442 (sign-off)
     - 0.000
     - +0.069 (fast)
     - 0 beyond tracks
     - 0 router markers
     - 68,449 and 43,062 taps
     - 715,731 with fill left out
   * - `scan output gate <04_scan_output_gate.rst>`_
     - 1f7e52c
     - routed, filled, GDS
     - +0.635 (flow)
     - 0.000
     - +0.106 (fast)
     - 0 beyond tracks
     - 0 router markers
     - 68,449
     - 720,193
   * - `first whole sign-off <05_first_whole_signoff.rst>`_
     - 1f7e52c
     - whole sign-off
     - +0.748
     - 0.000
     - +0.112
     - 0
     - 6 (npc.2)
     - 49,968 synthesized
     - 678,060
   * - `frozen outline <06_frozen_outline.rst>`_
     - eab76eb
     - sign-off without DRC
     - +0.771
     - 0.000
     - +0.076 (fast)
     - 0 beyond tracks
     - not run
     - 67,104 and taps
     - 663,169
   * - `closure baseline <07_closure_baseline.rst>`_
     - 1620c9d
     - whole sign-off, clean checkout
     - +0.771
     - 0.000
     - +0.076 (fast)
     - 0 beyond tracks
     - 3 (npc.2)
     - 50,000 synthesized (49,968)
     - 663,169
   * - `NPC spacing <08_npc_spacing.rst>`_
     - 1620c9d
     - diagnosis of the DRC markers
     - n/a
     - n/a
     - n/a
     - n/a
     - 6 and 3 traced to and2_0
     - n/a
     - n/a
   * - `scripted clock tree <09_clock_tree.rst>`_
     - eea5428
     - routed, two placements
     - +0.635 and +0.666
     - 0.000
     - +0.137 and +0.112 (fast)
     - 0 beyond tracks
     - 0 router markers
     - 50,101 synthesized in the trial builds
     - n/a
   * - `clock wire rule <11_clock_wire_rule.rst>`_
     - eea5428
     - routed, four attempts
     - +0.34 to +0.64
     - 0.000
     - +0.11 to +0.14 (fast)
     - 0 beyond tracks
     - 0 router markers
     - 50,101 synthesized in the trial builds
     - n/a
   * - `release candidate and release run 12 <12_release.rst>`_
     - eea5428, d8c6911
     - whole sign-off, clean checkouts
     - +0.676, +0.648
     - 0.000
     - +0.110, +0.128 (fast)
     - 0 beyond tracks
     - 0
     - 50,093 synthesized, 71,107 placed
     - 667,689
   * - `clock rule causes <13_clock_rule_causes.rst>`_
     - ff21999 on run 12's layout
     - analysis of the routed layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 58 of 281 clock nets by cause
     - n/a
   * - `clock wire rule closure <14_clock_wire_rule_closure.rst>`_
     - scratch builds between 0408cb3 and 4a6ca00
     - routed, seven attempts on two densities
     - +0.48 to +0.68 (flow)
     - 0.000
     - +0.09 to +0.14 (fast, flow)
     - 0 beyond tracks
     - 0 router markers
     - 66,988 to 71,887 at global route
     - n/a
   * - `setup buffers on global routes <15_setup_repair_trace.rst>`_
     - 5513ad4 on runs 07, 12 and 16
     - analysis of the repair stage
     - -1.766, -1.597, -1.485 before repair
     - n/a
     - n/a
     - n/a
     - n/a
     - 0, 3,232 and 0 setup buffers on global routes
     - n/a
   * - `release 1.1 candidate and release run 17 <16_release_1_1.rst>`_
     - 4a6ca00, 195f3ac
     - whole sign-off, clean checkouts
     - +0.634, +0.634
     - 0.000
     - +0.116, +0.116 (fast)
     - 0 beyond tracks
     - 8 DRC markers (run 16), 0 DRC markers (run 17)
     - 50,093 synthesized, 69,930 and 69,929 placed
     - 700,770 and 700,767
   * - `area and power trace <17_area_power_trace.rst>`_
     - ef25791 on runs 12 and 17
     - analysis of the final layouts and sign-off power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,366 and 12,946 placement buffers; 115.75 and 121.61 mW by group
     - n/a
   * - `clock extraction, flow against sign-off <18_clock_extraction.rst>`_
     - 195f3ac and d8c6911 on runs 17 and 12
     - analysis of the clock arrivals on two extractions
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release 1.2 attempts <19_release_1_2_attempts.rst>`_
     - 7b48782 with settings of the record
     - global route (one layout to final)
     - +0.051 to -2.332 (global routes)
     - n/a
     - +0.010 to +0.139 (fast)
     - 110 to 8,948 edges, 0 to 5 beyond tracks
     - n/a
     - 66,213 to 75,710 (global route)
     - n/a
   * - `release 1.2 run, run 18 <20_release_1_2.rst>`_
     - c95c277
     - sign-off, SIGNOFF PASS, run 17's layout rebuilt
     - +0.634
     - 0.000
     - +0.116 (fast)
     - 0 beyond tracks
     - 0 DRC markers
     - 50,093 synthesized, 69,929 placed
     - 700,767
   * - `release 1.2 attempts at the cause <21_release_1_2_cause.rst>`_
     - a758c7e with changes of the record; 35e3336, 903c7d8, 3b0d762
     - global route; K1, L1 to L3, N1, N2, N4 and N5 to final
     - +0.111 to -0.145 (global routes)
     - n/a
     - +0.113 to +0.137 (fast)
     - 616 to 1,741 edges, 0 beyond tracks
     - n/a
     - 64,558 to 67,586 (global route)
     - n/a
   * - `release 1.2 runs 19 and 20 <22_release_1_2_layout.rst>`_
     - 3b0d762, 1e72886
     - whole sign-off, clean checkouts; SIGNOFF PASS both, run 19 failed the clock diode check
     - +0.666, +0.666
     - 0.000
     - +0.110, +0.110 (fast)
     - 0 beyond tracks
     - 0 DRC markers
     - 48,909 synthesized, 65,816 placed
     - 658,463
   * - `release 1.3 ECO and trial runs <23_release_1_3_eco.rst>`_
     - 675f6f9 and its working build
     - ECO rounds on run 20's layout; trial sign-off T2 of the fourth round
     - +0.666 (T2; changed paths +0.608 on the flow's extraction)
     - 0.000
     - +0.110 (fast)
     - n/a
     - 0 DRC markers (T2)
     - 49,058 synthesized, 65,851 placed
     - 658,643
   * - `release 1.3 run 21 <24_release_1_3.rst>`_
     - 675f6f9
     - whole sign-off of base and ECO, clean checkout; SIGNOFF PASS both
     - +0.666, +0.666
     - 0.000
     - +0.110, +0.110 (fast)
     - 0 beyond tracks (base)
     - 0 DRC markers
     - 48,909 and 49,058 synthesized, 65,816 and 65,851 placed
     - 658,463 and 658,643
   * - `release 1.4 clock spacing attempts <25_release_1_4_clock_spacing.rst>`_
     - 28c457c, a55414c and their working builds
     - route and finish of attempts 0 to F, T1, T2 and two global-route shares; sign-off slack, electrical and power on T1
     - +0.544 (T1 sign-off; +0.479 on the flow's extraction)
     - 0.000
     - +0.110 (fast, T1 sign-off)
     - 0 beyond tracks
     - 0 on the router's check of the whole layout
     - 49,058 synthesized, 66,483 placed (T1)
     - 651,185 (T1)
   * - `release 1.4 run 22 <26_release_1_4.rst>`_
     - 07b93ad
     - whole sign-off, clean checkout; SIGNOFF PASS
     - +0.544
     - 0.000
     - +0.110 (fast)
     - 0 beyond tracks
     - 0 DRC markers
     - 49,058 synthesized, 66,483 placed
     - 651,185
   * - `attempt A, run 23 <27_release_1_5_spares.rst>`_
     - 99c4e61
     - whole sign-off of the working build; SIGNOFF FAIL on record (cell area), two project checks failed
     - +0.558
     - 0.000
     - +0.107 (fast)
     - 0 beyond tracks
     - 0 DRC markers
     - 49,058 synthesized, 66,630 placed and 594 spares
     - 676,890
   * - `attempts B to E <27_release_1_5_spares.rst>`_
     - 0ed32ff and earlier
     - global route, route, and slack, electrical and power of the sign-off for D and E
     - +0.589 (D), +0.607 (E)
     - 0.000
     - +0.106 (D, fast)
     - 0 beyond tracks
     - not run
     - 49,058 synthesized, 66,512 placed and 595 spares (D)
     - not run
   * - `run 24 <29_release_1_5.rst>`_
     - f2be3c9
     - whole sign-off, clean checkout, attempt D without the balance stage; SIGNOFF PASS
     - +0.589
     - 0.000
     - +0.106 (fast)
     - 0 beyond tracks
     - 0 DRC markers
     - 49,058 synthesized, 66,512 placed and 595 spares
     - 669,842
   * - `release 1.5 run 25 <29_release_1_5.rst>`_
     - a2e962c
     - whole sign-off, clean checkout; SIGNOFF PASS
     - +0.589
     - 0.000
     - +0.104 (fast)
     - 0 beyond tracks
     - 0 DRC markers
     - 49,058 synthesized, 66,512 placed and 595 spares
     - 669,750
   * - `release 1.6 attempts 1 to 3 <30_release_1_6_change.rst>`_
     - working build before 90c520a
     - the change's edit, route and finish on release 1.5's base; a trial sign-off of attempt 3
     - +0.494 (flow's extraction)
     - 0.000
     - +0.100 (fast, flow's extraction)
     - n/a (no global route)
     - 0 on the router's check of the whole layout (attempt 3)
     - 49,058 synthesized, 67,107 placed with the spares
     - not read
   * - `run 26 <30_release_1_6_change.rst>`_
     - 4d2655c
     - whole sign-off of base and change, clean checkout; base SIGNOFF PASS, change SIGNOFF FAIL (frozen li1)
     - +0.589
     - 0.000
     - +0.104 (fast)
     - n/a (change in metal alone)
     - 0 DRC markers
     - 49,103 synthesized (patched RTL), 67,107 placed
     - 669,747
   * - `release 1.6 run 27 <31_release_1_6.rst>`_
     - 6ad43b3
     - whole sign-off of base and change, clean checkout; base SIGNOFF PASS, change SIGNOFF OPEN (frozen li1, tool row)
     - +0.589
     - 0.000
     - +0.104 (fast)
     - n/a (change in metal alone)
     - 0 DRC markers
     - 49,103 synthesized (patched RTL), 67,107 placed
     - 669,747
   * - `run 28 <32_release_1_6_rebuild.rst>`_
     - f77b344
     - whole sign-off of base and change in an empty build folder; base SIGNOFF PASS, change SIGNOFF OPEN (frozen li1, tool row, tried again on signoff 1.6d)
     - +0.589
     - 0.000
     - +0.104 (fast)
     - n/a (change in metal alone)
     - 0 DRC markers
     - 49,103 synthesized (patched RTL), 67,107 placed
     - 669,747
   * - `release 1.6 run 29 <32_release_1_6_rebuild.rst>`_
     - 8d8deba
     - whole sign-off of base and change, clean checkout, with the route marker check; base SIGNOFF PASS, change SIGNOFF OPEN (frozen li1, tool row)
     - +0.589
     - 0.000
     - +0.104 (fast)
     - n/a (change in metal alone)
     - 0 DRC markers
     - 49,103 synthesized (patched RTL), 67,107 placed
     - 669,747
   * - `run 30 <33_release_1_7.rst>`_
     - aa9c24f
     - first layout of the patched sources, timing, power and function checks, project checks by hand; spare reach, clock rule and clock diode checks fail
     - +0.596
     - 0.000
     - +0.047 (fast)
     - 0 beyond tracks
     - not run
     - 49,047 synthesized, 67,401 placed with the spares
     - not read
   * - `run 31 <33_release_1_7.rst>`_
     - a0d2403
     - release 1.5's layout rebuilt (final DEF d02c3330..., as recorded) for the power groups and the setup repair trace
     - +0.589
     - 0.000
     - +0.104 (fast)
     - 0 beyond tracks
     - not run
     - 49,058 synthesized, 67,107 placed with the spares
     - as run 25
   * - `attempts B to F <33_release_1_7.rst>`_
     - aa9c24f and working trees
     - spares over rows within 120 and 130 um, clock pieces off met3 and met4 routed again, second buffers' branch buffers against them; E chosen (commit fde80f0)
     - E +0.568
     - 0.000
     - E +0.089 (fast)
     - 0 beyond tracks
     - not run
     - E 67,261 placed with the spares
     - not read
   * - `release 1.7 run 32 <33_release_1_7.rst>`_
     - fde80f0
     - whole sign-off, clean checkout; SIGNOFF FAIL (drc: ct.1_b at four set scan flops' set ports)
     - +0.568
     - 0.000
     - +0.089 (fast)
     - 0 beyond tracks
     - 8 ct.1_b markers
     - 49,047 synthesized, 66,642 placed and 619 spares
     - 666,382
   * - `release 1.7 run 33 <33_release_1_7.rst>`_
     - 08bea2b
     - whole sign-off, clean checkout; SIGNOFF PASS, 29 passed; every project check but the clock diode check
     - +0.573
     - 0.000
     - +0.085 (fast)
     - 0 beyond tracks
     - 0 DRC markers
     - 49,047 synthesized, 66,643 placed and 619 spares
     - 666,318
   * - `release 1.8 layouts 1 to 13 <34_release_1_8.rst>`_
     - 5e7f501 to 467df18 and working trees
     - spares over rows within 120 to 150 um, setup margin 0 on global routes, leaf slew 0.20 ns, spacing rounds, the core reset change, no clkbuf_1 among the slowing cells and a second repair on the full global route; 13 chosen (commit 467df18)
     - 3 +0.558, 13 +0.678
     - 0.000
     - 3 +0.080, 13 +0.088 (fast)
     - 0 beyond tracks
     - not run
     - 1 to 10 48,818 synthesized, 11 to 13 48,793
     - not read
   * - `release 1.8 run 34 <34_release_1_8.rst>`_
     - 467df18
     - whole sign-off, clean checkout; SIGNOFF PASS, 29 passed; every project check but the clock diode check
     - +0.678
     - 0.000
     - +0.088 (fast)
     - 0 beyond tracks
     - 0 DRC markers
     - 48,793 synthesized, 66,120 placed and 631 spares
     - 669,186
   * - `release 1.9 layouts 1 to 6 <35_release_1_9.rst>`_
     - working trees on d3481ff, then 3a0f752
     - clock trunk under the 0.40 ns clock transition limit: repeaters, middle buffers, slowing limit of gated branch buffers on global routes; 6 chosen (commit 3a0f752)
     - 6: +0.607 (flow), +0.712 (sign-off)
     - 0.000
     - 6: +0.070 (fast, sign-off)
     - 0 beyond tracks
     - not run
     - 48,793 synthesized
     - not read
   * - `release 1.9 run 35 <35_release_1_9.rst>`_
     - 2de8033
     - whole sign-off, clean checkout; SIGNOFF PASS, 29 passed; every project check but the clock diode check
     - +0.712
     - 0.000
     - +0.070 (fast)
     - 0 beyond tracks
     - 0 DRC markers
     - 48,793 synthesized, 65,715 placed and 631 spares
     - 665,890
