Run sign-11: release 2.0 from a fresh clone
============================================

``make signoff NUM_CORES=8`` in a fresh clone of the main tree at
``5955cf1``, the fold, with an empty build folder: SIGNOFF PASS, 32 checks passed, and every own
check passed. The run
took 112 minutes for the flow from RTL to GDS, the views, sign-off
and the project's own checks. Run sign-11a2, the same flow in a clone at
``7e11397`` whose views and recorded figures the fold commits, built the
same layout (DEF and netlist equal, byte for byte), and run rel-5 signed it
off with ``--release``: SIGNOFF PASS, 32 passed.

.. image:: signoff-11.png
   :alt: routed layout of release 2.0 with the spare cell clusters marked

White squares mark the 60 spare cell clusters. The lane RAMs stand at the
west of both rows and the state banks at the east, with the logic in the
band between and the TopMetal1 straps across the block.

Before and after
----------------

Release 1.3 is run sign-10 (its sign-off and the own checks on its layout),
and its clock figures come from the clock-tree check run on that layout.
Release 2.0 is this run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3
     - Release 2.0
     - Target of the plan
   * - Setup, slow corner
     - +0.354 ns
     - +0.254 ns
     - +0.354 ns or more, missed
   * - Hold, fast corner (worst)
     - +0.077 ns
     - +0.048 ns
     - 0 or more
   * - Workload power, typical
     - 73.21 mW
     - 75.60 mW
     - 74.67 mW or less, missed
   * - Clock-tree power
     - 12.19 mW
     - 14.17 mW
     -
   * - Logic cells, registers
     - 45,003, 4,720
     - 50,679, 4,879
     -
   * - Placed cells, utilization
     - 58,381, 57.6%
     - 66,323, 59.7%
     -
   * - Spare cells
     - none
     - 60 clusters, 1,620 cells, 23,515 µm²
     - every cell within 250 µm: 246.4 µm
   * - Scan path between flops
     - 90.6 mm, 14 hop buffers
     - 77.4 mm, none
     - 73.1 mm or less, missed
   * - Clock-pin slew, typical (sign-off)
     - 144.0 ps
     - 92.1 ps
     - 150 ps
   * - Worst tree pin, slow / typical
     - 456.1 / 331.5 ps
     - 151.6 / 104.2 ps
     - 170 / 150 ps
   * - ``clk`` register spread, slow
     - 0.427 ns
     - 0.476 ns
     - 0.40 ns, missed
   * - ``cfg_clk`` register spread, slow
     - 0.131 ns
     - 0.142 ns
     - 0.40 ns
   * - ``clk`` mean / latest arrival, slow
     - 2.394 / 2.594 ns
     - 2.584 / 2.869 ns
     - 2.70 / 2.95 ns

The spare flops are left out of the spreads (2.476 to 2.983 ns at slow).

Figures
-------

Sign-off::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 12 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  placement    3 of 3 items passed, 25 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 82 s
    PASS  crossings    4 of 4 items passed, 89 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 123 s
    PASS  electrical   19 of 19 items passed, 126 s
    PASS  slack        39 of 39 items passed, 130 s
    PASS  corners      12 of 12 items passed, 136 s
    PASS  mutants      2 of 2 items passed, 137 s
    PASS  macros       11 of 11 items passed, 141 s
    PASS  clocks       16 of 16 items passed, 193 s
    PASS  exceptions   3 of 3 items passed, 194 s
    PASS  constrained  19 of 19 items passed, 194 s
    PASS  sdc          21 of 21 items passed, 374 s
    PASS  routing      6 of 6 items passed, 378 s
    PASS  rtl          7 of 7 items passed, 431 s
    PASS  gatesim      24 of 24 items passed, 625 s
    PASS  power        4 of 4 items passed, 632 s
    PASS  lvs          11 of 11 items passed, 644 s
    PASS  ir           2 of 2 items passed, 795 s
    PASS  drc          3 of 3 items passed, 2542 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 46 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS okanogan_pgc: 32 passed; not applicable: frozen, levels

The own checks (scan flush, four-state simulation, floorplan, chain walk,
GDS layers, feed points, spare cells, clock tree and its failure case, the
abstract against release 1.3's and its failure case) all passed::

    check_spare_cells: 60 clusters, 1620 cells, 23514.6 um2
    check_spare_cells: 64703 standard cells, the farthest _157678_ at 246.4 um (Manhattan) from spare_3_9
    clock_tree func slow: slew 9025 pins, worst 151.6 ps at clkbuf_3_5_0_u_backend.g_stage[1].u_clock_gate.gclk/A (buffer_in), margin 18.4 ps, 0 over the limit of 170.0 ps
    clock_tree func slow: arrival clk register 4253 pins, min 2.392 max 2.869 spread 0.476 mean 2.584 ns
    clock_tree func slow: target missed: clk register spread 0.476 ns over 0.400 ns
    compare_lef: 457 pins, outline 2941.595 x 1480.795 um, 0 differences against build/checks/reference.lef

Flow
----

The clock-tree stage repaired hold in each mode with sign-off's constraints
(1,063 and 8 hold cells), and the trees that ``test_mode`` and ``scan_en``
drive hold buffers only, no delay cell (release 1.3: 8 and 5 delay cells,
run sign-10). The clock-tree stage moved 397 of its delay cells to their
loads and buffered 72. The routed layout's repair mended 14 fanout
violations, took setup from -0.001 to +0.435 ns on its parasitics, buffered
the long nets of 49 new delay cells, and left no new delay cell on a net
over 31.7 µm. Every signal pin stands where release 1.3's abstract has it,
and the abstract equals release 1.3's. The stock repair at global route was
skipped (run respin-1).

Causes of the misses
--------------------

Setup. The repair on the routed layout took setup to +0.486 ns on its own
parasitics, the extracted ones for the nets it did not change. Routing the
977 nets it changed lengthened wires on the CORDIC and multiplier paths,
and the worst path now runs from ``g_cordic[2].cordic_y_q[23]`` through a
``sg13g2_xor2_1`` driving 48 fF (0.69 ns) into ``g_cordic[3]``. A second
round of extraction, repair and routing is the fix. As a trial, the same
stage ran once more on sign-11a2's routed layout (flow variant ``round2``,
four threads): it changed 88 nets, and the final report read +0.359 ns of
setup and +0.050 ns of hold at the fast corner, where the first round's
read +0.254 and +0.048 ns. The release flow does not run it: a layout with
it needs another rebuild and sign-off, which did not fit this release.

Power. The clock trees take 2.0 mW more than in release 1.3. ``clk`` has
279 more register sinks (159 flops of revision 5 and the 120 spare flops,
whose clock pins take about 0.30 mW by the Liberty data), and its tree is
deeper, with the port buffer and the repeaters on wires over 500 µm. The new
squares take no clock in the workload (revision 5 gates them), and the
combinational power fell from 7.34 to 7.21 mW.

Scan path. Release 2.0 has 207 flops more than release 1.0 (48 of
revision 4 and 159 of revision 5), which at release 1.0's mean hop of
15.6 µm account for 3.2 mm of the 4.3 mm. No hop buffer was needed.

Spread. The branches behind clock gates and those with repeaters arrive
later than the free ones. The first layout, with a buffer after every gate
and repeaters from 400 µm, spread 0.608 ns (run respin-1).

Not run or not checked: a second round of the routed layout's repair; the
whole ``make signoff`` at ``0e9150d`` (design review row 40); metal density.
