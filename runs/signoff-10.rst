Run sign-10: the four releases from a fresh clone
=================================================

``make signoff NUM_CORES=8 SIGNOFF_THREADS=4`` in a fresh clone of commit
``dbf710e``, with an empty build folder, took 162 minutes and exited with an
error. It checked its tools first, rebuilt the release 1.0 layout, ran the
ECOs of releases 1.1, 1.2 and 1.3 in turn, synthesized the three patched
copies, wrote the views of the four layouts, ran the sign-off command on the
four configurations side by side and then the project's own checks on the
four layouts.

.. image:: signoff-10.png
   :alt: layout of release 1.3 with the cells of its ECO marked by white squares

.. code-block:: text

   preflight: every tool and module that make signoff calls is there
   SIGNOFF PASS okanogan_pgc: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS okanogan_pgc_eco: 33 passed; not applicable: levels
   SIGNOFF PASS okanogan_pgc_eco4: 33 passed; not applicable: levels
   /bin/bash: line 5: 32200 Killed   signoff run $config -j 4 > build/signoff-okanogan_pgc_eco3.log 2>&1
   make signoff exit 2 in 162 min

The four sign-off runs reached their DRC and LVS together, and the kernel
stopped the release 1.2 run for want of memory (48 GB) after its routing
check, so that configuration got no verdict and the make failed. The
release 1.2 configuration was run again alone on the same layout in the same
clone (run sign-10b, below). ``make signoff`` now runs the configurations
two at a time (``SIGNOFF_PARALLEL``, commit after ``dbf710e``); that recipe
has not yet been run whole.

The four layouts equal those of the working builds, DEF and netlist byte
for byte: release 1.0, 1.1 and 1.2 as in run sign-9, release 1.3 as in the
last trial of run eco-3. The twelve committed views in ``views``,
``views/eco``, ``views/eco3`` and ``views/eco4`` equal the ones built here. The ECOs took
706 s (release 1.1), 750 s (release 1.2) and 1,042 s (release 1.3). The own
checks passed on all four layouts: the scan flush through the eight chains
(1,878 edges on the release 1.3 netlist, with 585 flops in chains 0 to 5,
584 in chain 6 and 626 in chain 7), the four-state simulation of each
synthesized and final netlist, the floorplan, the chain walk, no TopMetal2
shape and the IR-drop feed points. The slice check found all 1,232 sliced
and trace registers on their sites in each layout.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2 (sign-10b)
     - Release 1.3
   * - Setup, worst (func, slow)
     - +0.486 ns
     - +0.484 ns
     - +0.482 ns
     - +0.354 ns
   * - Hold, worst (fast)
     - +0.078 ns
     - +0.078 ns
     - +0.078 ns
     - +0.077 ns
   * - Power, workload
     - 73.14 mW
     - 73.16 mW
     - 73.16 mW
     - 73.21 mW
   * - IR drop
     - 0.09%
     - 0.09%
     - 0.09%
     - 0.09%
   * - Placed cells
     - 58,189
     - 58,246
     - 58,249
     - 58,381
   * - Wire length
     - 2.656 m
     - 2.670 m
     - 2.670 m
     - 2.711 m
   * - Cells added, removed, moved (``frozen``)
     -
     - 56, 0, 0
     - 2, 1, 0
     - 111, 1, 0
   * - Nets rerouted (``frozen``)
     -
     - 185
     - 19
     - 513
   * - ``equiv`` registers proved
     - 4,672 of 4,672
     - 4,680 of 4,680
     - 4,680 of 4,680
     - 4,720 of 4,720
   * - ``rtl`` registers proved
     - 4,703 of 4,709
     - 4,711 of 4,717
     - 4,711 of 4,717
     - 4,751 of 4,757

In each release the six ``rtl`` points that are not proved rest on random
cycles with no difference. The worst setup path of release 1.3 runs from
``operand_i_q`` to ``cmul_iq_low_q[28]`` (run eco-3). The release 1.3 goals
held: 111 cells added (22 antenna diodes not counted), 1 removed, 0 moved,
513 nets rerouted, against 111, 1, 0 and 600. Its planted faults both failed
the bench (the faults check names run workload for
``input_fade_without_hold`` and run ``hold`` for ``input_fade_on_first_dump``), and the record check held its
figures within 2% of the rows of run eco4-dev. The mean ``clk`` arrival at
the slow corner rose from 2.382 to 2.394 ns and port registers stayed within
0.156 ns of it.

Run sign-10b
------------

``signoff run signoff/okanogan_pgc_eco3.toml -j 6`` in the clone of sign-10,
at ``dbf710e``, on the release 1.2 layout that sign-10 built, while sign-10's
own checks and then run rel-4 ran, took 35 minutes, 35 of them in DRC with
the kit's extra rules:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2085 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS okanogan_pgc_eco3: 33 passed; not applicable: levels

Its figures equal sign-9's for release 1.2. All four configurations have
therefore passed their whole sign-off on the layouts of one commit, three in
sign-10 and one in sign-10b, but not in one run of ``make signoff``.

Release run rel-4
-----------------

``signoff run signoff/okanogan_pgc_eco4.toml --release -j 6`` at
``dbf710e``, in the clone of sign-10, on its release 1.3 layout, took 12
minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 180 s
           note: placement: frozen.except allows 1 changes
   PASS  drc          3 of 3 items passed, 625 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS okanogan_pgc_eco4: 33 passed; not applicable: levels

The kit's extra DRC rules, which the release run leaves out, ran clean on
the same GDS in sign-10. Not run with ``--release`` at this commit: the
configurations of releases 1.0 to 1.2 (runs rel-1 to rel-3 at their own
commits).
