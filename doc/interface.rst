OKANOGAN-PGC interface
======================

This is what is seen at the ports and registers of ``okanogan_pgc``. The
behaviour behind it is in the specification (:doc:`spec`). Times are counted
in clk edges. ``cfg_clk`` edge ``c`` coincides with clk edge ``2c``.

Ports
-----

``LANES`` is 2 in this design.

=====================  ====  ===========  =======  ===========================================
Port                   Dir   Width        Clock    Description
=====================  ====  ===========  =======  ===========================================
``clk``                in    1                     core clock, 100 MHz
``cfg_clk``            in    1                     configuration clock, 50 MHz, synchronous
``rst_n``              in    1                     core reset, asynchronous, active low
``cfg_rst_n``          in    1                     configuration reset, asynchronous, active low
``adc_valid``          in    1            clk      a group is on ``adc_data``
``adc_shot``           in    1            clk      first group of a shot
``adc_sync``           in    1            clk      with ``adc_shot``: first shot of a
                                                   modulation period
``adc_data``           in    14×LANES     clk      sample of lane ``l`` in bits 14l+13 to 14l,
                                                   signed
``trace_in_valid``     in    1            clk      trace bus beat
``trace_in_data``      in    128          clk      trace bus data
``trace_out_valid``    out   1            clk      ``trace_in_valid`` two cycles later
``trace_out_data``     out   128          clk      ``trace_in_data`` two cycles later
``phase_tvalid``       out   1            clk      AXI4-Stream valid
``phase_tready``       in    1            clk      AXI4-Stream ready
``phase_tdata``        out   32           clk      phase word (below)
``phase_tuser``        out   11           clk      bin index
``phase_tlast``        out   1            clk      last word of the shot's packet
``s_axil_awvalid``     in    1            cfg_clk  write address valid
``s_axil_awready``     out   1            cfg_clk  write address ready
``s_axil_awaddr``      in    8            cfg_clk  byte address
``s_axil_wvalid``      in    1            cfg_clk  write data valid
``s_axil_wready``      out   1            cfg_clk  write data ready
``s_axil_wdata``       in    32           cfg_clk  write data
``s_axil_wstrb``       in    4            cfg_clk  byte strobes
``s_axil_bvalid``      out   1            cfg_clk  write response valid
``s_axil_bready``      in    1            cfg_clk  write response ready
``s_axil_bresp``       out   2            cfg_clk  OKAY (0) or SLVERR (2)
``s_axil_arvalid``     in    1            cfg_clk  read address valid
``s_axil_arready``     out   1            cfg_clk  read address ready
``s_axil_araddr``      in    8            cfg_clk  byte address
``s_axil_rvalid``      out   1            cfg_clk  read data valid
``s_axil_rready``      in    1            cfg_clk  read data ready
``s_axil_rdata``       out   32           cfg_clk  read data
``s_axil_rresp``       out   2            cfg_clk  OKAY (0) or SLVERR (2)
``test_mode``          in    1                     scan test: design clock gates open, reset
                                                   bypass
``scan_en``            in    1                     scan shift enable
``scan_in``            in    8                     scan chain inputs (chain 7: ``cfg_clk``)
``scan_out``           out   8                     scan chain outputs, low until scan insertion
=====================  ====  ===========  =======  ===========================================

Phase word
~~~~~~~~~~

===========  ==========================================================
Bits         Content
===========  ==========================================================
23:0         phase, LSB pi/2^17, modulo 2^24
24           fade flag
25           end word: the shot was cut off and this word holds no data
31:26        zero
===========  ==========================================================

The fade flag marks a word whose filtered vector is below ``THRESHOLD``. In
revision 4, for a word with ``HOLD`` set that is not a first dump, it marks a
word whose input is below ``THRESHOLD``, which is then a held word (see the
specification, Back end). A clear flag on such a word says only that its input
is at or above ``THRESHOLD``, not that its filtered vector, from which the
phase step is taken, is. With ``K`` of 1 or more the filtered vector can stay
below ``THRESHOLD`` for many words, or for good, while the flag is clear. With
``K`` = 8 and ``THRESHOLD`` = 175, for example, a bin whose first dump is zero
and whose input then stays at (250, 250) sends words with a clear flag and a
phase that turns by 0.277 of a turn a dump (design review row 29). A host must
not take a clear flag of such a word as a sign that its phase is good.

In revision 5 the flag of a word with ``HOLD`` set that is not a first dump
marks a word whose input or filtered vector is below ``THRESHOLD``, and the
word is held only when its input is. The words of the example above all
carry the flag. A set flag no longer tells whether the word was held, since a
flagged word whose input is at or above ``THRESHOLD`` adds its phase step.

``phase_tuser`` holds the bin (zero in an end word). Words of a shot come in
bin order. While ``phase_tvalid`` is high and ``phase_tready`` low, the word
on the port does not change. While ``phase_tvalid`` is low, ``phase_tlast`` is
low.

Sample interface
~~~~~~~~~~~~~~~~

A group is captured at every clk edge with ``adc_valid`` high. ``adc_shot`` and
``adc_sync`` are ignored while ``adc_valid`` is low. The block never stalls the
ADC. A group captured at edge ``S`` is processed with the configuration as it
stands just after edge ``S`` (writes that completed at edges up to ``S``).

Trace pipe
~~~~~~~~~~

``trace_out_valid`` at edge ``t + 2`` equals ``trace_in_valid`` at edge ``t``,
and a beat's data appears with it. While ``trace_out_valid`` is low,
``trace_out_data`` holds the data of the last beat. The pipe has no
back-pressure.

Registers
---------

All registers are 32 bits wide. Reserved bits are ignored on write and read
as zero, and should be written as zero. Bit 8 of ``K`` is reserved in
revision 1. From revision 2 on, every write of ``K`` also writes ``HOLD``,
so a write with bit 8 clear clears it.

=======  ===============  ======  ============  ====================================================
Offset   Name             Access  Reset         Fields
=======  ===============  ======  ============  ====================================================
0x00     ``CTRL``         RW      0x0000_0000   [0] ENABLE
0x04     ``STATUS``       RO      0x0000_0000   [0] RUNNING, [1] SHORT_SHOT, [2] SYNC_ERROR,
                                                [3] WRITE_ERROR
0x08     ``CLEAR``        WO      0x0000_0000   [0] CORE: clear DROP_COUNT, SHORT_SHOT, SYNC_ERROR;
                                                [1] CFG: clear WRITE_ERROR; reads as zero
0x0C     ``DROP_COUNT``   RO      0x0000_0000   [31:0] dropped words, saturating
0x10     ``M_SEL``        RW, L   0x0000_0000   [1:0] 0: M = 8, 1: M = 16, 2: M = 32
0x14     ``BINS``         RW, L   0x0000_0800   [11:0] bins per shot, 64 to 2,048
0x18     ``K``            RW      0x0000_0000   [3:0] K, the low-pass shift, and [8] HOLD
                                                (revision 2 on), which keeps the phase of a faded
                                                word (and, from revision 3, its bin's state).
                                                From revision 4 the fade of a word with HOLD set
                                                is judged on its input, except on a first dump.
                                                From revision 5 such a word is also flagged when
                                                its filtered vector is below THRESHOLD
0x1C     ``SHIFT``        RW      0x0000_0000   [3:0] dump right shift
0x20     ``GAIN``         RW      0x0000_4000   [15:0] Q gain, unsigned Q2.14
0x24     ``THRESHOLD``    RW      0x0000_0000   [31:0] fade threshold
0x28     ``INFO``         RO      0x000R_00LL   [7:0] LANES, [23:16] revision R (1 in
                                                release 1.0, 2 in release 1.1, 3 in
                                                release 1.2, 4 in release 1.3, 5 in
                                                releases 2.0, 3.0 and 3.1)
0x80 +   ``TABLE[i]``     RW, L   none          [15:0] carrier value i (0 to 31), signed Q1.15
4i
=======  ===============  ======  ============  ====================================================

L marks a locked register: a write to it while ``CTRL.ENABLE`` or
``STATUS.RUNNING`` is high at its handshake edge gets SLVERR and changes
nothing. STATUS bits 1 to 3 are sticky. The table has no reset: it is
undefined after power-up, keeps its contents through ``cfg_rst_n``, and must
be written before the first run.
``STATUS.SHORT_SHOT``, ``STATUS.SYNC_ERROR`` and ``DROP_COUNT``
belong to the core domain and are reset by ``rst_n``. ``STATUS.WRITE_ERROR``
belongs to the configuration domain.

Error responses
~~~~~~~~~~~~~~~

A write gets SLVERR, changes nothing and sets ``WRITE_ERROR`` when:

* it is to a locked register while ``ENABLE`` or ``RUNNING`` is high;
* it writes ``M_SEL`` with 3 or ``BINS`` outside 64 to 2,048;
* its ``s_axil_wstrb`` is not 4'b1111;
* its address is unmapped or read-only (``STATUS``, ``DROP_COUNT``, ``INFO``).

A read of an unmapped address gets SLVERR and data zero. Only the offsets in
the table are mapped, so an address with bit 1 or bit 0 set is unmapped.

A write to ``CLEAR`` with bit 1 of ``s_axil_wdata`` set leaves
``WRITE_ERROR`` cleared whatever its strobes, also when they give it SLVERR. ``CORE`` acts only in a write whose handshake completes with the response OKAY, though ``cfg_rst_n`` may then drop that response (Requests that meet).

AXI4-Lite timing
~~~~~~~~~~~~~~~~

The slave samples its inputs at ``cfg_clk`` edges. Both ready signals come from
registers, gated only by the latched ``cfg_rst_n`` (specification, Resets).

* Write: when the slave samples ``s_axil_awvalid`` and ``s_axil_wvalid`` both
  high at edge ``c``, with no write response waiting and no handshake in the
  cycle before, it raises ``s_axil_awready`` and ``s_axil_wready`` together
  for one cycle. The handshake completes at edge ``c + 1``, where the register
  takes its new value, and ``s_axil_bvalid`` rises with the response.
* Read: when the slave samples ``s_axil_arvalid`` at edge ``c``, with no read
  data waiting and no handshake in the cycle before, it raises
  ``s_axil_arready`` for one cycle. At edge ``c + 1`` the handshake completes
  and ``s_axil_rdata`` takes the register's value as it stood before that
  edge.

The slave never raises a ready signal for a write address without its data,
nor for write data without its address. Either one waits, for any number of
cycles, until the slave samples both valid signals high, and ``c`` above is
that edge. A master that raises its last valid signal just after ``cfg_clk``
edge ``c`` sees the handshake at edge ``c + 2``.

``s_axil_bvalid`` and ``s_axil_rvalid`` stay high until sampled with their
ready, however many cycles that takes, and the response and read data stay
unchanged while they wait. A response or read data that the master takes at
edge ``c`` no longer counts as waiting there, so the next handshake of the same
kind can complete at edge ``c + 1``. The write and read channels are
independent: a response waiting on one never delays a handshake on the other.

Requests that meet
~~~~~~~~~~~~~~~~~~

The table gives the outcome wherever two requests can meet on one register,
address or resource. Edges ``H`` are handshake edges, and ``r`` is the first
edge that samples a reset high, as in the specification's reset timing.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write address and write data valid in different cycles
     - The first one waits for the other. Both handshakes complete at one edge,
       counted from the edge that first samples both valid signals high.
   * - Read and write of one register complete at one edge
     - The read returns the value before the write. This holds for the table
       and for a write that changes ``STATUS`` as a side effect, by setting or
       clearing ``WRITE_ERROR``.
   * - A request while the response of the previous one of its kind waits
     - The handshake waits until the ``cfg_clk`` edge after the one at which
       the response is taken, however long the master holds its ready low.
   * - A request while a response of the other kind waits
     - Not delayed.
   * - ``cfg_rst_n`` falls while a response or read data waits
     - ``s_axil_bvalid`` and ``s_axil_rvalid`` fall with the reset. The
       response is lost and never repeated. A write whose handshake came before
       the fall, or at the ``cfg_clk`` edge that ends the last quarter
       ``cfg_clk`` cycle in which it fell (next row), keeps its effect, which
       after the reset only the table shows.
   * - ``cfg_rst_n`` falls while a request waits for its handshake, with one or
       both valid signals high
     - A request whose handshake does not complete changes nothing, and no
       response comes. The master must drive its valid signals low during the
       reset and may repeat the request after it. The ready signals are low
       from the fall in the first three quarters of a ``cfg_clk`` cycle, and
       from the next ``cfg_clk`` edge in the last quarter, the low half of
       ``clk`` before it (specification, Resets). A fall in that last quarter
       leaves them high at the edge: a master that keeps its valid signals up
       to the edge sees the handshake, the request acts as any other, and its
       response or read data is lost in the reset. If the master drops its
       valid signals with the reset in that quarter, the outcome is free: a
       write may act or not, and the table entry or register holds its old or
       its new value whole. A fall in the high half of ``clk`` after the
       middle edge, the rising edge of ``clk`` at which ``cfg_clk`` falls,
       lowers the ready signals at once but may do so inside the master's
       8.0 ns input delay: such a master may see a handshake at the next edge
       that changes nothing and gets no response.
   * - ``cfg_rst_n`` falls after a write of ``CTRL`` or a setting
     - The write acts if its handshake completed, also at the ``cfg_clk`` edge
       after a fall in the last quarter of a ``cfg_clk`` cycle (row above). The
       registers that the core reads take their reset values together at the
       first ``cfg_clk`` edge after the fall, or at the second when the fall
       comes in that last quarter, so the core sees the written value until
       then and never a mix.
   * - First cycle after ``cfg_rst_n`` ends
     - A request whose valid is first sampled at edge ``r + 2`` completes at
       ``r + 3``.
   * - Locked write while ``ENABLE`` or ``RUNNING`` is high (``M_SEL``, ``BINS``
       or the table)
     - SLVERR, no change, ``WRITE_ERROR`` set.
   * - Write of ``M_SEL`` or ``BINS`` between a low ``ENABLE`` and the end of
       the run
     - SLVERR until ``RUNNING`` has fallen, which is once the back end is
       empty.
   * - ``K``, ``SHIFT``, ``GAIN`` or ``THRESHOLD`` written across a shot start
     - Applies from the first shot whose first group is captured at or after
       the write's handshake edge. Words already closing keep their shot's
       settings.
   * - ``HOLD`` written across a shot start (revision 2 on)
     - As for the ``K`` field, which the same write sets: a handshake at or
       before the clk edge that captures the first group of a shot from
       shot M of a run on applies to that shot, a later one from the next
       shot. Words of earlier shots still in the back end keep their own
       set's ``HOLD``, so all words of one packet use one ``HOLD`` value.
   * - ``HOLD`` set and a faded word that is a first dump (revision 2 on)
     - The phase is set to zero, as without ``HOLD``, the word carries the
       fade flag, and the state is written as for any first dump.
   * - ``HOLD`` set and a faded word that is dropped at the output (revision 2 on)
     - The state is the same as for a word that is sent (revision 2: written
       with the held phase, revision 3 on: not written), so later words of
       the bin are the same whether or not it was dropped.
   * - ``HOLD`` set and an end word (revision 2 on)
     - The end word is unchanged: phase and fade zero.
   * - Word of a bin after one or more held words (revision 3 on)
     - Low-pass and phase step are taken against the state of the bin's last
       word that was not held, with the word's own settings. This holds
       whether ``HOLD``, ``K`` or ``THRESHOLD`` changed during the fade.
   * - ``HOLD`` set, ``K`` of 1 or more, and a held bin whose input returns
       (revision 3)
     - The bin stays held while one low-pass step from its kept state toward
       the input stays below ``THRESHOLD``. Clearing ``HOLD``, lowering
       ``THRESHOLD`` or starting the run again releases it.
   * - ``HOLD`` set and a word, not a first dump, whose input ``x`` is below
       ``THRESHOLD`` (revision 4 on)
     - The word is held, whatever its filtered vector: it carries the fade
       flag and the stored phase, and the state is not written. In revision 4
       a word whose input is at or above ``THRESHOLD`` is not held and
       carries a clear fade flag, also when its filtered vector is below
       ``THRESHOLD``.
   * - ``HOLD`` set and a word, not a first dump, whose input is at or above
       ``THRESHOLD`` and whose filtered vector is below it (revision 5)
     - The word is not held. It carries the fade flag, adds its phase step
       and writes the state. The next word takes its low-pass and step
       against that state, so the first word whose filtered vector is back
       at or above ``THRESHOLD`` carries a clear flag with a step taken
       against a weak vector (see the specification, Back end).
   * - ``HOLD`` set and a held bin whose input returns (revision 4 on)
     - The first word whose input is at or above ``THRESHOLD`` releases the
       bin, for any ``K``. It takes its low-pass and phase step against the
       state of the bin's last word that was not held, and writes the state.
       Later words whose input stays at or above ``THRESHOLD`` are not held,
       also while the low-pass settles and their filtered vector is below it.
       With ``K`` of 1 or more this can last for many words or for good
       (design review row 29). In revision 4 the fade flag of these words is
       clear, and in revision 5 it is set while their filtered vector is
       below ``THRESHOLD``.
   * - ``HOLD`` set and an input whose power lies near ``THRESHOLD``
       (revision 4 on)
     - Each word is held or not on its own input, so the bin can be held and
       released from one word to the next. Every word that is not held
       writes the state and adds its step. ``THRESHOLD`` is compared with
       the unfiltered input, so it must lie above the input's noise per
       dump, and ``HOLD`` protects a fade only on a bin whose input per dump
       stands clear of that noise. In the reference model with Gaussian
       noise and ``K`` = 4 that takes an input SNR per dump of about 10 dB
       (see the specification, Back end, and design review row 30).
       Revision 5 keeps this limit, because it holds the same words as
       revision 4. A hold on the filtered vector that cannot lock needs a
       reference vector beside the filter state, and the 64-bit state word
       has no room for one. Revision 5 can flag most words of such a fade
       without holding them.
   * - ``HOLD`` cleared while the input of a held bin is still faded
       (revision 4 on)
     - The bin low-passes from the state of its last word that was not held,
       the vector from before the fade, so its words carry a clear fade flag
       until ``y`` has decayed below ``THRESHOLD``, for about
       ``2^(K-1) * ln(|s|^2 / (512 * THRESHOLD))`` dumps with the kept state
       ``s``. With ``K`` = 4, ``THRESHOLD`` = 175 and the state (1000, 0),
       18 words whose input is zero read fade clear. The phase moves little,
       because ``y`` moves from the kept state by 2^-K of the input a dump
       (design review row 31). Revision 5 is the same, because ``HOLD`` is
       clear.
   * - Run started again while a bin is held (revision 3 on)
     - The bin's first dump of the new run sets its state, so a state kept
       from the earlier run is never used.
   * - ``ENABLE`` set while a shot is under way
     - The run starts at the next shot that carries ``adc_sync``. A handshake
       at the capture edge of such a shot start starts the run with that shot.
   * - ``ENABLE`` cleared in mid-shot
     - Groups from the handshake edge on are ignored. A shot that sends words
       ends with an end word if its last closing bin had not arrived. A shot
       start captured at the handshake edge is ignored and sets neither
       ``SHORT_SHOT`` nor ``SYNC_ERROR``.
   * - ``ENABLE`` cleared and set again before ``RUNNING`` has fallen
     - The new run starts at the next shot with ``adc_sync`` and primes. The
       words of the old run still in flight come out first, with their own
       settings.
   * - A shot start before ``BINS`` bins
     - ``SHORT_SHOT`` set, end word if the shot sends words, run restarts at
       the next shot with ``adc_sync`` (which may be this one).
   * - A shot with ``adc_sync`` at the wrong count, or a shot at a multiple of M
       without it
     - ``SYNC_ERROR`` set, run restarts as above.
   * - Event (fault or dropped word) in the clk cycle in which a clear acts
     - Cleared, then the event is counted (count 1).
   * - Read of ``STATUS`` or ``DROP_COUNT`` and a core event or ``rst_n``
     - The read returns the core status as it stood after clk edge ``H - 1``.
       ``rst_n`` clears the core status at the first clk edge after it falls,
       or at the second when it falls while ``clk`` is low.
       A fault revealed at edge ``S`` is seen by reads from ``H = S + 4`` on,
       and the order of a read and a fault within the three edges before is
       free. A word that finds the FIFO full is dropped and counted at edge
       ``e + 16`` of its dump (specification, Latency), and reads from
       ``H = e + 17`` on show it.
   * - ``CLEAR.CORE`` and ``cfg_rst_n`` together
     - The clear level falls at the edge at which the configuration registers
       take their reset values. The clear acts only if its rising edge was
       already seen.
   * - ``CLEAR.CORE`` and ``rst_n`` together
     - The core status is zero after both, in either order.
   * - ``cfg_rst_n`` alone
     - Core status is kept, and no clear is seen.
   * - ``rst_n`` and ``cfg_rst_n`` together, or one edge apart
     - Each acts as it does alone.
   * - First cycle after ``rst_n`` ends
     - The group captured at edge ``r + 2`` is the first processed. A shot with
       ``adc_sync`` there starts a run.
   * - ``phase_tready`` low with the FIFO full
     - New words are dropped and counted. ``phase_tlast`` of a dropped word
       moves to the newest held word.
   * - A word arrives at the edge at which another leaves a full FIFO (18
       words, the one on the port included)
     - The new word is dropped and counted.
   * - An end word finds the FIFO full
     - It is dropped and counted like a word, and its ``phase_tlast`` moves to
       the newest held word.
   * - ``rst_n`` falls while a word waits on the port
     - ``phase_tvalid`` falls with the reset. That word and every word in the
       FIFO are lost and not counted.
   * - Trace beat and ``rst_n``
     - A beat sampled at edge ``s`` passes only if ``rst_n`` is sampled high at
       every clk edge from ``s - 2`` to ``s + 2``. While ``rst_n`` is low,
       ``trace_out_valid`` is low, and after the reset ``trace_out_data`` is
       undefined until the first beat.
   * - Group with ``adc_valid`` low
     - Ignored, whatever ``adc_shot``, ``adc_sync`` and ``adc_data`` are.
