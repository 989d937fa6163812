Runs
====

One row per run of the flow that decided something. Figures come from the
run's own reports; slack at the slow corner unless marked. The
`release history <../doc/release_history.rst>`__ names the runs that built
and signed off each release and gives each release's results from them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (mm²)
     - Cells
   * - place-1
     - 5d8dc88
     - 3_place
     - +0.294
     - 0
     - -0.701
     - n/a
     - n/a
     - 4.246
     - 54,401
   * - route-1
     - 88d54f2
     - 6_final
     - +0.322
     - 0
     - -0.273
     - 0
     - 0
     - 4.246
     - 58,369
   * - sign-1
     - 6d779ee
     - 6_final
     - +0.147
     - 0
     - -0.308
     - 0
     - 0
     - 4.262
     - 58,544
   * - sign-2
     - 6d76f33
     - 6_final
     - +0.324
     - 0
     - +0.056
     - 0
     - 0
     - 4.262
     - 58,490
   * - place-2
     - 4903a54 and work tree
     - 5_1_grt
     - +0.186 (placed)
     - 0
     - -0.666 (placed)
     - 4,701
     - n/a
     - 4.262
     - n/a
   * - sign-3
     - 31416f6
     - 6_final
     - +0.477
     - 0
     - +0.016
     - 0
     - 0
     - 4.262
     - 57,562
   * - sign-4
     - 2c5e3ef
     - 6_final
     - +0.239
     - 0
     - +0.077
     - 0
     - 0
     - 4.262
     - 58,056
   * - sign-5
     - 3238ade
     - 6_final
     - +0.486
     - 0
     - +0.078
     - 0
     - 0
     - 4.262
     - 58,189
   * - rel-1
     - e2036ae
     - 6_final
     - +0.486
     - 0
     - +0.078
     - 0
     - 0
     - 4.262
     - 58,189
   * - eco-1
     - e951003
     - eco 6_final
     - +0.484
     - 0
     - +0.074
     - 0
     - 0
     - 4.262
     - 58,245
   * - sign-6
     - e951003
     - eco 6_final
     - +0.484
     - 0
     - +0.074
     - 0
     - 0
     - 4.262
     - 58,245
   * - sign-7
     - de56c6d
     - 6_final, eco 6_final
     - +0.484
     - 0
     - +0.078
     - 0
     - 0
     - 4.262
     - 58,246
   * - rel-2
     - de56c6d
     - eco 6_final
     - +0.484
     - 0
     - +0.078
     - 0
     - 0
     - 4.262
     - 58,246
   * - eco-2
     - 2a53ce6
     - eco3 6_final
     - +0.482
     - 0
     - +0.078
     - 0
     - 0
     - 4.262
     - 58,249
   * - eco3-try
     - 2a53ce6
     - eco3 6_final
     - +0.482
     - 0
     - +0.078
     - 0
     - 0
     - 4.262
     - 58,249
   * - sign-8
     - 99f9794 to 6d73b7c
     - 6_final, eco and eco3 6_final
     - +0.482
     - 0
     - +0.078
     - 0
     - 0
     - 4.262
     - 58,249
   * - sign-9
     - 2fdb2dc
     - 6_final, eco and eco3 6_final
     - +0.482
     - 0
     - +0.078
     - 0
     - 0
     - 4.262
     - 58,249
   * - rel-3
     - 2fdb2dc
     - eco3 6_final
     - +0.482
     - 0
     - +0.078
     - 0
     - 0
     - 4.262
     - 58,249
   * - eco4-dev
     - 7c82ea7 and working tree
     - eco4 6_final
     - +0.354
     - 0
     - +0.077
     - 0
     - 0
     - 4.262
     - 58,381
   * - sign-10
     - dbf710e
     - 6_final, eco, eco3 and eco4 6_final
     - +0.354
     - 0
     - +0.077
     - 0
     - 0
     - 4.262
     - 58,381
   * - sign-10b
     - dbf710e
     - eco3 6_final
     - +0.482
     - 0
     - +0.078
     - 0
     - 0
     - 4.262
     - 58,249
   * - rel-4
     - dbf710e
     - eco4 6_final
     - +0.354
     - 0
     - +0.077
     - 0
     - 0
     - 4.262
     - 58,381
   * - place-3
     - 7d24b4b and working tree
     - 3_place
     - +0.489
     - 0
     - -0.666
     - n/a
     - n/a
     - 4.262
     - n/a
   * - sign-11a
     - c72db6b
     - 6_final
     - +0.200
     - 0
     - +0.070
     - 0
     - 0
     - 4.262
     - 66,559
   * - sign-11a2
     - 7e11397
     - 6_final
     - +0.254
     - 0
     - +0.048
     - 0
     - 0
     - 4.262
     - 66,323
   * - sign-11
     - 5955cf1
     - 6_final
     - +0.254
     - 0
     - +0.048
     - 0
     - 0
     - 4.262
     - 66,323
   * - rel-5
     - 7e11397 with the views and figures of 5955cf1
     - 6_final
     - +0.254
     - 0
     - +0.048
     - 0
     - 0
     - 4.262
     - 66,323
   * - recover-1
     - working tree before be69709
     - 6_final
     - +0.376
     - 0
     - +0.081
     - 0
     - 0
     - 4.262
     - 65,946
   * - sign-12
     - be69709
     - 6_final
     - +0.460
     - 0
     - +0.081
     - 0
     - 0
     - 4.262
     - 65,997
   * - sign-13a
     - dbe2445
     - 6_final
     - +0.046
     - 0
     - +0.025
     - 0
     - 0
     - 4.262
     - 65,978
   * - sign-14
     - 6f90e7b, sign-13a's layout
     - 6_final
     - +0.046
     - 0
     - +0.025
     - 0
     - 0
     - 4.262
     - 65,978
   * - r6-1
     - 5a2bcd5
     - 5_4_eco (stopped)
     - -0.036 (flow's timing)
     - n/a
     - n/a
     - n/a
     - n/a
     - 4.262
     - n/a
   * - sign-17
     - 6db5dba
     - 6_final
     - 0 (+0.478 between registers)
     - 0
     - +0.077
     - 0
     - 0
     - 4.262
     - 66,997
   * - sign-18
     - ff9682b, its own flow from 6db5dba
     - 6_final
     - 0 (+0.478 between registers)
     - 0
     - +0.077
     - 0
     - 0
     - 4.262
     - 66,997
   * - r7-1
     - 06d3505
     - 3_place (stopped)
     - +0.215 at the floorplan, ideal clocks
     - n/a
     - -0.054
     - n/a
     - n/a
     - 4.262
     - n/a
   * - r7-2
     - 7d2a4ec
     - 4_1_cts (stopped)
     - -2.308 (flow's timing)
     - n/a
     - n/a
     - n/a
     - n/a
     - 4.262
     - n/a
   * - sign-19
     - caca7b8, routed repair again at fe9ace3 and 956d61c
     - 6_final
     - 0 (+0.297 between registers)
     - 0
     - +0.073
     - 0
     - 0
     - 4.262
     - 66,644
   * - sign-20
     - 6bc81aa, sign-19's clone
     - 6_final
     - 0 (+0.297 between registers)
     - 0
     - +0.073
     - 0
     - 0
     - 4.262
     - 66,644
   * - sign-21
     - d8f9ed0, clock tree stage again at f44a986 to 903e795
     - 5_2_route (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4.262
     - n/a
   * - sign-22
     - 6759190, clock tree stage again at 03a7890
     - 6_final
     - +0.354 (flow's extraction, outside the latch inputs)
     - 0
     - n/a
     - 0
     - 0
     - 4.262
     - n/a
   * - sign-22r
     - 59b27e0, sign-22's layout
     - 6_final
     - 0 (+0.354 between registers)
     - 0
     - +0.069
     - 0
     - 0
     - 4.262
     - 66,431

Records: ``synthesis-1.rst`` (cell count per unit, lane count),
``place-1.rst``, ``route-1.rst`` (first routed layout, sign-off of the layout
groups, congestion map), ``signoff-1.rst`` (run sign-1, the first
``make signoff`` from a clean checkout), ``signoff-2.rst`` (the hold ECO
stage, SIGNOFF OPEN with only ``rtl`` open), ``place-2.rst`` (the trace pipe
placed by script, its route over the north macros, the chains stitched on the
detailed placement), ``signoff-3.rst`` (the CORDIC change passes ``rtl``; one
slew miss), ``signoff-4.rst`` (port skew at the trace registers),
``signoff-5.rst`` (the release layout, report excerpts), ``release-1.rst``
(SIGNOFF PASS with ``--release`` at the release commit),
``release-timing-view.rst`` (why the release flow's ECO stage read -0.122 ns
of setup), ``eco-1.rst`` (the HOLD ECO of release 1.1 on the release 1.0
database, and the sign-off of its layout, run sign-6), ``signoff-7.rst``
(release 1.1 from a fresh clone, and its release run), ``eco-2.rst`` (the
state-hold ECO of release 1.2 on the release 1.1 database, and the sign-off
of its layout, run eco3-try), ``signoff-9.rst`` (the three releases from
a fresh clone, runs sign-8 and sign-9, and the release run of release 1.2,
rel-3), ``eco-3.rst`` (the input-fade ECO of release 1.3 on the release 1.2
database, with its trial of three arrangements) and ``signoff-10.rst`` (the
four releases from a fresh clone, the release 1.2 configuration again alone
after it ran out of memory, run sign-10b, and the release run of release
1.3, rel-4), ``respin-1.rst`` (release 2.0's trial synthesis and placement,
place-3, and its first layout, sign-11a) and ``signoff-11.rst`` (release 2.0
from a fresh clone at the fold, sign-11, the layout of the clone whose
views and figures the fold commits, sign-11a2, and its release run, rel-5),
``measure-1.rst`` (power by group, register loads and clock arrivals of
releases 2.0 and 1.3, and the plan of release 2.1) and ``recover-1.rst``
(release 2.1's clock tree trials and its trial layout). Run sign-12 is
``make signoff`` in a fresh clone at ``be69709``: its layout failed
sign-off's electrical check on one clock leaf with nine loads, and its views
and recorded figures (run sign-12r, figure checks alone with ``--record``)
were committed at ``9f3a19b`` before the fault was found. Run sign-13a is
that clone at ``dbe2445`` rebuilt from the clock tree stage, sign-13r its
figure checks with ``--record``, sign-13 a fresh clone at ``dbe2445`` whose
flow built the same layout byte for byte, and sign-14 ``make signoff`` in
sign-13a's clone at ``6f90e7b`` (``signoff-12.rst``). Release 3.0's runs are
r6-1 (the first revision 6 layout, stopped in the routed repair), sign-15
and sign-16 (lost when the machine was shut down), sign-17 (the layout, its
figures by sign-17r) and sign-18 (the same layout built again, and
``make signoff`` on it at ``ff9682b``), in ``signoff-13.rst``. Release
3.1's runs are r7-1 and r7-2 (stopped on their constraints), sign-19 (the
layout, run again from the routed repair twice, its figures by sign-19r),
sign-19b (a second clone, stopped) and sign-20 (``make signoff`` at
``6bc81aa`` in sign-19's clone), in ``signoff-14.rst``. Release 3.2's
runs are r8-function and r8-function2 (sign-off's function checks on the
RTL), sign-21 (stopped in placement and then in routing, its clock tree
stage taken again five times), sign-22 (the layout, taken again from the
clock tree stage, its figures by sign-22r and its gate-level simulation by
gsim22b) and sign-23 (``make signoff`` at ``5f5e6d7``, not finished), in
``signoff-15.rst``.
Run sign-11a2 ran sign-off's figure checks alone, with ``--record``, and the
own checks. Run eco4-dev is the sign-off of the ECO's last trial layout
without DRC, LVS, gate-level simulation, coverage, mutants, faults and the
views, which wrote the recorded figures of release 1.3 that stay at
``dbf710e``; eco4-faults and
eco4-literal are the faults check and the bench on the literal first-dump
variant, on the patches of ``dbf710e`` (verification plan).

Setup and hold from route-1 on are sign-off's, with extracted parasitics;
hold is the worst over the corners (fast). place-2's timing is placed timing
with ideal clocks, and its overflow is that of the flow's global route before
the routing layers were changed. DRC is the router's marker count; the kit's
DRC was clean on every routed run. ECO runs of release 1.1 worked on the
release 1.0 database in the flow variant ``eco``, those of release 1.2 on the
release 1.1 database in the flow variant ``eco3``, and those of release 1.3
on the release 1.2 database in the flow variant ``eco4``. The ECO scripts,
those flow variants and the sign-off configurations of releases 1.1 to 1.3
(``okanogan_pgc_eco``, ``okanogan_pgc_eco3`` and ``okanogan_pgc_eco4``) left
the tree at the fold and stand at ``dbf710e``. ``signoff.csv`` holds
sign-22r's figures for the configuration ``okanogan_pgc`` (release 3.2's
layout); release 3.1's, from sign-19r, stay at ``6bc81aa``, release 3.0's,
from sign-17r, at ``20df573``, release 2.1's,
from sign-13r, at ``b2d3360`` and release 2.0's, from sign-11a2, at
``81aac00``. The figures of the three ECO configurations left it
with them and stay at commit ``dbf710e``: sign-6's for release 1.1,
eco3-try's for release 1.2 and eco4-dev's for release 1.3
(`release history <../doc/release_history.rst>`__, Building the releases).
