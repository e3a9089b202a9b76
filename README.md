# Albizia-DEMOD: `demod_slice`

`demod_slice` is the noncoherent CPM burst demodulator and decoder slice of a
satellite gateway return-link chip. It takes bursts of 16 to 1,024 quaternary
2RC CPM symbols at modulation index 1/4 from the channelizer, demodulates them
with a 16-state soft-in soft-out demodulator that carries a phase reference on
every survivor, iterates with a four-state decoder of the outer rate-1/2 code
through a pruned interleaver, and sends the decoded bits to the frame
assembler. An AHB-Lite slave on the 50 MHz fabric clock holds the waveform
table, the iteration count and the status. It is one flat hardened block in
sky130hd at 80 MHz with eight SRAMs.

![Routed layout of demod_slice](doc/images/layout.png)

## Status

Release 1.9 is signed off. It keeps release 1.8's netlist and pins and
rebuilds the `clk_core` trunk, so that every clock pin meets the
specification's transition limit of 0.40 ns on clock nets at ss (clocking
section), which the constraints set on clock paths: release 1.8's layout had
92 clock pins over it on the flow's extraction, up to 0.55 ns. The root now drives middle buffers that stand
together between the port and the middle of the heads, each feeding one upper
buffer drawn halfway from its heads towards them, and a trunk net whose loads
lie together far off gets a repeater (`flow/settings.tcl`, run record 35).
The timing summary (`make timing-summary`) now also counts the pins over the
constraints' and the libraries' slew, capacitance and fanout limits in both
modes at every corner, clock paths under their own limit, and fails on any,
since the sign-off command's electrical check did not report these pins. The
release run is run 35: `make signoff SIGNOFF_FLAGS=--record THREADS=8` on a
clean checkout of commit 2de8033, which gave `SIGNOFF PASS demod_slice: 29
passed` (run record 35). `signoff/pending` is empty. Every project check passed
but one, a listed miss: **the clock diode check** (`make clock-diode-check`),
which routes the clock under antenna ratios fifteen times stricter and runs the
route stage's diode step, leaves five pins on three nets over the ratio on met3
(run record 35). The route stage of
run 35 needed no diode at the kit's ratios, and the sign-off's antenna check
passes. Power is 115.56 mW against the 118 mW target.

Release 1.8 (run 34, commit 467df18) loads the bridge's held address, write
flag and data only on the edge that raises a request, waits 16 `clk_fabric`
cycles after the bridge's reset, and sets `FSTATUS.CORE_RESET` on every low
`core_ready` that the bridge sees (interface description, Crossing to the core
and Registers). Its changes are patches in `eco/series`
(`eco/bridge_rtl.patch`, `eco/core_reset_rtl.patch` and their testbench
patches), which make applies to a copy of `rtl/` and `tb/`; these stay as the
lock holds them, and make synthesizes, lays out and signs off that copy. Its
layout has 92 clock pins over the 0.40 ns clock transition limit at ss, which
its sign-off did not report. It is rebuilt by the same command on a clean
checkout of its commit.

Release 1.7 (run 33, commit 08bea2b) keeps `STATUS.BUSY` high while the input
buffer discards the rest of an overlong burst, and is rebuilt by the same
command on a clean checkout of its commit.

Release 1.6's change in metal alone on release 1.5's layout (run 29, commit
8d8deba) stayed SIGNOFF OPEN on the frozen check's li1 reading (a `tool:`
row), and make no longer builds it: its scripts (`eco/eco.mk`,
`eco/spare.mk`, `eco/mask.mk`, `eco/dropped.tcl`, `eco/base_def.sha256`,
`flow/eco_*.tcl`, `scripts/eco_splice`, and the mask, spare map and route
marker checks) stay in the tree and run at commit a0d2403, whose `make
signoff` rebuilds both of its layouts.

Release 1.9 targets, from release run 35 at commit 2de8033, at ss 1.60 V 100 C
with the 6% aging derate on top of 5% OCV, hold also at ff, unless the row
names another source. Releases 1.0 to 1.8 (runs 12, 17, 20, 21, 22, 25, 29,
33 and 34) are in the run table.

| Target | Limit | Measured | Commit and run |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS, `signoff/pending` empty | SIGNOFF PASS, 29 passed; pending empty | 2de8033, run 35 |
| Burst of 1,024 symbols, four iterations | at most 44,000 cycles | 39,722 cycles | 2de8033, run 35, bench `test=workload` |
| clk_core at 80 MHz, setup | slack at least 0 (+0.5 ns kept since release 1.2) | +0.712 ns | 2de8033, run 35 |
| Hold, both modes, every corner | slack at least 0 | +0.070 ns (ff) | 2de8033, run 35 |
| clk_fabric 50 MHz, scan shift 25 MHz | slack at least 0 | met in both modes | 2de8033, run 35 |
| Maximum transition, data and clock | 0.75 ns and 0.40 ns | met in both modes at every corner: no pin over either limit; at ss the pin nearest its limit is `clk_core_branch1_head/A`, 0.340 ns against 0.40 ns | 2de8033, run 35, `make timing-summary` |
| clk_core insertion delay | at most 3.5 ns | 3.287 ns | 2de8033, run 35, `make clock-tree-check` |
| clk_core skew | at most 0.6 ns | 0.302 ns (tree's own spread 0.274 ns, within its 0.3 ns budget) | 2de8033, run 35, `make clock-tree-check`, balance stage |
| Clock nets above the leaves on met3 and met4, double width and spacing | every net | 446 of 446 nets; no other metal within 0.6 um | 2de8033, run 35, `make clock-rule-check` |
| Outline | rectangle at 4:3, 5.53 to 5.57 mm2 | 2,720 x 2,040 um, 5.549 mm2, aspect 1.333 | 2de8033, run 35 |
| Utilization | 45% | 45.22% routed, fill and decap aside | 2de8033, run 35 |
| Signal and power layers | met1 to met4, met4 and met5 | met | 2de8033, run 35 (routing) |
| Static IR drop per rail | at most 3% | 0.057% (vccd1), 0.042% (vssd1) | 2de8033, run 35 |
| DRC | no marker | no marker | 2de8033, run 35 |
| LVS | clean | clean | 2de8033, run 35 |
| Antennas | no violation | none | 2de8033, run 35 |
| Cells | about 38,000 planned, now 49,000 (specification); at most 67,800 placed without spares, taps, fill and decap (release 1.5) | 48,793 synthesized, 65,715 placed, 66,346 with the spares | 2de8033, run 35 |
| Spare cells of function (release 1.5) | 400 to 600, tie cells aside | 566 (520 gates, 44 clk_core and 2 clk_fabric scan flops) and 65 tie cells in 65 clusters | 2de8033, run 35, `make spare-map-check` |
| Synthesized cell to a cluster's centre (release 1.5) | at most 150 um | 139.8 um (final), 141.8 um (placed) | 2de8033, run 35, `make spare-map-check`, `make spare-reach-check` |
| Synthesized flop to a spare flop on its clock (release 1.5) | at most 300 um | 261.3 um (clk_core), 173.1 um (clk_fabric) | 2de8033, run 35, `make spare-map-check` |
| Power on the workload, tt, spares included | at most 118 mW (release 1.5) | 115.56 mW | 2de8033, run 35 |
| `HOLD` procedure across a discard (release 1.7) | every write OKAY, no burst under `HOLD` | met; fails without the change | 2de8033, run 35, bench `test=framing`, `make eco-bench-bad-input` |
| Register access cut by a fabric reset (release 1.8) | performed as itself or not at all, within the clock bounds | met at 324 sweep points and in the bench's cut write sweep; both fail without the change | 2de8033, run 35, `make cut-request-sweep`, bench `test=crossing`, `make eco-bench-bad-input` |
| `CORE_RESET` after a core reset in the bridge's wait (release 1.8) | set | met; fails without the change | 2de8033, run 35, bench `test=core_reset`, `make eco-bench-bad-input` |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | 2de8033, run 35 |
| Coverage of lines and branches | 90% | 99.1% and 98.6% | 2de8033, run 35 |
| Project checks | every check passes | all but `make clock-diode-check` (listed miss) | 2de8033, run 35 |

The spares are 65 fixed clusters of a tie cell and eight gates, 22 with two
`clk_core` scan flops and one with two `clk_fabric` scan flops: 566 cells of
function and 65 tie cells, counted apart from the function everywhere. Every
synthesized cell lies within 141.8 um of a cluster's centre on the placed
design and 139.8 um on the final one, and every synthesized flop within 261.3
um of a spare flop on its own clock (`make spare-map-check`, `make
spare-reach-check`). The spare flops are in the scan chains and the clock
tree. The RTL holds no spare logic.

![Spare clusters over the synthesized cells](doc/images/spares.png)

Release 1.7 (run 33, commit 08bea2b), release 1.6 (run 29, commit 8d8deba)
and release 1.5 (run 25, commit a2e962c) are rebuilt by the same command on a clean checkout of their commits; release
1.6's final documents are at commit a0d2403.

Release 1.4 (run 22, commit 07b93ad) is rebuilt by the same command on a clean
checkout of its commit, and release 1.3 on one of commit 675f6f9 (release run
21, run record 24); release 1.3's lock check needs its own locked files, which
hold release 1.2's `rtl/` and `tb/` and the ECO's limits file, and its final
commit is c4e6934.

The route stage's decap, 234,819 cells in the final database of run 35, sits between the rails
(integration notes). Every clock net above the leaves carries the clock wire
rule at its width on met3 and met4: each clock gate has a head buffer of its
own against it, the global router routes the clock without its wide rule and
keeps half of met3 and met4 back along it, and the detailed router routes the
clock alone on met3 and met4 before the signals, routing again any net that it
left with tapered wire away from its pins (run records 13, 14, 21 and 25). The
balance stage then slows early branches on the detailed routes' timing and
routes their nets again (run record 28). The timing summary, the per-net clock
rule report with each net's nearest other metal, and the cause table of run 35
are in `runs/`, written from the checkout of run 35 (commit 2de8033) after the
run.

Equivalence is proved on two netlists of each layout, with the spares in both.
`make equiv` proves the netlist of global placement equal to the RTL, with
`scan_en` held low and the scan outputs removed, and CI runs it. `make
equiv-final`, which `make signoff` runs, proves the final routed netlist equal
to the RTL in two steps, the RTL against the placed netlist and the placed
netlist against the routed one, with decap, tap and fill cells dropped and the
antenna diodes set aside; the equality with the RTL rests on the two steps
together. The checker compares registers without pairing them one to one, so
the spare flops, whose outputs reach only the scan chain, need no exception.
`make equiv-spare-bad-input` (CI) and `make equiv-final-spare-bad-input`
(`make signoff`) move the loads of a register's data net onto a spare gate's
output and see the proof fail. The sign-off command's own comparison of the
final netlist with the RTL is not a full proof: in run 35, 977 of 22,162
compare points rested on 20,000 random cycles (run 33: 965 of 22,141).

## Using the repository

You need the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` under
`$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME` (its
technology and cell abstracts), OpenROAD, KLayout, Verilator, Python 3 with
NumPy, and the `signoff` command, which is the project's sign-off and judges
every result. The synthesis, layout, simulation and equivalence tools are named
in `tools/` (see `tools/README.rst`).

The test command, which CI runs:

    make ci

It runs the model's self-tests and golden-case check, the long-life set-up,
the patched sources (`make eco-sources`: `rtl/` and `tb/` with the patches of
`eco/series`), the sign-off function checks on them (`lock`, `design`,
`bench`, `coverage`, `mutants`), the saturation run on two copies of `rtl/`
with wrong `DROPS` counters, which must fail, the bench's `DROPPED`,
`HOLD` procedure, cut write and core reset checks on wrong sources, which must
fail (`make eco-bench-bad-input`), the cut request sweep over the crossing's bounds and
its wrong bridges (`make cut-request-sweep`), the flow through global placement with its checks, the
equivalence check of the placed netlist against the patched RTL and its bad
input with a net's loads moved onto a spare, the spare map and reach check on
the placed design, and `signoff run --early` on the placed design, and closes
with a line `N passed, N failed`.

Other targets:

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place` | the flow through placement |
| `make layout` | clock tree, repair, routing, the clock balance on the detailed routes, fill, GDS and pictures |
| `make handoff` | GDS, LEF, Liberty for three corners, netlists with and without supplies, SPEF for three corners, flat SDC for both modes, the spare map |
| `make handoff-check` | holds the views to the layout and the models' arcs to the block's timing |
| `make signoff` | all of the above from the sources, the whole sign-off, and the project's own checks with the hand-off check, the spare map check and the bad inputs of the saturation run, the `DROPPED`, `HOLD` procedure, cut write and core reset checks, the clock rule check, the spare map check, the final equivalence, the route stage's reading of the router's warnings and the timing summary, and the cut request sweep |
| `make eco-sources` | the patched sources in `build/eco/src`: `rtl/` and `tb/` with the patches that `eco/series` lists, in its order; every other target brings them up to date first |
| `make eco-bench-bad-input` | the bench on the patched sources, on release 1.5's RTL, on a `STATUS` read that wins over a drop, on a clear while `core_ready` is low, and on the sources without `eco/busy_rtl.patch`, without `eco/bridge_rtl.patch` and without `eco/core_reset_rtl.patch`; passes only if the patched sources pass and each wrong one fails with its expected first error |
| `make project-checks` | scan shift, clock insertion and skew, clock wire rule with its spacing from all other metal, clock diode step, timing summary (setup and hold, and the pins over the constraints' and libraries' slew, capacitance and fanout limits, the clock paths' 0.40 ns included, in both modes at every corner; it stands in for the part of the sign-off's electrical check that did not report the clock limit) |
| `make timing-summary-bad-input` | the timing summary without its SPEF, with a mode whose constraints do not exist, and under constraints that tighten the clock transition limit to 0.05 ns; each must fail |
| `make clock-rule-check-bad-input` | the clock rule check on copies of the final DEF without a net's rule, with a trunk wire on met2, and with a signal wire, a supply strap and an SRAM's metal 0.45 um beside clock wires; each must fail |
| `make router-warnings-bad-input` | the route stage's reading of the router's warnings on a copy of its log with three places inside a rule's spacing; must fail |
| `make clock-spacing-survey` | every place where other metal lies within the clock wire rule's spacing of a layout's clock nets above the leaves (`SURVEY_DEF`), by class and by distance from a clock pin |
| `make clock-diode-check` | the route stage's clock diode step on a case built to need it, the global route stage's clock routed alone under antenna ratios fifteen times stricter for gates without diffusion |
| `make clock-rule-causes` | the clock nets that break the wire rule, each stray piece by cause; on a stage before detailed routing, the guides alone |
| `make clock-levels` | the delay of each clock level along the latest path of `clk_core` |
| `make cell-census` | the cells that each layout stage adds, by kind |
| `make setup-repair-trace` | the endpoints under the setup margin on global routes before repair, by cause, and the path that called each setup buffer of the global route stage |
| `make placement-buffer-trace` | the buffers that global placement added, by cause, root net and unit, in the final database or `PLACEMENT_DB` |
| `make power-groups` | the sign-off's power of each instance by group of cells, held to its total |
| `make power-estimate` | the power of a layout stage at the typical corner on the workload's activity of a sign-off folder (`ESTIMATE_ACTIVITY`), carried to the stage's nets by name; for comparing stages and layouts |
| `make clock-extraction-compare` | the clock arrivals and clock nets on the flow's slow extraction against the sign-off's |
| `make timing-excerpt`, `make clock-rule-excerpt`, `make clock-causes-excerpt` | copy the generated timing summary, clock rule report and cause table into `runs/` |
| `make reset-x-check`, `make equiv`, `make equiv-final` | four-state reset check, and equivalence of the placed and of the final netlist |
| `make equiv-spare-bad-input`, `make equiv-final-spare-bad-input` | the placed and the final proof with the loads of `u_ahb_bridge.hresp`'s data net moved onto a spare gate; each must fail |
| `make spare-map-check` | the hand-off spare map against the final database, and the cell and flop reaches over the synthesized cells |
| `make spare-reach-check` | the same on the global placement stage's map and placed design (CI) |
| `make spare-map-check-bad-input` | the check on a copy of the map without its first cluster with spare flops; must fail |
| `make spare-picture` | the clusters over the synthesized cells of the final layout |
| `make saturation-bench-bad-input` | the testbench's `test=saturation` on copies of `rtl/` with release 1.2's wrapping `DROPS` and with one that saturates only from 0xFFFF; passes only if both fail at the read after two drops from 0xFFFE and `rtl/` passes |
| `scripts/run_bench.sh` | the testbench alone, on the patched sources (`--design` names another design description) |

A stage is rebuilt when the content of its inputs changes. Make `build` a link
to a folder outside the checkout if you want results to survive a fresh clone.

A layout repeats exactly when you build the same commit at the same thread
count (`THREADS`), in `build` or in any folder given as `BUILD`. The
constraints read the long-life set-up from the build's own set-up folder,
which make passes to them as `SETUP_DIR`. Up to release 1.4 they read
`build/setup` whatever the build folder was, so a build elsewhere was
synthesized without the aging and variation derates or the transition limits
(46,291 cells against 49,066, both at 4 threads), and synthesis stops now when a constraint
command fails. With `THREADS=4`, a build in `build` and one in an absolute
folder gave byte-identical synthesized netlists and the same floorplan and
global placement.

## Documents

- `doc/specification.rst`: the arithmetic, schedules, memory maps, floorplan and clocking
- `doc/interface.rst`: ports, registers, resets and meeting requests
- `doc/integration.rst`: what chip integration needs, and the hand-off views
- `doc/design_review.rst`: the review table
- `doc/release_notes.rst`: what each release signs off and what it does not
- `doc/verification.rst`: testbench runs and the mutants that no port shows
- `runs/runs.rst`: the run table and a record of each run that decided something

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, as the lock holds it (release 1.5's) |
| `tb/` | top-level testbench, SRAM models, unit harnesses, check benches, as the lock holds them |
| `eco/` | the patches that make applies to copies of `rtl/` and `tb/` (`eco/series`), and release 1.6's change in metal alone, which runs at commit a0d2403 |
| `model/` | bit-exact reference model, golden-case generator, BER sweep |
| `tests/cases/` | golden cases written by the model |
| `tests/faults/` | patches that put a known fault into a copy of `rtl/`, for bad-input checks |
| `constraints/` | constraints by mode and interface |
| `flow/` | layout scripts by stage |
| `scripts/` | long-life set-up, the project's own checks, CI |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | documents and pictures |
| `runs/` | run table and run records |
| `tools/` | the tools' names, synthesis script, equivalence job and versions |
