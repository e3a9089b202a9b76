Setup buffers on global routes
==============================

Run 12 added 3,232 setup buffers at the global route stage, and run record 10
compared them with 816 in the baseline. ``make setup-repair-trace``
(``scripts/setup_repair_trace.tcl``, commit 5513ad4) routes a layout's repair
stage as the global route stage does, estimates the wires from those routes
before any repair, sorts the endpoints under the 0.1 ns setup margin by cause
and by start and end, and calls each buffer that the stage added by the worst
path through the net that it drives. It was run on the builds of run 07 (the
baseline), run 12 and run 16 (release 1.1), each with the flow scripts of the
checkout that ran it.

What the trace found
--------------------

The baseline's global route stage added no setup buffer: its buffering pass was
taken back and sizing alone cleared the misses. Its 816 setup buffers came from
the repair stage, and its placement stage had inserted 2,363 more, against 7 in
run 12; run record 10 has been corrected.

In all three layouts about 2,000 endpoints meet the margin on placement
estimates and miss it on global routes, each losing 1.7 to 1.9 ns in its data
wires while the clock moves by less than 0.02 ns on average. The misses are
paths whose pins spread over the crowded middle of the core, the demodulator's
lanes into its state registers and its control into the correlator above all::

    Layout            Endpoints  Worst ns  Through the centre  Clock skew  Ports  SRAM  Setup buffers on global routes
    run 07 baseline   2,011      -1.766    1,293               12          9      0     0
    run 12            2,055      -1.597    1,089               25          4      0     3,232
    run 16            2,093      -1.485    872                 57          23     0     0

The scripted tree is not the cause: 25 endpoints in run 12 and 57 in run 16 miss
by less than their capture clock moved, and SRAM paths miss in none. What the
repair does with the same misses differs between runs. In run 12 sizing stopped
at -0.577 ns with 1,030 endpoints left and the buffering pass added 3,232
buffers, 1,487 of them on the control-to-correlator paths; in run 16 sizing of
18,379 cells reached +0.182 ns and 7 buffers were added. The lower density of
run 16 (0.53 against 0.55) put fewer of the misses through the centre, 872
against 1,089.

The trace times the slow corner only, counts skew without common-path credit,
and measures detours between the pins of a path rather than along its routes.
Its report for run 16 is the file that ``make setup-repair-trace`` wrote into
``build/reports``; it is not kept in ``runs/``.
