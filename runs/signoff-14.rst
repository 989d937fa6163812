Runs r7-1 to sign-20: release 3.1
==================================

Release 3.1 builds the revision 7 design with release 3.0's flow: the
configuration port's ready outputs take the latched reset, and the
configuration latch opens with ``cfg_clk``. Run sign-20, ``make signoff``
at ``6bc81aa``, ended SIGNOFF FAIL with 29 checks passed: the gate-level
simulation of the bench's ``resets`` run failed on both netlists (design
review row 55), and the setup goal is open. Every own check passed. Release
3.1 is therefore not signed off.

Runs r7-1 and r7-2 were stopped once their constraints were found wrong,
and run sign-19's flow was run again from the routed repair twice after
that stage stopped on a tool error. The layout of run sign-19 is release
3.1.

.. image:: signoff-14.png
   :alt: routed layout of release 3.1 with the spare cell clusters marked

White squares mark the 60 spare cell clusters. The layout is that of run
sign-19. The floorplan, the spare grid and the pins are those of
release 2.0.

The runs
--------

- r7-1: ``make flow-final NUM_CORES=8`` in a fresh clone at ``06d3505``,
  where the configuration latch still opened with ``clk`` and the paths from
  it to the three ready outputs were bounded to 10.0 ns. OpenSTA on its
  floorplan with ideal clocks read +0.215 ns of setup and -0.054 ns of hold
  at ``s_axil_awready``: the output must be low 2 ns after the ``clk`` edge
  in the middle of a ``cfg_clk`` cycle, less 0.8 ns between the clocks, and
  must hold 0.55 ns after a ``cfg_clk`` edge, on one path. Clock latency and
  the borrow at the latch's input come on top, and the fast corner needs
  about half the slow corner's delay for its hold, so the window closes
  (design review row 54). The run was stopped in global placement.
  ``7d2a4ec`` opens the configuration latch with ``cfg_clk``, which gave
  +0.715 ns of setup and +0.446 ns of hold there on the floorplan.
- r7-2: a fresh clone at ``7d2a4ec``, stopped at the clock tree stage,
  whose repair ended at -2.308 ns on ``s_axil_wready``: a ``set_max_delay``
  to a port drops the latency of the output delay's reference pin from the
  required time, while the arrival keeps the latch's 2.41 ns of ``cfg_clk``
  latency. ``caca7b8`` counts the bound to the ready outputs from the
  latch's clock pin (``-ignore_clock_latency``); the same database then read
  +0.762 ns of setup and +0.536 ns of hold at those ports.
- sign-19: a fresh clone at ``caca7b8``, ``make flow-final NUM_CORES=8``.
  The routed repair's round 1 ended at 0.0 ns, the zero slack of the reset
  latches' inputs (+0.264 ns elsewhere), so round 2 ran and its setup repair
  stopped the stage on RSZ-0074 while rebuffering ``u_core_reset.stage2_q``
  from its global route. ``fe9ace3`` leaves the latch inputs out of the
  rounds' setup figure and keeps the repair off the two synchronizer nets.
  Run again from the routed repair, round 2 reached +0.296 ns and round 3's
  ``repair_design`` stopped on RSZ-0074 on another net (``_078048_``, whose
  global route reached one of its two pins). ``956d61c`` ends the rounds on
  such an error once a round has been kept. Run again from the routed
  repair at ``956d61c``, round 1 read +0.264 ns, round 2 +0.296 ns, round
  3's ``repair_design`` stopped on the same RSZ-0074, and round 2 went to
  fill and the final report (``5_4_eco.log``)::

      route_eco: round 1 extracted slow setup 0.264 ns, hold 0.250 ns
      route_eco: round 2 extracted slow setup 0.296 ns, hold 0.250 ns
      route_eco: round 2 extracted fast setup 1.390 ns, hold 0.081 ns
      route_eco: the repair of round 3 stopped (RSZ-0074), so the rounds end
      route_eco: round 2 kept, extracted setup 0.296 ns at the slow corner

  Run sign-19r is sign-off's figure checks on its layout with
  ``--record``, whose views and figures ``6bc81aa`` commits.
- sign-19b: a second fresh clone at ``caca7b8``, brought to the two later
  commits like sign-19, ``make flow-final NUM_CORES=8`` at low priority
  beside it. It was stopped in the routed repair at ``956d61c`` to free the
  cores for CI and sign-off, so no second build of the layout is recorded.
- sign-20: ``make signoff NUM_CORES=8`` at ``6bc81aa`` in sign-19's clone,
  which kept every stage of the flow. It took about 105 minutes (the kit's
  DRC 86 of them) and exited 1 on SIGNOFF FAIL.

Timing outside the latch inputs
-------------------------------

Sign-off's setup report of run sign-19r (functional mode, slow corner)
gives the worst path of each group::

    clk        0.0000 u_core_reset.stage2_q -> u_core_reset.held_n (latch input)
    clk        0.2965 u_backend.g_cordic[0].cordic_x_q[2] -> u_backend.g_cordic[1].cordic_y_q[20]
    cfg_clk    0.0000 u_config_reset.stage2_q -> u_config_reset.held_n (latch input)
    cfg_clk    3.8636 u_sample_in.running_q -> u_regs.g_table[6].u_gate.u_cell
    path delay 0.4300 u_core_reset.held_n -> ANTENNA_23/A
    path delay 0.4745 u_config_reset.held_n -> s_axil_awready

The paths from the configuration latch to its registers, under the 10.0 ns
bound, no longer bind (release 3.0: +0.396 ns under 5.0 ns); the ready
outputs do, with 0.614 ns of the arrival borrowed at the latch's input by
the release path. Their hold is against ``cfg_clk`` alone, and sign-off's
worst output hold, +0.147 ns at the fast corner, lies at
``trace_out_data[9]``.

Before and after
----------------

Release 3.0 is sign-17r and sign-18 (record of runs r6-1 to sign-18).
Release 3.1 is sign-19r, with the clock figures of the clock-tree check and
the spare-cells check run on sign-19's layout.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 3.0
     - Release 3.1
     - Target
   * - Setup, slow corner (sign-off's figure)
     - 0 ns, at the reset latches' inputs
     - 0 ns, at the reset latches' inputs
     - +0.354 ns, missed
   * - Setup between registers
     - +0.478 ns (flow's final timing)
     - +0.297 ns (sign-off's setup report)
     -
   * - Hold, slow / typical / fast
     - +0.227 / +0.133 / +0.077 ns
     - +0.250 / +0.145 / +0.073 ns
     - 0 or more
   * - Workload power, typical
     - 67.62 mW
     - 67.14 mW
     - 74.67 mW, met
   * - Clock trees (sign-off's clock power)
     - 9.69 mW
     - 9.19 mW
     -
   * - Logic cells, registers
     - 50,564, 5,012
     - 50,501, 5,012
     -
   * - Hold buffers
     - 1,626
     - 1,363
     -
   * - Port registers' skew, ``clk`` / ``cfg_clk``, slow
     - 0.467 / 0.092 ns
     - 0.468 / 0.100 ns
     - 0.5 / 0.6 ns
   * - Spare cells
     - 60 clusters, 1,620 cells, farthest cell 246.1 µm
     - 60 clusters, 1,620 cells, farthest cell 245.3 µm
     - 250 µm, met
   * - Scan path between flops
     - 71.8 mm, no hop buffer
     - 70.8 mm, no hop buffer; chains of 618 or 619 flops and 678
     - 76.3 mm, met
   * - Worst tree pin slew, slow / typical / fast
     - 151.0 / 99.7 / 74.5 ps
     - 136.2 / 88.7 / 70.8 ps
     - 170 / 150 / 170 ps
   * - ``clk`` register spread, slow
     - 0.714 ns
     - 0.685 ns
     - 0.40 ns, missed
   * - ``clk`` mean and latest arrival, slow
     - 2.709, 3.170 ns
     - 2.579, 3.043 ns
     - latest 2.95 ns, missed
   * - Parasitics check
     - open on a ``tool:`` row (one pin of a spare tie net)
     - passed at the three corners
     -
   * - Abstract against release 1.3
     - equal
     - equal (the LEF equals release 3.0's)
     - equal

The hold buffers fell by 263: the configuration latch's paths to its
registers now lie within ``cfg_clk``, with 0.05 ns of hold uncertainty in
place of the 0.55 ns between the clocks.

Not run or not checked
----------------------

The stock repair at global route (cause in run measure-1); a second build of
the layout from an empty folder (sign-19b was stopped); a gate-level
simulation of a cut write with delays; metal density; a setup figure that
leaves out the latch inputs, which sign-off does not give (its setup report
above stands in).

Sign-off of release 3.1's layout
--------------------------------

Run sign-20 (``make signoff NUM_CORES=8`` at ``6bc81aa``)::

    FAIL  gatesim      22 of 24 items passed, 1183 s
            fail synth/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL
            fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          11 of 11 items passed (67177 nets, 457 ports, 0 opens)
    PASS  ir           drop/VSS 0.043417 %, drop/VDD 0.050833 % (at most 3)
    PASS  drc          3 of 3 items passed, 5156 s (862 KLayout rules)
    OPEN  goals        setup_slack_ns 0 (at least 0.354)
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL okanogan_pgc (not signed off): 29 passed; failed: gatesim;
    open: goals; not applicable: lock, frozen, levels

The gate-level runs of ``resets`` stop at edge 5936 with ten failures,
words of the run around a reset missing at the port, after the bench's
``cfg_rst_n`` fall at ``clk`` edge 5913 (``run.test=resets.seed1.log``).
That edge is a falling edge of ``cfg_clk``, the closing edge of the
configuration latch of revision 7, where the specification gives a fall
either count; the RTL bench passed the same run. The waveforms were not
traced. Design review row 55 gives the cause and the fix, a ``clk``-phase
latch ahead of the configuration latch, which needs a new layout. The two
items were added to ``signoff/pending`` after this run (``7cc4797``); no
run has been made with them listed.

Every other check passed, DRC with the kit's extra rules, LVS, equivalence,
``rtl`` (6 of 17,180 compare points on random cycles, as before),
``rebuilt`` and ``record`` on the views and figures of ``6bc81aa`` among
them. Every own check passed: the scan flush through the eight chains, the
four-state check, floorplan, chain walk, GDS layers, feed points, spare
cells and an opened spare gate, the clock tree and its failing cases, the
abstract against release 1.3's (457 pins, 0 differences) and its failing
case, reset reach and its three failing cases, and power by group.
``signoff run --release`` was not run.
