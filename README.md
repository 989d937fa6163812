# OKANOGAN-PGC

OKANOGAN-PGC is the phase-generated-carrier range-bin demodulator of a coherent
DAS interrogator. It takes two range bins per 100 MHz clock from the ADC
interface, mixes each sample with the first and second harmonic of the laser
modulation, integrates every bin over M shots in SRAM, and turns each
integrated vector into a 24-bit phase word (low-pass, complex product with
the previous vector, 16-iteration CORDIC) on an AXI4-Stream output. It also
carries the raw-trace recorder's 128-bit bus through two register stages. The
block is one flat IHP SG13G2 partition, `okanogan_pgc`, with six SRAM macros.

![routed layout of release 3.1](runs/signoff-14.png)

The picture is the layout of release 3.1: the lane RAMs at the west of both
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

Release 2.0 is the last signed-off release. Releases 2.1, 3.0 and 3.1 are
not signed off: release 2.1 misses the project's setup goal, release 3.0
stands open on the setup goal and the parasitics check, and release 3.1
fails the gate-level simulation of one bench run and stands open on the
rows of the open items below. Release 3.0 mends three faults of revision
5, and release 3.1 one of revision 6, a write that a reset cuts acting
without the handshake that the master sees (release history). Release 3.1
is the design to take further once design review row 55 is mended.
Every layout since 2.0 takes the place of release 1.3 in the chip, with
release 1.3's pins and outline (`make lef-compare`). Each release is the
commit in the table, and the history carries no tags. The ECO files of
releases 1.1 to 1.3 and their recorded figures left the tree at the fold and
stand at `dbf710e`. The release history gives each revision's change of
behaviour, how each release was built and can be rebuilt, and the targets
and results of releases 1.0 to 3.0.

## Targets and results, release 3.1

Figures are those of the layout of run sign-19, a fresh clone at `caca7b8`
whose flow was run again from the routed repair at `fe9ace3` and `956d61c`,
with its recorded figures by sign-19r and its sign-off by `make signoff` at
`6bc81aa` in the same clone, run sign-20 (record of runs r7-1 to sign-20).

| Target | Specification or plan | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 10 ns; the project's goal +0.354 ns | setup WNS 0 ns, extracted, 5% OCV, both modes, at the inputs of the reset latches, which borrow; goal **missed** on that figure. Outside those pins sign-off's setup report reads +0.297 ns between registers, +0.475 ns at the ready outputs and +0.430 ns to an antenna diode's input | sign-19r, sign-20 |
| Hold, every corner and mode | ≥ 0 | +0.250 ns slow, +0.145 ns typical, +0.073 ns fast | sign-19r, sign-20 |
| Workload power, typical | the project's goal 74.67 mW | 67.14 mW (clock trees 9.19 mW) | sign-19r, sign-20 |
| Throughput, latency | 2.0 bins per cycle, ≤ 26 cycles | 2.000, 23 | sign-19r (bench) |
| Size | about 33,000 cells | 50,501 logic cells, 5,012 registers | sign-19r |
| Scan | eight chains; the plan: 76.3 mm or less, no hop buffer | 70.8 mm between flops, no hop buffer | sign-19 (stitch) |
| Clock-path slew | 0.17 ns at slow and fast, 150 ps at typical | worst tree pin 136.2 ps slow, 88.7 ps typical, 70.8 ps fast | clock-tree check on sign-19's layout |
| Skew and insertion (func, slow) | the plan: `clk` spread ≤ 0.40 ns, latest ≤ 2.95 ns | spread 0.685 ns, latest 3.043 ns, mean 2.579 ns; both **missed** | clock-tree check on sign-19's layout |
| Spare cells | same 60 clusters, contents and grid; every cell within 250 µm | 60 clusters, 1,620 cells and a clock gate each; farthest cell 245.3 µm | spare-cells check on sign-19's layout |
| Abstract against release 1.3 | same pins, shapes and outline | the LEF equals release 3.0's, which equals 1.3's | sign-19 views, `make lef-compare` in sign-20 |
| Port registers | within 0.5 ns (`clk`) and 0.6 ns (`cfg_clk`) of the mean clock arrival | at most 0.468 ns (`clk`), 0.100 ns (`cfg_clk`) | sign-19r (`clocks`) |
| Static IR drop | ≤ 3% per rail | 0.051% on VDD (0.61 mV), 0.043% on VSS (0.52 mV) | sign-20 |
| DRC, LVS | clean | both clean, DRC with the kit's extra rules (862 rules); LVS compared 67,177 nets | sign-20 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 29 passed, `gatesim` failed (resets run, both netlists), the setup goal open; every own check passed | sign-20 |

## Open items

Run sign-20 ended SIGNOFF FAIL: the gate-level simulation check failed
before its rows were on the pending list. They were added after that run
(`7cc4797`), so `make signoff` at the last commit ends SIGNOFF OPEN if it
repeats sign-20's results; that run has not been made. Release 3.1 stands in
`signoff/pending` with these rows, each with its figure and cause:

- The setup goal (`okanogan_pgc:goals:setup_slack_ns`). Sign-off's figure
  is the worst setup slack, 0 ns, which lies at the inputs of the two reset
  latches: the release arrives after the latch has opened, and the timer
  reports the time that the latch borrows as zero slack. Outside those pins
  sign-off's setup report reads +0.297 ns between registers, below the goal
  of +0.354 ns, +0.475 ns at the ready outputs and +0.430 ns to an antenna
  diode's input.
- The gate-level simulation of the bench's `resets` run
  (`okanogan_pgc:gatesim:synth/test=resets` and `final/test=resets`). It
  fails on both netlists at edge 5936, after a `cfg_rst_n` fall at `clk`
  edge 5913, where the RTL passes (run sign-20). Revision 7 opens the
  configuration reset latch with `cfg_clk`, so it closes at a falling edge
  of `cfg_clk`, which is a rising edge of `clk`, and the bench drops
  `cfg_rst_n` there. The specification gives such a fall either count; the
  simulation without delays takes the other one than the RTL (design review
  row 55). A `clk`-phase latch ahead of the `cfg_clk`-phase latch would close
  that window at a falling edge of `clk`; it needs a new layout. Until then
  the chip must keep `cfg_rst_n` from falling at a falling edge of
  `cfg_clk` (integration notes, Resets).
- The two clock targets of the plan (`plan-2.1:clk_spread`,
  `plan-2.1:clk_latest`). On release 3.1's layout the `clk` register spread
  is 0.685 ns against 0.40 ns and the latest arrival 3.043 ns against
  2.95 ns, at the slow corner in the functional mode (clock-tree check on
  sign-19's layout), for the causes that the record of release 2.1 gives.

The parasitics rows of release 3.0 left the list: the extractor's open pin
on a spare tie net does not occur on this layout, and the check passed at
every corner (sign-19r).

The routed layout's repair ran two rounds (+0.264 and +0.296 ns of setup
outside the latch inputs, by the flow's extraction) and stopped in round 3,
whose `repair_design` failed on RSZ-0074, a net whose incremental global
route reached one of its two pins; the flow then keeps the best round.
Neither round reached the stage's target of +0.37 ns.

Design review rows 30 and 42 are open, rows 44 and 45 are fixed in part
(the drop counter's saturation and the opened spare gate), and rows 37 and 38
are fixed in part. Row 39 is fixed by the spare gates and row 34 is accepted.
Of revision 6's rows, 47, 48, 50 and 51 are fixed, 49 is fixed in the
specification with no test, and 52 is fixed in part (`make reset-reach`
does not walk from the AXI inputs). Of revision 7's rows, 53 and 54 are
fixed and 55 is open (above).
Metal density is not checked, because the block has no fill of its own and
the chip's fill must cover it.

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
  (antenna diode inputs), where it counts the latch's 2.4 ns of clock
  latency with nothing to offset it. The tightest of them, `ANTENNA_23/A`,
  reads +0.430 ns (sign-19r).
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
- `INFO` still reads revision 5 in releases 3.0 and 3.1, because the
  sign-off testbench checks that value, so a host cannot tell revisions 6
  and 7 from revision 5 by the register.
- That a master which keeps its valid signals to its edge sees the
  handshake exactly when a write that `cfg_rst_n` cuts acts rests on
  zero-delay benches (`tests/test_cut_handshake.py`,
  `tests/test_reset_phase.py`) and on sign-off's timing of the 10.0 ns
  bound from the configuration latch, not on a gate-level simulation with
  delays. For a master that drops its valid signals with the reset in the
  last half `cfg_clk` cycle, whether the write acts is free (interface,
  Requests that meet).
- The reset phase and cut handshake benches simulate the RTL without delays
  and keep their resets off clock edges, so neither showed design review
  row 55; only sign-off's gate-level simulation, which CI does not run, did.
- The cut handshake bench was seen to fail on release 3.0's RTL (26 of 46
  cases) once, by hand; the suite checks its failure on the current RTL with
  the ready outputs taken from the synchronizer.
- The 10.0 ns bound from the configuration latch to the ready outputs is
  counted from the latch's clock pin (`-ignore_clock_latency`), because the
  timer drops the output delay's reference-pin latency from a bound to a
  port. It does not see the difference between the latch's clock latency
  and the reference pin's, both on the `cfg_clk` tree.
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
| `make test` | The CI suite: model tests (with the FIFO pause, normalization, reset phase, cut handshake and drop counter benches), the sign-off bench with coverage, mutants and planted faults, the reset-reach check and its three failing cases, the preflight check, the `LANES` = 1 and 3 runs, the flow through detailed placement with its checks, `signoff run --early`, the spare cell checks (with an opened spare gate) and scan chain checks, and the preflight, spare cell, scan chain, slice and floorplan checks failing on bad inputs. |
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
| `runs/` | The table of runs, a record of each run that decided something, and the recorded figures of release 3.1's layout (run sign-19r) that sign-off's `record` check compares with |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `views/` | The LEF and Liberty views of release 3.1's layout (run sign-19) |
| `rtl/` | Verilog, one module per file |
| `tb/` | The self-checking testbench |
| `model/` | The bit-exact reference model and the case generator |
| `tests/` | The model's tests, the generated cases, the planted faults and the bad inputs of the own checks |
| `constraints/` | SDC for the functional and shift modes and for the flow |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | The project's own checks |
