# OKANOGAN-PGC

OKANOGAN-PGC is the phase-generated-carrier range-bin demodulator of a coherent
DAS interrogator. It takes two range bins per 100 MHz clock from the ADC
interface, mixes each sample with the first and second harmonic of the laser
modulation, integrates every bin over M shots in SRAM, and turns each
integrated vector into a 24-bit phase word (low-pass, complex product with
the previous vector, 16-iteration CORDIC) on an AXI4-Stream output. It also
carries the raw-trace recorder's 128-bit bus through two register stages. The
block is one flat IHP SG13G2 partition, `okanogan_pgc`, with six SRAM macros.

![routed layout](runs/signoff-2.png)

The picture is the routed layout of run sign-2: the lane RAMs at the west of
both rows, the state banks at the east, the logic in the central band, and
the TopMetal1 supply straps across the whole block.

## Targets and results

Figures from the runs named; `runs/README.rst` has the table of runs, and
each run's record says which commit it comes from. sign-2 is the whole
sign-off run, with `--record`, on the layout of commit `6d76f33` (frozen RTL,
flow with the hold ECO stage): **SIGNOFF OPEN, 29 checks passed, `rtl`
open**. sign-1 was the first `make signoff` from a clean checkout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 10 ns | setup WNS +0.324 ns, extracted, both modes | sign-2 |
| Hold, every corner and mode | ≥ 0 | +0.280 ns slow, +0.141 ns typical, +0.056 ns fast | sign-2 |
| Throughput | 2.0 bins per cycle | 2.000 | sign-2, bench workload |
| Latency, port to port | ≤ 26 cycles | 23 | sign-2, bench, all runs |
| Bit-exact to the model | every word | every word received in the ten runs equals the model's, on RTL and both netlists | sign-2, bench and gatesim |
| RTL against the final netlist | proved equal | open: 63 of 4,781 registers (the CORDIC angle registers' folded constant bits) | sign-2 |
| Outline | 2:1, 52% at RTL freeze | 2,921.28 × 1,459.08 µm core, fixed at freeze | spec, Floorplan |
| Size | about 33,000 cells | 45,330 logic cells (sign-off `size`, limit 99,000) | sign-2 |
| Bit slices | ≤ 5 µm from site | 1,022 registers, 0.000 µm after placement and after routing | sign-2 |
| Pins, layers | samples and trace in west, stream and trace out east, AXI4-Lite south, none north; signals Metal1 to Metal5 | `scripts/check_floorplan.tcl` passed; sign-off `routing` passed | sign-2 |
| Static IR drop | ≤ 3% per rail | 0.05% (0.60 mV), fed at the assumed TopMetal2 crossings | sign-2 |
| Scan | eight chains, chain 7 on `cfg_clk` | 7 × 584/585 and 625 flops; flush passes on the final netlist | sign-2 |
| DRC, LVS | clean | both clean (DRC with the extra rules) | sign-2 |
| Power (workload, typical) | | 72.9 mW, 43.2 mW of it in the macros | sign-2 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: `rtl` open | sign-2 |

## Status

Closed: the specification, the reference model, the full-size RTL (frozen),
the testbench with its ten runs, coverage, mutants and planted faults on the
RTL and gate-level simulation of both netlists, the constraints for both
modes, and the flow to GDS with scan chains, clock trees, routing and a hold
ECO stage on the routed database. Timing at every corner and mode, DRC, LVS,
antennas, power and IR drop pass sign-off.

Open, and listed in `signoff/pending`: the `rtl` check, which cannot pair the
CORDIC angle registers whose constant bits synthesis folds. The RTL change
that carries only the varying bits, and a new run, are the next step. The
design is not signed off.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ihp-sg13g2 platform, the IHP SG13G2 kit in
`$PDK_ROOT`, Verilator, Yosys, OpenROAD, KLayout, Python 3 with pytest, jq.

| Command | What it does |
|---|---|
| `make test` | The continuous-integration suite: model tests, testbench with coverage, mutants and planted faults, flow through detailed placement with its checks, `signoff run --early`, the scan chain walk, and the floorplan and chain checks failing on bad inputs. `.ci/run` installs pytest and calls it. |
| `make cases` | Regenerates `tests/cases` from the model. |
| `make bench` | The ten testbench runs on the RTL through the sign-off command. |
| `make place` | The flow through detailed placement, the slice check and placed timing. |
| `make views` | The hand-off views of the final layout in `build/flow/views`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC. |
| `make signoff` | The whole flow to GDS, then every sign-off check in both modes and the project's own checks (scan flush, four-state simulation, chain walk, floorplan, TopMetal2, IR-drop feed points). |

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
