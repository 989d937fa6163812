Runs r8-function to sign-23: release 3.2
========================================

Release 3.2 builds the revision 8 design with release 3.1's flow, the
clock-tree repair extended for the ``clk_mid`` gate. Every reset latch is
the kit's cell in the RTL, the configuration latch opens on ``clk_mid``,
``clk`` gated to the high half after the middle edge of each ``cfg_clk``
cycle, and the ready outputs take that latch ANDed with a latch open while
``cfg_clk`` is high. The layout of run sign-22 is release 3.2. Sign-off's
figure checks on it (run sign-22r) passed but ``electrical``, which finds
one state sram output over its capacitance limit, and the gate-level
simulation of all twelve bench runs on both netlists passed (gsim22b), the
``resets`` run that failed on release 3.1 included. Run sign-23,
``make signoff`` at ``5f5e6d7``, did not finish in the session (26 checks
passed by then, DRC unfinished), so release 3.2 has no sign-off verdict.

.. image:: signoff-15.png
   :alt: routed layout of release 3.2 with the spare cell clusters marked

White squares mark the 60 spare cell clusters. The layout is that of run
sign-22. The floorplan, the spare grid and the pins are those of release
2.0.

The runs
--------

- r8-function: sign-off's ``lock``, ``design``, ``bench``, ``coverage``,
  ``mutants`` and ``faults`` checks in the working tree at ``d8f9ed0``
  (SIGNOFF PARTIAL, 6 passed). The mutant draw left survivor 11, ``clk``
  stuck at 1 at pin ``GATE`` of ``u_mid_gate.u_phase``, which no bench
  without skew between the clocks can catch; ``aa71133`` gives the reset
  wait bench ``cfg_clk`` 0.3 ns ahead of ``clk``, where it fails 4 of 8
  cases with that latch held open. r8-function2, the same checks at
  ``6759190``, passed with the two equivalent ``bresp_q`` survivors alone.
- sign-21: ``make signoff NUM_CORES=8`` in a fresh clone at ``a5065c2``,
  stopped in placement when the ready outputs' second latch on ``clk_mid``
  was found to race the logic's own at their common closing edge (design
  review row 56, ``d8f9ed0``). A fresh clone at ``d8f9ed0`` ran to the clock
  tree stage, where the tree builder had put the ``clk_mid`` gate at the end
  of a 13-buffer delay chain: OpenSTA on ``4_cts.odb`` with the slow corner
  alone read the configuration latch at 3.87 ns against a ``cfg_clk`` mean
  of 2.90 ns, so the ready outputs' launch at the middle edge would miss the
  master's setup by about 0.74 ns while the bound counted from the latch's
  clock pin read +0.23 ns. The clone was taken from the clock tree stage
  again at ``f44a986``, ``2d83383`` and ``2a0d6eb`` (the repair's search for
  an early tree net, then a step of its own for the gate), and at
  ``fdc733b`` and ``903e795``, after the stage's setup repair had stopped
  twice on ``[CRITICAL ODB-0445] No undo_updateField support for type
  dbTechNonDefaultRule``. That repair resized buffers of the ``cfg_clk``
  tree on the phase latch's data path, whose nets carry the clock's
  non-default rule; ``903e795`` keeps them out of the repair, and the stage
  then ended, but its shift-mode hold repair stopped at -0.189 ns on
  ``u_mid_gate.u_phase/D``, where both clocks fall together. The run was
  stopped in detailed routing.
- sign-22: ``make signoff NUM_CORES=8`` in a fresh clone at ``6759190``, in
  which the phase latch takes ``cfg_clk & ~test_mode``. Its clock tree
  stage ended cleanly, and the repair put the latch 0.049 ns before the
  ``cfg_clk`` mean by the timer's ``clk_mid`` latency, which with both
  corners loaded is one figure for both corners (2.828 ns at slow and at
  fast) while a session with the slow corner alone read 3.756 ns. The clone
  was taken from the clock tree stage again at ``03a7890``, whose step for
  the gate targets its clock pin, which carries ``clk``: the gate moved
  1.849 ns earlier, and the slow corner alone then read the latch at
  2.830 ns against the ``cfg_clk`` mean of 2.758 ns and the ready outputs
  at +0.36 ns from the latch's clock pin (``4_cts.odb``, placement
  parasitics). The routed repair's round 1 read +0.354 ns of setup outside
  the latch inputs once routed and extracted, and round 2's
  ``repair_design`` stopped on RSZ-0074, so round 1 was kept
  (``5_4_eco.log``)::

      route_eco: unrepaired extracted slow setup -0.185 ns, hold 0.029 ns
      route_eco: repaired slow setup 0.382 ns, hold 0.242 ns
      route_eco: the repair of round 2 stopped (RSZ-0074), so the rounds end
      route_eco: round 1 kept, extracted setup 0.354 ns at the slow corner

  The run was stopped when its sign-off began, so that the figures could be
  recorded and committed first.
- sign-22r: sign-off's figure checks with ``--record`` in sign-22's clone at
  ``59b27e0`` (SIGNOFF FAIL, 13 passed, ``electrical`` failed), whose views
  and figures ``5f5e6d7`` commits. gsim22b: sign-off's ``gatesim`` check
  alone in the same clone, 24 of 24 runs passed in 337 s. An earlier run of
  it, gsim22, on the synthesised netlist of ``6759190`` before the final
  netlist existed, passed the twelve runs there.
- sign-23: ``make signoff NUM_CORES=8 SIGNOFF_THREADS=14`` at ``5f5e6d7`` in
  sign-22's clone, every flow stage kept (``git status`` clean). It did not
  finish in the session. By its end 26 checks had passed, ``gatesim`` (24
  of 24 runs), ``equiv``, ``rtl``, ``crossings``, ``structure``, ``lvs``
  and ``ir`` among them, ``electrical`` stood OPEN on the four pending rows,
  and the kit's DRC had been running for over an hour. Faults, levels,
  goals, record and the own checks had not run::

      PASS  equiv        6 of 6 items passed, 231 s
      PASS  gatesim      24 of 24 items passed, 535 s
      PASS  rtl          7 of 7 items passed, 920 s
      PASS  ir           2 of 2 items passed, 1014 s
      PASS  lvs          11 of 11 items passed, 1330 s
      OPEN  electrical   15 of 19 items passed, 174 s

Timing
------

Sign-off's setup report of run sign-22r (functional mode, slow corner)::

    0.4013 u_core_reset.u_latch -> ANTENNA_27/A (5.0 ns bound)
    0.4415 u_config_reset.u_latch -> s_axil_arready (9.2 ns bound, from the latch's clock pin)
    0.0000 u_config_reset.stage2_q -> u_ready_reset.u_first (latch input, borrowed)
    0.3901 u_config_reset.u_latch -> u_regs.g_table[12].u_gate.u_cell (5.0 ns bound)
    0.0000 cfg_clk -> u_mid_gate.u_phase (latch input, borrowed)
    0.0000 u_core_reset.stage2_q -> u_core_reset.u_latch (latch input, borrowed)
    0.3537 u_backend.g_cordic[1].cordic_x_q[5] -> u_backend.g_cordic[2].cordic_x_q[23]

Sign-off gives the configuration latch (``clk_mid``) a mean arrival of
2.652 ns at slow against 2.715 ns for ``cfg_clk``, so the ready outputs'
bound, counted from the latch's clock pin, stands within 0.07 ns of the
master's view. The electrical check's one failure::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
      u_backend.g_state[0].u_state_ram.u_sram/A_DOUT[11] 71.73 fF (at most 64)

Before and after
----------------

Release 3.1 is sign-19r and sign-20 (record of runs r7-1 to sign-20).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 3.1
     - Release 3.2
     - Target
   * - Setup, slow corner (sign-off's figure)
     - 0 ns, at the latch inputs
     - 0 ns, at the latch inputs
     - +0.354 ns, missed
   * - Setup between registers
     - +0.297 ns
     - +0.354 ns (0.3537)
     -
   * - Setup at the ready outputs
     - +0.475 ns (10.0 ns bound, 2.0 ns in effect)
     - +0.442 ns (9.2 ns bound, 1.2 ns in effect)
     -
   * - Hold, slow / typical / fast
     - +0.250 / +0.145 / +0.073 ns
     - +0.237 / +0.138 / +0.069 ns
     - 0 or more
   * - Workload power, typical
     - 67.14 mW
     - 67.95 mW
     - 74.67 mW, met
   * - Clock trees (sign-off's clock power)
     - 9.19 mW
     - 10.07 mW
     -
   * - Logic cells, registers
     - 50,501, 5,012
     - 50,336, 5,014
     -
   * - Port registers' skew
     - 0.468 ns (``clk``), 0.100 ns (``cfg_clk``)
     - at most 0.421 ns
     - 0.5 / 0.6 ns
   * - Gate-level simulation
     - ``resets`` failed on both netlists
     - 24 of 24 runs passed
     - every run
   * - Electrical
     - passed
     - one sram output pin over its capacitance limit
     - none over

Not finished or not run on this layout: DRC, faults, ``levels``, ``goals``,
``record`` and the project's own checks of the final layout (clock tree,
spare cells, scan chains and flush, four-state reset). The views' read-back
ran in the flow's views stage.
