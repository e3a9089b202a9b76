Albizia-DEMOD release notes
===========================

Release 1.9
-----------

Release 1.9 keeps release 1.8's netlist, floorplan and pins and rebuilds the
trunk of the ``clk_core`` tree, so that every clock pin meets the
specification's maximum transition of 0.40 ns on clock nets at ss (clocking
section), which the constraints set on clock paths. Release 1.8's layout had
92 clock pins over that limit on the flow's extraction, up to 0.55 ns, which
its sign-off did not report. Its figures come from release run 35, ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of commit 2de8033 (run
record 35), which also lists the layouts that led to it.

Targets of release 1.9
~~~~~~~~~~~~~~~~~~~~~~

======================================= =========================== ======================================================
Target                                  Limit                       Release 1.9 (run 35)
======================================= =========================== ======================================================
Sign-off                                SIGNOFF PASS, pending empty ``SIGNOFF PASS demod_slice: 29 passed``; pending empty
Project checks                          every check passes          all but the clock diode check (listed miss)
Setup at ss with the aging derate       at least +0.5 ns            +0.712 ns
Hold, every corner                      at least 0                  +0.070 ns (ff)
Maximum transition, data and clock      0.75 ns and 0.40 ns         no pin over either, both modes, every corner;
                                                                    nearest at ss 0.340 ns on a clock pin
clk_core insertion and skew             3.5 ns and 0.6 ns           3.287 ns and 0.302 ns
Other metal under the clock rule        none under 0.6 um           none; 446 of 446 nets pass
Outline, routed utilization             same outline, 45%           2,720 x 2,040 um, 45.22%
IR drop, DRC, LVS, antennas             3%, clean                   0.057% and 0.042%, clean
Spare cells of function, tie cells      400 to 600                  566 (520 gates, 46 scan flops), and 65 tie cells
Synthesized cells from a cluster centre at most 150 um              141.8 um placed, 139.8 um final
Synthesized flops from a spare flop     at most 300 um              261.3 um (clk_core), 173.1 um (clk_fabric)
Cells, spares, taps, fill, decap aside  at most 67,800              65,715 (66,346 with the spares and their ties)
Power on the workload at tt, spares in  at most 118 mW              115.56 mW
Tree's own spread, no derate            0.3 ns budget               0.274 ns
Burst of 1,024 symbols, four iterations at most 44,000 cycles       39,722 cycles
======================================= =========================== ======================================================

What is signed off
~~~~~~~~~~~~~~~~~~

The layout of run 35, as the README's table gives it: ``SIGNOFF PASS
demod_slice: 29 passed``, and ``signoff/pending`` is empty. Every project
check passed but the clock diode check (below): scan shift through all eight
chains, clock insertion and skew, the clock wire rule with its spacing from
all other metal on 446 of 446 nets, the timing summary with its new count of
pins over the slew, capacitance and fanout limits, the four-state reset check
on the patched RTL and its netlist, the equivalence of the final netlist with
the patched RTL through the placed one and its bad inputs, the floorplan
check, the hand-off check, the spare map check and its bad input, the cut
request sweep, and the bad inputs of the saturation run, of the ``DROPPED``,
``HOLD`` procedure, cut write and core reset checks, of the clock rule check,
of the timing summary and of the route stage's reading of the router's
warnings. The SRAMs have typical timing views only, so every SRAM path and the
power and drop figures are estimates.

What is not met
~~~~~~~~~~~~~~~

- The clock diode check (``make clock-diode-check``) fails: routed under
  antenna ratios fifteen times stricter, the clock keeps five pins on three
  nets over the ratio on met3 after the route stage's diode step (three pins
  in release 1.8). Run 35's route stage needed no diode at the kit's ratios,
  and the sign-off's antenna check passes. It is a listed miss, not a target
  of the requirements.

Changes since release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~

- The root of ``clk_core`` drives middle buffers that stand together 60% of
  the way from the pin to the middle of the branch heads, one for each upper
  buffer, and each upper buffer stands halfway from its heads towards them; in
  release 1.8 the upper buffers stood near the die's middle and drove heads up
  to 1.6 mm away.
- A trunk net that still reads over 0.36 ns, with its loads together far off,
  gets a repeater halfway to them; two repeaters serve the far heads. The tree
  stage's speed-up runs until no cell is left to mend (up to 12 passes, was 3),
  with a limit of 0.28 ns on the trunk.
- The global route stage slows a gated branch buffer only while its edge reads
  at most 0.22 ns there, since global routes read the ruled branch nets about
  a third lighter than the extraction after routing.
- The timing summary counts the pins over the constraints' and the libraries'
  slew, capacitance and fanout limits in both modes at every corner, the
  clock paths under their own limit, gives the pin nearest its slew limit, and
  fails on any pin over; its bad input tightens the clock limit to 0.05 ns,
  and ``make signoff`` runs it.
- Release 1.9 is pin-compatible with release 1.8: the pins and the floorplan
  are the same. The tree has 446 nets above the leaves (476) and 1,006
  ``clk_core`` tree buffers (1,036), and the power on the workload fell by
  2.32 mW, to 115.56 mW, with the shorter trunk wire (run 34 recorded no share
  by group to compare).

Known weaknesses
~~~~~~~~~~~~~~~~

- The sign-off command's electrical check held the pins to the libraries' and
  the constraints' data limit, and did not report the clock pins of release
  1.8 over the constraints' clock limit. The project's timing summary stands
  in for that part; it reads the flow's own extraction with the kit's rules,
  not the sign-off's parasitics. On release 1.8's layout it counts 92 pins
  over, the worst at 0.55 ns.
- The latest path of ``clk_core`` has three trunk stages, against two in
  release 1.8; insertion is 3.287 ns against the 3.5 ns cap.
- The SRAM data pins read within 0.03 ns of the 0.75 ns data limit on two of
  the layouts that led to this one (run record 35); run 35 has none over.
- The sign-off's own comparison of the final netlist with the RTL rests on
  random cycles for 977 of 22,162 compare points; the project's equivalence
  chain proves the final netlist.

Release 1.8 stays buildable: ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` on a clean checkout of commit 467df18 rebuilds it, as release run
34 did; its layout has the 92 clock pins over the clock limit.

Release 1.8
-----------

Release 1.8 mends two faults of the AHB bridge across resets. A core register
access that a fabric reset cuts now completes in the core as itself, or not
at all, and the first transfer after the reset is performed once, as itself
(interface description, Crossing to the core and Resets). A core reset that
the bridge sees during its wait after its own reset now sets
``FSTATUS.CORE_RESET`` (interface description, Registers). It is a new layout
of the patched sources: make applies the patches of ``eco/series`` to a copy
of ``rtl/`` and ``tb/``, which stay as the lock holds them, and release 1.8
adds ``eco/bridge_rtl.patch``, ``eco/bridge_tb.patch``,
``eco/pending_status_tb.patch``, ``eco/core_reset_rtl.patch`` and
``eco/core_reset_tb.patch``. Its figures come from release run 34, ``make
signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of commit
467df18 (run record 34), which also lists the layouts that led to it.

Targets of release 1.8
~~~~~~~~~~~~~~~~~~~~~~

======================================= =========================== ======================================================
Target                                  Limit                       Release 1.8 (run 34)
======================================= =========================== ======================================================
Sign-off                                SIGNOFF PASS, pending empty ``SIGNOFF PASS demod_slice: 29 passed``; pending empty
Project checks                          every check passes          all but the clock diode check (listed miss)
Setup at ss with the aging derate       at least +0.5 ns            +0.678 ns
Hold, every corner                      at least 0                  +0.088 ns (ff)
clk_core insertion and skew             3.5 ns and 0.6 ns           3.294 ns and 0.305 ns
Other metal under the clock rule        none under 0.6 um           none; 476 of 476 nets pass
Outline, routed utilization             same outline, 45%           2,720 x 2,040 um, 45.28%
IR drop, DRC, LVS, antennas             3%, clean                   0.057% and 0.062%, clean
Spare cells of function, tie cells      400 to 600                  566 (520 gates, 46 scan flops), and 65 tie cells
Synthesized cells from a cluster centre at most 150 um              141.8 um placed, 140.2 um final
Synthesized flops from a spare flop     at most 300 um              261.3 um (clk_core), 173.1 um (clk_fabric)
Cells, spares, taps, fill, decap aside  at most 67,800              66,120 (66,751 with the spares and their ties)
Power on the workload at tt, spares in  at most 118 mW              117.88 mW
Tree's own spread, no derate            0.3 ns budget               0.276 ns
Burst of 1,024 symbols, four iterations at most 44,000 cycles       39,722 cycles
Register access cut by a fabric reset   as itself or not at all     met at 324 sweep points; fails without the change
``CORE_RESET`` after a core reset in    set                         met; fails without the change
the bridge's wait
======================================= =========================== ======================================================

What is signed off
~~~~~~~~~~~~~~~~~~

The layout of run 34, as the README's table gives it: ``SIGNOFF PASS
demod_slice: 29 passed``, and ``signoff/pending`` is empty. Every project
check passed but the clock diode check (below): scan shift through all eight
chains with the 46 spare flops in them, clock insertion and skew, the clock
wire rule with its spacing from all other metal on 476 of 476 nets, the
timing summary, the four-state reset check on the patched RTL and its
netlist, the equivalence of the final netlist with the patched RTL through
the placed one and its bad inputs, the floorplan check, the hand-off check,
the spare map check and its bad input, the cut request sweep, and the bad
inputs of the saturation run, of the ``DROPPED``, ``HOLD`` procedure, cut
write and core reset checks, of the clock rule check and of the route stage's
reading of the router's warnings. The SRAMs have typical timing views only, so
every SRAM path and the power and drop figures are estimates.

What is not met
~~~~~~~~~~~~~~~

- The clock diode check (``make clock-diode-check``) fails: routed under
  antenna ratios fifteen times stricter, the clock keeps three pins over the
  ratio on met3 after the route stage's diode step. Run 34's route stage
  needed no diode at the kit's ratios, and the sign-off's antenna check
  passes. It is a listed miss, not a target of the requirements.

Changes since release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~

- The bridge keeps a captured transfer apart and loads the held address,
  write flag and data only on the edge that raises the request
  (``eco/bridge_rtl.patch``). In release 1.7 a table write cut by a fabric
  reset could be performed on the register of the first transfer after the
  reset, so that ``HOLD`` was set or a table entry took a value never written
  to it, with both clocks at 20 ns.
- The bridge waits 16 ``clk_fabric`` cycles after its reset, not 8, so that
  the acknowledge of a request that the reset cut is seen before the next
  request rises, at every clock ratio within the integration notes' bounds.
  The first transfer after a fabric reset therefore waits up to 16 cycles.
- The bridge sets ``FSTATUS.CORE_RESET`` whenever it sees ``core_ready`` low
  from the third cycle after its own reset on (``eco/core_reset_rtl.patch``).
  In the same wait it ends no access with ERROR for a low ``core_ready``: a
  transfer captured there ends OKAY once the core has recovered, and is then
  performed after the core reset (interface description, Requests that can
  meet).
- The bench's ``test=crossing`` has the cut write sweep, its pending
  ``STATUS`` steps set their phase against ``clk_core``, and
  ``test=core_reset`` has the core reset in the bridge's wait (verification
  notes). ``make cut-request-sweep`` runs the bridge and the register file
  over the crossing's clock and delay bounds, in CI and in ``make signoff``.
- Spares cover the rows within 140 um of the first placement's logic (was 120
  um): 65 clusters, 520 gates, 44 ``clk_core`` and 2 ``clk_fabric`` flops and
  65 tie cells.
- The route and balance stages route again, clock first, a clock net that
  other metal comes within the rule's spacing of, for up to two rounds.
- ``clkbuf_1`` is no longer among the clock's slowing cells, and the global
  route stage repairs setup and hold once more after its full route.

Known weaknesses
~~~~~~~~~~~~~~~~

- Release 1.8 is not pin-compatible with release 1.7: the pin placement of
  its floorplan follows the new netlist, so 166 of the 180 signal pins moved,
  by up to 184.0 um (``hrdata[25]``), and the order along the west, east and
  south edges changed. Each bus stays on the edge that the specification
  gives it; the chip's top must be routed again to the new views (integration
  notes, Outline and pins).
- The weaknesses of the cut write sweep, the cut request sweep and the core
  reset step are listed in the verification notes.
- Power is 117.88 mW against the 118 mW target, 0.12 mW of margin.
- The sign-off's own comparison of the final netlist with the RTL rests on
  random cycles for 977 of 22,162 compare points; the project's equivalence
  chain proves the final netlist.

Release 1.7 stays buildable: ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` on a clean checkout of commit 08bea2b rebuilds it, as release run
33 did.

Release 1.7
-----------

Release 1.7 keeps ``STATUS.BUSY`` high while the input buffer discards the
rest of an overlong burst, so that software's ``HOLD`` procedure holds
(interface description, Registers). It is a new layout of the patched
sources: ``rtl/`` and ``tb/`` stay as the lock holds them (release 1.5's), and
make applies the patches of ``eco/series`` to a copy: ``eco/rtl.patch`` and
``eco/tb.patch`` (release 1.6's ``STATUS.DROPPED``), then
``eco/busy_rtl.patch`` and ``eco/busy_tb.patch``. Its figures come from
release run 33, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean
checkout of commit 08bea2b (run record 33), which also gives the first layout
of the patched sources (run 30), the attempts that led to this one, and run 32,
whose DRC failed.

Targets of release 1.7
~~~~~~~~~~~~~~~~~~~~~~

======================================= =========================== ======================================================
Target                                  Limit                       Release 1.7 (run 33)
======================================= =========================== ======================================================
Sign-off                                SIGNOFF PASS, pending empty ``SIGNOFF PASS demod_slice: 29 passed``; pending empty
Project checks                          every check passes          all but the clock diode check (listed miss)
Setup at ss with the aging derate       at least +0.5 ns            +0.573 ns
Hold, every corner                      at least 0                  +0.085 ns (ff)
clk_core insertion and skew             3.5 ns and 0.6 ns           3.472 ns and 0.315 ns
Other metal under the clock rule        none under 0.6 um           none; 461 of 461 nets pass
Outline, routed utilization             same outline, 45%           2,720 x 2,040 um, 45.23%
IR drop, DRC, LVS, antennas             3%, clean                   0.056% and 0.042%, clean
Spare cells of function, tie cells      400 to 600                  556 (504 gates, 52 scan flops), and 63 tie cells
Synthesized cells from a cluster centre at most 150 um              142.1 um placed, 139.3 um final
Synthesized flops from a spare flop     at most 300 um              244.8 um (clk_core), 137.7 um (clk_fabric)
Cells, spares, taps, fill, decap aside  at most 67,800              66,643 (67,262 with the spares and their ties)
Power on the workload at tt, spares in  at most 118 mW              117.08 mW
Tree's own spread, no derate            0.3 ns budget               0.282 ns
Burst of 1,024 symbols, four iterations at most 44,000 cycles       39,722 cycles
``HOLD`` procedure across a discard     writes OKAY, no burst       met; fails without the change
======================================= =========================== ======================================================

What is signed off
~~~~~~~~~~~~~~~~~~

The layout of run 33, as the README's table gives it: ``SIGNOFF PASS demod_slice: 29 passed``, and
``signoff/pending`` is empty. Every project check passed but the clock diode
check (below): scan shift through all eight chains with the 52 spare flops in
them, clock insertion and skew, the clock wire rule with its spacing from all
other metal on 461 of 461 nets, the timing summary, the four-state reset check
on the patched RTL and its netlist, the equivalence of the final netlist with
the patched RTL through the placed one and its bad inputs, the floorplan
check, the hand-off check, the spare map check and its bad input, and the bad
inputs of the saturation run, of the ``DROPPED`` and ``HOLD`` procedure checks,
of the clock rule check and of the route stage's reading of the router's
warnings. The tree's own spread without derates, 0.282 ns, meets its 0.3 ns
budget, which releases 1.2, 1.4 and 1.5 did not. The SRAMs have typical timing
views only, so every SRAM path and the power and drop figures are estimates.

What is not met
~~~~~~~~~~~~~~~

- The clock diode check (``make clock-diode-check``) fails: routed under
  antenna ratios fifteen times stricter, the clock keeps two pins over
  the ratio on met3 after the route stage's diode step, where the diode joins
  the net only through met4 although the step keeps met4 off the diode and the
  cell. Release 1.5's layout passed at 15 and failed at 20. Run 33's route
  stage needed no diode at the kit's ratios, and the sign-off's antenna check
  passes. It is a listed miss, not a target of the requirements.

Changes since release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``STATUS.BUSY`` is high while the buffer discards the rest of an overlong
  burst (``eco/busy_rtl.patch``: the input buffer exports its discard state,
  and the sequencer's ``busy`` covers it). A ``STATUS`` read during the
  discard returns ``BUSY`` 1; ``ITER`` and ``WAVE`` writes then end with ERROR,
  as for any other busy cycle. Releases 1.0 to 1.6 read ``BUSY`` 0 there.
- The bench's ``test=framing`` ends with the ``HOLD`` procedure across a
  discard (``eco/busy_tb.patch``, verification notes), and ``make
  eco-bench-bad-input`` sees it fail on the sources without the change.
- The layout is built from the patched sources (``eco/sources.mk``), and
  ``signoff/demod_slice.toml`` signs that copy off (``design =
  "eco/design.json"``). Release 1.6's change in metal alone and its
  configuration ``signoff/demod_slice_eco.toml`` run at commit a0d2403; make
  and CI no longer build them, so the frozen check's li1 row has left
  ``signoff/pending``.
- Spares cover the rows within 120 um of the first placement's logic, where
  100 um left a cell of the south band 157.6 um from the nearest centre on
  run 30's layout: 63 clusters, 504 gates, 50 ``clk_core`` and 2
  ``clk_fabric`` flops and 63 tie cells.
- The branch buffer of an ungated or SRAM branch stands against the right of
  its second buffer, so that the second buffer's net runs on rather than back
  past the head's output pins, where a layout of attempt C of run record 33
  kept other clock metal 0.55 um from it.
- The route and balance stages route again a clock net with a piece off met3
  and met4 beyond the taper reach, as they did for tapered pieces.
- The balance stage keeps the router's contacts off the set scan flops' set
  ports when it routes the nets that it cleared, and the keep-outs read the
  cells' orientations as the database names them.
- The sign-off's two qualified crossings give the edge that loads the held
  bits and the 12.5 ns bound as their reason, and the integration notes give
  the clock bounds that the crossing needs.

Known weaknesses
~~~~~~~~~~~~~~~~

- Release 1.7 is not pin-compatible with releases 1.5 and 1.6: the pin
  placement of its floorplan follows the new netlist, so 168 of the 180
  signal pins moved, by up to 83.0 um (``dec_data[25]``), and
  the order along the east, south and west edges changed. Each bus stays on
  the edge that the specification gives it; the chip's top must be routed
  again to the new views (integration notes, Outline and pins).
- The ``HOLD`` procedure check's weaknesses are listed in the verification
  notes: one timing point, cases of the discard that it does not drive, and
  ``BUSY`` during the discard printed rather than compared.
- The sign-off's own comparison of the final netlist with the RTL rests on
  random cycles for 965 of 22,141 compare points; the project's equivalence
  chain proves the final netlist.

Release 1.6 stays buildable: ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` on a clean checkout of commit 8d8deba rebuilds it, as release run
29 did, and commit a0d2403 holds its final documents.

Release 1.6
-----------

Release 1.6 adds ``STATUS`` bit 3, ``DROPPED`` (interface description), as a
change in metal alone on release 1.5's routed database: 13 spare gates and a
spare flop in clusters ``spare_00``, ``01``, ``02``, ``03``, ``06`` and ``13``,
no cell added, removed, moved or resized, fill and decap included. Releases
1.0 to 1.5 read 0 in bit 3. ``rtl/`` and ``tb/`` stay as release 1.5's; the
change is ``eco/rtl.patch``, ``eco/tb.patch`` and ``eco/dropped.tcl``. Its
figures come from release run 29, ``make signoff SIGNOFF_FLAGS=--record
THREADS=8`` on a clean checkout of commit 8d8deba (run record 32), and are
those of release run 27 on a clean checkout of commit 6ad43b3 (run record 31):
both runs built the same base and changed final DEF. Run record 30 gives the
three attempts and run 26; run 28 rebuilt both layouts in an empty build
folder and tried the li1 reading again.

What is signed off
~~~~~~~~~~~~~~~~~~

The base, release 1.5's layout rebuilt with its recorded final DEF checksum:
``SIGNOFF PASS demod_slice: 29 passed`` in runs 27 and 29, and every project
check passed.

What is not signed off
~~~~~~~~~~~~~~~~~~~~~~

The changed layout: ``SIGNOFF OPEN demod_slice_eco: 29 passed; open:
frozen``. The frozen check's ``layer/li1`` counts 27 new contacts from li1 to
met1 as li1 changes; every spare output that the change uses had no contact
in the base, and signoff 1.6d still reads it so in runs 28 and 29. It stands
in ``signoff/pending`` as a ``tool:`` row, and the
project's mask check stands in for it: li1 and every layer below mcon, via4
and met5 are identical to the base's GDS. Every other check of the sign-off
passed on the changed layout, and every project check passed: scan shift
through all eight chains with the used spare flop in its place, clock tree
(3.438 ns, 0.437 ns), clock rule (494 of 494 nets, no other metal within
0.6 um), timing summary, four-state reset check on the patched RTL and its
netlist, floorplan, hand-off views with the spare map and its check, the
equivalence chain and its bad input, the mask check and its bad inputs, and
the DROPPED bench on three wrong register files.

Masks re-made
~~~~~~~~~~~~~

mcon, met1, via, met2, via2, met3, via3 and met4. The layers below mcon, via4
and met5 are unchanged.

Targets of release 1.6 (runs 27 and 29, changed layout)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================= ====================== ==============================================
Target                                  Limit                  Release 1.6 (runs 27, 29)
======================================= ====================== ==============================================
Sign-off of base and change             SIGNOFF PASS, both     base PASS; **change OPEN** (frozen li1, tool row)
Setup at ss with the aging derate       at least +0.5 ns       +0.589 ns
Hold, every corner                      at least 0             +0.104 ns (ff)
clk_core insertion and skew             3.5 ns and 0.6 ns      3.438 ns and 0.437 ns
Clock rule                              none under 0.6 um      none; 494 of 494 nets pass
IR drop, DRC, LVS, antennas             3%, clean              0.070%, clean
Power on the workload at tt             at most 118 mW         117.86 mW
Cells added, removed, moved, resized    0                      0
Nets rerouted                           joined or broken only  32
Tree's own spread, no derate            0.3 ns budget          **0.395 ns, over** (the base's tree)
======================================= ====================== ==============================================

Known weaknesses
~~~~~~~~~~~~~~~~

- The spare mix lacks ``nor2_2`` near the register file: the change took five
  from five clusters, and the free ``nor2_2`` now lie up to 605.6 um from some
  logic (integration notes).
- The route stage's scratch session reports 971 markers among the held wires
  (run record 30); the finish stage's check and the sign-off's DRC find none
  on the spliced layout. From commit 8d8deba, ``make eco-route-marker-check``
  fails if a marker names a routed net: none of the 971 does (run record 32).
- The DROPPED checks' weaknesses are listed in the verification notes.

Release 1.5
-----------

Release 1.5 is a new layout of release 1.4's RTL with spare cells in the base
layers, so that a fault found after the base masks are made can be mended in
metal alone, and with a spare map among the hand-off views. ``rtl/`` and
``tb/`` are release 1.4's. Its figures come from release run 25,
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
commit a2e962c (run record 29). Run record 27 gives how the spares came to be
placed, and run record 28 the balancing of the clock on the detailed routes.

Targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

======================================= ====================== ===========================================================
Target                                  Limit                  Release 1.5 (run 25)
======================================= ====================== ===========================================================
Every target and project check          SIGNOFF PASS, all pass ``SIGNOFF PASS demod_slice: 29 passed``, every check passed
Setup at ss with the aging derate       at least +0.5 ns       +0.589 ns
Hold, every corner                      at least 0             +0.104 ns (ff)
clk_core insertion and skew             3.5 ns and 0.6 ns      3.444 ns and 0.438 ns
Other metal under the clock rule        none under 0.6 um      none; 494 of 494 nets pass
Outline, routed utilization             same outline, 45%      2,720 x 2,040 um, 45.29%
Spare cells of function, tie cells      400 to 600             534 (488 gates, 46 scan flops), and 61 tie cells
Synthesized cells from a cluster centre at most 150 um         141.6 um at most
Synthesized flops from a spare flop     at most 300 um         264.5 um (clk_core), 101.0 um (clk_fabric)
Cells, spares, taps, fill, decap aside  at most 67,800         66,512 (67,107 with the spares and their ties)
Power on the workload at tt, spares in  at most 118 mW         117.86 mW
Tree's own spread, no derate            0.3 ns budget          **0.395 ns, over** after three attempts (Known weaknesses)
======================================= ====================== ===========================================================

What is signed off
~~~~~~~~~~~~~~~~~~

The layout of run 25, as the README's table gives it. The sign-off command
gave ``SIGNOFF PASS demod_slice: 29 passed``, and every project check passed:
scan shift through all eight chains with the 46 spare flops in them, clock
insertion and skew, the clock wire rule with its spacing from all other metal
on 494 of 494 nets, the clock diode step, the timing summary, the four-state
reset check, the equivalence of the final netlist through the placed one and
its bad inputs with a changed gate and with loads moved onto a spare, the
floorplan check (``scan_en`` reaches 7,263 of 7,263 scan flops), the hand-off
check, the spare map check and its bad input, and the bad inputs of the
saturation run, the clock rule check and the route stage's reading of the
router's warnings. ``signoff/pending`` is empty. The SRAMs have typical timing
views only, so every SRAM path and the power and drop figures are estimates.

Changes since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

- Spare cells (``flow/spares.tcl``): 61 clusters over every row within 100 um
  of the synthesized logic, each of a tie cell and eight gates, 22 of them with
  two ``clk_core`` scan flops and one with two ``clk_fabric`` scan flops beside
  the AHB bridge. They are made after the first global placement and before
  the scan stitch, fixed on legal sites, and tied as the specification's
  section on spare cells gives. The flops sit in the scan chains and the
  clock tree.
- Spare map (``flow/spare_map.tcl``): written at global placement and as the
  hand-off view ``demod_slice_spares.csv`` from the final database.
  ``make spare-map-check`` holds it to the final database and the two reaches
  to the synthesized cells, and fails on a map with one cluster taken out
  (``make spare-map-check-bad-input``); ``make spare-reach-check`` runs on the
  placed design in CI.
- Equivalence reads netlists with the spares in them. ``make
  equiv-spare-bad-input`` (in CI) and ``make equiv-final-spare-bad-input`` (in
  ``make signoff``) move the loads of a function net onto a spare's output and
  see the proof fail.
- A balance stage between the route and finish stages slows early branches on
  the detailed routes' timing and routes their nets again (run record 28). The
  clock route's taper rounds judge every clock net above the leaves after each
  round.
- The cell census counts spares and their tie cells as kinds of their own,
  from the spare map.
- The constraints read the long-life set-up from the build's own set-up
  folder, so that a layout repeats in any build folder, and synthesis stops on
  a constraint command that fails.
- The cause table's guide-only mode measures a guide's distance from a pin
  with the shared clock metal measure.
- The route stage's reading of the router's warnings fails on taper in the
  signal route, and lists it for the clock routes, whose keep-outs the router
  counts as metal; the stage's own measure decides there. The clock diode
  check exercises the step at a factor of 15.

Known weaknesses
~~~~~~~~~~~~~~~~

- The tree's own spread is 0.395 ns without derates against its 0.3 ns budget,
  after three attempts (release 1.2: 0.315 ns, release 1.4: 0.375 ns, release
  1.5 before the balance stage: 0.493 ns). The latest branch, a copy of the
  lane gate with 101 registers, can come earlier only by a faster head, which
  takes the lane registers' setup below the route stage's worst slack. The
  skew with derates, 0.438 ns, meets its 0.6 ns limit.
- Power is 117.86 mW against 118 mW. The spares draw 0.17 mW, and the rest of
  the rise over release 1.4 lies in the clock tree and logic of a different
  placement (run record 27).
- 26 of the 46 spare flops sit alone on a leaf buffer of their own, since the
  tree's halving leaves lone registers at a branch's edge. Joining them to
  nearby leaves lost setup and power on the layout that tried it (attempt E of
  run record 27).
- The clock diode step leaves pins over the ratio at a factor of 20 on this
  layout; the check runs at 15.
- The signal route reports violations among the widened clock shapes and that
  its layout does not close, as in release 1.4; the router's check of the
  whole layout and the sign-off's DRC read none.
- The sign-off's own comparison of the final netlist with the RTL rests on
  random cycles for 973 of 22,135 compare points; the project's equivalence chain
  proves the final netlist.

Release 1.4 stays buildable: ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
on a clean checkout of commit 07b93ad rebuilds it, as release run 22 did.

Release 1.4
-----------

Release 1.4 is a new layout of the block from the RTL. ``rtl/`` and ``tb/``
hold release 1.2's files with release 1.3's change folded in, so ``DROPS``
saturates at 0xFFFF and the testbench runs ``test=saturation`` on the RTL as
its twelfth run. The new layout holds the clock wire rule's double spacing,
which the layout of releases 1.1 to 1.3 did not. Its figures come from release
run 22, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
commit 07b93ad (run record 26); run record 25 gives how the spacing came to be
held.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

====================================== ====================== ===========================================================
Target                                 Limit                  Release 1.4 (run 22)
====================================== ====================== ===========================================================
Every target and project check         SIGNOFF PASS, all pass ``SIGNOFF PASS demod_slice: 29 passed``, every check passed
Setup at ss with the aging derate      at least +0.5 ns       +0.544 ns
Hold, every corner                     at least 0             +0.110 ns (ff)
Placed cells without taps, fill, decap at most 67,000         66,483
Power on the workload at tt            at most 118 mW         115.49 mW
clk_core insertion and skew            3.5 ns and 0.6 ns      3.411 ns and 0.415 ns
Tree's own spread, no derate           0.3 ns budget          **0.375 ns, over** (Known weaknesses)
Other metal under the clock rule       none under 0.6 um      none; 473 of 473 nets pass
Outline, routed utilization            same outline, 45%      2,720 x 2,040 um, 44.95%
====================================== ====================== ===========================================================

What is signed off
~~~~~~~~~~~~~~~~~~

The layout of run 22, as the README's table gives it. The sign-off command
gave ``SIGNOFF PASS demod_slice: 29 passed``, and every project check passed:
scan shift through all eight chains, clock insertion and skew, the clock wire
rule with its spacing from all other metal on met3 and met4 on 473 of 473
nets, the clock diode step, the timing summary, the four-state reset check,
the equivalence of the final netlist through the placed one, the floorplan
check, the hand-off check, and the bad inputs of the saturation run, the clock
rule check and the route stage's reading of the router's warnings.
``signoff/pending`` is empty. The SRAMs have typical timing views only, so
every SRAM path and the power and drop figures are estimates.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL and bench: release 1.3's change is in ``rtl/`` and ``tb/``. The
  functional ECO's flow, configuration and checks are retired, and
  ``make saturation-bench-bad-input``, which CI and ``make signoff`` run, shows
  the saturation run failing on release 1.2's ``DROPS``, which wraps, and on
  one that saturates only from 0xFFFF.
- One measure of clock wire spacing and pin distance, ``flow/clock_metal.tcl``,
  serves the route stage, its taper step, the clock rule check, its cause
  table and ``make clock-spacing-survey``. Other metal is every shape on met3
  or met4 that is not the clock net's own, supply and macro geometry
  included.
- The route stage keeps the supply, cell and SRAM metal within 5 um of a clock
  pin out of the rule's spacing while it routes the clock, repeats the taper
  step up to three rounds, and holds the clock wires and their via pads 0.3 um
  wider while it routes the rest. It measures its layout and stops on any
  place under 0.6 um, and reads the router's warnings of every routing call
  into its summary, stopping on metal inside a non-default rule's spacing.
- ``make clock-rule-check`` reads each net's nearest other metal and every
  place under the rule's spacing, by class; its bad inputs add a signal wire,
  a supply strap and an SRAM's metal 0.45 um beside clock wires.
- The global route stage also slows the branch buffers of gated branches that
  arrive early, which brought three small copies of the correlator's gate from
  0.36 to 0.48 ns early into the spread.

Known weaknesses
~~~~~~~~~~~~~~~~

- The tree's own spread is 0.375 ns without derates against its 0.3 ns budget
  (release 1.2: 0.315 ns). The ungated registers alone spread over 0.305 ns of
  late arrival, and the balancing slows a whole branch at its head or leaves,
  and only one that arrives more than 0.2 ns early. The detailed route of the
  wide clock wires then moved the branches by -0.14 to +0.10 ns from the
  global-route estimate that the balancing reads. The latest branch is a copy
  of the lane gate, and the earliest are ungated. The skew with derates, 0.415 ns, meets
  its 0.6 ns limit.
- Setup at ss with the aging derate is +0.544 ns, 0.122 ns less than release
  1.2's +0.666 ns, on a carry chain of full adders in the LLR unit
  (``maximum_channel_1[0]`` to ``llr_data[0]``).
- The signal route reports about 500 violations among the widened clock shapes
  and that its layout does not close. The router's check of the whole layout
  after them, in the route and finish stages, and the sign-off's DRC read none.
- The sign-off's own comparison of the final netlist with the RTL rests on
  random cycles for 970 of 22,135 compare points; the project's equivalence
  chain proves the final netlist.

Release 1.3 is rebuilt by ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on
a clean checkout of commit 675f6f9, as release run 21 built it. Its lock check
needs the locked files of release 1.3, which hold release 1.2's ``rtl/`` and
``tb/`` and the ECO's limits file. The final commit of release 1.3 is
c4e6934.

Release 1.3
-----------

Release 1.3 makes ``DROPS`` saturate at 0xFFFF, as a functional ECO on
release 1.2's routed layout: no cell of release 1.2 moves, and only the nets
whose pins the change joins or breaks are routed again. Its figures come from
release run 21, a ``make signoff`` on a clean checkout of commit 675f6f9 that
rebuilt release 1.2's layout (the base), signed it off, built the ECO from it
and signed that off under its own configuration (run record 24).

The change
~~~~~~~~~~

``DROPS`` counts up to two drops a cycle. It wrapped at 65,536 in releases 1.0
to 1.2, so software that read it seldom could not tell a return link that
dropped very many bursts from one that dropped few. From release 1.3 a cycle
whose drops would take it past 0xFFFF leaves it at 0xFFFF, where it stays until
a core reset; 0xFFFE and two drops give 0xFFFF as well. ``BURSTS`` still wraps.
The interface description and the specification's Burst framing section say
so. Since ``rtl/`` and ``tb/`` were locked, the change was the patches
``eco/rtl.patch`` and ``eco/tb.patch``, which make applied to a copy in
``build/eco/src``. The bench gained a twelfth run, ``test=saturation``.

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

====================================== ================= ===================================
Target                                 Limit             Release 1.3 (run 21)
====================================== ================= ===================================
Every target of the requirements and   as before,        signed off on the ECO's layout
of release 1.1, setup at ss            +0.5 ns           under ``demod_slice_eco.toml``:
                                                         setup +0.666 ns, hold +0.110 ns;
                                                         **not met**: the clock rule's
                                                         double spacing, at 567 places
                                                         kept from the base (below)
``[frozen]``: placement, clock tree,   no change but     0 changes; 34 cells under
ports, pins, pin order, outline        removed cells     ``except``
Cells moved                            0                 0
Cells added                            at most 200       69
Nets routed again                      at most those     128 of 128
                                       whose pins change
Final netlist against the patched RTL  proved twice      the project's chain and the
                                                         sign-off's ``equiv``, both proved
New wires beside clock wires above     at least 0.6 um   0.660 um smallest
the leaves
====================================== ================= ===================================

What is signed off
~~~~~~~~~~~~~~~~~~

Both layouts, as run 21 measured them (README). On the base, release 1.2's
layout rebuilt byte for byte from the sources, the sign-off command gave
``SIGNOFF PASS demod_slice: 29 passed``; on the ECO's layout it gave ``SIGNOFF
PASS demod_slice_eco: 30 passed``, with the ``[frozen]`` check and the ECO's
goals. Every project check passed on both layouts: scan shift through all eight
chains, clock insertion and skew (3.377 and 0.347 ns on the ECO's layout), the
clock wire rule check on 459 of 459 nets, the timing summary, the four-state
reset check of the patched RTL and its netlist, the equivalence proofs, the
floorplan check, the hand-off check, the spacing of the new wires from the
clock wires, and the saturation run's bad inputs. ``signoff/pending`` is
empty. The hand-off views of release 1.3 come from the ECO's layout
(``build/demod_slice_eco/handoff``), and so do ``runs/timing_summary.rst`` and
``runs/clock_rule.rst``.

What the sign-off does not cover: the clock wire rule's double spacing, which
``make clock-spacing-survey`` finds broken at 567 places of release 1.2's
layout, all of them kept from the base (Known weaknesses). The SRAMs have
typical timing views only, so every SRAM path and the power and drop figures
are estimates.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL and bench: ``DROPS`` saturates (``eco/``); the bench's model of the
  counters saturates ``DROPS`` too, and every other run and check is as it was.
- The ECO flow (``flow/eco_*.tcl``, ``scripts/eco_layout``): the cone of the
  changed registers copied from the patched netlist into the base's final
  database and the dead gates swept; each new cell placed over fill where the
  held wires leave its pins reachable; repair of the new logic alone on the
  base's sign-off parasitics; the changed nets routed alone in a scratch
  session from the DEF with every other wire held and the clock wires above
  the leaves held wider by their rule's extra spacing; the routes spliced into
  the placed DEF and timed on a fresh extraction; and further rounds on the
  routed layout's own extraction until the changed paths meet their goals.
- The ECO's own sign-off configuration signed it off with the same limits, a
  ``[frozen]`` table against the base's final DEF and the ECO's own goals;
  ``make signoff`` ran both configurations and the project checks on both
  layouts, and CI ran the ECO's function checks.
- The ECO's equivalence chain ran through a patched intermediate, the same
  edit on the base's placed netlist, and was shown failing on the unpatched
  one; ``make eco-clock-spacing`` measured the smallest spacing of a new wire
  from a clock wire above the leaves.
- ``make clock-extraction-compare`` traces the latest ``clk_core`` sink of the
  layout it reads, as its final stage's clock report names it, in place of run
  17's sink named in the Makefile.
- The specification lists the tree's own spread, 0.315 ns against its 0.3 ns
  budget, as over, with the small gated branches that set it; the ECO keeps
  the tree.

Known weaknesses
~~~~~~~~~~~~~~~~

- Release 1.2's layout, which the ECO keeps, has other nets' metal within the
  clock wire rule's 0.6 um of clock wires above the leaves at 567 places (392
  pairs of shapes side by side, 1,006 corner to corner), 333 of them farther
  than 5 um from the clock net's pins, where the route stage tapers no clock
  wire; the nearest are at 0.311 um (``make clock-spacing-survey``, run record
  23). The project's clock rule check reads each net's rule and widths, and
  the sign-off's routing check holds such nets to the LEF's spacing, so
  releases 1.1 and 1.2 counted every net as meeting the rule. The requirements
  ask for double spacing on those nets, and it is not held at these places.
  No new wire of the ECO is among them: the nearest is 0.660 um from a clock
  wire.
- The tree's own spread stays 0.315 ns against its 0.3 ns budget; the ECO
  keeps the tree (specification, Clocking).
- The equivalence chain's bad input, the patched RTL against the unpatched
  placed netlist, ends with the checker undecided, not with a counterexample:
  the difference shows only after 65,535 drops. It passes on a failed proof
  that names the ``DROPS`` registers as suspects.
- The ECO's router session leaves about 1,000 violations among the held wires,
  where clock wires held wider meet other nets at tapered ends, and reports
  that its layout does not close; the changed nets' own routes are judged by
  the finish stage's check of the whole spliced layout and by the sign-off.
- The flow's extraction of the ECO's database, which the finish stage reads
  from DEF, gives ``clk_core`` arrivals up to 0.012 ns earlier than of the
  base's database on the same clock wires; the sign-off's extraction reads
  both layouts alike (run record 24).
- A change that adds or removes registers needs more than the ECO's cone copy,
  which only rewires the data pins of registers that stand.

Release 1.2
-----------

Release 1.2 hands chip integration a new layout on the same outline, with one
RTL change in the correlator, and misses both of its own targets by less than
release 1.1 did. Its figures come from release run 20, a ``make signoff`` on a
clean checkout of commit 1e72886 (run record 22).

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

====================================== ============= ===================================
Target                                 Limit         Release 1.2
====================================== ============= ===================================
Cells after the final stage, taps,     62,000        **missed**: 65,816 (run 20), against
fill and decap aside                                 69,929 in release 1.1 (run 17)
Power on the workload at tt            116 mW        **missed**: 116.11 mW (run 20), against
                                                     121.61 mW in release 1.1
Targets of release 1.1, setup at ss    kept, +0.5 ns met: every one, setup +0.666 ns
====================================== ============= ===================================

Run records 19 and 21 give the attempts, each founded on the tables of run
record 17: placement buffers left out, placement regions after the Floorplan
section in several forms, register-file gates as ordinary gated branches,
repair that gives slack back for power, copies of the correlator's select
register in each lane, and the entry registers that release 1.2 keeps. What
limits both targets is setup at ss. Repair on global routes, which holds the
+0.5 ns target, puts 13,232 cells on another master and adds 3,211 setup
buffers, from a miss of 1.6 ns on global routes that the extraction reads
about 0.5 ns better; giving slack back finds none left beyond the repair's
margin. The clock network, with the head and second buffers that release
1.1's clock wire rule needs, draws 17.2 mW, and larger leaves or a slower leaf
aim cost more in repair than they saved. The Floorplan section's regions still
cost setup.

What is signed off
~~~~~~~~~~~~~~~~~~

Every target of the requirements and of release 1.1, as run 20 measured them
(README): the sign-off command and every project check passed, and
``signoff/pending`` is empty. The placement does not follow the Floorplan
section's data flow: the regions are in the flow (``flow/regions.tcl``) but
set to none. Run 19 (commit 3b0d762) gave the same layout and SIGNOFF PASS,
but the project's clock diode check failed on it, which commit 1e72886 mends.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL: each correlator lane loads its waveform entry a cycle ahead into a
  register of its own, in place of the control's one-hot select register,
  whose 8 bits each reached about 120 of the correlator's loads in the
  multiply's cycle (run record 19's trace). 128 entry registers, 7,217
  registers in all against 7,093, and 48,909 synthesized cells against
  50,093; the function is unchanged, since waveform writes are refused while
  the block is busy.
- Repair gives the slack beyond its margin back for area and power from the
  placement stage on.
- The register file's small clock gates are ordinary gated branches, no longer
  copied into the leaves: 459 clock nets above the leaves against 600.
- The route stage routes again, alone, a clock net that the router left with
  tapered wire farther than 5 um from its pins, with that place kept off its
  layer; and a net still over the antenna ratio after its diodes, with met4
  kept off its diodes.
- ``make placement-buffer-trace`` and ``make power-groups`` sort the placement
  buffers by cause and the sign-off's power by group of cells (run record 17).
- ``make power-estimate`` estimates a stage's power on the workload, to judge
  layouts at global route.
- ``make clock-extraction-compare`` traces the sign-off's lower clock latency:
  0.420 ns of the 0.538 ns in run 17 is what each figure counts, and 0.118 ns
  the extraction (run record 18). The specification's Clocking section says
  what the insertion, the skew and the 0.3 ns spread budget count; the tree's
  own spread is 0.315 ns in run 20 (0.346 ns in run 17), over that budget.
- The route stage's clock diode step runs in ``make clock-diode-check`` on a
  case built to need it, among the project checks.
- The cell census and the setup repair trace read the router's cell names
  from ``tools/``.
- ``clk_core`` insertion is 3.382 ns and skew 0.348 ns (run 20), against 3.331
  and 0.381 ns (run 17). Power fell by 5.50 mW, of which the clock network
  1.21 mW (run record 22).

Known weaknesses
~~~~~~~~~~~~~~~~

- The route stage's step for tapered clock wire does not cure every such net:
  on layout N5 of run record 21 it left one, also after three rounds. The clock
  wire rule check stays the judge.
- The clock diode step cures its one pin at a tenth of the kit's ratio on run
  20's global route, and at a twelfth; at a fifteenth it left 3 of 8 pins over
  the ratio and at a twentieth 6 of 24, since the router may still join a
  diode through met4 or leave a long met3 piece between diode and gate.
- ``make clock-extraction-compare`` traces the path to a sink named in the
  Makefile, run 17's latest, which is no longer the latest in run 20 and
  which another layout may remove. On run 20 it split the 0.502 ns between
  the sign-off's latency and the clock tree check's insertion into 0.375 ns of
  statistic and 0.128 ns of extraction (integration notes).
- ``make power-estimate`` reads 102.36 mW where the sign-off reads 116.11 mW
  on the same layout, and its activity is carried over by name, so it serves
  only layouts of the same RTL.

Release 1.1
-----------

Release 1.1 hands the same RTL (frozen at commit afc8bd6) on the same outline
to chip integration, with a new clock tree and clock routing. Its figures come
from release run 17, a ``make signoff`` on a clean checkout of commit 195f3ac
(run record 16), unless they name run 16, the release candidate at commit
4a6ca00, whose layout differs only in the routes to 288 set pins.

What is signed off
~~~~~~~~~~~~~~~~~~

The sign-off command passed every check on run 17 (``SIGNOFF PASS demod_slice:
29 passed``): the testbench, coverage and mutants, equivalence, crossings,
setup and hold in both modes at ss, tt and ff, the electrical limits and
clocks, placement, the grid and static drop, antennas, routing, DRC with no
marker, and LVS. The project's own checks passed on the same layout: scan shift
through all eight chains, clock insertion (3.331 ns) and skew (0.381 ns), the clock
wire rule on all 600 nets above the leaves, the timing summary, the four-state
reset check, the equivalence of the final routed netlist, the floorplan check
and the hand-off check. ``signoff/pending`` is empty, and the block is signed
off. The SRAMs have typical timing views only, so every SRAM path and the
power and drop figures are estimates.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- Every clock gate has a head buffer of its own against it and its branch
  buffer against its other side, so that no long net ends on a gate's latch,
  which the global router routes as a leaf; ungated and SRAM branches have a
  second buffer where a gated branch has its gate, the register-file gates are
  copied into branches of their own, and the centre level is gone (run records
  13 and 14, specification, Clocking).
- The global router routes the clock without its wide rule and keeps half of
  met3 and met4 back along it; the detailed router routes the clock alone on
  met3 and met4 first and holds it while it routes the signals.
- The tree is balanced again on global routes; branch buffers keep their size.
- The placement density is 0.53 (0.55 in release 1.0).
- The fabric clock pin is 2.0 um deep, as the core clock pin.
- The route keeps its contacts off the first set port of the ``sdfstp`` scan
  flops, whose abstract leaves out the cell's own contact there; run 16 failed
  the contact length rule at four of them.
- ``clk_core`` insertion is 3.331 ns and skew 0.381 ns (run 17), against 3.230
  and 0.510 ns (run 12). The head level costs about 0.37 ns on the gated
  branches.
- Setup repair on global routes added no buffers in run 16, against 3,232 in
  run 12 (run record 15); the layout of run 17 holds 69,929 cells without
  taps, fill and decap, against 71,107 in run 12 (run record 16).
- The root buffer is copied at the ``clk_core`` pin, which now loads 0.074 pF
  in the slow model, against 0.036 pF (integration notes, Clocks).
- Power on the workload at tt rose from 115.75 mW (run 12) to 121.61 mW (run
  17). The clock network draws 3.65 mW more, with 344 more cells (the head and
  second buffers of every branch and 27 more gate copies), and the logic 2.49
  mW more, mostly switching, as setup repair on global routes now sizes cells
  up where release 1.0 added buffers. Placement buffers gained 3.97 mW and the
  later setup buffers, none in run 17, gave back 4.59 mW (run record 17).
- ``make equiv-final`` proves the final routed netlist equal to the RTL, and
  ``make signoff`` runs it.
- The hand-off check tabulates the clock arrivals from a sharp edge at the pin
  and behind the constraints' port driver; the integration notes give the
  insertion that the chip must balance to from a sharp edge.

Release 1.0
-----------

Release 1.0 hands ``demod_slice`` to chip integration: the RTL frozen at commit
afc8bd6, the layout on the frozen outline of 2,720 by 2,040 um, and the hand-off
views that ``make handoff`` builds from the routed database (GDS, LEF, Liberty
at ss, tt and ff, netlists with and without supplies, SPEF at three corners and
the SDC of both modes). Its figures come from the release run, run 12, a
``make signoff`` on a clean checkout of commit d8c6911.

What is signed off
~~~~~~~~~~~~~~~~~~

The sign-off command passed every check on run 12 (``SIGNOFF PASS demod_slice:
29 passed``): the testbench, coverage and mutants, equivalence, crossings,
setup and hold in both modes at ss, tt and ff, the electrical limits and
clocks, placement, the grid and static drop, antennas, routing, DRC with no
marker, and LVS. The project's own checks passed on the same layout: scan shift
through all eight chains, clock insertion (3.230 ns) and skew (0.510 ns), the
timing summary, the four-state reset check, the floorplan check and the
hand-off check.

What is not
~~~~~~~~~~~

The block is not signed off in full. The clock wire rule of the long-life
set-up is open: 58 of the 281 clock nets above the leaves carry met1 or met2
wire more than 5 um from a pin (``make clock-rule-check``, run record 11). Every
such net carries the double-width rule, and the routed clock meets its
transition, insertion and skew limits. The SRAMs have typical timing views
only, so every SRAM path and the power and drop figures are estimates.

Changes since the frozen outline
--------------------------------

- The clock tree is built by script from a six-level budget, with the large
  clock gates copied per group of registers. ``clk_core`` insertion fell from
  4.388 ns (run 07, the baseline at commit 1620c9d) to 3.230 ns (run 12), both
  from ``make clock-tree-check`` on the routed layout, and now meets the 3.5 ns
  limit (run records 07, 09 and 12).
- ``and2_0`` is left out of synthesis and layout, which removes the nitride poly
  cut spacing markers (run record 08). Synthesis gave 49,968 cells in run 07 and
  50,093 in run 12.
- The route stage fills every row gap of three sites or more with decap before
  detailed routing (integration notes, Decap).
- The scan chains are stitched by clock gate, which cut the hold buffers on
  scan data from 269 (run 06) to 190 (run 12), as the cell census of run record
  10 counts them.
- ``make handoff`` writes the typical model on its own nominal extraction, both
  netlists and SPEF for three corners, and ``make handoff-check`` holds the views
  to the layout.
