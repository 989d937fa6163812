Release 1.0: the timing view of the ECO stage
=============================================

The ECO stage of the release flow (``flow/route_eco.tcl``) logged the slow
corner's setup slack as -0.122 ns on the layout that sign-off passed at
+0.486 ns (run sign-5). Its hold repair keeps 0.2 ns of setup by its own
figure, so a wrong view could have blocked or misplaced repairs. The two
figures were reproduced on the sign-5 layout in scratch sessions, changing
one setting at a time.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - View
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - ECO stage as run: ``5_3_fillcell.odb``, ``5_1_grt.sdc``, both
       corners in one session
     - -0.113
     - +0.116
     - +3.895
     - -0.038
   * - the same after its hold repair
     - -0.122
     - +0.223
     - +3.895
     - +0.081
   * - the same on ``6_final.odb``
     - -0.096
     - +0.219
     - +3.895
     - +0.078
   * - ``constraints/flow.sdc`` read again
     - -0.091
     - +0.219
     - +3.905
     - +0.078
   * - and ``scan_en`` held at 0
     - -0.091
     - +0.219
     - +3.905
     - +0.078
   * - and ``test_mode`` held at 0
     - +0.486
     - +0.219
     - +3.905
     - +0.078
   * - ``constraints/func.sdc``, sign-off's SPEF, one corner a session
     - +0.486
     - +0.219
     - +3.903
     - +0.078
   * - sign-off (rel-1)
     - +0.486
     - +0.219
     - +3.903
     - +0.078

The cause is the constraint set. The flow times with ``constraints/flow.sdc``,
which leaves ``test_mode`` free so that the flow repairs scan paths, and the
worst path of that view runs from ``test_mode`` to the test enable of a clock
gate (``u_backend.g_stage[14].u_clock_gate.u_cell/SCE``). It carries the
2.0 ns input budget, the 0.8 ns uncertainty between ``clk`` and ``cfg_clk``
and a 0.61 ns delay cell that the clock tree stage had put on ``test_mode``
for a hold check of the same kind. Both sign-off modes hold ``test_mode`` by
case analysis (0 in ``func``, 1 in ``shift``), so the path exists in neither.
Extraction, derates, uncertainty, propagated clocks, driving cell and load are
the same in both views: the flow's SPEF and sign-off's have equal resistance
on every net and 450.244 and 353.763 pF of total capacitance at the slow and
fast corners.

Cost to release 1.0. The ECO stage inserted 24 ``sg13g2_dlygate4sd3_1``
(comparing ``5_3_fillcell.odb`` with ``5_route.odb``; its log counts only the
last pass). Its view saw 32 endpoints under the 0.08 ns hold margin against 29
in sign-off's view. The three others are the test enables of three table
clock gates, driven by ``test_mode``, and one delay cell (``hold20518``)
serves only them. Replayed in sign-off's view, the repair used 23 cells with
the same result. The 0.2 ns setup margin blocked no repair, since every real
endpoint had at least 0.792 ns of setup slack and the -0.122 ns path has no
hold endpoint. Sign-off's hold slack of +0.078 ns fast, +0.133 ns typical and
+0.219 ns slow matches the 0.08 ns target, so hold was neither under- nor
over-repaired apart from that one cell. Of the 1,654 hold cells of the whole
flow, 13 sit on ``test_mode`` (8) or ``scan_en`` (5), both constant in the
sign-off modes. They come from the clock tree stage, which also times with
``constraints/flow.sdc``.

Fix. The release flow stays as it is. The ECO of release 1.1 times in
sign-off's view: ``eco/timing.tcl`` extracts the database as sign-off does and
reads the constraints of each mode, one mode a session, and
``eco/hold_phase.tcl`` stops unless its figures on the start database lie
within 2% of the period of sign-off's (``eco/release_slack.tsv``, from the
sign-5 report). On the release layout they were within 7 ps at every mode and
corner:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode, corner
     - Setup, ECO (ns)
     - Setup, sign-off (ns)
     - Hold, ECO (ns)
     - Hold, sign-off (ns)
   * - func, slow
     - 0.486
     - 0.486
     - 0.219
     - 0.219
   * - func, typical
     - 3.173
     - 3.180
     - 0.133
     - 0.133
   * - func, fast
     - 3.905
     - 3.903
     - 0.078
     - 0.078
   * - shift, slow
     - 6.299
     - 6.299
     - 0.220
     - 0.220
   * - shift, typical
     - 7.807
     - 7.808
     - 0.133
     - 0.133
   * - shift, fast
     - 8.651
     - 8.651
     - 0.078
     - 0.078

Setup here is the worst of the setup, recovery and output checks, as in
sign-off's report. The 7 ps at the typical corner come from the reference
register of the port budgets, which one session with three corners picks
across all of them. Not done: the clock tree stage still times with the
flow's constraints, and its 13 cells on constant nets stay in release 1.0.
