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

The block is **not signed off**. The whole sign-off command has run on the
first full pass, and on the frozen outline with every check but the DRC deck;
both verdicts and the open items are below, in `runs/` and in
`signoff/pending`. Three targets stay open: the clk_core insertion delay, the
clock wire rule on 27 nets, and the DRC markers of the first pass, with the deck
not yet run on the frozen outline. RTL freeze is declared at commit `afc8bd6` (the last RTL
change), with the outline of 2,720 by 2,040 um fixed from the routed area of the
first full pass.

Figures from the whole sign-off of the first pass (run 05, commit 1f7e52c) and
from the sign-off without DRC on the frozen outline (run 06, commit eab76eb), at
ss 1.60 V 100 C with the 6% aging derate on top of 5% OCV, hold also at ff.

| Target | Limit | Measured | Commit and run |
| --- | --- | --- | --- |
| Burst of 1,024 symbols, four iterations | at most 44,000 cycles | 39,722 cycles | eab76eb, run 06, bench `test=workload` |
| clk_core at 80 MHz, setup | slack at least 0 | +0.771 ns | eab76eb, run 06 |
| Hold, both modes, every corner | slack at least 0 | +0.076 ns | eab76eb, run 06 |
| clk_fabric 50 MHz, scan shift 25 MHz | slack at least 0 | met in both modes | eab76eb, run 06 |
| Maximum transition, data and clock | 0.75 ns and 0.40 ns | met (electrical passes) | eab76eb, run 06 |
| clk_core insertion delay | at most 3.5 ns | **4.39 ns, missed** | eab76eb, `make clock-tree-check` |
| clk_core skew | at most 0.6 ns | 0.53 ns | eab76eb, `make clock-tree-check` |
| Clock nets above the leaves on met3 and met4, double width and spacing | every net | **27 of 200 nets with lower-layer jogs** | eab76eb, `make clock-rule-check` |
| Outline | rectangle at 4:3 | 2,720 x 2,040 um, aspect 1.333 | eab76eb, run 06 |
| Utilization | 45% | 45.17% routed | eab76eb, `make layout` |
| Signal and power layers | met1 to met4, met4 and met5 | met | eab76eb, run 06 (routing) |
| Static IR drop per rail | at most 3% | 0.056% | eab76eb, run 06 |
| DRC | no marker | **6 markers of npc.2** on the first pass; not run on the frozen outline | 1f7e52c, run 05 |
| LVS | clean | clean | eab76eb, run 06 |
| Cells | about 38,000 | 49,968 synthesized, 67,104 placed without taps | eab76eb, run 06 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | eab76eb, run 06 |
| Coverage of lines and branches | 90% | met | eab76eb, run 06 |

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
| `make handoff` | GDS, LEF, Liberty for three corners, netlist, SPEF, flat SDC |
| `make signoff` | all of the above from the sources, the whole sign-off, and the project's own checks |
| `make project-checks` | scan shift, clock insertion and skew, clock wire rule, timing summary |
| `make reset-x-check`, `make equiv` | four-state reset check and equivalence |
| `scripts/run_bench.sh` | the testbench alone |

A stage is rebuilt when the content of its inputs changes. Make `build` a link
to a folder outside the checkout if you want results to survive a fresh clone.

## Documents

- `doc/specification.rst`: the arithmetic, schedules, memory maps, floorplan and clocking
- `doc/interface.rst`: ports, registers, resets and meeting requests
- `doc/integration.rst`: what chip integration needs, and the hand-off views
- `doc/design_review.rst`: the review table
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
