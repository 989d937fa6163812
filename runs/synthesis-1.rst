Synthesis 1: cell count and lane count
======================================

The first synthesis of the full RTL (commit ``bc05954``) was run in three ways
to count cells per unit and to choose ``LANES``.

Flow synthesis
--------------

``make flow-synth`` (ORFS, ``ABC_AREA = 1``, ``SYNTH_ARGS = -noabc``, mapped to
the slow library) gave 101,547 cells, of which 51,489 are buffers that abc
inserts and the floorplan step removes (``REMOVE_ABC_BUFFERS = 1``). Without
them the netlist has 50,046 cells, 4,710 flip-flops and 0.673 mm² of logic, plus
1.585 mm² of macros.

Per unit (hierarchical synthesis in the ``units`` variant, buffers left out in
brackets; this netlist is not the flat one, so the sum differs slightly):

==================  =================
Unit                Cells
==================  =================
pgc_backend         43,406 (34,978)
pgc_lane, each      6,134 (5,945)
pgc_dump_queue      2,518
pgc_stream_out      2,177
pgc_regs            1,708
pgc_carrier         1,647
pgc_sample_in       805
pgc_trace_pipe      259
pgc_reset_sync, 2   7
==================  =================

The back end holds 1,963 flip-flops and seven multipliers (four for the
complex product, two squares for the fade magnitude, the Q gain) and the
sixteen CORDIC iterations, all mapped into two-input gates and XORs. It is
about three quarters of the logic, far more than the plan's estimate assumed.

Lane count
----------

Yosys alone (``synth -flatten``, mapped to the typical library, macros
counted) gave:

=====  ============  ============  ======
LANES  Mapped cells  Area (µm²)    Macros
=====  ============  ============  ======
1      36,020        544,655       6
2      39,561        594,040       6
3      43,223        645,298       8
=====  ============  ============  ======

``LANES`` stays at 2. One lane is nearest the 33,000-cell estimate, but it
takes one bin per clock, so it cannot carry the ADC interface's two bins per
clock (200 MS/s) that the requirements state, and it would miss the
specification's throughput of 2.0 bins per cycle. A lane adds only about
3,600 cells; the back end, which is shared, sets the size. The design is
about 20% (Yosys count) to 50% (flow count) over the estimate, well under the
ceiling of 1.5 times the 66,000 cells that the sign-off size check allows.
