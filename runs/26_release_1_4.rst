Release 1.4 run 22
==================

Run 22 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean
checkout of commit 07b93ad with an empty build folder, an empty home folder
and the lock beside it (release 1.3's RTL and testbench, the limits file). It
built the block from the RTL, signed it off under ``signoff/demod_slice.toml``
and ran the project checks on the final layout. It took 2,598 s. Run record 25
gives how the route stage came to hold the clock wire rule's spacing.

The layout
----------

The stages took 126 s to the final database (synthesis 5 s, clock tree 27 s,
global route 35 s, route 30 s), and the GDS, pictures and hand-off views 31 s
more. The final DEF equals that of attempt T1 in run record 25 byte for
byte. The route stage's summary::

    clock first: 473 nets above the leaves, 69597 nets set aside
    clock first: 2089 keep-outs around supply, SRAM and cell metal on met3 met4 near clock pins
    clock first: 0 nets still with tapered wire beyond 5.0 um of a pin   (second round)
    clock first: 466 held clock nets widened on met3 met4
    router_violations 0
    clock_spacing_places 0
    router_rule_spacing_places 0
    router_warnings: PASS, no routing call of 3 left metal inside a non-default rule's spacing

The signal route reported 548 violations among the widened clock shapes and
that its layout does not close; the router's check of the whole layout, in the
route and finish stages, reads 0.

The sign-off
------------

The sign-off command took most of the run, its DRC deck 2,152 s::

    SIGNOFF PASS demod_slice: 29 passed; not applicable: frozen, rebuilt, levels,
        faults, record
    figures: bench_burst_cycles=39722 synth_cells=49058 power_mw=115.49
             setup_slack_ns=0.54382 hold_slack_ns=0.11015 wire_length_um=3.6196e+06
    make signoff: sign-off command exit 0, project checks exit 0

The ``record`` item wrote 16 figures to ``runs/signoff.csv``. The routing
check notes that it held nets with a non-default rule to the LEF's spacing, not
to that rule's; the clock rule check below judges that spacing.

The project checks
------------------

Every project check passed:

- scan shift through eight chains (1,018 or 1,019 flops in each core chain,
  86 in the fabric chain);
- ``make clock-tree-check``: insertion 3.411 ns, skew 0.415 ns;
- ``make clock-rule-check``: 473 of 473 nets above the leaves on met3 and met4
  with the rule's width and spacing, no other metal within 0.6 um of their
  wire (``runs/clock_rule.rst``), and its bad inputs, a net without its rule,
  a trunk wire moved to met2, and the signal wire, supply strap and SRAM
  metal at 0.45 um, each failing;
- ``make router-warnings-bad-input`` failing on a route log with three places;
- the clock diode step, the timing summary (setup +0.479 ns on the flow's
  extraction at the slow corner, ``runs/timing_summary.rst``), the four-state
  reset check, the equivalence of the final netlist through the placed one and
  its bad input, the floorplan check (85 of 85, 44.95%), the hand-off check and
  the saturation run's bad inputs.

After the run, the checkout was brought to commit d9633f6, which changes only
the clock rule report's wording, and ``make clock-rule-check
clock-rule-excerpt clock-rule-causes clock-causes-excerpt timing-excerpt``
wrote the excerpts in ``runs/`` from run 22's layout. The cause table lists no
net (0 of 473).

Figures against release 1.2
---------------------------

====================================== ================ ==================== ====================
Figure                                 Limit            Release 1.2 (run 20) Release 1.4 (run 22)
====================================== ================ ==================== ====================
Setup at ss with aging derate          at least +0.5 ns +0.666 ns            +0.544 ns
Hold, worst corner (ff)                at least 0       +0.110 ns            +0.110 ns
Power on the workload, tt              at most 118 mW   116.11 mW            115.49 mW
Placed cells without taps, fill, decap at most 67,000   65,816               66,483
Synthesized cells                                       48,909               49,058
clk_core insertion                     at most 3.5 ns   3.382 ns             3.411 ns
clk_core skew                          at most 0.6 ns   0.348 ns             0.415 ns
Tree's own spread, no derate           0.3 ns budget    0.315 ns             0.375 ns
Other metal under 0.6 um of clock wire none             1,027 pairs          0
Routed utilization                     45%              45.08%               44.95%
Wire length                                             3.70 m               3.62 m
Static IR drop, vccd1 and vssd1        at most 3%       0.061%, 0.077%       0.056%, 0.079%
====================================== ================ ==================== ====================

The spread stays over its budget; run record 25 gives the cause.

Not run
-------

``make clock-spacing-survey`` was not run on run 22's layout: the route stage
and the clock rule check measure the same with the same code. The flow's
extraction was compared with the sign-off's (``make
clock-extraction-compare``) after the run, on run 22's layout, for the
integration notes.
