# OKANOGAN-PGC

OKANOGAN-PGC is the phase-generated-carrier range-bin demodulator of a coherent
DAS interrogator. It takes two range bins per 100 MHz clock from the ADC
interface, mixes each sample with the first and second harmonic of the laser
modulation, integrates every bin over M shots in SRAM, and turns each
integrated vector into a 24-bit phase word (low-pass, complex product with
the previous vector, 16-iteration CORDIC) on an AXI4-Stream output. It also
carries the raw-trace recorder's 128-bit bus through two register stages. The
block is one flat IHP SG13G2 partition, `okanogan_pgc`, with six SRAM macros.

![placed layout](runs/place-1.png)

The picture is the placed design of run place-1: lane RAMs at the west of
both rows, state banks at the east, logic in the central band.

## Targets and results

Figures from the runs named; `runs/README.rst` has the table of runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 10 ns | setup WNS +0.294 ns placed, ideal clocks | place-1 |
| Hold, both corners | ≥ 0 | -0.701 ns slow, -0.327 ns fast, before the clock tree (not repaired yet) | place-1 |
| Throughput | 2.0 bins per cycle | 2.000 | bench, workload run |
| Latency, port to port | ≤ 26 cycles | 23 | bench, all runs |
| Bit-exact to the model | every word | 20,777 words in 10 runs, all equal | bench |
| Outline | 2:1, 52% | 2,918 × 1,455 µm core, 52% at floorplan | place-1 |
| Size | about 33,000 cells | 45,357 cells without abc buffers (1.5 × 66,000 allowed) | place-1 |
| Bit slices | ≤ 5 µm from site | 1,022 registers, 0.000 µm | place-1 |
| Pins | samples and trace in west, stream and trace out east, AXI4-Lite south, none north | held by `scripts/check_floorplan.tcl` | place-1 |
| Static IR drop | ≤ 3% per rail | not run | |
| DRC, LVS, sign-off | SIGNOFF PASS | not run | |

## Status

Closed: the specification, the reference model, the full-size RTL, the
testbench with its ten runs, mutants and coverage on the RTL, the constraints
for both modes, and the flow through detailed placement with its checks.

Open: scan chain stitching, clock trees, hold repair, routing, GDS and the
first whole sign-off run. The design is not signed off.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ihp-sg13g2 platform, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, Yosys, OpenROAD, KLayout, Python 3 with pytest, jq.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration suite: model tests, testbench with coverage, mutants and planted faults, flow through detailed placement with its checks, `signoff run --early`, and the floorplan check failing on a bad input. `.ci/run` installs pytest and calls it. |
| `make cases` | Regenerates `tests/cases` from the model. |
| `make bench` | The ten testbench runs on the RTL through the sign-off command. |
| `make place` | The flow through detailed placement, the slice check and placed timing. |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, verification plan, design review table |
| `rtl/` | Verilog, one module per file |
| `tb/` | The self-checking testbench |
| `model/` | The bit-exact reference model and the case generator |
| `tests/` | The model's tests and the generated cases |
| `constraints/` | SDC for the functional and shift modes and for the flow |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `runs/` | Table of runs and their records |
