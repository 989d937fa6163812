OKANOGAN-PGC integration notes
==============================

``okanogan_pgc`` is one flat IHP SG13G2 block with two clocks, two
asynchronous resets, and one supply pair on TopMetal1 straps. These notes give
what the chip must provide at the block's boundary. Ports and registers are in
the interface description (:doc:`interface`), and the behaviour behind them is
in the specification (:doc:`spec`).

Clocks
------

=============  ========  =========  ==================================================
Clock port     Period    Shift      Source
=============  ========  =========  ==================================================
``clk``        10 ns     40 ns      ADC clock divided by two
``cfg_clk``    20 ns     40 ns      ``clk`` divided by two outside the block
=============  ========  =========  ==================================================

The rising edges of ``cfg_clk`` must coincide with every second rising edge of
``clk``. The block has no synchronizer between the two domains: transfers
between them, such as ``DROP_COUNT`` into the AXI4-Lite read data register,
are ordinary timed paths of one ``clk`` period.

The chip must keep the skew between the two clock ports within 0.5 ns either
way, at every corner and in every mode, measured at the ports. The block is
timed with this skew added to the uncertainty between the two clocks, which is
0.8 ns for setup and 0.55 ns for hold (0.3 ns and 0.05 ns within each clock).
A larger skew would leave the transfers between the domains unverified.

The clock ports stand on the south edge near the middle of the block, where
the block's clock trees start. Both clocks are driven into the block as if by
``sg13g2_buf_4``.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Both are asynchronous and active low, and each goes only to the two-stage
synchronizer of its own domain. The chip may assert and release them at any
time in functional operation.

=============  ==============  =========================
Reset          Minimum length  Domain clock
=============  ==============  =========================
``rst_n``      20 ns           ``clk``
``cfg_rst_n``  40 ns           ``cfg_clk``
=============  ==============  =========================

The minimum length is two cycles of the domain's own clock, and that clock
must run during the reset, because the registers that the other domain reads
take the reset at their own clock edge. The first group is captured two
``clk`` edges after the first edge that samples ``rst_n`` high, and the
AXI4-Lite slave samples its first request two ``cfg_clk`` edges after the
first edge that samples ``cfg_rst_n`` high.

Inside the block each reset has at most 10 ns from its port to the
synchronizer. In ``test_mode`` the synchronizers are bypassed and the ports
drive every register of their domain directly, also within 10 ns. No recovery
or removal check covers them there, so the tester must hold both resets
released while it shifts and change them at least 15 ns away from every rising
clock edge.

Modulation sync
---------------

``adc_sync`` comes from the laser modulator through the ADC interface and
marks the first shot of each modulation period. It is read only with
``adc_valid`` and ``adc_shot`` high, and it has the timing of the samples.
The modulator's period must be the M selected in ``M_SEL``. A shot whose
number in the run is a multiple of M must carry ``adc_sync`` and no other shot
may, otherwise the block sets ``SYNC_ERROR`` and restarts its run. Once per
modulation period is enough: the block counts the carrier index from the shot
that carries it.

Port timing
-----------

Every input is assumed to be driven by ``sg13g2_buf_4`` and every output to
see a load of 10 fF. The table gives the time left outside the block in the
functional mode. It is counted from the mean arrival of the port's clock at
the block's own registers, so the block's clock insertion delay is inside its
timing view. The least delay outside is 0 ns in every case, so the chip needs
no hold margin of its own at these ports.

===============  ===================================================  =========  ======  =======
Interface        Ports                                                Clock      Input   Output
===============  ===================================================  =========  ======  =======
Samples          ``adc_valid``, ``adc_shot``, ``adc_sync``,           clk        4.5 ns
                 ``adc_data``
Trace in         ``trace_in_valid``, ``trace_in_data``                clk        5.0 ns
Trace out        ``trace_out_valid``, ``trace_out_data``              clk                5.0 ns
Phase stream     ``phase_tvalid``, ``phase_tdata``, ``phase_tuser``,  clk        4.0 ns  4.0 ns
                 ``phase_tlast``, ``phase_tready``
AXI4-Lite        ``s_axil_*``                                         cfg_clk    8.0 ns  8.0 ns
Test             ``test_mode``, ``scan_en``                           both       2.0 ns
Scan chains      ``scan_in[6:0]``, ``scan_out[6:0]``                  clk        2.0 ns  2.0 ns
Scan chain 7     ``scan_in[7]``, ``scan_out[7]``                      cfg_clk    2.0 ns  2.0 ns
===============  ===================================================  =========  ======  =======

Samples and the trace bus enter on the west edge, the trace bus and the phase
stream leave on the east edge, and the AXI4-Lite, clock, reset and test ports
are on the south edge. No pin is on the north edge.

Scan test
---------

The block holds eight scan chains. Chains 0 to 6 hold ``clk`` registers and
chain 7 holds the ``cfg_clk`` registers, so no chain crosses clocks. In
functional operation the chip must hold ``test_mode`` and ``scan_en`` low.
For shift, both are high and both clocks run in phase at 40 ns from the
tester. Every port then has 10 ns outside the block for input and for output.
``test_mode`` holds every clock gate open and bypasses the reset
synchronizers.

Every flip-flop is a scan flop with an asynchronous reset. The flow stitches
the chains after the first global placement, ordered by position: chains 0
to 6 hold 584 or 585 flops each and chain 7 holds all 625 ``cfg_clk`` flops
(figures of the current netlist; the flow writes them to ``scan_chains.tsv``).
Each chain ends on a flop whose reset is its domain's reset, so ``scan_out``
is known after a functional reset, and no chain ends on a synchronizer's
first stage.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its
supply pins are the vertical TopMetal1 straps. The chip feeds the block where
its own TopMetal2 straps cross these straps, with vias from TopMetal2 to
TopMetal1 at each crossing. The block's share of the static IR drop is 3% per
rail from those crossings to the cells and macros. The drop in the chip's grid
down to the crossings adds to it and must be budgeted by the chip.

The sign-off IR-drop run assumes the chip's TopMetal2 straps run east-west
over the block, a VDD strap every 150 µm from y = 37.5 µm and a VSS strap
halfway between, so every TopMetal1 strap is fed every 150 µm along its
length (``signoff/power_sources.toml``). A sparser chip grid must be checked
again at chip level.

Layers
------

Signals use Metal1 to Metal5, and the block's grid uses Metal5 and TopMetal1.
TopMetal2 over the block belongs to the chip, which may route its straps and
signals there. The chip must keep the kit's TopMetal2 rules over the block
too, among them 5 µm between TopMetal2 lines of which one is wider than 5 µm
where they run side by side for more than 50 µm.
