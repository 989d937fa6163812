# OKANOGAN-PGC

OKANOGAN-PGC is the phase-generated-carrier range-bin demodulator of a coherent
DAS interrogator. It takes two range bins per 100 MHz clock from the ADC
interface, mixes each sample with the first and second harmonic of the laser
modulation, integrates every bin over M shots in SRAM, and turns each
integrated vector into a 24-bit phase word (low-pass, complex product with
the previous vector, 16-iteration CORDIC) on an AXI4-Stream output. It also
carries the raw-trace recorder's 128-bit bus through two register stages. The
block is one flat IHP SG13G2 partition, `okanogan_pgc`, with six SRAM macros.

![routed layout of release 1.3](runs/signoff-10.png)

The picture is the layout of release 1.3: the lane RAMs at the west of both
rows, the state banks at the east, the logic in the central band, and the
TopMetal1 supply straps across the whole block. White squares mark the cells
that the ECO of release 1.3 added.

## Releases

| Release | Revision | Commit | Made by | Sign-off |
|---|---|---|---|---|
| 1.0 | 1 | `e2036ae` | the flow (`make signoff`, run sign-5) | rel-1: SIGNOFF PASS with `--release` |
| 1.1 | 2, adds `HOLD` | `de56c6d` | an ECO on the routed database of 1.0 (`eco/hold_phase.tcl`) | sign-7: SIGNOFF PASS on both configurations; rel-2: SIGNOFF PASS with `--release` |
| 1.2 | 3, a held word leaves its bin's state unwritten | `2fdb2dc` | an ECO on the routed database of 1.1 (`eco/rev3/hold_state.tcl`) | sign-9: SIGNOFF PASS on the three configurations; rel-3: SIGNOFF PASS with `--release` |
| 1.3 | 4, the fade of a word with `HOLD` set is judged on its input | `dbf710e` | an ECO on the routed database of 1.2 (`eco/rev4/input_fade.tcl`) | sign-10 and sign-10b: SIGNOFF PASS on the four configurations (release 1.2's again alone after running out of memory); rel-4: SIGNOFF PASS with `--release` |

Each release is the commit in the table. The history carries no tags.

Release 1.1 adds one setting, `HOLD` (bit 8 of register `K`): with it set, a
word whose fade flag is set keeps its bin's phase instead of adding a step
taken from a noisy vector. Release 1.2 also leaves the state of such a held
word's bin unwritten, so the next word steps from the last word that was not
held and a fade leaves no offset in the phase (design review row 18). `INFO`
reads the revision. In release 1.2, with `K` of 1 or more, a held bin can
stay held until `HOLD` is cleared (design review row 25). Release 1.3
removes that lock: with `HOLD` set, the fade of a word other than a first
dump is judged on its input vector rather than on the low-pass, so a held bin
is released at the first word whose input is at or above `THRESHOLD`.

The frozen sources of release 1.0 stay as they are, so `make` still rebuilds
the release 1.0 database, which sign-off passes under
`signoff/okanogan_pgc.toml`. The RTL, testbench and case changes of each later
revision are patches in `eco/` (revision 2), `eco/rev3/` and `eco/rev4/`
(revisions 3 and 4, each on top of the one before), which make applies to
copies of the project in `build/eco/src`, `build/eco3/src` and
`build/eco4/src`. Each ECO script finds what it needs in
the database of the release before by query, places new cells in fill near
the logic that they join, moves no cell of that release, routes only the
changed nets, and times each mode as sign-off does before and after. Each
release has its own sign-off configuration with the same locked limits, a
`[frozen]` table on the release before and goals from its plan:
`signoff/okanogan_pgc_eco.toml` (1.1), `signoff/okanogan_pgc_eco3.toml`
(1.2) and `signoff/okanogan_pgc_eco4.toml` (1.3). `runs/eco-1.rst` to
`runs/eco-3.rst` are the ECOs' records, `runs/signoff-7.rst`,
`runs/signoff-9.rst` and `runs/signoff-10.rst` those of the release runs.

## Targets and results, release 1.3

Figures from run sign-10 (`make signoff` in a fresh clone at `dbf710e`,
162 minutes for the four releases) unless another run is named. In that run
the four sign-off runs side by side ran out of memory and the release 1.2
run was stopped; it passed alone afterwards (sign-10b), and `make signoff`
now runs two configurations at a time (`runs/signoff-10.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 10 ns | setup WNS +0.354 ns, extracted, 5% OCV, both modes; the ECO costs 0.239 ns on the multiplier path | sign-10, eco-3 |
| Hold, every corner and mode | ≥ 0 | +0.217 ns slow, +0.133 ns typical, +0.077 ns fast | sign-10 |
| Throughput | 2.0 bins per cycle | 2.000 | sign-10, bench run workload |
| Latency, port to port | ≤ 26 cycles | 23 | sign-10, every bench run |
| Bit-exact to the model | every word | every word of the twelve bench runs (`hold` with its turn, fade, lock, return and first sections) equals the revision 4 model's, on the patched RTL and both netlists | sign-10 (bench, gatesim) |
| ECO netlist against the patched RTL | equal | `equiv` against the revision 4 RTL synthesized again, `rtl` against the revision 4 RTL: both pass | sign-10 |
| Release 1.2 unchanged | no pin, outline or placed cell changed | `frozen` passes (ports, pins, pin order, outline, placement), with the removed revision 2 gate listed | sign-10 |
| ECO goals | cells moved 0, cells added ≤ 111, cells removed ≤ 1, nets rerouted ≤ 600 | 0 moved, 111 added (and 22 antenna diodes, which the figure leaves out), 1 removed (the revision 2 gate on read data bit 17), 513 nets rerouted | sign-10 (`goals`) |
| Size | about 33,000 cells | 45,003 logic cells in the revision 4 RTL synthesized again; 91,168 with abc's buffers (limit 99,000) | sign-10 (`size`) |
| Bit slices and trace registers | ≤ 5 µm from site | 1,232 registers, 0.000 µm | sign-10 (`check_slices.tcl`) |
| Port registers | within 0.5 ns of the mean clock arrival | at most 0.156 ns | sign-10 (`clocks`) |
| Static IR drop | ≤ 3% per rail | 0.09% (1.08 mV), fed at the assumed TopMetal2 crossings | sign-10 |
| Scan | eight chains, chain 7 on `cfg_clk` | 6 × 585, 584 and 626 flops, 90.6 mm between flops; flush passes on the ECO netlist | sign-10 |
| DRC, LVS | clean | both clean, DRC with the kit's extra rules | sign-10 |
| Power (workload, typical) | | 73.2 mW, 43.2 mW of it in the macros | sign-10 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on the release 1.0, 1.1 and 1.3 configurations in one `make signoff`, whose release 1.2 run ran out of memory and passed again alone (sign-10b); and with `--release` on the release 1.3 configuration (33 checks passed) | sign-10, sign-10b, rel-4 |

## Targets and results, release 1.2

Figures from run sign-9 (`make signoff` in a fresh clone at `2fdb2dc`)
unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 10 ns | setup WNS +0.482 ns, extracted, 5% OCV, both modes | sign-9 |
| Hold, every corner and mode | ≥ 0 | +0.220 ns slow, +0.133 ns typical, +0.078 ns fast | sign-9 |
| Throughput | 2.0 bins per cycle | 2.000 | sign-9, bench run workload |
| Latency, port to port | ≤ 26 cycles | 23 | sign-9, every bench run |
| Bit-exact to the model | every word | every word of the twelve bench runs (`hold` with its turn, fade and lock sections) equals the revision 3 model's, on the patched RTL and both netlists | sign-9 (bench, gatesim) |
| ECO netlist against the patched RTL | equal | `equiv` against the revision 3 RTL synthesized again, `rtl` against the revision 3 RTL: both pass | sign-9 |
| Release 1.1 unchanged | no pin, outline or placed cell changed | `frozen` passes (ports, pins, pin order, outline, placement), with the removed revision 2 gate listed | sign-9 |
| ECO goals | cells moved 0, cells added ≤ 4, cells removed ≤ 1, nets rerouted ≤ 40 | 0 moved, 2 added (and two antenna diodes, which the figure leaves out), 1 removed (the revision 2 gate on read data bit 16), 19 nets rerouted | sign-9 (`goals`) |
| Size | about 33,000 cells | 44,907 logic cells in the revision 3 RTL synthesized again; 90,976 with abc's buffers (limit 99,000) | sign-9 (`size`) |
| Bit slices and trace registers | ≤ 5 µm from site | 1,232 registers, 0.000 µm | sign-9 (`check_slices.tcl`) |
| Port registers | within 0.5 ns of the mean clock arrival | at most 0.154 ns | sign-9 (`clocks`) |
| Static IR drop | ≤ 3% per rail | 0.09% (1.08 mV), fed at the assumed TopMetal2 crossings | sign-9 |
| Scan | eight chains, chain 7 on `cfg_clk` | as release 1.1 (6 × 579, 580 and 626 flops); flush passes on the ECO netlist | sign-9 |
| DRC, LVS | clean | both clean, DRC with the kit's extra rules | sign-9 |
| Power (workload, typical) | | 73.2 mW, 43.2 mW of it in the macros | sign-9 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on all three configurations from one `make signoff`, and with `--release` on the release 1.2 configuration (33 checks passed) | sign-9, rel-3 |

## Targets and results, release 1.1

Figures from run sign-7 (`make signoff` in a fresh clone at `de56c6d`)
unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 10 ns | setup WNS +0.484 ns, extracted, 5% OCV, both modes | sign-7 |
| Hold, every corner and mode | ≥ 0 | +0.219 ns slow, +0.133 ns typical, +0.078 ns fast | sign-7 |
| Throughput | 2.0 bins per cycle | 2.000 | sign-7, bench run workload |
| Latency, port to port | ≤ 26 cycles | 23 | sign-7, every bench run |
| Bit-exact to the model | every word | every word of the twelve bench runs (with `hold`) equals the revision 2 model's, on the patched RTL and both netlists | sign-7 (bench, gatesim) |
| ECO netlist against the patched RTL | equal | `equiv` against the patched RTL synthesized again, `rtl` against the patched RTL: both pass | sign-7 |
| Release 1.0 unchanged | no pin, outline or placed cell changed | `frozen` passes (ports, pins, pin order, outline, placement) | sign-7 |
| Size | about 33,000 cells | 44,957 logic cells in the patched RTL synthesized again; 91,081 with abc's buffers (limit 99,000) | sign-7 (`size`) |
| ECO goals | cells moved 0, cells added ≤ 160, nets rerouted ≤ 400 | 0 moved, 56 added (and one antenna diode, which the figure leaves out), 0 removed, 185 nets rerouted | sign-7 (`goals`) |
| Bit slices and trace registers | ≤ 5 µm from site | 1,232 registers, 0.000 µm | sign-7 (`check_slices.tcl`) |
| Port registers | within 0.5 ns of the mean clock arrival | at most 0.154 ns | sign-7 (`clocks`) |
| Static IR drop | ≤ 3% per rail | 0.09% (1.08 mV), fed at the assumed TopMetal2 crossings | sign-7 |
| Scan | eight chains, chain 7 on `cfg_clk` | 6 × 579, 580 and 626 flops; flush passes on the ECO netlist | sign-7 |
| DRC, LVS | clean | both clean, DRC with the kit's extra rules | sign-7 |
| Power (workload, typical) | | 73.2 mW, 43.2 mW of it in the macros | sign-7 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on both configurations from one `make signoff`, and with `--release` on the ECO configuration (33 checks passed) | sign-7, rel-2 |

## Targets and results, release 1.0

Figures from run rel-1 unless another run is named. `runs/README.rst` has
the table of runs, and each run's record says which commit it comes from.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 10 ns | setup WNS +0.486 ns, extracted, 5% OCV, both modes | rel-1 |
| Hold, every corner and mode | ≥ 0 | +0.220 ns slow, +0.133 ns typical, +0.078 ns fast | rel-1 |
| Throughput | 2.0 bins per cycle | 2.000 | rel-1, bench run workload |
| Latency, port to port | ≤ 26 cycles | 23 | rel-1, every bench run |
| Bit-exact to the model | every word | every word of the eleven bench runs equals the model's, on the RTL and both netlists; `LANES` = 1 and 3 on the RTL | rel-1 (bench, gatesim); `make lanes` |
| RTL against the final netlist | equal | `rtl` passes: 4,703 of 4,709 registers proved, six over 64 random runs with no difference | rel-1 |
| Outline | 2:1, 52% at RTL freeze | die 2,941.60 × 1,480.80 µm, core 2,921.28 × 1,459.08 µm | rel-1 (goal `die_area_um2`) |
| Size | about 33,000 cells | 44,647 logic cells; 90,456 synthesized with the buffers that abc inserts (limit 99,000) | rel-1 (`size`) |
| Bit slices and trace registers | ≤ 5 µm from site | 972 slice and 260 trace registers, 0.000 µm after routing | sign-5 (`check_slices.tcl`) |
| Pins, layers | samples and trace in west, stream and trace out east, AXI4-Lite south, none north; signals Metal1 to Metal5 | own floorplan check passed; sign-off `routing` passed | sign-5, rel-1 |
| Port registers | within 0.5 ns of the mean clock arrival | at most 0.154 ns | rel-1 (`clocks`) |
| Static IR drop | ≤ 3% per rail | 0.09% (1.08 mV), fed at the assumed TopMetal2 crossings | rel-1 |
| Scan | eight chains, chain 7 on `cfg_clk` | 7 × 578/579 and 625 flops, 73.1 mm between flops; flush passes on the final netlist | sign-5 |
| DRC, LVS | clean | both clean; the kit's extra DRC rules ran in sign-5, not in rel-1 | rel-1, sign-5 |
| Power (workload, typical) | | 73.1 mW, 43.2 mW of it in the macros | rel-1 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` | rel-1 |

The release 1.0 configuration also passed in runs sign-7, sign-9 and
sign-10, the release 1.1 configuration in runs sign-9 and sign-10, and the
release 1.2 configuration in run sign-10b, at the later release commits, on
the rebuilt layouts (the same DEF and netlist).

## Status

Closed: the specification of the four revisions, the reference model, the
RTL of release 1.0 (frozen, with one recorded change: the CORDIC carries
direction bits) and the revision 2 to 4 patches, the testbench with eleven
runs (twelve with `hold` from revision 2 on; in revision 3 the `hold` run
also has turn, fade and lock sections, in revision 4 also return and first
sections) and the `LANES` = 1 and 3 runs, coverage, mutants and planted
faults for every revision, gate-level simulation of all netlists, the
constraints for both modes, the flow to GDS with the slices and the trace
pipe placed by script, scan chains stitched on the detailed placement, clock
trees, routing and a hold ECO stage on the routed database, the functional
ECOs of releases 1.1 to 1.3, the hand-off views of the four releases
(`views/`, `views/eco`, `views/eco3` and `views/eco4`), the integration
notes, and a check before `make signoff` that every tool and module it calls
is there (`make preflight`). Design review row 25 (the lock of release 1.2)
is closed by release 1.3.

Findings of the review of release 1.0, closed in release 1.1:

- The release flow's ECO stage timed with `constraints/flow.sdc`, which
  leaves `test_mode` free, and so read -0.122 ns of setup where sign-off
  reads +0.486 ns (`runs/release-timing-view.rst`). It cost one hold cell of
  24. The ECO of release 1.1 times each mode as sign-off does and matched
  sign-off within 7 ps before it changed anything.
- The Liberty models' `clk` maximum (2.241 ns) is the latest arrival at an
  SRAM clock pin from an ideal edge at the port, while sign-off's 2.381 and
  2.709 ns include the driving cell (and OCV). The integration notes say that
  the chip balances on the mean register arrival from the pin (2.041 ns), and
  the view read-back now fails where a model's clock arc is more than
  0.02 ns from the layout's arrivals.
- The ECO of release 1.1 measures slew, capacitance and fanout before and
  after, and stops on any new violation: none.

Open: nothing is listed in `signoff/pending`. Two serious findings of the
review of revision 4 are open and left for a decision (design review rows 29
and 30, below). Not checked by sign-off: metal density (the block has no fill
of its own, which the chip's fill must cover). The clock-pin slew has little
margin (144 ps at typical against 150) in every release.

Known weaknesses, none of which a check reports:

- In release 1.3, with `HOLD` set, the fade flag of a word other than a
  first dump says only whether its input faded. While the low-pass settles
  after a fade, or for good at a large `K` after a faded first dump (the
  low-pass cannot move while `x - s` stays below `2^K`), words whose `y` is
  below `THRESHOLD` carry a clear flag and a phase step taken from a weak
  vector (design review row 29, serious, open). Setting the flag when either
  `x` or `y` is below `THRESHOLD` would remove it but changes the held-word
  rule and needs a second pair of squares, estimated at about 870 cells.
- In release 1.3 the `HOLD` decision is taken on the unfiltered input, so
  it loses the low-pass's noise gain: in the model, at `K` = 4, `HOLD` helps
  only from about 10 dB of input SNR per dump (design review row 30,
  serious, open). The state word has no room for a filtered reference.
- In release 1.2, with `K` of 1 or more, a held bin can stay held for good
  (design review row 25), which release 1.3 removes.
- In release 1.1, `HOLD` leaves an offset that is not a whole turn after a
  fade (design review row 18), which release 1.2 removes.
- The sign-off bench takes at most twelve runs, so the revision 3 and 4
  situations are sections of the `hold` run rather than runs of their own.
  Both revision 3 planted faults are first caught at faded first dumps,
  which every run has. The bench cannot steer a steady return at the
  opposite angle, so row 25's lasting lock at that angle, `THRESHOLD`
  raised during a fade, `K` = 15 and the M = 32 run are model tests only.
- The change request's own reading of the first-dump fault (a first dump
  judged on `x`) is no fault, because a first dump sets `y` to `x`; the
  planted `input_fade_on_first_dump` also holds such a word, and the literal
  variant passes the bench, as it must (verification plan).
- Keeping chains 0 to 6 within one flop sends new flops into chains whose
  nearest flops are far away: the path between flops grew from 73.1 mm
  (release 1.0) to 79.5 mm (1.1) and 90.6 mm (1.3), and release 1.3 needs
  14 buffers on its long scan hops.
- `make signoff` with its configurations two at a time (commit `07fde9e`)
  has not yet run whole from a fresh clone; sign-10 ran them four at a time
  and lost one to the memory limit.
- The IR-drop figure rests on an assumed chip TopMetal2 grid (straps every
  150 µm); a sparser grid must be checked at chip level.
- The kit's SRAM fast view is at -55 C against the cells' -40 C, so the
  fast-corner figures on macro paths are estimates.
- The kit gives one vetted set of extraction rules; both corners scale it
  (1.12 and 0.88), as sign-off does.
- The release flow's ECO stage can still put a delay cell on a long net (run
  sign-3), and its clock tree stage times with the flow's constraints, which
  put 13 hold cells on `test_mode` and `scan_en` in release 1.0. Both stages
  are frozen with release 1.0.
- Six of the `rtl` check's compare points of release 1.0 rest on random
  cycles, not on the proof: bits that are constant or equal to a neighbour
  by construction (`norm_x_q[23:22]` among them), which synthesis keeps.

## Tools

The project needs the machine's `signoff` command (version 1.6d, the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and OpenSTA
(`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module, Python 3 with PyYAML and pytest, jq, patch and GNU make. `make preflight`,
which `make signoff` runs first, names any of them that is missing.
ImageMagick's `convert` scaled the pictures in `runs/`.

## Use

| Command | What it does |
|---|---|
| `make test` | The continuous-integration suite: model tests, testbench with coverage, mutants and planted faults, the revision 2 to 4 testbenches on the patched copies, the preflight check and its bad input, the `LANES` = 1 and 3 runs, flow through detailed placement with its checks, `signoff run --early`, the scan chain walk, and the chain, slice and floorplan checks failing on bad inputs. `.ci/run` installs pytest and calls it. |
| `make cases` | Regenerates `tests/cases` from the model. |
| `make bench` | The eleven testbench runs on the RTL through the sign-off command. |
| `make lanes` | The testbench at `LANES` = 1 and 3 against the model. |
| `make place` | The flow through detailed placement, the slice check and placed timing. |
| `make signoff` | The preflight check, the whole flow of release 1.0 to GDS, the ECOs of releases 1.1 to 1.3, the views of all four, every sign-off check of the four configurations (two at a time, `SIGNOFF_PARALLEL`, with `SIGNOFF_THREADS` each) and the project's own checks on the four layouts (scan flush, four-state simulation, chain walk, floorplan, slices and trace registers, TopMetal2, IR-drop feed points). |
| `make views` | The hand-off views of the final layout in `build/flow/views`: GDS, LEF, Liberty at the slow and fast corners (one session each), netlist, SPEF at both corners, SDC for both modes and the scan chain table, each read back in KLayout or OpenSTA. |
| `make views-commit` | Copies the LEF and Liberty views into `views/` and regenerates the pin table in `doc/pins.rst`. |
| `make eco-bench` | Makes the patched copy of revision 2 in `build/eco/src`, runs its model tests and its testbench (twelve runs, with `hold`) under `signoff/okanogan_pgc_eco.toml`. Part of `make test`. |
| `make eco-layout` | The ECO of release 1.1 on the release 1.0 database, then its final report, GDS and layout picture (flow variant `eco`). |
| `make eco-views`, `make eco-views-commit` | The hand-off views of the ECO layout, and their copy into `views/eco`. |
| `make eco-own-checks` | The project's own checks on the ECO layout. |
| `make eco3-bench`, `make eco3-layout`, `make eco3-views`, `make eco3-views-commit`, `make eco3-own-checks` | The same for revision 3 (release 1.2): the patched copy in `build/eco3/src` (twelve runs; `hold` with its revision 3 sections), the ECO on the release 1.1 database (flow variant `eco3`), its views in `views/eco3`, and the own checks on its layout. `make eco3-bench` is part of `make test`. |
| `make eco4-bench`, `make eco4-layout`, `make eco4-views`, `make eco4-views-commit`, `make eco4-own-checks` | The same for revision 4 (release 1.3): the patched copy in `build/eco4/src` (twelve runs; `hold` with its revision 3 and 4 sections), the ECO on the release 1.2 database (flow variant `eco4`), its views in `views/eco4`, and the own checks on its layout. `make eco4-bench` is part of `make test`. `sh eco/bench_patch.sh 3` or `4` writes the revision's bench patch again from the model. |
| `make preflight` | Checks that every tool, Python module and kit folder that `make signoff` calls is there, and names any that is missing. `make test` runs it, and shows it naming pytest for an interpreter without it. |
| `make own-checks` | The project's own checks on the final layout. |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes and pin table, verification plan, design review |
| `rtl/` | Verilog, one module per file |
| `tb/` | The self-checking testbench |
| `model/` | The bit-exact reference model and the case generator |
| `tests/` | The model's tests, the generated cases, the planted faults and the bad inputs of the own checks |
| `constraints/` | SDC for the functional and shift modes and for the flow |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and locked limits |
| `eco/` | Releases 1.1 to 1.3: the revision 2 RTL and bench patches and ECO script, `eco/rev3/` and `eco/rev4/` with revision 3's and 4's, the shared parts of the ECO scripts and their timing scripts, the generator of the later bench patches, planted faults in the patched copies |
| `views/` | The LEF and Liberty views of release 1.0 (`make views`), of release 1.1 in `views/eco` (`make eco-views`), of release 1.2 in `views/eco3` (`make eco3-views`) and of release 1.3 in `views/eco4` (`make eco4-views`) |
| `runs/` | Table of runs and their records |
