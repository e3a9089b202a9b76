Albizia-DEMOD release notes
===========================

Release 1.0
-----------

Release 1.0 hands ``demod_slice`` to chip integration: the RTL frozen at commit
afc8bd6, the layout on the frozen outline of 2,720 by 2,040 um, and the hand-off
views that ``make handoff`` builds from the routed database (GDS, LEF, Liberty
at ss, tt and ff, netlists with and without supplies, SPEF at three corners and
the SDC of both modes). Its figures come from the release run, run 12, a
``make signoff`` on a clean checkout of the release commit named in the README.

What is signed off
~~~~~~~~~~~~~~~~~~

RELEASE_VERDICT

What is not
~~~~~~~~~~~

RELEASE_OPEN

Changes since the frozen outline
--------------------------------

- The clock tree is built by script from a six-level budget, with the large
  clock gates copied per group of registers. ``clk_core`` insertion fell from
  4.39 to 3.19 ns and now meets the 3.5 ns limit (run records 09 and 12).
- ``and2_0`` is left out of synthesis and layout, which removes the nitride poly
  cut spacing markers (run record 08). The synthesized netlist grew from 49,968
  to 50,101 cells.
- The route stage fills every row gap of three sites or more with decap before
  detailed routing (integration notes, Decap).
- The scan chains are stitched by clock gate, which cut the hold buffers on
  shift paths from 327 to 179 on the same placement.
- ``make handoff`` writes the typical model on its own nominal extraction, both
  netlists and SPEF for three corners, and ``make handoff-check`` holds the views
  to the layout.
