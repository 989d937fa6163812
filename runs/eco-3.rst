Run eco-3: the input-fade ECO on the release 1.2 database
=========================================================

The ECO of release 1.3 (revision 4), ``eco/rev4/input_fade.tcl``, as
``make signoff`` ran it in run sign-10, in a fresh clone at commit
``dbf710e``: 1,042 s for the ECO, then the final report and GDS. Its DEF and
netlist equal, byte for byte, those of its last trial (below), which ran in
the clone of run sign-9 on the release 1.2 database of that run.

.. image:: eco-3.png
   :alt: ECO layout with the new cells marked by white squares

The white squares mark the new cells. Most sit in the centre of the core
beside the stage 3 registers; the squares farther out are antenna diodes and
the buffers of long scan hops beside flops of other chains.

Trial
-----

Revision 4 needs the squares for the fade of a word with ``HOLD`` set to be
taken of ``x`` instead of ``y``. Those squares are formed by the I x I and
Q x Q units one edge after the complex product, whose operands come from
``y_i_3_q`` and ``y_q_3_q``. Three arrangements were tried on the release
1.2 database in the working tree at ``7c82ea7``, each synthesized first with
the flow's own synthesis stage (run sign-9's synthesis of revision 3 is the
reference). Before any change, the release 1.2 layout times, with sign-off's
extraction and 5% OCV at the slow corner, +0.593 ns from ``y_i_3_q`` to the
multiplier registers (``cmul_iq_low_q[28]``), +0.950 ns into ``y_q_3_q`` and
+0.788 ns from ``valid_q[4]``, the square select.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Arrangement
     - Cells without buffers
     - Flops
     - ECO result, func setup at the slow corner
   * - Revision 3 (reference)
     - 44,911
     - 4,680
     - +0.482 ns (release 1.2)
   * - Multiplexers after ``y_*_3_q``, ``x`` in new stage 3 registers, select
       registered on ``clk``
     - 44,758
     - 4,721
     - -0.802 ns
   * - Operand registers on ``clk``, multiplexers ahead of them
     - 44,896
     - 4,720
     - stopped: no ungated ``clk`` leaf with room within 200 µm
   * - Operand registers in stage 3, multiplexers ahead of them, stage 3
       clock also at the stage 4 edge of a ``HOLD`` word (chosen)
     - 45,011
     - 4,720
     - +0.354 ns

The cell counts of the synthesized copies move by up to 150 either way
against the reference, because abc maps the whole design again; only the
flop counts follow the RTL exactly. The ECO counts are the useful figure.

In the first arrangement the select reached the multiplexers 1.3 ns after
``y`` did. It is launched from the ungated tree, about 0.3 ns after the
stage clocks, and drove its buffers from a flop placed beside ``valid_q``,
and the operand's fan-out tree of about 1.4 ns follows the multiplexer, so
any select later than ``y`` itself costs the same. The second arrangement
moved the multiplexers ahead of the registers, onto the low-pass path, but the
ungated tree's leaves near stage 3 are full, so the operand registers would
have sat up to 570 µm from their logic. The third keeps the registers on the
stage 3 leaves beside ``y_*_3_q``, where there is room, and lets the stage 3
clock also run at the stage 4 edge of a word whose set has ``HOLD``. Stage 2
still holds that word then, so ``y_*_3_q`` and ``s_*_3_q`` load the same
values again and the operand registers take ``x``.

Its first full ECO then missed by 0.022 ns: ``operand_i_q[12]`` drove
0.211 pF, most of it the scan wire to a flop of chain 6 far away. Keeping
chains 0 to 6 within one flop of each other sends the new flops into five
chains that pass far from stage 3. The shared end of the ECO scripts now lets
the new flops of a chain join each other (``scan_join_new``) and puts a buffer
at each end of a scan hop longer than 100 µm (``scan_buffer_um``), beside the
flop that drives it; both are off unless an ECO script asks for them, so
releases 1.1 and 1.2 are made as before. With them the ECO met timing.

Goals, set from this plan and the ECO's own tables before the sign-off run:
cells moved 0, cells added at most 111 (40 operand flops, 40 multiplexers, 5
shared tie cells, the select in 3 gates and 6 buffers, the gate on the stage
3 clock enable, 2 gates for ``INFO`` and 14 scan hop buffers), cells removed
at most 1, nets rerouted at most 600 (332 nets change pins).

Edits
-----

The select is formed from ``valid_q[3]``, the ``HOLD`` bit of the word's set
(``set_2_q`` selects ``set0_hold_q`` or ``set1_hold_q``) and ``first_2_q``,
and goes to an ``sg13g2_or2_1`` ahead of the stage 3 clock gate's enable and
through six buffers to the 40 multiplexers. Each multiplexer takes the
``y`` register's D net and the ``x_*_2_q`` register of its bit, and drives a
new operand flop beside the ``y`` register on the same clock leaf. The
operand flop takes every load of the ``y`` register's output but the scan
input of the next flop and ``y_5_q``, which the script finds by query,
behind buffers or delay cells where synthesis put them. It checks that the
moved loads reach only the ``cmul`` and ``power`` registers.

``INFO`` reads revision 4. Bit 16 is cleared again for a read of ``INFO`` by
a gate like release 1.1's, bit 17 takes its revision 1 net again, so the
gate of release 1.1 that set it (``eco_rdata_17``) is removed, and bit 18 is
set by a new gate.

Timing
------

The ECO timed the release 1.2 database as sign-off does and compared it with
sign-off's figures of run rel-3 (``eco/rev4/release_slack.tsv``): the largest
difference was 6 ps. Figures in ns from ``eco-3-timing.tsv``:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 18

   * - Mode
     - Corner
     - Check
     - Sign-off, release 1.2
     - Before
     - After
   * - func
     - slow
     - setup
     - +0.482
     - +0.482
     - +0.354
   * - func
     - slow
     - hold
     - +0.220
     - +0.220
     - +0.217
   * - func
     - fast
     - hold
     - +0.078
     - +0.078
     - +0.077
   * - shift
     - slow
     - setup
     - +6.278
     - +6.278
     - +6.277
   * - shift
     - fast
     - hold
     - +0.078
     - +0.078
     - +0.077

The change costs 0.239 ns on the multiplier path: the worst path now starts
at ``operand_i_q`` and ends at ``cmul_iq_low_q[28]`` (+0.354 ns, against
+0.593 ns from ``y_i_3_q`` before). The low-pass path into the operand
registers has +0.37 ns (``operand_q_q[10]``), and into ``y_q_3_q`` +0.76 ns,
against +0.95 ns before. Slew, capacitance and fanout violations were 0
before and after in both modes.

Cells, nets and chains
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Count
   * - Cells added (``eco-3-cells.tsv``)
     - 111: 40 ``sg13g2_sdfrbpq_1``, 41 ``sg13g2_mux2_1``, 5
       ``sg13g2_tiehi``, 6 ``sg13g2_buf_2``, 14 ``sg13g2_buf_1``, 2
       ``sg13g2_nor2b_1``, 2 ``sg13g2_or2_1``, 1 ``sg13g2_and2_1``; and 22
       ``sg13g2_antennanp``
   * - Cells removed
     - 1, the ``sg13g2_or2_1`` of release 1.1 on read data bit 17
   * - Release 1.2 cells moved
     - 0
   * - Fill cells removed, added
     - 374, 163
   * - Nets with changed pins, wires destroyed and routed again
       (``eco-3-nets.txt``)
     - 332
   * - Antenna violations
     - 22 pins, on long scan hops and on the ``y`` nets that now reach only
       ``y_5_q``; one diode beside each, after which the check found none
   * - Scan chains
     - 6 × 585 and 584 flops, chain 7 unchanged at 626; 90.6 mm between
       flops, against 79.5 mm in release 1.2

Attempts that stopped
---------------------

Besides the trials above, two runs stopped inside the ECO and left no
layout. One failed to add a diode to a net with no load slot left: the
shared end looked for a free slot as it does for logic, although diodes do
not count toward the fanout limit. Diodes now go on the failing net itself.
The other was stopped by hand after it added 31 scan hop buffers, before new
flops could join each other in their chains.
