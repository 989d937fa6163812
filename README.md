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
| 1.1 | 2, adds `HOLD` | `de56c6d` | an ECO on the routed database of 1.0 (`eco/hold_phase.tcl`) | sign-7: SIGNOFF PASS on both configurations; rel-2: SIGNOFF PASS with `--release` |
| 1.2 | 3, a held word leaves its bin's state unwritten | `2fdb2dc` | an ECO on the routed database of 1.1 (`eco/rev3/hold_state.tcl`) | sign-9: SIGNOFF PASS on the three configurations; rel-3: SIGNOFF PASS with `--release` |
| 1.3 | 4, the fade of a word with `HOLD` set is judged on its input | `dbf710e` | an ECO on the routed database of 1.2 (`eco/rev4/input_fade.tcl`) | sign-10 and sign-10b: SIGNOFF PASS on the four configurations (release 1.2's again alone after running out of memory); rel-4: SIGNOFF PASS with `--release` |
| 2.0 | 5, a word with `HOLD` set is also flagged when its low-pass is below `THRESHOLD` | `5955cf1` | the flow, rebuilt from the revision 5 RTL (`make signoff`, run sign-11) | sign-11: SIGNOFF PASS, 32 passed; rel-5: SIGNOFF PASS with `--release`, 32 passed |

Each release is the commit in the table. At the commits of releases 1.0
to 1.3, `make signoff` rebuilds and signs off that release together with
the releases before it, so `dbf710e` rebuilds all four. In run sign-10 it
built release 1.0 with the flow and releases 1.1 to 1.3 with their ECOs in
turn, and sign-off passed on releases 1.0, 1.1 and 1.3. The memory limit
stopped the release 1.2 run, which passed alone on the same layout
(sign-10b). The history carries no tags.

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
Release 2.0 holds the same words as release 1.3 and also flags such a word
when its low-pass is below `THRESHOLD`, so a clear flag says that both the
input and the low-pass are at or above it (design review row 29).

Releases 1.1 to 1.3 were ECOs. The RTL, testbench and case changes of each
revision were patches in `eco/` (revision 2), `eco/rev3/` and `eco/rev4/`,
each on top of the one before, which make applied to copies of the project
in `build/eco/src`, `build/eco3/src` and `build/eco4/src`. Each ECO script
found what it needed in the database of the release before by query, placed
new cells in fill near the logic that they joined, moved no cell of that
release, routed only the changed nets, and timed each mode as sign-off does
before and after. Each release had its own sign-off configuration with the
same locked limits, a `[frozen]` table on the release before and goals from
its plan (`signoff/okanogan_pgc_eco.toml`, `signoff/okanogan_pgc_eco3.toml`
and `signoff/okanogan_pgc_eco4.toml`), and its views in `views/eco`,
`views/eco3` and `views/eco4`. The ECO chain left the tree at the fold, and
those files stand at `dbf710e`. The ECOs' records are runs eco-1 to eco-3
and those of the release runs sign-7, sign-9 and sign-10 (`runs/`).

Release 2.0 is built again from RTL at revision 5, with the outline, pins,
macros and limits of release 1.0. It adds spare cell clusters for metal-only
ECOs and clock trees shaped against a clock-path slew limit (specification,
Clock trees and Spare cells). The chip takes it where release 1.3 sat, and
`make lef-compare` holds its abstract to release 1.3's pins and outline.

## Targets and results, release 2.0

Figures from run sign-11 (`make signoff` in a fresh clone at `5955cf1`,
with an empty build folder) unless another run is named. Before the layout,
the revision 5 RTL went through the sign-off bench, coverage, mutants and
planted faults at commit `006c214` (runs rtl-bench, rtl-coverage,
rtl-mutants and rtl-faults, verification plan). `runs/signoff-11.rst` has
the before-and-after table against release 1.3, and `runs/respin-1.rst` the
trial and the first layouts.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 10 ns; the plan: no worse than release 1.3's +0.354 ns | setup WNS +0.254 ns, extracted, 5% OCV, both modes: **missed** against the plan (below) | sign-11 |
| Hold, every corner and mode | ≥ 0 | +0.246 ns slow, +0.147 ns typical, +0.048 ns fast | sign-11 |
| Throughput | 2.0 bins per cycle | 2.000 | sign-11, bench run workload |
| Latency, port to port | ≤ 26 cycles | 23 | sign-11, every bench run |
| Bit-exact to the model | every word | every word of the twelve bench runs (`hold` with its turn, fade, lock, return, first, opposite, standing and crawl sections) equals the revision 5 model's, on the RTL and both netlists | sign-11 (bench, gatesim) |
| Size | about 33,000 cells | 50,679 logic cells; 102,635 with abc's buffers (sign-off's bar 99,000 counts cells without buffers and ties) | sign-11 (`size`) |
| Bit slices and trace registers | ≤ 5 µm from site | 1,232 registers, 0.000 µm | sign-11 (`check_slices.tcl`) |
| Static IR drop | ≤ 3% per rail | 0.061% on VDD (0.73 mV) and 0.046% on VSS, fed at the assumed TopMetal2 crossings | sign-11 |
| Scan | eight chains, chain 7 on `cfg_clk`, chains 0 to 6 within one flop; the plan: 73.1 mm or less between flops, no hop buffers | 7 × 607 or 608 flops and 626 on `cfg_clk`, 77.4 mm between flops, no hop buffer: the path **missed** by 4.3 mm (below); flush passes on the final netlist | sign-11 |
| DRC, LVS | clean | both clean, DRC with the kit's extra rules | sign-11 |
| Power (workload, typical) | the plan: 73.21 mW + 2% (74.67 mW) | 75.60 mW, **missed** by 0.93 mW; 43.23 mW of it in the macros, 14.17 mW in the clock trees (12.19 mW in 1.3) | sign-11 |
| Clock-path slew, every tree pin, both modes | 0.17 ns at slow and fast, 150 ps at typical | worst 151.6 ps slow (18.4 ps margin), 104.2 ps typical (45.8 ps), 78.7 ps fast; sign-off's clock-pin figure at typical 92.1 ps (144.0 ps in 1.3) | sign-11 (`clock-tree-check`, `clocks`) |
| Skew and insertion delay (func, slow) | the plan: register spread ≤ 0.40 ns for each clock, latest register arrival ≤ 2.95 ns, `clk` mean ≤ 2.70 ns | `clk` spread 0.476 ns, **missed** (0.427 ns in 1.3); `cfg_clk` spread 0.142 ns; latest 2.869 ns; `clk` mean 2.584 ns (2.394 ns in 1.3); spare flops apart | sign-11 (`clock-tree-check`) |
| Port registers | within 0.5 ns of the mean clock arrival | at most 0.281 ns | sign-11 (`clocks`) |
| Spare cells | clusters on a 12 × 6 grid, every standard cell within 250 µm of one, the check failing beyond 300 µm | 60 clusters, 1,620 cells, 23,515 µm²; farthest standard cell 246.4 µm | sign-11 (`spare-cells-check`) |
| Abstract against release 1.3 | same pins, shapes and outline | 457 pins, outline 2,941.595 × 1,480.795 µm, 0 differences | sign-11 (`lef-compare`) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in `make signoff` (32 passed, DRC with the kit's extra rules); SIGNOFF PASS with `--release` on the same layout (32 passed) | sign-11, rel-5 |

Three of the plan's targets were missed, none of them a locked limit, and
each is in the run record with its cause. Setup: the repair on the routed
layout took setup to +0.486 ns on its parasitics, and the rerouting of
about 980 nets that it changed lengthened wires on CORDIC and multiplier
paths (a `sg13g2_xor2_1` driving 48 fF), so one round of extraction,
repair and routing is not enough. Power: the clock trees take 2.0 mW more
than release 1.3's, with 279 more flops on `clk` (159 of revision 5 and the
120 spare flops, about 0.30 mW in their clock pins alone by the Liberty
data) and the deeper `clk` tree. Scan path: revision 4's and 5's 207 flops
more than release 1.0 at its mean hop of 15.6 µm. The spread: the register
tree's branches behind the clock gates and the repeated wires arrive later
than the free ones.

## Targets and results, release 1.3

Figures from run sign-10 (`make signoff` in a fresh clone at `dbf710e`,
162 minutes for the four releases) unless another run is named. In that run
the four sign-off runs side by side ran out of memory and the release 1.2
run was stopped. It passed alone afterwards on the same layout (sign-10b).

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

Closed: the specification of the five revisions, the reference model, the
revision 5 RTL, the testbench with twelve runs (`hold` with its revision 3
to 5 sections) and the `LANES` = 1 and 3 runs, coverage, mutants and planted
faults on revision 5 (runs rtl-bench, rtl-coverage, rtl-mutants and
rtl-faults), the constraints for both modes, the integration notes, and a
check before `make signoff` that every tool and module it calls is there
(`make preflight`). Design review row 25 was closed by release 1.3 and row
29 by revision 5.

The flow to GDS (the slices and the trace pipe placed by script, spare cell
clusters after global placement, scan chains stitched on the detailed
placement, clock trees shaped against the clock-path slew limit, routing and
a hold ECO stage on the routed database), the hand-off views, sign-off and
the project's own checks on the release 2.0 layout:
SIGNOFF PASS with every own check passed (run sign-11).

Open: four targets of the release 2.0 plan, which are no locked limits,
stand in `signoff/pending` with their figures and causes (setup, workload
power, scan path and the `clk` spread; see Targets and results). Nothing
that sign-off checks is pending. Not checked by sign-off: metal
density (the block has no fill of its own, which the chip's fill must
cover). The design review's rows stand as follows:

| Row | Severity | Finding | State |
|---|---|---|---|
| 29 | serious | With `HOLD` set, release 1.3 clears the fade flag of a word whose input is strong while its low-pass is weak. | Closed by revision 5, which also flags a word whose low-pass is below `THRESHOLD`. Model tests, bench run `hold` (opposite, standing and crawl sections) and three planted faults (runs rtl-bench and rtl-faults). |
| 30 | serious | The hold is judged on the unfiltered input and loses the low-pass's noise gain. | Open. A hold with that gain which cannot lock needs a reference vector of about 40 bits a bin, and the 64-bit state word has no room for a filtered reference. Release 2.0 keeps the state RAM macros. |
| 34 | minor | A flagged word that is not held writes its weak low-pass as the state, and the next clear word steps against it. | Open, for a decision. The specification and the interface state the case. |
| 35 | serious | The flow's route ECO stage measured delay cells to the load instances, so it would have moved those that drive SRAM pins into the macros and stopped. | Fixed in the flow: lengths are taken from the pins and only the delay cells that a stage adds are handled. The clock-tree repair moves a long-net delay cell to its load or buffers it where its loads are spread (397 moved, 72 buffered on the release layout); the routed layout's repair buffers it (49), because a move there left stale parasitics, and fails on an output net still over 100 µm (longest 31.7 µm on the release layout, run sign-11). |
| 36 | serious | With the spare flops in the chains, the scan path cannot meet release 1.0's 73.1 mm. | Decided: the spare flops leave the chains, with `SCD` and `SCE` tied low. Scan path of release 2.0: 77.4 mm (sign-11), 4.3 mm over release 1.0's, from the flops that revisions 4 and 5 added. |
| 37 | serious | Two multiplexers a cluster leave a fix of release 1.1's size spread over 13 clusters. | Fixed: six multiplexers a cluster, and the specification gives the cells within reach from the trial. The spare check reports the farthest standard cell, not the count of clusters within reach that the row asked for. |
| 38 | minor | The clock-tree targets were enforced by nothing. | The check reports each clock's spread, latest arrival and mean against the plan's targets and names a missed one, without failing, since the release 2.0 plan asks for the figures against release 1.3's. The spread was missed (0.476 ns against 0.40 ns, run sign-11). |
| 39 | minor | The spare flops take `clk` in every cycle. | The spare flops stay on `clk` without a gate (specification, Spare cells). Their clock pins take about 0.30 mW of the workload power by the Liberty data (not measured apart), part of the 0.93 mW by which release 2.0 misses the plan's power target. |
| 40 | minor | After the fold, no recorded run rebuilds and signs off the four earlier releases in one `make signoff`. | Open. The table names `dbf710e`, whose `make signoff` (sign-10) passed three configurations and lost release 1.2's to the memory limit, which passed alone (sign-10b). The whole `make signoff` at `0e9150d` that the row asked for is not recorded in `runs/`. |
| 41 | minor | The slew ratio from typical to slow was stated as 1.18. | Fixed: 1.179 in the specification and both mode constraints, and the typical limit rests on the clock-tree check at typical. |

Known weaknesses, none of which a check reports:

- With `HOLD` set, the hold is judged on the unfiltered input, so it loses
  the low-pass's noise gain: in the model, at `K` = 4, `HOLD` helps only from
  about 10 dB of input SNR per dump (design review row 30).
- With `HOLD` set, the flag of a word judges its own low-pass and not the
  stored state that its step is taken against, so the first clear word after
  flagged words that were not held can step against a weak vector (design
  review row 34).
- In release 1.3 a word with `HOLD` set and a weak low-pass can carry a clear
  flag (design review row 29), which release 2.0 removes. In release 1.2 a
  held bin can stay held for good (row 25), which release 1.3 removes. In
  release 1.1 `HOLD` leaves an offset after a fade (row 18), which release
  1.2 removes.
- The sign-off bench takes at most twelve runs, so the revision 3 to 5
  situations are sections of the `hold` run rather than runs of their own.
  `THRESHOLD` raised during a fade, the half-turn step of a signal that
  never fades and the M = 32 run with three lanes are model tests only.
- The three revision 5 planted faults were first caught in the opening part
  of the `hold` run, which is revision 2's, and no run of the opposite,
  standing and crawl sections alone was made, so it is not known whether
  those sections would catch them by themselves.
- The planted faults of revisions 2 to 4 left the tree with the patched
  copies, and none was planted in the revision 5 RTL, so the `HOLD`,
  state-hold and input-fade logic that revision 5 keeps has no planted
  fault of its own.
- The spare flops stand outside the scan chains, so a spare flop is not
  scan-tested, and neither is a flop that an ECO takes from the spares.
- The clock-tree repair moves and buffers its delay cells but does not check
  the 100 µm limit on their output nets. Only the routed layout's repair
  enforces it.
- The clock-tree check fails on the slew limits only, and its failure case
  covers those. The spread and latest-arrival targets are reported.
- The repair on the routed layout makes one round of repair, routing and
  extraction. Its own figure for setup (+0.486 ns) fell to +0.254 ns once
  the changed nets were routed, so setup misses the release 2.0 plan's
  +0.354 ns. A second round on the extracted layout is the fix: as a trial
  on the same layout it read +0.359 ns (`runs/signoff-11.rst`).
- The clock trees take 14.17 mW of the workload's 75.60 mW, 2.0 mW more than
  in release 1.3, and the block misses the plan's power target by 0.93 mW.
  The spare flops' clock pins take about 0.30 mW of it (design review row
  39).
- The flow skips the stock repair at global route, because its incremental
  route ran for over 20 minutes in maze routing without ending on the
  release 2.0 layout. Setup and hold rest on the repairs after the clock
  tree and on the routed layout.
- `make signoff` at `dbf710e` runs the four sign-offs side by side, which
  needs more memory than the 48 GB that sign-10 had. The recipe that runs
  two at a time (`07fde9e`) has not run whole.
- The IR-drop figure rests on an assumed chip TopMetal2 grid (straps every
  150 µm). A sparser grid must be checked at chip level.
- The kit's SRAM fast view is at -55 C against the cells' -40 C, so the
  fast-corner figures on macro paths are estimates.
- The kit gives one vetted set of extraction rules, and both corners scale
  it (1.12 and 0.88), as sign-off does.
- Six of the `rtl` check's compare points of releases 1.0 to 1.3 rest on
  random cycles, not on the proof: bits that are constant or equal to a
  neighbour by construction (`norm_x_q[23:22]` among them), which synthesis
  keeps (sign-10). In release 2.0 the same six, of 16,785 (rel-5).

## Tools

The project needs the machine's `signoff` command (version 1.6d, the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ihp-sg13g2 platform, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD and OpenSTA
(`sta`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its
Python module, Python 3 with PyYAML and pytest, git, jq, patch and GNU make.
`make preflight`, which `make signoff` runs first, names any of them that is
missing. The flow reads the design's files with jq, sign-off plants the
faults with patch, and the abstract check reads release 1.3's LEF from
`dbf710e` with git, so the clone must hold the history back to that commit.
ImageMagick's `convert` scaled the pictures in `runs/`.

## Use

| Command | What it does |
|---|---|
| `make test` | The continuous-integration suite: model tests, the sign-off bench with coverage, mutants and planted faults, the preflight check and its bad input, the `LANES` = 1 and 3 runs, the flow through detailed placement with its checks, `signoff run --early`, the spare cell check and its bad input, the scan chain walk and its bad input, and the slice and floorplan checks failing on bad inputs. `.ci/run` installs pytest and calls it. |
| `make cases` | Regenerates `tests/cases` from the model. |
| `make bench` | The twelve testbench runs on the RTL through the sign-off command. |
| `make coverage`, `make mutants` | The bench with coverage, or with mutants, through the sign-off command. |
| `make lanes` | The testbench at `LANES` = 1 and 3 against the model. |
| `make place` | The flow through detailed placement (spare cells after global placement, chains stitched on the detailed placement), the slice check and placed timing in the functional mode. |
| `make early` | The flow through detailed placement and `signoff run --early` on the placed database. |
| `make signoff` | The preflight check, the whole flow to GDS, the views, every sign-off check of `signoff/okanogan_pgc.toml` and the project's own checks on the layout. |
| `make own-checks` | The project's own checks on the final layout, each run even if another fails: scan flush, four-state simulation, floorplan, chain walk, TopMetal2, IR-drop feed points, spare cells, clock tree, the clock-tree check failing once, the abstract against release 1.3's and that check failing once. |
| `make spare-cells-check`, `make spare-cells-check-fails` | The spare clusters of a database (`SPARE_ODB`, the final one unless given) against the flow's table, and the check rejecting a copy with one spare gate removed and one spare input open. |
| `make spare-cells-doc SPARE_RUN=NAME` | Writes the cluster table of the integration notes, `doc/spare_cells.rst`, from the flow's table, naming the run. |
| `make clock-tree-check`, `make clock-tree-check-fails` | Slew at every pin of both trees at the slow, typical and fast corners in both modes, with each clock's spread and latest register arrival at slow in the functional mode, and the check failing with the slow limit set just under the worst slew and without the slow parasitics. |
| `make lef-compare`, `make lef-compare-fails` | The pins, shapes and outline of the built LEF against release 1.3's, read from `dbf710e`, and the comparison finding one pin moved. |
| `make scan-chains-check`, `make scan-flush`, `make xcheck` | The chain walk in the database, the shift through all eight chains of the netlist, and the four-state reset check. Each has a `-fails` target on a bad input. |
| `make views` | The hand-off views of the final layout in `build/flow/views`: GDS, LEF, Liberty at the slow and fast corners (one session each), netlist, SPEF at both corners, SDC for both modes and the scan chain table, each read back in KLayout or OpenSTA. |
| `make views-commit` | Copies the LEF and Liberty views into `views/` and regenerates the pin table in `doc/pins.rst`. |
| `make preflight` | Checks that every tool, Python module and kit folder that `make signoff` calls is there, and names any that is missing. `make test` runs it, and shows it naming pytest for an interpreter without it. |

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
| `views/` | The LEF and Liberty views of the current release (`make views-commit`) |
| `runs/` | Table of runs and their records |
