Sign-off 1: first make signoff from a clean checkout
====================================================

``make signoff NUM_CORES=6`` on a fresh clone of commit ``6d779ee`` (frozen
RTL, fixed outline): the whole flow from synthesis to GDS, every check of the
sign-off command in both modes at the slow, typical and fast corners, then
the project's own checks. The clone had no lock folder beside it, so the
``lock`` check was N/A there; CI runs it.

.. image:: signoff-1.png

Flow
----

Synthesis 81 s, floorplan 26 s, placement 519 s, tree and repair 223 s,
global route 289 s, detailed route 1,762 s (0 markers), fill, extraction
and GDS 189 s: about 52 minutes with other jobs on the machine. The flow's
own final report: setup +0.351 ns at slow and +3.55 ns at fast, hold +0.012
ns at slow and -0.291 ns at fast.

Verdict
-------

::

   SIGNOFF FAIL okanogan_pgc (not signed off): 24 passed; failed: drc, lvs, electrical; open: rtl, slack, record; not applicable: lock, frozen, rebuilt, levels

``drc`` and ``lvs`` failed only on the pending list: the kit's DRC (main and
extra rules, 2,342 s) and LVS found nothing, so the rows listed for them had
nothing under them::

   fail pending/*: nothing fails under the pending row okanogan_pgc:drc: remove the row
   fail pending/shorts: nothing fails under the pending row okanogan_pgc:lvs:shorts: remove the row

The short of route-1 did not come back on this routing; its cause is not
known, so a new routing can show it again.

``electrical`` failed on one net::

   fail slew/func/slow_1p08V_125C: 3 pins over; worst u_backend.g_state[0].u_clock_gate.u_cell/GATE 3.232 ns (at most 2.507), ANTENNA_110/A 3.232 ns (at most 2.507)

The enable of state bank 0's capture gate got an antenna diode after
routing, and no slew repair ran after the antenna repair.

``slack`` (open) failed on hold only, by clk to ``cfg_clk`` transfers as in
route-1::

   fail hold/func/fast_1p32V_m40C: -0.30769 ns (at least 0), u_stream_out.drop_count_q[15]$_SDFFE_PP0P_/Q to u_regs.rdata_q[15]$_DFFE_PP_/D; 37 of 9878 endpoints miss, by 5.394 ns in all
   fail hold/func/typ_1p20V_25C: -0.13599 ns (at least 0), u_stream_out.drop_count_q[15]$_SDFFE_PP0P_/Q to u_regs.rdata_q[15]$_DFFE_PP_/D; 6 of 9878 endpoints miss

Setup held at every corner: +0.147 ns at slow, on ``phase_tready`` to the
clock gate of an output FIFO entry.

``rtl`` (open) failed as in route-1 (63 of 4,781 registers, the CORDIC angle
registers' constant bits), and ``record`` (open) because ``runs/signoff.csv``
has no row yet.

Passed: design, bench, coverage, mutants, faults, gatesim (20 of 20 on the
synthesized and final netlists), size, structure, equiv, crossings,
placement, macros, grid, routing, antenna, power, ir, corners, parasitics,
clocks, sdc, constrained, exceptions, goals.

=========================  ==============================================
Figure                     Value
=========================  ==============================================
Logic cells                45,330 (91,999 with buffers and ties)
Placed cells               58,544, utilization 57.7%
Wire length                2.75 m, 351,076 vias
Clock                      latency 2.47 ns, skew 0.48 ns, slew 121 ps
Port skew                  0.21 ns (clk), 0.13 ns (cfg_clk)
Power (workload, typical)  72.9 mW, 43.2 mW of it in the macros
IR drop                    0.05% (0.60 mV) on each rail
Bench                      2.0 bins per cycle, worst latency 23 cycles
=========================  ==============================================

Own checks
----------

The scan flush passed (eight chains, 1,875 edges), the four-state check
passed on the synthesized and the final netlist (16 control outputs known
for 300 cycles after reset), the chain walk, the TopMetal2 check and the
feed-point comparison passed. The floorplan check failed on the routed
database::

   check_floorplan: FAIL  no routed signal net to be judged (58616)

It had been written for placed databases only. It now leaves the wires'
layers to the sign-off routing check, which holds them to Metal5, and passed
on this database when run again by hand.

Next
----

A scripted hold ECO on the routed database at both corners, followed by
antenna repair, a slew repair and detailed route, and the ``cfg_clk`` tree
balanced after global route; the RTL change that carries only the varying
CORDIC angle bits; then a run with ``--record``.
