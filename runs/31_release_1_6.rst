Release 1.6
===========

Release run 27 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean
checkout of commit 6ad43b3, with an empty home folder and the lock beside the
checkout, in a build folder that started empty. It rebuilt release 1.5's base,
signed it off, built the change of run record 30 on it, signed that off, and
ran the project checks on both layouts::

    SIGNOFF PASS demod_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN demod_slice_eco (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    make signoff: demod_slice: sign-off command exit 0, project checks exit 0
    make signoff: demod_slice_eco: build exit 0, sign-off command exit 0, project checks exit 0

The changed layout is not signed off: its verdict is OPEN on the frozen
check's ``layer/li1`` item, the ``tool:`` row of ``signoff/pending`` (run
record 30, The li1 reading). Every other check of both configurations passed,
and every project check passed on both layouts.

The base
--------

The base's final DEF has checksum d02c3330... (``make eco-base-check``: the
one recorded in ``eco/base_def.sha256``, from release run 25), as in run 26.
The mask check compared run 26's base GDS with run 27's on every layer:
``mask_check: PASS, every fixed layer is identical; re-drawn layers that
differ: none (51 layers, 42 s)``. The changed final DEF of runs 26 and 27 has
the same checksum (3cf6c37d...).

Figures
-------

================================ =============== =============== ===============
Figure                           Run 25 (1.5)    Run 27 base     Run 27 change
================================ =============== =============== ===============
Verdict                          PASS            PASS            OPEN (frozen li1)
Setup at ss, aging derate, ns    +0.589          +0.589          +0.589
Hold, ns (ff)                    +0.104          +0.104          +0.104
Power on the workload at tt, mW  117.86          117.86          117.86
Static drop, worst rail          0.070%          0.070%          0.070%
DRC markers, LVS, antennas       0, clean, 0     0, clean, 0     0, clean, 0
clk_core insertion, skew, ns     3.444, 0.438    3.444, 0.438    3.438, 0.437
Sign-off's clock skew, ns        0.398           0.398           0.398
Clock rule: nets, places         494 of 494, 0   494 of 494, 0   494 of 494, 0
cells added, removed, resized,   n/a             n/a             0, 0, 0, 0
moved
nets rerouted                    n/a             n/a             32
Synthesized cells                49,058          49,058          49,103
================================ =============== =============== ===============

The tree is the base's, so its own spread of 0.395 ns without derates stays,
over its 0.3 ns budget (run record 28). Insertion and skew are those of ``make
clock-tree-check`` on each layout.

The changed paths, on the flow's extraction: before the change the response
register's bit 3 (``u_register_file.register_read_data[3]/D``) had +5.656 ns
of setup and +0.274 ns of hold (``before.txt`` of the edit stage, on the
base's own extraction); after it, +4.211 ns and +0.291 ns, and the spare flop's
data pin +9.074 ns and +0.372 ns. The worst endpoints of the layout stay at
+0.494 ns of setup at ss and +0.100 ns of hold at ff on the flow's extraction,
and +0.589 and +0.104 ns in the sign-off.

Spares used
-----------

14 spares in clusters ``spare_00``, ``spare_01``, ``spare_02``, ``spare_03``,
``spare_06`` and ``spare_13``, each input's distance to the nearest pin of the
net that it joins, from the edit stage's ``spares_used.txt``:

============================ =================== ==============================
Spare                        Does                Inputs (distance, um)
============================ =================== ==============================
``spare_01_nor2_2_16``       access that reads   access_n 145.8, write 12.5
``spare_01_nand2_2_15``      read, index bit 1   index1 21.2, read 4.6
``spare_00_nor2_2_3``        index bits 4, 3 low index4 93.9, index3 80.7
``spare_02_nor2_2_25``       index bits 2, 0 low index2 159.3, index0 160.7
``spare_02_nand2_2_24``      other index bits    114.3, 5.0
``spare_03_nor2_2_34``       STATUS read         88.0, 171.5
``spare_02_inv_2_26``        flag inverted       flag 106.1
``spare_03_mux2_1_40``       read value bit 3    26.8, 83.0, 7.7
``spare_13_nor2_2_130``      no drop             drop0 117.8, drop1 81.2
``spare_06_buf_2_65``        across the SRAMs    177.3
``spare_03_buf_2_36``        near the register   428.6
``spare_00_o21ai_1_8``       flag kept           112.2, 94.0, 8.4
``spare_00_nand2_2_2``       next flag           207.6, 7.1
``spare_00_sdfrtp_1_10``     flag register       D 9.6, RESET_B 82.2
============================ =================== ==============================

Ties broken: every input above, 27 in all, from the tie-low nets of their
clusters and, for the flop's reset, from ``spare_00_tie_high``; the flop keeps
its clock, scan enable and its place in its chain. The 32 nets routed again
are the 14 new nets, ``antnet33285`` (the mux's input), ``_008017_``, ``net12362``, ``spare_00_sdfrtp_1_10_scan_q``, the tie nets
``spare_00_tie_high`` and ``spare_00``, ``spare_01``, ``spare_02``,
``spare_03``, ``spare_06`` and ``spare_13_tie_low``, the five bits of
``u_ahb_bridge.register_index``, ``u_ahb_bridge.register_write`` and the two
bits of ``u_input_buffer.drops_counted``.

Masks
-----

The mask check of the changed GDS against the base's: every layer below mcon,
via4 and met5 identical; mcon, met1, via, met2, via2, met3, via3 and met4
differ, so the change re-makes those eight masks. Its bad inputs (a shape
added on li1, a cell moved by a site, a layer the kit lacks) each failed.

Proofs
------

``make eco-equiv-final``: the patched RTL proved equal to the changed placed
netlist, and that to the changed routed one, each step deciding; ``make
eco-equiv-bad-input`` found the unpatched placed netlist different. The
sign-off's ``equiv`` compared the changed routed netlist with the
resynthesized patched RTL (49,103 cells): 6 of 6. Its ``rtl`` check passed
with 953 of 22,138 compare points resting on 20,000 random cycles.

The timing summary and the clock rule report in ``runs/`` were written again
from run 27's checkout on the changed layout once ``runs/signoff.csv`` was put
back, so that each names commit 6ad43b3 without uncommitted changes.
