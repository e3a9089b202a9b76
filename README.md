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

Release 1.6 adds `STATUS` bit 3, `DROPPED`, as a change in metal alone on
release 1.5's database, on 14 of its spare cells, with no cell added, removed,
moved or resized. Its release run is run 29: `make signoff
SIGNOFF_FLAGS=--record THREADS=8` on a clean checkout of commit 8d8deba, which
rebuilt release 1.5's base (its final DEF checksum as recorded in
`eco/base_def.sha256`) and gave `SIGNOFF PASS demod_slice: 29 passed` for the
base and `SIGNOFF OPEN demod_slice_eco: 29 passed; open: frozen` for the
changed layout, with every project check passing on both layouts (run record
32). Run 27, on a clean checkout of commit 6ad43b3 (run record 31), gave the
same verdicts, base and changed final DEF checksums and figures. **The changed
layout is not signed off.** The one open item is the frozen
check's `layer/li1`, a `tool:` row in `signoff/pending`: the sign-off command
counts each new contact from li1 to met1 (27) as an li1 change, and every
spare output that a change uses has none in the base; signoff 1.6d, tried
again in runs 28 and 29, reads it so still. The project's mask
check (`make mask-check`) stands in: it compares the base's and the changed
GDS layer by layer and finds li1 and every layer below mcon, via4 and met5
identical. The change re-makes the mcon, met1, via, met2, via2, met3, via3 and
met4 masks. The RTL and testbench change are `eco/rtl.patch` and
`eco/tb.patch`, applied to copies in the build folder; `rtl/` and `tb/` stay as
the lock holds them.

Release 1.6 targets, from run 29 at commit 8d8deba, the same as run 27 at
commit 6ad43b3 (changed layout unless named):

| Target | Limit | Measured |
| --- | --- | --- |
| Sign-off | SIGNOFF PASS for base and change, `signoff/pending` empty | base PASS; change OPEN on frozen `layer/li1` (tool row) |
| Setup at ss with the aging derate | at least +0.5 ns | +0.589 ns (base +0.589 ns) |
| Hold, both modes, every corner | at least 0 | +0.104 ns (ff) |
| clk_core insertion and skew | 3.5 ns and 0.6 ns | 3.438 ns and 0.437 ns (`make clock-tree-check`) |
| Clock wire rule | every net above the leaves, no other metal within 0.6 um | 494 of 494 nets, none |
| IR drop, DRC, LVS, antennas | 3%, clean | 0.070%, 0 markers, clean, 0 |
| Power on the workload at tt | at most 118 mW | 117.86 mW |
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 |
| nets rerouted | the nets the change joins or breaks, ties included | 32, listed in run record 31 |
| Route markers on the routed nets | none | none of 971 (`make eco-route-marker-check`, from commit 8d8deba) |
| frozen layers li1, via4, met5 | unchanged | via4 and met5 0 changes; li1 27 new contacts (tool row); mask check: li1 identical |
| Masks | every layer below mcon, via4 and met5 identical | identical; 8 masks re-made |
| Equivalence | patched RTL to routed netlist, failing on the unpatched one | pass, and the unpatched netlist found different; sign-off `equiv` 6 of 6 |

Release 1.5 is rebuilt by the same command on a clean checkout of commit
a2e962c, and its figures stay in the table below and in the run table.

Release 1.5 (the base of release 1.6) is a new layout of release 1.4's RTL with spare cells in the base
layers, so that a later change can be made in metal alone, and a spare map
among the hand-off views. Its release run is run 25:
`make signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean checkout of commit
a2e962c, which gave `SIGNOFF PASS demod_slice: 29 passed`, and every project check passed (run record 29). `signoff/pending` is empty.

The spares are 61 fixed clusters of a tie cell and eight gates, 22 with two
`clk_core` scan flops and one with two `clk_fabric` scan flops: 534 cells of
function and 61 tie cells, counted apart from the function everywhere. Every
synthesized cell lies within 141.6 um of a cluster's centre and every
synthesized flop within 264.5 um of a spare flop on its own clock
(`make spare-map-check`, `make spare-reach-check`). The spare flops are in the
scan chains and the clock tree. The RTL holds no spare logic.

![Spare clusters over the synthesized cells](doc/images/spares.png)

The tree's own spread without derates is 0.395 ns against its 0.3 ns budget,
after three attempts (release 1.2: 0.315 ns, release 1.4: 0.375 ns). A new
balance stage on the detailed routes took it from 0.493 ns to 0.395 ns on this
layout; the latest branch, a copy of the lane gate, can come earlier only at
the cost of setup (run record 28). The skew with derates, 0.438 ns, meets its
0.6 ns limit.

Release 1.4 (run 22, commit 07b93ad) is rebuilt by the same command on a clean
checkout of its commit, and release 1.3 on one of commit 675f6f9 (release run
21, run record 24); release 1.3's lock check needs its own locked files, which
hold release 1.2's `rtl/` and `tb/` and the ECO's limits file, and its final
commit is c4e6934.

Figures at ss 1.60 V 100 C with the 6% aging derate on top of 5% OCV, hold also
at ff, from run 25 at commit a2e962c unless the row names another source.
Release 1.0 (run 12, commit d8c6911), release 1.1 (run 17, commit 195f3ac),
release 1.2 (run 20, commit 1e72886), release 1.3 (run 21, commit 675f6f9) and
release 1.4 (run 22, commit 07b93ad) are in the run table.

| Target | Limit | Measured | Commit and run |
| --- | --- | --- | --- |
| Burst of 1,024 symbols, four iterations | at most 44,000 cycles | 39,722 cycles | a2e962c, run 25, bench `test=workload` |
| clk_core at 80 MHz, setup | slack at least 0 (+0.5 ns kept since release 1.2) | +0.589 ns | a2e962c, run 25 |
| Hold, both modes, every corner | slack at least 0 | +0.104 ns (ff) | a2e962c, run 25 |
| clk_fabric 50 MHz, scan shift 25 MHz | slack at least 0 | met in both modes | a2e962c, run 25 |
| Maximum transition, data and clock | 0.75 ns and 0.40 ns | met (electrical passes) | a2e962c, run 25 |
| clk_core insertion delay | at most 3.5 ns | 3.444 ns | a2e962c, run 25, `make clock-tree-check` |
| clk_core skew | at most 0.6 ns | 0.438 ns (tree's own spread 0.395 ns, over its 0.3 ns budget after three attempts) | a2e962c, run 25, `make clock-tree-check`, `make handoff-check` |
| Clock nets above the leaves on met3 and met4, double width and spacing | every net | 494 of 494 nets; no other metal within 0.6 um | a2e962c, run 25, `make clock-rule-check` |
| Outline | rectangle at 4:3, 5.53 to 5.57 mm2 | 2,720 x 2,040 um, 5.549 mm2, aspect 1.333 | a2e962c, run 25 |
| Utilization | 45% | 45.29% routed, fill and decap aside | a2e962c, run 25 |
| Signal and power layers | met1 to met4, met4 and met5 | met | a2e962c, run 25 (routing) |
| Static IR drop per rail | at most 3% | 0.056% (vccd1), 0.070% (vssd1) | a2e962c, run 25 |
| DRC | no marker | no marker | a2e962c, run 25 |
| LVS | clean | clean | a2e962c, run 25 |
| Cells | about 38,000 planned, now 49,000 (specification); at most 67,800 placed without spares, taps, fill and decap (release 1.5) | 49,058 synthesized, 66,512 placed, 67,107 with the spares | a2e962c, run 25 |
| Spare cells of function (release 1.5) | 400 to 600, tie cells aside | 534 (488 gates, 44 clk_core and 2 clk_fabric scan flops) and 61 tie cells in 61 clusters | a2e962c, run 25, `make spare-map-check` |
| Synthesized cell to a cluster's centre (release 1.5) | at most 150 um | 141.6 um (final), 141.6 um (placed) | a2e962c, run 25, `make spare-map-check`, `make spare-reach-check` |
| Synthesized flop to a spare flop on its clock (release 1.5) | at most 300 um | 264.5 um (clk_core), 101.0 um (clk_fabric) | a2e962c, run 25, `make spare-map-check` |
| Power on the workload, tt, spares included | at most 118 mW (release 1.5) | 117.86 mW | a2e962c, run 25 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | a2e962c, run 25 |
| Coverage of lines and branches | 90% | 99.4% and 99.1% | a2e962c, run 25 |

The route stage's decap, 234,555 cells in run 25, sits between the rails
(integration notes). Every clock net above the leaves carries the clock wire
rule at its width on met3 and met4: each clock gate has a head buffer of its
own against it, the global router routes the clock without its wide rule and
keeps half of met3 and met4 back along it, and the detailed router routes the
clock alone on met3 and met4 before the signals, routing again any net that it
left with tapered wire away from its pins (run records 13, 14, 21 and 25). The
balance stage then slows early branches on the detailed routes' timing and
routes their nets again (run record 28). The timing summary, the per-net clock
rule report with each net's nearest other metal, and the cause table of run 25
are in `runs/`, written from a clean checkout of commit a2e962c.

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
final netlist with the RTL is not a full proof: in run 25, 973 of 22,135
compare points rested on 20,000 random cycles (run 22: 970).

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
netlist against the RTL and its bad input with a net's loads moved onto a
spare, the spare map and reach check on the placed design, `signoff run
--early` on the placed design, and for release 1.6 the patched sources
(`make eco-sources`), `lock`, `design`, `bench`, `coverage` and `mutants` of
`signoff/demod_slice_eco.toml`, and `make eco-bench-bad-input`, and closes with a line `N passed, N failed`.

Other targets:

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place` | the flow through placement |
| `make layout` | clock tree, repair, routing, the clock balance on the detailed routes, fill, GDS and pictures |
| `make handoff` | GDS, LEF, Liberty for three corners, netlists with and without supplies, SPEF for three corners, flat SDC for both modes, the spare map |
| `make handoff-check` | holds the views to the layout and the models' arcs to the block's timing |
| `make signoff` | the base and release 1.6's change on it, each signed off, with the project checks on both layouts (the change's checks: `make eco-project-checks`, `eco-base-check`, `mask-check`, `eco-spare-map-check`, `eco-equiv-final`, `eco-route-marker-check`, their bad inputs, `eco-bench-bad-input`); for the base, all of the above from the sources, the whole sign-off, and the project's own checks with the hand-off check, the spare map check and the bad inputs of the saturation run, the clock rule check, the spare map check, the final equivalence and the route stage's reading of the router's warnings |
| `make project-checks` | scan shift, clock insertion and skew, clock wire rule with its spacing from all other metal, clock diode step, timing summary |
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
