Sign-off 2: hold ECO stage, via spacing, whole sign-off run
===========================================================

The base variant rebuilt from synthesis with the flow of commit ``6d76f33``
(frozen RTL, ``make flow-final NUM_CORES=8``; a later ``make flow-final``
kept every stage as unchanged), then ``signoff run --record -j 12`` on it and
``make own-checks``.

.. image:: signoff-2.png

Changes from sign-1
-------------------

Two causes found in route-1 and sign-1 were fixed in the flow.

The ``cfg_clk`` delay chain, which brings the shallow ``cfg_clk`` tree to the
mean arrival of the ``clk`` tree, had been sized with the platform's clock
wire values. Those put ``clk`` 0.23 ns (slow) and 0.40 ns (fast) later than
the extracted layout, so the ``clk`` to ``cfg_clk`` transfers lost their hold
margin after extraction. Against route-1's own extraction, 0.5 ohm/µm and
0.17 fF/µm matched both clocks within 0.06 ns at both corners, and the tree
repair now uses them; the chain went from 14 buffers to 13.

==================================  ===============  ===============
Extracted, before the ECO           route-1          sign-2
==================================  ===============  ===============
Mean arrival slow, clk / cfg_clk    2.178 / 2.465    2.192 / 2.274
Mean arrival fast, clk / cfg_clk    0.903 / 1.062    0.915 / 0.979
Worst hold, fast                    -0.273           -0.092
==================================  ===============  ===============

A new stage, ``5_4_eco``, extracts the routed layout in a session of its own
(``extract_parasitics`` alters the wires, and the router then stops with
DRT-1010), repairs hold at both corners with a 0.08 ns margin, routes the
touched nets again and repeats antenna repair and detailed route until both
are clean. Here it routed 148 nets again, in one antenna round::

   route_eco: extracted fast setup 3.83 ns, hold -0.092 ns
   route_eco: repaired fast setup 3.83 ns, hold 0.082 ns
   route_eco: repaired slow setup 0.324 ns, hold 0.285 ns

The LVS short of route-1 came from two Via1 cuts of different nets, at the
pins of one ``sg13g2_nor3_1``, placed 0.22 µm apart: the kit's minimum, legal
in the LEF and in the DRC. Magic's extraction grows each cut by 5 nm and
closes gaps up to 210 nm to rebuild via arrays, so it merged the two cuts
into one contact. The router now keeps Via1 to Via4 cuts 0.23 µm apart, and
``flow/check_via_spacing.py`` fails on a closer pair (it found the pair in
route-1's GDS and none here).

Results
-------

The stages took 55 s (synthesis), 19 s, 471 s (placement), 243 s (tree),
298 s (global route), 1,332 s (detailed route), 572 s (ECO) and 169 s
(extraction and report): about 53 minutes.

Sign-off, every check in both modes at three corners:

::

   SIGNOFF OPEN okanogan_pgc (not signed off): 29 passed; open: rtl; not applicable: frozen, rebuilt, levels, record

Every check passed but ``rtl``: lock, design, bench, coverage, mutants,
faults, gatesim (20 of 20 on the synthesized and final netlists), size,
structure, equiv, crossings, placement, macros, grid, routing (0 markers),
antenna, power, ir, drc (main and extra rules, 2,357 s), lvs (721 s),
corners, parasitics, slack (39 of 39), clocks, electrical (19 of 19), sdc,
constrained, exceptions and goals. ``record`` wrote 16 figures to
``runs/signoff.csv``::

   pass setup/func/slow_1p08V_125C: 0.32374 ns (at least 0), u_regs.m_sel_q[0]$_SDFF_PN0_/Q to u_sample_in.bin1_q[8]$_DFF_P_/D
   pass hold/func/fast_1p32V_m40C: 0.056474 ns (at least 0), g_lane[0].u_lane.acc3_q$_DFF_PN0_/Q to g_lane[0].u_lane.u_ram_q.g_single.u_macro/A_MEN

The one open item is the ``rtl`` check, as in route-1 and sign-1: synthesis
folds the constant bits of the CORDIC angle registers (the quadrant turn
leaves ``norm_a_q[15:0]`` at zero, and the table's parities fix bit 0 of each
stage), so eight RTL registers have no partner, and the check's random
cycles cannot show the rest equal because the back end only runs after the
table, ENABLE and a sync shot are set. ``(* keep *)`` did not stop the
folding. The RTL fix carries only the bits that vary: the stages hold the
CORDIC's direction bits instead of the running angle, and the phase step is
summed from them in the phase-sum stage. It changes no result, and it needs
a new run of the flow and of sign-off.

==========================  ==============================================
Figure                      Value
==========================  ==============================================
Setup WNS                   +0.324 ns (slow), +2.80 ns (typical),
                            +3.80 ns (fast)
Hold WNS                    +0.280 ns (slow), +0.141 ns (typical),
                            +0.056 ns (fast)
Clock                       latency 2.27 ns, skew 0.49 ns, slew 129 ps
Port skew                   0.21 ns
Logic cells                 45,330 (91,999 with buffers and ties)
Placed cells                58,490, utilization 57.7%
Wire length                 2.75 m, 350,697 vias
Power (workload, typical)   72.9 mW (43.2 mW macros, 11.9 mW clock)
IR drop                     0.05% (0.60 mV) on each rail
Bench                       2.0 bins per cycle, worst latency 23 cycles
==========================  ==============================================

The project's own checks (``make own-checks``) all passed on this layout:
the scan flush through the eight chains of the final netlist, the
four-state check of the synthesized and final netlists, the floorplan check,
the chain walk, the TopMetal2 check and the IR-drop feed points.
