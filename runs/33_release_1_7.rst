Release 1.7: BUSY held through the discard, and a new layout of the patched sources
===================================================================================

Release 1.7 keeps ``STATUS.BUSY`` high while the input buffer discards the
rest of an overlong burst, so that software's ``HOLD`` procedure holds
(interface description, Registers). Every layout below was built at 8
threads, with signoff 1.6d.

The fault
---------

The sequencer formed ``busy`` from the buffer's load state, its full state,
the pending burst and its own state, but not from the buffer's discard state,
in which a beat with ``smp_first`` still starts a burst whatever ``HOLD``
says. With ``HOLD`` set while a burst loaded that then became overlong, a
``STATUS`` read during the discard returned 0x0000000C (``BUSY`` 0, ``HELD``
1, ``DROPPED`` 1), a first beat offered next was accepted under ``HOLD``, the
procedure's ``ITER`` write ended with ERROR and a table update was split
between two bursts.

The change is ``eco/busy_rtl.patch``: the input buffer exports its discard
state and the sequencer's ``busy`` covers it. The bench change is
``eco/busy_tb.patch``, the ``HOLD`` procedure at the end of
``test=framing`` (verification notes). On the series without
``eco/busy_rtl.patch`` that run fails first with ``HOLD procedure: first beat
accepted in core cycle 13171 under HOLD, after STATUS read 0000000c`` (seeds
1 to 24 of the run all fail so, at core cycles 13170 to 13182); with it the
first poll reads 0x0000000D, ``BUSY`` reads low at poll 54, in core cycle
15459, and the twelve runs pass. ``test=framing`` grew from 12,094 to 18,553
core cycles (151 to 232 us simulated).

A second change in metal on release 1.6's layout would have needed spares
near the sequencer and would have left the frozen check's li1 reading open as
release 1.6's did (run record 32). Release 1.7 is therefore a new layout: make
applies ``eco/series`` (release 1.6's and release 1.7's patches) to a copy of
``rtl/`` and ``tb/`` and builds, lays out and signs off that copy as
``demod_slice``. Release 1.6's change in metal alone runs at commit a0d2403.

Run 30: the first layout of the patched sources
-----------------------------------------------

``make layout handoff THREADS=8`` in ``build`` at commit aa9c24f, then
``signoff run --only timing,power`` and, apart, ``--only
lock,design,bench,coverage,mutants``, and the project checks of ``make
signoff`` by hand:

- 49,047 synthesized cells besides the SRAMs, 67,401 placed; setup +0.596 ns at ss with the
  aging derate, hold +0.047 ns (ff), 118.47 mW on the workload at tt.
- lock, design, bench (16 of 16), coverage (99.4% of lines, 99.1% of
  branches) and mutants (29 of 30, 17 of 20 in control) passed. The four
  survivors are the table's known limits in the verification notes.
- ``make spare-reach-check`` and ``make spare-map-check`` failed: the a22o
  ``_064873_`` stood at (1207.5, 217.6) um in the south band, 157.6 um from
  the nearest cluster centre on the placed design and 155.8 um on the final
  one. The incremental placement after the scan stitch had moved it into rows
  more than 100 um from any logic of the first placement, which the plan did
  not cover.
- ``make clock-rule-check`` failed on one register-file branch net with 5.1 um
  of met2, 5.1 um from a pin; the route and balance stages routed again only
  tapered pieces, not pieces off met3 and met4.
- ``make clock-diode-check`` failed: the step left three nets over the ratio.
- The other project checks passed: scan shift, clock tree (3.439 ns, 0.359
  ns), timing summary, reset check, equivalence chain and its bad inputs,
  floorplan, hand-off check, saturation and DROPPED and BUSY bench bad inputs.

Run 31: release 1.5's layout rebuilt, for the power
---------------------------------------------------

``make layout`` in a worktree of commit a0d2403, then ``signoff run --only
power,slack``: the final DEF checksum d02c3330... that ``eco/base_def.sha256``
records, 117.86 mW, +0.589 ns and +0.104 ns, as in run 25. ``make
power-groups`` on both layouts:

================================================= ========= =========
Group, mW                                         Run 31    Run 30
================================================= ========= =========
Clock network (tree cells, gates and gate copies) 18.03     17.63
Registers (clock pin power inside)                21.48     21.45
Combinational logic                               18.83     19.13
Placement buffers                                 12.89     12.86
Place, repair and global route buffers            4.29      5.10
SRAMs and their core power                        40.59     40.59
Others                                            1.75      1.71
All                                               117.86    118.47
================================================= ========= =========

The global route stage added 4,033 setup buffers in run 30 against 2,943 in
run 31 (``make setup-repair-trace``). Of the endpoints under the margin on
global routes, the correlator's own paths (sample registers into the
correlation sums, 518 against 524) drew 1,845 buffers against 843: their
capture clock arrived 0.170 ns before the launch clock on average in run 30
(0.140 ns on placement estimates), against 0.006 ns after it in run 31.

Attempts
--------

================== ========================================= ==============================================
Attempt            Change on run 30's flow                   Result
================== ========================================= ==============================================
A (run 30)         none (spares over rows within 100 um)     complete; spare reach, clock rule and clock
                                                             diode checks fail
B                  A with ``clock_balance_margin`` 0.05      setup -0.017 ns and insertion 3.509 ns on
                   (early branches slowed closer to the      global routes; the balance stage stopped on 6
                   latest), for the correlator's skew        places of other clock metal within 0.6 um
C                  spares over rows within 120 um            the route stage stopped on 6 places where a
                                                             second buffer's net ran back past its head's
                                                             output on the same met3 track, 0.55 um end to
                                                             end
D                  130 um, with pieces off met3 and met4     complete; spare map and clock rule pass,
                   routed again                              clock diode fails; 119.11 mW, +0.458 ns
E                  120 um, pieces off met3 and met4 routed   complete; spare map (142.1 um placed, 139.3
                   again, and each second buffer's branch    um final) and clock rule pass, clock diode
                   buffer against its right                  fails; 117.07 mW, +0.568 ns, +0.089 ns (ff)
F                  E at 130 um                               complete; spare map and clock rule pass, clock
                                                             diode fails; +0.331 ns on the flow's own
                                                             timing, not signed off
================== ========================================= ==============================================

Power, setup and hold are ``signoff run --only power,slack``. E is commit
fde80f0: the three changes are those that mend a cause that run 30 or C
showed. Rows within 120 um of the first placement's logic cover the cell that
moved; the route and balance stages' taper step now also takes a piece off
the rule's layers beyond the taper reach, which is what the clock rule check
allows; and the branch buffer of an ungated or SRAM branch stands against
the right of the second buffer, as a gated branch's stands against its gate,
so that the second buffer's net runs on instead of back past the head's pins.
B was dropped: its balance stage stopped, and its insertion on global routes
was over 3.5 ns.

Run 32: E's release run, and a DRC fault
----------------------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
commit fde80f0, with an empty home folder and the locked files beside it,
built E again (final DEF checksum e8f4961e..., as E's) and gave::

    SIGNOFF FAIL demod_slice (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: demod_slice: sign-off command exit 1, project checks exit 2

The DRC check found 8 edges of rule ct.1_b (the maximum length of mcon,
0.17 um): four mcon shapes of 0.295 by 0.17 um at the ``SET_B`` ports of four
register-file ``sdfstp`` flops, where a router contact (``L1M1_PR`` on the set
nets ``net12141`` and ``net12106``) merged with the cell's own. The route stage
keeps contacts off those ports, but the balance stage routed the nets that it
cleared around the clock without those keep-outs. From commit 08bea2b the
keep-outs are one procedure that both routes use; it also reads the cells'
orientations as the database names them (``MY``, ``MX``, ``R180``), where it
had read the DEF names, so that a flipped flop's keep-out had stood at the
mirror place of its port. A probe of the final database for router contacts on
those ports (run by hand, not committed) found the four on run 32's layout
and none on commit 08bea2b's. Every other check of the sign-off passed, and
every project check passed but the clock diode check.

Release run 33
--------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
commit 08bea2b, with an empty home folder and the locked files beside it::

    SIGNOFF PASS demod_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: demod_slice: sign-off command exit 0, project checks exit 2

The final DEF checksum is 36900e34..., the same as a build of the same commit
in the working build folder. ``signoff/pending`` is empty; the ``record``
check is not applicable under ``--record``, which wrote ``runs/signoff.csv``.

- Sign-off figures: setup +0.573 ns at ss with the aging derate, hold +0.085
  ns (ff), 117.08 mW on the workload at tt, static drop 0.056% (vccd1) and
  0.042% (vssd1), DRC 0 markers (236 rules), LVS clean (379,843 instances,
  71,123 nets, 182 ports), 0 antenna faults, 0 routing faults, 49,047
  synthesized cells, 666,318 um2 of cells, the burst of 1,024 symbols in
  39,722 cycles, mutants 29 of 30 and 17 of 20, coverage 99.4% of lines and
  99.1% of branches. The sign-off's comparison of the final netlist with the
  RTL left 965 of 22,141 compare points to random cycles.
- Project checks: scan shift through 8 chains of 1,026 (six), 1,027 and 88
  flops; clock tree 3.472 ns insertion and 0.315 ns skew; clock rule 461 of
  461 nets; timing summary without a violating endpoint; four-state reset
  check on the patched RTL and its netlist; equivalence of the final netlist
  through the placed one, and its bad inputs; floorplan; hand-off check; spare
  map check (63 clusters, 556 cells of function and 63 tie cells, 139.3 um
  cell reach, 244.8 and 137.7 um flop reach) and its bad input; the bad inputs
  of the saturation run, of the ``DROPPED`` and ``HOLD`` procedure checks, of
  the clock rule check and of the route stage's reading of the router's
  warnings: all passed. ``make clock-diode-check`` failed with 2 faults, on
  the same nets as E's (below), since the global route stage is E's.
- The timing summary, the clock rule report and the cause table in ``runs/``
  were written again from that checkout after the run, with its tree clean
  (``make timing-summary clock-rule-check clock-rule-causes``, then the three
  excerpt targets).

The clock diode check
---------------------

On every layout of the patched sources the step leaves two or three pins over
the ratio at the check's factor of 15, each on met3, where the diode joins
the net only through met4 although the step keeps met4 off the diode and the
cell (E: ``u_metric_ram0_clk0_branch_clock`` at ``u_metric_ram0_clk0_buffer/A``,
met3 side-area ratio 79.85 against 26.67, and ``clk_core_upper_9_half9_half103_clock``
at ``clk_core_branch32_head/A``, 48.75). Release 1.5's layout passed at 15 and
left four pins at 20 (run record 27). The route stage of every layout here
needed no diode: its clock route left no pin over the kit's ratio. The check
stays as it is, failing, and is a listed miss of release 1.7.

Pins
----

The floorplan places the pins from the netlist, so the new netlist moved them:
against release 1.5's final DEF (run 31), 168 of run 33's 180 signal pins
stand elsewhere, by up to 83.0 um (``dec_data[25]``), ``clk_fabric`` by 44.2
um, and the order along the east, south and west edges changed; ``clk_core``
and the eight ``scan_in`` pins stay. Each bus keeps its edge. Release 1.7 is
therefore not pin-compatible with releases 1.5 and 1.6, which the release
notes and the integration notes say.

CI
--

``.ci/run`` on a clean clone of commit d101fd9, with an empty home folder and
the locked files beside it: 12 passed, 0 failed, in 608 s; on commit e2b1864,
with the release's documents, 12 passed, 0 failed, in 483 s.

