Route 1: first routed layout and sign-off of the layout groups
==============================================================

First run of the whole flow to GDS (``make flow-final NUM_CORES=8``, base
variant, flow of commit ``88d54f2`` on the RTL before the freeze), with scan
chains stitched, clock trees, repair at both corners, global and detailed
route, antenna repair, fill and extraction. The sign-off command then ran the
layout and timing groups (``--only placement,macros,grid,routing,antenna,
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``) and,
separately, the netlist, power and IR-drop checks.

.. image:: route-1.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS, slow (ns)
     - TNS (ns)
     - Hold WNS, slow / fast (ns)
     - Hold TNS (ns)
     - Overflow
     - DRC
     - Cells
   * - Place
     - 447
     - +0.721
     - 0
     - -0.660 (ideal clocks)
     - -94.98
     - 
     - 
     - 55,292
   * - Tree and repair
     - 220
     - +0.202
     - 0
     - +0.194 / +0.093
     - 0
     - 
     - 
     - 58,145
   * - Global route
     - 412
     - +0.105
     - 0
     - +0.017
     - 0
     - 0
     - 
     - 58,344
   * - Detailed route
     - 1,225
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
   * - Final, extracted
     - 155
     - +0.646
     - 0
     - -0.126 / -0.239
     - -4.64
     - 
     - 
     - 58,369

Synthesis took 69 s and the floorplan 24 s, so the run took about 43 minutes.
The tree step put 1,059 hold cells in. Antenna repair at global route took
238 violations to none (147 jumpers, 148 diodes).

Three settings differ from the stock advice, each for a reason seen in this
run. The global-route adjustments of 0.65, 0.5 and 0.15 on Metal2 to Metal5
overflowed by 122, all at the mouth of the channel between the two north lane
macros; 0.5, 0.4, 0.1 and 0.1 routed with no overflow. The tree builder's
double-spacing rule on clock nets left 8 Metal2 markers at one cell's pins
that stubborn-tile passes did not clear, so the 230 clock nets route with
the default rule. Leaf clusters hold 7 sinks, so each leaf can take an SRAM
clock pin within the fanout limit of 8.

Congestion
----------

.. image:: route-1-congestion.png

The map at global route shows the north macros' pin edge, where the lane
slices, the trace bus and the RAM pins meet, and the east half of the back
end as the hottest regions. The vertical stripes are the via stacks from the
Metal1 rails to the TopMetal1 straps, every 75 µm. The band has no Metal5
straps (design review #10), so Metal5 in the band is free for signals.

Sign-off
--------

Every layout group passed: placement, macros, grid, routing (0 markers),
antenna, corners, parasitics, clocks (skew 0.45 ns, port skew 0.17 ns, clock
slew 90 ps), electrical, sdc, constrained and exceptions. Slack failed on
hold::

   fail hold/func/slow_1p08V_125C: -0.081077 ns (at least 0), g_lane[0].u_lane.addr3_q[1]$_DFF_P_/Q to g_lane[1].u_lane.u_ram_q.g_single.u_macro/A_ADDR[1]; 1 of 9878 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.27274 ns (at least 0), u_stream_out.drop_count_q[26]$_SDFFE_PP0P_/Q to u_regs.rdata_q[26]$_SDFFCE_PN0P_/D; 39 of 9878 endpoints miss, by 5.75 ns in all

Setup was +0.322 ns at the slow corner, on a ``cfg_clk`` to ``clk`` path
(``u_regs.m_sel_q[1]`` to ``u_sample_in.bin1_q[10]``).

The hold misses come from the balance of the two trees. ``cfg_clk`` has a
much shallower tree than ``clk``, so a chain of 14 buffers after its port
brings its mean arrival to that of ``clk``. The chain was sized on placement
estimates; after extraction the mean arrival of ``clk`` fell from 2.41 to
2.18 ns at the slow corner while ``cfg_clk`` stayed at 2.46 ns, and the
``clk`` to ``cfg_clk`` transfers, which carry the 0.55 ns of hold uncertainty
between the clocks (design review #12), lost about 0.25 ns. A hold repair on
the routed database, tried in a separate variant, made slack pass (worst
hold +0.003 ns, setup +0.324 ns) but left three antenna violations, since it
ran no antenna repair. The fix that follows is a scripted ECO stage on the
routed database with antenna repair, and the ``cfg_clk`` balance set after
global route.

Netlist and power checks on the same layout:

===========  ======  ===================================================================
Check        Result  Figure or line
===========  ======  ===================================================================
size         pass    45,349 logic cells, 92,035 with buffers and ties (limit 99,000)
structure    pass    8 listed constant outputs
equiv        pass    final netlist against synthesis, scan held off
crossings    pass    4 crossings (the two resets), clocks declared related
gatesim      pass    20 of 20 (ten runs on the synthesized and the final netlist)
rtl          fail    61 of 4,781 registers' next states differ from the RTL
power        pass    72.6 mW on the workload (43.2 mW in the macros, 11.6 mW clock)
ir           pass    0.05% (0.62 mV), fed at 390 points per net
===========  ======  ===================================================================

The ``rtl`` failure comes from the CORDIC angle registers. The quadrant turn
leaves the low 16 bits of ``norm_a_q`` at zero, and the arctangent table's
parities fix bit 0 of every stage's angle, so synthesis replaces those
registers with constants and merges others. Their RTL registers have no
partner, and the check's random cycles never start the back end (it needs
the table, ENABLE and a sync shot), so it cannot settle them by simulation.
``(* keep *)`` on the registers did not stop the folding. The RTL fix, which
carries only the angle bits that vary, is left for the next round and the
item stands in ``signoff/pending``.

The project's own checks on this layout: the scan flush passed on the final
netlist (1,250 bits through each chain after exactly 584, 585 or 625 edges),
and the four-state check failed with ``phase_tlast`` unknown for 301 cycles
after reset, which led to the RTL change at freeze.

The kit's decks through sign-off (``--only drc,lvs``) on a copy of this
layout::

   PASS  drc          3 of 3 items passed, 2599 s
   FAIL  lvs          10 of 11 items passed, 628 s
         fail shorts: 1 shorts: u_backend.cmul_ii_high_q[12] [_136314_/B1 (2233.20, 757.89)] with u_backend.cmul_ii_low_q[22] [_136314_/A2 (2233.20, 757.89)]

The DRC ran the main and the extra rules; density was not checked. The
short sits at the pins B1 and A2 of one ``sg13g2_o21ai_1``, which neither the
router's check nor sign-off's routing trace sees.
