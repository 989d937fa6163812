Runs r6-1 to sign-18: release 3.0
==================================

Release 3.0 builds the revision 6 design with release 2.1's flow: an 18-word
output FIFO, the resets taken through a latch and synchronously, the
configuration requests in registers loaded at the edge that raises ready,
and products of one LSB normalized. Run sign-18, ``make signoff`` at
``ff9682b`` on a layout built from an empty build folder, ended SIGNOFF OPEN
with 29 checks passed. The setup goal and the parasitics check are open,
each with its row in ``signoff/pending``, and every own check passed.
Release 3.0 is therefore not signed off.

.. image:: signoff-13.png
   :alt: routed layout of release 3.0 with the spare cell clusters marked

White squares mark the 60 spare cell clusters. The layout is that of run
sign-17, and sign-18 built it again byte for byte. The floorplan, the spare
grid and the pins are those of release 2.0.

The runs
--------

- r6-1: ``make flow-final NUM_CORES=8`` in a working tree at ``5a2bcd5``,
  where the paths from both reset latches were bounded by 4.2 ns. The routed
  repair ended at -0.036 ns on the enables of the table's clock gates, which
  the configuration reset latch reaches through ``write_fire`` and the
  address decode. The timer subtracts the 0.8 ns of uncertainty between the
  clocks from a ``set_max_delay`` bound as well, so 4.2 ns counted it twice.
  ``6db5dba`` bounds the latch paths at 5.0 ns, the half period to the
  latch's closing edge. The run was stopped in the routed repair.
- sign-15 and sign-16: two fresh clones at ``6db5dba``. The machine was shut
  down while sign-15 was in detailed routing, and both were lost.
- sign-17: ``make flow-final NUM_CORES=8`` in a fresh clone at ``6db5dba``
  with an empty build folder, 140 minutes beside sign-18. Run sign-17r is
  sign-off's figure checks on its layout with ``--record``, whose views and
  figures ``ff9682b`` commits.
- sign-18: a second fresh clone at ``6db5dba`` with an empty build folder,
  ``make flow-final NUM_CORES=8`` at low priority beside sign-17. Its DEF and
  final netlist equal sign-17's byte for byte (the GDS differs only in the
  date of its header). The clone was then brought to ``ff9682b``, which adds
  the views, the recorded figures and the pending rows, and ``make signoff
  NUM_CORES=8`` kept every stage of the flow and ran the views, sign-off and
  the own checks. The make took about 110 minutes and exited 0. Sign-off
  took 96 of them, and the kit's DRC with its extra rules 91.

The routed repair
-----------------

The rounds of the routed layout's repair read, at the slow corner on the
extracted layout (``5_4_eco.log`` of sign-17)::

    route_eco: unrepaired extracted slow setup -0.438 ns, hold 0.143 ns
    route_eco: 979 nets routed again
    route_eco: round 1 extracted slow setup -0.29 ns, hold 0.217 ns
    route_eco: 164 nets routed again
    route_eco: round 2 extracted slow setup 0.0 ns, hold 0.227 ns
    route_eco: 13 nets routed again
    route_eco: round 3 extracted slow setup 0.0 ns, hold 0.227 ns
    route_eco: round 3 gains 0.000 ns on the best round, so the rounds end
    route_eco: round 2 kept, extracted setup 0.0 ns at the slow corner

Round 1's worst path ran from ``u_carrier.turn_q`` to
``u_carrier.next_c2_q[15]`` through a ``sg13g2_nand3_1`` loaded with
0.134 pF (1.66 ns) and five hold delay cells of 0.62 to 1.16 ns each, which
the hold repair had put on the carrier table's select tree for the paths
from the table registers in the ``cfg_clk`` domain. Round 2 repaired it.

From round 2 on, the worst setup slack is that of the input of each reset
latch (``stage2_q`` to ``held_n``): the release arrives after the latch has
opened, and the timer reports the time that the latch borrows as zero
slack. The rounds' stop test and the kept round compare that zero, so they
cannot see a gain above it. Outside those two pins the final timing of the
flow reads, on the same layout::

    END 0.188 u_core_reset.held_n$_DLATCH_P_/Q -> ANTENNA_10/A
    END 0.396 u_config_reset.held_n$_DLATCH_P_/Q -> u_regs.g_table[29].u_gate.u_cell/GATE
    END 0.478 u_backend.valid_q[4]$_SDFF_PN0_/Q -> u_backend.power_i_high_q[28]$_DFF_P_/D

The first is an antenna diode's input, an unclocked pin, where the 5.0 ns
bound counts the 2.5 ns of the latch's clock latency with no capture
latency to offset it. The second is the worst clocked endpoint of a latch
path, under the same bound, and the third the worst path between registers.

Before and after
----------------

Release 2.1 is run sign-14 on sign-13a's layout (record of runs sign-12 to
sign-14). Release 3.0 is sign-17r and sign-18, with the clock figures of the
clock-tree check and ``make clock-power`` in sign-18.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.1
     - Release 3.0
     - Target
   * - Setup, slow corner (sign-off's figure)
     - +0.046 ns
     - 0 ns, at the reset latches' inputs
     - +0.354 ns, missed
   * - Setup outside the latch inputs (flow's final timing)
     - +0.046 ns
     - +0.396 ns clocked, +0.478 ns between registers
     -
   * - Hold, slow / typical / fast
     - +0.244 / +0.124 / +0.025 ns
     - +0.227 / +0.133 / +0.077 ns
     - 0 or more
   * - Workload power, typical
     - 68.15 mW
     - 67.62 mW
     - 74.67 mW, met
   * - Macros
     - 43.23 mW
     - 43.23 mW
     -
   * - Clock trees (sign-off's clock power)
     - 8.67 mW
     - 9.69 mW
     -
   * - Registers (sign-off's sequential power)
     - 8.98 mW
     - 7.95 mW
     -
   * - Combinational
     - 7.27 mW
     - 6.75 mW
     -
   * - Logic cells, registers
     - 50,387, 4,879
     - 50,564, 5,012
     -
   * - Hold buffers
     - 1,340
     - 1,626
     -
   * - Port registers' skew, ``clk`` / ``cfg_clk``, slow
     - 0.378 / 0.107 ns
     - 0.467 / 0.092 ns
     - 0.5 / 0.6 ns
   * - Spare cells
     - 60 clusters, 1,620 cells, farthest cell 247.8 µm
     - 60 clusters, 1,620 cells, farthest cell 246.1 µm
     - 250 µm, met
   * - Scan path between flops
     - 70.2 mm, no hop buffer
     - 71.8 mm, no hop buffer; chains of 618 or 619 flops and 678
     - 76.3 mm, met
   * - Worst tree pin slew, slow / typical / fast
     - 137.7 / 91.0 / 70.7 ps
     - 151.0 / 99.7 / 74.5 ps
     - 170 / 150 / 170 ps
   * - ``clk`` register spread, slow
     - 0.851 ns
     - 0.714 ns
     - 0.40 ns, missed
   * - ``clk`` mean and latest arrival, slow
     - 2.759, 3.292 ns
     - 2.709, 3.170 ns
     - latest 2.95 ns, missed
   * - Static IR drop, VDD / VSS
     - 0.051% / 0.041%
     - 0.045% / 0.050%
     - 3%
   * - Abstract against release 1.3
     - equal
     - equal
     - equal

By ``make clock-power`` in sign-18 the other tree buffers take 7.05 mW
(6.33 in release 2.1), the lanes' register clock pins 2.65 mW (2.65), the
trace pipe's 0.61 mW and the spare flops' none. The 1,624 hold delay cells
take 0.70 mW.

Not run or not checked
----------------------

The stock repair at global route (cause in run measure-1); the register
lockstep and register loads, which apply to release 2.1 and stand at
``6f90e7b``; metal density; a setup figure that leaves out the latch inputs,
which sign-off does not give (the flow's reading above stands in).

Sign-off of release 3.0's layout
--------------------------------

Run sign-18 (``make signoff NUM_CORES=8`` at ``ff9682b``; the flow was kept,
inputs unchanged)::

    OPEN  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 65948 loaded nets have no or partial
            parasitics (unrouted or open?): spare_3_10_low4
    PASS  slack        36 of 36 items passed
    PASS  ir           drop/VSS 0.049833 % (at most 3), drop/VDD 0.044583 %
    PASS  lvs          opens: 0 opens; top/okanogan_pgc: compared 217660
                       instances, 67510 nets and 457 ports
    PASS  drc          ran 862 KLayout rules, 5472 s
    OPEN  goals        setup_slack_ns 0 (at least 0.354), power_mw 67.618
                       (at most 74.67)
    SIGNOFF OPEN okanogan_pgc (not signed off): 29 passed; open: parasitics,
    goals; not applicable: lock, frozen, levels

The parasitics check reads the SPEF of the extractor, which leaves pin A2 of
``spare_3_10_aoi`` on a node of its own in the net ``spare_3_10_low4``,
a spare cluster's low tie. The routed DEF holds the 0.48 µm Metal2 segment
from pin A1's via to pin A2's via, with a patch at A2's via, and the flow's
own extraction leaves it out as well. The LVS check found no open in the
GDS, so the pin is connected and the row is a ``tool:`` row. No own check
was written for it. The figure of the setup goal is the zero slack of the
latch inputs (The routed repair, above).

Every other check passed, DRC with the kit's extra rules, LVS, the
gate-level simulation of both netlists, equivalence and ``rebuilt`` and
``record`` on the views and figures that ``ff9682b`` commits among them.
Six of the ``rtl`` check's 17,180 compare points rest on random cycles, as
before. The two surviving mutants are those on ``bresp_q``, which the README
lists as equivalent.

Every own check passed: the scan flush through the eight chains, the
four-state check, floorplan, chain walk, GDS layers, feed points, spare
cells and an opened spare gate, the clock tree and its failing cases, the
abstract against release 1.3's (457 pins, 0 differences) and its failing
case, reset reach and its two failing cases, and power by group.
``signoff run --release`` was not run, since it cannot pass with rows open.

