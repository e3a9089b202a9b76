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

Release 1.4 is a new layout of the block from the RTL, with release 1.3's
function folded in (`DROPS` saturates at 0xFFFF, and the testbench's twelfth
run, `test=saturation`, runs on the RTL), and it holds the clock wire rule's
double spacing, which the layout of releases 1.1 to 1.3 did not. Its release
run is run 22: `make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean
checkout of commit 07b93ad, which gave `SIGNOFF PASS demod_slice: 29 passed`,
and every project check passed (run record 26). `signoff/pending` is empty.

No other metal lies within 0.6 um of the wire of a clock net above the leaves
on met3 and met4, at any distance from its pins. One measure,
`flow/clock_metal.tcl`, reads all other metal on those layers (other nets'
wiring and vias, supply straps and via stacks, cell and SRAM pins and
obstructions, ports, fill) and judges it in the route stage, which stops on any
place, and in `make clock-rule-check`, which `make signoff` runs on the final
layout. Release 1.2's layout had such metal at 1,027 pairs of shapes, nearest
0.311 um (run record 25).

The tree's own spread without derates is 0.375 ns against its 0.3 ns budget
(release 1.2: 0.315 ns); the skew with derates, 0.415 ns, meets its 0.6 ns
limit. The ungated registers alone spread over 0.305 ns of late arrival: the
balancing slows a whole branch, and only one that arrives more than 0.2 ns
early (run record 25).

Release 1.3, the functional ECO on release 1.2's layout, is rebuilt by the same
command on a clean checkout of commit 675f6f9 (release run 21, run record 24);
its lock check needs the locked files of release 1.3, which hold release 1.2's
`rtl/` and `tb/` and the ECO's limits file, and its final commit is c4e6934.

Figures at ss 1.60 V 100 C with the 6% aging derate on top of 5% OCV, hold also
at ff, from run 22 at commit 07b93ad unless the row names another source.
Release 1.0 (run 12, commit d8c6911), release 1.1 (run 17, commit 195f3ac),
release 1.2 (run 20, commit 1e72886) and release 1.3 (run 21, commit 675f6f9)
are in the run table.

| Target | Limit | Measured | Commit and run |
| --- | --- | --- | --- |
| Burst of 1,024 symbols, four iterations | at most 44,000 cycles | 39,722 cycles | 07b93ad, run 22, bench `test=workload` |
| clk_core at 80 MHz, setup | slack at least 0 (+0.5 ns kept since release 1.2) | +0.544 ns | 07b93ad, run 22 |
| Hold, both modes, every corner | slack at least 0 | +0.110 ns (ff) | 07b93ad, run 22 |
| clk_fabric 50 MHz, scan shift 25 MHz | slack at least 0 | met in both modes | 07b93ad, run 22 |
| Maximum transition, data and clock | 0.75 ns and 0.40 ns | met (electrical passes) | 07b93ad, run 22 |
| clk_core insertion delay | at most 3.5 ns | 3.411 ns | 07b93ad, run 22, `make clock-tree-check` |
| clk_core skew | at most 0.6 ns | 0.415 ns (tree's own spread 0.375 ns, over its 0.3 ns budget) | 07b93ad, run 22, `make clock-tree-check`, `make handoff-check` |
| Clock nets above the leaves on met3 and met4, double width and spacing | every net | 473 of 473 nets; no other metal within 0.6 um | 07b93ad, run 22, `make clock-rule-check` |
| Outline | rectangle at 4:3, 5.53 to 5.57 mm2 | 2,720 x 2,040 um, 5.549 mm2, aspect 1.333 | 07b93ad, run 22 |
| Utilization | 45% | 44.95% routed, fill and decap aside | 07b93ad, run 22 |
| Signal and power layers | met1 to met4, met4 and met5 | met | 07b93ad, run 22 (routing) |
| Static IR drop per rail | at most 3% | 0.056% (vccd1), 0.079% (vssd1) | 07b93ad, run 22 |
| DRC | no marker | no marker | 07b93ad, run 22 |
| LVS | clean | clean | 07b93ad, run 22 |
| Cells | about 38,000 planned, now 49,000 (specification); at most 67,000 placed (release 1.4) | 49,058 synthesized, 66,483 placed without taps, fill and decap | 07b93ad, run 22 |
| Power on the workload, tt | at most 118 mW (release 1.4) | 115.49 mW | 07b93ad, run 22 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | 07b93ad, run 22 |
| Coverage of lines and branches | 90% | 99.4% and 99.1% | 07b93ad, run 22 |

The route stage's decap, 236,458 cells with 1.19 mm2 of gate in run 22, sits
between the rails (integration notes). Every clock net above the leaves carries the clock wire rule at its
width on met3 and met4: each clock gate has a head buffer of its own against
it, the global router routes the clock without its wide rule and keeps half of
met3 and met4 back along it, and the detailed router routes the clock alone on
met3 and met4 before the signals, routing again any net that it left with
tapered wire away from its pins (run records 13, 14, 21 and 25). The timing
summary, the per-net clock rule report with each net's nearest other metal,
and the cause table of run 22 are in `runs/`, and the cell census of run 17
beside run 12's in run record 16.

Equivalence is proved on two netlists of each layout. `make equiv` proves the
netlist of global placement equal to the RTL, with `scan_en` held low and the
scan outputs removed, and CI runs it. `make equiv-final`, which `make signoff`
runs, proves the final routed netlist equal to the RTL in two steps, the RTL
against the placed netlist and the placed netlist against the routed one, with
decap, tap and fill cells dropped and the antenna diodes set aside; the
equality with the RTL rests on the two steps together. In release 1.3 the ECO's
chain ran the same way through a patched intermediate, the ECO's edit made on
the base's placed netlist, and both of its steps were proved. The sign-off
command's own comparison of the final netlist with the RTL is not a full proof:
in run 12, 966 of 21,763 compare points, `u_decoder.u_backward.correction[*]`
among them, rested on 20,000 random cycles, in run 17 967 of 21,763, in run 20
960 of 22,135, and in run 21 960 of 7,217 registers of the base and 959 of the
ECO rested on 64 random runs of 20,000 cycles, and in run 22 970 of 22,135
compare points rested on 20,000 random cycles.

## Using the repository

You need the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` under
`$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME` (its
technology and cell abstracts), OpenROAD, KLayout, Verilator, Python 3 with
NumPy, and the `signoff` command, which is the project's sign-off and judges
every result. The synthesis, layout, simulation and equivalence tools are named
in `tools/` (see `tools/README.rst`).

The test command, which CI runs:

    make ci

It runs the model's self-tests and golden-case check, the sign-off function
checks (`lock`, `design`, `bench`, `coverage`, `mutants`), the saturation run on
two copies of the RTL with wrong `DROPS` counters, which must fail, the flow
through global placement with its checks, the equivalence check of the placed
netlist against the RTL, and `signoff run --early` on the placed design, and
closes with a line `N passed, N failed`.

Other targets:

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place` | the flow through placement |
| `make layout` | clock tree, repair, routing, the clock balance on the detailed routes, fill, GDS and pictures |
| `make handoff` | GDS, LEF, Liberty for three corners, netlists with and without supplies, SPEF for three corners, flat SDC for both modes |
| `make handoff-check` | holds the views to the layout and the models' arcs to the block's timing |
| `make signoff` | all of the above from the sources, the whole sign-off, and the project's own checks with the hand-off check and the bad inputs of the saturation run, the clock rule check and the route stage's reading of the router's warnings |
| `make project-checks` | scan shift, clock insertion and skew, clock wire rule with its spacing from all other metal, clock diode step, timing summary |
| `make clock-rule-check-bad-input` | the clock rule check on copies of the final DEF without a net's rule, with a trunk wire on met2, and with a signal wire, a supply strap and an SRAM's metal 0.45 um beside clock wires; each must fail |
| `make router-warnings-bad-input` | the route stage's reading of the router's warnings on a copy of its log with three places inside a rule's spacing; must fail |
| `make clock-spacing-survey` | every place where other metal lies within the clock wire rule's spacing of a layout's clock nets above the leaves (`SURVEY_DEF`), by class and by distance from a clock pin |
| `make clock-diode-check` | the route stage's clock diode step on a case built to need it, the global route stage's clock routed alone under antenna ratios ten times stricter for gates without diffusion |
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
| `make saturation-bench-bad-input` | the testbench's `test=saturation` on copies of `rtl/` with release 1.2's wrapping `DROPS` and with one that saturates only from 0xFFFF; passes only if both fail at the read after two drops from 0xFFFE and `rtl/` passes |
| `scripts/run_bench.sh` | the testbench alone |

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
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, SRAM models, unit harnesses, check benches |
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
