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

Release 1.2 (see `doc/release_notes.rst`). The release run is run 18: `make
signoff SIGNOFF_FLAGS=--record THREADS=8` on a clean checkout of commit
c95c277, with the DRC deck (`runs/20_release_1_2.rst`). It rebuilt release
1.1's layout (run 17) byte for byte, and the sign-off command gave `SIGNOFF
PASS demod_slice: 29 passed` with every project check passing, so the block is
**signed off** at the requirements' targets below, and `signoff/pending` is
empty.

**Both targets of release 1.2 are missed.** The block holds 69,929 cells after
the final stage against at most 62,000, and draws 121.61 mW on the workload
against at most 116 mW. Eighteen layouts in ten attempts were tried for them
(run record 19), founded on the traces of run record 17; none that met setup
on global routes came closer than run 17's, and the lowest power estimate
(104.08 mW against run 17's 111.36 mW, attempt J1) missed setup by 0.2 ns
there. The placement does not yet follow the data flow of
the specification's Floorplan section: the regions are in the flow but set to
none, since every layout with them lost setup or the clock wire rule.

Figures at ss 1.60 V 100 C with the 6% aging derate on top of 5% OCV, hold also
at ff, all from run 18 unless the row names another run. Release 1.0 (run 12,
commit d8c6911) and release 1.1 (run 17, commit 195f3ac) are in the run table.

| Target | Limit | Measured | Commit and run |
| --- | --- | --- | --- |
| Burst of 1,024 symbols, four iterations | at most 44,000 cycles | 39,722 cycles | c95c277, run 18, bench `test=workload` |
| clk_core at 80 MHz, setup | slack at least 0 | +0.634 ns | c95c277, run 18 |
| Hold, both modes, every corner | slack at least 0 | +0.116 ns (ff) | c95c277, run 18 |
| clk_fabric 50 MHz, scan shift 25 MHz | slack at least 0 | met in both modes | c95c277, run 18 |
| Maximum transition, data and clock | 0.75 ns and 0.40 ns | met (electrical passes) | c95c277, run 18 |
| clk_core insertion delay | at most 3.5 ns | 3.331 ns | c95c277, run 18, `make clock-tree-check` |
| clk_core skew | at most 0.6 ns | 0.381 ns | c95c277, run 18, `make clock-tree-check` |
| Clock nets above the leaves on met3 and met4, double width and spacing | every net | 600 of 600 nets | c95c277, run 18, `make clock-rule-check` |
| Outline | rectangle at 4:3, 5.53 to 5.57 mm2 | 2,720 x 2,040 um, 5.549 mm2, aspect 1.333 | c95c277, run 18 |
| Utilization | 45% | 45.86% routed, fill and decap aside | c95c277, run 18 |
| Signal and power layers | met1 to met4, met4 and met5 | met | c95c277, run 18 (routing) |
| Static IR drop per rail | at most 3% | 0.056% (vccd1), 0.068% (vssd1) | c95c277, run 18 |
| DRC | no marker | no marker | c95c277, run 18 |
| LVS | clean | clean | c95c277, run 18 |
| Cells | about 38,000 planned, now 50,000 (specification) | 50,093 synthesized, 69,929 placed without taps, fill and decap | c95c277, run 18 |
| Release 1.2: cells after the final stage, taps, fill and decap aside | at most 62,000 | **missed**: 69,929 | c95c277, run 18 |
| Release 1.2: power on the workload at tt | at most 116 mW | **missed**: 121.61 mW | c95c277, run 18 |
| Release 1.2: setup at ss | at least +0.5 ns | +0.634 ns | c95c277, run 18 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | c95c277, run 18 |
| Coverage of lines and branches | 90% | 99.4% and 99.1% | c95c277, run 18 |

Power on the workload is 121.6 mW at tt, and the route stage's decap adds about
9.7 nF between the rails (232,728 cells, integration notes). The clock wire
rule, open in release 1.0, now holds on every net above the leaves: each clock
gate has a head buffer of its own against it, the global router routes the
clock without its wide rule and keeps met3 and met4 back along it, and the
detailed router routes the clock alone on met3 and met4 before the signals
(run records 13 and 14). The timing summary, the per-net clock rule report and
the cause table of run 18 are in `runs/`, and the cell census of run 17 beside
run 12's in run record 16.

Equivalence is proved on two netlists. `make equiv` proves the netlist of
global placement equal to the RTL, with `scan_en` held low and the scan outputs
removed, and CI runs it. `make equiv-final`, which `make signoff` runs, proves
the final routed netlist equal to the RTL in two steps, the RTL against the
placed netlist and the placed netlist against the routed one, with decap, tap
and fill cells dropped and the antenna diodes set aside; the equality with the
RTL rests on the two steps together. The sign-off command's own comparison of
the final netlist with the RTL is not a full proof: in run 12, 966 of 21,763
compare points, `u_decoder.u_backward.correction[*]` among them, rested on
20,000 random cycles, and in run 17 967 of 21,763.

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
| `constraints/` | constraints by mode and interface |
| `flow/` | layout scripts by stage |
| `scripts/` | long-life set-up, the project's own checks, CI |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | documents and pictures |
| `runs/` | run table and run records |
| `tools/` | the tools' names, synthesis script, equivalence job and versions |
