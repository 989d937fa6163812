OKANOGAN-PGC specification
==========================

OKANOGAN-PGC is the phase-generated-carrier (PGC) range-bin demodulator of the
coherent DAS interrogator. It takes two range bins per core clock from the ADC
interface, mixes each sample with the first and second harmonic of the laser
modulation, integrates the products per bin over M shots, and turns each
integrated vector into a 24-bit phase word on an AXI4-Stream output. It also
carries the raw-trace recorder's 128-bit capture bus through two register
stages on its way to the DDR controller.

The block is one flat IHP SG13G2 partition named ``okanogan_pgc``. The core
clock ``clk`` runs at 100 MHz at the slow corner (1.08 V, 125 C), and the
configuration clock ``cfg_clk`` at 50 MHz. Ports and registers are specified in
the interface description (:doc:`interface`). Integration rules are in
:doc:`integration`.

Units
-----

Bin ``b`` of a shot goes to lane ``b mod LANES`` at accumulator address
``b div LANES``. ``LANES`` is a parameter from 1 to 3 and is 2 in this design,
so the block takes 200 MS/s and each lane holds 1,024 bins.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Contents
   * - Sample input
     - ``pgc_sample_in``
     - port registers, group counter, shot counter, run state, window close, priming and first-dump flags, settings-set index
   * - Carrier
     - ``pgc_carrier``
     - per-shot read of the two carrier values from the table
   * - Lane (×LANES)
     - ``pgc_lane``
     - two 14×16 multipliers, 26-bit truncation, I and Q read-add-write loop, dump register
   * - Accumulator RAM
     - ``pgc_acc_ram``
     - ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` wrapper; port B reads, port A writes
   * - Dump queue
     - ``pgc_dump_queue``
     - one FIFO in arrival order, bypassed when empty
   * - Back end
     - ``pgc_backend``
     - shift and saturation, Q gain, low-pass, complex product, normalization, CORDIC, phase update, fade
   * - State RAM
     - ``pgc_state_ram``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` wrapper, two banks by bin parity
   * - Stream out
     - ``pgc_stream_out``
     - 18-word output FIFO and AXI4-Stream master, drop counter
   * - Trace pipe
     - ``pgc_trace_pipe``
     - 128-bit bus and valid through exactly two register stages
   * - Registers
     - ``pgc_regs``
     - AXI4-Lite slave, carrier table, configuration and status
   * - Clock gate
     - ``pgc_clock_gate``
     - ``sg13g2_slgcp_1`` wrapper
   * - Reset synchronizer
     - ``pgc_reset_sync``
     - asynchronous assertion, synchronous release, reset latch, test bypass

Each accumulator RAM serves one component (I or Q) of one lane. With one lane
the wrapper stacks two macros for 2,048 words, so the block always has at
least six macros. Three lanes give eight.

Arithmetic
----------

All values are two's complement unless marked unsigned. ``>>>`` is an
arithmetic right shift (rounding toward minus infinity). ``sat20(v)`` clamps
``v`` to the range -524,288 to 524,287.

Mixing
~~~~~~

The carrier table ``TABLE[0..31]`` holds 16-bit signed Q1.15 values. For shot
``n`` of a run, the carrier index is ``i = (n mod M) * 32 / M``. The first
harmonic value is ``c1 = TABLE[i]`` and the second is ``c2 = TABLE[2i mod 32]``.

Each sample ``x`` (14 bits) gives two products, truncated to 26 bits:

.. code-block:: text

   pI = (x * c1) >>> 4
   pQ = (x * c2) >>> 4

The full product has 30 bits and ``(x * c) >>> 4`` always fits in 26 bits.
The I and Q accumulators of the bin are 32 bits and wrap modulo 2^32.

Windows
~~~~~~~

Bin ``b`` closes its window in shot ``n`` when ``n mod M == b mod M``. At the
close, the sum including the sample of shot ``n`` goes to the dump queue and
zero is written back, so the next window starts clean. The dumps of one shot
are therefore every M-th bin, and the window of every bin spans exactly M
shots.

A run starts at a shot start that carries ``adc_sync`` (shot 0 of the run).
Shots 0 to M-1 prime the windows: each bin closes once, its accumulator is
written with zero, and nothing is sent. In shots M to 2M-1 each bin closes for
the first time with a clean window. This first dump sets the bin's filter
state to the input vector and its phase to zero, and its word carries phase
zero. From shot 2M on, every close gives a normal word.

Back end
~~~~~~~~

For each dump ``(I, Q)`` of bin ``b``, with the settings ``SHIFT``, ``GAIN``,
``K``, ``THRESHOLD`` and ``HOLD`` in force at the start of the shot in which
the window closed:

1. Shift and saturate: ``xI = sat20(I >>> SHIFT)``, ``xQ = sat20(Q >>> SHIFT)``.
2. Q gain (``GAIN`` unsigned Q2.14, rounded half up):
   ``xQ = sat20((xQ * GAIN + 8192) >>> 14)``.
3. Low-pass, with the stored filter state ``(sI, sQ)`` of the bin:
   ``yI = sI + ((xI - sI) >>> K)``, and the same for Q, where ``K`` is the
   field in bits 3 to 0 of register ``K``. The result always lies
   between ``x`` and ``s`` and needs no saturation. On a first dump
   ``y = x``.
4. Complex product of the new vector ``v = yI + j yQ`` with the conjugate of
   the stored one ``s = sI + j sQ``, 41 bits each part:

   .. code-block:: text

      zr = yI * sI + yQ * sQ
      zi = yQ * sI - yI * sQ

5. Normalization. ``u`` is the OR of ``zr`` and ``zi``, each taken bitwise
   XOR with its own sign (bits 39 to 0). ``lead`` is the index of the highest
   set bit of ``u``, and the shift is ``s = 39 - lead``, or 39 when ``u`` is
   0. ``u`` is 0 when each part is 0 or -1, and such a product is then
   brought to full scale like any other, while ``z = 0`` stays zero. Both parts are shifted left by ``s`` (41 bits), and the CORDIC takes bits
   40 to 19 of each (22 bits): ``X0 = (zr << s) >>> 19``,
   ``Y0 = (zi << s) >>> 19``.
6. Quadrant correction: when ``X0 < 0``, the vector is turned by a quarter
   turn into the right half-plane. If ``Y0 >= 0`` then ``(X, Y) = (Y0, -X0)``
   and ``A = 65536``, otherwise ``(X, Y) = (-Y0, X0)`` and ``A = -65536``.
   When ``X0 >= 0``, ``(X, Y) = (X0, Y0)`` and ``A = 0``. ``X`` and ``Y`` are
   24 bits wide from here on.
7. CORDIC vectoring, iterations ``i = 0`` to 15, two per clock:

   .. code-block:: text

      if Y >= 0:  X, Y, A = X + (Y >>> i), Y - (X >>> i), A + ATAN[i]
      else:       X, Y, A = X - (Y >>> i), Y + (X >>> i), A - ATAN[i]

   ``ATAN[i] = round(atan(2^-i) * 2^17 / pi)``:
   32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1.
8. Fade: ``P = yI^2 + yQ^2`` (41 bits, unsigned). The fade flag is set when
   ``P >>> 9`` (the upper 32 bits) is below ``THRESHOLD``. From revision 4
   on, a word with ``HOLD`` set that is not a first dump also forms
   ``Px = xI^2 + xQ^2`` from ``x`` of steps 1 and 2, and its input has faded
   when ``Px >>> 9`` is below ``THRESHOLD``. In revision 4 the fade flag of
   such a word is this input test alone. In revision 5 it is set when the
   input has faded or ``P >>> 9`` is below ``THRESHOLD``.
9. The phase step is ``A`` wrapped to plus or minus pi, that is the 18-bit
   two's complement value of ``A mod 2^18`` (LSB pi/2^17). It is added to the
   bin's 24-bit phase modulo 2^24. On a first dump the phase is set to zero.
   Otherwise, for a held word (below), the step is not added and the phase
   keeps its stored value.

The new ``(yI, yQ)`` and phase are written back as the bin's state, except
for a held word from revision 3 on (below). The word carries the new phase and
the fade flag. For a bin whose ``HOLD`` has been clear since its first dump of
the run, every word and state is the same as in revision 1.

The fade flag says that the word's filtered vector ``y`` is below
``THRESHOLD``, as in revision 1, except in revisions 4 and 5 for a word with
``HOLD`` set that is not a first dump. In revision 4 it says there that the
word's input faded, that is, that the power of ``x`` is below ``THRESHOLD``,
and such a word is held exactly when its flag is set. A clear flag on it says
only that the input is at or above ``THRESHOLD``. It says nothing of ``y``,
from which the phase step is taken, and which can stay below ``THRESHOLD``
for many words or for good (below). In revision 5 the flag of such a word is
set when ``x`` or ``y`` is below ``THRESHOLD``, so a clear flag says that both
are at or above it, and the word is held exactly when its input faded. A set
flag then no longer tells whether the word was held. An end word carries no
fade.

A held word is one with ``HOLD`` set and no first dump whose fade flag is set
(revisions 2 to 4) or whose input faded (revision 5). In revision 2 its state
is written like any other, with the stored phase. From
revision 3 on a held word leaves its bin's state as it was, so neither the
filter state nor the phase is written, and the next word of the bin takes its
low-pass (step 3) and its complex product (step 4) against the state of the
bin's last word that was not held. A bin that fades for several dumps then
takes one step across the whole fade. That step is wrapped like any other, so
the phase keeps its turn count only when it changes by less than half a turn
between the last word that was not held and the next word (design review
row 26). From revision 2 on a held word carries the stored phase and the
fade flag. Which words are held can differ between revisions, because from the
second word of a fade on revisions 2 and 3 low-pass from different states,
and because revisions 4 and 5 judge the hold on ``x``.

In revision 4 a bin with ``HOLD`` set is held from the first word whose input
is below ``THRESHOLD`` and keeps the state of its last word that was not
held. It is released at the first word whose input is at or above
``THRESHOLD``, which is not held and writes the state. While the low-pass
then settles, ``y`` can stay below ``THRESHOLD``. Those words are not held
either, carry a clear fade flag and add the step of a weak vector, whose
angle is noise. With ``K`` of 1 or more this can last for good, because the
low-pass does not move while ``0 <= x - s < 2^K`` in both parts (design
review row 29). With ``K`` = 8 and ``THRESHOLD`` = 175, a bin whose first dump
is ``(0, 0)`` and whose input then stays at ``(250, 250)`` (level 244) keeps
``y = (0, 0)``. Every later word carries a clear fade flag and adds the step
of the zero vector, 72,730 LSB (the sum of ``ATAN``), so the phase turns by
0.277 of a turn a dump while the input stands still. Revision 1 flags each of
these words and revision 3 holds them. With ``K`` = 15, the return at
``(-1000, 0)`` of the case below gives 599 words in a row whose ``y`` is below
``THRESHOLD``, and none is flagged. With ``HOLD`` set and ``K`` of 1 or more,
a clear fade flag is therefore no sign that a word's phase step is good.

Revision 5 (release 2.0) holds the same words as revision 4, gives the same
phases and states, and changes only the fade flag. A word with ``HOLD`` set,
other than a first dump, whose input is at or above ``THRESHOLD`` and whose
``y`` is below it is not held, writes the state, adds its step and carries the
flag. In the ``K`` = 8 case above every word after the first dump carries the
flag and none is held, so the words and states are those of revision 1, and
the phase still turns by 0.277 of a turn a dump. In the case below, with three
words at ``(1000, 0)`` and 30 at ``(0, 0)`` before the return (design review
row 25), words 39 to 48 (counted from 0, the bin's first dump being word 0),
whose ``y`` has a level of 0 to 167, carry the flag,
and word 43 still takes a half-turn step from ``y = (-20, 0)``. At ``K`` = 15
all 599 words whose ``y`` is below ``THRESHOLD`` carry it. The flag judges the
word's own ``y``, while its step is taken against the stored state, which a
flagged word that is not held writes like any other. The first word whose
``y`` comes back above ``THRESHOLD`` can therefore carry a clear flag and a
step taken against a weak vector. In the ``K`` = 8 case, an input that jumps
to ``(100000, 0)`` gives ``y = (390, 0)`` (level 297) and a clear flag, and
the word adds the step of the zero vector.

Because ``x`` is not filtered, an input whose power lies near ``THRESHOLD``
can hold and release its bin from one word to the next. With ``HOLD`` set, the
hold compares ``THRESHOLD`` with the power of the input before the low-pass,
which passes only ``2^-K / (2 - 2^-K)`` of white input noise (1/31 at ``K`` =
4). ``THRESHOLD`` must therefore lie above the noise of the input per dump,
not only above that of ``y``, and ``HOLD`` then protects a fade only on a bin
whose input per dump stands clear of its noise (design review row 30). In the
reference model, with independent Gaussian noise of sigma 150 on both parts of
every dump (``SHIFT`` 0, unit ``GAIN``), ``K`` = 4, 30 fades of 200 dumps at
each level with the signal back at its old angle, and the best ``THRESHOLD``
among those that hold at most 5% of the words with signal, revision 4 keeps
the turn count through every fade at an input SNR per dump (signal power over
noise power) of +10.4 dB, loses it in 3 fades at +7.4 dB, and in 14 to 17
fades at +4.3 dB and below, about as often as without ``HOLD``. Revision 3,
with ``THRESHOLD`` = 10, keeps it through all of them. Revision 5 holds the
same words as revision 4 and has the same limit. In the first of those fades
at -3 dB, with ``THRESHOLD`` = 10, it flags 170 of the 200 faded words, holds
27 of them and ends 1.01 turns from its phase before the fade. A hold with the
low-pass's noise gain that cannot lock, as revision 3's can, needs a reference
vector of about 40 bits a bin beside the filter state, and the 64-bit state
word, which holds the phase and ``y``, has no room for it (design review row
30).

For a bin whose words have all had ``K`` = 0 since its first dump of the run,
``x`` equals ``y`` in every word and revisions 4 and 5 give the words and
states of revision 3. Once a word of the bin has had ``K`` of 1 or more, they
can hold different words and keep different states, and later
words at ``K`` = 0 can differ by as much as a whole turn (design review
row 33).

In revision 3 (release 1.2) a held bin can stay held with ``K`` of 1 or more
(design review row 25). Its fade flag is judged on a low-pass taken from the
kept state, so when one step from that state toward the present input stays
below ``THRESHOLD``, every later word is held as well. With ``K`` = 4 and
``THRESHOLD`` = 175, a bin at ``(1000, 0)`` that falls to ``(0, 0)`` and comes
back at ``(-1000, 0)`` keeps the state ``(308, 0)`` and every later word
low-passes to ``(226, 0)``. Clearing ``HOLD`` until the bin's fade flag
clears, lowering ``THRESHOLD`` or starting the run again releases it. At
``K`` = 0 a bin cannot stay held. In the same case revisions 4 and 5 hold the
bin from its first word at ``(0, 0)`` with the state ``(1000, 0)``, and the
first word at ``(-1000, 0)`` is not held and low-passes to ``(875, 0)``.

A faded vector's angle is noise. Without ``HOLD``, the wrapped steps into and
out of a fade can differ from the true change by a whole turn, which stays in
the bin's phase. ``HOLD`` keeps the reported phase through the fade. In
revision 2 the filter state is still updated, so the first word after the
fade adds the angle between its vector and the last faded one, and the phase
then differs from revision 1's by the angle between the last faded vector
and the last unfaded one, which is not a whole turn in general (design review
row 18). For example, with ``K`` = 0 and three words of one bin at
``(1000, 0)``, ``(0, 10)`` faded and ``(1000, 0)``, revision 2 ends a quarter
turn from the first phase and revisions 3 and 4 return to it.

Operation
---------

Run control
~~~~~~~~~~~

The core reads ``CTRL.ENABLE`` in every clock cycle. It has two states:
waiting and running.

While waiting, the core ignores every group until a shot starts with
``adc_sync`` high while ``ENABLE`` is high. That shot becomes shot 0 of a run:
the core copies ``M`` and ``BINS`` and primes the windows as described above.

While running, the core counts shots. At each shot start it checks the shot
that has just ended and the sync flag:

* A shot start before all ``BINS`` bins of the previous shot have arrived
  sets the sticky status bit ``SHORT_SHOT``.
* A shot whose number in the run is a multiple of M must carry ``adc_sync``,
  and no other shot may. A mismatch sets the sticky bit ``SYNC_ERROR``.

After either fault the run restarts. If the new shot carries ``adc_sync`` it
becomes shot 0 of a new run at once, otherwise the core waits for the next
shot that does. No partial window is ever dumped, and RAM collisions during a
short shot touch only data that priming clears.

A low ``ENABLE`` stops accumulation at once: the group in that cycle and all
later ones are ignored, and the core goes back to waiting. A shot start in
such a cycle is ignored too, so it neither sets ``SHORT_SHOT`` or
``SYNC_ERROR`` nor starts a run. Dumps already in flight finish.
``STATUS.RUNNING`` is high while the core is running or any dump is in the
lanes, the dump queue or the back end, so it falls only once the back end is
empty.

``RUNNING`` is a register, high after clk edge ``t`` when the core was running
after edge ``t - 1`` or a dump was then in the dump queue or the back end.
It is also high after edges ``u + 2`` to ``u + 4`` for every group that the
core takes, and every end word that it makes, in the cycle after edge ``u``.
The core takes the groups of a run up to the last group of each shot, and the
shot start that begins or continues a run, but not a shot start that faults
and sends it back to waiting.
With nothing in flight, ``ENABLE`` low just after edge ``t`` therefore brings
``RUNNING`` low after edge ``t + 2``.

``M``, ``BINS`` and the table can be written only while ``ENABLE`` and
``RUNNING`` are both low. Any other write to them gets SLVERR, changes nothing
and sets the sticky bit ``WRITE_ERROR``. Because the core copies ``M`` and
``BINS`` at the start of a run and always primes after a stop, a disable,
rewrite and enable inside one shot takes effect cleanly at the next run.

Groups and shots
~~~~~~~~~~~~~~~~

A group is one cycle with ``adc_valid`` high. ``adc_shot`` marks the first
group of a shot and ``adc_sync`` marks a shot that starts a modulation period;
both are read only with ``adc_valid`` high. Groups may have gaps between them.
Bins at or beyond ``BINS`` are ignored, and so is every group after the last
group that holds a bin below ``BINS``. A shot is complete once
``ceil(BINS / LANES)`` groups have arrived.

The modulator that drives the laser repeats every M shots. The carrier index
is counted from the shot that carries ``adc_sync``, so the reference always
has the modulator's phase whatever the moment at which ``ENABLE`` was set.

Settings
~~~~~~~~

``K``, ``SHIFT``, ``GAIN``, ``THRESHOLD`` and ``HOLD`` may be written at any
time. At the start of every shot from shot M of a run on, the core copies them
into the next of two settings sets, and each dump carries the index of its
shot's set.
A word therefore uses the settings in force at the start of the shot in which
its window closed, never a mix. Priming shots load no set. Two set loads are
at least one complete shot (22 cycles or more) apart, and no dump stays in the
back end that long.

The core acts on the configuration registers as they stand just after the clk
edge that captures a group. A write whose AXI4-Lite handshake completes at or
before the clk edge that captures the first group of a shot applies to that
shot.

Packets
~~~~~~~

The words of one shot form one AXI4-Stream packet in bin order, and
``phase_tlast`` marks the word of the shot's last closing bin. Two rules keep
the framing when words are lost or a shot is cut off:

* A word that finds the output FIFO full is dropped and counted in
  ``DROP_COUNT``. If it carries ``phase_tlast``, the newest word held in the
  FIFO gets ``phase_tlast`` instead.
* A shot from shot M of a run on that ends before the group that holds its
  last closing bin (a short shot, or ``ENABLE`` low) is closed with an end
  word: ``phase_tdata[25]`` high, phase and fade zero, ``phase_tuser`` zero,
  ``phase_tlast`` high. The end word follows the shot's other words and obeys
  the same full-FIFO rule. The end word is made in the cycle after edge
  ``u``, the edge that captures the next shot's first group or the first edge
  after which ``ENABLE`` reads low, and passes the dump queue and back end as
  the dump of a group captured at ``u`` would.

The state is written for a dropped word as for a word that is sent, so
later words stay correct.

Clearing status
~~~~~~~~~~~~~~~

Each event is counted or made sticky in the domain where it happens, and the
other domain reads only levels. A write of 1 to ``CLEAR.CORE`` raises a level
for exactly one ``cfg_clk`` cycle, which returns to zero on its own and on
``cfg_rst_n``. The core clears ``DROP_COUNT``, ``SHORT_SHOT`` and
``SYNC_ERROR`` at the rising edge of that level only, that is at the first
clk edge after the ``cfg_clk`` edge at which the level rises, and an event at
that same clk edge is counted after the clear. A reset of the configuration
domain alone therefore never clears core status.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and each is
synchronized in its own domain by two flip-flops (asynchronous assertion,
synchronous release). The synchronized reset reaches the logic through a latch
cell (``sg13g2_dlhq_1``) that is open in a high half of ``clk``: in every one
for the core, and for the configuration domain in the one that follows the
middle edge of each ``cfg_clk`` cycle, the rising edge of ``clk`` at which
``cfg_clk`` falls. That latch is opened by ``clk_mid``, ``clk`` gated to those
half cycles by a clock gate whose enable is the level of ``cfg_clk``, taken by
a latch open while ``clk`` is high (in ``test_mode`` the gate is held open and
that latch takes a constant). Every register takes the reset
synchronously. The paths from each latch are timed to half a ``clk`` period,
so an assertion changes a clock-gate enable or a register's input well before
the next edge and never in its setup window, and no register takes a mix of
old, written and reset bits. The configuration slave takes each request into
registers at the edge that raises its ready signal, and the handshake acts on
those registers and the latched reset alone, so a master that drops its valid
signals with the reset cannot move an enable near the edge either.

The ready outputs ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` take the configuration logic's latched reset ANDed with a
second latch, open while ``cfg_clk`` is high. Each ``clk`` edge of a
``cfg_clk`` cycle thus launches the reset at the ready outputs along a path of
its own: the handshake edge along the second latch, which holds the ready
outputs past that edge, and the middle edge along the logic's latch, whose
changes reach them 8.0 ns before the next handshake edge. A master that keeps its
valid signals up to its next edge sees a handshake at exactly the edges at
which a request acts. Only the valid outputs take the synchronizer's output
directly and fall with the reset at once: ``s_axil_bvalid`` and
``s_axil_rvalid`` with ``cfg_rst_n``, and ``phase_tvalid``, ``phase_tlast``
and ``trace_out_valid`` with ``rst_n``. In ``test_mode`` the synchronizer and
the latches are bypassed, the port drives the domain's reset directly, and the
port outputs are not held.

=============  ======================================================================
Reset          What it does alone
=============  ======================================================================
``rst_n``      Resets lanes, dump queue, back end, output FIFO, trace pipe and core
               status (``DROP_COUNT``, ``SHORT_SHOT``, ``SYNC_ERROR``). Configuration
               keeps its values. Words in flight are lost. With ``ENABLE`` high the
               core waits for the next shot that carries ``adc_sync`` and primes.
``cfg_rst_n``  Resets every register of the configuration domain to its reset value,
               except the carrier table, which has no reset. ``ENABLE`` falls with
               the other registers, and the core then stops accumulating at once.
               Dumps in flight finish with the settings sets already loaded.
               ``M`` and ``BINS`` stay in the core's copies until the next start.
=============  ======================================================================

While a domain is in reset its ports accept nothing. ``phase_tvalid`` and
``trace_out_valid`` are low during the core reset. ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` are low while the configuration
reset reaches the logic: from the fall in the first three quarters of a
``cfg_clk`` cycle (while ``cfg_clk`` is high, and in the high half of ``clk``
after the middle edge), and from the next ``cfg_clk`` edge in the last
quarter. A handshake at the ``cfg_clk`` edge that ends a last quarter in which
``cfg_rst_n`` fell therefore still completes and acts, and its response is
lost with any other response that was pending when ``cfg_rst_n`` fell. A fall
in the high half of ``clk`` after the middle edge lowers the ready outputs at
once, but from about 2 ns after that edge on, less the skew between the
clocks, inside the master's 8.0 ns input delay: such a master may see a
handshake at the next edge that changes nothing and gets no response.

Minimum reset length is two cycles of the domain's own clock (20 ns for
``rst_n``, 40 ns for ``cfg_rst_n``). A reset reaches the logic when its latch
is next open, and the control registers take it at the first edge of their
own clock after that, all at the same edge. The core's take it at the first
``clk`` edge after the fall, or the second when the fall comes in the low half
of a ``clk`` cycle. The configuration domain's take it at the first
``cfg_clk`` edge after the fall, or the second when the fall comes in the last
quarter of a ``cfg_clk`` cycle, the low half of ``clk`` before the first. A
fall within about 0.5 ns of the falling edge of ``clk`` that closes the
domain's latch may take either count. Release takes effect two edges later
than the first edge that samples the reset high, which covers the two
synchronizer stages. Datapath registers have no reset: every pipeline stage
has a reset valid bit, the accumulators are cleared by priming, and the filter
state by the first dump.

Release timing, counted from the first clk edge ``r`` that samples ``rst_n``
high: the core captures its first group at edge ``r + 2``. Counted from the
first ``cfg_clk`` edge ``r`` that samples ``cfg_rst_n`` high: the AXI4-Lite
slave first samples a request at edge ``r + 2``.

RTL freeze
----------

The RTL is frozen. Later changes need a reason from a report, a review or a
failing test, and the outline above stays as it is.

Six changes have been made since the freeze. The first, in release 1.0,
makes the CORDIC stages carry direction bits in place of the running angle
(see Latency), because the sign-off
comparison of the RTL with the netlist found registers with constant bits
that synthesis had removed. Every word is unchanged, and the worst latency is
unchanged.

The second change is revision 2 (release 1.1), which adds ``HOLD``. It is
made as an engineering change order (ECO) on the routed database of
release 1.0, so no cell of release 1.0 moves and the pins and outline stay as
they are. The RTL and testbench changes are patches to the frozen sources, and
the ECO script adds the new logic by hand. The reference model implements
every revision. Revision 2 keeps the latency and the rates. Its logic is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Logic
     - Function
   * - ``hold_q``
     - ``HOLD``, bit 8 of register ``K``, written with the ``K`` field,
       reset to 0 by ``cfg_rst_n``
   * - read data bit 8
     - ``hold_q`` for a read of ``K``
   * - read data bits 17 and 16
     - revision 2 for a read of ``INFO``
   * - ``set0_hold_q``, ``set1_hold_q``
     - ``HOLD`` in the two settings sets, loaded with the other settings
   * - ``hold_6_q`` to ``hold_14_q``
     - ``HOLD`` of the word's set, cleared for a first dump, carried with the
       fade flag in stages 6, 8, 10, 12 and 14
   * - ``word_phase_q``
     - the stored phase ``phase_14_q`` when ``hold_14_q`` and ``fade_14_q``
       are both set, otherwise as in revision 1

``HOLD`` enters the settings sets through a delay cell, as ``K`` does,
because hold between ``cfg_clk`` and ``clk`` allows for 0.5 ns of skew
between the clock ports. The fade flag of an end word is cleared where it is
formed, at edge e+6, so an end word is never held. The state write data is ``word_phase_q``, so a
held phase is also what the state RAM keeps. The eight new registers are scan
flops. ``hold_q`` joins chain 7, and each of the seven others enters one of
chains 0 to 6 ahead of the nearest ``clk`` flop whose chain keeps chains 0 to
6 within one flop of each other.

The third change is revision 3 (release 1.2), which leaves a held word's
state unwritten (design review row 18). It is an ECO on the routed database
of release 1.1, made in the same way, and its RTL and testbench changes are
patches on top of revision 2's. Revision 3 keeps the latency and the rates,
and adds no register.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Logic
     - Function
   * - state write enable of each bank
     - cleared when ``hold_14_q`` and ``fade_14_q`` are both set, so that the
       bank's enable, write enable and address are those of a cycle without
       a write
   * - read data bits 17 and 16
     - revision 3 for a read of ``INFO``

The write slot of a held word is then free, and a read of the same bank in
that cycle, which the timing of the dumps never produces, would take it.

The fourth change is revision 4 (release 1.3), which judges the fade of a
word with ``HOLD`` set, other than a first dump, on its input vector and so
releases a held bin when its input returns (design review row 25). It is an
ECO on the routed database of release 1.2, made in the same way, and its RTL
and testbench changes are patches on top of revision 3's. Revision 4 adds no
stage, so it keeps the latency and the rates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Logic
     - Function
   * - ``input_square``
     - high in the cycle before the stage 4 edge of a word with ``HOLD`` in
       its set and no first dump (``valid_q[3]`` and the word's set and first
       flag in the stage 2 registers)
   * - stage 3 clock enable
     - ``valid_q[2]`` or ``input_square``
   * - ``operand_i_q``, ``operand_q_q``
     - 40 stage 3 flops, loaded through 40 multiplexers with the next ``yI``
       and ``yQ``, or with ``xI`` and ``xQ`` of stage 2 while
       ``input_square`` is set; they take the place of ``y_i_3_q`` and
       ``y_q_3_q`` at the four stage 4 multipliers
   * - read data bits 18 to 16
     - revision 4 for a read of ``INFO``

Stage 2 holds a word until its stage 4 edge. For a word with ``HOLD`` in its
set and no first dump, the stage 3 clock also runs at that edge, when the
complex product has already taken ``y``, and the operand registers take the
word's ``x``. The other stage 3 registers load the same values again there.
The units for ``yI sI`` and ``yQ sQ`` form the squares for the fade at the
next edge, so the fade test at stage 6 sees ``P = xI^2 + xQ^2`` for such a
word. ``y_i_3_q`` and ``y_q_3_q`` still feed ``y_5_q`` and hence the state
write data. The multiplexers sit ahead of the operand registers, on the
low-pass path, which has more slack than the multiplier path after them. The
40 new flops are ``clk`` scan flops and join chains 0 to 6.

The fifth change is revision 5 (release 2.0), which also sets the fade flag
of a word with ``HOLD`` set whose ``y`` is below ``THRESHOLD`` (design review
row 29). Release 2.0 is not an ECO. The block is built again from the
revision 5 RTL, with the outline, pins, macros, targets and limits of
release 1.0. Revision 5 keeps the logic of revision 4 and adds a second fade
test on ``y`` for a word with ``HOLD`` in its set and no first dump, beside
the test on ``x`` that such a word already takes. It adds 159 flops and two
clock gates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Logic
     - Function
   * - ``set_6_q``
     - the word's settings set index in stage 6, so that the ``y`` test
       reads the ``THRESHOLD`` of the word's own set
   * - ``y_operand_i_q``, ``y_operand_q_q``
     - 40 flops that take the word's ``yI`` and ``yQ`` from ``y_5_q`` at the
       stage 6 edge, on clock gate ``u_y_operand_gate``, which opens only
       for a word with ``HOLD`` in its set that is neither a first dump nor
       an end word (``valid_q[5]`` and ``y_square``)
   * - ``y_power_i_low_q``, ``y_power_i_high_q``, ``y_power_q_low_q``,
       ``y_power_q_high_q``
     - 114 flops that take the partial products of ``yI^2`` and ``yQ^2`` at
       the stage 7 edge, with the second operand split into ten-bit halves
       as in stage 4, on clock gate ``u_y_power_gate``, which opens for the
       same words (``valid_q[6]``, ``hold_6_q`` and not ``end_6_q``)
   * - ``y_fade_8_q``
     - set on the stage 8 clock when the sum of the ``y`` squares, shifted
       right by 9, is below ``THRESHOLD``, and only for such a word
       (``hold_6_q`` and not ``end_6_q``)
   * - ``y_fade_10_q``, ``y_fade_12_q``, ``y_fade_14_q``
     - the ``y`` fade bit, carried beside ``fade_10_q`` to ``fade_14_q``
   * - ``word_fade_q``
     - ``fade_14_q`` or ``y_fade_14_q``
   * - read data bits 18 to 16
     - revision 5 for a read of ``INFO``

Six bits of the ``y`` products are never registered: the sign bit of each
high part, which is always zero because ``y * y[19:10]`` is never negative
and stays below 2^29, and bits 1 and 0 of each low part, which are those of
``y^2`` and carry nothing into the comparison. Synthesis would remove them
and leave their RTL registers without a partner, so the RTL leaves them out.

The hold, that is the stored phase (``keep_phase``) and the skipped state
write of each bank, still takes ``fade_14_q``, the fade bit of the input
test, alone, so a word whose input is at or above ``THRESHOLD`` is never
held. With ``HOLD`` clear the ``y`` operand and square registers take no
clock and the ``y`` fade bit stays low, so the workload, which runs with
``HOLD`` clear, spends next to no power on the new logic. The ``y`` test
reads ``THRESHOLD`` at the stage 8 edge, two edges after the input test. A
set is loaded again no sooner than about 22 edges after that (Settings),
which is reasoned and not asserted. Revision 5 keeps the latency within the
limit of 26 cycles and the throughput of 2.0 bins per cycle, and the
testbench measures both (21 to 23 cycles and 2.0 bins per cycle in run
rtl-bench, on the branch at commit ``006c214``).

The sixth change is revision 6 (release 3.0), which mends three faults of
revision 5. The output FIFO holds 18 words in place of 16, so a receiver may
pause for 64 cycles at the fastest word rate from any word (Sizes and
margins). The reset reaches the logic through a latch (Resets), so a table
entry or a setting whose write ``cfg_rst_n`` cuts holds its old or its new
value whole, and the core never acts on a mix. A product whose parts are
each 0 or -1 is shifted by 39 (Back end, step 5). Release 3.0 is built again
from the RTL, as release 2.0 was, with the pins and outline of release 1.3.
Revision 6 keeps the latency and the rates. ``INFO`` still reads revision 5,
because the sign-off testbench checks that value and is not changed in this
revision.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Logic
     - Function
   * - ``u_stream_out`` entries
     - 17 entries behind the output register (15 before), with 5-bit
       pointers and count
   * - ``held_n`` of ``u_core_reset`` and ``u_config_reset``
     - a latch (``sg13g2_dlhq_1``) open while ``clk`` is high, which passes
       the synchronizer's output to the domain's logic; in revision 7 the
       configuration latch is open while ``cfg_clk`` is high, and from
       revision 8 in the high half of ``clk`` after the middle edge
   * - every register with a reset
     - takes the reset synchronously from the latch, where the control
       registers of both domains took it asynchronously
   * - ``s_axil_bvalid``, ``s_axil_rvalid``, ``phase_tvalid``,
       ``phase_tlast``, ``trace_out_valid``
     - the register ANDed with the synchronizer's output, so the port falls
       with the reset at once
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - as the valid outputs in revision 6; the latched reset in revision 7;
       from revision 8 the latched reset ANDed with ``u_ready_reset.u_first``
   * - ``write_addr_q``, ``write_data_q``, ``write_strb_q``, ``read_addr_q``
     - the request, taken at the edge that raises the channel's ready signal
       on clock gates ``u_write_request_gate`` and ``u_read_request_gate``;
       the handshake decodes and writes from these registers, gated by the
       latched reset
   * - ``lead_shift``
     - 39 when no bit of ``u`` is set

The seventh change is revision 7 (release 3.1). In revision 6 the three
ready outputs fell with ``cfg_rst_n`` at once while the handshake acted on
the latched reset, so a write whose handshake edge followed the fall by less
than half a clk cycle acted although the master saw no handshake. Revision 7
ANDs them with the latched reset, ORed with ``test_mode`` so that no path
runs from a reset pin to them in scan test, and opens the configuration
latch with ``cfg_clk`` in place of ``clk`` (Resets). With the latch on
``clk`` a ready output could change at the ``clk`` edge in the middle of a
``cfg_clk`` cycle, 2 ns before the master's setup window, and also needed
hold at the ``cfg_clk`` edge against the 0.55 ns between the clocks, which
the slow and fast corners cannot both meet on one path. The configuration
domain now takes a reset that falls while ``cfg_clk`` is low one
``cfg_clk`` edge later, where revision 6 did so only for a fall in the last
half clk cycle. Nothing else changes, and ``INFO`` still reads revision 5.
Release 3.1 is built again from the RTL with the flow of release 3.0.

The eighth change is revision 8 (release 3.2). Revision 7's configuration
latch held a fall just after a ``clk`` edge at which ``cfg_clk`` falls for a
whole ``cfg_clk`` cycle, as a reset driven from ``clk`` logic falls every
other cycle, so the registers took it an edge later than revision 6 did, and
the ready outputs stayed high over the next ``clk`` edge. The RTL hid this,
because its latches were written as ``always`` blocks, which give a
flip-flop that samples at a latch's opening edge the latch's new value. In
revision 8 every reset latch is the kit's cell, instantiated in the RTL. The
configuration latch opens in the high half of ``clk`` after the middle edge,
on ``clk_mid`` from ``u_mid_gate``, so the configuration registers take a fall
at the same edges as in revision 6. The ready outputs take that latch ANDed
with ``u_ready_reset.u_first``, open while ``cfg_clk`` is high, so that the
middle edge and the handshake edge launch their reset along paths of their
own (Resets). Nothing else changes, and ``INFO`` still reads revision 5.
Release 3.2 is built again from the RTL with the flow of release 3.1.

Clocking
--------

============  ========  =====================================================
Clock         Period    Domain
============  ========  =====================================================
``clk``       10 ns     sample input, lanes, back end, stream out, trace pipe
``cfg_clk``   20 ns     AXI4-Lite, table, configuration and status registers
============  ========  =====================================================

``cfg_clk`` is divided from the core clock outside the block and is
synchronous to it: its rising edges coincide with every second rising edge of
``clk``. Both clocks are defined on their ports and timed together, so
transfers between them are ordinary timed paths with no synchronizer. The
configuration reset latch alone runs on ``clk_mid``, ``clk`` gated to the high
half after each falling edge of ``cfg_clk`` (Resets), which the constraints
define as a clock generated from ``clk``. The
allowed skew between the two ports is given in :doc:`integration` and is part
of the uncertainty between the clocks. In the scan shift mode both clocks run
at 40 ns from the tester.

Clock gates (``sg13g2_slgcp_1``, instantiated through ``pgc_clock_gate``) sit
on register groups that share an enable: the back-end and CORDIC stages, the
output FIFO entries, the table and configuration registers, and the trace
pipe's data stages. Release 2.1 adds gates on five groups that loaded in at
most 3.6% of their clock's cycles on the workload (run measure-1):

================================  =============================  ===================================
Gate                              Registers                      Enable
================================  =============================  ===================================
``u_dump_queue.u_entry_gate``     ``entry_q``                    a push
``g_lane[*].u_lane.u_dump_gate``  ``dump_i_q``, ``dump_q_q``     ``send2_q``
``u_carrier.u_shot_gate``         ``shot_c1_q``, ``shot_c2_q``   ``shot_start``
``u_stream_out.u_drop_gate``      ``drop_count_q``               the core reset, ``CLEAR.CORE`` or a
                                                                 counted drop
``u_regs.u_read_gate``            ``rdata_q`` (``cfg_clk``)      a read
================================  =============================  ===================================

Each enable is the group's former load condition, so each register loads in
the same cycles as before, and the register lockstep in :doc:`verification`
compares every register with release 2.0's in every cycle of the bench runs.
The carrier's next-value registers stay on the free clock, because they load
every other cycle. ``test_mode`` holds every design clock gate open, and the
registers behind them then load in every cycle. The spare flops' gates
(Spare cells) have ``SCE`` tied low, so ``test_mode`` leaves them shut.

Latency
-------

Latency is counted port to port: from the clk edge that captures the group
holding a window's last sample to the clk edge at which its word is accepted
on the output (``phase_tvalid`` and ``phase_tready`` high). The limit is 26
cycles without back-pressure. ``e`` is the edge at which the dump enters the
back end: 4 with the queue empty and the back end's slot free, 5 when the dump
waits for the slot, and at most 6 when two dumps meet at a shot boundary.

============  ============================================================
Edge          Step
============  ============================================================
0             sample in the port register
1             accumulator read issued, mixer stage 1
2             RAM data and products registered
3             sum registered, dump register loaded
e             shift and saturation, state read address registered
e+1, e+2      gain, state data registered at e+2
e+3           low-pass
e+4, e+5      complex product
e+6           normalization and quadrant correction, fade flag
e+7 to e+14   CORDIC, two iterations a cycle
e+15          phase step and phase sum, word, state write data
e+16          output port register
============  ============================================================

The CORDIC stages do not carry the angle ``A``. Each stage keeps the
direction bits of the iterations so far (``d[i]`` set when ``Y < 0`` before
iteration ``i``), the stage-6 quadrant code travels with the word's other
fields, and the phase-sum stage forms the step from them:

.. code-block:: text

   A = A6 + sum(ATAN[i]) - 2 * sum(d[i] * ATAN[i])   (mod 2^18)

``A6`` is the quadrant correction's angle (0, 65536 or -65536). The value is
the same as iterating ``A``, but no angle register is left. A running angle
has bits that are constant by construction (the low 16 bits after the
quadrant correction, and bit 0 of each CORDIC stage, whose parity the table
fixes), and synthesis removes them, which leaves the RTL and the netlist with
registers that cannot be paired. The vector registers keep a few such bits
(``X`` lies in 0 to 2^21 after the correction, so ``norm_x_q[23:22]`` are
zero), which synthesis does not find, so they pair.

The word is accepted at edge e+17, so the latency is 21 cycles with the queue
empty and 23 in the worst case, which leaves three cycles in reserve. The
testbench measures every word and reports the worst.

Rates
-----

The ADC delivers one group of ``LANES`` bins per clock. A shot closes
``BINS / M`` windows against a back-end capacity of ``BINS / (2 LANES)``
bins per shot, so M = 8 with three lanes still leaves a quarter of the slots
free. Because M is at least 8 and larger than ``LANES``, at most one bin of a
group closes, so at most one lane dumps in any cycle and the queue needs no
arbiter. Two dumps can arrive one cycle apart only at a shot boundary, and an
end word can follow the last dump of its shot one cycle later. With these
arrivals the dump queue never stores more than two entries, and it has four.
The back end takes a dump only at every second clk edge, on a cadence of
edges ``r + 3``, ``r + 5`` and so on, counted from the first clk edge ``r``
that samples ``rst_n`` high, whether or not a dump is waiting, and it never
stalls.

A full shot reads each accumulator address once in at least 22 cycles (three
lanes, ``BINS`` = 64) against three cycles from read to write-back, so no read
meets its own pending write. A bin returns to the back end only M full shots
later, at least 8 × 22 cycles, against 15 cycles from state read to state
write.

State RAM
~~~~~~~~~

The state of bin ``b`` lives in bank ``b mod 2`` at address ``b div 2``. The
word is ``{phase[23:0], yQ[19:0], yI[19:0]}``. Each bank is single-port: reads
use one edge of the back end's two-cycle slot and writes the other, so the
depth from read to write-back is fixed and odd (15 edges). The state is read
at edge e+1 and written at edge e+16, so a bin can enter the back end again
from edge e+16 on. A first dump does not read the state, and an end word
neither reads nor writes it. From revision 3 on a held word reads the state
and does not write it.

Floorplan
---------

The core is a 2:1 rectangle, long side east-west. Its area is the synthesized
standard-cell area (without the buffers that abc inserts) plus the macro
area, divided by 0.52, as OpenROAD's ``initialize_floorplan -utilization``
counts it. The outline was fixed at RTL freeze from the frozen netlist:

==========================  ==============================================
Item                        Value
==========================  ==============================================
Logic, without abc buffers  634,724 µm² in 45,332 cells
Macros                      1,584,561 µm² (four 685.49 × 385.37 µm,
                            two 784.48 × 336.46 µm)
Core area at 52%            (634,724 + 1,584,561) / 0.52 = 4.268 mm²
Core                        2,921.28 × 1,459.08 µm, from (10.08, 11.34)
                            to (2,931.36, 1,470.42), on the site grid
Die                         2,941.60 × 1,480.80 µm
==========================  ==============================================

Scan flops, tie cells, the clock trees and repair add to the cells after
the outline is set, so the placed and routed utilization is higher (57.5%
after routing in the release layout, run sign-5).

The SRAMs have every signal pin on one long edge, on Metal2, and block
Metal1 to Metal4. They stand in two rows along the north and south core
edges, with their pin edges facing the central band:

=====  ==================  ===============  ================
Row    West                Middle           East
=====  ==================  ===============  ================
North  lane 0 I, lane 0 Q  open             state bank 0
       (R0)                                 (R0)
South  lane 1 I, lane 1 Q  clock and reset  state bank 1
       (MX)                pins             (MX)
=====  ==================  ===============  ================

Channels between macros, and between the west and east macros and the core
edge, are 60 µm. Each lane's accumulate registers (``rd_i_q``, ``rd_q_q``,
``sum_i_q``, ``sum_q_q``) are bit slices along its macros' pin edge, bit ``i``
near its own ``DOUT`` and ``DIN`` pins, so that the RAM read (7.45 ns from the
clock at the slow corner) lands in a register a few µm from the pin. The
back end's complex-product and CORDIC stage registers are bit-slice arrays
between the two state banks, bits north-south and stages west-east, ending
at the phase stream pins. The slice placer places and fixes them before
global placement, and the flow fails if any ends more than 5 µm from its
site.

The trace pipe's two register stages are fixed in columns in the west and
east margins, level with the north macro row: stage 1 beside the
``trace_in`` pins and stage 2 beside the ``trace_out`` pins, two registers a
row, bit 0 at the south. Each port leaves half the period inside the block
(5.0 ns), so the 2.9 mm crossing belongs in the whole cycle between the
stages, and it runs on Metal5 over the north macros, which have no Metal5
shape, rather than through the band beside the slices. The slice check holds
these registers to their sites too.

The scan chains are stitched by location twice. The first stitch, after the
first global placement, lets placement and repair see the chain nets and
buffer ``scan_en``. After detailed placement the chains are stitched again on
the final positions, before the clock trees.

Pins by edge:

=====  ==================================================================
Edge   Pins
=====  ==================================================================
West   ``adc_*``, ``trace_in_*``
East   ``trace_out_*``, ``phase_*``
South  ``s_axil_*``, ``test_mode``, ``scan_*``; ``clk``, ``cfg_clk``,
       ``rst_n`` and ``cfg_rst_n`` in the middle of the south row's open gap
North  none
=====  ==================================================================

Power
-----

Metal1 rails follow the rows and reach vertical TopMetal1 straps, which are
the block's supply pins, through via stacks. Metal5 straps run east-west only
over the two macro rows, where they cross the macros' Metal4 supply pins
(``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS). Metal5 straps in the
band would carry no rail current, since rails and Metal5 both run east-west,
and would take tracks from the slices. TopMetal2 belongs to the chip. The
static IR drop limit is 3% per rail, with the block fed where the chip's
TopMetal2 straps cross its TopMetal1 straps.

Clock trees
-----------

Each clock has a tree of its own from its port: ``clk`` reaches about 4,100
registers and the ten SRAM clock pins, ``cfg_clk`` about 630 registers. The
tree builder forms leaves of at most seven sinks, so that each leaf can take
one more clock pin after the tree is built within the kit's fanout limit of
8, and buffers the trunk from the south pins every 100 µm. The SRAM clock
pins and the ``CLK`` pins of the spare flops' clock gates are taken off
``clk`` before the tree is built. After it, each SRAM clock pin is put on
the nearest leaf fed from the same port through buffers alone, in place of
one of the tree builder's dummy loads where that leaf already has eight
loads. A spare gate's arrival matters to no path, so its pin goes on the
nearest net of the tree ahead of every gate that has a free load, at any
level. Left on
``clk``, the macros would get an earlier tree of their own, and the spare
gates, spread over the core, a gated tree of their own that would deepen
every gated branch. Clock gates (``sg13g2_slgcp_1``) stand at the roots of
their register groups. Registers behind no gate are called free.

Besides the slew corrections further down, the tree repair changes the built
tree in these steps, in this order:

1. Leaf buffers. Every tree buffer that drives only register, clock gate and
   macro pins becomes a ``sg13g2_buf_8``. The tree builder takes
   ``sg13g2_buf_16`` as its root, sink and characterization buffer, so it
   puts one on every leaf, although a leaf drives at most eight pins close
   by. On release 2.0's tree the change took 1.7 mW off the power estimate
   and moved no mean arrival by more than 0.01 ns (run measure-1). The
   builder's own buffer list stays, because ``sg13g2_buf_8`` alone put the
   latest register at 3.05 ns on release 2.0's placement, over the 2.95 ns
   target below.
2. Late gates. The tree builder balances each gate's subtree on its own. In
   release 2.0 the gates' mean arrivals at the slow corner ran from 2.395 to
   2.741 ns against 2.633 ns for the free registers (run measure-1). A
   ``clk`` gate whose registers' mean arrival at slow is more than 0.06 ns
   after that of the free registers takes its clock from the nearest
   ancestor net that has a free load, a driver within 400 µm and an arrival
   earlier than the gate's own clock pin by the gap, or from the earliest
   such net where none gains that much. Buffers left without a load are
   removed.
3. Early gates. Each ``clk`` gate whose registers' mean arrival at slow is
   more than 0.06 ns before that of the free registers, a gate moved in the
   step before included, gets a chain of ``sg13g2_buf_4`` ahead of its clock
   pin. The chain length minimizes the remaining gap summed over the slow
   and fast corners. The trace stage gates, at the far ends of the tree in
   the margin columns, come under this rule and have no chain rule of their
   own. The spare flops' gates are left out of this step and the one before.
4. ``cfg_clk``. Its tree is far shallower than the ``clk`` tree, so a chain
   of ``sg13g2_buf_8`` at its port brings its mean arrival to that of
   ``clk``, since the two clocks exchange data every ``cfg_clk`` cycle.

The repair after the tree times each mode with sign-off's constraints, where
``test_mode`` and ``scan_en`` are held by case analysis, so no hold cell is
put on their nets.

The clock-path slew is limited in the constraints to 0.17 ns at the slow
corner. Sign-off allows 150 ps at the register clock pins at typical. On the
release 1.3 layout the smallest ratio of slow to typical slew at a tree pin
was 1.179 (at wire-dominated pins) and at a register clock pin 1.244, so
0.17 ns at slow would keep every tree pin within 144 ps and every register
clock pin within 137 ps at typical on a tree like that one. The typical
limit itself rests on the check at typical below, not on the ratio. On that layout
the limit was broken at ten pins at the slow corner, for three reasons, and
the tree is shaped against each:

=============================  =============================  ==========================================
Pins over the limit            Cause                          Correction
=============================  =============================  ==========================================
``clk`` port and root buffers  the port drives 1.5 mm to the  a ``sg13g2_buf_16`` at the port
(456 ps at slow)               root buffers
Clock gate outputs (178 ps)    ``sg13g2_slgcp_1`` drives a    a ``sg13g2_buf_8`` in place of that
                               ``sg13g2_buf_16`` input        ``sg13g2_buf_16``
Trace stage gates, margin      one leaf drives both margin    a repeater on every clock wire longer
registers (420 ps)             columns across the core        than 500 µm
=============================  =============================  ==========================================

The three corrections stay in release 2.1, and the leaf buffers' step leaves
the port buffer, the ``sg13g2_buf_8`` behind each design gate and the
repeaters as they are. An added buffer after each gate, tried first for release 2.0, put
0.15 ns between gated and free registers, and repeaters every 400 µm also
repeated leaf nets that met the limit. The project's own clock-tree check
reads the slew at every pin of both trees (ports, buffers, gates, register
and SRAM clock pins) at the slow, typical and fast corners in both modes,
against 0.17 ns at slow and fast and 150 ps at typical, and fails on any pin
over its limit.

The same check measures each clock's skew, as the spread of the register
arrivals from the port at the slow corner in the functional mode, and its
insertion delay, as the mean and the latest of those arrivals, and reports
each against its target without failing. Spare flops, whose inputs are
tied, are counted apart. The targets for release 2.0 were set against
release 1.3's figures from the same check before the first layout:

=============================  ===============  ==================
Figure, slow corner            Release 1.3      Release 2.0 target
=============================  ===============  ==================
``clk`` spread                 0.427 ns         0.40 ns or less
``cfg_clk`` spread             0.131 ns         0.40 ns or less
``clk`` mean arrival           2.394 ns         2.70 ns or less
Latest register arrival        2.594 ns         2.95 ns or less
=============================  ===============  ==================

Release 2.1 keeps the same targets. The port buffer and the repeaters add to
the insertion delay. The spare flops add no sinks to the tree that the
builder balances, because their gates' clock pins join its leaves only
afterwards. The chip balances on the mean arrival, which the integration
notes give for each release.

Spare cells
-----------

Spare cells let a later fix of the size of releases 1.1 and 1.2 go in by
changing metal and via layers alone. Release 1.1 took 25 multiplexers,
8 flops and 15 other gates in the back end, and release 1.2 two gates.
Release 1.3 took 40 flops and 41 multiplexers and would need more spares
than a cluster grid can hold in one place. The spares stand in clusters on
a grid over the core:

============================  ===================================================
Item                          Value
============================  ===================================================
Cluster                       6 ``sg13g2_mux2_1``, 2 ``sg13g2_nand2_1``,
                              2 ``sg13g2_nor2_1``, ``sg13g2_and2_1``,
                              ``sg13g2_or2_1``, ``sg13g2_a21oi_1``,
                              ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``,
                              2 ``sg13g2_inv_1``, ``sg13g2_buf_4``,
                              2 ``sg13g2_sdfrbpq_1``, 6 ``sg13g2_tielo``,
                              ``sg13g2_tiehi``
Grid                          12 × 6 sites at about 243 µm, moved off the macros
                              and their channels; sites closer than half a pitch
                              merged
Reach                         any standard cell within 250 µm (Manhattan) of a
                              cluster; the own check fails beyond 300 µm
Clock gate                    a ``sg13g2_slgcp_1`` for the cluster's two flops,
                              not a spare cell; the own check fails when its
                              centre is over 100 µm (Manhattan) from the centre
                              of the cluster's cells
============================  ===================================================

Most cells have two clusters within 250 µm, and a fix of release 1.1's size
(25 multiplexers) finds its multiplexers in five clusters. Multiplexers are
the commonest cell of the earlier fixes, hence six to a cluster. The inputs
are tied to the cluster's tie cells, six low ones so that no tie net has
more than eight loads, and the gates are marked ``dont_touch`` so that
repair leaves them. The spare flops hold ``D``, ``SCD`` and ``SCE`` low and
``RESET_B`` high and stay out of the scan chains, where a detour to every
cluster added about 7 mm to the scan path. The integration notes list the
clusters, their cells and their positions.

Both flops of a cluster are clocked by the cluster's clock gate
(``spare_R_C_clock_gate``). Its ``CLK`` is put on the nearest net of the
``clk`` tree ahead of every gate that has a free load, at any level, once the
tree is built (Clock trees), so tree buffers alone stand between it and the
port. Its ``SCE`` is
tied low. Its ``GATE`` is driven by ``Q`` of ``flop0``. If ``flop0`` powers
up high, the gate passes one edge, at which ``flop0`` loads its low ``D``,
and then stays shut, so only the gate's own clock pin toggles. A tied
enable would be a constant to the timer, which would then report both flops
as unclocked registers. Driven by a flop, the enable is a signal, so
sign-off times the spare flops as clocked registers behind a clock gate. A
metal-only ECO opens the gate by moving ``GATE`` to the cluster's high tie
net (``spare_R_C_high``).

Sizes and margins
-----------------

==========================  ============================================================
Item                        Derivation
==========================  ============================================================
Product width, 26 bits      ``|x * c| <= 2^13 * 2^15 = 2^28``, and ``>>> 4`` leaves at most
                            ``2^24`` in magnitude.
Accumulator, 32 bits        At most 32 products of 26 bits: ``32 * 2^25 = 2^30`` in
                            magnitude, so no wrap occurs in a window.
Complex product, 41 bits    Each product of two 20-bit values is at most ``2^38`` in
                            magnitude, their sum ``2^39``.
CORDIC data, 24 bits        Input of 22 bits, ``sqrt(2)`` after the quadrant turn and a
                            gain of 1.647: ``2^21 * 1.414 * 1.647 < 2^23``.
Phase step, 18 bits         ``2^17`` LSB is pi.
Dump queue, 4 entries       At most one dump arrives per cycle and the back end takes
                            one every second cycle; arrivals one cycle apart happen
                            only at a shot boundary or after a cut-off shot, so at most
                            two entries are ever held.
Output FIFO, 18 words       Holds 64 cycles of the fastest word rate (M = 8, one word
                            every 4 cycles at two lanes), so a receiver may pause for
                            that long without loss. The 65 edges from the first word
                            of a pause to the edge after it bring 17 words at the
                            steady rate and up to 18 where the last bin of one shot
                            meets the first of the next (the two reach the FIFO 2
                            cycles apart, and the next word follows 2 cycles later
                            on one parity of the back end's slots), and a word that
                            arrives as another leaves a full FIFO is dropped.
Latency reserve, 3 cycles   21 cycles with the queue empty, 23 at a shot boundary,
                            against 26.
RAM read slack              10 ns less 7.45 ns clock to output, 0.3 ns uncertainty and
                            5% derate leaves about 1.8 ns for setup and wire, so no
                            logic sits between ``DOUT`` and its register.
RAM spacing                 22 cycles between reads of one accumulator address (three
                            lanes, 64 bins) against 3 from read to write; 8 × 22
                            cycles between dumps of one bin against 15 from state
                            read to state write.
==========================  ============================================================
