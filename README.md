# OKANOGAN-PGC

OKANOGAN-PGC is the phase-generated-carrier range-bin demodulator of a coherent
DAS interrogator. It takes two range bins per 100 MHz clock from the ADC
interface, mixes each sample with the first and second harmonic of the laser
modulation, integrates every bin over M shots in SRAM, and turns each
integrated vector into a 24-bit phase word (low-pass, complex product with
the previous vector, 16-iteration CORDIC) on an AXI4-Stream output. It also
carries the raw-trace recorder's 128-bit bus through two register stages. The
block is one flat IHP SG13G2 partition, `okanogan_pgc`, with six SRAM macros.

![routed layout of release 3.2](runs/signoff-15.png)

The picture is the layout of release 3.2: the lane RAMs at the west of both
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
| 2.1 | 5 | `6f90e7b` (not signed off) | the flow, on the release 2.0 design with its behaviour unchanged | sign-14: SIGNOFF OPEN, 31 passed, the setup goal open (signoff/pending) |
| 3.0 | 6 | `ff9682b` (not signed off) | the flow, rebuilt from the revision 6 RTL (run sign-17, built again by sign-18) | sign-18: SIGNOFF OPEN, 29 passed, the setup goal and the parasitics check open (signoff/pending) |
| 3.1 | 7 | `6bc81aa` (not signed off) | the flow, rebuilt from the revision 7 RTL (run sign-19) | sign-20: SIGNOFF FAIL, 29 passed, `gatesim` failed on the `resets` run (design review row 55), the setup goal open (signoff/pending) |
| 3.2 | 8 | `5f5e6d7` (not signed off) | the flow, rebuilt from the revision 8 RTL (run sign-22) | sign-23 (`make signoff` at `5f5e6d7`): not finished in the session; by then 26 checks had passed, `gatesim`, `equiv`, `rtl`, `lvs` and `ir` among them, and `electrical` stood open on its pending rows, with DRC, faults, levels, goals, record and the own checks still to come |

Release 2.0 is the last signed-off release. Releases 2.1 to 3.2 are not
signed off: release 2.1 misses the project's setup goal, release 3.0 stood
open on the setup goal and the parasitics check, release 3.1 failed the
gate-level simulation of one bench run, and release 3.2 stands open on the
rows of the open items below. Release 3.0 mends three faults of revision 5,
release 3.1 one of revision 6, a write that a reset cuts acting without the
handshake that the master sees, and release 3.2 one of revision 7, a
configuration reset held for a whole `cfg_clk` cycle (release history).
Release 3.2 is the design to take further.
Every layout since 2.0 takes the place of release 1.3 in the chip, with
release 1.3's pins and outline (`make lef-compare`). Each release is the
commit in the table, and the history carries no tags. The ECO files of
releases 1.1 to 1.3 and their recorded figures left the tree at the fold and
stand at `dbf710e`. The release history gives each revision's change of
behaviour, how each release was built and can be rebuilt, and the targets
and results of releases 1.0 to 3.1.

## Targets and results, release 3.2

Figures are those of the layout of run sign-22, a fresh clone at `6759190`
whose flow was run again from the clock tree stage at `03a7890`, with its
recorded figures by sign-22r (sign-off's figure checks with `--record` at
`59b27e0`) and the gate-level simulation by gsim22b (record of runs
r8-function to sign-23). The clock-tree and spare-cells checks of this
layout run in `make signoff` (run sign-23), which did not finish in the
session, so those rows still give release 3.1's figures and say so.

| Target | Specification or plan | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 10 ns; the project's goal +0.354 ns | setup WNS 0 ns, extracted, 5% OCV, both modes, at the inputs of the latches whose data arrives after they open, which borrow; goal **missed** on that figure. Outside those pins sign-off's setup report reads +0.354 ns between registers (0.3537 ns), +0.442 ns at the ready outputs, +0.390 ns from the configuration latch to the table's clock gates and +0.401 ns to an antenna diode's input | sign-22r |
| Hold, every corner and mode | ≥ 0 | +0.237 ns slow, +0.138 ns typical, +0.069 ns fast | sign-22r |
| Workload power, typical | the project's goal 74.67 mW | 67.95 mW (clock trees 10.07 mW) | sign-22r |
| Throughput, latency | 2.0 bins per cycle, ≤ 26 cycles | 2.000, 23 | sign-22r (bench) |
| Size | about 33,000 cells | 50,336 logic cells, 5,014 registers | sign-22r |
| Gate-level simulation | every bench run on both netlists | 24 of 24 runs passed, `resets` included | gsim22b |
| Electrical | Liberty's and the SDC's limits | one pin over: the state sram output `u_backend.g_state[0].u_state_ram.u_sram/A_DOUT[11]` drives 71.73 fF at slow and 64.51 fF at typical against 64 fF; **open** | sign-22r |
| Clock arrivals (func, slow) | the chip balances on the mean | mean 2.652 ns (`clk`), 2.715 ns (`cfg_clk`), 2.652 ns (`clk_mid`, the configuration latch) | sign-22r |
| Port registers | within 0.5 ns (`clk`) and 0.6 ns (`cfg_clk`) of the mean clock arrival | at most 0.421 ns | sign-22r (`clocks`) |
| Skew and insertion (func, slow) | the plan: `clk` spread ≤ 0.40 ns, latest ≤ 2.95 ns | not measured on this layout; release 3.1: spread 0.685 ns, latest 3.043 ns, both **missed** | clock-tree check on sign-19's layout |
| Spare cells, scan, clock-path slew | as release 3.1 | not measured on this layout | — |
| Abstract against release 1.3 | same pins, shapes and outline | the LEF equals release 3.1's, which equals 1.3's | sign-22 views |
| Static IR drop, DRC, LVS | ≤ 3% per rail; clean | IR and LVS passed; DRC did not finish | sign-23 (not finished) |
| Sign-off | SIGNOFF PASS | not reached: sign-23 did not finish (24 checks passed, `electrical` open, DRC unfinished); the setup goal is open | sign-22r, sign-23 |

## Open items

Release 3.2 has not been through a whole `make signoff`. Run sign-23,
`make signoff NUM_CORES=8 SIGNOFF_THREADS=14` at `5f5e6d7` in sign-22's
clone with every flow stage kept, did not finish in the session. When the
session ended, 26 of its checks had passed (`rebuilt`, `design`, `bench`,
`size`, `placement`, `structure`, `antenna`, `parasitics`, `slack`, `grid`,
`coverage`, `corners`, `crossings`, `macros`, `mutants`, `equiv`,
`constrained`, `clocks`, `exceptions`, `sdc`, `gatesim`, `power`,
`routing`, `rtl`, `ir` and `lvs`), `electrical` stood OPEN on its pending
rows, and the kit's DRC had been running for over an hour; faults, levels,
goals, record and the project's own checks of the final layout had not
run. `signoff/pending` holds these rows, each with its figure and
cause:

- The setup goal (`okanogan_pgc:goals:setup_slack_ns`). Sign-off's figure
  is the worst setup slack, 0 ns, at the inputs of the latches whose data
  arrives after they open (the core reset latch, the ready outputs' latch
  `u_ready_reset.u_first` and the `clk_mid` gate's phase latch), which
  borrow. Outside those pins the worst path between registers reads
  +0.3537 ns, 0.3 ps under the goal of +0.354 ns.
- The capacitance of one state sram output
  (`okanogan_pgc:electrical:capacitance/...`, four items): `A_DOUT[11]` of
  `u_backend.g_state[0].u_state_ram.u_sram` drives 71.73 fF at slow and
  64.51 fF at typical against the macro's 64 fF. The flow's repairs left
  that net unbuffered; a buffer at the pin, by an ECO on the routed
  database, would mend it.
- The two clock targets of the plan (`plan-2.1:clk_spread`,
  `plan-2.1:clk_latest`), with release 3.1's figures until the clock-tree
  check runs on this layout.

Issue 36 asked for the layout to be signed off again with `make signoff`
from a clean checkout; that run is the one left to make, in the next
session, together with the ECO for the sram pin.

The routed layout's repair kept its round 1 (+0.354 ns of setup outside the
latch inputs by the flow's extraction); round 2's `repair_design` stopped on
RSZ-0074.

Design review rows 30 and 42 are open, rows 44 and 45 are fixed in part
(the drop counter's saturation and the opened spare gate), and rows 37 and 38
are fixed in part. Row 39 is fixed by the spare gates and row 34 is accepted.
Of revision 6's rows, 47, 48, 50 and 51 are fixed, 49 is fixed in the
specification with no test, and 52 is fixed in part (`make reset-reach`
does not walk from the AXI inputs). Of revision 7's rows, 53 and 54 are
fixed, and 55 is fixed in revision 8. Of revision 8's rows, 56 to 58 are
fixed and 59 is fixed in the flow and open in the timer.
No scripts or patches of ECOs or metal changes became unneeded with this
layout. Metal density is not checked, because the block has no fill of its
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
- The routed layout's repair runs in rounds but does not converge: each
  round repairs with the old parasitics of the nets that it changes, and
  routing them lost 0.17 ns in sign-19's first round (+0.435 ns repaired,
  +0.264 ns once routed and extracted). From round 2 or 3 on, its repair
  can stop on RSZ-0074 (a net whose incremental global route misses a pin),
  which ends the rounds on the best one. The rounds judge setup without the
  reset latches' inputs; the clock-tree repair still judges it by the worst
  slack, which those inputs hold at zero.
- The 5.0 ns bound on the core latch's paths also reaches unclocked pins
  (antenna diode inputs), where it counts the latch's clock latency with
  nothing to offset it. The tightest of them, `ANTENNA_27/A`, reads
  +0.401 ns (sign-22r).
- On release 3.0's layout the hold repair put delay cells of 0.6 to 1.2 ns
  on the carrier table's select tree for the paths from the table registers
  in the `cfg_clk` domain, which carry 0.55 ns of hold uncertainty between
  the clocks, and the same cells lay on the `turn_q` paths. Release 3.1 has
  1,363 hold buffers against 1,626; its table select tree was not examined.
- The spare flops' clock gates hang on the nearest tree net with a free
  load, so one spare flop is clocked 0.58 ns after the edge, and the Liberty
  model's earliest clock arc (0.519 ns) is that spare flop's.
- The register lockstep of release 2.1 (at `6f90e7b`) was a simulation
  over the twelve bench runs, not a proof of the five enables that release
  2.1 added; only the drop counter's saturation has a bench of its own
  (design review row 44). Revision 6 changes behaviour, so the lockstep
  against release 2.0 no longer applies and runs neither in CI nor in
  `make signoff`; `make register-loads` stops on the reset latches.
- `INFO` still reads revision 5 in releases 3.0 to 3.2, because the
  sign-off testbench checks that value, so a host cannot tell revisions 6
  to 8 from revision 5 by the register.
- That a master which keeps its valid signals to its edge sees the
  handshake exactly when a write that `cfg_rst_n` cuts acts rests on
  zero-delay benches (`tests/test_cut_handshake.py`,
  `tests/test_reset_phase.py`, `tests/test_reset_latch.py`) and on
  sign-off's timing of the ready outputs' paths, not on a gate-level
  simulation with delays. For a master that drops its valid signals with
  the reset in the last quarter of a `cfg_clk` cycle, whether the write acts
  is free, and a fall in the high half of `clk` after the middle edge may
  show a handshake that changes nothing (interface, Requests that meet).
- The 9.2 ns bound from the configuration latch to the ready outputs is
  counted from the latch's clock pin (`-ignore_clock_latency`), because the
  timer drops the output delay's reference-pin latency from a bound to a
  port. The clock-tree repair brings that latch's clock to the mean arrival
  of `cfg_clk`, from which the output delay counts, and reports the gap;
  the timer does not check it.
- The latch ahead of the `clk_mid` gate takes `cfg_clk` as data. Its fan-in,
  the `cfg_clk` port's delay chain and tree, is kept from both timing
  repairs, whose undo fails on the tree's non-default rule (ODB-0445).
- Survivor 11 of sign-off's mutant draw on the first revision 8 RTL (the
  phase latch held open) survives any bench without skew between the
  clocks; `tests/test_reset_latch.py` catches it with `cfg_clk` 0.3 ns ahead
  of `clk`, a bench that sign-off's mutant check does not run.
- `make reset-reach` walks the RTL from the reset synchronizers only. That
  a master dropping its valid signals with the reset cannot move an enable
  near the edge rests on the reset phase bench, a zero-delay simulation, and
  on the request registers' structure, not on a structural check.
- Two surviving mutants, on `bresp_q`'s reset and load condition, are
  equivalent: BRESP is read only with BVALID, and the request registers hold
  while a response waits.
- Row 34 was accepted on the crawl section, its mildest case; the lock
  section and row 30's noisy fades have stored levels down to 0.3 of
  `THRESHOLD` (design review).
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
| `make test` | The CI suite: model tests (with the FIFO pause, normalization, reset phase, cut handshake, reset wait and drop counter benches, and the sign-off bench's `resets` run on the RTL against revision 7), the sign-off bench with coverage, mutants and planted faults, the reset-reach check and its three failing cases, the preflight check, the `LANES` = 1 and 3 runs, the flow through detailed placement with its checks, `signoff run --early`, the spare cell checks (with an opened spare gate) and scan chain checks, and the preflight, spare cell, scan chain, slice and floorplan checks failing on bad inputs. |
| `make signoff` | The preflight check, the flow to GDS, the views, every check of `signoff/okanogan_pgc.toml` and the project's own checks. |
| `make reset-reach` | No asynchronous path from either reset synchronizer to a clock-gate enable, a register's input or a port other than the five valid ports, on the RTL. |
| `make clock-power` | Power by group and clock arrivals by branch on a sign-off run's layout. |
| `make register-lockstep`, `make register-loads` | Release 2.1's measurements, which run at `6f90e7b`: the registers against release 2.0's RTL in every cycle of the twelve bench runs, and each register group's load fraction on the workload. |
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
| `runs/` | The table of runs, a record of each run that decided something, and the recorded figures of release 3.2's layout (run sign-22r) that sign-off's `record` check compares with |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `views/` | The LEF and Liberty views of release 3.2's layout (run sign-22) |
| `rtl/` | Verilog, one module per file |
| `tb/` | The self-checking testbench |
| `model/` | The bit-exact reference model and the case generator |
| `tests/` | The model's tests, the generated cases, the planted faults and the bad inputs of the own checks |
| `constraints/` | SDC for the functional and shift modes and for the flow |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | The project's own checks |
