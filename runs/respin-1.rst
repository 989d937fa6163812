Run respin-1: trial and first layout of release 2.0
====================================================

Release 2.0 builds the block again from the revision 5 RTL on the branch
that became the main tree at the fold. This record covers the trial
synthesis and placement, and the first two layouts with the release 2.0
flow, which decided the changes that the release layout carries. The
release layout itself is recorded in run sign-11.

Trial
-----

The flow's own synthesis of revision 4 (flow variant ``rev4base``) and of
revision 5 (run flow-1), both from RTL with the same settings:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Cells without abc's buffers
     - With abc's buffers
     - Flops, clock gates
   * - Revision 4
     - 45,017
     - 91,174
     - 4,720, 76
   * - Revision 5
     - 50,693
     - 102,641
     - 4,879, 78

Revision 5 adds 159 flops and two clock gates, as the RTL says, and 5,676
cells. The four split squares of ``y`` map to most of them, five times the
review's estimate of 870 cells, which assumed shared multipliers (design
review row 29). Sign-off's size check counts 50,679 cells without buffers
and ties, against its bar of 99,000.

Placed at the slow corner, with scan flops, clock gates, 5% OCV and 0.3 ns
of setup uncertainty, in the functional mode and with ideal clocks
(``make place``, ``flow/placed_timing.tcl``), the worst setup path runs
from ``valid_q[4]``, the square select, into the stage 4 multiplier
registers at +0.489 ns, where revision 4 from RTL read +0.409 ns. The new
square stages are not among the worst hundred paths.

First layouts
-------------

Run flow-1, the first full flow, stopped in global route. The incremental
route after the stock timing repair at global route ran for 20 minutes in
maze routing without ending, where release 1.0's took 5 s, with or without
the clock trees' non-default rules (two trial stages, ``ndrall`` and
``ndrtrace``). Without that repair the stage took 4.4 minutes
(``skiprep``). The flow now skips it (``SKIP_INCREMENTAL_REPAIR``), and
the repair on the routed layout took over its electrical part.

Run flow-2, the first layout, in a clone at ``c72db6b``. Sign-off at that
layout (``signoff run signoff/okanogan_pgc.toml --record -j 8``, run
sign-11a): SIGNOFF FAIL, 30 checks passed, electrical failed::

    FAIL  electrical   11 of 19 items passed
        fail slew/func/slow_1p08V_125C: 4 pins over; worst u_backend.g_state[1].u_clock_gate.u_cell/GATE 3.043 ns (at most 2.507)
        fail fanout/func/slow_1p08V_125C: 12 pins over; worst u_backend.bin_2_q[0]$_DFF_P_/Q 9 (at most 8)

Both came from the skipped repair at global route, which had mended slew,
capacitance and fanout in release 1.0. DRC, LVS, IR drop, the bench on
both netlists and every other check passed. The clock trees met the new
limit: the worst tree pin read 122.5 ps at slow and 93.3 ps at typical
(release 1.3: 456.1 and 331.5 ps), and sign-off's clock-pin slew read
67.0 ps at typical (144.0 ps). Three figures missed their targets:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3
     - flow-2
     - Target
   * - Setup, slow
     - +0.354 ns
     - +0.200 ns
     - +0.354 ns or more
   * - ``clk`` register spread, slow
     - 0.427 ns
     - 0.608 ns (0.497 ns without the spare flops)
     - 0.40 ns
   * - Workload power
     - 73.21 mW
     - 75.78 mW (clock 14.30 mW)
     - 74.67 mW

The worst setup path started at ``valid_q[4]``, whose clock came through
two repeaters that the tree repair had put on its leaf net, and ended
through a ``sg13g2_xor2_1`` that drove 68 fF in 0.75 ns: the repair after
the clock tree stops at its 0.1 ns margin. The spread came from the buffer
added after every clock gate, which put 0.15 ns between gated and free
registers that the tree builder had balanced, from the repeaters on 25
clock wires over 400 µm, and from the spare flops in the corners of the
core. The clock power rose by 2.1 mW with the same buffers and the spare
flops' 120 clock pins.

Changes for the release layout
------------------------------

* The repair on the routed layout (``flow/route_eco.tcl``) runs
  ``repair_design`` on the extracted layout, then repairs setup to
  0.45 ns (``ECO_SETUP_MARGIN``), then hold. On flow-2's routed database
  (trial stage ``eco2``, at four threads) it mended 2 slew and 15 fanout
  violations and took setup from +0.200 to +0.452 ns, and routing ended
  with no violation.
* Each clock gate's load, a ``sg13g2_buf_16``, becomes a ``sg13g2_buf_8``
  in place of a buffer added after the gate, and clock wires are repeated
  from 500 µm instead of 400 µm.
* The clock-tree check counts the spare flops apart and reports the spread
  and the latest arrival against the plan's targets without failing.
* The I/O placer had moved pins on the new placement (``adc_data[0]`` from
  785.82 to 801.78 µm). Every signal pin is now placed from
  ``flow/pin_positions.tsv``, which ``scripts/pin_positions.py`` writes from
  release 1.3's abstract.

Not run: no layout of these trials was routed twice at the same commit, and
the trial stages ran at four threads, so their figures are not those of a
rebuild.
