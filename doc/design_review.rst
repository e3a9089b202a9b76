Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. Each finding below came with a
failing case worked through the plan. The table gives the fix that the
specification now carries and the test or run that covers it. A second reading
of the plan against the requirements added the cases S1 and S2. The cases E1
to E4 are the failing cases of release 1.3's functional ECO. Release 1.4 folds
that change into the RTL and retires the ECO's flow, so E2 to E4 were covered
at commit 675f6f9 (release 1.3) and E1 is covered on the RTL. The cases C1 to
C5 are release 1.4's findings on the clock wire rule's spacing (run record 25),
and P1 to P5 the cases on release 1.5's spare cells (run records 27 and 29).
D1 to D5 are the cases of release 1.6's plan, ``STATUS.DROPPED`` as a change in
metal alone (run records 30 and 31); release 1.7 lays the block out anew, so
D1 and D5 were covered at commit a0d2403 (release 1.6). B1 is a failing case
of release 1.6's design at the ports, which release 1.7 mends (run record 33).
B2 is a failing case of release 1.7's design at the ports, B3 one that the
sweep of B2's fix found, and B4 one that B3's longer wait opened, all mended
in release 1.8 (run record 34). K1 is a failing case of release 1.8's layout
against the clock transition limit, mended in release 1.9 (run record 35).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a ring of 48 time points, window 1's forward pass writes point 96 over
       point 48, which window 1's backward pass still needs, and the forward start
       point is lost from the state registers during the backward pass.
     - fatal
     - A ring of 49 points in words 0 to 195; the start point is read back from
       the ring at each turnaround.
     - Bench runs ``workload`` and ``lengths`` (N = 1,024, 49, 96, 97 against the
       model, bit for bit).
   * - R2
     - Only multiples of 16 symbols were legal, so a 1,000-symbol burst was
       dropped.
     - serious
     - Any length from 16 to 1,024 with a pruned row-column interleaver.
     - Bench runs ``lengths`` (16, 17, 1,000) and ``framing`` (15 and 1,025
       dropped and counted); model self-test of the interleaver for every length.
   * - R3
     - Two lanes had no bank map or schedule.
     - minor
     - Bank (a + b) mod 4, lane (a + b) mod ``LANES``, and the split 2-lane
       schedule.
     - Synthesis at ``LANES`` = 2 for the size count; short simulation at 2 lanes.
   * - R4
     - A core reset during a pending write could let the released core perform
       the write after the bridge had answered ERROR, or a stray acknowledge could
       complete the next access with old data.
     - serious
     - ``core_ready`` level to the bridge; held registers without reset; OKAY
       means performed, ERROR means not.
     - Bench runs ``core_reset``, ``fabric_reset`` and ``crossing``.
   * - R5
     - A fabric reset synchronizer lost the first transfer after reset.
     - serious
     - ``rst_fabric_n`` used directly as a synchronous input of ``clk_fabric``.
     - Bench run ``fabric_reset`` (access in the first cycle after reset).
   * - R6
     - A core reset in mid-output joined two bursts at the frame assembler.
     - serious
     - A header word with ``dec_first``, carrying the length and bit count.
     - Bench run ``core_reset`` (reset in mid-output, then a short burst).
   * - R7
     - 8-bit boundary metrics read back in the wrong order once the spread grew.
     - serious
     - 14-bit metrics derived from the spread bound, stored in 16-bit fields.
     - Model assertion of the spread bound over all golden cases; bench run
       ``iterations`` at eight iterations.
   * - R8
     - An asynchronous clear on ``rst_core_n`` could move ``smp_ready`` or
       ``dec_valid`` inside a neighbour's setup window.
     - minor
     - The core reset is synchronized on both edges.
     - Bench run ``core_reset`` (reset asserted between clock edges).
   * - R9
     - Stage 1 of the recursion loop missed the clock at the slow corner by
       2.7 ns when it resolved the products.
     - serious
     - Branch metrics leave stage 1 in carry-save form; stage 2 adds four
       operands.
     - Run: slow-corner timing of the first synthesized lane (stage 2 at 9.29 ns
       of 9.5 aimed), then placed and routed timing (runs 02 and 05, setup met
       with 0.75 ns to spare after routing).
   * - R10
     - Long unshared clock paths and gated branches left little of the 0.6 ns
       skew limit.
     - serious
     - Skew and insertion over every ``clk_core`` sink at the slow corner with
       late derates; tree spread budgeted at 0.3 ns; the whole tree, trunk,
       gate copies, branches and leaves, built and balanced by script from a
       budget of six levels (specification, Clocking).
     - Run: the project's insertion and skew script on every tree, and on two
       placements in run records 09 and 14. Release run 12 met both with
       3.230 ns of insertion and 0.510 ns of skew, against 4.388 and 0.528 ns
       with the builder's tree (run 07). Release run 17 meets both, 3.331 ns and
       0.381 ns, with every net above the leaves on met3 and met4 at double
       width and spacing (``make clock-rule-check``, 600 of 600 nets).
       Release run 20 meets both, 3.382 ns and 0.348 ns, with the register
       file's gates as ordinary gated branches and the rule on 459 of 459
       nets (run record 22).
   * - R11
     - An outline sized from the first placement reads over 45% at sign-off.
     - minor
     - The outline is fixed at RTL freeze from the routed cell area.
     - Run: the project's floorplan check on the routed design: 45.17% on the
       outline fixed from the first pass, which had routed at 48.0%. Release
       run 20 reads 45.08%. The placement after the data flow of the
       specification's Floorplan section was tried with regions at global
       route on ten layouts of release 1.1's RTL (run record 19) and on one of
       release 1.2's (M1, run record 21), and none is in the released layout.
   * - E1
     - Release 1.3's ``DROPS`` saturates. A counter that stops only once it
       reads 0xFFFF takes 0xFFFE and two drops in one cycle to 0x0000.
     - serious
     - The new count is the 17-bit sum of ``DROPS`` and ``drops_counted``, and
       any carry out sets all 16 bits.
     - Bench run ``saturation``, which reads ``DROPS`` after two drops from
       0xFFFE; ``make saturation-bench-bad-input`` shows it failing on
       release 1.2's RTL and on one that saturates only from 0xFFFF.
   * - E2
     - The equivalence chain of the base runs through its placed netlist, which
       the ECO does not reach, so a chain through it proves the patched layout
       against an RTL that it no longer implements, or leaves the step
       undecided.
     - serious
     - The ECO's cone copy and sweep runs, logic alone, on the base's placed
       database too, and the chain runs through that patched intermediate.
     - At commit 675f6f9, ``make eco-equiv`` and ``make eco-equiv-final``
       (each step decided equal), and ``make eco-equiv-bad-input``, whose
       proof of the patched RTL against the unpatched placed netlist fails
       with the ``DROPS`` registers as suspects (run record 23).
   * - E3
     - A router that holds the clock nets as special wires keeps only the
       kit's spacing from them, so a new wire can run at 0.3 um beside a clock
       wire above the leaves, where the clock wire rule asks 0.6 um. The rule
       check reads each clock net's rule and widths, not its neighbours.
     - serious
     - The ECO's route holds each clock net's met3 and met4 wires wider by its
       rule's extra spacing on each side.
     - At commit 675f6f9, ``make eco-clock-spacing``: the smallest spacing
       from a new wire to a clock wire above the leaves, in the record of each
       ECO run; ``make eco-clock-spacing-bad-input`` shows it failing on a wire
       at the kit's spacing.
   * - E4
     - A session that holds other nets as special wires estimates no wire on
       them, clock nets included, so hold on the new paths from
       ``drops_counted`` to ``DROPS`` (0.110 ns of margin at ff in the base's
       worst case) is judged without the clock's wire delay.
     - serious
     - The ECO places and repairs in a session of the whole database, with the
       base's sign-off parasitics read for each corner and only the changed
       nets estimated, and later rounds on their own full extraction; the
       scratch routing session times nothing.
     - The finish stage of each ECO round on a fresh extraction, and the
       ECO's sign-off, hold at every corner (run records 23 and 24).
   * - S1
     - After a three-cycle core reset, the bridge could still see ``core_ready``
       high, raise a write, then see it low and answer ERROR, while the released
       core saw the request and performed the write.
     - serious
     - The core keeps ``core_ready`` low for at least 16 cycles after its reset
       ends, and then until it has seen the request low; the bridge raises no
       request while it sees ``core_ready`` low.
     - Bench run ``crossing``; bridge unit harness case 1.
   * - S2
     - After a one-cycle fabric reset, an acknowledge left from the access before
       the reset completed the first new read with stale data.
     - serious
     - After its reset the bridge raises no request for 16 cycles (eight
       before B3) and then until it sees the acknowledge low; the transfer
       waits with ``hreadyout`` low.
     - Bench run ``crossing``; bridge unit harness case 2.
   * - C1
     - The clock wire rule asks 0.6 um between a clock wire above the leaves
       and other metal, but the clock rule check read each net's rule and
       widths only, the sign-off's routing check holds such nets to the
       technology LEF's spacing, and the flow did not read the router's own
       warning of metal inside a non-default rule's spacing (521 places in
       run 20). Release 1.2's layout has other metal within 0.6 um at 1,027
       pairs of shapes, nearest 0.311 um.
     - serious
     - The route stage keeps supply, cell and SRAM metal near the clock pins
       out of the rule's spacing during the clock route, holds the clock
       wires and via pads wider while the rest is routed, measures its layout
       and stops on any place under 0.6 um, and reads every routing call's
       warnings into its summary, stopping on metal inside a rule's spacing.
     - ``make clock-rule-check`` in ``make signoff``: nearest metal per net and
       places by class, none on the release layout (run record 26);
       ``make router-warnings-bad-input`` shows the route stage's reading of
       the warnings failing on a log with three such places.
   * - C2
     - A signal wire 0.45 um beside a clock wire above the leaves, far from
       its pins, passes a check that reads rules and widths.
     - serious
     - The clock rule check measures every other net's wiring against the
       clock wires and fails on any place under the rule's spacing.
     - ``make clock-rule-check-bad-input``: a signal wire added 0.45 um beside
       ``clk_core_root_clock`` on met3; the check fails on that net and lists
       the place.
   * - C3
     - A supply strap or via stack 0.45 um beside a clock wire is special
       wiring, which neither a per-net check of regular wiring nor the
       router's spacing from special wiring judges by the rule.
     - serious
     - The measure reads supply straps and via stacks as other metal, and the
       clock route keeps them out of the rule's spacing near the clock pins.
     - ``make clock-rule-check-bad-input``: a ``vssd1`` strap added 0.45 um
       beside ``clk_core_root_half1_clock`` on met4; the check fails on that
       net and lists the place.
   * - C4
     - A clock wire 0.45 um from an SRAM's metal is macro geometry from the
       SRAM's abstract, in no net's wiring.
     - serious
     - The measure places each SRAM's pins and obstructions from its LEF with
       its orientation and reads them as other metal.
     - ``make clock-rule-check-bad-input``: a met4 wire of a clock net added
       0.45 um from the right edge of ``u_llr_ram0.u_sram``'s met4 metal; the
       check fails on that net and lists the place.
   * - C5
     - Three scripts measured a clock wire's distance from a pin three ways
       (the route stage's taper step from the pin's box, the clock rule check
       from the cell's box along the axes, the ECO's spacing check from a
       shape's centre), so a piece could pass one and fail another.
     - minor
     - One measure, ``flow/clock_metal.tcl``, serves the route stage, the
       taper step, the clock rule check, its cause table and the survey: edge
       to edge, corner to corner by straight line, and a piece lies near a
       pin when it lies wholly within 5 um of one pin shape of its net.
     - The clock rule check's bad inputs above, and the route stage's taper
       step and check on the release layout (run records 25 and 26).
   * - P1
     - A spare flop given the gates' rules (every input tied, output free,
       kept off repair) keeps its scan enable on a tie: the floorplan check's
       scan enable count fails, the flop captures its tied data in shift mode
       and the chain stops there, and a dont_touch flop blocks the hold
       buffers that its chain links need at the fast corner.
     - serious
     - Spare flops take ``scan_en`` on their scan enable, join the chains by
       the stitch, keep their clock pin on the port net for the tree, and
       carry no dont_touch mark; only their tie nets are held.
     - ``make scan-shift-check`` through all eight chains with the 46 spare
       flops in them, the floorplan check's scan enable count, hold at the
       fast corner in shift mode in the sign-off, and the spare map check,
       which fails on a spare flop with dont_touch (run record 29).
   * - P2
     - A change to the AHB bridge that needs one more state bit finds no flop
       on ``clk_fabric``, and a ``clk_core`` spare there makes an unlisted
       crossing.
     - serious
     - Two ``clk_fabric`` spare flops in chain 7 beside the bridge, and a flop
       reach held per clock.
     - The spare map check's flop reach on ``clk_fabric`` (101.0 um at most
       on the final layout) and the scan shift check's chain 7 of 88 flops
       (run record 29).
   * - P3
     - Spares made before they can be fixed drift in the incremental
       placement, and port buffers, made a stage later, stand up to 450 um
       from any logic in the gaps between the north SRAMs.
     - serious
     - Clusters are placed on legal sites and fixed (FIRM) as they are made,
       and the reach set is the synthesized netlist's cells, without port
       buffers and the cells that the tree, repair and routing add.
     - ``make spare-reach-check`` on the placed design in CI, and the spare map
       check on the final layout, which also fails on a spare that is not
       fixed (run records 27 and 29).
   * - P4
     - Gates-only clusters can meet the cell reach for the south band's
       register file and reset logic while the nearest spare flop is several
       hundred um away.
     - serious
     - Spare flops go to the clusters that reach, within the flop reach, every
       row where each clock's registers may stand, and the reach is checked
       for each clock.
     - The spare map check's flop reach on ``clk_core`` (264.5 um at most on
       the final layout, the farthest a register-file register) (run record 29).
   * - P5
     - A spare's output joined to a function net makes two drivers, which the
       equivalence checker may refuse before it compares.
     - minor
     - The equivalence bad input moves the net's loads onto the spare's output
       instead, so that each net keeps one driver.
     - ``make equiv-spare-bad-input`` (placed) and
       ``make equiv-final-spare-bad-input`` (routed): the loads of the data net
       of ``u_ahb_bridge.hresp`` moved onto the first spare gate of the spare
       map; the proof fails with the difference at ``hresp``, as the changed-gate
       bad inputs do.
   * - D1
     - A ``[frozen]`` table whose ``layers`` lists the layers that the change
       re-draws fails on the first broken tie.
     - serious
     - ``layers`` names li1, via4 and met5, the layers that stay; mcon, met1
       to met4 and their vias are left out of it.
     - ``frozen`` of ``demod_slice_eco``: base layers, clock tree, ports,
       pins, pin order, outline, via4 and met5 pass with 0 changes, and li1
       counts 27 new li1-to-met1 contacts, an open ``tool:`` row; the mask
       check finds li1 and every layer below mcon, via4 and met5 identical
       (release run 27, run record 31).
   * - D2
     - A thirteenth bench run fails the sign-off's bench check, and a bench
       that watches a signal inside the design fails it too and cannot run
       on the netlists.
     - serious
     - The DROPPED cases go into the registers, crossing and saturation runs
       and are timed from the ports.
     - ``bench`` of ``demod_slice`` on the patched sources, on the RTL and the
       netlists, and ``lock,design,bench,coverage,mutants`` of that
       configuration in CI.
   * - D3
     - A drop in the cycle of a performed ``STATUS`` read: a read that clears
       the bit regardless loses the drop.
     - serious
     - A drop wins over the clear in the RTL patch.
     - The registers run's drop sweep, which fails on
       ``tests/faults/dropped_read_wins.patch`` (``make
       eco-bench-bad-input``).
   * - D4
     - An access that the core does not perform must not clear the bit, but
       a core reset clears it anyway.
     - serious
     - The clear takes a performed access only; the bench offers a drop after
       a core reset while ``core_ready`` is low, then an ERROR read, then a
       read that returns 1, and a ``STATUS`` read of the wrong size.
     - The crossing and registers runs, which fail on
       ``tests/faults/dropped_clear_not_ready.patch`` (``make
       eco-bench-bad-input``; 3 of the 24 crossing steps show it).
   * - D5
     - Two builds of the same base never give the same GDS checksum, since the
       GDS holds its write time.
     - minor
     - The base is held by its final DEF's checksum (``eco/base_def.sha256``,
       ``make eco-base-check``) and by the mask check on every layer.
     - Release runs 26 and 27 rebuilt a base with the recorded DEF checksum,
       and the mask check compared run 26's base GDS with run 27's on every
       layer (run record 31).
   * - B1
     - With ``CTRL.HOLD`` set while a burst loads, the burst's 1,025th beat
       drops it and the buffer discards the rest, where a beat with
       ``smp_first`` still starts a burst. ``STATUS.BUSY`` read 0 there, so
       software took the procedure's leave to write, a first beat was then
       accepted under ``HOLD``, the ``ITER`` write ended with ERROR and a
       table update was split between two bursts.
     - serious
     - ``BUSY`` stays high while the buffer discards (``eco/busy_rtl.patch``),
       so the procedure waits until that burst and any burst it let in have
       ended.
     - The ``HOLD`` procedure at the end of ``test=framing``, which fails
       without the change (``make eco-bench-bad-input``).
   * - B2
     - With both clocks at 20 ns, a table write whose request a core edge had
       sampled was cut by a fabric reset, and the first transfer after the
       reset, a ``CTRL`` write of 0, was captured before the core performed
       the cut request. The core wrote the table data to ``CTRL`` with the
       new address and write flag, so ``HOLD`` was set and ``smp_ready``
       fell. A byte write in its place ended with ERROR but its entry took
       the cut write's value.
     - serious
     - The bridge keeps a captured transfer apart and loads the held
       address, write flag and data only on the edge that raises the request
       (``eco/bridge_rtl.patch``).
     - The cut write sweep in ``test=crossing`` and ``make
       cut-request-sweep``, which both fail without the change (``make
       eco-bench-bad-input``).
   * - B3
     - With B2 mended, ``clk_core`` at 58 to 60 ns, ``clk_fabric`` at 20 ns
       and the crossing's 12.4 ns delays, the acknowledge of a cut request
       rose in the bridge after its eight-cycle wait, so the first read
       after the reset ended OKAY with the cut write's response (0) and was
       not performed.
     - serious
     - The bridge waits 16 ``clk_fabric`` cycles after its reset
       (``eco/bridge_rtl.patch``).
     - ``make cut-request-sweep``, which fails with an eight-cycle wait
       (``tests/faults/bridge_window_eight.patch``).
   * - B4
     - With B3 mended, at the rated clocks, both resets asserted together,
       ``rst_fabric_n`` for one ``clk_fabric`` cycle and ``rst_core_n`` for
       three ``clk_core`` cycles, and ``FSTATUS`` cleared in the first cycle
       after the fabric reset: the core held ``core_ready`` low only inside
       the bridge's 16-cycle wait, where the bridge ignored it, so
       ``FSTATUS.CORE_RESET`` read 0 after ``ITER`` was back at its reset
       value.
     - serious
     - The bridge sets ``CORE_RESET`` whenever it sees ``core_ready`` low
       from the third cycle after its own reset, when its synchronizer
       holds real samples (``eco/core_reset_rtl.patch``).
     - The core reset in the bridge's wait in ``test=core_reset``, which
       fails without the change (``make eco-bench-bad-input``).
   * - K1
     - Release 1.8's upper buffers stood together near the die's middle, so
       the root drove them over up to 1.4 mm of double-width wire and each
       drove its heads over up to 1.6 mm; a copy stands beside its cell and
       does not shorten such a wire. 92 clock-path pins of the trunk read
       over the constraints' 0.40 ns at ss, up to 0.55 ns, and the sign-off's
       electrical check did not report them.
     - serious
     - Middle buffers between the root and the upper buffers, upper buffers
       drawn towards them, repeaters on trunk nets that copies cannot mend,
       and a stricter slowing limit for gated branch buffers on global
       routes (flow settings, clock tree).
     - ``make timing-summary``, which fails on any pin over a slew,
       capacitance or fanout limit, and counts the 92 pins on release
       1.8's layout; ``make timing-summary-bad-input``.
