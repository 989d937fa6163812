OKANOGAN-PGC release history
============================

The block has had nine releases, and releases 1.0 to 2.0 are signed off.
Releases 1.0, 2.0, 2.1, 3.0, 3.1 and 3.2 were built by the flow from RTL, and
releases 1.1 to 1.3 were ECOs on the routed database of the release before.
Release 2.1 is a layout of the revision 5 design that missed the project's
setup goal, release 3.0 stood open on its setup goal and a ``tool:`` row of
the parasitics check, release 3.1 failed the gate-level simulation of one
bench run, and release 3.2 stands open on the rows that the README gives.
Each release is the commit in the table below, and the history carries no
tags. Every figure in this document names the run that
made it, and each run has its record in ``runs/``.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 74

   * - Release
     - RTL revision
     - Commit
     - Change in behaviour
   * - 1.0
     - 1
     - ``e2036ae``
     - First release.
   * - 1.1
     - 2
     - ``de56c6d``
     - Adds ``HOLD``.
   * - 1.2
     - 3
     - ``2fdb2dc``
     - A held word leaves its bin's state unwritten.
   * - 1.3
     - 4
     - ``dbf710e``
     - The fade of a word with ``HOLD`` set is judged on its input.
   * - 2.0
     - 5
     - ``5955cf1``
     - A word with ``HOLD`` set is also flagged when its low-pass is below
       ``THRESHOLD``.
   * - 2.1
     - 5
     - ``6f90e7b``
     - None (not signed off).
   * - 3.0
     - 6
     - ``ff9682b``
     - An 18-word output FIFO, the reset taken through a latch and
       synchronously with requests registered at the edge that raises ready,
       and products of one LSB normalized.
   * - 3.1
     - 7
     - ``6bc81aa``
     - The configuration port's ready outputs take the latched reset, which
       opens with ``cfg_clk``, so a write that ``cfg_rst_n`` cuts acts only
       with a handshake that the master sees.
   * - 3.2
     - 8
     - ``5f5e6d7``
     - The configuration reset latch opens in the high half of ``clk`` after
       the middle edge of each ``cfg_clk`` cycle, and the ready outputs take
       it with a latch of their own for the handshake edge, so the
       configuration domain takes a fall at revision 6's edges and a write
       that ``cfg_rst_n`` cuts acts only with a handshake that the master
       sees.

Release 1.1 adds one setting, ``HOLD`` (bit 8 of register ``K``). With it
set, a word whose fade flag is set keeps its bin's phase instead of adding a
step taken from a noisy vector. Release 1.2 also leaves the state of such a
held word's bin unwritten, so the next word steps from the last word that was
not held and a fade leaves no offset in the phase (design review row 18).
``INFO`` reads the revision.

In release 1.2, with ``K`` of 1 or more, a held bin can stay held until
``HOLD`` is cleared (design review row 25). Release 1.3 removes that lock.
With ``HOLD`` set, the fade of a word other than a first dump is judged on
its input vector rather than on the low-pass, so a held bin is released at
the first word whose input is at or above ``THRESHOLD``.

Release 2.0 holds the same words as release 1.3 and also flags such a word
when its low-pass is below ``THRESHOLD``, so a clear flag says that both the
input and the low-pass are at or above it (design review row 29).

Release 3.0 keeps every word of the twelve bench runs. It no longer loses a
word in a 64-cycle pause of the receiver, a table entry or setting whose
write ``cfg_rst_n`` cuts holds its old or new value whole, and a product
whose parts are 0 or -1 steps by its arctangent (a half turn for (-1, 0),
where release 2.0 stepped -123,878 LSB).

Release 3.1 keeps every word of the twelve bench runs and changes only the
configuration port's behaviour in a reset. In release 3.0 a write whose
handshake edge followed a ``cfg_rst_n`` fall by less than half a clk cycle
acted although its ready signals had already fallen, so the master saw no
handshake (design review row 53). In release 3.1 the ready signals stay
high up to the edge at which the logic takes the reset, so a master that
keeps its valid signals to its edge sees the handshake exactly when the
write acts. The configuration domain now takes a reset that falls while
``cfg_clk`` is low at the second ``cfg_clk`` edge (row 54). Its latch closes
at a rising edge of ``clk``, so a reset driven from ``clk`` may take either
count, and release 3.1 fails sign-off's gate-level simulation of the bench's
``resets`` run (row 55).

Release 3.2 keeps every word of the twelve bench runs and changes only the
configuration domain's behaviour in a reset. Its registers take a fall at
the first ``cfg_clk`` edge after it, or at the second when it comes in the
last quarter of a ``cfg_clk`` cycle, as in release 3.0, and the ready
signals fall at once in the first three quarters of a cycle and at the next
``cfg_clk`` edge in the last quarter. A master that keeps its valid signals
to its edge again sees the handshake exactly when the write acts, and a
fall in the high half of ``clk`` after the middle edge may show it a
handshake that changes nothing (design review row 55).

Building the releases
---------------------

Release 1.0 was built by ``make signoff`` in run sign-5. The release commit
``e2036ae`` differs from sign-5's commit only in the committed views, the pin
table, the recorded figures and the run records, and run rel-1 signed off
sign-5's layout there with ``--release``.

Releases 1.1 to 1.3 were ECOs. The RTL, testbench and case changes of each
revision were patches in ``eco/`` (revision 2), ``eco/rev3/`` and
``eco/rev4/``, each on top of the one before, which make applied to copies of
the project in ``build/eco/src``, ``build/eco3/src`` and ``build/eco4/src``.
Each ECO script (``eco/hold_phase.tcl``, ``eco/rev3/hold_state.tcl`` and
``eco/rev4/input_fade.tcl``) found what it needed in the database of the
release before by query, placed new cells in fill near the logic that they
joined, moved no cell of that release, routed only the changed nets, and
timed each mode as sign-off does before and after. Each release had its own
sign-off configuration with the same locked limits, a ``[frozen]`` table on
the release before and goals from its plan (``signoff/okanogan_pgc_eco.toml``,
``signoff/okanogan_pgc_eco3.toml`` and ``signoff/okanogan_pgc_eco4.toml``),
and its views in ``views/eco``, ``views/eco3`` and ``views/eco4``. The ECOs'
records are runs eco-1 to eco-3 and those of the release runs sign-7, sign-9
and sign-10.

The ECO chain left the tree at the fold, and the patches, ECO scripts, flow
variants, configurations and views stand at ``dbf710e``. So do the recorded
figures that the ``record`` check of each ECO configuration compared against
(sign-6's for release 1.1, eco3-try's for release 1.2 and eco4-dev's for
release 1.3). At that commit the figures under ``okanogan_pgc`` are release
1.0's.

Release 2.0 was built by ``make signoff`` in run sign-11 at ``5955cf1``.
That commit holds the views and recorded figures of run sign-11a2, whose
layout at ``7e11397`` equals sign-11's (DEF and netlist, byte for byte), and
run rel-5 signed off sign-11a2's layout with ``--release``.

Release 2.0 is built again from RTL at revision 5, with the outline, pins,
macros and limits of release 1.0. It adds spare cell clusters for metal-only
ECOs and clock trees shaped against a clock-path slew limit (specification,
Clock trees and Spare cells). The chip takes it where release 1.3 sat, and
``make lef-compare`` holds its abstract to release 1.3's pins and outline.

Release 2.1 was built by the flow at ``dbe2445`` in run sign-13a, from the
clock tree stage on in the clone of run sign-12. ``6f90e7b`` holds its views
and recorded figures, and run sign-14 ran ``make signoff`` there on
sign-13a's layout.

Release 3.0 was built by ``make flow-final`` in run sign-17, a fresh clone
at ``6db5dba``. ``ff9682b`` holds its views and recorded figures, and run
sign-18 ran ``make signoff`` at that commit in a second fresh clone whose
flow had built the same layout from an empty build folder.

Release 3.1 was built by ``make flow-final`` in run sign-19, a fresh clone
at ``caca7b8`` with an empty build folder, brought to ``fe9ace3`` and then
to ``956d61c``, which change only the routed repair, so the flow ran again
from that stage each time and kept the stages before by their inputs'
digests. ``6bc81aa`` holds its views and recorded figures, and run sign-20
ran ``make signoff`` at that commit in the same clone, which kept every
stage of the flow. No second clone built the layout again. Release 3.2 was built by ``make signoff`` in run sign-22, a fresh clone
at ``6759190`` with an empty build folder, stopped once its views were
written and taken again from the clock tree stage at ``03a7890``, which
changes only that stage's repair. ``5f5e6d7`` holds its views and recorded
figures (run sign-22r), and run sign-23, ``make signoff`` at that commit in
the same clone, did not finish in the session. From release
2.0 on, ``make signoff`` builds and signs off the one release of its
commit.

Rebuilding an earlier release
-----------------------------

At the commits of releases 1.0 to 1.3, ``make signoff`` rebuilds and signs
off that release together with the releases before it, so ``dbf710e``
rebuilds all four. In run sign-10 it built release 1.0 with the flow and
releases 1.1 to 1.3 with their ECOs in turn, and sign-off passed on releases
1.0, 1.1 and 1.3. The memory limit stopped the release 1.2 run, which passed
alone on the same layout (sign-10b).

The release 1.0 configuration also passed in runs sign-7, sign-9 and
sign-10, the release 1.1 configuration in runs sign-9 and sign-10, and the
release 1.2 configuration in run sign-10b, at the later release commits, on
the rebuilt layouts (the same DEF and netlist).

``make signoff`` at ``dbf710e`` runs the four sign-offs side by side, which
needs more memory than the 48 GB that sign-10 had. The recipe that runs two
at a time (``07fde9e``) has not run whole, and no whole ``make signoff`` at
``0e9150d`` is recorded (design review row 40).

Release 1.0
-----------

Figures from run rel-1 unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 20 22 42 16

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock, slow corner (1.08 V, 125 C)
     - 10 ns
     - setup WNS +0.486 ns, extracted, 5% OCV, both modes
     - rel-1
   * - Hold, every corner and mode
     - ≥ 0
     - +0.220 ns slow, +0.133 ns typical, +0.078 ns fast
     - rel-1
   * - Throughput
     - 2.0 bins per cycle
     - 2.000
     - rel-1, bench run workload
   * - Latency, port to port
     - ≤ 26 cycles
     - 23
     - rel-1, every bench run
   * - Bit-exact to the model
     - every word
     - every word of the eleven bench runs equals the model's, on the RTL and
       both netlists; ``LANES`` = 1 and 3 on the RTL
     - rel-1 (bench, gatesim); ``make lanes``
   * - RTL against the final netlist
     - equal
     - ``rtl`` passes: 4,703 of 4,709 registers proved, six over 64 random
       runs with no difference
     - rel-1
   * - Outline
     - 2:1, 52% at RTL freeze
     - die 2,941.60 × 1,480.80 µm, core 2,921.28 × 1,459.08 µm
     - rel-1 (goal ``die_area_um2``)
   * - Size
     - about 33,000 cells
     - 44,647 logic cells; 90,456 synthesized with the buffers that abc
       inserts (limit 99,000)
     - rel-1 (``size``)
   * - Bit slices and trace registers
     - ≤ 5 µm from site
     - 972 slice and 260 trace registers, 0.000 µm after routing
     - sign-5 (``check_slices.tcl``)
   * - Pins, layers
     - samples and trace in west, stream and trace out east, AXI4-Lite south,
       none north; signals Metal1 to Metal5
     - own floorplan check passed; sign-off ``routing`` passed
     - sign-5, rel-1
   * - Port registers
     - within 0.5 ns of the mean clock arrival
     - at most 0.154 ns
     - rel-1 (``clocks``)
   * - Static IR drop
     - ≤ 3% per rail
     - 0.09% (1.08 mV), fed at the assumed TopMetal2 crossings
     - rel-1
   * - Scan
     - eight chains, chain 7 on ``cfg_clk``
     - 7 × 578/579 and 625 flops, 73.1 mm between flops; flush passes on the
       final netlist
     - sign-5
   * - DRC, LVS
     - clean
     - both clean; the kit's extra DRC rules ran in sign-5, not in rel-1
     - rel-1, sign-5
   * - Power (workload, typical)
     -
     - 73.1 mW, 43.2 mW of it in the macros
     - rel-1
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release``
     - rel-1

Release 1.1
-----------

Figures from run sign-7 (``make signoff`` in a fresh clone at ``de56c6d``)
unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 20 22 42 16

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock, slow corner (1.08 V, 125 C)
     - 10 ns
     - setup WNS +0.484 ns, extracted, 5% OCV, both modes
     - sign-7
   * - Hold, every corner and mode
     - ≥ 0
     - +0.219 ns slow, +0.133 ns typical, +0.078 ns fast
     - sign-7
   * - Throughput
     - 2.0 bins per cycle
     - 2.000
     - sign-7, bench run workload
   * - Latency, port to port
     - ≤ 26 cycles
     - 23
     - sign-7, every bench run
   * - Bit-exact to the model
     - every word
     - every word of the twelve bench runs (with ``hold``) equals the
       revision 2 model's, on the patched RTL and both netlists
     - sign-7 (bench, gatesim)
   * - ECO netlist against the patched RTL
     - equal
     - ``equiv`` against the patched RTL synthesized again, ``rtl`` against
       the patched RTL: both pass
     - sign-7
   * - Release 1.0 unchanged
     - no pin, outline or placed cell changed
     - ``frozen`` passes (ports, pins, pin order, outline, placement)
     - sign-7
   * - Size
     - about 33,000 cells
     - 44,957 logic cells in the patched RTL synthesized again; 91,081 with
       abc's buffers (limit 99,000)
     - sign-7 (``size``)
   * - ECO goals
     - cells moved 0, cells added ≤ 160, nets rerouted ≤ 400
     - 0 moved, 56 added (and one antenna diode, which the figure leaves
       out), 0 removed, 185 nets rerouted
     - sign-7 (``goals``)
   * - Bit slices and trace registers
     - ≤ 5 µm from site
     - 1,232 registers, 0.000 µm
     - sign-7 (``check_slices.tcl``)
   * - Port registers
     - within 0.5 ns of the mean clock arrival
     - at most 0.154 ns
     - sign-7 (``clocks``)
   * - Static IR drop
     - ≤ 3% per rail
     - 0.09% (1.08 mV), fed at the assumed TopMetal2 crossings
     - sign-7
   * - Scan
     - eight chains, chain 7 on ``cfg_clk``
     - 6 × 579, 580 and 626 flops; flush passes on the ECO netlist
     - sign-7
   * - DRC, LVS
     - clean
     - both clean, DRC with the kit's extra rules
     - sign-7
   * - Power (workload, typical)
     -
     - 73.2 mW, 43.2 mW of it in the macros
     - sign-7
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS on both configurations from one ``make signoff``, and
       with ``--release`` on the ECO configuration (33 checks passed)
     - sign-7, rel-2

Release 1.2
-----------

Figures from run sign-9 (``make signoff`` in a fresh clone at ``2fdb2dc``)
unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 20 22 42 16

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock, slow corner (1.08 V, 125 C)
     - 10 ns
     - setup WNS +0.482 ns, extracted, 5% OCV, both modes
     - sign-9
   * - Hold, every corner and mode
     - ≥ 0
     - +0.220 ns slow, +0.133 ns typical, +0.078 ns fast
     - sign-9
   * - Throughput
     - 2.0 bins per cycle
     - 2.000
     - sign-9, bench run workload
   * - Latency, port to port
     - ≤ 26 cycles
     - 23
     - sign-9, every bench run
   * - Bit-exact to the model
     - every word
     - every word of the twelve bench runs (``hold`` with its turn, fade and
       lock sections) equals the revision 3 model's, on the patched RTL and
       both netlists
     - sign-9 (bench, gatesim)
   * - ECO netlist against the patched RTL
     - equal
     - ``equiv`` against the revision 3 RTL synthesized again, ``rtl``
       against the revision 3 RTL: both pass
     - sign-9
   * - Release 1.1 unchanged
     - no pin, outline or placed cell changed
     - ``frozen`` passes (ports, pins, pin order, outline, placement), with
       the removed revision 2 gate listed
     - sign-9
   * - ECO goals
     - cells moved 0, cells added ≤ 4, cells removed ≤ 1, nets rerouted ≤ 40
     - 0 moved, 2 added (and two antenna diodes, which the figure leaves
       out), 1 removed (the revision 2 gate on read data bit 16), 19 nets
       rerouted
     - sign-9 (``goals``)
   * - Size
     - about 33,000 cells
     - 44,907 logic cells in the revision 3 RTL synthesized again; 90,976
       with abc's buffers (limit 99,000)
     - sign-9 (``size``)
   * - Bit slices and trace registers
     - ≤ 5 µm from site
     - 1,232 registers, 0.000 µm
     - sign-9 (``check_slices.tcl``)
   * - Port registers
     - within 0.5 ns of the mean clock arrival
     - at most 0.154 ns
     - sign-9 (``clocks``)
   * - Static IR drop
     - ≤ 3% per rail
     - 0.09% (1.08 mV), fed at the assumed TopMetal2 crossings
     - sign-9
   * - Scan
     - eight chains, chain 7 on ``cfg_clk``
     - as release 1.1 (6 × 579, 580 and 626 flops); flush passes on the ECO
       netlist
     - sign-9
   * - DRC, LVS
     - clean
     - both clean, DRC with the kit's extra rules
     - sign-9
   * - Power (workload, typical)
     -
     - 73.2 mW, 43.2 mW of it in the macros
     - sign-9
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS on all three configurations from one ``make signoff``,
       and with ``--release`` on the release 1.2 configuration (33 checks
       passed)
     - sign-9, rel-3

Release 1.3
-----------

Figures from run sign-10 (``make signoff`` in a fresh clone at ``dbf710e``,
162 minutes for the four releases) unless another run is named. In that run
the four sign-off runs side by side ran out of memory and the release 1.2 run
was stopped. It passed alone afterwards on the same layout (sign-10b).

.. list-table::
   :header-rows: 1
   :widths: 20 22 42 16

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock, slow corner (1.08 V, 125 C)
     - 10 ns
     - setup WNS +0.354 ns, extracted, 5% OCV, both modes; the ECO costs
       0.239 ns on the multiplier path
     - sign-10, eco-3
   * - Hold, every corner and mode
     - ≥ 0
     - +0.217 ns slow, +0.133 ns typical, +0.077 ns fast
     - sign-10
   * - Throughput
     - 2.0 bins per cycle
     - 2.000
     - sign-10, bench run workload
   * - Latency, port to port
     - ≤ 26 cycles
     - 23
     - sign-10, every bench run
   * - Bit-exact to the model
     - every word
     - every word of the twelve bench runs (``hold`` with its turn, fade,
       lock, return and first sections) equals the revision 4 model's, on the
       patched RTL and both netlists
     - sign-10 (bench, gatesim)
   * - ECO netlist against the patched RTL
     - equal
     - ``equiv`` against the revision 4 RTL synthesized again, ``rtl``
       against the revision 4 RTL: both pass
     - sign-10
   * - Release 1.2 unchanged
     - no pin, outline or placed cell changed
     - ``frozen`` passes (ports, pins, pin order, outline, placement), with
       the removed revision 2 gate listed
     - sign-10
   * - ECO goals
     - cells moved 0, cells added ≤ 111, cells removed ≤ 1, nets rerouted ≤
       600
     - 0 moved, 111 added (and 22 antenna diodes, which the figure leaves
       out), 1 removed (the revision 2 gate on read data bit 17), 513 nets
       rerouted
     - sign-10 (``goals``)
   * - Size
     - about 33,000 cells
     - 45,003 logic cells in the revision 4 RTL synthesized again; 91,168
       with abc's buffers (limit 99,000)
     - sign-10 (``size``)
   * - Bit slices and trace registers
     - ≤ 5 µm from site
     - 1,232 registers, 0.000 µm
     - sign-10 (``check_slices.tcl``)
   * - Port registers
     - within 0.5 ns of the mean clock arrival
     - at most 0.156 ns
     - sign-10 (``clocks``)
   * - Static IR drop
     - ≤ 3% per rail
     - 0.09% (1.08 mV), fed at the assumed TopMetal2 crossings
     - sign-10
   * - Scan
     - eight chains, chain 7 on ``cfg_clk``
     - 6 × 585, 584 and 626 flops, 90.6 mm between flops; flush passes on the
       ECO netlist
     - sign-10
   * - DRC, LVS
     - clean
     - both clean, DRC with the kit's extra rules
     - sign-10
   * - Power (workload, typical)
     -
     - 73.2 mW, 43.2 mW of it in the macros
     - sign-10
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS on the release 1.0, 1.1 and 1.3 configurations in one
       ``make signoff``, whose release 1.2 run ran out of memory and passed
       again alone (sign-10b); and with ``--release`` on the release 1.3
       configuration (33 checks passed)
     - sign-10, sign-10b, rel-4

Release 2.0
-----------

Figures from run sign-11 (``make signoff`` in a fresh clone at ``5955cf1``,
with an empty build folder) unless another run is named. Before the layout,
the revision 5 RTL went through the sign-off bench, coverage, mutants and
planted faults at commit ``006c214`` (runs rtl-bench, rtl-coverage,
rtl-mutants and rtl-faults, verification plan). The record of run sign-11
has the before-and-after table against release 1.3, and that of run
respin-1 the trial and the first layouts.

.. list-table::
   :header-rows: 1
   :widths: 20 22 42 16

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock, slow corner (1.08 V, 125 C)
     - 10 ns; the plan: no worse than release 1.3's +0.354 ns
     - setup WNS +0.254 ns, extracted, 5% OCV, both modes: **missed** against
       the plan (below)
     - sign-11
   * - Hold, every corner and mode
     - ≥ 0
     - +0.246 ns slow, +0.147 ns typical, +0.048 ns fast
     - sign-11
   * - Throughput
     - 2.0 bins per cycle
     - 2.000
     - sign-11, bench run workload
   * - Latency, port to port
     - ≤ 26 cycles
     - 23
     - sign-11, every bench run
   * - Bit-exact to the model
     - every word
     - every word of the twelve bench runs (``hold`` with its turn, fade,
       lock, return, first, opposite, standing and crawl sections) equals the
       revision 5 model's, on the RTL and both netlists
     - sign-11 (bench, gatesim)
   * - Size
     - about 33,000 cells
     - 50,679 logic cells; 102,635 with abc's buffers (sign-off's bar 99,000
       counts cells without buffers and ties)
     - sign-11 (``size``)
   * - Bit slices and trace registers
     - ≤ 5 µm from site
     - 1,232 registers, 0.000 µm
     - sign-11 (``check_slices.tcl``)
   * - Static IR drop
     - ≤ 3% per rail
     - 0.061% on VDD (0.73 mV) and 0.046% on VSS, fed at the assumed
       TopMetal2 crossings
     - sign-11
   * - Scan
     - eight chains, chain 7 on ``cfg_clk``, chains 0 to 6 within one flop;
       the plan: 73.1 mm or less between flops, no hop buffers
     - 7 × 607 or 608 flops and 626 on ``cfg_clk``, 77.4 mm between flops, no
       hop buffer: the path **missed** by 4.3 mm (below); flush passes on the
       final netlist
     - sign-11
   * - DRC, LVS
     - clean
     - both clean, DRC with the kit's extra rules
     - sign-11
   * - Power (workload, typical)
     - the plan: 73.21 mW + 2% (74.67 mW)
     - 75.60 mW, **missed** by 0.93 mW; 43.23 mW of it in the macros, 14.17
       mW in the clock trees (12.19 mW in 1.3)
     - sign-11
   * - Clock-path slew, every tree pin, both modes
     - 0.17 ns at slow and fast, 150 ps at typical
     - worst 151.6 ps slow (18.4 ps margin), 104.2 ps typical (45.8 ps), 78.7
       ps fast; sign-off's clock-pin figure at typical 92.1 ps (144.0 ps in
       1.3)
     - sign-11 (``clock-tree-check``, ``clocks``)
   * - Skew and insertion delay (func, slow)
     - the plan: register spread ≤ 0.40 ns for each clock, latest register
       arrival ≤ 2.95 ns, ``clk`` mean ≤ 2.70 ns
     - ``clk`` spread 0.476 ns, **missed** (0.427 ns in 1.3); ``cfg_clk``
       spread 0.142 ns; latest 2.869 ns; ``clk`` mean 2.584 ns (2.394 ns in
       1.3); spare flops apart
     - sign-11 (``clock-tree-check``)
   * - Port registers
     - within 0.5 ns of the mean clock arrival
     - at most 0.281 ns
     - sign-11 (``clocks``)
   * - Spare cells
     - clusters on a 12 × 6 grid, every standard cell within 250 µm of one,
       the check failing beyond 300 µm
     - 60 clusters, 1,620 cells, 23,515 µm²; farthest standard cell 246.4 µm
     - sign-11 (``spare-cells-check``)
   * - Abstract against release 1.3
     - same pins, shapes and outline
     - 457 pins, outline 2,941.595 × 1,480.795 µm, 0 differences
     - sign-11 (``lef-compare``)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS in ``make signoff`` (32 passed, DRC with the kit's extra
       rules); SIGNOFF PASS with ``--release`` on the same layout (32 passed)
     - sign-11, rel-5

Four of the plan's targets were missed, none of them a locked limit, and
each stands in ``signoff/pending`` and in the run record with its cause.

* Setup. The repair on the routed layout took setup to +0.486 ns on its
  parasitics, and the rerouting of about 980 nets that it changed lengthened
  wires on CORDIC and multiplier paths (a ``sg13g2_xor2_1`` driving 48 fF),
  so one round of extraction, repair and routing is not enough. As a
  trial, a second round on sign-11a2's routed layout read +0.359 ns in the
  flow's final report (record of run sign-11). The release flow does not
  run it.
* Power. The clock trees take 2.0 mW more than release 1.3's, with 279 more
  flops on ``clk`` (159 of revision 5 and the 120 spare flops, about 0.30 mW
  in their clock pins alone by the Liberty data) and the deeper ``clk`` tree.
* Scan path. Revisions 4 and 5 add 207 flops to release 1.0's, which at
  its mean hop of 15.6 µm account for 3.2 mm of the 4.3 mm.
* ``clk`` spread. The register tree's branches behind the clock gates and
  the repeated wires arrive later than the free ones.

The design review rows taken up by release 2.0 stood as follows after its
runs:

.. list-table::
   :header-rows: 1
   :widths: 5 9 36 50

   * - Row
     - Severity
     - Finding
     - State
   * - 29
     - serious
     - With ``HOLD`` set, release 1.3 clears the fade flag of a word whose
       input is strong while its low-pass is weak.
     - Closed by revision 5, which also flags a word whose low-pass is below
       ``THRESHOLD``. Model tests, bench run ``hold`` (opposite, standing and
       crawl sections) and three planted faults (runs rtl-bench and
       rtl-faults).
   * - 30
     - serious
     - The hold is judged on the unfiltered input and loses the low-pass's
       noise gain.
     - Open. A hold with that gain which cannot lock needs a reference vector
       of about 40 bits a bin, and the 64-bit state word has no room for a
       filtered reference. Release 2.0 keeps the state RAM macros.
   * - 34
     - minor
     - A flagged word that is not held writes its weak low-pass as the state,
       and the next clear word steps against it.
     - Open, for a decision. The specification and the interface state the
       case.
   * - 35
     - serious
     - The flow's route ECO stage measured delay cells to the load instances,
       so it would have moved those that drive SRAM pins into the macros and
       stopped.
     - Fixed in the flow: lengths are taken from the pins and only the delay
       cells that a stage adds are handled. The clock-tree repair moves a
       long-net delay cell to its load or buffers it where its loads are
       spread (397 moved, 72 buffered on the release layout); the routed
       layout's repair buffers it (49), because a move there left stale
       parasitics, and fails on an output net still over 100 µm (longest 31.7
       µm on the release layout, run sign-11).
   * - 36
     - serious
     - With the spare flops in the chains, the scan path cannot meet release
       1.0's 73.1 mm.
     - Decided: the spare flops leave the chains, with ``SCD`` and ``SCE``
       tied low. Scan path of release 2.0: 77.4 mm (sign-11), 4.3 mm over
       release 1.0's, from the flops that revisions 4 and 5 added.
   * - 37
     - serious
     - Two multiplexers a cluster leave a fix of release 1.1's size spread
       over 13 clusters.
     - Fixed: six multiplexers a cluster, and the specification gives the
       cells within reach from the trial. The spare check reports the
       farthest standard cell, not the count of clusters within reach that
       the row asked for.
   * - 38
     - minor
     - The clock-tree targets were enforced by nothing.
     - The check reports each clock's spread, latest arrival and mean against
       the plan's targets and names a missed one, without failing, since the
       release 2.0 plan asks for the figures against release 1.3's. The
       spread was missed (0.476 ns against 0.40 ns, run sign-11).
   * - 39
     - minor
     - The spare flops take ``clk`` in every cycle.
     - The spare flops stay on ``clk`` without a gate (specification, Spare
       cells). Their clock pins take about 0.30 mW of the workload power by
       the Liberty data (not measured apart), part of the 0.93 mW by which
       release 2.0 misses the plan's power target.
   * - 40
     - minor
     - After the fold, no recorded run rebuilds and signs off the four
       earlier releases in one ``make signoff``.
     - Open. The table names ``dbf710e``, whose ``make signoff`` (sign-10)
       passed three configurations and lost release 1.2's to the memory
       limit, which passed alone (sign-10b). The whole ``make signoff`` at
       ``0e9150d`` that the row asked for is not recorded in ``runs/``.
   * - 41
     - minor
     - The slew ratio from typical to slow was stated as 1.18.
     - Fixed: 1.179 in the specification and both mode constraints, and the
       typical limit rests on the clock-tree check at typical.

Release 2.1
-----------

Release 2.1 keeps revision 5's behaviour bit for bit (``INFO`` reads 5, and
the register lockstep against release 2.0's RTL, ``make register-lockstep``
at ``6f90e7b``, passes on all twelve bench runs). Figures are those of the
layout of run sign-13a, the flow at ``dbe2445`` rebuilt from the clock tree
stage in the clone of run sign-12, with its sign-off in run sign-14 at
``6f90e7b``. The record of runs sign-12 to sign-14 compares it with releases
2.0 and 1.3. It was not signed off: its setup misses the project's goal.

.. list-table::
   :header-rows: 1
   :widths: 22 26 36 16

   * - Target
     - Specification or plan
     - Measured
     - Run
   * - Core clock, slow corner (1.08 V, 125 C)
     - 10 ns; the project's goal +0.354 ns
     - setup WNS +0.046 ns, extracted, 5% OCV, both modes; goal missed
       (+0.460 ns on sign-12's layout)
     - sign-13r, sign-14
   * - Hold, every corner and mode
     - ≥ 0
     - +0.244 ns slow, +0.124 ns typical, +0.025 ns fast
     - sign-13r, sign-14
   * - Workload power, typical
     - the project's goal 74.67 mW
     - 68.15 mW (clock trees 8.67 mW, against 14.17 in 2.0 and 12.19 in 1.3)
     - sign-13r, sign-14
   * - Throughput, latency
     - 2.0 bins per cycle, ≤ 26 cycles
     - 2.000, 23
     - sign-13r (bench)
   * - Size
     - about 33,000 cells
     - 50,387 logic cells, 4,879 registers, 84 clock gates (78 in 2.0) and
       60 spare clock gates
     - sign-14
   * - Scan
     - eight chains; the plan: 76.3 mm or less, no hop buffer
     - 70.2 mm between flops, no hop buffer
     - sign-13a (stitch)
   * - Clock-path slew
     - 0.17 ns at slow and fast, 150 ps at typical
     - worst tree pin 137.7 ps slow, 91.0 ps typical, 70.7 ps fast
     - clock-tree check on sign-13a
   * - Skew and insertion (func, slow)
     - the plan: ``clk`` spread ≤ 0.40 ns, latest ≤ 2.95 ns
     - spread 0.851 ns, latest 3.292 ns, mean 2.759 ns; both missed
     - clock-tree check on sign-13a
   * - Spare cells
     - same 60 clusters, contents and grid; every cell within 250 µm
     - 60 clusters, 1,620 cells and a clock gate each; farthest cell
       247.8 µm
     - spare-cells check on sign-13a
   * - Abstract against release 1.3
     - same pins, shapes and outline
     - the LEF equals release 2.0's, which equals 1.3's
     - sign-13a views
   * - Port registers
     - within 0.5 ns of the mean clock arrival
     - at most 0.378 ns (``clk``), 0.107 ns (``cfg_clk``)
     - sign-14 (``clocks``)
   * - Static IR drop
     - ≤ 3% per rail
     - 0.051% on VDD, 0.041% on VSS
     - sign-14
   * - DRC, LVS
     - clean
     - both clean, DRC with the kit's extra rules
     - sign-14
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN, 31 passed, the setup goal open; every own check passed
     - sign-14

Release 3.0
-----------

Release 3.0 is revision 6, the layout of run sign-17 (a fresh clone at
``6db5dba``) with its figures by sign-17r and its sign-off by
``make signoff`` in run sign-18, a second fresh clone whose flow built the
same layout byte for byte (record of runs r6-1 to sign-18). It was not
signed off: sign-off's setup figure misses the project's goal, and the
parasitics check is open on a ``tool:`` row. Release 3.1 mends its one
further fault (design review row 53).

.. list-table::
   :header-rows: 1
   :widths: 22 26 36 16

   * - Target
     - Specification or plan
     - Measured
     - Run
   * - Core clock, slow corner (1.08 V, 125 C)
     - 10 ns; the project's goal +0.354 ns
     - setup WNS 0 ns, extracted, 5% OCV, both modes, at the inputs of the
       reset latches, which borrow; goal missed on that figure. Outside those
       pins +0.396 ns at a clocked endpoint and +0.478 ns between registers by
       the flow's final timing
     - sign-17r, sign-18
   * - Hold, every corner and mode
     - ≥ 0
     - +0.227 ns slow, +0.133 ns typical, +0.077 ns fast
     - sign-17r, sign-18
   * - Workload power, typical
     - the project's goal 74.67 mW
     - 67.62 mW (clock trees 9.69 mW)
     - sign-17r, sign-18
   * - Throughput, latency
     - 2.0 bins per cycle, ≤ 26 cycles
     - 2.000, 23
     - sign-17r (bench)
   * - Size
     - about 33,000 cells
     - 50,564 logic cells, 5,012 registers
     - sign-17r
   * - Scan
     - eight chains; the plan: 76.3 mm or less, no hop buffer
     - 71.8 mm between flops, no hop buffer
     - sign-17 (stitch)
   * - Clock-path slew
     - 0.17 ns at slow and fast, 150 ps at typical
     - worst tree pin 151.0 ps slow, 99.7 ps typical, 74.5 ps fast
     - clock-tree check in sign-18
   * - Skew and insertion (func, slow)
     - the plan: ``clk`` spread ≤ 0.40 ns, latest ≤ 2.95 ns
     - spread 0.714 ns, latest 3.170 ns, mean 2.709 ns; both missed
     - clock-tree check in sign-18
   * - Spare cells
     - same 60 clusters, contents and grid; every cell within 250 µm
     - 60 clusters, 1,620 cells and a clock gate each; farthest cell 246.1 µm
     - spare-cells check in sign-18
   * - Abstract against release 1.3
     - same pins, shapes and outline
     - the LEF equals release 2.1's, which equals 1.3's
     - sign-17 views, ``make lef-compare`` in sign-18
   * - Port registers
     - within 0.5 ns (``clk``) and 0.6 ns (``cfg_clk``) of the mean clock
       arrival
     - at most 0.467 ns (``clk``), 0.092 ns (``cfg_clk``)
     - sign-17r (``clocks``)
   * - Static IR drop
     - ≤ 3% per rail
     - 0.045% on VDD, 0.050% on VSS
     - sign-18
   * - DRC, LVS
     - clean
     - both clean, DRC with the kit's extra rules
     - sign-18
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN, 29 passed, the setup goal and the parasitics check open
       (signoff/pending); every own check passed
     - sign-18

Release 3.1
-----------

Release 3.1 is revision 7, the layout of run sign-19 (a fresh clone at
``caca7b8`` whose flow ran again from the routed repair at ``fe9ace3`` and
``956d61c``) with its figures by sign-19r and its sign-off by
``make signoff`` at ``6bc81aa`` in the same clone, run sign-20 (record of
runs r7-1 to sign-20). It was not signed off: the gate-level simulation of
the bench's ``resets`` run failed on both netlists (design review row 55),
and sign-off's setup figure misses the project's goal. Release 3.2 mends
row 55.

.. list-table::
   :header-rows: 1
   :widths: 22 26 36 16

   * - Target
     - Specification or plan
     - Measured
     - Run
   * - Core clock, slow corner (1.08 V, 125 C)
     - 10 ns; the project's goal +0.354 ns
     - setup WNS 0 ns, extracted, 5% OCV, both modes, at the inputs of the
       reset latches, which borrow; goal missed on that figure. Outside those
       pins +0.297 ns between registers, +0.475 ns at the ready outputs and
       +0.430 ns to an antenna diode's input
     - sign-19r, sign-20
   * - Hold, every corner and mode
     - ≥ 0
     - +0.250 ns slow, +0.145 ns typical, +0.073 ns fast
     - sign-19r, sign-20
   * - Workload power, typical
     - the project's goal 74.67 mW
     - 67.14 mW (clock trees 9.19 mW)
     - sign-19r, sign-20
   * - Throughput, latency
     - 2.0 bins per cycle, ≤ 26 cycles
     - 2.000, 23
     - sign-19r (bench)
   * - Size
     - about 33,000 cells
     - 50,501 logic cells, 5,012 registers
     - sign-19r
   * - Scan
     - eight chains; the plan: 76.3 mm or less, no hop buffer
     - 70.8 mm between flops, no hop buffer
     - sign-19 (stitch)
   * - Clock-path slew
     - 0.17 ns at slow and fast, 150 ps at typical
     - worst tree pin 136.2 ps slow, 88.7 ps typical, 70.8 ps fast
     - clock-tree check on sign-19's layout
   * - Skew and insertion (func, slow)
     - the plan: ``clk`` spread ≤ 0.40 ns, latest ≤ 2.95 ns
     - spread 0.685 ns, latest 3.043 ns, mean 2.579 ns; both missed
     - clock-tree check on sign-19's layout
   * - Spare cells
     - same 60 clusters, contents and grid; every cell within 250 µm
     - 60 clusters, 1,620 cells and a clock gate each; farthest cell 245.3 µm
     - spare-cells check on sign-19's layout
   * - Abstract against release 1.3
     - same pins, shapes and outline
     - the LEF equals release 3.0's, which equals 1.3's
     - sign-19 views, ``make lef-compare`` in sign-20
   * - Port registers
     - within 0.5 ns (``clk``) and 0.6 ns (``cfg_clk``) of the mean clock
       arrival
     - at most 0.468 ns (``clk``), 0.100 ns (``cfg_clk``)
     - sign-19r (``clocks``)
   * - Static IR drop
     - ≤ 3% per rail
     - 0.051% on VDD, 0.043% on VSS
     - sign-20
   * - DRC, LVS
     - clean
     - both clean, DRC with the kit's extra rules (862 rules); LVS compared
       67,177 nets
     - sign-20
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL, 29 passed, ``gatesim`` failed (``resets`` run, both
       netlists), the setup goal open; every own check passed
     - sign-20

Limits of the earlier releases
------------------------------

These concern releases 1.0 to 3.1. The first six were removed by a later
release.

* In release 1.1, ``HOLD`` leaves an offset after a fade (design review row
  18), which release 1.2 removes.
* In release 1.2, a held bin can stay held for good (row 25), which release
  1.3 removes.
* In release 1.3, a word with ``HOLD`` set and a weak low-pass can carry a
  clear flag (row 29), which release 2.0 removes.
* In releases 2.0 and 2.1, a 64-cycle pause of the receiver at M = 8 and
  two lanes can lose a word, a table write cut by ``cfg_rst_n`` can leave an
  entry half-written, and a product whose parts are 0 or -1 is not
  normalized, which release 3.0 removes.
* In release 3.0, a write whose handshake edge follows a ``cfg_rst_n`` fall
  by less than half a clk cycle acts although its ready signals have
  already fallen and the master sees no handshake, which release 3.1
  removes.
* In release 3.1, a ``cfg_rst_n`` fall while ``cfg_clk`` is low, as a reset
  driven from ``clk`` logic gives just after every other ``clk`` edge,
  reaches the configuration registers a whole ``cfg_clk`` cycle late, and
  the ready outputs stay high over the next ``clk`` edge; the bench's
  ``resets`` run fails on its netlists (row 55), which release 3.2 removes.
* The planted faults of revisions 2 to 4 left the tree with the patched
  copies.
* Six of the ``rtl`` check's compare points of releases 1.0 to 1.3 rest on
  random cycles, not on the proof: bits that are constant or equal to a
  neighbour by construction (``norm_x_q[23:22]`` among them), which
  synthesis keeps (sign-10). Release 2.0 has the same six, of 16,785
  (rel-5).
