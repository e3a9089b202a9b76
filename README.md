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

Layout picture: to come with the routed database.

## Status

The block is **not signed off**. The RTL, testbench, reference model,
constraints and the flow through placement are in place; clock tree, routing,
GDS and the whole sign-off run are under way. Open items stand in
`signoff/pending`.

| Target | Limit | Measured | Commit and run |
| --- | --- | --- | --- |
| Burst of 1,024 symbols, four iterations | at most 44,000 cycles | 39,722 cycles | afc8bd6, bench run `test=workload` |
| clk_core period, slow corner with aging derate | 12.5 ns | placed WNS +0.832 ns, ideal clocks | 8f3c81c, `make place` (runs/02_first_placement.rst) |
| Die aspect | 1.32 to 1.347 | 1.333 (2,640 x 1,980 um) | 8f3c81c, `make place` |
| Utilization | 45% | 45.45% placed | 8f3c81c, `make place` |
| Cells | about 38,000 | 49,976 synthesized | 8f3c81c, `make synth` (runs/01_first_synthesis.rst) |
| clk_core insertion and skew | 3.5 ns and 0.6 ns | not yet measured | |
| Static IR drop | 3% per rail | not yet measured | |

## Using the repository

You need the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` under
`$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd platform under `$FLOW_HOME`,
Verilator, Python 3 with NumPy, KLayout, and the `signoff` command, which is the
project's sign-off and judges every result. The synthesis, layout, simulation and
equivalence tools are named in `tools/` (see `tools/README.rst`).

The test command, which CI runs:

    make ci

It runs the model's self-tests and golden-case check, the sign-off function
checks (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow through global
placement with its checks, the equivalence check of the placed netlist against
the RTL, and `signoff run --early` on the placed design, and closes with a line
`N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place`, and
`scripts/run_bench.sh` for the testbench alone. Make `build` a link to a folder
outside the checkout if you want results to survive a fresh clone.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, SRAM models, unit harnesses |
| `model/` | bit-exact reference model, golden-case generator, BER sweep |
| `tests/cases/` | golden cases written by the model |
| `constraints/` | constraints by mode and interface |
| `flow/` | layout scripts by stage |
| `scripts/` | long-life set-up, own checks, CI |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tools/` | the tools' names, synthesis script and versions |
