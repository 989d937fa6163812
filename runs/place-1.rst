Placement 1: trial netlist at 100 MHz
=====================================

First run of the flow through detailed placement on the full RTL, from a
clean clone of commit ``5d8dc88`` (``make flow-timing``), with scan flops, clock
gates, OCV and uncertainty in, at both corners. Synthesis gave 92,041 cells;
the floorplan step removed 46,684 abc buffers, leaving 45,357, and the placed
database holds 54,401 instances with tie cells and repair buffers.

.. image:: place-1.png

Floorplan
---------

==========================  =======================================
Item                        Value
==========================  =======================================
Core                        2,917.9 × 1,455.3 µm (aspect 0.499)
Utilization                 52% at floorplan, 55.4% placed
North row (R0)              lane 0 I, lane 0 Q, state bank 0
South row (MX)              lane 1 I, lane 1 Q, state bank 1
Channels                    60 µm to the core edge and between macros
Clock and reset pins        middle of the south row's open gap
Slice registers             1,022 fixed, all 0.000 µm from their sites
==========================  =======================================

Timing
------

Estimated parasitics after detailed placement, ideal clocks:

======  ============  =========  ===========  ==========
Corner  Setup WNS     Setup TNS  Hold WNS     Hold TNS
======  ============  =========  ===========  ==========
slow    +0.294 ns     0          -0.701 ns    -114.1 ns
fast    +3.871 ns     0          -0.327 ns    -69.3 ns
======  ============  =========  ===========  ==========

The worst setup paths end in the complex product, where the back end shares
the yI·sI and yQ·sQ multipliers with the fade squares::

   0.294  u_backend.valid_q[4]$_DFF_PN0_/Q  (1974, 510)  u_backend.cmul_qq_high_q[28]$_DFF_P_/D   (2234, 835)
   0.303  u_backend.valid_q[4]$_DFF_PN0_/Q  (1974, 510)  u_backend.power_q_high_q[28]$_DFF_P_/D  (2045, 843)

An earlier run on the RTL of commit ``bc05954``, with separate square
multipliers, gave +0.792 ns with CORDIC iterations as the worst paths.

Setup is met by 3% of the period, inside the target of about 5%, so no RTL
change was needed for long paths. Hold is not repaired before the clock tree.
At the slow corner the misses are the lanes' SRAM input pins (145 endpoints,
design review #8) and the back end's state RAM inputs; at the fast corner 381
endpoints miss by up to 0.33 ns.

Open after this run
-------------------

* The scan chains are not stitched; the CI check sets aside the 9,420 open
  scan pins by name.
* The trace pipe's register columns in the west and east margins and its
  Metal5 route over the north row are not placed by script yet; the placer
  puts its 259 cells near the pins.
* Sites for hold delay cells beside the slices are not reserved.
* 4,995 tie cells come from flip-flops without a reset.
