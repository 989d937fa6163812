OKANOGAN-PGC design review
==========================

The plan was reviewed before design work against the requirements, by working
concrete cases through it, and reviewed a second time later from the plan and
the requirements alone. Each finding that held is listed with its failing
case, its severity, the fix taken into the specification, and the test or run
that covers it. Bench runs are the runs of ``tb/okanogan_pgc_tb.sv`` named in
``design.json``. No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Per-lane queues with a round-robin merge reorder words at a shot
       boundary. With two lanes, M = 8 and back-to-back shots, shot s ≡ 7
       (mod 8) dumps only odd bins and shot s+1 dumps bin 0 one cycle after
       bin 2047, so bin 0 can pass the word that carries ``phase_tlast``.
     - serious
     - One dump queue in arrival order. At most one lane dumps in a cycle,
       so no arbiter is needed.
     - Bench run ``workload``: back-to-back shots at BINS = 2,048 across the
       M-1 to 0 boundary for M = 8, 16 and 32, word order and
       ``phase_tlast`` against the model.
   * - 2
     - The latency budget had no reserve: counted port to port the path was
       one cycle longer than the edge table, queue wait at a shot boundary
       added two, and shared multipliers one more, 27 against 26.
     - serious
     - Latency defined port to port, two cycles of queue wait budgeted, four
       multipliers in the complex product, queue and output FIFO pass words
       straight through when empty. Worst case 23 of 26.
     - Every bench run prints ``FIGURE latency_cycles``; the limit holds the
       maximum over all runs to 26.
   * - 3
     - Settings loaded at shot start reach the back end about 20 cycles
       early, so a write of K and THRESHOLD in shot s changes the last words
       of shot s at different words, and the first-dump rule is judged on
       the wrong shot.
     - serious
     - Two settings sets loaded at shot start; each dump carries its set
       index and its priming and first-dump flags.
     - Bench run ``settings``: writes in mid-shot and in the last cycles of a
       shot, and the start-up across the 2M-shot boundary.
   * - 4
     - Disable, reconfigure and enable inside one shot never reaches the
       core, which keeps running on the old M and BINS without priming. A
       ``cfg_rst_n`` in mid-shot does the same.
     - serious
     - The core samples ENABLE every clock and stops at once. RUNNING stays
       high until the back end is empty. M, BINS and the table are locked
       while ENABLE or RUNNING is high (SLVERR). M and BINS are copied at
       the start.
     - Bench run ``reconfig``.
   * - 5
     - One-cycle events between the clocks are lost or doubled: a one-cycle
       ``clk`` pulse can fall between ``cfg_clk`` edges, and a one-cycle
       ``cfg_clk`` strobe acts at two ``clk`` edges.
     - serious
     - Events are counted or made sticky in their own domain, the other
       domain reads levels, and the clear is a level that the core acts on
       at its rising edge only.
     - Bench run ``events``: a short shot and a dropped word at each ``clk``
       phase, clears at both phases.
   * - 6
     - Short shots break the RAM spacing: three groups put one address on
       both ports of an accumulator RAM in one cycle, and very short shots
       return a bin to the back end before its state write-back.
     - minor
     - A short shot sets a sticky bit and restarts priming. The spacing is
       at least 22 cycles between reads of one address against 3 from read
       to write.
     - Bench run ``shortshot``.
   * - 7
     - THRESHOLD compared with a 41-bit squared magnitude needs two
       registers, which can load half old and half new at a shot start.
     - minor
     - One 32-bit THRESHOLD compared with the upper 32 bits of the sum.
     - Bench run ``fade``: THRESHOLD - 1, THRESHOLD and THRESHOLD + 1.
   * - 8
     - The SRAM input pins need about 1.0 ns of hold at the slow corner and
       0.4 ns at fast; a register a few um away gives about 0.35 ns.
     - minor
     - Hold repair at both corners, with room for delay cells beside the
       slices.
     - Placed and post-tree timing at both corners (``runs/``).
   * - 9
     - Clock pins at the middle of the south edge would land on the lane 1
       Q macro.
     - minor
     - Clock pins in the middle of the south row's open gap.
     - ``scripts/check_floorplan.tcl`` (pin sides and positions).
   * - 10
     - Metal5 straps in the band carry no rail current and take about 30%
       of the band's Metal5 tracks.
     - minor
     - Metal5 straps only over the macro rows; rails reach TopMetal1 by via
       stacks in the band.
     - IR-drop run and the global-route congestion map (``runs/``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - Nothing aligns the shot count with the laser modulator. With M = 8
       and ENABLE set in the modulator's shot 3, the block's shot 0 is the
       modulator's shot 4, the first harmonic is inverted and every phase
       step has the wrong sign. A restart after ``rst_n`` or a spurious shot
       start shifts it the same way.
     - serious
     - Input ``adc_sync`` marks the first shot of each modulation period. A
       run starts only at such a shot, which becomes shot 0; a sync at the
       wrong count or missing at a multiple of M sets ``SYNC_ERROR`` and
       restarts the run.
     - Bench run ``sync``: a free-running modulator with ENABLE set at every
       shot of its period, a spurious shot start, a missing and a misplaced
       sync.
   * - 12
     - The allowed skew between the ``clk`` and ``cfg_clk`` ports was in no
       constraint, so hold repair could leave a path such as
       ``DROP_COUNT`` to the read data register at zero slack, and a skew of
       0.3 ns would break it in the chip.
     - serious
     - Allowed port skew of 0.5 ns either way, added to the setup and hold
       uncertainty between the clocks in every mode.
     - ``constraints/`` and the sign-off timing run in both modes.
   * - 13
     - A dropped last word or a shot cut off before its last bin leaves the
       packet without ``phase_tlast``, and the next shot's words join it.
     - serious
     - A dropped word's ``phase_tlast`` moves to the newest word in the
       FIFO; a cut-off shot ends with an end word (``phase_tdata[25]``).
     - Bench runs ``backpressure`` and ``shortshot``.
   * - 14
     - Both forms of a crossing clear can erase unread events: a toggle is
       flipped back by ``cfg_rst_n`` alone, and a level of one ``cfg_clk``
       cycle acts at two ``clk`` edges.
     - serious
     - The clear is a level high for one ``cfg_clk`` cycle that resets to
       zero; the core clears at its rising edge only and counts an event in
       that cycle after the clear.
     - Bench run ``events``: a clear followed by ``cfg_rst_n`` alone keeps
       core status.

Review of the CORDIC change
---------------------------

The change from a running angle to direction bits was reviewed from the
requirements, the specification and the change alone. The old and new RTL
were simulated side by side on every cycle (3,384 words, shot boundaries,
first dumps and end words), the stage-15 step was compared with the
specification's running angle for every direction pattern under each
quadrant code (196,608 cases) and 200,000 random vectors, and eight bins were
run at the full slot rate for the state RAM spacing. None showed a
difference. The findings that held concern the text.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - The specification said that no register holds a bit that is constant
       by construction, but ``norm_x_q[23:22]`` are always zero and
       ``norm_y_q[22]`` always equals ``norm_y_q[23]``.
     - minor
     - The Latency section names these bits and says that synthesis keeps
       them.
     - The sign-off ``rtl`` check pairs them; they rest on its random
       cycles, not on the proof.
   * - 16
     - The RTL comment gave the direction bit as a clockwise turn, where it
       is set when ``Y`` is negative and the vector turns counterclockwise.
     - minor
     - Comment corrected.
     - Bench (every word against the model).
   * - 17
     - The specification said that each stage keeps the quadrant code,
       which travels only with the word's other fields (every second stage).
     - minor
     - Wording corrected.
     - Bench (every word against the model).

Review of the HOLD change
-------------------------

Revision 2 adds ``HOLD`` (release 1.1). The change was reviewed before its RTL
was written, from the requirements, the specification and the change alone,
by working through a fade on a first dump, ``HOLD`` written in the cycle
before a shot start and in the cycle after it, a dropped word while its bin
is held, and an end word. Those four cases hold. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - With the filter state written for a held word, the first word after a
       fade takes its step against the last faded vector. Three words of one
       bin, (1000, 0), (0, 10) and (1000, 0), with ``K`` = 0 and the middle
       one faded, end a quarter turn away from the first in revision 2,
       where revision 1 returns to it.
     - serious
     - None in revision 2. The change request asks for the filter state to
       be written as before, so the specification states the offset (Back
       end). Fixed in revision 3 (release 1.2), in which a held word leaves
       its bin's state unwritten.
     - ``test_revision_two_holds_faded_words_only`` and
       ``test_held_turn_returns_in_revision_three`` in the model's tests;
       bench run ``hold`` at revision 3, whose turn section brings the phase
       back after fades of one and three dumps.
   * - 19
     - The text said that an end word is never held because its fade flag is
       clear, without saying where the flag is cleared. Cleared only at the
       output, an end word with ``HOLD`` set would carry a stale phase.
     - major
     - The specification states that the flag is cleared where it is
       formed, at edge e+6.
     - Bench run ``hold``: an end word with ``HOLD`` set.
   * - 20
     - Bit 8 of ``K`` changes meaning between revisions. A write of
       0xFFFF_FFF5 reads back 0x5 in revision 1 and 0x105 in revision 2, and
       holds faded words.
     - major
     - The interface says that reserved bits should be written as zero, and
       that every write of ``K`` also writes ``HOLD``.
     - Bench runs ``reconfig`` (that write and its read-back) and ``hold``.
   * - 21
     - ``K`` named both the register and its shift field, so the low-pass
       could be read as a shift by the whole register value.
     - major
     - The register table names the fields, and the Back end section says
       that ``K`` is bits 3 to 0.
     - Bench run ``hold``: words with ``K`` = 0x101 against the model.
   * - 22
     - The list of revision 2's logic gave registers only, and left out the
       read data of ``K`` bit 8 and the ``INFO`` revision.
     - major
     - Both are in the list.
     - Bench run ``hold`` (reads of ``K`` and ``INFO``), and the sign-off
       ``equiv`` and ``rtl`` checks of the ECO netlist.
   * - 23
     - The change did not say whether the new flops are scanned, nor which
       chains grow.
     - major
     - The specification states the chains and the balance rule.
     - Chain walk and scan flush on the ECO layout.
   * - 24
     - Wording. The model was not named as covering revision 2, the latency
       table put the fade flag at e+15, the packet rule said that the phase
       advances for dropped words, and the ``HOLD`` meeting left out that
       only shots from shot M on load a settings set.
     - minor
     - Each corrected.
     - Bench run ``hold``.

Review of the state-hold change
-------------------------------

Revision 3 (release 1.2) leaves the state of a held word's bin unwritten. The
change was reviewed from the requirements, the specification and the change
alone, and its cases were worked through the reference model at revisions 1,
2 and 3, for single bins step by step and as full runs. These cases hold: the
three-word case of row 18 at ``K`` = 0, also at full scale, ``THRESHOLD`` = 0
(no word held) and 0xFFFF_FFFF (every word after the first dump held at phase
zero), a held word followed by an end word in the same shot, a run restarted
by a short shot and by ``ENABLE`` while a bin is held (every later word as in
revision 1), ``K`` changed from 0 to 15 during a fade, and the ``INFO`` value
and the writable bits of ``K``. ``cfg_rst_n``, ``rst_n``, ``HOLD`` written
across a shot start and a dropped held word were worked from the text only,
not run. The RTL and the testbench were not read. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - A held bin keeps its state, and its fade flag is judged on a low-pass
       taken from that state, so with ``K`` of 1 or more a bin can stay held
       for good. With ``K`` = 4 and ``THRESHOLD`` = 175, a bin at (1000, 0)
       that falls to (0, 0) for 30 dumps and comes back at (-1000, 0) keeps
       the state (308, 0) of its last word above the threshold. Every later
       word low-passes to (226, 0) and is held, to the end of the run, where
       revisions 1 and 2 leave the fade seven dumps after the input returns.
       The bin also stays held after a faded first dump ((10, 0), then
       (1000, 0), five faded words in revision 1), with ``HOLD`` set during a
       fade whose state was written with ``HOLD`` clear, with ``THRESHOLD``
       raised during a fade, at ``K`` = 15 (revision 2 leaves after 12,755
       dumps), and after a half-turn phase step with no fade at all. Full
       model runs lock at M = 8, and at M = 32 with three lanes. With the input
       20 dB above the threshold when it returns, 40% of return angles lock
       the bin at ``K`` = 4.
     - serious
     - Closed by revision 4 (release 1.3). The lock follows from the change
       as requested, so revision 3 keeps it and the specification states it
       with its release (Back end, and the interface's table of meetings).
       Revision 4 judges the fade of a word with ``HOLD`` set, other than a
       first dump, on ``(xI, xQ)`` in place of ``(yI, yQ)``, which keeps the
       row 18 fix and releases a held bin at its first word whose input is at
       or above ``THRESHOLD``, for any ``K``. The RTL carries ``x`` into
       stage 3 and switches the operands of the squares to it for such a word
       (specification, RTL freeze). Rows 29 to 33 are the findings of its
       review.
     - Model tests of row 25 in ``tests/test_model.py`` and the revision 4
       ``hold`` run's sections ``lock``, ``return`` and ``first``, whose
       checks in the case generator assert the release.
       ``test_held_bin_stays_held_until_hold_clears`` shows the lock of
       revision 3.
   * - 26
     - The step across a fade is wrapped to plus or minus pi, which the
       specification does not say, so a phase that turns by more than half a
       turn during the fade loses a turn. With ``K`` = 0, vectors of length
       1000 turning 0.15 turn per dump and words 3 to 7 faded by a raised
       ``THRESHOLD``, revision 1 ends at 1.35 turns, the true phase, and
       revision 3 at 0.35 turns, because the step of 0.9 turn from word 2 to
       word 8 wraps to -0.1 turn.
     - minor
     - The Back end section states that the step is wrapped, so the phase
       keeps its turn count only when it changes by less than half a turn
       between the last word that was not held and the next word.
     - None. The wrap is that of every step, which every bench run checks
       against the model.
   * - 27
     - The Back end section says that with ``HOLD`` clear every word and
       state is the same as in revision 1, which fails once ``HOLD`` has been
       set in the run. With ``K`` = 2 and ``THRESHOLD`` = 175, a bin at
       (1000, 0) falls to (0, 0), four words are held against the state
       (315, 0), and ``HOLD`` is then cleared with the input at (0, 1000).
       The first word with ``HOLD`` clear reads phase 0x84B2 and fade 0,
       where revision 1 reads 0xD11A and fade 1.
     - minor
     - The sentence is limited to a bin whose ``HOLD`` has been clear since
       its first dump of the run.
     - Bench run ``hold`` at revision 3, whose fade section clears ``HOLD``
       in mid-fade.
   * - 28
     - Wording. The State RAM section says that every word but a first dump
       or an end word writes the state, the RTL freeze section says that the
       model implements both revisions, step 9 is followed by a state write
       without exception, and "the held word itself is the same in both
       revisions" reads as equal words, where with ``K`` = 1 and
       ``THRESHOLD`` = 750 the words (1000, 0), (0, 0) and (300, 0) end held
       in revision 2 and unfaded in revision 3.
     - minor
     - Each corrected in the specification.
     - Bench run ``hold`` at revision 3 for the skipped state write.

Review of the input fade change
-------------------------------

Revision 4 (release 1.3) judges the fade of a word with ``HOLD`` set, other
than a first dump, on its input vector. The change was reviewed from the
requirements, the change and the revision 4 text of the specification and the
interface description, and its cases were worked through the reference model
at revisions 1 to 4, for single bins and as full runs. Every case below was
run again on the project's model at revision 4. These cases hold:

* Each case of row 25 is released at the first word whose input is at or
  above ``THRESHOLD``. A ``THRESHOLD`` raised during a fade above the level of
  the returning input keeps the bin held, as the rule says.
* In full runs of the lock plan at M = 8 and M = 32, with one, two and three
  lanes, no bin stays held from the return to the ``HOLD`` clear, where
  revision 3 keeps 49 to 95 bins. With the input 20 dB above ``THRESHOLD``
  at the return, revision 3 holds 96 of 360 return angles for good and
  revision 4 none.
* In 3,000 random single-bin sequences (``K`` 0 to 15, ``THRESHOLD`` from 0
  to 0xFFFF_FFFF, ``HOLD`` drawn for each word) every held word has its input
  below ``THRESHOLD``, and a bin with ``HOLD`` set only on its first dump
  gives revision 1's words and states.
* The thirteen release 1.0 cases give revision 1's words at revision 4. Only
  the reads of ``INFO``, and of ``K`` after the write of 0xFFFF_FFF5,
  differ. ``INFO`` reads 0x0004_0001 and 0x0004_0003 at one and three lanes.
* A faded first dump with ``HOLD`` set reads phase zero and the fade flag and
  writes its state. End words with ``HOLD`` set read phase and fade zero. The
  revision 3 ``hold`` case gives the same words at revisions 3 and 4 in its
  turn and fade sections, among them ``HOLD``, ``K`` and ``THRESHOLD``
  written mid-run, a shot cut short after held words and a run started again
  while bins are held.

``cfg_rst_n``, ``rst_n`` and a held word dropped at the output were worked
from the text only. Apart from the cost estimate in row 29, the RTL and the
testbench were not read, and latency, rates, scan chains and the ECO's cells
were not checked. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - With ``HOLD`` set, the fade flag of a word other than a first dump is
       clear whenever its input is at or above ``THRESHOLD``, also while its
       filtered vector, from which the phase step is taken, is below it. With
       ``K`` = 8 and ``THRESHOLD`` = 175, a bin whose first dump is (0, 0)
       (the run started inside a fade) and whose input then stays at
       (250, 250), level 244, keeps ``y`` = (0, 0) for good, because
       (250 - 0) >>> 8 = 0. Every later word reads fade clear and adds the
       step of the zero vector, 72,730 LSB (the sum of ``ATAN``), so the
       phase turns 0.277 of a turn a dump while the input stands still.
       Revision 1 flags each of these words and revision 3 holds them. After
       row 25's return, words 39 to 48 (numbered as in the specification,
       Back end) have levels of ``y`` from 0 to 167
       and none is flagged, and word 43 takes a half-turn step from
       (-20, 0). At ``K`` = 15 the same return gives 599 words in a row below
       ``THRESHOLD``, none flagged, where revision 1 flags its 599. In the
       full lock runs 82 to 123 words of each run have ``y`` below
       ``THRESHOLD`` after the return, and one of them is flagged.
     - serious
     - Closed by revision 5 (release 2.0). The behaviour follows from the
       change as requested, in which the fade of such a word is judged on
       ``x`` and a held word is defined by its flag, so revision 4 keeps it
       and the specification and the interface state it with its release
       (Back end, and the phase word). Revision 5 keeps the hold on ``x``,
       sets the flag when ``x`` or ``y`` is below ``THRESHOLD``, and holds a
       word only when ``x`` is. It changes the flags alone, and the meaning
       of the flag and of a held word. In the model every word after the
       ``K`` = 8 first dump is flagged and none is held, words 39 to 48 after
       row 25's return are flagged, and so are all 599 at ``K`` = 15. The
       phase steps are those of revision 4, so the phase in the ``K`` = 8
       case still turns and word 43 still takes its half-turn step, both now
       flagged. The flag covers the word's own ``y`` and not the stored state
       that its step is taken against, so the first word whose ``y`` is back
       at or above ``THRESHOLD`` can carry a clear flag with a step taken
       against a weak vector (specification, Back end). An ECO of release 1.3
       was estimated at some 870 cells from reading the RTL. Release 2.0 is
       built from RTL, which adds an operand register for ``y`` and the
       registers of its squares, clocked only for a word with ``HOLD`` in its
       set that is not a first dump, and a ``y`` fade bit that is ORed into
       the flag alone (specification, RTL freeze).
     - The revision 5 model tests (``tests/test_revision5.py``):
       ``test_faded_first_dump_at_k8_flags_every_later_word``,
       ``test_row_25_return_flags_the_weak_low_pass``,
       ``test_k15_return_flags_its_599_weak_words``,
       ``test_clear_flag_after_flagged_words_steps_against_their_state`` and
       the property tests over 3,000 random single bins and four random
       runs, in which no word with ``HOLD`` set and ``y`` below ``THRESHOLD``
       has a clear flag and none whose input is at or above it is held.
       ``test_open_row_29_clear_flag_on_a_weak_low_pass`` in the revision 4
       review tests keeps revision 4's flags, and bench run ``hold`` at
       revision 4 compares such words with the model (90 in its ``lock``
       section and 195 in its ``first`` section). At revision 5 bench run
       ``hold`` adds three sections in 64 bins each: ``opposite`` (row 25's
       return at ``K`` = 4, words 39 to 48 flagged, word 43's half-turn
       step), ``standing`` (the ``K`` = 8 first dump, every later word
       flagged and none held) and ``crawl`` (``K`` = 15, 599 flagged words in
       a row). The generator asserts the rule on every word of the run
       (Verification plan). It passed in run rtl-bench, and the faults
       ``flag_on_input_alone``, ``hold_on_low_pass`` and
       ``low_pass_squares_without_hold`` failed it in run rtl-faults, both on
       the branch at commit ``006c214``.
   * - 30
     - With ``HOLD`` set, ``THRESHOLD`` is compared with the unfiltered
       input, so the hold decision loses the noise gain of the low-pass,
       which passes 2^-K / (2 - 2^-K) of white input noise (1/31 at ``K`` =
       4). A ``THRESHOLD`` placed above the noise of ``y`` lies below that of
       ``x`` and holds few words of a fade. In the model, a bin with a signal
       of 150 at 0.522 turn and Gaussian noise of sigma 150 on each part of
       every dump (input SNR per dump -3 dB), ``K`` = 4 and ``THRESHOLD`` =
       10 runs 60 dumps with signal, 200 of noise alone and 120 with the
       signal back at its old angle. Revision 4 holds 27 of the 200 faded
       words and ends 1.01 turns from its phase before the fade. Revision 3
       holds 65 and ends within 0.01 turn. Over 30 such fades at each level,
       with the best ``THRESHOLD`` among those that hold at most 5% of the
       words with signal, revision 4 slips a turn in 17, 14, 14, 3 and 0
       fades at -3.0, +1.4, +4.3, +7.4 and +10.4 dB, revision 1 (no
       ``HOLD``) in 15 to 17, and revision 3, with ``THRESHOLD`` = 10, in
       none.
     - serious
     - Open. No fix fits the ECO, nor revision 5 (release 2.0), which holds
       the same words as revision 4 and keeps the limit. A power test on
       ``x`` cannot tell signal from noise once they overlap, and a test with
       the low-pass's gain that cannot lock needs a reference vector beside
       the filter state, about 40 more bits a bin, where the 64-bit state
       word (phase, ``yQ`` and ``yI``) is full. Release 2.0 keeps the state
       RAM macros of release 1.0. The specification and the interface state
       the limit (Back end, and the table of meetings). This is the trade
       against row 25. Revision 3 keeps the gain and can lock a bin, and
       revisions 4 and 5 cannot lock one and lose the gain. In the -3 dB
       fade above, revision 5 flags 170 of the 200 faded words, holds the
       same 27 and slips the same turn. A later revision with a wider state
       word could judge the fade on ``y`` and step from a stored reference
       vector.
     - ``test_open_row_30_hold_loses_the_noise_gain_of_the_low_pass`` in the
       revision 4 review tests, a characterization with fixed seeds that
       asserts the figures above, and
       ``test_row_30_fade_is_flagged_but_not_held`` in the revision 5 model
       tests for the -3 dB fade. No bench run, because the figures are the
       model's own.
   * - 31
     - ``HOLD`` cleared during a fade. With ``K`` = 4 and ``THRESHOLD`` =
       175, a bin at (1000, 0) for three dumps falls to (0, 0), with ``HOLD``
       set up to word 32 and clear from word 33. Revision 4 holds words 3 to
       32 against the state (1000, 0), and from word 33 ``y`` decays from it,
       so words 33 to 50 read fade clear with an input of zero. Revision 3
       kept (308, 0) and flags from word 33, revision 1 from word 21. This
       extends row 27 from one word to a whole decay.
     - minor
     - The interface's table of meetings states it. The bin low-passes from
       its last word that was not held, and its words read fade clear for
       about ``2^(K-1) * ln(|s|^2 / (512 * THRESHOLD))`` dumps (19 by this
       rule, 18 in the case above), where ``s`` is the kept state. The
       phase moves little, because ``y`` moves from the strong state by
       2^-K of the input a dump. The fix of row 29 would not change it,
       because ``HOLD`` is clear.
     - ``test_row_31_hold_cleared_during_a_fade`` in the revision 4 review
       tests.
   * - 32
     - The revision 3 ``hold`` case cannot be built at revision 4. With its
       faded shots chosen on the levels of ``y``, the generator's check of
       the first section stops, because words with ``HOLD`` set now fade on
       ``x``. With them chosen on the larger of both levels, the lock
       section's check stops, because no bin stays held from the return to
       the ``HOLD`` clear (0 of 64, where revision 3 keeps 49).
     - minor
     - Fixed in the case generator at revision 4. It chooses faded shots on
       the larger of both levels, turns the ``lock`` section into a release
       check (at least 48 bins released, 32 of them at a word that revision
       3 holds, each at its first word whose input is at or above
       ``THRESHOLD``) and adds the ``return`` and ``first`` sections
       (Verification plan). The check of flags that the fix of row 29 would
       add is not in it, because that row is open.
     - The generator's own checks when it writes the revision 4 cases,
       ``test_revision_four_releases_the_bins_of_each_section`` in the
       model's tests, and bench run ``hold`` at revision 4, with its
       sections ``turn``, ``fade``, ``lock``, ``return`` and ``first``.
   * - 33
     - The specification said that at ``K`` = 0 revision 4 gives the words
       and states of revision 3, which holds only for a bin that has had
       ``K`` = 0 since its first dump. With ``HOLD`` set and ``THRESHOLD`` =
       175, a bin at ``K`` = 4 runs row 25's fade and return, its input then
       turns from 180 to 72 degrees at -0.005 turn a dump, and ``K`` is
       written 0 for the last 10 dumps. Revision 3 stays held at (308, 0)
       through most of the turn and ends at 0x00CCC8, revision 4 follows the
       turn and ends at 0xFCCCE6, a turn away.
     - minor
     - The sentence is limited to a bin whose words have all had ``K`` = 0
       since its first dump of the run (specification, Back end).
     - ``test_row_33_k0_gives_revision_three_only_from_the_first_dump`` in
       the revision 4 review tests (this case, and 500 random single-bin
       sequences at ``K`` = 0 with ``THRESHOLD`` and ``HOLD`` drawn for each
       word), and ``test_revision_four_at_k0_is_revision_three`` in the
       model's tests (full runs).

Review of revision 5 and the release 2.0 plan
---------------------------------------------

Revision 5 (release 2.0) also flags a word with ``HOLD`` set, other than a
first dump, when its low-pass ``y`` is below ``THRESHOLD``, and still holds it
on its input alone. Release 2.0 builds the block again from RTL with spare
cells and a clock tree shaped against a clock-path slew limit, and the ECO
chain leaves the tree. The change was reviewed from the requirements, the
release 2.0 plan, the specification at revision 5 (with its sections Clock
trees and Spare cells) and the interface description. Its cases were worked
through the reference model at revisions 1, 3, 4 and 5 for single bins, and
the revision 5 model tests and the revision 4 review tests were run again.
These cases hold:

* Row 29's three cases flag as the specification says, with the words, phases
  and states of revision 4. ``THRESHOLD`` = 0 flags nothing, and
  0xFFFF_FFFF flags every word and holds every word after the first dump at
  phase zero.
* At ``K`` = 0 the flag of revision 5 equals that of revision 4 on every word
  (26,541 words of 2,000 random single bins with ``K`` drawn for each word),
  because ``y`` equals ``x``.
* In 3,000 random single bins and four random runs, with ``K``, ``HOLD`` and
  ``THRESHOLD`` written in mid-run, a short shot with its end word and a new
  start, every word follows the rule, and with ``HOLD`` clear the words are
  those of revision 1.
* The back-end RTL forms the ``y`` test only for a word with ``HOLD`` in its
  set that is neither a first dump nor an end word (``rtl/pgc_backend.v``
  lines 478, 479 and 539), ORs it into the word's flag alone (line 712) and
  keeps the hold on the input test (line 258). Its ``THRESHOLD`` is read at
  stage 8, well before the next load of the same settings set.
* The slew limit's arithmetic holds, and the clock-tree check's tables of the
  release 1.0 and 1.3 layouts hold ten pins each over 0.17 ns at slow. In two
  trial clock-tree stages with the shaping (rev4base, and spares-trial
  without the spare flops of grid row 0) the port buffer, 76 gate buffers
  and 21 or 30 repeated clock nets went in. In spares-trial every SRAM clock
  pin found a leaf with a free load, the farthest 130 µm away.
* In spares-trial the spare check, run on a copy of its database with one
  gate removed and one input opened, reports those two faults and nothing
  else, and finds the farthest standard cell 246.1 µm from a cluster. Chains
  0 to 6 hold 595 or 596 flops, and the scan flush passes through all eight
  chains.

The trial runs are placements and clock-tree stages of the revision 4 netlist
with versions of the release 2.0 flow scripts, spares-trial with the clusters,
nospares without them and rev4base with the tree shaping. They are not yet
recorded in ``runs/``. Figures on release 1.0's layout come from read-only
OpenROAD sessions on the final database of run sign-10, which applied the
flow's procedures in memory. The physical flow was
not run, and no release 2.0 layout exists yet, so no slew, skew, insertion,
scan or power figure of release 2.0 was measured. The testbench, the case
generator, the planted faults and the ``hold`` cases were not read, the RTL
was read but not simulated, and resets, latency and rates were not checked.
The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - With ``HOLD`` set, a flagged word whose input is at or above
       ``THRESHOLD`` is not held and writes its weak ``y`` as the state, and
       the next word whose input and ``y`` are both at or above
       ``THRESHOLD`` carries a clear flag with a step taken against that
       state. In row 25's return (``K`` = 4, ``THRESHOLD`` = 175) words 44
       to 48 are flagged and keep the phase, and word 49 is clear and steps
       against (-293, 0), level 167. A bin held through a fade ((1000, 0)
       three times, (0, 0) five times, then (1000, 0)) shows the same flags
       and phases, and its clear word steps against the kept (1000, 0), so a
       host cannot tell the two apart. In row 30's 30 fades at -3 dB
       (``K`` = 4, ``THRESHOLD`` = 10) revision 5 has 147 such words,
       revision 4 has 4,865, revision 1 has 152 and revision 3 one. With
       ``K`` = 0 and ``HOLD`` set from the first dump, it happens only after
       a faded first dump.
     - minor
     - Accepted for release 2.1, whose words must equal those of revision 5
       bit for bit, so the flag cannot also judge the stored state in this
       release. It was measured in the model over the crawl section of the
       revision 5 ``hold`` run, 64 bins at ``K`` = 15 and ``THRESHOLD`` =
       175. Each bin has one first clear word after flagged words, and each
       of the 64 steps against (-299, 0), level 174. The stored level is 0.994
       of ``THRESHOLD`` (0.999 in amplitude) at the minimum, the median and
       the maximum, so all 64 lie below ``THRESHOLD`` and none below half of
       it. Against the turn of the exact input since the word that wrote the
       state, every step is 0 LSB. The stored vector is weak by one LSB of
       level and points along the input, so the clear flag marks no wrong
       step here. The phase of these words stands 14,388 LSB (0.055 turn)
       past the half-turn of the input, from two steps of the zero vector
       that flagged words took as ``y`` passed (0, 0). A state far below
       ``THRESHOLD`` is still possible, as in row 29's ``K`` = 8 case when
       its input jumps to (100000, 0), whose clear word steps against
       (0, 0), and the specification and the interface state it. The crawl
       is the mildest section. Measured the same way but not asserted by a
       test, the lock section has 60 such words with stored levels from 0.32
       to 0.996 of ``THRESHOLD`` and clear steps of up to 0.082 turn while
       the input stands still, the first section 47 words from 0.44 to 0.97
       with exact steps, and row 30's noisy fades 147 words from 0.3 to 0.9
       with steps of up to 0.058 turn (median 0.013). Judging the stored
       state needs a third pair of squares, as for ``y``, which is left to a
       later revision.
     - ``test_row_34_crawl_clear_words_step_against_a_state_just_below_threshold``
       in the revision 5 review tests, which measures the crawl section and
       asserts the figures above, and
       ``test_open_row_34_clear_flag_steps_against_a_weak_state`` and
       ``test_open_row_34_at_k0_only_a_faded_first_dump_leaves_a_weak_state``
       for the cases of the finding.
   * - 35
     - The flow's route ECO stage measures a delay cell's output net, and the
       point it moves the cell to, from the outlines of the loads
       (``flow/delay_cells.tcl`` lines 20 and 43), so a delay cell that
       drives an SRAM pin is measured to the macro's centre, at least 168 µm
       away, and is moved into the macro. The stage then stops with an error
       (``flow/route_eco.tcl`` line 60). On release 1.0's layout 186 delay
       cells drive one SRAM pin alone, 139 of them within 30 µm of it, and
       all 186 are measured over 30 µm and moved inside a macro outline.
       Measured to the pins, 404 of the 1,654 delay cells drive more than
       30 µm and 194 still do after the move, because 142 of them are fed by
       another delay cell, which then drives the long wire, and 99 have
       loads more than 30 µm apart. After the clock-tree stage of
       spares-trial, 316 of its 1,339 delay cells stand within 40 µm of an
       SRAM pin edge.
     - serious
     - Fixed. Lengths and load centres are taken from the pins. Only the
       delay cells that the stage's own hold repair adds move, a chain
       settles in two passes from its load end, and a delay cell whose loads
       lie further apart than 30 µm gets a ``sg13g2_buf_2`` beside it that
       drives them. The repair after the clock tree does the same. On the
       clock-tree database of the first release 2.0 trial, 403 cells moved
       and 86 were buffered, leaving no output net over 100 µm (67 µm the
       longest).
     - The routed layout's repair fails on a new delay cell that drives more
       than 100 µm (``flow/route_eco.tcl``). The release 2.0 run's figures
       are in its run record.
   * - 36
     - The scan target of 73.1 mm, release 1.0's path, cannot be met with
       the spare flops in the chains. The chains measure 80.05 mm in
       spares-trial and 73.06 mm in nospares. Ordered again on spares-trial's
       own positions by the stitch's rule, which reproduces its 80.05 mm
       within 0.1%, the chains measure 73.60 mm without the 120 spare flops,
       so the spares cost 6.4 mm, and the hops over 200 µm rise from 13 to 32
       (the longest 541 µm, to ``spare_5_8_flop1``). Inserting each spare
       flop at its cheapest hop would cost 8.0 mm, so the cost lies in the
       clusters' positions and not in the order. Revision 5's 159 added
       flops come on top and were not placed.
     - serious
     - Fixed by taking the spare flops out of the chains, with ``SCE`` tied
       low beside ``D`` and ``SCD`` (Spare cells). The stitch leaves them
       alone and the chain walk does not count them. Revision 5's flops
       still lengthen the path, which the run record gives with its cause.
     - The chain report and the run record of the release 2.0 run.
   * - 37
     - The Spare cells section says that a fix of a few dozen gates finds
       three or four clusters within reach (250 µm). In spares-trial 1,786
       of the 54,659 standard cells have one cluster within 250 µm, 43,567
       have two, 8,905 three and 401 four or five. Release 1.1's fix, the section's
       example, took 25 multiplexers, 8 flops and 15 other gates in the back
       end. At two multiplexers a cluster, its multiplexers come from 13
       clusters, which a back-end cell finds within 656 µm (median, and
       1,024 µm at worst), and its flops from four clusters within 326 µm.
     - serious
     - Fixed in part. Each cluster holds six ``sg13g2_mux2_1``, so 1.1's
       multiplexers come from five clusters, and the section gives the count
       within reach from the trial (two for most cells). The grid is not
       finer over the back end, and the spare check reports the farthest
       cell only, not the count of clusters within reach.
     - The spare check's report of the release 2.0 run, with the count of
       clusters within reach added.
   * - 38
     - The Clock trees section sets release 2.0 targets for each clock's
       spread (0.40 ns), the ``clk`` mean arrival (2.70 ns) and the latest
       register arrival (2.95 ns), and ``make signoff`` enforces none of them.
       ``CLOCK_TREE_SKEW`` and ``CLOCK_TREE_INSERTION`` are empty in
       ``scripts/clock_tree.mk`` (lines 30 and 31) and set nowhere, so
       ``scripts/check_clock_tree.tcl`` skips both limits (lines 356 and
       359), and no code compares the mean arrival with a limit.
     - minor
     - Fixed in part. ``scripts/clock_tree.mk`` gives the check the spread
       and latest-arrival targets of 0.40 and 2.95 ns, and it reports a
       missed target. It does not fail on one, because the release 2.0 plan
       asks for the figures against release 1.3's, and the first layout
       missed the spread (run record).
     - The clock-tree check in ``make signoff`` once the limits are set. Its
       failure check (``clock-tree-check-fails``) covers the slew limit only.
   * - 39
     - The spare flops take ``clk`` in every cycle, and nothing in the plan
       counts them against the workload target of 73.21 mW plus 2% (1.46 mW
       of margin). Their 120 clock pins alone take 0.30 mW at typical
       (0.021 pJ of internal energy a cycle and 2.9 fF each in the typical
       Liberty, at 100 MHz and 1.2 V), a fifth of the margin. In the trial
       clock-tree stages they raise the register tree's sink clusters from
       235 (nospares) to 291 (spares-trial) and the mean ``clk`` arrival at
       slow from 2.442 to 2.532 ns.
     - minor
     - Fixed in release 2.1. Run measure-1 put the spare flops' clock pins
       at 0.56 mW on release 2.0's layout. Each cluster's flops now stand
       behind a clock gate whose enable is ``flop0``'s own output, since a
       tied enable would leave them unclocked for the timer; ``SCE`` is tied
       low, so ``test_mode`` does not open it, and the flops stay outside
       the chains. An ECO that uses a spare flop moves the enable to the
       cluster's high tie.
     - ``make clock-power`` on release 2.1's layout (spare flops' clock
       pins 0 mW) and ``make spare-cells-check`` with its failing and
       opened cases (run sign-14).
   * - 40
     - After the fold the release table must name, for each of releases 1.0
       to 1.3, a commit that rebuilds and signs it off. At ``dbf710e``, the
       commit of release 1.3, ``make signoff`` runs the four sign-offs side
       by side, which ran out of memory in run sign-10, where release 1.2
       passed only alone (sign-10b). The recipe that runs two at a time
       (``07fde9e``) has not run whole, so no recorded run rebuilds and signs
       off the four releases in one ``make signoff``.
     - minor
     - Closed in two runs at ``dbf710e``, not in one. In run sign-10,
       ``make signoff`` in a fresh clone of ``dbf710e`` rebuilt the four
       layouts, whose DEF and netlist equal those of runs sign-9 and eco-3
       byte for byte, and sign-off passed on releases 1.0, 1.1 and 1.3. The
       kernel stopped the release 1.2 run for want of memory, and that
       configuration passed alone on the same layout in the same clone (run
       sign-10b). The release table names ``dbf710e`` for release 1.3 with
       both runs. No single ``make signoff`` has passed all four, and the
       recipe that runs them two at a time (``07fde9e``, also at
       ``0e9150d``) has not run whole. From the fold (``5955cf1``) on,
       ``make signoff`` builds and signs off release 2.0 alone. Run sign-11
       ran it whole in a fresh clone at ``5955cf1`` in 112 minutes, with
       SIGNOFF PASS and every own check passed.
     - Runs sign-10 and sign-10b (releases 1.0 to 1.3 at ``dbf710e``) and
       sign-11 (release 2.0 at ``5955cf1``), and their records. No run
       covers the four releases in one ``make signoff``.
   * - 41
     - Wording. The Clock trees section and the comments of both mode
       constraints say that no pin of the release trees slowed by less than
       1.18 times from typical to slow. On release 1.3's layout the least
       ratio is 1.179 (167.6 against 142.2 ps, at a buffer on the net of the
       back end's stage 4 clock gate), so 0.17 ns at slow bounds a tree pin
       at 144.2 ps at typical. The pins with the least ratios are on gate
       output nets, which release 2.0 changes with a buffer after each gate.
     - minor
     - Fixed. The section and both comments give 1.179, and the section
       says that the typical limit rests on the check at typical.
     - The clock-tree check at typical on the release 2.0 layout.

Review of the release 2.1 plan
------------------------------

Release 2.1 recovers power and timing on the revision 5 design with its
behaviour unchanged. The plan of run measure-1 was reviewed from the
requirements, the specification and that record, with the working tree's RTL,
flow scripts and lockstep script read to build the cases. The review ran
Icarus benches of ``pgc_stream_out``, the register lockstep on patched RTL,
the spare check on a copy of release 2.0's layout with the spare gates added,
and projections of sign-off's own arrivals and slacks on release 2.0's
layout. The flow was not run. These cases hold:

* The spare gate is shut in the functional, shift and capture modes, the scan
  flush and the four-state check do not reach it, and it passes at most one
  edge after power-up. Its enable's hold check is safe, since the enable is
  launched through the same gate. The low ties still number six, the last
  with eight loads.
* Each of the five RTL enables equals the old load condition in every cycle
  of the functional mode, across the asynchronous and synchronous resets,
  their release and CLEAR.CORE. With ``test_mode`` high the gated registers
  load in every cycle, and nothing in the specification, the scan flush, the
  four-state check or sign-off's modes depends on them holding.
* The new enables have 10 to 20 ns to settle, so the gates' earlier clock
  pins cost no setup that matters.
* Leaf buffers of ``sg13g2_buf_8`` meet the slew limit, and in the trial
  clock-tree stages the mean arrival moved by 3 ps.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - Chains ahead of early gates, fitted on the gates' mean arrivals,
       cannot take the ``clk`` spread to 0.40 ns. On sign-off's arrivals of
       release 2.0, with every gate more than 0.06 ns early moved exactly to
       the free mean (2.637 ns), the spread is still 0.437 ns (2.432 to
       2.869 ns): stage 5's mean is 0.053 ns early, under the threshold,
       with four registers at 2.432 to 2.442 ns, and the trace pipe's
       ``valid2_q`` behind a repeater arrives at 2.869 ns, 77 ps after any
       other register. Several gates spread 0.15 to 0.29 ns inside.
     - serious
     - Open. On the revision 5 netlist with the five new gates the gated
       branches also arrived up to 0.47 ns late, so the flow now also takes
       a late gate's clock from higher in the tree before the chains are
       fitted. The extremes and the inner spread of a gate are not sized,
       and the late end (``valid2_q``, the stream output's entries) stays:
       the release layout spreads 0.833 ns, with the latest register at
       3.281 ns (run sign-12), and both stand in ``signoff/pending``. The
       trials of run recover-1 narrowed the bulk of the arrivals to 0.24 ns
       without moving the extremes.
     - The clock-tree check on the release 2.1 layout (run sign-12).
   * - 43
     - The routed layout's repair rounds kept the last round even when it was
       worse. With release 2.0's figures, round 1 ends at +0.254 ns and round
       2 at +0.359 ns, under the 0.37 ns target, so round 3 runs; if its
       routing loses as much as round 1's (0.232 ns), the stop rule keeps
       about +0.30 ns and leaves +0.359 ns unused in round 2's database.
     - serious
     - Fixed. The stage keeps the round with the best extracted setup, stops
       when a round gains less than 0.01 ns on that best, and fills the best
       round's layout in a session of its own (``flow/route_eco_fill.tcl``).
     - The stage's log of each round and the round kept, in the release
       2.1 run.
   * - 44
     - The register lockstep does not show that each new enable equals the
       old load condition. With the saturation term removed from the drop
       counter's gate the lockstep still passes all twelve runs, which drop
       at most about 71 words, while a bench that starts both counters at
       0xFFFF_FFFD sees the new one wrap. A difference that needs
       ``test_mode`` high, or any other state the runs never reach, passes in
       the same way.
     - minor
     - Fixed for the saturation. The drop counter has its own bench against
       release 2.0's RTL from a preloaded state, seen to fail on the gate
       without the term. The documents call the lockstep a simulation over
       the twelve runs. No proof of the five enables was made.
     - ``tests/test_drop_counter.py`` (both tests) and ``make
       register-lockstep``.
   * - 45
     - Opening a spare gate as the integration notes say (GATE to the
       cluster's high tie) makes the spare check fail, and ``make signoff``
       runs that check. The same holds already for any used spare cell,
       whose outputs are then connected.
     - minor
     - Fixed for the gate. The check accepts a gate whose GATE is on its
       own cluster's high tie and counts it as opened. Connected outputs of
       a used spare cell still fail the check, until an ECO gives it a list
       of used cells.
     - ``make spare-cells-check-opened``, in CI and in ``make signoff``.
   * - 46
     - The specification, the interface and the integration notes still
       said that ``test_mode`` opens every clock gate (the spare gates' SCE
       is tied low), left the five new gates out of the gated groups, and
       described the trace stages' own chains instead of the release 2.1
       tree corrections.
     - minor
     - Fixed in the three documents.
     - The documents against ``flow/clock_tree_repair.tcl`` and the RTL.

Revision 6 (release 3.0)
------------------------

Revision 6 mends three faults of revision 5: a 64-cycle pause of the
receiver lost a word at 81 of 128 starts, a table write cut by ``cfg_rst_n``
could leave an entry half-written, and products whose parts are 0 or -1 were
not normalized. The change (an 18-word FIFO, the reset latch and synchronous
resets, the shift of 39) was reviewed from the requirements, the
specification, the interface and the integration notes, with the RTL read
and simulated to build the cases. The review ran zero-delay Icarus sweeps
of both resets at every 0.5 ns of a clk and a ``cfg_clk`` cycle, FIFO arrival
models at every ``BINS`` from 64 to 2,048 with random idle cycles, and
OpenSTA on a small netlist with the project's reset constraints. Neither
the flow nor sign-off was run. These cases hold:

* The edge counts of the specification's Resets section and the interface
  rows on ``cfg_rst_n``, ``CLEAR.CORE``, status reads and the first cycle
  after a reset match the RTL at every offset of the sweeps, and the minimum
  reset lengths leave every register in reset for three edges of its clock.
* The port masks only run ahead of the logic: they can hide a handshake
  but never show one that the logic misses, and every valid and ready port
  is low during its reset.
* SRAM controls come only from registers with a synchronous reset, and the
  ``test_mode`` bypass behaves as documented.
* 18 words is the most that reach the FIFO in the 65 edges of a pause at
  every ``BINS``, in both alignments with the back end's slots, and the full
  and drop rules, the move of ``phase_tlast`` and the pointer wrap at 17
  entries are right.
* The shift of 39 keeps the CORDIC data within 24 bits and changes no other
  product.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 47
     - The table and setting gates still took their enables from the AXI
       inputs. A master that drops its valid signals 0.1 ns after a
       ``cfg_rst_n`` fall 0.15 ns before the handshake edge moved the
       ``TABLE[5]`` gate enable 50 ps before the edge, so the entry could
       keep a mix, and ``GAIN``'s gate did the same. A master that holds its
       valid signals still wrote the table after falls 19.5, 12 and 8 ns
       before the edge, where the interface said that nothing changes.
     - serious
     - Fixed. The slave takes each request into registers at the edge that
       raises its ready signal, and the handshake acts on them with the
       latched reset alone, so a write acts exactly when the latch still
       passed a high reset at its handshake edge. The interface row states
       that outcome for both kinds of master.
     - ``tests/test_reset_phase.py`` (writes cut at every offset of the
       last ``cfg_clk`` cycle, valid signals held or dropped);
       ``make reset-reach``.
   * - 48
     - Nothing timed the half period that the latch rests on. The timer
       launches a latch's paths at its opening edge with the full period,
       and does not time a reset through the synchronizer's reset pin, so
       a path of 8.37 ns from the latch passed though an assertion passing
       the latch just before the clk fall reaches its register after the
       next edge.
     - minor
     - Fixed. The paths from both latches are bounded by ``set_max_delay``
       to 5.0 ns, half a clk period. The timer subtracts the 0.8 ns between
       the clocks from the bound itself.
     - Sign-off's setup check on the release 3.0 layout, whose functional
       mode carries the bound.
   * - 49
     - The documented edge counts switch exactly at an edge, but a fall at
       the latch's closing edge, or between the ``clk`` and ``cfg_clk``
       edges that the port skew allows, can take either count.
     - minor
     - Fixed in the specification, which gives these bands.
     - None; the testbenches keep their falls out of the bands.
   * - 50
     - No test dropped a reset while ``clk`` is low, the branch that the
       latch adds, though the requirements ask for the resets to be tested in
       each cycle of a transfer between clocks.
     - minor
     - Fixed. A zero-delay bench drops both resets at every nanosecond of a
       cycle and checks the edge at which registers take them, the ports and
       the writes that a reset cuts. It fails with the latch taken out.
     - ``tests/test_reset_phase.py``.
   * - 51
     - The FIFO derivation in Sizes and margins counted 16 words at the
       steady rate, but the 65 edges from the first word of a pause to the
       edge after it hold 17 (A, A+4, ..., A+64).
     - minor
     - Fixed in the specification. The depth of 18 words stands.
     - ``tests/test_fifo_pause.py``.
   * - 52
     - ``make reset-reach`` accepted any output port as an end, so a reset
       ANDed onto ``phase_tdata`` or ``s_axil_rdata`` passed, and it walks
       only from the synchronizers, so it could not see row 47's path.
     - minor
     - Fixed in part. The check allows only the valid ports (and in
       revision 6 the ready ports) and fails if one of them is not
       reached. It still does not walk
       from the AXI inputs; row 47 rests on its bench.
     - ``make reset-reach-data-port-fails``.

Revision 7 (release 3.1)
------------------------

Revision 7 mends one fault of revision 6, found on the release 3.0 RTL in a
zero-delay simulation of a table write cut by ``cfg_rst_n``. The change was
checked by the Icarus benches of ``tests/test_cut_handshake.py`` and
``tests/test_reset_phase.py``, by ``make reset-reach`` with its three
failing cases, by OpenSTA on the floorplan of a first version (row 54), and
by the flow and sign-off of release 3.1 (run records in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 53
     - The ready outputs took the synchronizer's output and fell at once,
       while the handshake acted on the latched reset. A ``cfg_rst_n`` fall
       in the last half clk cycle before a handshake edge left the master
       with no handshake, and the write still acted: ``TABLE[19]`` took
       0x12E3 for a master that never repeated the write, a cut ``CTRL``
       write raised ``ENABLE`` for two clk cycles, and a cut ``CLEAR.CORE``
       write cleared the core status with no response. The interface had
       stated that outcome, which weakened the AXI4-Lite rule that a slave
       acts only on a completed handshake.
     - serious
     - Fixed. The three ready outputs take the latched reset, so a master
       that keeps its valid signals to its next edge sees the handshake
       exactly when the request acts. The interface row states again that a
       request without a handshake changes nothing and gives the edge from
       which the ready signals are low.
     - ``tests/test_cut_handshake.py`` (a ``TABLE`` and a ``CLEAR.CORE``
       write after falls 1 to 19.5 ns before the handshake edge; 26 of 46
       cases fail on the release 3.0 RTL); ``tests/test_reset_phase.py``
       (the edge at which each ready output falls);
       ``make reset-reach-ready-port-fails``.
   * - 54
     - With the configuration latch open while ``clk`` is high, as in
       revision 6, a ready output that takes it changes at the ``clk`` edge
       in the middle of a ``cfg_clk`` cycle and must be low 8.0 ns before the
       next one, 1.2 ns after the edge once the 0.8 ns between the clocks is
       taken, while the latch that opens at a ``cfg_clk`` edge needs 0.55 ns
       of hold at the port. Both bind the same path, and a delay that meets
       the setup at the slow corner misses the hold at the fast corner
       (floorplan of ``06d3505``, ideal clocks: +0.215 ns setup, -0.054 ns
       hold, before latency and borrow).
     - serious
     - Fixed. The configuration domain is clocked by ``cfg_clk`` alone, so
       its latch opens with ``cfg_clk``. Its paths, the ready outputs
       included, are bounded to 10.0 ns, half a ``cfg_clk`` period, and the
       hold at the port is against the same clock. A fall while ``cfg_clk``
       is low now reaches the configuration registers one edge later, where
       revision 6 did so only in the last half clk cycle.
     - Sign-off's setup and hold checks on the release 3.1 layout;
       ``tests/test_reset_phase.py`` (edge counts).
   * - 55
     - Revision 7's configuration latch, open while ``cfg_clk`` is high, holds
       a ``cfg_rst_n`` fall that comes while ``cfg_clk`` is low until the next
       ``cfg_clk`` edge, and the registers sample the latch's old value there,
       so they take the fall a whole ``cfg_clk`` cycle after revision 6 did. A
       ``cfg_rst_n`` driven from logic clocked by ``clk`` falls just after a
       ``clk`` edge at which ``cfg_clk`` falls every other cycle. The bench's
       ``resets`` run drops it so after edge 5913 and expects the registers at
       edge 5914: sign-off's gate-level simulation of both netlists fails at
       edge 5936 (run sign-20), and a write waiting for its handshake at such
       a fall sees its ready signals still high at the next ``clk`` edge. The
       latch's closing edge plays no part. The RTL passes because its latch
       is an ``always`` block, which gives a flip-flop that samples at the
       latch's opening edge the new value.
     - serious
     - Fixed in revision 8. Every reset latch is the kit's cell, instantiated
       in the RTL. The configuration latch is open in the high half of ``clk``
       after the middle edge (``clk_mid``), so the registers take a fall at
       the edges of revision 6, and the ready outputs take it ANDed with a
       latch open while ``cfg_clk`` is high, so that the middle edge and the
       handshake edge launch their reset along paths of their own and the
       timing of row 54 can be met at both corners.
     - ``tests/test_reset_latch.py`` (the bench's ``resets`` run on the RTL
       fails at edge 5936 with revision 7's latch and ready outputs;
       ``reset_wait_tb.v`` fails 4 of 8 cases on revision 7); sign-off's
       ``gatesim`` check on the release 3.2 netlists.

Revision 8 (release 3.2)
------------------------

Revision 8 mends row 55. The change was checked by the Icarus benches of
``tests/test_reset_latch.py``, ``tests/test_reset_phase.py`` and
``tests/test_cut_handshake.py``, by the sign-off bench's runs on the RTL, by
``make reset-reach`` with its three failing cases, by OpenSTA on the
synthesised netlist, and by the flow and sign-off of release 3.2 (run records
in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 56
     - A first version of revision 8 gave the ready outputs a second latch on
       ``clk_mid`` beside the configuration logic's own. Both close at the same
       edge from the same net, so a fall inside their closing windows could
       reach one and not the other, and a write could then act while the
       master saw no handshake.
     - minor
     - Fixed before layout. The ready outputs take the logic's latch itself.
     - Nothing; a simulation without delays cannot reach the window.
   * - 57
     - Revision 7's bound of 10.0 ns from the configuration latch to the
       ready outputs was meant to leave 1.2 ns after the latch opened, but on
       a port the timer subtracts the output delay from a bound and not the
       0.8 ns uncertainty between the clocks, so it left 2.0 ns.
     - minor
     - Fixed. The bound from the configuration latch to the ready outputs
       is 9.2 ns, which gives 1.2 ns (OpenSTA on the synthesised netlist).
     - Sign-off's setup check of the release 3.2 layout at the ready
       outputs.
   * - 58
     - The latch that takes ``cfg_clk``'s level for the ``clk_mid`` gate
       closes at a falling edge of ``clk``. In the shift mode both clocks run
       at 40 ns from the tester and fall together, so its input raced its
       closing edge (-0.189 ns of hold in the clock tree stage of run
       sign-21), on a path that the repairs may not touch.
     - minor
     - Fixed. In ``test_mode`` the gate is held open and the latch takes a
       constant (``cfg_clk & ~test_mode``), which the shift mode's case
       analysis holds.
     - Sign-off's hold check in the shift mode on the release 3.2 layout.
   * - 59
     - With both corners loaded, OpenSTA gives the generated clock
       ``clk_mid`` one latency at both corners (2.828 ns at slow and at fast
       on the clock tree of run sign-22 at ``6759190``, below the 3.625 ns of
       the gate's own clock pin), while a session with the slow corner alone
       gives 3.756 ns. The clock-tree repair placed the configuration latch
       by that figure, about 1.0 ns after the mean arrival of ``cfg_clk``, so
       the ready outputs' launch at the middle edge would have reached the
       master about 0.86 ns late while the bound counted from the latch's
       clock pin passed.
     - serious
     - Fixed in the flow. The repair places the ``clk_mid`` gate by its own
       clock pin, which carries ``clk``, at the ``cfg_clk`` mean less the
       gate's delay. Open: the flow's and sign-off's timing of the paths
       from the configuration latch rests on the timer's ``clk_mid``
       latency, which is right at slow on the release 3.2 layout only
       because the latch now sits near that figure.
     - The clock-tree repair's report and a session of OpenSTA with the slow
       corner alone on each layout (run records).
