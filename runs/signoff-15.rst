Runs r8-function to sign-23: release 3.2
========================================

Release 3.2 builds the revision 8 design with release 3.1's flow, the
clock-tree repair extended for the ``clk_mid`` gate. Every reset latch is
the kit's cell in the RTL, the configuration latch opens on ``clk_mid``,
``clk`` gated to the high half after the middle edge of each ``cfg_clk``
cycle, and the ready outputs take that latch ANDed with a latch open while
``cfg_clk`` is high. XXXVERDICT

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
  parasitics). XXXREST
