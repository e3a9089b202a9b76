First placement
===============

``make place`` at commit 8f3c81c placed the whole slice in a die of 2,640 by
1,980 um (aspect 1.333), with the eight SRAMs placed by the floorplan script,
scan flops swapped in, and eight chains stitched after global placement
(chains 0 to 6 hold 1,001 ``clk_core`` flops each and chain 7 holds 86
``clk_fabric`` flops).

Result at the slow corner with all derates and ideal clocks, from
``build/demod_slice/place/summary.txt``::

    setup_wns_ns 0.832
    setup_tns_ns 0.000
    hold_wns_ns -0.395
    utilization_pct 45.45
    die_for_45_pct_um 2647 x 1992

Setup meets the 5% bar of the trial netlist (WNS no worse than -0.63 ns) with
0.83 ns to spare. The worst path runs inside the decoder, from a backward
metric register to the LLR total. Hold is not repaired at this stage; its worst
endpoints are removal checks of the bridge's registers against
``rst_fabric_n``, which the tree and hold repair address.

The outline was first drawn at 2,550 by 1,910 um from the plan, where this
netlist placed at 48.5%, outside the floorplan check's 45% +/- 3 band, so the die
was raised to the present size. The outline is fixed at RTL freeze from the
routed area.
