Release 1.3: the ECO and its trial runs
=======================================

Release 1.3 makes ``DROPS`` saturate at 0xFFFF. The change is a patch to the
register file (``eco/rtl.patch``) and to the testbench (``eco/tb.patch``), and
it reaches release 1.2's routed layout as an ECO: the patched RTL is
synthesized, the cone of the 16 ``DROPS`` registers is copied from that
netlist into release 1.2's final database, and the gates that then drive
nothing are swept. This record gives what the first tries of that ECO met and
what the flow does about each. Run record 24 gives the release run.

All runs here are on the base's final layout of run 20, rebuilt by ``make
layout`` in the working build (its final DEF equal to run 20's), with the
base's sign-off parasitics of run 20, at 8 threads.

The edit
--------

The patched RTL synthesizes to 49,058 cells. Its cone of the ``DROPS``
registers, read by ``flow/eco_cone.tcl``, holds 50 gates (12 ``o21ai_0``, 11
``nand2_1``, 6 ``and2_1``, 5 each of ``nor2_1`` and ``inv_1``, one full adder
and 10 others) between the 16 ``DROPS`` outputs and the two ``drops_counted``
outputs. ``flow/eco_edit.tcl`` copies them beside the registers, moves the
registers' data pins onto them, and sweeps what then drives nothing: on the
final database 34 cells, the old adder's 31 gates, two repair buffers
(``rebuffer13335``, ``rebuffer467``) and one rebuilt gate (``remap24557``); on
the placed database of the equivalence chain 35 cells.

What the first tries met
------------------------

- **Pins that the held wires shut in.** The first placement took fill and
  decap out of a window around the new cells and legalized them there. The
  router then found no access to 30 of their pins: release 1.2's signal wires
  run on met1 and met2 over fill, and held wires can't move. The ECO now
  places each new cell itself (``flow/eco_legalize.tcl``), on the nearest
  sites over fill, decap or swept cells where each of its pins has a point
  whose met1 contact pad and met2 via pad keep 0.14 um from every held wire,
  and where its own met1 keeps that far. Where the router still finds a pin
  shut in (``DRT-0073``), the next attempt places that cell elsewhere: the
  full adder's carry input took two such attempts.
- **Holding the clock wires.** Held nets become special wires of their own
  shapes in the scratch session (69,197 nets). Blockages grown around the clock
  wires by the rule's extra spacing overlapped those wires and gave 6,479
  shorts that the router could not mend; patches of odd size, written as
  special wires, left 37,064 shapes off the manufacturing grid. The clock wires
  are now held wider by the extra spacing (0.3 um a side on met3 and met4), and
  odd patches grow by one grid step. About 1,000 violations among held wires
  stay in the scratch session, where widened clock wires pass other nets at
  tapered ends; the router reports that its layout does not close, and the
  finish stage's check of the spliced layout is the judge (0 violations).
- **Estimated wires.** The first round placed and repaired the new logic with
  the base's sign-off parasitics for every held net and the changed nets
  estimated from the placement. It aimed at +0.7 ns more than the margin and
  read +1.13 ns, and the routed, extracted layout read -1.55 ns: the routed
  nets carried 1.5 to 2 times the estimated capacitance, detours round held
  wires and coupling included. The ECO now runs in rounds. Each later round
  opens the last round's routed layout with its own extraction, repairs the new
  logic again, places what it added or resized, and routes those nets alone
  again.
- **Slew.** A sign-off of the first round's layout read setup -0.862 ns and
  10 pins over the 0.75 ns slew limit, all on the new logic. Repair now keeps
  15% of the slew and load limits in hand, and a round ends the ECO only when
  the new logic has no slew, load or fanout violator.
- **Fill between rounds.** The trial sign-off of the fourth round's layout
  (trial T2, on the flow of commit 703512a before its fill fix) failed ``grid`` on 12
  supply pins of two decap cells and could not run ``ir``: a later round's fill
  took the name of an earlier round's cell that it replaced, and the join of
  supply pins skipped it. Each round's fill now takes a prefix of its own, and
  every supply pin without a net is joined.

Trial sign-off T2
-----------------

``signoff run signoff/demod_slice_eco.toml`` on the fourth round's layout,
before the fill fix::

    PASS lock, design, size, structure, bench (16 of 16, test=saturation too),
         crossings, antenna, parasitics, electrical, slack, equiv, corners,
         constrained, clocks, exceptions, sdc, frozen (7 of 7), placement,
         gatesim, coverage, macros, power, routing, mutants, rtl, lvs
    FAIL grid   12 supply pins are on no net of their kind: ECO_FILL_234_2424/VGND ...
    ERROR ir    the current of ECO_FILL_234_2424, ECO_FILL_241_2436 cannot be counted
    figures: setup_slack_ns=0.66553 hold_slack_ns=0.11037

Setup and hold are release 1.2's: no path of the ECO is among the worst. The
flow's extraction read the changed paths at +0.608 ns, where the sign-off
found no path under the base's +0.666 ns, so the ECO's setup goal on the flow's
extraction is +0.6 ns. The frozen check counted 69 cells added, 34 removed, 0
resized, 0 moved and 128 nets routed again.

The equivalence chain
---------------------

``make eco-equiv`` proved the patched RTL equal to the patched intermediate,
the same edit on the base's placed database (35 cells swept, 50 added), in 58 s
with the base's synthesis stages as hints. ``make eco-equiv-bad-input``
proved the patched RTL against the base's unpatched placed netlist; the
checker found no relation between the changed registers and ended undecided
after 616 s (exit 2), with the ``DROPS`` registers and the old adder's gates as
suspects. A difference that shows only after 65,535 drops is beyond its
search, so the bad input passes on a failed proof that names those registers,
not on a counterexample.

Clock spacing
-------------

``make eco-clock-spacing`` measures, on met3 and met4, each new or changed
net's wires against the wires of the 459 clock nets above the leaves. On the
second round's layout of the first full try, the smallest spacing was 0.660
um (rule 0.600 um). The same measure on every other net of release 1.2's layout
(run 20's final DEF, rebuilt byte for byte, 69,010 nets) finds wires nearer. Other nets' metal lies
within the rule's 0.6 um of a clock wire above the leaves at 567 places
(1,398 pairs of shapes, 392 of them side by side and 1,006 corner to
corner), 333 of them farther than 5 um from every pin of the clock net, where
the route stage allows no tapered wire; the nearest are at 0.311 um, such as
the base's net ``_001931_`` beside ``clk_core_upper_3_half4_clock`` on met3.
The router's final check of run 20 warns of the same (``DRT-9801``, metal
inside a non-default rule's spacing at 520 places). The project's clock rule
check reads each net's rule and widths, and the sign-off's routing check holds
nets with a non-default rule to the LEF's spacing, so neither judged it, and
release 1.1's and 1.2's claim of double spacing on every net above the leaves
holds for the rule that each net carries, not for its neighbours' metal. The
ECO keeps the base's wires, so release 1.3 keeps these places; none of them is
a new wire. ``make eco-clock-spacing-bad-input`` uses ``_001931_`` as its bad
input. ``make clock-spacing-survey`` gives the count above and lists every
place, with its distance from the clock net's nearest pin, in
``build/reports/clock_spacing_survey.txt``; it fails on run 20's layout, and
stays out of ``make signoff`` as a listed miss::

    eco_clock_spacing: 69010 nets, 213600 of their shapes on met3 met4, 459 clock nets under the rule
    eco_clock_spacing: 567 places under the rule's spacing (392 pairs of shapes side by side, 1006 corner
        to corner), 333 of them farther than 5.0 um from every pin of the clock net
    eco_clock_spacing: smallest spacing 0.311 um on met3, net _001931_ to clock net
        clk_core_upper_3_half4_clock near (1336.83, 937.89) um; the rule asks 0.600 um
