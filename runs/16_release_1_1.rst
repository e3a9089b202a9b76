Release 1.1 runs
================

Two whole runs of ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on clean
checkouts, each with an empty build folder and the DRC deck.

Release candidate (run 16)
--------------------------

Commit 4a6ca00. Its layout is that of attempt I at density 0.53 in run record
14, built again from the committed sources with the same figures. The layout
took 4 minutes and the sign-off command 65::

    SIGNOFF FAIL demod_slice (not signed off): 28 passed; failed: drc
    FAIL  drc  3 of 4 items passed, 3931 s
          fail rule/ct.1_b: 8 of 'ct.1_b : maximum length of mcon : 0.17um' at
          (1097.91, 727.51) in demod_slice, (1097.91, 727.35) in demod_slice,
          (1097.91, 732.96) in demod_slice and 5 more
    figures: bench_burst_cycles=39722 synth_cells=50093 power_mw=121.54
             setup_slack_ns=0.63398 hold_slack_ns=0.1156

Every project check passed, the clock wire rule on all 600 nets above the
leaves, insertion 3.337 ns and skew 0.384 ns, and the proof of the final netlist
among them.

The eight markers are four pairs of edges, each of a contact 0.295 um long, at
the ``SET_B`` pins of four ``sdfstp`` scan flops of the register file. The
kit's abstract gives ``SET_B`` three ports: two of li1 and one of met1, and only
the second li1 port lists its contact. The cell has a contact in the first li1
port too, and the detailed router put its own contact 0.125 um beside it, so
the two merged into one too long. Commit 195f3ac puts a contact keep-out over
that port of every ``sdfstp`` while the signals are routed and removes it
after; a rebuilt route of the same layout had no router contact near any of
the 288 such ports, against 4 in run 16.

Release run (run 17)
--------------------

Commit 195f3ac. The layout took 5 minutes, the sign-off command 58 (the DRC
deck 3,480 s of it) and the project checks about 5::

    SIGNOFF PASS demod_slice: 29 passed; not applicable: frozen, rebuilt, levels,
        faults, record
    PASS  drc          3 of 3 items passed, 3480 s
    figures: bench_burst_cycles=39722 synth_cells=50093 die_area_um2=5.5488e+06
             cell_area_um2=7.0077e+05 wire_length_um=3.7461e+06 power_mw=121.61
             setup_slack_ns=0.6341 hold_slack_ns=0.11622 die_aspect=1.3333
    make signoff: sign-off command exit 0, project checks exit 0

``record`` wrote ``runs/signoff.csv``. The sign-off command's clock figures are
a mean latency of 2.793 ns at ss, a skew of 0.396 ns and a clock-pin slew of
116 ps at tt; the static drop is 0.056% on ``vccd1`` and 0.068% on ``vssd1``.

================== ============================================ =======
Project check      Result                                       Verdict
================== ============================================ =======
Scan shift         8 chains of 7 x 1,001 and 86 flops           PASS
Clock tree         insertion 3.331 ns, skew 0.381 ns            PASS
Clock wire rule    600 of 600 nets above the leaves             PASS
Timing summary     no violating endpoint, 2 modes, 3 corners    PASS
Four-state reset   RTL and synthesized netlist, 842 edges       PASS
Equivalence        final routed netlist, through the placed one PASS
Floorplan, routed  85 of 85, utilization 45.86%                 PASS
Hand-off views     12 views, 182 pins, 30 arcs within 20 ps     PASS
================== ============================================ =======

The excerpts in ``runs/`` (timing summary, clock rule report, cause table) were
written in the release run's checkout after the run; its only change was
``runs/signoff.csv``, which the sign-off command's ``record`` check writes, so
they read "with changes not yet committed".

Equivalence of the final netlist
--------------------------------

``make equiv-final`` ran in both release runs. In run 17 the RTL was proved
equal to the placed netlist in 30 s and the placed netlist to the routed one in
9 s, each ``Verdict: EQUIVALENT (exit 0)``, with ``scan_en`` held low, the scan
outputs removed, and the decap, tap and fill cells dropped and the antenna
diodes set aside in the second proof; the equality with the RTL rests on the
two proofs together. ``make equiv-final-bad-input`` changed one gate in front of
the bus response register of the routed netlist and ended ``NOT-EQUIVALENT
(exit 1)``. The sign-off command's own comparison of the final netlist with the
RTL passed, with its note that it is not a full proof: 967 of 21,763 compare
points, ``u_decoder.u_backward.correction[*]`` among them, rest on 20,000
random cycles.

Cells
-----

The cell census of run 17 beside that of run 12 (run record 10), in the final
stage, taps aside::

    Kind                               Run 12     Run 17
    Registers and clock gates           7,113      7,113
    Other synthesized logic            38,010     38,380
    Placement buffers                   9,644     12,194
    Setup buffers                       4,790          0
    Setup logic rebuilt                 8,918      8,778
    Clock tree, clk_core                  689      1,006
    Clock gate copies                     180        207
    Hold buffers                          301        544
    Antenna diodes, gates, repeaters       88        270
    Decap cells                       235,416    232,728
    Cells after the final stage        71,107     69,929

Run 16 held one antenna diode more, placed by the router at the route stage.
The head and second buffers of every branch account for the larger tree. Setup
repair rebuilt logic and sized cells rather than adding buffers (run record
15). Hold buffers on scan data rose from 184 to 354 with the new tree. More
antenna cells came with the antenna margin of 60% on global routes, against
30% in run 12. With eight copies of the root buffer at the port, the
``clk_core`` pin of the timing models loads 0.074 pF, against 0.036 pF in
run 12.

What was not checked
--------------------

The route stage's diode step for clock pins that the clock's own wires leave
over the antenna ratio found no such pin on the release layouts, and it has
not run on any layout. The hold margin stays 0.15 ns.
