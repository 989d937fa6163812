Run eco-1: the HOLD ECO on the release 1.0 database
===================================================

``make eco-layout NUM_CORES=8`` at commit ``e951003``, on the release 1.0
database that ``make flow-final`` had rebuilt in the same build folder (its
DEF and netlists equal those of run sign-5 byte for byte).
``eco/hold_phase.tcl`` took 531 s, the final report and the GDS 175 s.

.. image:: eco-1.png
   :alt: ECO layout with the 56 new cells marked by white squares

The white squares mark the new cells. The register logic sits south of the
centre, near the AXI4-Lite pins and the read data register. The settings-set
flops and the stage 6 select lie in the central band, and the flops of stages
6 to 14 and the 24 phase multiplexers lie east, beside the fade flags and the
output registers.

Timing before anything changed
------------------------------

The ECO timed the release 1.0 database as sign-off does, one mode a session,
and compared it with sign-off's figures (``eco/release_slack.tsv``, from run
sign-5) before its first edit. The largest difference was 7 ps (func setup at
the typical corner), against a bound of 2% of the period. The table holds the
ECO's own figures before and after, in ns, from ``eco-1-timing.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 18

   * - Mode
     - Corner
     - Check
     - Sign-off, release 1.0
     - Before
     - After
   * - func
     - slow
     - setup
     - +0.486
     - +0.486
     - +0.484
   * - func
     - slow
     - hold
     - +0.219
     - +0.219
     - +0.220
   * - func
     - typical
     - setup
     - +3.180
     - +3.173
     - +3.161
   * - func
     - typical
     - hold
     - +0.133
     - +0.133
     - +0.133
   * - func
     - fast
     - setup
     - +3.903
     - +3.905
     - +3.905
   * - func
     - fast
     - hold
     - +0.078
     - +0.078
     - +0.074
   * - shift
     - slow
     - setup
     - +6.299
     - +6.299
     - +6.278
   * - shift
     - slow
     - hold
     - +0.220
     - +0.220
     - +0.220
   * - shift
     - typical
     - setup
     - +7.808
     - +7.807
     - +7.795
   * - shift
     - typical
     - hold
     - +0.133
     - +0.133
     - +0.133
   * - shift
     - fast
     - setup
     - +8.651
     - +8.651
     - +8.644
   * - shift
     - fast
     - hold
     - +0.078
     - +0.078
     - +0.074

Slew and capacitance violations were 0 before and after in both modes. The
database fanout count (loads over 8) was 5 before and after; those five nets
each carry antenna diodes of release 1.0, which the count includes.

Cells and nets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Count
   * - Cells added (``eco-1-cells.tsv``)
     - 56: 8 ``sg13g2_sdfrbpq_1``, 8 ``sg13g2_tiehi``, 25 ``sg13g2_mux2_1``,
       5 ``sg13g2_nor2b_1``, 4 ``sg13g2_and2_1``, 2 ``sg13g2_or2_1``, one
       each of ``sg13g2_and3_1``, ``sg13g2_and4_1``, ``sg13g2_nor4_1`` and
       ``sg13g2_dlygate4sd3_1``
   * - Release 1.0 cells moved
     - 0
   * - Fill cells removed, added
     - 137, 87
   * - Nets with changed pins, wires destroyed and routed again
       (``eco-1-nets.txt``)
     - 146
   * - Detailed route
     - 325, 97 and 93 violations in the first passes, 0 at the end
   * - Antenna violations
     - 0 (no diode added)
   * - Distance of a cell from the point it was meant for
     - 12.8 µm on average. The flops lie up to 71 µm from their partners,
       since a flop needs a run of 35 free sites.

The scan chains grew by one flop each, except chain 3 (two) and chain 6
(none): 579 flops in chains 0 to 2 and 4 to 6, 580 in chain 3 and 626 in
chain 7. Keeping chains 0 to 6 within one flop sent two backend flops into
chains 0 and 1, whose nearest flops lie in the carrier and the sample input,
and the path between flops grew from 73.1 to 79.5 mm.

A first attempt started the incremental global route after the edits. The
new nets then had no routing guides, and detailed routing left all 55 of
them unrouted. The router now follows the edits from before the first one.
A second attempt stopped at an antenna check on three long scan nets routed
from old guides; with guides for every changed net it passed. A third found
hold at -0.200 ns (fast) from ``hold_q`` into the settings sets, a
``cfg_clk`` to ``clk`` path, and the settings now enter through a delay cell
as ``K``'s do. A fourth layout passed everything in the ECO, and its views
read-back stopped on its SPEF, because new nets were named as their driving
instances and OpenSTA read ``net:N`` nodes as pins. New nets now have names
of their own. The first three attempts ran on a copy of the sign-5 database
in a scratch variant, the fourth in this build folder, and none is kept.

Sign-off of this layout
-----------------------

``signoff run signoff/okanogan_pgc_eco.toml --record`` on this layout (run
sign-6) passed 30 checks, DRC with the kit's extra rules among them, and
failed two:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 110 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axil_arvalid
   FAIL  frozen       5 of 6 items passed, 193 s
           fail listed: 1 frozen.except names that match no change: FILLER_*

In release 1.0 the hold repair had put a delay cell, not a buffer, behind
``s_axil_arvalid``, so the ECO took the port net itself for the read decode.
It now takes the signal after a buffer or a delay cell and stops where a port
has neither. The frozen check does not count fill cells, so the entry for
them was removed. Its figures: 56 cells added, none removed, resized or
moved, 187 nets rerouted, within the goals of 160, 160, 0 and 400 set from
the plan before the run (the plan allowed for fill cells, which the check
does not count). Setup +0.484 ns and hold +0.074 ns, as the ECO measured.
The release configuration, run beside it on the release layout, gave SIGNOFF
PASS.

