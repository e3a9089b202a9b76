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

Release 1.0 (see `doc/release_notes.rst`). The release run is run 12: `make
signoff` on a clean checkout of commit d8c6911, with the DRC deck, on 8 threads
(`runs/12_release.rst`). The sign-off command gave `SIGNOFF PASS demod_slice:
29 passed`, and every project check passed but one, so the block is **not signed
off**: the clock wire rule, a long-life target that the project's own check
measures, stays open in `signoff/pending`.

Figures at ss 1.60 V 100 C with the 6% aging derate on top of 5% OCV, hold also
at ff, all from run 12 unless the row names another run.

| Target | Limit | Measured | Commit and run |
| --- | --- | --- | --- |
| Burst of 1,024 symbols, four iterations | at most 44,000 cycles | 39,722 cycles | d8c6911, run 12, bench `test=workload` |
| clk_core at 80 MHz, setup | slack at least 0 | +0.648 ns | d8c6911, run 12 |
| Hold, both modes, every corner | slack at least 0 | +0.128 ns (ff) | d8c6911, run 12 |
| clk_fabric 50 MHz, scan shift 25 MHz | slack at least 0 | met in both modes | d8c6911, run 12 |
| Maximum transition, data and clock | 0.75 ns and 0.40 ns | met (electrical passes) | d8c6911, run 12 |
| clk_core insertion delay | at most 3.5 ns | 3.230 ns | d8c6911, run 12, `make clock-tree-check` |
| clk_core skew | at most 0.6 ns | 0.510 ns | d8c6911, run 12, `make clock-tree-check` |
| Clock nets above the leaves on met3 and met4, double width and spacing | every net | **58 of 281 nets with met1 or met2 pieces, open** | d8c6911, run 12, `make clock-rule-check` |
| Outline | rectangle at 4:3, 5.53 to 5.57 mm2 | 2,720 x 2,040 um, 5.549 mm2, aspect 1.333 | d8c6911, run 12 |
| Utilization | 45% | 45.25% routed, fill and decap aside | d8c6911, run 12 |
| Signal and power layers | met1 to met4, met4 and met5 | met | d8c6911, run 12 (routing) |
| Static IR drop per rail | at most 3% | 0.056% (vccd1), 0.042% (vssd1) | d8c6911, run 12 |
| DRC | no marker | no marker | d8c6911, run 12 |
| LVS | clean | clean | d8c6911, run 12 |
| Cells | about 38,000 planned, now 50,000 (specification) | 50,093 synthesized, 71,107 placed without taps, fill and decap | d8c6911, run 12 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | d8c6911, run 12 |
| Coverage of lines and branches | 90% | 99.4% and 99.1% | d8c6911, run 12 |

Power on the workload is 115.7 mW at tt, and the route stage's decap adds about
9.8 nF between the rails (235,416 cells, integration notes). The clock wire rule
is open: the global router routes a net that reaches a clock gate's clock pin
as a leaf, on any layer, and the trunks give way to signals where met3 and met4
are crowded. Four attempts, each with its record in `runs/11_clock_wire_rule.rst`,
missed, two of them by breaking the skew limit. The timing summary, the per-net
clock rule report and the cell census of run 12 are in `runs/`.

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
checks (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow through global
placement with its checks, the equivalence check of the placed netlist against
the RTL, and `signoff run --early` on the placed design, and closes with a line
`N passed, N failed`.

Other targets:

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `place` | the flow through placement |
| `make layout` | clock tree, repair, routing, fill, GDS and pictures |
| `make handoff` | GDS, LEF, Liberty for three corners, netlists with and without supplies, SPEF for three corners, flat SDC for both modes |
| `make handoff-check` | holds the views to the layout and the models' arcs to the block's timing |
| `make signoff` | all of the above from the sources, the whole sign-off, and the project's own checks with the hand-off check |
| `make project-checks` | scan shift, clock insertion and skew, clock wire rule, timing summary |
| `make cell-census` | the cells that each layout stage adds, by kind |
| `make setup-repair-trace` | the endpoints under the setup margin on global routes before repair, by cause, and the path that called each setup buffer of the global route stage |
| `make timing-excerpt`, `make clock-rule-excerpt` | copy the generated timing summary and clock rule report into `runs/` |
| `make reset-x-check`, `make equiv` | four-state reset check and equivalence |
| `scripts/run_bench.sh` | the testbench alone |

A stage is rebuilt when the content of its inputs changes. Make `build` a link
to a folder outside the checkout if you want results to survive a fresh clone.

## Documents

- `doc/specification.rst`: the arithmetic, schedules, memory maps, floorplan and clocking
- `doc/interface.rst`: ports, registers, resets and meeting requests
- `doc/integration.rst`: what chip integration needs, and the hand-off views
- `doc/design_review.rst`: the review table
- `doc/release_notes.rst`: what release 1.0 signs off and what it does not
- `doc/verification.rst`: testbench runs and the mutants that no port shows
- `runs/runs.rst`: the run table and a record of each run that decided something

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, SRAM models, unit harnesses, check benches |
| `model/` | bit-exact reference model, golden-case generator, BER sweep |
| `tests/cases/` | golden cases written by the model |
| `constraints/` | constraints by mode and interface |
| `flow/` | layout scripts by stage |
| `scripts/` | long-life set-up, the project's own checks, CI |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | documents and pictures |
| `runs/` | run table and run records |
| `tools/` | the tools' names, synthesis script, equivalence job and versions |
