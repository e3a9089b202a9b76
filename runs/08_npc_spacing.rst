NPC spacing beside and2_0
=========================

The six ``npc.2`` markers of run 05 (nitride poly cut spacing, 0.27 um) were
traced to the cells under them. The layouts read were:

- the DRC result of run 05, ``build/signoff_runs/full1/drc/main.lyrdb``;
- the first-pass GDS that it checked, ``build/first_pass/gds/demod_slice.gds``
  (commit 1f7e52c, 2,640 by 1,980 um);
- the placement that the sign-off exported from the same pass,
  ``build/signoff_runs/full1/layout/final.def``, for the instance names;
- the current layout, ``build/demod_slice/final/demod_slice.def`` (sha256
  ``fdbc399b...``) and ``build/demod_slice/gds/demod_slice.gds``, written from
  that DEF.

Note that ``build/first_pass/final`` and the stage folders beside it no longer
hold the first pass. They hold a rebuild on the frozen outline (2,720 by
2,040 um, the same DEF as ``build/outline/final``), so none of the markers
falls on the cells that they list.

Markers
-------

Every marker is a slot 0.16 um wide between the right edge of one cell and the
left edge of an abutting ``sky130_fd_sc_hd__and2_0`` in the same row. Both cells
have the row's orientation, and no site is free between them.

=== ============ =================== ================================ ================================ ===== =========
#   Slot x (um)  Slot y (um)         Left cell                        Right cell                       Row   NPC gap
=== ============ =================== ================================ ================================ ===== =========
1   1039.14      1073.025..1073.325  ``_051440_`` o21ai_1             ``remap33190`` and2_0            N     0.16 um
2   1923.72      817.345..817.705    ``_058757_`` o21ai_0             ``_058313_`` and2_0              N     0.16 um
3   2041.02      1287.635..1287.935  ``_054026_`` o21ai_1             ``_054027_`` and2_0              FS    0.16 um
4   1419.10      1497.345..1497.410  ``rebuffer9370`` clkbuf_1        ``_076546_`` and2_0              N     0.16 um
5   1156.90      1162.750..1162.815  ``rebuffer47867`` buf_1          ``_065482_`` and2_0              FS    0.16 um
6   1016.14      1064.830..1064.895  ``rebuffer12939`` buf_1          ``remap32998`` and2_0            FS    0.16 um
=== ============ =================== ================================ ================================ ===== =========

Cause
-----

In the kit's layout of ``and2_0`` the NPC shape has, besides the band at
y = 0.975 to 1.345 um that nearly every cell carries across its full width, a
tab at x = 0.16 to 0.53 um that rises to y = 1.90 um. A left neighbour whose NPC
reaches above the band at its right edge leaves a slot of 0.16 um between that
edge and the tab: ``buf_1`` and ``clkbuf_1`` reach 1.41 um, ``o21ai_1``
1.645 um and ``o21ai_0`` 1.705 um. In an FS row both cells are mirrored, with
the same result.

Each master's NPC near its left and right edge was compared with every other
master's, abutted as the rows place them (N beside N, FS beside FS; the layout
holds no FN or S standard cell). A gap of one site (0.46 um) always clears the
rule, so only abutment matters. These pairs fall below 0.27 um:

.. list-table::
   :header-rows: 1

   * - Left cell
     - Right cell
     - NPC gap
   * - buf_1, clkbuf_1, o21ai_0, o21ai_1, a21boi_0, a2111oi_0, a222oi_1,
       a311oi_1, a32oi_1, sdfrbp_1, decap_12
     - and2_0
     - 0.16 um
   * - conb_1
     - o21ai_0, a2111oi_0, and3_1, a21boi_2
     - 0.255 um
   * - a21boi_0
     - conb_1
     - 0.255 um

The flow pads ``conb_1`` by one site on both sides before every
``detailed_placement`` (global placement, placement, clock tree, repair, global
route and ECO stages), and that padding was in force: in both layouts no
``conb_1`` abuts a cell with NPC. ``and2_0`` has no padding. In the first pass
64 of its 158 instances had an NPC cell abutting on the left, six of them one
from the first row of the table. The instance names show where they came from:
four ``and2_0`` from synthesis, two from the timing repair's remapping, and
three of the neighbours from its rebuffering.

Current layout
--------------

The same geometry stands three times in ``build/demod_slice``:

================================ ================================ ===== ============ ==================
Left cell                        Right cell                       Row   Slot x (um)  Slot y (um)
================================ ================================ ===== ============ ==================
``rebuffer12925`` buf_1          ``_048616_`` and2_0              FS    1648.18      787.390..787.455
``_075691_`` o21ai_1             ``remap49471`` and2_0            FS    1678.54      879.635..879.935
``rebuffer9640`` buf_1           ``_085104_`` and2_0              N     1772.38      1442.945..1443.010
================================ ================================ ===== ============ ==================

Counted on the stage DEFs of that build, every legalization makes and breaks
such pairs, so the fix has to act in each stage:

================ =====
Stage            Pairs
================ =====
global placement 3
placement        4
clock tree       4
repair           7
global route     3
final            3
================ =====

Two of the final three were made at placement, where a rebuffer landed beside
an ``and2_0``. The third was made at repair and moved one site with its
neighbour at global route.

Both counts come from a flat scan of the NPC layer (95/20) for spacing below
0.27 um, SRAM macros left out, which found the six edge pairs of the lyrdb
exactly in the first-pass GDS and three in the current GDS, and from a scan of
the DEF rows for abutting pairs of the table above, which found the same sites.
Neither scan is kept in the repository.

Fix
---

``and2_0`` is a dont-use cell in synthesis and in every layout stage, and
``and2_1`` (the same 2.30 um footprint with a plain band) takes its place. A
padding of one site on its left would also clear the rule, but the decap that
the route stage places in every free gap of three sites or more before
detailed routing includes ``decap_12``, one of the left neighbours above, and a
padded site next to a larger gap would still let the fill abut it. The
dont-use removes the master, so no pair of the first row of the table can
form. The ``conb_1`` padding stays.

The synthesized netlist changes with it; the RTL does not. The count of markers
on the new layout is the DRC figure of the whole sign-off run in the run table.

Not checked here
----------------

Flipped neighbours (FN or S) would add pairs with the latches and the set and
reset flops, but the placer flips no standard cell in this flow.
