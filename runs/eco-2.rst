Run eco-2: the state-hold ECO on the release 1.1 database
=========================================================

``make eco3-layout NUM_CORES=8`` at commit ``2a53ce6``, in the clone of run
sign-7, whose build folder held the release 1.0 and 1.1 databases of that
run. The ECO scripts of revision 2 had been split into a shared beginning
and end (``eco/eco_begin.tcl``, ``eco/eco_finish.tcl``), so the release 1.1
ECO ran again first. Its database, DEF, netlist and GDS equal those of
sign-7 byte for byte. ``eco/rev3/hold_state.tcl`` then took 732 s, with
another flow run on the machine, and the final report and GDS 177 s.

.. image:: eco-2.png
   :alt: ECO layout with the two new gates and two antenna diodes marked by white squares

The white squares mark the new cells, east of the centre beside the state
banks: the two write enable gates next to each other, and the two antenna
diodes farther east on ``hold_14_q``.

Edits
-----

Synthesis forms each bank's ``write_here`` in one gate (``_149433_`` and
``_149801_``, both ``sg13g2_nand2_1``, whose output is the inverse) and
passes it through buffers and an inverter to the write enable, enable and
address select registers. The script walks up from each bank's ``write_q``
register to that gate, checks that the gate's output reaches only those
registers of its own bank, moves the gate's output to a new net, and drives
the old net with an ``sg13g2_a21o_1`` that also sets it for a held word
(``hold_14_q`` and ``fade_14_q``). All three registers of the bank then see
a held word as a cycle without a write, as the RTL does.

``INFO`` reads revision 3, whose bit 16 is set as in revision 1. Release 1.1
cleared it with one gate ahead of ``rdata_q[16]``, found by query from the
register. The register takes its revision 1 net again and the gate is
removed; bit 17 keeps the gate of release 1.1.

Timing
------

The ECO timed the release 1.1 database as sign-off does and compared it with
sign-off's figures of run rel-2 (``eco/rev3/release_slack.tsv``) before its
first edit: the largest difference was 6 ps (func setup at the typical
corner). The table holds the ECO's own figures in ns, from
``eco-2-timing.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 18

   * - Mode
     - Corner
     - Check
     - Sign-off, release 1.1
     - Before
     - After
   * - func
     - slow
     - setup
     - +0.484
     - +0.484
     - +0.482
   * - func
     - slow
     - hold
     - +0.219
     - +0.219
     - +0.220
   * - func
     - typical
     - setup
     - +3.179
     - +3.173
     - +3.175
   * - func
     - fast
     - hold
     - +0.078
     - +0.078
     - +0.078
   * - shift
     - slow
     - setup
     - +6.278
     - +6.278
     - +6.278
   * - shift
     - fast
     - hold
     - +0.078
     - +0.078
     - +0.078

The other rows are unchanged to the picosecond. Slew, capacitance and fanout
violations were 0 before and after in both modes.

Cells and nets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Count
   * - Cells added (``eco-2-cells.tsv``)
     - 2 ``sg13g2_a21o_1``, and 2 ``sg13g2_antennanp``
   * - Cells removed
     - 1, the ``sg13g2_nor2b_1`` of release 1.1 on read data bit 16
   * - Release 1.1 cells moved
     - 0
   * - Fill cells removed, added
     - 5, 6 (and the gap of the removed gate filled)
   * - Nets with changed pins, wires destroyed and routed again
       (``eco-2-nets.txt``)
     - 8
   * - Antenna violations
     - 2 pins of ``hold_14_q``, whose wire now reaches the state banks; one
       diode beside each, after which the check found none

The scan chains are unchanged: the ECO adds no flop.

The first attempt stopped at placement: release 1.1's ECO had named its fill
cells ``eco_fill_1`` on, and the new ones took the same names. New fill cells
and diodes now skip names in use. The second attempt crashed while adding
diodes, since both failing pins lie on one net and the script destroyed that
net's wire twice. A net's wire is now destroyed only once. Both attempts
stopped inside the ECO and left no layout. Neither change alters the
release 1.1 ECO, which ran again with each and gave the same files.

Sign-off of this layout
-----------------------

``signoff run signoff/okanogan_pgc_eco3.toml --record`` on this layout (run
eco3-try) passed 31 checks, DRC with the kit's extra rules among them (36
minutes), and failed one:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/eco3/okanogan_pgc.lef

The views were written from this layout during the run and committed after
it. ``frozen`` passed with the removed gate listed: 2 cells added (the
diodes are not counted), 1 removed, none resized or moved, 19 nets rerouted,
within the goals of 4, 1, 0 and 40 set from the plan. ``equiv`` and ``rtl``
passed against the revision 3 RTL, with six ``rtl`` compare points on random
cycles as in the earlier releases. Setup +0.482 ns at the slow corner, hold
+0.078 ns at the fast one, 73.16 mW, IR drop 0.09%. The run wrote the
release 1.2 rows of ``signoff.csv``.
