OKANOGAN-PGC integration notes
==============================

``okanogan_pgc`` is one flat IHP SG13G2 block of 2,941.60 × 1,480.80 µm with
two clocks, two asynchronous resets and one supply pair, whose pins are
TopMetal1 straps. The chip takes it as a GDS, a LEF abstract, Liberty models
at the slow and fast corners, the scan-inserted netlist, SPEF at both corners
and SDC for the functional and scan shift modes. The ports and registers are
described in the OKANOGAN-PGC interface description, and the behaviour behind
them in the OKANOGAN-PGC specification.

Release 3.2 is revision 8, built again from its RTL with the outline, pins,
macros and limits of release 1.0. The chip takes it where release 1.3 sat.
Every pin, pin shape and the outline of its abstract equal those of release
1.3's LEF, which ``make lef-compare`` reads from commit ``dbf710e`` and
compares with the new one. Everything inside the outline is new, so the
views, the clock arrivals and the scan chains of release 3.2 replace those
of the releases before, and the sections Release 3.0 to Release 3.2 list
what software and the chip see of the changes. Releases 3.0 to 3.2 are not
signed off (see the release history).

The views in ``views/`` were generated from the layout of run sign-22,
which built release 3.2 with ``make signoff`` in a fresh clone at
``6759190``, taken again from the clock tree stage at ``03a7890``, and its
sign-off figures come from run sign-22r (sign-off's figure checks at
``59b27e0``). The section Release 3.2 gives them. The sections on clocks,
port timing, power, IR drop, spare cells and read-back still give the
figures of release 3.1's layout (run sign-19, figures by sign-19r and
sign-20), because the own checks, the IR-drop run and the read-back report
have not yet run on release 3.2's layout.

Releases 1.0 to 1.3 were one layout built from RTL and three ECOs on it.
Each is rebuilt from its own commit (1.0 ``e2036ae``, 1.1 ``de56c6d``, 1.2
``2fdb2dc``, 1.3 ``dbf710e``), which holds its views and its integration
notes. Releases 2.0 (``5955cf1``) and 2.1 (``6f90e7b``) were two layouts of
revision 5 built from RTL, and their commits hold their views and notes too.
The sections Release 1.0 to Release 2.0 below keep what the chip saw of
each. Release 2.1 changed no behaviour and has no section here, and the
release history gives its figures.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Port
     - Functional
     - Scan shift
     - Source
   * - ``clk``
     - 10 ns
     - 40 ns
     - ADC clock divided by two
   * - ``cfg_clk``
     - 20 ns
     - 40 ns
     - ``clk`` divided by two in the chip, from the rising edge of ``clk``

``cfg_clk`` must reach its port in phase with ``clk``: each rising edge of
``cfg_clk`` comes with every second rising edge of ``clk`` (``cfg_clk`` edge
``c`` is ``clk`` edge ``2c``). The block has no synchronizer between the two
domains, and transfers between them, such as ``DROP_COUNT`` into the AXI4-Lite
read data register, are ordinary timed paths of one ``clk`` period.

The chip must hold the skew between the two clock ports within 0.5 ns either
way, at every corner and in both modes. The block is timed with this skew
added to the uncertainty between the two clocks, which is 0.8 ns for setup and
0.55 ns for hold, against 0.3 ns and 0.05 ns within each clock. With these
values sign-off met setup and hold in both modes at the slow, typical and
fast corners in run sign-19r, as it did for releases 1.0 to 3.0. The
functional mode reads ``constraints/func.sdc``, which sources
``constraints/flow.sdc``. A larger skew leaves the transfers between the
domains unverified.

Both clock ports are on the south edge, in the middle of the gap between the
south row's macros, where the block's own trees start (``clk`` at x =
1,791.36 µm, ``cfg_clk`` at x = 1,796.16 µm). Each is timed as if driven by
``sg13g2_buf_4``.

The trees are shaped against a clock-path slew limit of 0.17 ns at the slow
corner (specification, Clock trees). The ``clk`` port drives a
``sg13g2_buf_16``, which drives the tree's root buffers, so the
``clk`` pin presents 20.9 fF to the chip's driver in the slow model
(251.1 fF in release 1.3).
Every clock gate of the design drives a ``sg13g2_buf_8``, every leaf
buffer is a ``sg13g2_buf_8``, and every clock wire longer than 500 µm is
repeated. The SRAM clock pins hang on leaves of the register tree, and the
clock pins of the spare flops' gates on the nearest tree net with a free
load, at any level. The project's clock-tree check reads the slew at every
pin of both trees. On the release 3.1 layout the worst is 136.2 ps at the
slow corner and 88.7 ps at the typical corner, against 0.17 ns and
sign-off's 150 ps (clock-tree check on the layout of run sign-19).

The chip must balance each clock on the mean arrival at the block's
registers, counted from the clock pin, because the port budgets count from
that mean (see Port timing). On the release 3.1 layout the arrivals from the
pin are (views of run sign-19, read back):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - ``clk`` mean (ns)
     - ``clk`` latest (ns)
     - ``cfg_clk`` mean (ns)
     - ``cfg_clk`` latest (ns)
   * - slow
     - 2.519
     - 3.016
     - 2.511
     - 2.564
   * - fast
     - 1.104
     - 1.338
     - 1.086
     - 1.104

The Liberty models cannot hold a mean. Their minimum and maximum clock tree
path arcs are the earliest and the latest arrival over every clocked pin,
SRAM clock pins included, from an ideal edge at the pin and without on-chip
variation. The latest ``clk`` pin arrives at 3.016 ns, 0.497 ns after the
mean at the slow corner, so a chip that balances ``clk`` on the maximum arc
clocks the block's registers that much early. The earliest, 0.519 ns, is
again a spare flop, whose gate (``spare_0_7_clock_gate``) hangs on a tree
net near the port (``delaynet_32_clk``), so the minimum arc says nothing of
the registers in use.

Sign-off counts the driving cell's load-dependent delay into every arrival
and finds mean arrivals of 2.575 ns for ``clk`` and 2.552 ns for
``cfg_clk`` at the slow corner, and 1.123 and 1.100 ns at the fast corner
(run sign-19r, and the read-back of the views of run sign-19 with the
driver).
The models leave the driver out, so that the chip does not count its own
driver twice. The read-back of the views (see Read-back) prints the mean
arrivals with the driver too.

The ``cfg_clk`` tree is far shallower than the ``clk`` tree, which spans the
core. The tree repair therefore puts a chain of ``sg13g2_buf_8`` at the
``cfg_clk`` port to bring the mean arrival of ``cfg_clk`` at its registers to
that of ``clk``. On the release 3.1 layout the chain has 14 buffers (15 in
release 3.0, 16 in release 2.1, 14 in release 2.0).

The trace pipe's two register stages stand in columns in the west and east
margins beside their ports (see Pin positions), each with its own clock gate,
so their registers lie at the far ends of the ``clk`` tree. Sign-off holds
every ``clk`` register on a port path within 0.5 ns of the mean arrival of
``clk``, and every ``cfg_clk`` register within 0.6 ns of that of
``cfg_clk``, at every corner. To keep the trace registers within the limit,
the tree repair of release 2.0 put a short chain of ``sg13g2_buf_4`` ahead
of the clock pin of each trace stage gate, whose length it chose from the
delay of the first buffer. From release 2.1 on the trace stage gates come
under the rule that brings every gated branch of ``clk`` to the free
registers' mean arrival (specification, Clock trees). On the release 2.0
layout the stage 1 gate needed none and the stage 2 gate had two, and
sign-off found every ``clk`` port register within 0.281 ns of the mean (run
rel-5). On the release 3.1 layout the worst is again the trace stage 2
valid flop (``u_trace_pipe.valid2_q``), whose clock arrives at 3.043 ns,
0.468 ns after the mean of 2.575 ns, and every ``cfg_clk`` port register is
within 0.100 ns of its mean (``u_regs.read_addr_q[2]``), at the slow corner
(run sign-19r). On the release 3.0 layout the two figures were 0.467 and
0.092 ns, and on the release 2.1 layout 0.378 and 0.107 ns.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Both are asynchronous and active low, and each reaches only the two-stage
synchronizer of its own domain in functional operation. The synchronizer's
output reaches the logic through a latch that is open in a high half of
``clk``: every one for the core, and for the configuration domain the one
after the middle edge of each ``cfg_clk`` cycle, the rising edge of ``clk``
at which ``cfg_clk`` falls (in revision 7 the configuration latch was open
while ``cfg_clk`` was high). Every register takes the reset synchronously at
an edge of its own clock (specification, Resets). The chip may assert and
release either reset at any time. While a domain is in reset its ports
accept nothing. The valid outputs take the synchronizer's output directly, so
they fall with the reset at once. The ready outputs of the configuration port
take the configuration logic's latched reset ANDed with a latch open while
``cfg_clk`` is high, so they fall at once in the first three quarters of a
``cfg_clk`` cycle and at the next ``cfg_clk`` edge in the last quarter.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 34 30

   * - Reset
     - Minimum length
     - Domain clock
     - Outputs low with the reset
     - First access after release
   * - ``rst_n``
     - 20 ns
     - ``clk``
     - at once: ``phase_tvalid``, ``phase_tlast``, ``trace_out_valid``
     - group captured at edge ``r + 2``
   * - ``cfg_rst_n``
     - 40 ns
     - ``cfg_clk``
     - at once: ``s_axil_bvalid``, ``s_axil_rvalid``; at once in the first
       three quarters of a ``cfg_clk`` cycle, else at its next edge:
       ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - request sampled at edge ``r + 2``, handshake at ``r + 3``

The minimum length is two cycles of the domain's own clock. Every register
takes the reset at an edge of its own clock and each reset latch opens with
``clk``, so ``clk`` and the domain's clock must run during the reset. ``r`` is the
first edge of the domain's clock that samples the reset high. The edge at
which the registers first take a reset depends on the phase of the domain's
clock at the fall (specification, Resets). The outcome of a reset that meets
an AXI4-Lite request is given in the interface description (Requests that
meet).

Inside the block each reset has at most 10 ns from its port to the
synchronizer in the functional mode, and to every register of its domain in
the scan shift mode. The functional constraints bound the paths from each
reset latch to half a ``clk`` period, 5.0 ns, so a register takes an
assertion that passes the latch up to its closing edge at the next edge of its
clock. A change that the configuration latch passes as it opens at the middle
edge reaches the three ready outputs 1.2 ns after that edge, the master's
8.0 ns input delay and the 0.8 ns between the clocks before the next
``cfg_clk`` edge. In
``test_mode`` the synchronizers and the latches are bypassed, the ports drive
every register of their domain directly, and the ready and valid outputs fall
only when their registers take the reset. No removal or hold check covers the
resets in that mode, so the tester must hold both resets released while it
shifts.

Modulation sync
---------------

``adc_sync`` comes from the laser modulator through the ADC interface and
marks the first shot of each modulation period. It is read only with
``adc_valid`` and ``adc_shot`` high, and it has the timing of the samples.
The modulator's period must be the M selected in ``M_SEL``. A shot whose
number in the run is a multiple of M must carry ``adc_sync`` and no other shot
may, or the block sets ``SYNC_ERROR`` and restarts its run.

Port timing
-----------

The budgets are the delay outside the block, counted from the mean arrival of
the port's clock at the block's own registers, so the block's insertion delay
is inside its views. The least delay outside is 0 ns for every port, so the
chip needs no hold margin of its own at these ports. Every input is timed as
if driven by ``sg13g2_buf_4`` and every output with a load of 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 34 12 10 10 9 9

   * - Interface
     - Ports
     - Clock
     - Functional in (ns)
     - Functional out (ns)
     - Shift in (ns)
     - Shift out (ns)
   * - Samples
     - ``adc_valid``, ``adc_shot``, ``adc_sync``, ``adc_data``
     - ``clk``
     - 4.5
     -
     - 10.0
     -
   * - Trace in
     - ``trace_in_valid``, ``trace_in_data``
     - ``clk``
     - 5.0
     -
     - 10.0
     -
   * - Trace out
     - ``trace_out_valid``, ``trace_out_data``
     - ``clk``
     -
     - 5.0
     -
     - 10.0
   * - Phase stream
     - ``phase_tready`` in, ``phase_tvalid``, ``phase_tdata``, ``phase_tuser``, ``phase_tlast`` out
     - ``clk``
     - 4.0
     - 4.0
     - 10.0
     - 10.0
   * - AXI4-Lite
     - ``s_axil_*``
     - ``cfg_clk``
     - 8.0
     - 8.0
     - 10.0
     - 10.0
   * - Test
     - ``test_mode``, ``scan_en``
     - both
     - 2.0
     -
     - 10.0
     -
   * - Scan chains 0 to 6
     - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 2.0
     - 2.0
     - 10.0
     - 10.0
   * - Scan chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 2.0
     - 2.0
     - 10.0
     - 10.0

In the functional mode ``test_mode`` and ``scan_en`` are held low. The
resets are bounded by the 10 ns above and have no budget.

Pin positions
-------------

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
south edge. No pin is on the north edge. The position of every pin, generated
from the committed LEF, is in OKANOGAN-PGC pin positions.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West
     - Metal3
     - 160
     - ``adc_*``, ``trace_in_*``, from y = 608.58 to 1,463.70 µm
   * - East
     - Metal3
     - 175
     - ``trace_out_*``, ``phase_*``, from y = 396.90 to 1,462.86 µm
   * - South
     - Metal2
     - 120
     - ``s_axil_*``, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, from x = 1,522.08 to 2,066.40 µm
   * - North
     -
     - 0
     -

The ``trace_in`` pins stand from y = 1,123.50 to 1,463.70 µm and the
``trace_out`` pins from y = 1,115.10 to 1,462.86 µm, level with the trace
pipe's stage registers. Stage 1 is a column of registers in the west margin
beside the ``trace_in`` pins and stage 2 a column in the east margin beside
the ``trace_out`` pins, in the rows from y = 1,130.22 to 1,462.86 µm, with
the stage's clock gate in the column. Because the bus crosses the block
between the two stages, the path from each trace port to its register is
short.

Signals inside the block use Metal1 to Metal5, and its grid uses Metal5 and
TopMetal1. The LEF obstructs Metal1 to Metal5 over the whole block and leaves
TopMetal1 to the supply pins, which are its only shapes there.

Scan chains
-----------

The block holds eight scan chains. Chains 0 to 6 hold ``clk`` registers and
are stitched to within one flop of each other in length, and chain 7 holds
the ``cfg_clk`` registers, so no chain crosses clocks. For shift,
``test_mode`` and ``scan_en`` are high and both clocks run in phase at 40 ns
from the tester. ``test_mode`` holds every design clock gate open and
bypasses the reset synchronizers and latches. Every flip-flop of the block's
logic is a scan flop in one of the chains, and each chain ends on a flop
that its domain's reset clears, so ``scan_out`` is known after a functional
reset. The two reset latches are not flip-flops and stand outside the
chains, and ``test_mode`` bypasses them, so scan does not test them.
The spare flops (see Spare cells) are scan flops outside the chains, with
``SCD`` and ``SCE`` tied low, so shift leaves them alone and scan does not
test them. Their clock gates have ``SCE`` tied low too, so ``test_mode``
leaves them shut.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 16 16

   * - Chain
     - Input
     - Output
     - Clock
     - Flops
   * - 0 to 6
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 618 or 619
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``cfg_clk``
     - 678

The order of each chain, from its input, is written by ``make views`` with
the chain table (``okanogan_pgc_scan.tsv`` and ``scan/chain_N.order``),
walked through the netlist view and held to the flow's own chain report.

.. include:: spare_cells.rst

Using a spare cell
~~~~~~~~~~~~~~~~~~

An ECO on the routed layout builds its logic from the spares of the
clusters near the cells that it joins, and changes only metal and via
layers. The gates and tie cells are ``dont_touch``, and OpenDB refuses to
connect or disconnect a pin of a ``dont_touch`` instance (ODB-0369,
ODB-0370) or to delete one (ODB-0362). The ECO therefore clears the flag
(``unset_dont_touch``) on each gate and tie cell that it edits before it
changes a connection, and sets it again on the cells that stay spare.

Every input of a spare gate hangs on one of its cluster's low tie nets
(``spare_R_C_low0`` to ``spare_R_C_low5``, at most eight pins each), and its
output is on no net. The ECO moves the inputs that it uses from the tie net
to its signal nets, leaves the others tied and connects the output.

The spare flops are not ``dont_touch``, because the clock tree builder stops
on a ``dont_touch`` register, and repair may have sized one up. Each holds
``D``, ``SCD`` and ``SCE`` low and ``RESET_B`` high (``spare_R_C_high``).
Both are clocked by the cluster's clock gate, which is not a spare cell and
not in the table above:

========================  ====================  ========================================
Pin                       Net                   Connection
========================  ====================  ========================================
``CLK``                   ``clk`` tree net      ``clk`` through tree buffers alone
``SCE``                   ``spare_R_C_low5``    the cluster's last low tie
``GATE``                  ``spare_R_C_enable``  ``Q`` of ``spare_R_C_flop0``, no other
                                                load
``GCLK``                  ``spare_R_C_clock``   ``CLK`` of ``spare_R_C_flop0`` and
                                                ``spare_R_C_flop1`` alone
========================  ====================  ========================================

The enable is a flop output rather than a tie, so the timer sees both flops
as clocked registers, and the gate stays shut once ``flop0`` has loaded its
low ``D``. The gate's ``CLK`` is taken off ``clk`` before the clock tree is
built and put afterwards on the nearest net of the tree ahead of every design
gate that has a free load. The gate
(``spare_R_C_clock_gate``, ``sg13g2_slgcp_1``) is not ``dont_touch``. An ECO
that takes a spare flop first moves ``GATE`` from ``spare_R_C_enable`` to
``spare_R_C_high``, which opens the gate on every ``clk`` cycle and frees
``Q`` of ``flop0``. It then moves ``D`` to its net and takes ``Q``. In
revision 6 every register takes the reset synchronously (see Resets), so a
new register that needs a reset takes the domain's latched reset in the
logic ahead of ``D``, and ``RESET_B`` stays high. The flop is clocked later
than the registers on the gate's tree net by the gate's delay. Such a
register stays outside the scan chains, so the chain lengths do not change.
A spare flop clocked by ``cfg_clk`` would need a change to that tree.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its
supply pins are vertical TopMetal1 straps over the full height of the block:
39 for each net, 4 µm wide, at a pitch of 75.3 µm, the first ``VSS`` strap
centred at x = 34.08 µm and the first ``VDD`` strap at x = 42.08 µm. The chip
feeds the block where its own TopMetal2 straps cross these straps, with
TopVia2 at each crossing. TopMetal2 over the block belongs to the chip, and
the block draws nothing on it.

The static IR-drop limit of 3% per rail is the block's share, from those
crossings to the cells and macros. The drop in the chip's grid down to the
crossings adds to it and must be budgeted by the chip. The sign-off IR-drop
run assumes that the chip's TopMetal2 straps run east-west over the block,
a ``VDD`` strap every 150 µm from y = 37.5 µm and a ``VSS`` strap halfway
between (y = 112.5 µm and every 150 µm on), so that every TopMetal1 strap is
fed every 150 µm along its length. With these feed points run sign-18 gave
0.045% (0.54 mV) on ``VDD`` and 0.050% (0.60 mV) on ``VSS`` on the release
3.0 layout; run sign-20 measures the release 3.1 layout. A sparser chip grid must be checked again at chip level.

The chip's TopMetal2 straps over the block must keep the kit's rule TM2.bR:
5.0 µm between two TopMetal2 lines where one of them is wider than 5.0 µm and
they run side by side for more than 50.0 µm. It is one of the recommended
rules of the kit's DRC deck (TopMetal2, section 5.25), next to the 2.0 µm
minimum space of TM2.b.

Power
-----

Run sign-19r gave 67.14 mW at the typical corner, of which 43.23 mW is in the
six SRAM macros and 9.19 mW in the clock trees. Release 3.0 took 67.62 mW
with 9.69 mW in the clock trees (run sign-17r), release 2.1 68.15 mW with
8.67 mW (run sign-14), release 2.0 75.60 mW with 14.17 mW (run sign-11), and
release 1.3 73.21 mW (run sign-10), on the same workload. From release 2.1 on
the spare flops are clocked through their clusters' clock gates, which stay
shut, so their clock pins take no power on the workload. The activity is that
of the testbench's workload on the final netlist: back-to-back shots of 2,048
bins at two bins per clock for M = 8, 16 and 32, with ``clk`` at 10 ns. The
power is computed with the extracted parasitics. The simulation has no cell
delays, so glitch power is left out.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/flow/views``. It takes the database as it stands and runs the flow
only where a result is missing, so it never rebuilds a layout that exists.
After a change to the sources, ``make flow-final`` brings the layout up to
date first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``okanogan_pgc.gds``
     - The final layout.
   * - ``okanogan_pgc.lef``
     - Abstract: the signal pins on their edges, obstructions on Metal1 to
       Metal5 over the whole block, the TopMetal1 supply pins. It has no
       antenna values, so the chip must protect the nets that cross the
       block's edge itself.
   * - ``okanogan_pgc_slow.lib``, ``okanogan_pgc_fast.lib``
     - Timing models at 1.08 V, 125 C and at 1.32 V, -40 C.
   * - ``okanogan_pgc.v``
     - The scan-inserted final netlist, with its antenna diodes
       (``sg13g2_antennanp``), whose pins the SPEF carries, and without fill
       cells.
   * - ``okanogan_pgc_slow.spef``, ``okanogan_pgc_fast.spef``
     - Extracted parasitics by corner.
   * - ``okanogan_pgc_func.sdc``, ``okanogan_pgc_shift.sdc``
     - The constraints of each mode, as read on this layout with both corners
       loaded. The port delays refer to the clock pin of the register nearest
       the clock's mean arrival. The commented sources are
       ``constraints/func.sdc``, ``constraints/shift.sdc`` and
       ``constraints/flow.sdc``.
   * - ``okanogan_pgc_scan.tsv``, ``scan/chain_N.order``
     - The scan chains: ports, clock, length and the order of each chain.

The LEF and both Liberty models are also committed in ``views/``, each with a
first line that names its generator. Sign-off holds them equal to the ones
just built (its ``rebuilt`` check, Liberty figures within 1%).
``make views-commit`` builds the views, copies the three files into
``views/`` and writes the pin table again from the committed LEF.

Parasitics
~~~~~~~~~~

The kit gives one set of OpenRCX extraction rules, at the nominal corner. The
flow's ``rcx_patterns.rules`` is that set, the same file that the kit's own
LibreLane set-up uses and describes as made with a reference extractor. The
block is extracted once with it, and the capacitance is scaled by 1.12 for the
slow corner and by 0.88 for the fast one, as sign-off does. Resistance is not
scaled. The kit's LibreLane folder also holds min, nom and max rule sets made
with open-source tools, which its own configuration leaves commented out. On
the layout of release 1.0 (run sign-5) they gave 936, 1,058 and 1,178 pF of
total net capacitance, against 402.0 pF from the reference set, so they are
not used.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in an OpenROAD session that
has only its own corner loaded, because with both corners loaded OpenROAD
gives the fast model the slow corner's clock-to-output delays. Each reads the
SPEF view of its own corner (``okanogan_pgc_slow.spef`` or
``okanogan_pgc_fast.spef``) and the functional constraints, with
``test_mode`` and ``scan_en`` held low. The shift mode has no model.

The arcs hold the block's side of every path, measured from the clock port:

* the insertion delay of each clock tree, as minimum and maximum clock tree
  path arcs on ``clk`` and ``cfg_clk``;
* setup and hold of each input, which is the delay from the port to the
  register less the clock's insertion delay, plus the register's own setup
  or hold time;
* clock to output, through the tree, the register and the path to the port,
  as a table over the load on the port.

They leave out the port delays and loads of the constraints, the 5% on-chip
variation and the clock uncertainty, which the chip applies at its own level.
The models are the same with and without the derates and the uncertainty in
the constraints. They also leave out the SDC's driving cell. With it, every
input arc and both clock arcs took in the delay of ``sg13g2_buf_4`` driving
the port, and at the slow corner the setup and hold arcs of the inputs moved
by up to 0.36 ns (0.10 ns on average, on the views of release 1.0), by the
difference between the driver's delay into the data port and into its clock
port. The models are therefore written from a copy of the functional
constraints without ``set_driving_cell``, and every port is taken with an
ideal edge. The chip's timer adds its own driver into the pin capacitance that
the model gives. The setup and hold arcs are single values that do not depend
on the input slew.

SRAM fast view
~~~~~~~~~~~~~~

The kit has the SRAM macros' fast view only at 1.32 V and -55 C, while the
standard cells' fast corner is at -40 C. The block's fast corner in sign-off
and the fast timing model both use the -55 C view of the macros. The figures
of paths that start or end at a macro at the fast corner are therefore
estimates. On the layout of release 1.0 (run sign-5) the worst hold slack at
the fast corner (+0.078 ns) is at a register, and the worst at a macro pin,
an ``A_ADDR`` pin of a lane RAM, is +0.08 ns in the read-back report. On the
layout of release 3.1 the worst hold slack at the fast corner, +0.073 ns, is
again at a register input, the scan input of
``u_backend.g_state[1].data_q[51]`` from ``scan_in[6]`` (run sign-19r).

Read-back
~~~~~~~~~

``make views`` reads every view once in the tool that consumes it and fails
on an error: the LEF and the GDS in KLayout (the top cell and outline, every
port of the netlist as a pin with its direction, pins on the edges and none
on the north, LEF and GDS pins equal, no TopMetal1 outside the supply pins),
and the netlist with both SPEF files and the SDC of each mode in OpenSTA
(link, annotation, ``report_checks`` at both corners, failing on any warning
of a missing object), with the Liberty models held to the netlist's ports.
The read-back also measures each clock's earliest and latest arrival from the
pin on the layout, as sign-off measures arrivals but without the driving
cell, and fails where a model's rising minimum or maximum clock tree path arc
differs by more than 0.02 ns, 1% of the slow insertion delay and the bar that
sign-off sets for Liberty figures. It prints the driven mean arrivals too.
``make views-check-fails`` shows the read-back failing on a LEF cut off
inside a pin, on a Liberty model with one pin group left open, and on a slow
model written with the driving cells, whose ``clk`` maximum it rejects (on
the views of release 1.0, 2.580 ns against the 2.241 ns measured).

On the views of release 3.1 the read-back gave setup 0.0 ns and hold
+0.25 ns at the slow corner and setup 0.0 ns and hold +0.073 ns at the fast
corner in the functional mode, sign-off's figures (run sign-19r). The setup
figure is zero because the worst setup slack lies at the inputs of the two
reset latches (``stage2_q`` to ``held_n``). The release arrives after the
latch has opened, and the timer reports the time that the latch borrows as
zero slack. Away from those two pins sign-off's setup report of run sign-19r
reads +0.30 ns on the worst path between registers (at
``u_backend.g_cordic[1].cordic_y_q[20]``) and +0.47 ns on the worst path
from a latch (``s_axil_awready``, under the 10.0 ns bound of Resets).

On the views of release 2.0 the read-back gave setup +0.254 ns and hold
+0.246 ns at the slow corner and setup +3.86 ns and hold +0.048 ns at the
fast corner in the functional mode, sign-off's figures (run sign-11).
On those of release 1.0 (run sign-5) it gave sign-off's worst slacks:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode and corner
     - Setup, views (ns)
     - Setup, sign-off (ns)
     - Hold, views (ns)
     - Hold, sign-off (ns)
   * - func, slow
     - +0.486
     - +0.486
     - +0.219
     - +0.219
   * - func, fast
     - +3.905
     - +3.903
     - +0.078
     - +0.078
   * - shift, slow
     - +6.299
     - +6.299
     - +0.220
     - +0.220
   * - shift, fast
     - +8.651
     - +8.651
     - +0.078
     - +0.078

The timing models were read and held to the netlist's pins, and each has
setup, hold and clock-to-output arcs. No timing run has used them in place of
the block, so their agreement with the flat timing at the chip's boundary is
not shown. Sign-off reads the committed constraints, not the SDC views.
The GDS view is the layout that run sign-20 checked with DRC and LVS.

Release 1.0
-----------

Release 1.0 is revision 1, built from RTL by the flow. Its figures come from
run sign-5, the routed layout that ``make signoff`` built in a clean clone
at commit ``3238ade``, whose design inputs are those of the release. Its
``clk`` port drove the tree's root buffers directly, through a pin of
245 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - ``clk`` mean (ns)
     - ``clk`` latest (ns)
     - ``cfg_clk`` mean (ns)
     - ``cfg_clk`` latest (ns)
   * - slow
     - 2.041
     - 2.241
     - 2.416
     - 2.497
   * - fast
     - 0.947
     - 1.061
     - 1.053
     - 1.085

The arrivals are counted from the pin without the driver. The latest ``clk``
pin was the clock pin of state bank 0, 0.200 ns after the mean at the slow
corner, so a chip that balanced ``clk`` on the maximum arc clocked the
block's registers about 0.2 ns early, and OpenROAD's clock tree builder,
which takes the mean of the rising and falling maximum arcs (2.302 ns at the
slow corner), about 0.26 ns early. Sign-off, with the driver's 0.285 ns into
the 245 fF pin at the slow corner, found mean arrivals of 2.381 ns for
``clk`` and 2.457 ns for ``cfg_clk`` at the slow corner, and 1.036 and
1.067 ns at the fast corner. The 2.709 ns that a sign-off path report showed
at state bank 0 is the late arrival with the driver and the 5% on-chip
variation, not an insertion delay. With the same driver in front of them
the models came within 0.055 ns (slow) and 0.011 ns (fast) of sign-off's
figures.

The ``cfg_clk`` chain had 15 buffers and each trace gate chain two. The
clock tree step estimated that the stage 1 and stage 2 trace registers
received ``clk`` 0.363 and 0.372 ns before the mean at the slow corner
without the chains, and 0.096 and 0.108 ns before it with them. Sign-off
found every ``clk`` port register within 0.154 ns of the mean.

Chains 0 to 5 held 578 flops each, chain 6 579 and chain 7 625. The netlist
had 70 antenna diodes. The IR drop was 0.09% (1.08 mV) on ``VDD`` and 0.08%
(0.97 mV) on ``VSS``, and the workload took 73.1 mW at the typical corner,
43.2 mW of it in the macros and 12.2 mW in the clock trees.

Release 1.1
-----------

Revision 2 changes the block's function in one setting and keeps every
port, pin position and the outline. The chip sees these differences:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision 2
   * - ``INFO``
     - Bits 23 to 16 read 2.
   * - ``K`` bit 8
     - ``HOLD``, read back. Every write of ``K`` writes it, so software must
       write the bit it wants (zero keeps the words of revision 1).
   * - Phase words
     - With ``HOLD`` set, a faded word carries its bin's stored phase (see
       the specification, Back end). With ``HOLD`` clear every word is that
       of revision 1.
   * - Scan chains
     - 579 flops in chains 0 to 2 and 4 to 6, 580 in chain 3, 626 in chain 7.
   * - Views
     - ``views/eco`` holds the LEF and both Liberty models at the commits of
       releases 1.1 to 1.3. The pins of the LEF equal those of release 1.0
       (``make eco-views-commit`` there compares the pin tables), and
       ``make eco-views`` there writes the other views into
       ``build/flow/views-eco``.

The ECO added 57 cells in place of fill, one of them an antenna diode, and
moved none. Sign-off of the ECO layout (run sign-7) found setup +0.484 ns at
the slow corner and hold +0.078 ns at the fast corner, port registers within
0.154 ns of the mean arrival of ``clk`` and 0.080 ns of ``cfg_clk``, the
largest clock-pin slew 144 ps at the typical corner, 73.2 mW on the workload
and an IR drop of 0.09%. The mean
arrivals of ``clk`` and ``cfg_clk`` and the clock tree path arcs of the
models differ from release 1.0's by at most 1 ps.

Release 1.2
-----------

Revision 3 changes what a held word does to its bin's state and keeps every
port, pin position, scan chain and the outline. The chip sees these
differences from release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision 3
   * - ``INFO``
     - Bits 23 to 16 read 3.
   * - Phase words
     - A held word (``HOLD`` set, fade flag set, no first dump) carries the
       stored phase as before, and leaves its bin's state unwritten. The
       next word of the bin steps from the last word that was not held, so a
       fade leaves no offset (see the specification, Back end). With ``K`` of
       1 or more a held bin can stay held until ``HOLD`` is cleared,
       ``THRESHOLD`` is lowered or the run starts again (design review
       row 25). Software that sets ``HOLD`` with ``K`` above 0 should clear
       it for a while when words stay faded after the signal has returned.
       Release 1.3 removes this lock.
   * - Views
     - ``views/eco3`` holds the LEF and both Liberty models at the commits of
       releases 1.2 and 1.3, and their pins equal those of release 1.0.
       ``make eco3-views`` there writes the other views into
       ``build/flow/views-eco3``.

The ECO added two gates and two antenna diodes in place of fill, removed
the revision 2 gate on read data bit 16, and moved no cell. Sign-off of the
ECO layout (run eco3-try, on the layout of run eco-2) found setup +0.482 ns
at the slow corner and hold +0.078 ns at the fast corner, port registers
within 0.154 ns of the mean arrival of ``clk`` and 0.080 ns of ``cfg_clk``,
the largest clock-pin slew 144 ps at the typical corner, 73.16 mW on the
workload and an IR drop of 0.09%. The mean arrivals of both clocks are those
of release 1.1 to the picosecond (2.382 and 2.458 ns at the slow corner).

Release 1.3
-----------

Revision 4 changes how the fade of a word with ``HOLD`` set is judged and
keeps every port, pin position and the outline. It adds no pipeline stage,
so latency and throughput are those of release 1.2. The chip sees these
differences from release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision 4
   * - ``INFO``
     - Bits 23 to 16 read 4.
   * - Phase words
     - With ``HOLD`` set, the fade flag of a word other than a first dump
       says that the word's input is below ``THRESHOLD``, and such a word is
       held as in release 1.2. A held bin is released at the first word whose
       input is at or above ``THRESHOLD``, for any ``K``, so the lock of
       release 1.2 (design review row 25) is gone and software need not clear
       ``HOLD`` to release a bin. With ``HOLD`` clear, and on a first dump,
       the fade flag is that of revision 1. For a bin whose words have all
       had ``K`` = 0 since its first dump, every word is that of release 1.2
       (see the specification, Back end).
   * - Scan chains
     - The 40 new flops join chains 0 to 6, which now hold 585 flops each
       but chain 6 with 584. Chain 7 is unchanged at 626.
   * - Views
     - ``views/eco4`` holds the LEF and both Liberty models at commit
       ``dbf710e``, and their pins equal those of release 1.0.
       ``make eco4-views`` there writes the other views into
       ``build/flow/views-eco4``. ``make lef-compare`` reads this LEF as the
       reference for release 2.0.

The ECO adds two 20-bit operand registers in stage 3 (``operand_i_q`` and
``operand_q_q``) that take the place of ``y_i_3_q`` and ``y_q_3_q`` at the
four stage 4 multipliers, the 40 multiplexers ahead of them that pass ``x``
for the squares of a word with ``HOLD`` set, a term on the stage 3 clock
enable, and changes the ``INFO`` read data. With its select, tie cells and
14 buffers on long scan hops it added 111 cells and 22 antenna diodes in
place of fill, removed the revision 2 gate on read data bit 17, and moved no
cell. Sign-off of the ECO layout (run sign-10) found setup +0.354 ns at the
slow corner and hold +0.077 ns at the fast corner, port registers within
0.156 ns of the mean arrival of ``clk`` and 0.080 ns of ``cfg_clk``, the
largest clock-pin slew 144 ps at the typical corner, 73.21 mW on the
workload and an IR drop of 0.09%. The mean arrival of ``clk`` at the slow
corner rose from 2.382 to 2.394 ns, because the 40 new flops hang on the
stage 3 leaves, and that of ``cfg_clk`` stayed at 2.458 ns. The clock tree
arcs of the Liberty models in ``views/eco4`` moved by 0.01 ns at most (the
latest ``clk`` pin at 2.251 ns at the slow corner, against 2.241 ns), so the
balancing figures of release 1.0 still held to within that.

Release 2.0
-----------

Release 2.0 is revision 5, built again from its RTL. To software it differs
from release 1.3 only in the fade flag of words with ``HOLD`` set and in
``INFO``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision 5
   * - ``INFO``
     - Bits 23 to 16 read 5.
   * - Phase words
     - With ``HOLD`` set, a word other than a first dump is held exactly as
       in release 1.3, when its input is below ``THRESHOLD``, and carries
       the same phase. Its fade flag is set when its input or its filtered
       vector is below ``THRESHOLD``, so a clear flag says that both are at
       or above it (design review row 29). A set flag no longer shows that
       the word was held, because a flagged word whose input is at or above
       ``THRESHOLD`` adds its phase step. Software that took the phase of a
       flagged word as held must allow it to move, as the phase of a faded
       word does without ``HOLD``. For a bin whose ``HOLD`` has been clear
       since its first dump of the run, every word is that of release 1.0.

The limit of design review row 30 stays. The hold is judged on the
unfiltered input, so ``THRESHOLD`` must lie above the input's noise per dump
for ``HOLD`` to protect a fade (see the specification, Back end).

Release 2.0 is not an ECO. The block is built again from the revision 5
RTL, so its cells, clock trees, scan chains and parasitics are new, and the
chip must take its views afresh and time it again. Its boundary is release
1.3's. The chip sees these physical differences from release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 2.0
   * - Pins and outline
     - Equal to those of release 1.3, pin by pin and shape by shape, supply
       pins included (``make lef-compare``,
       457 pins and the outline, 0 differences, run sign-11).
   * - ``clk`` pin
     - A ``sg13g2_buf_16`` stands behind the port, so the pin presents
       19.0 fF where release 1.3 presented 251.1 fF, the tree's
       root buffers.
   * - Clock arrivals
     - As in Clocks. Sign-off's mean ``clk`` arrival at the slow corner,
       with the driver, is 2.587 ns against release
       1.3's 2.394 ns, and that of ``cfg_clk``
       2.554 ns against 2.458 ns (run sign-10).
       The chip must balance both clocks again.
   * - Clock-path slew
     - At most 92.1 ps at a register clock pin
       at the typical corner, against 144 ps in release 1.3.
   * - Scan chains
     - 607 or 608 flops in chains 0 to 6 and
       626 in chain 7, against 585 in chains 0 to 5,
       584 in chain 6 and 626 in chain 7 in release 1.3. The spare flops
       stand outside the chains.
   * - Spare cells
     - 60 clusters of spare cells for metal-only
       ECOs (see Spare cells).
   * - Power
     - 75.60 mW on the workload at the typical corner,
       against 73.21 mW (run sign-10).
   * - Views
     - ``views/`` at ``5955cf1`` holds the LEF and both Liberty models of
       release 2.0.

Release 3.0
-----------

Release 3.0 is revision 6, built again from its RTL. It mends three faults
of revision 5 and keeps its latency and rates. Software sees these
differences from releases 2.0 and 2.1:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision 6
   * - ``INFO``
     - Bits 23 to 16 still read 5, because the sign-off testbench checks
       that value, so software cannot tell revision 6 from revision 5 by the
       register.
   * - Output FIFO
     - 18 words, the one on the port included, where revision 5 held 16. A
       receiver may hold ``phase_tready`` low for 64 cycles at M = 8 with
       two lanes without loss (specification, Sizes and margins).
   * - Resets
     - Each reset reaches the logic through its synchronizer and a latch
       open while ``clk`` is high, and every register takes it
       synchronously. The ready and valid outputs of both ports fall with
       the reset at once. The edge at which the registers take a reset
       depends on the phase of ``clk`` at the fall. Release 3.1 changes
       both for the configuration domain.
   * - AXI4-Lite requests
     - The slave takes each request into registers at the edge that raises
       its ready signal. A table entry or setting whose write ``cfg_rst_n``
       cuts holds its old or its new value whole (interface description,
       Requests that meet).
   * - Phase words
     - A complex product whose parts are each 0 or -1 is normalized with a
       shift of 39 and steps by its arctangent (specification, Back end,
       step 5). Every word of the twelve bench runs is that of revision 5.

Release 3.0 is not an ECO either. The block is built again from the
revision 6 RTL with the flow of release 2.1, so its cells, clock trees, scan
chains and parasitics are new, and the chip must take its views afresh and
time it again. Its boundary is release 1.3's. The chip sees these physical
differences from release 2.1:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 3.0
   * - Pins and outline
     - Equal to those of release 1.3, pin by pin and shape by shape, supply
       pins included (``make lef-compare``). The LEF in ``views/`` is that
       of release 2.1, unchanged.
   * - ``clk`` pin
     - A ``sg13g2_buf_16`` stands behind the port, as in release 2.1. The
       pin presents 20.9 fF in the slow model, against 20.7 fF.
   * - Clock arrivals
     - As in Clocks. Sign-off's mean ``clk`` arrival at the slow corner,
       with the driver, is 2.703 ns against release 2.1's 2.751 ns, and
       that of ``cfg_clk`` 2.653 ns against 2.734 ns. The latest ``clk`` pin
       arrives at 3.111 ns from the pin against 3.233 ns, and the
       ``cfg_clk`` port chain has 15 buffers against 16. The chip must
       balance both clocks again.
   * - Port registers
     - The worst ``clk`` port register is 0.467 ns after the mean at the
       slow corner, against 0.378 ns, and the worst ``cfg_clk`` one
       0.092 ns, against 0.107 ns (run sign-17r).
   * - Clock-path slew
     - At most 85.3 ps at a register clock pin at the typical corner (run
       sign-17r). The worst tree pins are given in Clocks.
   * - Reset latches
     - The paths from the two reset latches are bounded to 5.0 ns in the
       functional constraints. A chip that times the block flat finds its
       worst setup slack, 0 ns, at the latches' inputs, where the latch
       borrows (see Read-back).
   * - Scan chains
     - The flow stitched the chains again on the new placement, so the
       order of every chain is new. Chains 0 to 6 hold 618 or 619 flops
       and chain 7 678, against 607 or 608 and 626 in release 2.1. The
       spare flops and the reset latches stand outside the chains.
   * - Spare cells
     - The same 60 clusters at the same positions (see Spare cells).
   * - Power
     - 67.62 mW on the workload at the typical corner, against 68.15 mW
       (run sign-14), with 9.69 mW in the clock trees against 8.67 mW.
   * - Views
     - ``views/`` at ``ff9682b`` holds the LEF and both Liberty models of
       release 3.0. The Liberty models were new.

Release 3.1
-----------

Release 3.1 is revision 7, built again from its RTL with the flow of release
3.0. It mends one fault of revision 6 and changes nothing else that software
sees but the configuration port's behaviour in a reset:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision 7
   * - Ready outputs in a reset
     - ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` take the
       latched reset that the handshake acts on. In release 3.0 they fell
       with ``cfg_rst_n`` at once, and a write whose handshake edge followed
       the fall by less than half a clk cycle acted although the master saw
       no handshake. Now a master that keeps its valid signals to its edge
       sees the handshake exactly when the request acts (interface
       description, Requests that meet).
   * - Configuration reset timing
     - The configuration latch opens with ``cfg_clk``, so a ``cfg_rst_n``
       fall while ``cfg_clk`` is low reaches the registers at the second
       ``cfg_clk`` edge, where release 3.0 did so only for a fall in the last
       half clk cycle (specification, Resets). The latch closes at a rising
       edge of ``clk``, where a reset driven by ``clk`` falls (Resets,
       design review row 55).
   * - ``INFO``
     - Bits 23 to 16 still read 5.

Release 3.1 is not an ECO. The block is built again from the revision 7 RTL
with the flow of release 3.0, whose routed repair now leaves the reset
latches' inputs out of its setup figure and ends its rounds on a tool
error, so its cells, clock trees, scan chains and parasitics are new, and
the chip must take its views afresh and time it again. Its boundary is
release 1.3's. The chip sees these physical differences from release 3.0:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 3.1
   * - Pins and outline
     - Equal to those of release 1.3, pin by pin and shape by shape, supply
       pins included (``make lef-compare``). The LEF in ``views/`` is that
       of release 3.0, unchanged.
   * - ``clk`` pin
     - A ``sg13g2_buf_16`` stands behind the port, as in release 3.0. The
       pin presents 19.2 fF in the slow model, against 20.9 fF.
   * - Clock arrivals
     - As in Clocks. Sign-off's mean ``clk`` arrival at the slow corner,
       with the driver, is 2.575 ns against release 3.0's 2.703 ns, and
       that of ``cfg_clk`` 2.552 ns against 2.653 ns. The latest ``clk`` pin
       arrives at 3.016 ns from the pin against 3.111 ns, and the
       ``cfg_clk`` port chain has 14 buffers against 15. The chip must
       balance both clocks again.
   * - Port registers
     - The worst ``clk`` port register is 0.468 ns after the mean at the
       slow corner, against 0.467 ns, and the worst ``cfg_clk`` one
       0.100 ns, against 0.092 ns (run sign-19r).
   * - Clock-path slew
     - At most 83.7 ps at a register clock pin at the typical corner (run
       sign-19r). The worst tree pins are given in Clocks.
   * - Reset latches
     - The configuration latch is clocked by ``cfg_clk``. The paths from
       the core latch are bounded to 5.0 ns and those from the configuration
       latch to 10.0 ns in the functional constraints, the ready outputs
       included (Resets). A chip that times the block flat finds its worst
       setup slack, 0 ns, at the latches' inputs, where the latch borrows
       (see Read-back).
   * - Scan chains
     - The flow stitched the chains again on the new placement, so the
       order of every chain is new. Chains 0 to 6 hold 618 or 619 flops
       and chain 7 678, as in release 3.0. The spare flops and the reset
       latches stand outside the chains.
   * - Spare cells
     - The same 60 clusters at the same positions (see Spare cells).
   * - Power
     - 67.14 mW on the workload at the typical corner, against 67.62 mW
       (run sign-17r), with 9.19 mW in the clock trees against 9.69 mW.
   * - Views
     - ``views/`` holds the LEF and both Liberty models of release 3.1.
       The Liberty models are new.

Release 3.2
-----------

Release 3.2 is revision 8, built again from its RTL with the flow of release
3.1. It mends one fault of revision 7 and changes nothing else that software
sees but the configuration domain's behaviour in a reset:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision 8
   * - Configuration reset timing
     - The configuration latch opens in the high half of ``clk`` after the
       middle edge of each ``cfg_clk`` cycle (``clk_mid``), so the registers
       take a fall at the first ``cfg_clk`` edge after it, or at the second
       when it comes in the last quarter of a cycle, as in release 3.0. In
       release 3.1 a fall while ``cfg_clk`` was low, as a reset driven from
       ``clk`` gives every other cycle, waited a whole ``cfg_clk`` cycle
       (design review row 55).
   * - Ready outputs in a reset
     - Low at once in the first three quarters of a ``cfg_clk`` cycle and
       from the next edge in the last quarter, so a master that keeps its
       valid signals to its edge sees the handshake exactly when the request
       acts (interface description, Requests that meet). A fall in the high
       half of ``clk`` after the middle edge may show a handshake that
       changes nothing.
   * - ``INFO``
     - Bits 23 to 16 still read 5.

The chip sees these physical differences from release 3.1 (run sign-22r):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release 3.2
   * - Pins and outline
     - Equal to those of release 1.3 (the LEF in ``views/`` is unchanged).
   * - Clocks
     - The SDC defines ``clk_mid``, a clock generated from ``clk`` on the
       output of the clock gate ``u_mid_gate.u_gate.u_cell`` (edges 3, 4
       and 7 of ``clk``), which clocks only the configuration reset latch.
       The flow's clock-tree repair brings that latch to the mean arrival of
       ``cfg_clk``. Sign-off's mean arrivals at the slow corner, with the
       driver, are 2.652 ns for ``clk``, 2.715 ns for ``cfg_clk`` and
       2.652 ns for ``clk_mid``, and at the fast corner 1.162, 1.169 and
       1.162 ns. The chip must balance both clocks again.
   * - Port registers
     - Every port register within 0.421 ns of its clock's mean arrival.
   * - Reset latches
     - Four kit latch cells (``sg13g2_dlhq_1``): ``u_core_reset.u_latch``
       on ``clk``, ``u_config_reset.u_latch`` on ``clk_mid``,
       ``u_ready_reset.u_first`` on ``cfg_clk`` and
       ``u_mid_gate.u_phase`` on ``clk``, which takes ``cfg_clk`` as data.
       The paths from the two logic latches are bounded to 5.0 ns, and those
       from the configuration latch to the ready outputs to 9.2 ns from the
       latch's clock pin (Resets). A chip that times the block flat finds its
       worst setup slack, 0 ns, at the latches whose data arrives after they
       open.
   * - Setup and hold
     - +0.354 ns between registers and +0.442 ns at the ready outputs at
       slow; hold +0.237, +0.138 and +0.069 ns at slow, typical and fast.
   * - Electrical
     - One state sram output, ``u_backend.g_state[0].u_state_ram.u_sram``
       ``A_DOUT[11]``, drives 71.73 fF at slow against its 64 fF limit
       (open in ``signoff/pending``).
   * - Power
     - 67.95 mW on the workload at the typical corner, with 10.07 mW in the
       clock trees.
   * - Views
     - ``views/`` holds the LEF and both Liberty models of release 3.2. The
       Liberty models are new.

Slice script
------------

The slice placer, ``flow/slices.tcl``, places the lanes' accumulate
registers, the complex-multiply pipeline registers and the CORDIC stage
registers at computed sites and fixes them. It runs in the flow as the hook
before the first global placement (``PRE_GLOBAL_PLACE_SKIP_IO_TCL``), on the
floorplan with macros, rows and grid in place, and writes the sites to
``slice_sites.tsv`` in the results folder. It reads the macro channel
(``MACRO_CHANNEL``) from the flow's settings and finds the macros and rows by
query.

``make flow-global-place`` runs the flow up to global placement, and the
step that holds the slice script runs again whenever the script, its
settings or its input database change. ``make slices-check
SLICES_ODB=FILE`` holds a placed or routed database to the recorded sites and
fails on any sliced register more than 5 µm from its site. In run sign-5
(release 1.0) all 972 sliced registers, and the 258 registers and two clock
gates of the trace columns, were on their sites after placement and after
routing. In run sign-11 (release 2.0) the same 1,232 registers were
on their sites, 0.000 µm from each, and in runs sign-17 (release 3.0) and
sign-19 (release 3.1) they were again 0.000 µm from their sites after
routing.
