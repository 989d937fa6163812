Run sign-7: release 1.1 from a fresh clone
==========================================

``make signoff NUM_CORES=8 SIGNOFF_THREADS=7`` in a fresh clone of commit
``de56c6d``, with an empty build folder, took 98.5 minutes. It rebuilt the
release 1.0 layout (DEF and netlist equal byte for byte to those of run
sign-5), synthesized the patched RTL, ran the ECO on the release 1.0 database
(719 s), wrote the views of both layouts and ran the sign-off command on both
configurations side by side, then the project's own checks on both layouts.

.. image:: signoff-7.png
   :alt: layout of release 1.1 with the 57 new cells marked by white squares

.. code-block:: text

   SIGNOFF PASS okanogan_pgc: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS okanogan_pgc_eco: 33 passed; not applicable: levels

The own checks passed on both layouts: the scan flush through all eight
chains (``SCAN FLUSH PASS: 8 chains, 1878 edges`` on the ECO netlist), the
four-state simulation of the synthesized and final netlists
(``XCHECK PASS: 16 control outputs known for 300 cycles after reset``), the
floorplan, the chain walk, no TopMetal2 shape, and the IR-drop feed points.
The slice check found all 1,232 sliced and trace registers on their sites in
both layouts.

The ECO layout equals that of the ECO run in the working build (the same DEF,
netlist, cell table and chain report), and its views equal the committed
``views/eco``. The ECO's own tables are ``sign-7-cells.tsv``,
``sign-7-nets.txt`` and ``sign-7-timing.tsv``: 57 cells, 146 nets with
changed pins before the antenna round, and the slack before and after in each
mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, worst (func, slow)
     - +0.486 ns
     - +0.484 ns
   * - Hold, worst (fast)
     - +0.078 ns
     - +0.078 ns
   * - Port registers from the mean arrival
     - 0.154 ns
     - 0.154 ns
   * - Clock-pin slew (typical)
     - 144 ps
     - 144 ps
   * - Power, workload
     - 73.14 mW
     - 73.16 mW
   * - IR drop
     - 0.09%
     - 0.09%
   * - Placed cells
     - 58,189
     - 58,246
   * - Wire length
     - 2.656 m
     - 2.670 m
   * - Cells added, removed, resized, moved (``frozen``)
     -
     - 56, 0, 0, 0, and one antenna diode
   * - Nets rerouted (``frozen``)
     -
     - 185
   * - ``equiv`` registers proved
     - 4,680 of 4,680
     - 4,680 of 4,680 (against the patched RTL synthesized again)
   * - ``rtl`` registers proved
     - 4,703 of 4,709
     - 4,711 of 4,717; the other six over 64 random runs with no
       difference

The worst hold path of the ECO layout at the fast corner is that of release
1.0 (+0.078 ns), and the new path from ``hold_q`` into the settings sets
no longer sets the worst figure, as it did in run sign-6 (+0.074 ns).

The ECO added 57 instances: the 56 cells of its plan and one antenna diode.
After the first detailed route one pin broke the antenna rule, on the
address net that the new read decode joins:

.. code-block:: text

   [INFO ANT-0002] Found 1 net violations.
   hold_phase: diode eco_antenna_1 on net6298 at eco_read_fire_08
   [INFO ANT-0002] Found 0 net violations.

Sign-off's ``cells_added`` figure is 56, one less than the 57 instances that
the layout gained (58,246 placed cells against 58,189), so it leaves the
diode out.

Release run rel-2
-----------------

``signoff run signoff/okanogan_pgc_eco.toml --release -j 14`` in the same
clone at ``de56c6d``, on the layout of sign-7, took 12.3 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 660 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS okanogan_pgc_eco: 33 passed; not applicable: levels

The record check held the run's figures within 2% of the rows that run
sign-6 wrote to ``signoff.csv`` for the ECO configuration. The kit's extra
DRC rules, which the release run leaves out, ran clean in sign-7 on the same
GDS. Not run here: the release 1.0 configuration with ``--release`` (done in
run rel-1 at ``e2036ae``); its whole sign-off passed in sign-7.
