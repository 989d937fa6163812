Runs sign-12 to sign-14: release 2.1
====================================

Release 2.1 builds the revision 5 design again with the flow of run
measure-1's plan (run recover-1 has its trials). Its layout is not signed off:
the routed layout's repair left +0.046 ns of setup at the slow corner, under
the project's goal of +0.354 ns, and the clock spread and latest arrival miss
their targets. Every locked limit passes.

.. image:: signoff-12.png
   :alt: routed layout of release 2.1 with the spare cell clusters marked

White squares mark the 60 spare cell clusters. The layout is that of run
sign-13a; the floorplan, placement and spare grid are those of release 2.0.

The runs
--------

- sign-12: ``make signoff NUM_CORES=8`` in a fresh clone at ``be69709``
  with an empty build folder, about 130 minutes to the end of sign-off. SIGNOFF
  FAIL, 29 passed; ``electrical`` failed on one clock leaf,
  ``clkbuf_leaf_66_clk_regs``, with nine loads against the kit's limit of
  eight, and ``rebuilt`` and ``record`` failed on release 2.0's views and
  figures. Its layout read +0.460 ns of setup, +0.081 ns of hold and
  68.15 mW. The tree repair had counted that leaf's loads from before the
  spare gates were hung on the tree, and put an sram clock pin on it as
  the ninth (fixed at ``dbe2445``, which also stops the stage on any leaf
  over eight). The own checks were stopped once the fault was found.
- sign-13a: the same clone at ``dbe2445``, ``make flow-final``. Every stage
  up to the detailed placement kept its results (inputs unchanged); the
  clock tree stage and all after it ran again. Run sign-13r is sign-off's
  figure checks alone on that layout with ``--record``, whose figures and
  views ``6f90e7b`` commits.
- sign-14: ``make signoff NUM_CORES=8`` in that clone at ``6f90e7b``,
  which rebuilt nothing and ran sign-off and the own checks on sign-13a's
  layout.
- sign-13: ``make signoff`` in a fresh clone at ``dbe2445`` with an empty
  build folder, at low priority beside the others. Its flow rebuilt
  sign-13a's layout from nothing: the DEF and the final netlist equal
  sign-13a's byte for byte, and its routed repair kept round 1 at +0.046 ns
  as sign-13a's did. It was stopped at the start of its sign-off, whose
  ``rebuilt`` and ``record`` checks would have read sign-12's views and
  figures, so that sign-14 had the machine.

The result of sign-14 is in the section at the end.

Before and after
----------------

Release 1.3 is run sign-10 and release 2.0 run sign-11. Release 2.1 is the
layout of sign-13a, its figures by sign-13r, the clock-tree check and
``make clock-power``.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 18 12

   * - Figure
     - Release 1.3
     - Release 2.0
     - Release 2.1
     - Target
   * - Setup, slow corner
     - +0.354 ns
     - +0.254 ns
     - +0.046 ns
     - +0.354 ns, missed
   * - Hold, slow / typical / fast
     - +0.217 / +0.133 / +0.077 ns
     - +0.246 / +0.147 / +0.048 ns
     - +0.244 / +0.124 / +0.025 ns
     - 0 or more
   * - Workload power, typical
     - 73.21 mW
     - 75.60 mW
     - 68.15 mW
     - 74.67 mW, met
   * - Macros
     - 43.23 mW
     - 43.23 mW
     - 43.23 mW
     -
   * - Clock trees (sign-off's clock power)
     - 12.19 mW
     - 14.17 mW
     - 8.67 mW
     -
   * - Registers (sign-off's sequential power)
     - 10.45 mW
     - 10.99 mW
     - 8.98 mW
     -
   * - Combinational
     - 7.34 mW
     - 7.21 mW
     - 7.27 mW
     -
   * - Logic cells, registers
     - 45,003, 4,720
     - 50,679, 4,879
     - 50,387, 4,879
     -
   * - Hold cells
     - 1,655
     - 1,204
     - 1,340
     -
   * - Spare cells
     - none
     - 60 clusters, 1,620 cells, farthest cell 246.4 µm
     - 60 clusters, 1,620 cells, 60 clock gates, farthest cell 247.8 µm
     - 250 µm, met
   * - Scan path between flops
     - 90.6 mm
     - 77.4 mm
     - 70.2 mm
     - 76.3 mm, met
   * - Worst tree pin slew, slow / typical
     - 456.1 / 331.5 ps
     - 151.6 / 104.2 ps
     - 137.7 / 91.0 ps
     - 170 / 150 ps
   * - ``clk`` register spread, slow
     - 0.427 ns
     - 0.476 ns
     - 0.851 ns
     - 0.40 ns, missed
   * - ``clk`` mean and latest arrival, slow
     - 2.394, 2.594 ns
     - 2.584, 2.869 ns
     - 2.759, 3.292 ns
     - latest 2.95 ns, missed
   * - Abstract against release 1.3
     - equal
     - equal
     - equal
     - equal

The power fell by 7.45 mW against release 2.0 (5.06 mW under release 1.3).
By ``make clock-power`` on the layout (run measure-1 for the others): the
other tree buffers take 6.33 mW (11.32), the dump queue's clock pins
0.07 mW (1.49), the lanes' 2.65 mW (3.23), the carrier's 0.15 mW (0.30), the
stream output's 0.14 mW (0.29) and the spare flops' none (0.56). The 1,533
other tree buffers are the builder's, 778 of them leaves now of
``sg13g2_buf_8``.

Causes of the misses
--------------------

Setup. The routed layout's repair read +0.46 ns on its own figures in each
round. Its first round changed 460 nets, which read +0.046 ns once routed and
extracted. Its second round changed 57 and read -0.453 ns: the repair of
slew and fanout had put a ``sg13g2_buf_2`` and a ``sg13g2_buf_1`` on the
operand register ``u_backend.operand_q_q[4]``, and the routed net loaded
them with 0.126 and 0.158 pF on the way to the stage 4 multiplier. The stage
kept round 1, as the rule says. In sign-12 the same flow, with one sram clock
pin on another leaf, read +0.239 and then +0.460 ns. The rounds do not
converge: each round's repair works with the old extracted parasitics of the
nets that it changes.

Spread and latest arrival. The tree builder balances its tree of clock gates
on the gates' clock pins, and each gated subtree adds two to four levels, so
the stream output's entry gates and one state bank arrive 0.4 to 0.5 ns after
the free registers. Lifting a gate along its own clock path does not reach
an early net near the stream output. The trace stage 2 valid flop in the east
margin column arrives behind four repeaters, and stage 4's gate spreads
0.32 ns inside (run recover-1).

The spare flops' clock gates hang on the nearest tree net with a free load,
at any level, so one of them is clocked 0.58 ns after the edge, and the
Liberty model's earliest clock arc (0.522 ns) is that of a spare flop.

Not run or not checked
----------------------

The stock repair at global route (cause in run measure-1); a proof of the
five RTL enables (design review row 44); metal density.

Sign-off of release 2.1's layout
--------------------------------

Run sign-14 (``make signoff NUM_CORES=8`` at ``6f90e7b`` in sign-13a's clone;
the flow and the views were kept, inputs unchanged)::

    OPEN  goals        setup_slack_ns fail 0.045618 (at least 0.354)
                       power_mw pass 68.151 (at most 74.67)
    PASS  clocks       port_skew/func/slow/clk 0.37819 ns (at most 0.5),
                       u_trace_pipe.valid2_q at 3.129, mean 2.751
    PASS  ir           drop/VDD 0.051 %, drop/VSS 0.041 % (at most 3)
    SIGNOFF OPEN okanogan_pgc (not signed off): 31 passed; open: goals;
    not applicable: frozen, levels

Every other check passed, DRC with the kit's extra rules and LVS among them,
and ``rebuilt`` and ``record`` on the views and figures that ``6f90e7b``
commits. Every own check passed (scan flush through the eight chains, the
four-state check, floorplan, chain walk, GDS layers, feed points, spare
cells and an opened spare gate, clock tree and its failing case, abstract
against release 1.3's and its failing case, register lockstep and its
failing case, power by group), and the make exited 0 after 59 minutes. ``signoff run --release`` was not run: with a row open it cannot
pass.

