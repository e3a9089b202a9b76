Clock wire rule causes
======================

Release 1.0 (run 12, commit d8c6911) failed only the clock wire rule: 58 of
281 clock nets above the leaves carried met1 or met2 wire more than 5 um from a
pin. ``make clock-rule-causes`` (``scripts/clock_rule_causes``, commit ff21999)
was run on run 12's final DEF and global route guides, and gives every stray
piece one cause. The full table is ``runs/clock_rule_causes_run12.rst``; every
later attempt is judged against it.

Classification
--------------

A piece counts as a *leaf route* when its net feeds a clock gate's clock pin
and no met3 or met4 guide of the net covers it, as a *low guide* when the same
holds on a net that feeds no gate, *off guide* when no guide of the net covers
it at all, *pin access* when it starts within 5 um of a pin and ends within
20 um, and *displaced* when met3 or met4 guides cover it farther from the pins.
Use is the mean share of met3 and met4 tracks in use along the piece, counted
from the routed wires::

    Cause                        Nets Pieces Length um Median farthest um Mean met3/met4 use %
    leaf route                   32   93     1110      10.5               57/68
    low guide                    3    5      74        129.5              61/89
    off guide                    10   93     774       49.2               58/69
    displaced                    10   29     200       22.8               54/71
    pin access                   3    25     297       9.3                50/63
    every cell outside the SRAMs -    -      -         -                  16/21

More than half the failing nets are nets into clock gates, which the global
router takes for leaf nets, since a gate's ``CLK`` is its latch's clock pin:
their guides lie on met1 and met2 only, over spans up to 600 um (upper buffers
that drive gates, and branch nets of the register-file gates copied into the
leaves). The other 26 nets had met3 and met4 guides, but the detailed router
left them on met1 and met2, in routing cells whose met3 and met4 were three
to four times as full as the core's mean (57% and 68% against 16% and 21%).

Where the wire leaves the guides
--------------------------------

A first trial of the gate heads (run record 14) removed the leaf routes and
showed the global router moving the clock's own trunks to met1 and met2: with
the wide rule set, it prices a met3 or met4 segment at three tracks and the
rule-free lower layers at one, and the per-net layer range is only a
preference. Routing the same layout without the rule put every net above the
leaves on met3 and met4 guides (0 of 378 nets with a met1 or met2 guide more
than one routing cell from a pin, against 34 with the rule).

The pieces that remain after that are short: a trunk on met3 changes track
where signals hold the track ahead, and the detailed router makes the step
with a met2 via stack and 3 to 15 um of met1 rather than a wrong-way met3 jog.
On ``clk_core_upper_1_clock`` six such dips lie between x = 768 and 1,212 um
along y = 815 to 829 um, each beside met3 signal wires on the tracks that the
trunk leaves.
