Albizia-DEMOD integration notes
===============================

``demod_slice`` is a hardened block of 2,720 by 2,040 um in sky130hd, and the
return-link chip places four copies. It takes samples from the channelizer on
its west edge, sends decoded bits to the frame assembler from its east edge,
and is programmed over AHB-Lite on its south edge. The ports and registers are
described in the interface description, and the arithmetic in the
specification. This page tells you what the chip level must provide and what
the hand-off views contain.

Unless a figure names another source, it comes from release 1.9's layout of
run 35 (``build/demod_slice``), built from the sources of commit 2de8033, and
from its sign-off (run record 35). Release 1.9 is a new layout, with spare
cells, of ``rtl/`` with the patches of ``eco/series`` applied, not an ECO (see
Release 1.3's ECO and the next one, and Changes in metal alone). It keeps
release 1.8's netlist, floorplan and pins, and builds the trunk of the
``clk_core`` tree anew, so that no clock pin passes the 0.40 ns clock
transition limit at ss (run record 35).

Views
-----

``make handoff`` writes the views from the final database into
``build/demod_slice/handoff/``, where run 35 wrote release 1.9's views. Each
timing model and each mode's constraints are written in a session of their
own.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``demod_slice.gds``
     - Copy of the merged GDS: the routed block with the kit's cell and SRAM
       layouts, and the pin shapes on metal
   * - ``demod_slice.lef``
     - Abstract: signal pins on met2 and met3, the two supply pins on met5, and
       obstructions on nwell, pwell, li1 and met1 to met5 over the whole outline
   * - ``demod_slice_ss_100C_1v60.lib``, ``demod_slice_tt_025C_1v80.lib``,
       ``demod_slice_ff_n40C_1v95.lib``
     - Timing models, one a corner, in functional mode
   * - ``demod_slice.v``
     - Routed netlist with scan, without supplies
   * - ``demod_slice_pg.v``
     - The same netlist with ``vccd1`` and ``vssd1`` on every cell, for LVS
   * - ``demod_slice_slow.spef``
     - Parasitics from the kit's maximum RC rules
   * - ``demod_slice_typical.spef``
     - Parasitics from the kit's nominal RC rules
   * - ``demod_slice_fast.spef``
     - Parasitics from the kit's minimum RC rules
   * - ``demod_slice_func.sdc``, ``demod_slice_shift.sdc``
     - Functional and shift-mode constraints, flattened, so that they need none
       of the block's own files
   * - ``demod_slice_spares.csv``
     - The spare map, one line for each spare cell with its box, ties, clock
       and scan position (see Changes in metal alone)

The final stage extracts only the maximum and minimum RC corners, so the
hand-off extracts the typical corner with the nominal rules, and the typical
model is timed on that extraction. A typical model timed on the slow
parasitics, as earlier hand-offs were, reads the clk_core to ``smp_ready`` arc
0.111 ns late and the clk_core clock tree up to 0.042 ns late (the typical
model step of ``make handoff-check-bad-input`` on run 35's views, after the
run).

``make handoff-check`` holds the views to the layout. It fails if a view is
missing, if the LEF's size or pins differ from the final DEF, if the GDS top
cell's box or pin labels differ from the LEF, if a netlist or model has other
ports than the LEF, or if a model arc differs from the block's own timing by
more than 20 ps. It also tabulates the clock arrivals at the registers of both
clocks at each corner, with and without derates, once from a sharp edge at the
pin and once behind the constraints' port driver (see Insertion delay). It
writes its tables to ``build/reports/handoff_check.rst``. The check does not
read the spare map, which ``make spare-map-check`` holds to the final database
(see Changes in metal alone).

The flattened constraints count the port budgets from one register clock pin
of each clock, which the constraints pick at the mean clock arrival. ``make
handoff`` reads the final slow extraction before it writes them, so the pin
is picked at the slow corner on extracted wires.

Outline and pins
----------------

The outline is a rectangle of 2,720 by 2,040 um with its origin at the lower
left corner. The block has 180 signal pins and two supply pins. Signal pins on
the north and south edges are met2 shapes of 0.14 by 0.485 um, and those on the
east and west edges are met3 shapes of 0.80 by 0.30 um, each at the die edge.
``clk_core`` and ``clk_fabric`` have wider met2 shapes of 0.28 by 2.0 um. The
positions below are the centres of the pin shapes in run 35's final DEF.

.. list-table::
   :header-rows: 1
   :widths: 46 8 10 8 28

   * - Group
     - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``smp_valid``, ``smp_ready``, ``smp_first``, ``smp_last``
     - 4
     - west
     - met3
     - y 869.38 to 881.62
   * - ``smp_data[31:0]``
     - 32
     - west
     - met3
     - y 1,100.58 to 1,150.90
   * - ``dec_valid``, ``dec_ready``, ``dec_first``, ``dec_last``,
       ``dec_data[31:0]``
     - 36
     - east
     - met3
     - y 891.14 to 1,009.46
   * - ``clk_core``
     - 1
     - south
     - met2
     - x 1,359.99, the edge's centre
   * - ``rst_core_n``
     - 1
     - south
     - met2
     - x 1,558.71
   * - ``clk_fabric``
     - 1
     - south
     - met2
     - x 1,339.75
   * - ``rst_fabric_n``
     - 1
     - south
     - met2
     - x 1,338.83
   * - AHB: ``hsel``, ``hwrite``, ``hready``, ``haddr[11:0]``, ``htrans[1]``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hrdata[31:0]``, ``hreadyout``,
       ``hresp``
     - 85
     - south
     - met2
     - x 1,221.07 to 1,451.07, on both sides of ``clk_core``
   * - ``htrans[0]``
     - 1
     - south
     - met2
     - x 20.47, not connected inside
   * - ``scan_in[7:0]``
     - 8
     - north
     - met2
     - x 714.15 to 882.51
   * - ``test_mode``
     - 1
     - north
     - met2
     - x 1,560.55
   * - ``scan_en``
     - 1
     - north
     - met2
     - x 1,487.87
   * - ``scan_out[7:0]``
     - 8
     - north
     - met2
     - x 2,068.39 to 2,075.75
   * - ``vccd1``, ``vssd1``
     - 2
     - west to east
     - met5
     - 25 straps each, see Power

Release 1.9 is pin-compatible with release 1.8. The PINS section of run 35's
final DEF is identical to that of run 34's final DEF, rebuilt with the
checksum that run record 34 gives, so every pin keeps its position, layer and
shape, and a chip top that connects release 1.8's views needs no change of its
pins. Release 1.8
was not pin-compatible with release 1.7. The floorplan places the pins from
the netlist, and release 1.8's new netlist moved 166 of the 180 signal pins,
by up to 184.0 um (``hrdata[25]``), each on its own edge. A chip top that
still connects release 1.7's views must move to the positions below.

The bus, ``clk_fabric`` and ``rst_fabric_n`` are placed around ``clk_core`` in
the middle of the south edge. No pin lies within 20 um of a corner (the
nearest, ``htrans[0]``, is 20.47 um from the south-west corner), and the south
edge holds no other pin within 10 um of ``clk_core`` (the nearest,
``hrdata[4]`` and ``hwdata[3]``, are 10.12 um away). The slave reads only
``htrans[1]``, so ``htrans[0]`` has no load and was placed at the west end of
the south edge. The exact shapes are in the LEF and in
``build/demod_slice/final/demod_slice.def``, and in run 35 ``make
handoff-check`` found the two and the GDS in agreement on the outline and all
182 pins.

Clocks
------

``clk_core`` runs at 80 MHz (12.5 ns) and ``clk_fabric`` at 50 MHz (20 ns).
They are asynchronous to each other. In scan shift both run at 25 MHz (40 ns),
and they can then come from one source. Give each clock a transition of at
most 0.40 ns at its pin, which is the long-life clock limit.

The timing models of run 35 (``build/demod_slice/handoff/*.lib``) state these
pin figures. Pulse widths are given at a sharp clock edge.

=========================== ============== ============== ==============
Figure                      ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
=========================== ============== ============== ==============
``clk_core`` capacitance    20.7 fF        20.4 fF        20.3 fF
``clk_core`` minimum period 11.92 ns       6.24 ns        3.99 ns
``clk_core`` high, low      1.46, 1.44 ns  1.23, 1.23 ns  1.14, 1.15 ns
``clk_fabric`` capacitance  10.4 fF        10.2 fF        10.1 fF
``clk_fabric`` high, low    0.72, 0.95 ns  0.37, 0.44 ns  0.23, 0.28 ns
=========================== ============== ============== ==============

Insertion delay
~~~~~~~~~~~~~~~

The ``clk_core`` tree is built by script, as the specification describes in
section Clocking, so every register and SRAM clock pin sits behind the same
number of cells. The exceptions are the 12 sinks of six far heads, which sit
behind one cell more. Two repeaters serve these heads, one in the west
(``clk_core_branch15_head`` and the head of ``u_sample_ram1``'s clock pin) and
one, with two copies, in the north-east (``clk_core_branch43_head``,
``clk_core_branch44_head`` and the heads of ``u_llr_ram1``'s two clock pins).
In run 35 the tree's 7,187 sinks (7,133 registers of the function, 44 spare
flops and 10 SRAM clock pins) are driven through 1,006 tree buffers. The
latest are lane registers of the demodulator behind copy 4 of the lane gate,
such as ``u_demodulator.lanes[0].u_lane.reference_select[3]``, and the
earliest is a register-file register behind copy 2 of the gate of entry 1,
``u_register_file.g_entry[1].entry_value[10]`` (the final stage's
``clock_branches.txt``). The earliest SRAM clock pin is
``u_llr_ram0.u_sram/clk0``, 0.009 ns later than that register (``make
clock-tree-check``).

Release 1.4 changed the clock route so that no other metal lies within 0.6 um
of a clock wire above the leaves on met3 and met4, the full spacing of the
clock wire rule, and ``make clock-rule-check`` found no closer metal on any of
the 446 nets in run 35. The specification's Clocking section and run record 25
give the details.

The figures below count from a sharp edge at the block's ``clk_core`` pin, as
the timing models do. Early and late are the arrivals with the long-life early
and late derates, and the spread is the latest late arrival less the earliest.
They come from run 35's final database and parasitics (commit 2de8033), timed
by ``make handoff-check``, which writes them into the table of clock arrivals
in ``build/reports/handoff_check.rst``. Each release run writes that table
again, so take the figures from there when this page and the table differ.

=========================== ======= ========= ======= ========= ======= =========
``clk_core`` (ns)           ss,     ss,       tt,     tt,       ff,     ff,
                            derated no derate derated no derate derated no derate
=========================== ======= ========= ======= ========= ======= =========
Earliest early arrival      2.437   2.565     1.319   1.388     0.869   0.915
Earliest late arrival       2.846   2.565     1.539   1.388     1.015   0.915
Mean of early and late      2.784   2.705     1.532   1.489     1.019   0.990
Mean late arrival           2.999   2.705     1.650   1.489     1.097   0.990
Latest late arrival         3.148   2.840     1.774   1.601     1.186   1.071
Spread of the late arrivals 0.302   0.274     0.235   0.213     0.172   0.156
=========================== ======= ========= ======= ========= ======= =========

These are the figures to use at chip level. The models' clock tree paths are
the columns without derate, and they grow with the edge that your tree
delivers to the pin. In run 35's slow model the maximum clock tree path of
``clk_core`` reads 2.840 ns for a sharp edge, 2.941 ns for 0.224 ns and
3.110 ns for 0.630 ns, so a timer that interpolates the table reads about
3.01 ns for 0.40 ns, the clock transition limit. The hand-off check compares
the models with the block's own timing for a sharp edge only, and the block
was not timed at slower edges for run 35.

The ``clk_core`` pin loads 0.0207 pF in run 35's slow model. The final DEF
has the root buffer and one copy at the pin. The two drive the trunk's 15
middle buffers (one of them a copy), eight and seven, which stand together
about 600 um north of the pin. Size your last clock buffer for that load.

The specification's limits of 3.5 ns insertion and 0.6 ns skew are checked by
``make clock-tree-check`` and by the final stage's ``summary.txt``. Like
sign-off, they time ``clk_core`` behind the ``sky130_fd_sc_hd__buf_4`` that the
constraints put on every input, clocks included. That driver adds its own delay
and gives the root and its copy a slower edge than a sharp one, which
together add 0.139 ns at ss with the derates. Behind it the latest sink reads
3.287 ns and the mean late arrival 3.139 ns for run 35, with a spread of
0.302 ns, which the clock tree check reports as its skew. Run 35 meets the
insertion limit with 0.213 ns to spare and the skew limit with 0.298 ns. The
hand-off check's table gives both sets, one below the other. Do not add those
figures to the delay of your own last clock buffer, or the driver is counted
twice.

Sign-off reports a ``clk_core`` latency of 2.804 ns for run 35
(``clock_latency_ns`` in its ``report.json``). That is the mean of the early
and late arrivals with the derates, behind the port driver, on sign-off's own
extraction. Of the 0.483 ns between that and the clock tree check's 3.287 ns,
0.371 ns is statistic (3.287 ns latest late against 2.916 ns mean of early and
late on the flow's extraction, in the hand-off check's table) and 0.112 ns is
extraction. Sign-off's extraction gives the clock nets about a fifth less
ground capacitance than the flow's (18.9 against 24.3 pF, total less coupling),
as the scripts of ``make clock-extraction-compare`` find on run 35's layout
with that run's sign-off SPEF, after the run. The
comparison traces the path to the latest sink that the final clock report
names, and writes its tables to ``build/reports/clock_extraction.rst``. The
figures in the table above rest on the flow's extraction, the more pessimistic
of the two.

The port budgets count from the mean clock arrival at the block's registers,
which the constraints take as the mean of the early and late arrivals with the
derates. From a sharp edge at the pin that is 2.784 ns at ss. Balance the
chip's tree so that the channelizer's registers on ``smp_*`` and the frame
assembler's registers on ``dec_*`` see the ``clk_core`` edge that long after the
block's ``clk_core`` pin does, plus what your edge at the pin adds. Time the
chip's own tree for that balance as the block is timed, at the slow corner with
the long-life derates.

A chip-level tree builder that reads the models sees their clock tree paths,
without derate. If it balances to one insertion figure for the pin, give it
the mean of early and late for the edge that you deliver (2.784 ns at ss
for a sharp edge), not the models' maximum clock tree path and not the figures
behind the port driver.

``clk_fabric`` has no clock gates or SRAMs, so its tree goes from a root
buffer at the pin straight into the leaves. From a sharp edge at the pin, its
95 registers (93 of the function and two spare flops) see 0.658 to 0.693 ns
late at ss with the derates (spread 0.035 ns), and the mean of early and late
is 0.628 ns (the hand-off check, run 35). Balance the AHB master's clock to
0.628 ns after the block's ``clk_fabric`` pin, plus what your edge adds.

Resets
------

``rst_core_n`` enters a two-flop synchronizer on ``clk_core``, so the core
enters and leaves reset on clock edges. You can assert it at any time, and
``clk_core`` must run for at least three cycles while it is low. Its wire is
bounded to one core period (12.5 ns, clock latency ignored) and has no hold
relation, so you can drive it from any reset source. In ``test_mode`` the
synchronizer is bypassed and ``rst_core_n`` drives the core reset directly.

``rst_fabric_n`` resets the bridge and its synchronizers directly. You must
release it on a ``clk_fabric`` edge, as AHB requires. The block takes a quarter
of the fabric period for it, and the models give it setup and hold checks
against ``clk_fabric``.

Clock domain crossings
----------------------

The AHB bridge and the register file exchange a four-phase request and
acknowledge, each through a two-flop synchronizer, and the core reports
``core_ready`` to the bridge through a third. The held address, write flag and
data stay stable from the edge that raises a request until the next request
rises. The synchronizers assume that:

- the clocks have no phase relation. The handshake needs neither clock faster
  than its rated frequency, the ``clk_fabric`` period at most four ``clk_core``
  periods and the ``clk_core`` period at most three ``clk_fabric`` periods (the
  rated clocks give 1.6 and 0.63), and ``clk_fabric`` running whenever
  ``rst_core_n`` is low and for 30 ``clk_core`` cycles after it. Outside these
  bounds an access can end with the wrong response, and a core reset can leave
  ``FSTATUS.CORE_RESET`` clear;
- every held bit reaches the capturing domain within 12.5 ns, the shorter
  period, which is less than the two cycles that a synchronizer takes;
- no held bit has a hold relation to the other clock.

The block's constraints state the last two as a ``set_max_delay 12.5
-ignore_clock_latency`` and a ``set_false_path -hold`` in each direction
between the two clocks. Chip timing must treat ``clk_core`` and ``clk_fabric``
as asynchronous. With the timing models that is enough, because the crossings
are inside the block. When you time the chip flat, with the netlist and SPEF,
restate both exceptions between the chip clocks that drive ``clk_core`` and
``clk_fabric``. Do not use ``set_clock_groups -asynchronous`` for that pair
there, because it would drop the 12.5 ns bound along with the timing.

Timing models
-------------

The models are written from ``constraints/func.sdc`` with propagated clocks,
without the ``set_driving_cell`` lines, so that a chip-level timer does not
count the port driver twice. They contain setup and hold checks at the inputs,
clock-to-output arcs and the clock tree paths. They leave out the clock
uncertainty, so apply the chip's own (0.4 ns setup and 50 ps hold at the
block's sign-off).

The setup checks carry the long-life derates, while the clock-to-output arcs
and the clock tree paths are written without them. Apply the long-life cell
and net derates to the models at chip level as to every cell, which brings
their delay arcs to the block's derated figures, and apply no check derate to
them.

The models are functional. ``scan_en`` and ``test_mode`` are held low in that
mode, so they and ``scan_out`` have no arcs, while ``scan_in`` keeps its checks
against the chain's clock. Time the scan shift at chip level flat, with the
netlist, the SPEF and ``demod_slice_shift.sdc``.

``make handoff-check`` times the same arcs in the block, on the same final
database and parasitics, with no clock uncertainty, no transition at the pins
and the constraints' 10 fF output load. Each cell gives the model, then the
block, in ns, for the views of run 35. Clock to output and setup are the worse
edge.

======================== =================== ========= ============= ============= =============
Arc                      Kind                Block     ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
======================== =================== ========= ============= ============= =============
clk_core to dec_valid    clock to output     no derate 4.037 / 4.035 2.154 / 2.154 1.424 / 1.424
clk_core to smp_ready    clock to output     no derate 5.277 / 5.271 2.865 / 2.865 1.869 / 1.869
clk_fabric to hrdata[0]  clock to output     no derate 1.713 / 1.713 0.912 / 0.912 0.597 / 0.596
smp_valid to clk_core    setup               derated   1.539 / 1.539 0.707 / 0.707 0.371 / 0.371
dec_ready to clk_core    setup               derated   1.865 / 1.865 0.845 / 0.845 0.358 / 0.358
hwdata[0] to clk_fabric  setup               derated   1.381 / 1.381 0.611 / 0.611 0.298 / 0.298
clk_core                 clock tree path min no derate 2.565 / 2.565 1.388 / 1.388 0.915 / 0.915
clk_core                 clock tree path max no derate 2.840 / 2.840 1.601 / 1.601 1.071 / 1.071
clk_fabric               clock tree path min no derate 0.593 / 0.593 0.341 / 0.341 0.235 / 0.235
clk_fabric               clock tree path max no derate 0.625 / 0.625 0.363 / 0.363 0.250 / 0.250
======================== =================== ========= ============= ============= =============

With the derates, the block reads 4.475 ns for clk_core to ``dec_valid``,
5.844 ns for clk_core to ``smp_ready`` and 1.902 ns for clk_fabric to
``hrdata[0]`` at the slow corner, about 11% above the models, which is the late
cell derate.

Exceptions left out of the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer warns that it leaves out every exception with ``-through`` or
``-to``. A maximum delay that ignores clock latency cannot be written as a
check either, so the models keep only the false path of ``rst_core_n``. The
constraints hold these exceptions:

.. list-table::
   :header-rows: 1
   :widths: 34 10 26 30

   * - Exception
     - File
     - In the models
     - At chip level
   * - ``set_max_delay 12.5 -ignore_clock_latency`` between the clocks, both
       ways
     - ports.sdc
     - Left out
     - Declare the clocks asynchronous. Restate both ways when timing flat
   * - ``set_false_path -hold`` between the clocks, both ways
     - ports.sdc
     - Left out
     - As above
   * - ``set_max_delay 12.5 -ignore_clock_latency -from rst_core_n``
     - func.sdc
     - Left out. The model holds the block's plain setup check of
       ``rst_core_n`` against ``clk_core`` (-1.14 ns at the slow corner for
       sharp edges, run 35)
     - Bound the chip's reset wire to 12.5 ns with latency ignored, and time
       it against no clock unless the chip launches it on ``clk_core``
   * - ``set_false_path -hold -from rst_core_n``
     - func.sdc
     - Kept, so ``rst_core_n`` has no hold check
     - Nothing more
   * - ``set_false_path -from clk_core -through scan_en -to scan_out[7]``
     - flow.sdc
     - Not handed off, since the flow's constraints serve the layout only
     - Nothing

Every input of the models is checked against one clock only, and every output
has arcs from one clock only. The crossing exceptions therefore remove no arc
from the models and make none of them tighter. What the chip loses is the
block's statement about its internal crossings and its reset wire. Add the
asynchronous relation of the two clocks for the chip's own paths into the
block's ports and the bound on the reset wire. For flat timing, add the two
crossing exceptions and the ``rst_core_n`` pair as the block states them.

Port budgets
~~~~~~~~~~~~

Each budget is the time outside the block that the constraints give a port
path, as its input or output delay, counted from the mean clock arrival at the
block's registers (the mean of the early and late arrivals with the derates,
given under Insertion delay). The chip level must fit its part of each path into that
time, and the block meets the rest of the period.

=============================== ====================== ========================
Ports                           Clock                  Time outside the block
=============================== ====================== ========================
``smp_*`` (channelizer)         ``clk_core``           5.0 ns each way
``dec_*`` (frame assembler)     ``clk_core``           6.0 ns each way
AHB (``h*``)                    ``clk_fabric``         9.0 ns each way
Resets, scan and test           their clock            25% of the period
=============================== ====================== ========================

Inputs are budgeted with a ``sky130_fd_sc_hd__buf_4`` driver and outputs with a
10 fF load.

Power
-----

The supply pins are ``vccd1`` and ``vssd1`` at 1.80 V nominal. Each is a set of
25 horizontal met5 straps of 3.2 um, 80 um apart, across the whole width of the
block. The ``vssd1`` straps start at y = 49.28 um and the ``vccd1`` straps at
y = 89.28 um, so the rails alternate every 40 um. Inside, met4 straps of 1.6 um
run north and south every 80 um between the SRAMs, and met1 rails follow the
rows. The SRAM supply rings are fed from the met5 straps that cross them.

The abstract obstructs met5 over the block, so the chip grid can reach the
straps only at the block's west and east edges. Continue every strap into the
chip's met5 at both edges, at the same height and width.

Static drop
~~~~~~~~~~~

The sign-off of run 35 measured the block's own static drop with every met5
strap taken as an ideal supply along its length, at 115.6 mW on the workload at
the typical corner. The SRAMs' share rests on their typical Liberty views, so
the figures are estimates.

=============================================== ============ ============ =============================
Share of the 3% drop budget                     ``vccd1``    ``vssd1``    Source
=============================================== ============ ============ =============================
Block, straps ideal                             0.057%       0.042%       Run 35 sign-off (``ir``)
Block's met5 straps, fed from both ends         0.43%        0.43%        Estimate below
Chip grid up to the block's edge                2.51%        2.52%        The rest, rounded down
=============================================== ============ ============ =============================

The estimate takes run 35's 115.6 mW as 64.2 mA on each rail, spread evenly
over 25 straps, and 0.0285 ohm a square for met5 (technology LEF), so that each
strap has 24.2 ohm end to end. Fed from both ends, a strap then drops 7.8 mV at
its middle. Fed from one end only, it would drop 31.1 mV (1.73%), so feed both
ends. The chip level should confirm the split with the block's grid in its own
drop analysis.

Decap
-----

The route stage fills every gap of three sites or more in the rows with decap
cells before detailed routing, so that the router works around them, and the
gaps of one or two sites with fill cells. In run 35 the route stage placed
234,821 decap cells with 1,184,433 um2 of gate (the line ``decap:`` in
``build/demod_slice/route/log.txt``), and the final database holds 234,819 of
them after the balance stage. The split by master is counted in
``build/demod_slice/final/demod_slice.def``:

================================ ========= ================ ================
Master                           Cells     Gate area (um2)  Capacitance (nF)
================================ ========= ================ ================
``sky130_fd_sc_hd__decap_12``    143,060   960,934          8.00
``sky130_fd_sc_hd__decap_8``     38,324    157,282          1.31
``sky130_fd_sc_hd__decap_6``     7,594     21,240           0.18
``sky130_fd_sc_hd__decap_4``     10,038    14,967           0.12
``sky130_fd_sc_hd__decap_3``     35,803    30,003           0.25
Total                            234,819   1,184,426        9.86
================================ ========= ================ ================

The gate area of each master is the sum of W x L of its two devices in the
kit's netlist (``decap_gate_area`` in ``flow/settings.tcl``). The capacitance
takes the oxide of the kit's thin-oxide 1.8 V devices, 4.148 nm (``toxe`` in
the typical model of ``sky130_fd_pr__nfet_01v8``), so that Cox is 3.9 x
8.854e-12 / 4.148e-9 F/m2, or 8.32 fF/um2. The total of 9.86 nF is 1.81 nF
per mm2 of the core, which is 2,699.74 by 2,018.24 um (5.449 mm2) in the DEF.

This is the upper bound that the gate oxide gives. The cells' real capacitance
is lower, because depletion of the gate and the channel adds to the oxide and
the pfet's oxide is slightly thicker (4.23 nm in the model of
``sky130_fd_pr__pfet_01v8_hvt``). Every decap cell sits between ``vccd1`` and
``vssd1``, so the 9.86 nF is shared by the two rails, not given to each.

Halos and keep-outs
-------------------

The abstract obstructs nwell, pwell, li1 and met1 to met5 over the whole
outline, so no chip wire can cross the block. Reach the signal pins from
outside their edge, and leave routing room along the west, east and south
edges, where the buses are. Place chip cells outside the block with the halo
that the chip uses for its macros.

Inside the block, the rows start 10.12 um in from the west edge, 10.14 um from
the east edge and 10.88 um from the south and north edges. Each SRAM keeps a
halo of 10 um clear of cells and sits at least 10 um inside the core, and the
channels between SRAMs of one row are soft placement blockages.

Test
----

Full scan uses eight chains, stitched after global placement, and every scan
flop captures on the rising edge. The flops are grouped by the clock gate that
they sit behind and ordered by location within each group, as the
specification describes in section Test, so that neighbours on a chain share a
clock branch. In run 35 the ``clk_core`` flops form 21 groups, and 20 links of
the chains pass from one group to another, against 964 in an order by
location alone (``build/demod_slice/global_place/log.txt``).

Shift with ``test_mode`` and ``scan_en`` high and both clocks at 25 MHz. Each
``scan_out`` is gated by ``scan_en``, so it stays low in functional use, where
you must tie ``scan_en`` and ``test_mode`` low. The chains are listed flop by
flop in ``build/demod_slice/global_place/scan_chains.txt``.

====== ============== ===== ============================== ==================================
Chain  Clock          Flops Input                          Output
====== ============== ===== ============================== ==================================
0 to 2 ``clk_core``   1,025 ``scan_in[0]`` to              ``scan_out[0]`` to
                            ``scan_in[2]``                 ``scan_out[2]``
3      ``clk_core``   1,026 ``scan_in[3]``                 ``scan_out[3]``
4, 5   ``clk_core``   1,025 ``scan_in[4]``, ``scan_in[5]`` ``scan_out[4]``, ``scan_out[5]``
6      ``clk_core``   1,026 ``scan_in[6]``                 ``scan_out[6]``
7      ``clk_fabric`` 95    ``scan_in[7]``                 ``scan_out[7]``
====== ============== ===== ============================== ==================================

These lengths are those of run 35: chains 0, 1, 2, 4 and 5 hold 1,025 flops
each, chains 3 and 6 hold 1,026 and chain 7 holds 95. They include the 46
spare flops: 12 on chain 1, 32 on chain 2 and two on chain 7. The spare map
gives the place of each. ``make scan-shift-check`` shifted a random pattern
through every chain of run 35's final netlist at 40 ns, and each chain
returned it after its length.

Rebuilding the layout and the views
-----------------------------------

The checkout builds the routed database and the GDS with the installed tools.
``tools/README.rst`` names them, and ``$PDK_ROOT`` and ``$FLOW_HOME`` must
point to the kit and the flow's platform files. Make ``build`` a link to a
folder outside the checkout if you want the results to survive a fresh clone.

=========================== ======================================================
Command                     Result
=========================== ======================================================
``make layout``             Long-life set-up, synthesis, floorplan, placement,
                            clock tree, repair, routing, clock balance, the
                            final database in
                            ``build/demod_slice/final``, the GDS in
                            ``build/demod_slice/gds`` and pictures
``make handoff``            The views above, from the final database and GDS
``make handoff-check``      The view check and its tables
``make signoff``            All of the layout and views, the sign-off command and
                            the project's own checks
=========================== ======================================================

A layout repeats exactly when you build the same commit at the same thread
count, in ``build`` or in any folder given as ``BUILD``: the constraints read
the long-life set-up from the build's own set-up folder (``SETUP_DIR``), and
synthesis stops when a constraint command fails. Up to release 1.4 they read
``build/setup`` whatever the build folder was, so a build elsewhere lost the
derates and transition limits in synthesis (46,291 cells against 49,066, both at 4 threads).

A stage is rebuilt when the content of its inputs changes. Run 35's
``make layout`` took about 7.5 minutes on 8 threads (449 s, the sum of the
stages' ``runtime.txt`` from the set-up to the pictures, 144 s of it in the
balance stage), and its ``make handoff`` took 25 s. The time of ``make
handoff-check`` was not recorded for run 35.

Release 1.3's ECO and the next one
----------------------------------

Release 1.3 was a functional ECO on release 1.2's routed layout. Release 1.2's
RTL and scripts stayed as they were, so ``make layout`` rebuilt the base, and
the ECO was built from the base's final database. Release 1.4 folded the change
into ``rtl/`` and ``tb/`` and retired the ECO's flow, its sign-off
configuration and its checks. This checkout builds the whole block from the
patched sources (``eco/series``: ``rtl/`` and ``tb/`` with the patches of
releases 1.6, 1.7 and 1.8, in a copy in the build folder).

Release run 21 built and signed off release 1.3 with ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of commit 675f6f9, and
the same command rebuilds it. Its lock check needs the locked files of release
1.3, which hold release 1.2's ``rtl/`` and ``tb/`` and the ECO's limits file.
The final commit of release 1.3 is c4e6934, with the run's records and
documents.

The ECO flow is kept in the tree of commit c4e6934, the last commit that holds
it: the scripts in ``flow/`` and ``scripts/``, the sign-off configuration in
``signoff/``, the patches in ``eco/`` and the targets in the Makefile. That
commit's targets are:

================================== ================================================
Command at commit c4e6934          Result
================================== ================================================
``make eco-sources``               ``rtl/`` and ``tb/`` copied to
                                   ``build/eco/src`` with the patches of ``eco/``
``make eco-synth``                 The patched RTL synthesized, the netlist that the
                                   ECO's sign-off compares with its layout
``make eco-layout``                The ECO in rounds, in
                                   ``build/demod_slice_eco/round*``, the last one
                                   linked as ``build/demod_slice_eco/final``
``make eco-gds``, ``eco-logic``    The ECO's GDS, and the same edit on the base's
                                   placed netlist for the equivalence chain
``make eco-project-checks``        Scan shift, clock tree, clock wire rule, timing
                                   summary, four-state reset check of the patched
                                   RTL and netlist, floorplan, views and their check,
                                   on the ECO's layout
``make eco-changes``               Every cell and net that the ECO changed against
                                   the base, in ``build/demod_slice_eco/changes.txt``
``make eco-clock-spacing``         The smallest spacing of a new wire from a clock
                                   wire above the leaves
``make eco-equiv-final``           The ECO's routed netlist proved equal to the
                                   patched RTL through the patched placed netlist
================================== ================================================

Release 1.4's layout was a new layout of the folded RTL, not an edit of
release 1.3's, and release 1.5's a new layout of the same RTL with spare
cells. Releases 1.7, 1.8 and 1.9 are new layouts of the patched sources, so
the next functional ECO starts from release 1.9's final database
(``build/demod_slice/final``). To make it, bring the ECO flow back from commit
c4e6934 and adapt it to release 1.9's sources and database, then:

1. Write the RTL change and the testbench change as patches for ``patch -p1``
   in ``eco/``, since ``rtl/`` and ``tb/`` are locked, and list the files and
   bench runs in ``eco/design.json``. Add a test that fails on the unpatched
   RTL, as ``make saturation-bench-bad-input`` shows for ``test=saturation``.
2. Name the changed registers in ``ECO_REGISTERS`` in the Makefile. The edit
   copies their fan-in cone, up to registers, macros and ports, from the
   patched netlist into the base's final database, moves their data pins onto
   it and sweeps what then drives nothing. Cells and nets of the cone take an
   ``eco_`` prefix. A change that adds or removes registers needs more than
   this cone copy.
3. List the cells that the sweep removes under ``except`` of the ``[frozen]``
   table of the ECO's sign-off configuration, each group with its reason, and
   set the goal on ``nets_rerouted`` to the nets whose pins the change joins or
   breaks, which ``make eco-changes`` counts (new, gone and with other pins).
4. Run ``make signoff``. In that flow it signs off the base first, since the
   ECO's first round times the changed paths on the base's sign-off
   parasitics, then builds the ECO, signs it off under its own configuration
   and runs the project checks on both layouts.
5. Judge the ECO's wires against the clock wires with ``make clock-rule-check``
   on the ECO's final DEF, which measures all other metal, in place of the
   ECO's own spacing check at commit c4e6934, which measured the new wires
   only.

That flow places each new cell on the nearest sites over fill, decap or swept
cells where every pin can be reached past the held wires, and retries a cell
whose pin the router still can't reach. It repairs only the new logic, with
every base cell and unchanged net held. The router runs in a scratch session
from the DEF in which every other net is a special wire of its own shapes and
each clock wire above the leaves is held wider by its rule's extra spacing,
routes the changed nets alone, and their wiring is spliced into the placed
DEF. A round ends the ECO when the changed paths meet +0.6 ns of setup and
0.12 ns of hold on the flow's extraction with no slew, load or fanout
violator; otherwise the next round repairs the routed layout on its own
extraction (the ``eco_*`` settings in ``flow/settings.tcl`` of commit c4e6934,
run record 23).

Changes in metal alone
----------------------

From release 1.5 the base layers hold spare cells, so that a fault found after
the base masks are made can be mended by a change to the metal and via layers
alone. The specification's section on spare cells gives the mix, the reach
and the ties. The spare map, ``demod_slice_spares.csv`` among the hand-off
views, is written by ``flow/spare_map.tcl`` from the final database, and
``make spare-map-check`` holds it to that database and to the reaches. It has
one line for each spare:

============================= ========================================================================
Column                        Content
============================= ========================================================================
``instance``, ``master``      The cell's name and its kit cell
``role``, ``cluster``         ``gate``, ``flop`` or ``tie``, and the cluster it belongs to
``left_um`` to ``top_um``     Its box on the die
``orientation``               Its row's orientation
``status``, ``dont_touch``    ``FIRM``, and whether repair may touch it
``inputs``                    Each input as pin, tie net and tie cell pin
``outputs``                   Each output as pin, net and the count of its loads (0)
``clock``                     For a flop, its clock port
``chain``, ``chain_position`` For a flop, its scan chain and its place in it, counted from ``scan_in``
============================= ========================================================================

To use a spare, take the gate or flop of the nearest cluster from the map,
break the tie of each input that the change needs (the input's wire from its
tie net, ``spare_NN_tie_low`` or ``spare_NN_tie_high``), join the input to its
new net, and join the output to the loads that it takes over. A spare flop
keeps its clock, its scan enable and its place in its chain. Its data pin is on
the tie-low net and its reset pin on the tie-high net: break both, join the
data pin to the new logic and the reset pin to its domain's reset (the
synchronized core reset for ``clk_core``, ``rst_fabric_n`` for
``clk_fabric``), and list the flop among the registers of the changed RTL. A
tie cell that then drives nothing can stay.

The technology LEF's layer stack is li1, mcon, met1, via, met2, via2, met3,
via3, met4, via4 and met5, above the cells' own layers (wells, diffusion,
tap, poly, the implants, npc and licon). A change in metal alone may alter
mcon, met1, via, met2, via2, met3, via3 and met4. It must leave li1 and every
layer below it as they are, since the cells' pins and internal wiring are on
li1, and it must leave the supply straps on met4 and met5 and their via4 as
they are. The clock wires above the leaves keep the clock wire rule: no new
metal within 0.6 um of them, which ``make clock-rule-check`` on the changed
layout measures.

A change is signed off as an ECO of its own, as the requirements set out for
ECOs: the frozen design's sources and scripts stay as they are, so that ``make
layout`` rebuilds its database, whose final DEF checksum the change records;
the change is a script on that database, with the RTL and testbench change as
patches that make applies to a copy; and it has its own sign-off
configuration with the same limits and a ``[frozen]`` table.

Release 1.6's ``STATUS.DROPPED`` was such a change on release 1.5's layout (run
records 30 to 32). Releases 1.7 to 1.9 lay the block out anew from the patched
sources, so their spares are all free and make no longer builds release 1.6's
change: ``eco/eco.mk``, ``eco/spare.mk``, ``eco/mask.mk``, ``eco/dropped.tcl``,
``eco/base_def.sha256``, ``flow/eco_spares.tcl``, ``flow/eco_route.tcl``,
``flow/eco_finish.tcl``, ``scripts/eco_splice`` and the mask, spare map and
route marker checks stay in the tree and run at commit a0d2403, whose ``make
signoff`` builds and signs off both layouts. There the ``[frozen]`` table keeps
``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
``outline`` against the base's final database and names li1, via4 and met5
under ``layers``, with no ``except``: a used spare is neither added nor moved,
so it needs no entry. The sign-off's reading of li1 counts each new contact
from li1 to met1 as an li1 change, and every spare output that a change uses
has none in the base, so that item stayed open as a ``tool:`` row, and ``make
mask-check``, which compares the two GDS files layer by layer, stood in for it.

The next change in metal is made on release 1.9's layout with that flow,
brought back from commit a0d2403 into make:

1. Record the base's final DEF checksum as ``eco/base_def.sha256`` does, and
   write the change as a gate-level patch on the spare masters in the manner
   of ``eco/dropped.tcl``: find each net by query on the database and name
   it with ``join_net``, give each cell with ``patch_cell`` (whose fifth word
   keeps a cell beside the cell that it drives) and a flop with
   ``patch_register``, and move loads with ``move_load``. ``flow/eco_spares.tcl``
   maps each onto the nearest free spare of its master, breaks the used
   inputs' ties and lists the nets to route again.
2. Route those nets alone with ``flow/eco_route.tcl``, which holds every other
   net as special wires and each clock wire under the wide rule wider by that
   rule's extra spacing, and splice them back (``scripts/eco_splice``,
   ``flow/eco_finish.tcl``). ``make eco-route-marker-check`` reads the route
   session's marker report and fails if a marker names a routed net; the
   markers among the held wires are counted, and the finish stage's check of
   the spliced layout judges them again. Weak spare outputs must not drive long wires:
   release 1.6 put its mux in front of the response register's o21ai gate,
   at the input that a strong buffer drives, and took two ``buf_2`` to cross
   the SRAM gap (run record 30).
3. The hand-off spare map of the changed layout has a ``use`` column, which
   names for each used spare what it now does, and its inputs and outputs
   name the new nets; a free spare has the column empty and keeps every tie.
   ``make eco-spare-map-check`` holds that map to the changed database.
4. Sign it off under a configuration of its own with the ECO limits file,
   and run the project checks on the changed layout as ``make
   eco-project-checks``, with the mask, spare map, equivalence, bench and
   route marker bad inputs. Its ``li1`` item of the ``[frozen]`` check will
   read as release 1.6's did, unless the sign-off command's reading changes.
