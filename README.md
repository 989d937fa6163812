# OKANOGAN-PGC

OKANOGAN-PGC is the phase-generated-carrier range-bin demodulator of a coherent
DAS interrogator. It takes two range bins per 100 MHz clock from the ADC
interface, mixes each sample with the first and second harmonic of the laser
modulation, integrates every bin over M shots in SRAM, and turns each
integrated vector into a 24-bit phase word (low-pass, complex product with
the previous vector, 16-iteration CORDIC) on an AXI4-Stream output. It also
carries the raw-trace recorder's 128-bit bus through two register stages. The
block is one flat IHP SG13G2 partition, `okanogan_pgc`, with six SRAM macros.

![routed layout of release 2.0](runs/signoff-11.png)

The picture is the layout of release 2.0: the lane RAMs at the west of both
rows, the state banks at the east, the logic in the central band, and the
TopMetal1 supply straps across the whole block.
White squares mark the 60 spare cell clusters.

## Releases

| Release | Revision | Commit | Made by | Sign-off |
|---|---|---|---|---|
| 1.0 | 1 | `e2036ae` | the flow (`make signoff`, run sign-5) | rel-1: SIGNOFF PASS with `--release` |
| 1.1 | 2 | `de56c6d` | an ECO on the routed database of 1.0 | sign-7: SIGNOFF PASS on both configurations; rel-2: SIGNOFF PASS with `--release` |
| 1.2 | 3 | `2fdb2dc` | an ECO on the routed database of 1.1 | sign-9: SIGNOFF PASS on the three configurations; rel-3: SIGNOFF PASS with `--release` |
| 1.3 | 4 | `dbf710e` | an ECO on the routed database of 1.2 | sign-10 and sign-10b: SIGNOFF PASS on the four configurations (release 1.2's again alone after running out of memory); rel-4: SIGNOFF PASS with `--release` |
| 2.0 | 5 | `5955cf1` | the flow, rebuilt from the revision 5 RTL (`make signoff`, run sign-11) | sign-11: SIGNOFF PASS, 32 passed; rel-5: SIGNOFF PASS with `--release`, 32 passed |
| 2.1 | 5 | in progress | the flow, on the release 2.0 design with its behaviour unchanged | none yet: sign-12 (`make signoff` in a fresh clone at `be69709`) failed on one clock leaf driving 9 loads, fixed at `dbe2445` |

Release 2.0 is the current release. It was built again from RTL and takes
the place of release 1.3 in the chip, with release 1.3's pins and outline
(`make lef-compare`). Each release is the commit in the table, and the
history carries no tags. The ECO files of releases 1.1 to 1.3 and their
recorded figures left the tree at the fold and stand at `dbf710e`. The
release history gives each revision's change of behaviour, how each release
was built and can be rebuilt, and the targets and results of every release.

## Targets and results, release 2.0

Figures from run sign-11 (`make signoff` in a fresh clone at `5955cf1`)
unless another run is named. The release history has the full tables of
every release, and the record of run sign-11 compares release 2.0 with
release 1.3.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 10 ns; the plan: no worse than release 1.3's +0.354 ns | setup WNS +0.254 ns, extracted, 5% OCV, both modes; plan **missed** | sign-11 |
| Hold, every corner and mode | ≥ 0 | +0.246 ns slow, +0.147 ns typical, +0.048 ns fast | sign-11 |
| Throughput | 2.0 bins per cycle | 2.000 | sign-11, bench run workload |
| Latency, port to port | ≤ 26 cycles | 23 | sign-11, every bench run |
| Bit-exact to the model | every word | every word of the twelve bench runs equals the revision 5 model's, on the RTL and both netlists | sign-11 (bench, gatesim) |
| Size | about 33,000 cells | 50,679 logic cells; 102,635 with abc's buffers (sign-off's bar of 99,000 counts cells without buffers and ties) | sign-11 (`size`) |
| Bit slices and trace registers | ≤ 5 µm from site | 1,232 registers, 0.000 µm | sign-11 (`check_slices.tcl`) |
| Static IR drop | ≤ 3% per rail | 0.061% on VDD, 0.046% on VSS | sign-11 |
| Scan | eight chains, chain 7 on `cfg_clk`; the plan: 73.1 mm or less | 77.4 mm between flops, plan **missed** by 4.3 mm; flush passes | sign-11 |
| DRC, LVS | clean | both clean, DRC with the kit's extra rules | sign-11 |
| Power (workload, typical) | the plan: 74.67 mW | 75.60 mW, plan **missed** by 0.93 mW | sign-11 |
| Clock-path slew | 0.17 ns at slow and fast, 150 ps at typical | worst 151.6 ps slow, 104.2 ps typical, 78.7 ps fast, both modes | sign-11 (`clock-tree-check`) |
| Skew and insertion delay (func, slow) | the plan: spread ≤ 0.40 ns, latest ≤ 2.95 ns, `clk` mean ≤ 2.70 ns | `clk` spread 0.476 ns, plan **missed**; `cfg_clk` 0.142 ns; latest 2.869 ns; mean 2.584 ns | sign-11 (`clock-tree-check`) |
| Port registers | within 0.5 ns of the mean clock arrival | at most 0.281 ns | sign-11 (`clocks`) |
| Spare cells | every standard cell within 250 µm of a cluster | 60 clusters, farthest cell 246.4 µm | sign-11 (`spare-cells-check`) |
| Abstract against release 1.3 | same pins, shapes and outline | 0 differences | sign-11 (`lef-compare`) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 32 passed; with `--release`, 32 passed | sign-11, rel-5 |

## Open items

Release 2.0 is signed off, with every own check passed (run sign-11).
Nothing that sign-off checks is pending. Four targets of the release 2.0
plan, none of them a locked limit, stand in `signoff/pending` with their
figures and causes:

| Key | Measured (sign-11) | Plan |
|---|---|---|
| `plan-2.0:setup` | +0.254 ns | +0.354 ns |
| `plan-2.0:power` | 75.60 mW | 74.67 mW |
| `plan-2.0:scan_path` | 77.4 mm | 73.1 mm |
| `plan-2.0:clk_spread` | 0.476 ns | 0.40 ns |

Design review rows 30, 34, 39 and 40 are open, and rows 37 and 38 are fixed
in part (design review, and the release history for their state at release
2.0). Metal density is not checked, because the block has no fill of its
own and the chip's fill must cover it.

## Known weaknesses

None of these is reported by a check.

- With `HOLD` set, the hold is judged on the unfiltered input and loses the
  low-pass's noise gain. At `K` = 4 it helps only from about 10 dB of input
  SNR per dump (design review row 30).
- With `HOLD` set, the flag of a word judges its own low-pass, not the
  stored state, so the first clear word after flagged words that were not
  held can step against a weak vector (row 34).
- The sign-off bench takes at most twelve runs. `THRESHOLD` raised during a
  fade, the half-turn step of a signal that never fades and the M = 32 run
  with three lanes are model tests only.
- The revision 5 planted faults were first caught in the opening part of the
  `hold` run, so it is not known whether its newer sections alone would
  catch them. The `HOLD`, state-hold and input-fade logic kept from
  revisions 2 to 4 has no planted fault of its own.
- The spare flops are outside the scan chains, so neither they nor a flop
  that an ECO takes from them is scan-tested.
- The clock-tree repair does not check the 100 µm limit on its delay cells'
  output nets. Only the routed layout's repair enforces it.
- The clock-tree check fails on the slew limits only. It reports the spread
  and latest-arrival targets.
- The routed layout's repair makes one round. Its setup of +0.486 ns fell to
  +0.254 ns once the changed nets were routed, and a second round read
  +0.359 ns as a trial (record of run sign-11).
- The clock trees take 14.17 mW of the workload's 75.60 mW, 2.0 mW more than
  in release 1.3, about 0.30 mW of it in the spare flops' clock pins (row 39).
- The flow skips the stock repair at global route, whose incremental route
  did not end on the release 2.0 layout.
- The IR-drop figure rests on an assumed chip TopMetal2 grid (straps every
  150 µm).
- The kit's SRAM fast view is at -55 C against the cells' -40 C, so the
  fast-corner figures on macro paths are estimates.
- Both extraction corners scale the kit's one set of rules (1.12 and 0.88),
  as sign-off does.
- Six of the `rtl` check's 16,785 compare points rest on random cycles, not
  on the proof (rel-5).

## Build and test

CI runs `.ci/run`, which checks the tools, installs pytest in a venv under
`build/ci` and calls `make test`. `make signoff` builds and signs off the
release from a clean checkout. It passes on SIGNOFF PASS, and on SIGNOFF
OPEN where every failure is on the pending list, but only SIGNOFF PASS is
signed off.

| Command | What it does |
|---|---|
| `make test` | The CI suite: model tests, the sign-off bench with coverage, mutants and planted faults, the preflight check, the `LANES` = 1 and 3 runs, the flow through detailed placement with its checks, `signoff run --early`, the spare cell and scan chain checks, and the preflight, spare cell, scan chain, slice and floorplan checks failing on bad inputs. |
| `make signoff` | The preflight check, the flow to GDS, the views, every check of `signoff/okanogan_pgc.toml` and the project's own checks. |
| `make own-checks` | The project's own checks on the final layout, each run even if another fails. |
| `make place`, `make early` | The flow through detailed placement with the slice check and placed timing, or with `signoff run --early`. |
| `make bench`, `make coverage`, `make mutants` | The testbench on the RTL through the sign-off command. |
| `make lanes` | The testbench at `LANES` = 1 and 3 against the model. |
| `make cases` | Regenerates `tests/cases` from the model. |
| `make views`, `make views-commit` | The hand-off views of the final layout, and the copy of the LEF and Liberty views into `views/` with the pin table. |
| `make preflight` | Names any tool, Python module or kit folder that `make signoff` needs and does not find. |

Each own check is seen to fail once on a bad input (verification plan,
Checks on the netlist and layout).

## Tools

The project needs the machine's `signoff` command (version 1.6d, the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and OpenSTA
(`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module, Python 3 with PyYAML and pytest, git, jq, patch and GNU make.
The abstract check reads release 1.3's LEF from `dbf710e` with git, so the
clone must hold the history back to that commit. ImageMagick's `convert`
scaled the pictures in `runs/`.

## Records and repository

Every figure above names the run that made it. `runs/` holds the table of
runs and the record of each run that decided something, and files of the
earlier releases that left the tree stay at their release commits.

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes and pin table, verification plan, design review, release history |
| `runs/` | The table of runs, a record of each run that decided something, and the recorded figures of release 2.0 (run sign-11a2) that sign-off's `record` check compares with |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `views/` | The LEF and Liberty views of release 2.0 |
| `rtl/` | Verilog, one module per file |
| `tb/` | The self-checking testbench |
| `model/` | The bit-exact reference model and the case generator |
| `tests/` | The model's tests, the generated cases, the planted faults and the bad inputs of the own checks |
| `constraints/` | SDC for the functional and shift modes and for the flow |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | The project's own checks |
