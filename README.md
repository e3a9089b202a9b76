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

Release 1.4 is in progress. The function of release 1.3 is now in the RTL:
`rtl/` and `tb/` hold release 1.2's files with release 1.3's change folded in,
so `DROPS` saturates at 0xFFFF and the testbench's twelfth run,
`test=saturation`, runs on the RTL itself. The functional ECO that carried the
change in release 1.3 is retired with its flow, configuration and checks, and
`make layout` builds the whole block from `rtl/`. No layout of this RTL has
been through `make signoff` yet, so the figures below are still release 1.3's.

Release 1.3 made `DROPS` saturate as a functional ECO on release 1.2's routed
layout. Its release run is run 21: `make signoff SIGNOFF_FLAGS=--record
THREADS=8` on a clean checkout of commit 675f6f9 (run record 24), and its final
commit is c4e6934. To rebuild it, run the same command on a clean checkout of
675f6f9. Its lock check needs the locked files of release 1.3, which hold
release 1.2's `rtl/` and `tb/` and the ECO's limits file. Run 21 rebuilt
release 1.2's layout byte for byte (the base), where the sign-off command gave
`SIGNOFF PASS demod_slice: 29 passed`, built the ECO from it, where it gave
`SIGNOFF PASS demod_slice_eco: 30 passed`, and every project check passed on
both layouts. The ECO moved no cell of the base, added 69 logic cells (and 120
fill and decap cells), removed the 34 cells of the old adder, and routed again
only the 128 nets whose pins the change joins or breaks, every new wire at
least 0.660 um from a clock wire above the leaves. Its own targets and results
are in the release notes. `signoff/pending` is empty.

Release 1.3 found that release 1.2's layout, which the ECO kept, does not hold
the clock wire rule's double spacing everywhere: other nets' metal lies within
the rule's 0.6 um of a clock wire above the leaves at 567 places, 333 of them
farther than 5 um from the clock net's pins, the nearest at 0.311 um (`make
clock-spacing-survey`, run record 23). The project's clock rule check reads
each net's rule and widths, and the sign-off's routing check holds such nets to
the LEF's spacing, so neither saw it, and the clock rule row below counts the
rule and widths alone. The survey fails on the layout and is a listed miss.

Figures at ss 1.60 V 100 C with the 6% aging derate on top of 5% OCV, hold also
at ff, from the ECO's layout in run 21 unless the row names another layout or
run. Release 1.0 (run 12, commit d8c6911), release 1.1 (run 17, commit
195f3ac) and release 1.2 (run 20, commit 1e72886, the same base layout) are in
the run table, and release 1.2's own targets, both missed (65,816 cells against
62,000, 116.11 mW against 116 mW), in its release notes.

| Target | Limit | Measured | Commit and run |
| --- | --- | --- | --- |
| Burst of 1,024 symbols, four iterations | at most 44,000 cycles | 39,722 cycles | 675f6f9, run 21, bench `test=workload` |
| clk_core at 80 MHz, setup | slack at least 0 | +0.666 ns (ECO and base) | 675f6f9, run 21 |
| Hold, both modes, every corner | slack at least 0 | +0.110 ns (ff; base +0.110) | 675f6f9, run 21 |
| clk_fabric 50 MHz, scan shift 25 MHz | slack at least 0 | met in both modes | 675f6f9, run 21 |
| Maximum transition, data and clock | 0.75 ns and 0.40 ns | met (electrical passes) | 675f6f9, run 21 |
| clk_core insertion delay | at most 3.5 ns | 3.377 ns (base 3.382 ns) | 675f6f9, run 21, `make clock-tree-check` |
| clk_core skew | at most 0.6 ns | 0.347 ns (base 0.348 ns) | 675f6f9, run 21, `make clock-tree-check` |
| Clock nets above the leaves on met3 and met4, double width and spacing | every net | rule and width on 459 of 459 nets; **spacing not held** at 567 places of the base's wires (see Status) | 675f6f9, run 21, `make clock-rule-check`; 561b0e6, `make clock-spacing-survey` on run 21's base |
| Outline | rectangle at 4:3, 5.53 to 5.57 mm2 | 2,720 x 2,040 um, 5.549 mm2, aspect 1.333 | 675f6f9, run 21 |
| Utilization | 45% | 45.09% routed, fill and decap aside (base 45.08%) | 675f6f9, run 21 |
| Signal and power layers | met1 to met4, met4 and met5 | met | 675f6f9, run 21 (routing) |
| Static IR drop per rail | at most 3% | 0.061% (vccd1), 0.077% (vssd1) | 675f6f9, run 21 |
| DRC | no marker | no marker | 675f6f9, run 21 |
| LVS | clean | clean | 675f6f9, run 21 |
| Cells | about 38,000 planned, now 49,000 (specification) | 49,058 synthesized from the patched RTL, 65,851 placed without taps, fill and decap (base 48,909 and 65,816) | 675f6f9, run 21 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 (ECO and base) | 675f6f9, run 21 |
| Coverage of lines and branches | 90% | 99.4% and 99.1% | 675f6f9, run 21 |

Power on the workload is 116.1 mW at tt on both layouts (116.12 mW on the
ECO's, 116.11 mW on the base), and the route stage's decap adds about 9.9 nF
between the rails (integration notes). Every clock net above the leaves
carries the clock wire rule at its width on met3 and met4: each clock gate has
a head buffer of its own against it, the global router routes the clock
without its wide rule and keeps met3 and met4 back along it, and the detailed
router routes the clock alone on met3 and met4 before the signals, routing
again any net that it left with tapered wire away from its pins (run records
13, 14 and 21). The spacing of other nets from those wires is not held
everywhere (Status). The timing summary and the per-net clock rule report of
run 21's ECO layout and the cause table of run 20 are in `runs/`, and the cell
census of run 17 beside run 12's in run record 16.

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
ECO rested on 64 random runs of 20,000 cycles.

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
| `make layout` | clock tree, repair, routing, fill, GDS and pictures |
| `make handoff` | GDS, LEF, Liberty for three corners, netlists with and without supplies, SPEF for three corners, flat SDC for both modes |
| `make handoff-check` | holds the views to the layout and the models' arcs to the block's timing |
| `make signoff` | all of the above from the sources, the whole sign-off, and the project's own checks with the hand-off check and the saturation run's bad inputs |
| `make project-checks` | scan shift, clock insertion and skew, clock wire rule, clock diode step, timing summary |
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
