Run recover-1: clock tree trials and the trial layout of release 2.1
====================================================================

The changes that run measure-1 planned were tried at the clock tree stage
first, then put into one trial layout, which was routed and signed off in
part. The release layout itself is recorded in run sign-12.

Clock tree trials
-----------------

Each trial ran the flow's clock tree stage (``do-4_1_cts``, four threads) on
a copy of a placed database, with the flow's scripts of that moment. Arrivals
are those of the ``clk`` registers at slow in the functional mode, spare flops
apart, and power is that of the tree cells with their nets at typical, both
with placement parasitics (``scripts/measure_clock_power.tcl``, with the
workload activity of run sign-11 where the names match). On release 2.0's
own layout the same measurement reads 14.17 mW and a spread of 0.476 ns once
extracted, against 14.56 mW and 0.534 ns at this stage (trial A), so the
stage's figures run a little high.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - Trial
     - Change
     - Tree (mW)
     - Spread (ns)
     - Latest (ns)
     - 1st to 99th percentile (ns)
   * - A
     - release 2.0's flow, on release 2.0's placement
     - 14.56
     - 0.534
     - 2.876
     - 0.362
   * - C
     - buffers every 300 µm
     - 13.23
     - 0.773
     - 2.820
     - 0.641
   * - D
     - ``sg13g2_buf_4`` as the builder's buffer
     - 7.86
     - 1.037
     - 4.030
     - 0.946
   * - E
     - ``sg13g2_buf_8`` as the builder's buffer
     - 10.13
     - 0.604
     - 3.051
     - 0.388
   * - F
     - ``sg13g2_buf_4``, buffers every 200 µm
     - 8.21
     - 0.604
     - 3.206
     - 0.458
   * - G
     - leaf buffers ``sg13g2_buf_8`` and chains ahead of early gates
     - 13.15
     - 0.411
     - 2.876
     - 0.217
   * - T1
     - G on the release 2.1 netlist, spare gates on the tree
     - 15.39
     - 0.704
     - 3.182
     - 0.557
   * - T2
     - T1 with the spare gates' clock pins put on the tree afterwards
     -
     - 0.703
     - 3.160
     - 0.509
   * - T3
     - T2 with late gates lifted along their own clock path (the trial
       layout's tree)
     -
     - 0.694
     - 3.161
     - 0.597
   * - J
     - T3 lifting up to 800 µm away, repeaters added after
     -
     - 1.016
     - 3.483
     - 0.886
   * - N
     - T3 lifting to any tree net within 400 µm
     -
     - 0.718
     - 3.245
     - 0.241
   * - O
     - N, late free registers moved too, far sram pins on tree nets
     -
     - 0.839
     - 3.291
     - 0.239

The tree builder's buffer list trades power for insertion delay (D, E, F),
and a longer buffer distance unbalances the free and gated registers (C).
Leaf buffers alone cost nothing in arrival, and chains ahead of early gates
took release 2.0's tree from 0.534 to 0.411 ns (G). The release 2.1
netlist behaves otherwise. Its five new gates, and in T1 the 60 spare gates,
join the builder's tree of clock gates, which it balances on the gates' clock
pins alone: 96 delay buffers went in ahead of the gates in T1 and 36 in T2,
and each gated subtree then adds two to four levels below its gate, so the
stream output's entries and one state bank's registers arrived 0.4 to 0.5 ns
after the free registers. Lifting along a gate's own path (T3) reaches no
early net near the stream output, whose path comes from the tree through
repeaters. Lifting to any nearby net (N) balances the gates' means within
0.15 ns and narrows the bulk to 0.24 ns, but the extremes stay: the trace
stage 2 valid flop in the east margin column behind four repeaters, the
registers sharing a leaf with a far sram pin, and stage 4's own 0.32 ns.
Moving single late registers (O) made new early ones. The release flow keeps
T3's rule, with the spare gates on the nearest tree net (trials L and M,
which changed no gate figure), and the spread stays open.

Trial layout
------------

The flow at ``be69709`` less the spare gates' placement on tree nets (run
in a clone with the working tree of that time, ``make flow-final``,
NUM_CORES=8). The spare gates' clock pins went on leaves up to 1,062 µm away,
which repeaters then covered.

- Placement: scan path 70.2 mm between flops, no hop buffer (``scan_chains``
  line of ``3_5_place_dp.log``).
- Clock tree stage: 21 late gates lifted, 5 gates chained (12 buffers), 16
  buffers in the ``cfg_clk`` chain; setup +0.17 ns, hold +0.18 ns slow and
  +0.07 ns fast.
- Routed repair in rounds (``5_4_eco.log``)::

    route_eco: unrepaired extracted slow setup 0.057 ns, hold 0.069 ns
    route_eco: round 1 extracted slow setup 0.362 ns, hold 0.25 ns
    route_eco: round 2 extracted slow setup 0.376 ns, hold 0.25 ns
    route_eco: round 2 reaches the target of 0.37 ns
    route_eco: round 2 kept, extracted setup 0.376 ns at the slow corner

- Sign-off without the function, decks, rebuilt views, faults and record
  (``signoff run ... --only gatesim,equiv,rtl,structure,crossings,
  placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,
  clocks,electrical,sdc,constrained,exceptions,goals,size -j 4``): 21 passed;
  ``goals`` failed because the bench's latency goal has no figure without
  the bench run. Setup +0.376 ns, hold +0.081 ns, power 68.14 mW (clock
  power 8.62 mW).
- Clock tree check: worst tree pin 133.6 ps at slow, 87.6 ps at typical,
  66.5 ps at fast, none over its limit; ``clk`` spread 0.815 ns (2.423 to
  3.238 ns), mean 2.736 ns, both targets missed.

Power by group on the trial layout (``make clock-power`` on its sign-off
folder): tree cells with their nets 8.62 mW (14.17 in release 2.0), other
tree buffers 6.33 mW (11.32), register clock pins of the dump queue 0.07 mW
(1.49), of the lanes 2.65 mW (3.23), of the spare flops none (0.56).
