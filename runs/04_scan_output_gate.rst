Scan output gate and the test-mode constraint
=============================================

The interface states that ``scan_out`` is low in functional mode, and the RTL
ties it low, but after the stitch each scan output was driven by the last flop of
its chain, so the testbench failed on the routed netlist. The stitch now puts an
AND gate with ``scan_en`` before each scan output, joined to the supplies.

The first layout with the gates (commit 1f7e52c before commit, run
``make layout``) stopped at the route stage's gate::

    ERROR: setup misses by -0.936 ns on global routes

The worst path ran from ``test_mode`` through the core reset bypass to the
recovery checks of the core's registers. ``test_mode`` had been given input
delays against both clocks, so the flow timed it as a crossing from
``clk_fabric`` into ``clk_core`` under the 12.5 ns crossing bound. Test mode
selects only the core reset, so it is now timed against ``clk_core`` only.

The second layout then stopped at -0.989 ns on the path from ``scan_en``
through the new gate of chain 7 to ``scan_out[7]``: the flow's constraints time
``scan_en`` against both clocks, and its ``clk_core`` timing met the fabric
chain's output under the crossing bound. The flow's constraints now declare that
one reference false, with its reason; the sign-off modes hold ``scan_en``
constant and do not need it.

============================== ========= ========= ========= =========
Layout                         GR setup  Setup     Hold fast Insertion
============================== ========= ========= ========= =========
Before the gates               -0.076    +0.332    +0.068    3.60
With gates                     -0.936    stopped
Test mode on clk_core          -0.989    stopped
Chain 7 reference false        +0.111    +0.635    +0.106    4.63
============================== ========= ========= ========= =========

Setup and hold in ns at the slow and fast corners, insertion in ns by the flow's
own extraction. The tree of the last run came out about 1 ns slower than the
earlier one, with the same settings, because the builder chose more levels on
the new placement; run 05 follows it.
