Run measure-1: power, register loads and clock arrivals of release 2.0
=====================================================================

Release 2.1 recovers power and timing on the revision 5 design. Before any
change, the release 2.0 layout was measured on the database of run sign-11
(``make signoff`` in a fresh clone of ``5955cf1``, whose flow inputs equal
those of ``81aac00``), and release 1.3 on that of run sign-10 (a fresh clone
of ``dbf710e``). Both use sign-off's own layout, parasitics and workload
activity:

- ``make clock-power MEASURE_RUN=<sign-off folder>`` runs
  ``scripts/measure_clock_power.tcl`` at typical with the workload activity
  and at slow in the functional mode, and ``scripts/clock_power_report.py``
  prints the tables below.
- ``make register-loads`` runs ``scripts/register_loads.py``, which counts,
  on the RTL over the locked workload run from reset to its end, the cycles
  of each register's free clock (172,735 of ``clk``, 86,367 of ``cfg_clk``)
  in which the register takes a new value.

The figures of this record come from these two commands at ``81aac00`` plus
the new scripts. The totals agree with sign-off: 75.58 mW against sign-11's
75.60 mW, 73.19 mW against sign-10's 73.21 mW, and the clock tree cells
with their nets read 14.17 and 12.19 mW, sign-off's clock power of each.

Power by group
--------------

At typical, with the workload activity. A register's clock pin is its
internal power with its data, scan and reset pins held still, plus the
charge of its pin capacitance, which is moved out of the driving tree
buffer's row, so the rows add up to the total.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Group
     - 2.0 cells
     - 2.0 mW
     - 1.3 cells
     - 1.3 mW
   * - Accumulator macros (4)
     - 4
     - 43.10
     - 4
     - 43.10
   * - State macros (2)
     - 2
     - 0.13
     - 2
     - 0.13
   * - Port buffer
     - 1
     - 0.021
     - 0
     - 0
   * - Repeaters
     - 28
     - 0.527
     - 1
     - 0.043
   * - Buffers behind clock gates
     - 78
     - 0.042
     - 76
     - 0.059
   * - Clock gates
     - 78
     - 0.108
     - 76
     - 0.108
   * - Other tree buffers
     - 1,584
     - 11.322
     - 1,417
     - 10.146
   * - Delay buffers (tree balance, cfg_clk chain, trace stages)
     - 64
     - 0.943
     - 51
     - 0.729
   * - Dummy loads
     - 348
     - 0.476
     - 242
     - 0.423
   * - Register clock pins, lanes
     - 694
     - 3.231
     - 694
     - 3.231
   * - Register clock pins, sample input
     - 130
     - 0.605
     - 130
     - 0.605
   * - Register clock pins, carrier
     - 65
     - 0.303
     - 65
     - 0.302
   * - Register clock pins, dump queue
     - 320
     - 1.489
     - 320
     - 1.490
   * - Register clock pins, back end
     - 2,131
     - 0.762
     - 1,972
     - 0.760
   * - Register clock pins, stream out
     - 653
     - 0.292
     - 653
     - 0.292
   * - Register clock pins, registers (``cfg_clk``)
     - 624
     - 0.095
     - 624
     - 0.095
   * - Register clock pins, trace pipe
     - 258
     - 0.607
     - 258
     - 0.607
   * - Register clock pins, reset synchronizers
     - 4
     - 0.014
     - 4
     - 0.014
   * - Register clock pins, spare flops
     - 120
     - 0.559
     - 0
     - 0
   * - Registers, other than the clock pin
     - 4,879
     - 3.754
     - 4,720
     - 3.736
   * - Combinational
     - 56,324
     - 6.583
     - 50,048
     - 6.587
   * - Hold cells
     - 1,204
     - 0.602
     - 1,655
     - 0.731
   * - Spare cells, other than the flops' clock pins
     - 1,620
     - 0.012
     - 0
     - 0
   * - Total
     - 66,214
     - 75.58
     - 58,292
     - 73.19

The clock trees take 21.40 mW in 2.0 counted this way (18.90 mW in 1.3):
13.44 mW in tree cells and 7.96 mW in register clock pins. Of the 2.2 mW
added since 1.3, 1.18 mW is in the other tree buffers (167 more, every one
a ``sg13g2_buf_16``), 0.56 mW in the spare flops, 0.48 mW in the repeaters,
0.21 mW in delay buffers and 0.05 mW in dummy loads.

Register loads
--------------

Free-running register groups that load in few cycles (``make
register-loads``; all four synthesized flop counts equal the RTL's):

.. list-table::
   :header-rows: 1
   :widths: 44 12 14 30

   * - Register
     - Flops
     - Cycles loaded
     - Load condition
   * - ``u_dump_queue.entry_q``
     - 316
     - 3.6%
     - a push
   * - ``g_lane[*].u_lane.dump_i_q``, ``dump_q_q``
     - 128
     - 3.6%
     - ``send2_q``
   * - ``u_stream_out.drop_count_q``
     - 32
     - 0
     - reset, CLEAR.CORE or a counted drop
   * - ``u_regs.rdata_q`` (``cfg_clk``)
     - 32
     - 0.001%
     - a read
   * - ``u_carrier.shot_c1_q``, ``shot_c2_q``
     - 32
     - 0.1%
     - ``shot_start``
   * - ``u_carrier.next_c1_q``, ``next_c2_q``
     - 32
     - 0.1%
     - ``turn_q`` or its inverse, every other cycle

Every other free-running group either loads in most cycles (the lanes'
mixer, product, read and sum registers, 80% and up; the sample input's data,
99.7%) or has fewer than ten flops. By unit, the back end's 2,160 gated flops
load in 4.6% of cycles and its 41 free ones in 41%, the stream out's 593
gated flops in 0.4%, the trace pipe's 256 in 50% behind its two gates, and
the configuration registers' 583 gated flops almost never.

Clock tree
----------

``clk`` has 1,407 tree buffers, 13 repeaters of ``sg13g2_buf_16`` and 14 of
``sg13g2_buf_8``, the port buffer, 40 gates each with a ``sg13g2_buf_8``
after it, 41 delay buffers and 341 dummy loads. The tree builder names
``sg13g2_buf_16`` as its root, sink and characterization buffer, so every
leaf, with at most eight sinks, has one. Registers sit 17 to 24 cells below
the port (20.4 on average), ``cfg_clk``'s 22 to 24 cells, 14 of them its
delay chain.

Arrivals of the ``clk`` registers at slow in the functional mode, spare
flops apart. A register is behind a repeater when a repeater above it feeds
a tenth of the clock's registers or fewer; the two repeaters on the port's
trunk and the one before the free registers' subtree feed more.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Branch
     - Registers
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Spread (ns)
   * - Free
     - 1,283
     - 2.490
     - 2.633
     - 2.709
     - 0.220
   * - Behind a gate
     - 2,550
     - 2.392
     - 2.556
     - 2.792
     - 0.400
   * - Behind a gate and a repeater
     - 389
     - 2.476
     - 2.587
     - 2.678
     - 0.202
   * - Behind a repeater
     - 31
     - 2.628
     - 2.772
     - 2.869
     - 0.240
   * - All
     - 4,253
     - 2.392
     - 2.584
     - 2.869
     - 0.476
   * - Spare flops
     - 120
     - 2.476
     - 2.699
     - 2.983
     - 0.507

The spread is set by the gated branches at its early end and by short
repeated branches at its late end. The tree builder balances each gate's
subtree on its own, and the gates' mean arrivals run from 2.395 ns (back
end stage 12) to 2.741 ns (``y`` operand gate). Within a gate the widest is
stage 4 (279 registers, 2.342 to 2.672 ns at the flow's estimate). The
latest registers are the trace pipe's two valid flops, 2.869 ns, and 18 lane
registers behind a repeater, 2.77 to 2.79 ns.

Setup and the global route repair
---------------------------------

Release 2.0's setup loss is in run sign-11's record: one round of repair on
the routed layout read +0.486 ns and +0.254 ns once its 977 changed nets
were routed; a second round on that layout read +0.359 ns.

The stock repair at global route that did not end (run flow-1, log
``5_1_grt.log`` of the first 2.0 layout): ``repair_design`` inserted 22
buffers, ``repair_timing`` found 119 setup endpoints and inserted 58
buffers and 18 hold buffers, and the detailed placement after it moved all
64,927 cells by 0.8 µm on average and one by 362.9 µm (52,988 µm in all).
The incremental route then had to route every net of a moved cell again,
dropped the non-default rules of the trace clocks for congestion, and did
not end in 20 minutes. The cause is that legalization, not the repair: the
flow's own repairs place their cells with a detailed placement too, but on
the routed layout they route again only the nets that changed. It is not
restored in release 2.1, since the repair on the routed layout already
covers slew, capacitance, fanout and setup and now runs in rounds.

Scan path
---------

The stitch ordered each strip of flops as a serpentine and improved it with
2-opt. On release 2.0's own detailed placement, a nearest-neighbour order
improved with 2-opt and Or-opt moves, each against the 24 nearest flops,
measures 71.7 mm (77.4 mm before) with every chain's ends, clock, length
and synchronizer pairs as before and no hop buffer (stitch log of a
scratch stage on sign-11's ``3_5_place_dp.odb``).

Plan for release 2.1
--------------------

Each change follows from a figure above.

1. Leaf buffers. Every tree buffer that drives only register, gate and
   macro pins becomes a ``sg13g2_buf_8``. On release 2.0's tree at the
   clock tree stage this took 1.7 mW off the estimate and moved no mean
   arrival by more than 0.01 ns (734 leaves).
2. Gated branches. After the tree, each clock gate whose registers' mean
   arrives more than 0.06 ns before the free registers' mean at slow gets a
   chain of ``sg13g2_buf_4`` ahead of its clock pin, its length fitted at
   slow and fast together, as the trace stages had. The trace stages' own
   chains are replaced by this one rule.
3. Register clock gating in the RTL, behind ``pgc_clock_gate``: the dump
   queue's entries (one gate, enable = a push), each lane's dump registers
   (``send2_q``), the carrier's shot registers (``shot_start``), the drop
   counter (reset, CLEAR.CORE or a counted drop) and the read data register
   (a read). Together 540 flops, 2.1 mW of register clock pins at 2.0's
   figures, less what their leaves' buffers keep. The carrier's next-value
   registers stay free: their enable is high every other cycle. Each enable
   is checked by ``make register-lockstep`` (release 2.0's RTL against the
   new RTL over the twelve bench stimuli, every register in every cycle), and
   ``make register-lockstep-fails`` shows it failing on a drop counter gate
   that misses the clear.
4. Spare flops. Each cluster gets a ``sg13g2_slgcp_1`` whose GATE is the
   cluster's own ``flop0`` output and whose GCLK drives the two flops. A
   gate tied low would make the timer treat the flops as unclocked; this one
   is shut after the first edge, since ``flop0`` loads its tied-low D. A
   metal-only ECO opens it by moving GATE to the cluster's high tie. The
   gate's clock pin is taken off the net before the tree is built and put
   on a leaf after it, like the sram clock pins.
5. Setup. The routed layout's repair runs in rounds: extraction, repair,
   routing of the changed nets. It stops at 0.37 ns of extracted setup at
   slow, when a round gains less than 0.01 ns, or after three rounds.
6. Scan. The new order above, on the final detailed placement as before.

Not changed, with the reason: the tree builder's settings (buffer list
``sg13g2_buf_8`` alone cut the tree by 4.5 mW at the clock tree stage but
put the latest register at 3.05 ns, over the 2.95 ns target; ``sg13g2_buf_4``
at 4.03 ns; a buffer distance of 300 µm spread the registers over 0.77 ns,
variants E, F, D and C of this record's clock tree trials on 2.0's
placement); the port buffer, whose 1.5 mm trunk to the root takes its
``sg13g2_buf_16`` (0.021 mW); the repeaters, which the clock-path slew
limit puts on wires over 500 µm; and the stock repair at global route.
