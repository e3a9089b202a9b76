Clock wire rule
===============

The long-life rule puts every clock net above the leaves on met3 and met4 at
double width and spacing. ``make clock-rule-check`` fails a net that carries
met1 or met2 wire more than 5 um from a pin. The baseline (run record 07) had
27 of 200 such nets; the scripted tree of run record 09 has 296 nets above the
leaves, and on ``build/p2`` 52 of them failed. Each attempt below was routed on
``build/p2`` from the clock tree stage on and checked with the same target.

Causes
------

The global router's guides show two causes.

1. **Nets into clock gates are routed as leaves.** The router takes the ``-clock``
   layer range of ``set_routing_layers`` only for clock nets that reach no clock
   pin of a register, and a clock gate's ``CLK`` is the clock pin of its latch.
   The per-net layer range that the global route stage sets for every net above
   the leaves is a preference, and the router drops it for these nets. On
   ``build/p2``, 78 of the 296 nets above the leaves had guides on met1 and met2
   only, with spans up to 580 um; 34 of the 43 nets that feed gate clock pins
   failed the check, against 26 of the 253 others.
2. **Trunks give way to signals on met3 and met4.** A double-width, double-spaced
   wire takes three tracks, and where the signals crowd met3 and met4 the
   detailed router moves a trunk to met2 for tens of micrometres, for example
   the root net at x = 1,431 um between y = 728 and 793 um, or along the east
   edge of metric bank 2 in its halo.

Attempts
--------

=== ==================================================== ============ =================================
#   Change                                               Failing nets Tree (routed, ns)
=== ==================================================== ============ =================================
0   Scripted tree, as committed                          52 of 296    3.065 insertion, 0.412 skew
1   Two free sites beside every tree cell, for pin       60 of 296    3.110, 0.450; setup 0.29 ns worse
    access
2   The per-net layer range given again to the detailed  52 of 296    unchanged: the detailed router
    router                                                            follows the guides
3   A ``clkbuf_2`` beside every clock gate, so that the  28 of 459    3.390, 0.658 (skew fails)
    branch net ends on a buffer and is routed as a trunk
4   Attempt 3, with the nets above the leaves routed     35 of 487    3.355, 0.619 (skew fails)
    first by the detailed router
=== ==================================================== ============ =================================

Attempt 1 showed that the jogs are not pin access: most pieces lie 10 to 400 um
from the nearest pin. Attempt 3 cured the first cause (after it, every net with
no met3 or met4 guide spans 34 um or less) but added a level to the gated
branches and broke the skew limit, and it left the second cause: 28 trunk and
branch nets still jog on met2 beside crowded met3 and met4. Routing these nets
first (attempt 4) did not keep them up, since the router chooses their layers by
slack. None of the attempts met the rule, and 3 and 4 broke the skew limit, so
the flow stays as committed and the item stays in ``signoff/pending``.

What would cure the second cause is room on met3 and met4 along the trunks:
routing blockages for signals along the planned trunk paths, or a lower
utilization of met3 and met4 by signals (a larger global-route adjustment on
those layers). Neither was tried in this session.
