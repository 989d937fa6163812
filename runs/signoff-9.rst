Run sign-9: the three releases from a fresh clone
=================================================

``make signoff NUM_CORES=8 SIGNOFF_THREADS=5`` in a fresh clone of commit
``2fdb2dc``, with an empty build folder, took 133 minutes. It
checked its tools first, rebuilt the release 1.0 layout, ran the ECO of
release 1.1 on it and the ECO of release 1.2 on that, synthesized both
patched copies, wrote the views of the three layouts, ran the sign-off
command on the three configurations side by side and then the project's own
checks on the three layouts.

.. image:: signoff-9.png
   :alt: layout of release 1.2 with the two new gates and two antenna diodes marked by white squares

.. code-block:: text

   preflight: every tool and module that make signoff calls is there
   SIGNOFF PASS okanogan_pgc: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS okanogan_pgc_eco: 33 passed; not applicable: levels
   SIGNOFF PASS okanogan_pgc_eco3: 33 passed; not applicable: levels

The three layouts equal those of the working builds (DEF and netlist byte
for byte: release 1.0 and 1.1 as in run sign-7, release 1.2 as in run
eco-2), and the six committed views in ``views/eco`` and ``views/eco3`` equal
the ones built here. The ECOs took 791 s (release 1.1) and 752 s
(release 1.2). The own checks passed on all three layouts: the scan flush
through the eight chains (1,875 edges on the release 1.0 netlist, 1,878 on
the two ECO netlists), the four-state simulation of each synthesized and
final netlist, the floorplan, the chain walk (579 flops in chains 0 to 2 and
4 to 6, 580 in chain 3 and 626 in chain 7 for both ECO layouts), no
TopMetal2 shape and the IR-drop feed points. The slice check found all 1,232
sliced and trace registers on their sites in each layout.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Setup, worst (func, slow)
     - +0.486 ns
     - +0.484 ns
     - +0.482 ns
   * - Hold, worst (fast)
     - +0.078 ns
     - +0.078 ns
     - +0.078 ns
   * - Power, workload
     - 73.14 mW
     - 73.16 mW
     - 73.16 mW
   * - IR drop
     - 0.09%
     - 0.09%
     - 0.09%
   * - Placed cells
     - 58,189
     - 58,246
     - 58,249
   * - Wire length
     - 2.656 m
     - 2.670 m
     - 2.670 m
   * - Cells added, removed, moved (``frozen``)
     -
     - 56, 0, 0
     - 2, 1, 0
   * - Nets rerouted (``frozen``)
     -
     - 185
     - 19
   * - ``equiv`` registers proved
     - 4,672 of 4,672
     - 4,680 of 4,680
     - 4,680 of 4,680
   * - ``rtl`` registers proved
     - 4,703 of 4,709
     - 4,711 of 4,717
     - 4,711 of 4,717

In each release the six ``rtl`` points that are not proved rest on 64 random
runs of 20,000 cycles with no difference. The worst setup path of release
1.2 (``cmul_real_q[40]`` to ``norm_y_q[21]``, +0.482 ns) differs from
release 1.1's (+0.484 ns, ``m_sel_q[1]`` to ``last_done_q``). The new worst
path holds none of the ECO's cells, and its 2 ps change was not traced.
Sign-off counts 19 nets rerouted, of which the ECO changed 8.

Release run rel-3
-----------------

``signoff run signoff/okanogan_pgc_eco3.toml --release -j 6`` at ``2fdb2dc``,
in the clone of the earlier run sign-8 (below), whose release 1.2 layout has
the same DEF and netlist as this one, took 13 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 209 s
           note: placement: frozen.except allows 1 changes
   PASS  drc          3 of 3 items passed, 664 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS okanogan_pgc_eco3: 33 passed; not applicable: levels

The record check held the figures within 2% of the rows that run eco3-try
wrote. The kit's extra DRC rules, which the release run leaves out, ran
clean in sign-9 on a GDS of the same layout. Not run with ``--release`` at
this commit: the release 1.0 and 1.1 configurations (runs rel-1 and rel-2 at
their own commits); both passed their whole sign-off here.

Run sign-8
----------

An earlier ``make signoff NUM_CORES=8 SIGNOFF_THREADS=5`` in a fresh clone
started at ``99f9794``. The clone was moved forward to ``2a53ce6`` while
release 1.0 was being routed, to take the two fixes of the ECO's shared end
(run eco-2), and to ``d793879`` (the release 1.2 views) during the release
1.2 ECO. The make was stopped before its sign-off step while run eco3-try
recorded the figures of release 1.2, then the clone was moved forward to
``6d73b7c`` (those figures) and the make continued. It gave SIGNOFF
PASS on all three configurations and passed every own check, with the same
figures as sign-9. Because its commits changed during the run, sign-9 was
made again from one commit.
