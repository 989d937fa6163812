Placement 1: trial netlist at 100 MHz
=====================================

First run of the flow through detailed placement on the full RTL (commit
``bc05954``, flow of commit ``5d8dc88``), with scan flops, clock gates, OCV
and uncertainty in, at both corners.

.. image:: place-1.png

Floorplan
---------

==========================  =======================================
Item                        Value
==========================  =======================================
Die                         2,966.5 × 1,493.2 µm
Core                        2,946.2 × 1,470.4 µm (aspect 0.499)
Utilization                 52.1% at floorplan, 55.3% placed
North row (R0)              lane 0 I, lane 0 Q, state bank 0
South row (MX)              lane 1 I, lane 1 Q, state bank 1
Channels                    60 µm to the core edge and between macros
Open gap, south row         610 µm wide, middle at x = 1,806.5 µm
Clock and reset pins        x = 1,799.0 to 1,813.4 µm, south edge
Slice registers             1,022 fixed, all 0.000 µm from their sites
==========================  =======================================

Timing
------

Estimated parasitics after detailed placement, ideal clocks:

======  ============  =========  ===========  ==========
Corner  Setup WNS     Setup TNS  Hold WNS     Hold TNS
======  ============  =========  ===========  ==========
slow    +0.792 ns     0          -0.701 ns    -113.5 ns
fast    +3.826 ns     0          -0.324 ns    -78.2 ns
======  ============  =========  ===========  ==========

The worst setup paths are CORDIC iterations (two a cycle)::

   0.792  u_backend.g_cordic[5].cordic_x_q[12]$_DFF_P_/Q  (2753, 745)  u_backend.g_cordic[6].cordic_x_q[15]$_DFF_P_/D  (2827, 714)
   0.815  u_backend.g_cordic[2].cordic_x_q[6]$_DFF_P_/Q   (2532, 699)  u_backend.g_cordic[3].cordic_a_q[17]$_DFF_P_/D  (2581, 805)

Setup is met by 8% of the period, inside the target of about 5%, so no RTL
change was needed for long paths. Hold is not repaired before the clock tree.
At the slow corner the misses are the lanes' SRAM input pins (139 endpoints,
design review #8) and the back end's state RAM inputs; at the fast corner 378
endpoints miss by up to 0.32 ns.

Open after this run
-------------------

* The scan chains are not stitched; the CI check sets aside the 9,420 open
  scan pins by name.
* The trace pipe's register columns in the west and east margins and its
  Metal5 route over the north row are not placed by script yet; the placer
  puts its 259 cells near the pins.
* Sites for hold delay cells beside the slices are not reserved.
* 4,995 tie cells come from flip-flops without a reset.
