OKANOGAN-PGC verification
=========================

The block is verified at its top level by one self-checking testbench
(``tb/okanogan_pgc_tb.sv``) against a bit-exact reference model
(``model/pgc_model.py``). The model generates each test's stimulus and the
words it expects into ``tests/cases``, and the testbench plays the stimulus,
checks every word and every register read, and measures latency and
throughput. The testbench is written from the specification and the interface
description only.

Reference model
---------------

The model follows the specification's arithmetic exactly and the interface
description's timing where the outcome depends on it: the edge that captures
each group, the handshake edge of each register write, the edge at which each
reset acts and ends, and the shot boundaries. It does not model the output
FIFO or ``phase_tready``: which words are dropped under back-pressure is left
to the testbench, which matches words by bin and counts the missing ones.

The model takes these edges as given:

* A group captured at edge ``S`` sees every write whose handshake completed at
  ``S`` or before. In the same way a ``CLEAR.CORE`` write with its handshake at
  edge ``H`` clears the core status before the group captured at ``H`` is
  processed, so a fault revealed by a shot start captured at ``H`` or later is
  counted after the clear.
* A short shot or a sync error happens at the capture edge of the shot start
  that reveals it.
* The testbench drives each reset just after a clk edge, while ``clk`` is
  high, so a register that the core reads (``CTRL``, ``M_SEL``, ``BINS``,
  ``K``, ``SHIFT``, ``GAIN``, ``THRESHOLD`` and the clear level) takes
  ``cfg_rst_n`` at the first ``cfg_clk`` edge after it falls, and the core
  status takes ``rst_n`` at the first clk edge after it falls (specification,
  Resets). A read whose handshake is at edge ``H`` returns the core status as
  it stood after edge ``H - 1``.
* A transaction whose handshake would come after ``cfg_rst_n`` falls changes
  nothing. One whose handshake came first keeps its effect, even if its
  response is lost. The testbench never lets the reset fall in the last half
  clk cycle before a handshake edge, where the interface lets the write act
  (Requests that meet).

Some outcomes depend on timing that the specification leaves to the design,
and the generator refuses a scenario that depends on one of them. A read of
``STATUS.RUNNING`` (unless masked) and a locked write with ``ENABLE`` low must
come where ``RUNNING`` is certain. It is taken as high from three edges after
a run starts until the edge before it stops, and from three to 17 edges after
the capture of any word. It is taken as low once 35 edges have passed since
the last stop or capture. Where no word, end word or core reset has been
captured or has fallen in the last 35 edges, the back end is empty and
``RUNNING`` is exact as the specification gives it: high after edge ``t`` when
the core was running after edge ``t - 1`` or took a group captured at an edge
from ``t - 4`` to ``t - 2``. A read of ``SHORT_SHOT`` or ``SYNC_ERROR`` must have
its handshake at least four edges after the fault or clear that changed it. No
fault may be revealed one or two edges before the handshake edge of a
``CLEAR.CORE`` write. A core reset
needs ``phase_tready`` high for the 100 edges before it. A read of
``DROP_COUNT``, a ``CLEAR.CORE`` write and a core reset need ``phase_tready``
held high since a word that was captured at least 60 edges before them, so
that the testbench has counted every dropped word.

``python3 model/gen_cases.py`` rewrites every case from the scenarios in that
file. ``python3 -m pytest tests`` runs the model's own tests, among them a PGC
signal with a known phase modulation that the model must recover.

For revision 4 the model's tests work through each case of design review row
25 at revisions 3 and 4: the return at (-1000, 0), a faded first dump,
``HOLD`` set during a fade whose state was written with ``HOLD`` clear,
``THRESHOLD`` raised during a fade, ``K`` = 15, a half-turn step of a signal
that never fades, and full runs at M = 8 with two lanes and at M = 32 with
three. Revision 3 keeps each bin held, and each test asserts the word at which
revision 4 releases it, which is the first whose input is at or above
``THRESHOLD``. In the half-turn case revision 4 holds no word at all and gives
the phases of revision 1. A property test over four short random runs (320
words each, with ``K``, ``HOLD`` and the amplitude changed at random) checks
that a word with ``HOLD`` set, other than a first dump, is held exactly when
its input is below ``THRESHOLD``. Other tests check that revision 4 gives the
words of revision 3 at ``K`` = 0, and the words and state of revision 1 for a
bin whose ``HOLD`` has been clear since its first dump.

For revision 5 the tests in ``tests/test_revision5.py`` work through the
cases of design review row 29 at revisions 1, 4 and 5, with ``THRESHOLD`` =
175. After a faded first dump at ``K`` = 8 with the input then at
(250, 250), every later word is flagged and none is held, and the words and
states are those of revision 1. After row 25's return at ``K`` = 4, words
39 to 48 are flagged, and at ``K`` = 15 all 599 words whose ``y`` is below
``THRESHOLD``, where revision 1 flags its own 599. In each case the held
words, phases and states are those of revision 4. Two characterizations pin
down what the flag leaves open: the first word whose ``y`` is back above
``THRESHOLD`` after flagged words steps against their weak state with a
clear flag, and row 30's fade at -3 dB is flagged in 170 of its 200 faded
words and held in 27, as in revision 4. Two property tests check the rule on
every word. One takes 3,000 random single bins (183,796 words) with fades
and turns, ``K`` from 0 to 15, ``THRESHOLD`` at fixed values and near the
signal level, and ``HOLD`` drawn for each word. The other takes four random
runs of 450 words with ``K``, ``HOLD`` and ``THRESHOLD`` written at random,
amplitudes that fade some dumps, and a short shot that restarts the run.
With ``HOLD`` set and no first dump a word must be held exactly when its
input is below ``THRESHOLD`` and flagged exactly when its input or ``y`` is,
so no word whose ``y`` is below ``THRESHOLD`` has a clear flag and none whose
input is at or above it is held. The single bins must also give revision 4's
held words, phases and states, both tests must give revision 1's words with
``HOLD`` clear, and the runs must read ``INFO`` as 0x0005_0002. Every test
failed on a copy of the tests set to revision 4, and on a copy of the model
that holds a word on its combined flag. The property tests also failed on a
copy of the model that applies the input test with ``HOLD`` clear, and still
failed at their comparison with revision 1 with the rule checks taken out.

Case files
----------

Each test ``NAME`` has ``tests/cases/NAME/stim.hex`` and
``tests/cases/NAME/expect.hex``, read with ``$readmemh`` from the folder that
``+cases=DIR`` names (``tests/cases`` by default). Both hold 64-bit words, one
a line, and their first word is the number of words that follow. Both are
generated files, and their first line is a ``//`` comment that says so, which
``$readmemh`` skips.

Stimulus
~~~~~~~~

A command is one word, ``[63:60]`` opcode, ``[59:32]`` edge ``E``, ``[31:0]``
argument, and some commands take one more word. Commands come in order of
``E``. A command acts on the signals that the testbench drives just after clk
edge ``E``, so they are first sampled at edge ``E + 1``. Every scenario begins
with ``SEED``, ``TRACE``, ``TREADY``, ``RST`` and ``CFGRST`` at edge 0.

======  ========  ===================================================================
Opcode  Name      Argument and action
======  ========  ===================================================================
0       END       Stop driving new work. Wait until every expected word has arrived or
                  been counted as dropped (at most 2,000 cycles), then finish.
1       ADC       ``[15:0]`` groups G, ``[16]`` adc_shot of the first group, ``[17]``
                  adc_sync of the first group, ``[21:18]`` amplitude shift, ``[22]``
                  constant samples, ``[31:23]`` the constant sample (signed). Drives
                  G groups captured at edges E+1 to E+G.
2       WRITE     ``[7:0]`` address, ``[11:8]`` strobes, ``[13:12]`` expected BRESP,
                  ``[14]`` handshake edge not checked, ``[18:15]`` response hold W,
                  ``[21:19]`` lead D, ``[22]`` data before address. Next word:
                  ``[31:0]`` data. E is even. Expects the handshake at edge
                  E+2D+4, or two edges after the previous write response was
                  taken if that is later.
3       READ      ``[7:0]`` address, ``[9:8]`` expected RRESP, ``[10]`` compare with
                  the testbench's drop count instead of the data, ``[11]`` handshake
                  edge not checked, ``[15:12]`` response hold W. Next word:
                  ``[63:32]`` mask, ``[31:0]`` data. E is even. Expects the
                  handshake at edge E+4, or two edges after the previous read data
                  was taken if that is later.
4       TREADY    ``[1:0]``: 0 low, 1 high, 2 random with one half high, 3 random
                  with one eighth high.
5       RST       ``[15:0]`` length L: ``rst_n`` low after edge E, high after E+L.
6       CFGRST    ``[15:0]`` length L: ``cfg_rst_n`` low after edge E, high after E+L.
7       TRACE     ``[0]``: trace traffic on (random valid and data) or off.
8       SEED      ``[31:0]`` seed of the sample generator (nonzero), at edge 0.
9       MARK      ``[0]``: 1 starts, 0 ends a throughput window.
======  ========  ===================================================================

Samples come from a 32-bit xorshift generator (``x ^= x << 13``,
``x ^= x >> 17``, ``x ^= x << 5``), advanced once per lane in lane order for
every group driven. Lane ``l``'s sample is bits 13 to 0 of the new state, taken
as signed and shifted right (arithmetic) by the amplitude shift. A command
with bit 22 set drives its constant sample on every lane of its groups
instead, and the generator still advances for each group, so the samples of
later commands are the same as without it. On cycles without a group the
testbench drives ``adc_valid`` low, ``adc_shot`` and ``adc_sync`` high and
every sample as 14'h2AAA, so that the block must ignore them.

The AXI4-Lite master raises its valid signals just after edge E and holds
them until the handshake. With a lead D, a write raises the address (or with
bit 22 the data) just after edge E and the other channel just after edge
E+2D, and a channel whose valid is not yet up is idle. After the handshake
edge H it drives
``s_axil_bready`` (or ``s_axil_rready``) low for the hold W, so the response
is first seen at edge H+2, waits there for W ``cfg_clk`` cycles and is taken
at edge H+2+2W. While no response of its kind is open, the ready signal is
random at every ``cfg_clk`` edge, and so are the address, data and strobe
inputs of an idle channel. The master abandons a transaction when
``cfg_rst_n`` falls, and neither checks such a transaction nor a response
that ``cfg_rst_n`` cut off.

The generator keeps the handshakes of the writes at least eight edges
apart, and those of the reads as well, and never starts a transaction before
the handshake of the previous one of its kind. A transaction that starts
before the previous response of its kind is taken sees its handshake delayed
to two edges after that response. A write and a read may start at the same
edge, and the read then returns the value before the write. No transaction
starts at the edge after which ``cfg_rst_n`` falls, nor before the first edge
at which the slave can take it after the reset.

The model knows a transaction by the edge four before its handshake and by a
hold of at most three cycles. The generator gives it each transaction in that
form, so the model places every handshake where the testbench expects it, and
writes the real start, lead and hold into the stimulus. A longer hold then
only delays the next transaction of its kind, which the generator has placed
already.

Two cases of the bus run are refused by the model and kept correct by the
generator instead. Read data is held across a fall of ``cfg_rst_n``: the data
is checked when it is first seen, before the fall, and the model gets a hold
that ends before the fall. A core reset comes with ``phase_tready`` low for
the 12 edges before it: no word can drop in that time, and every word that
can still be in flight is optional. The write that the same run cuts off
before its handshake, and the ``TREADY`` commands around that reset, go into
the stimulus without the model, which they do not affect.

Expected words
~~~~~~~~~~~~~~

==========  ================================================================
Bits        Content
==========  ================================================================
23:0        phase
24          fade
25          end word
36:26       bin
37          ``phase_tlast``
38          optional: the word may be lost in a core reset
39          not timed: left out of the latency figure
63:40       edge that captured the group with the window's last sample
==========  ================================================================

An end word has no window. Its bits 63:40 hold the edge at which its shot was
cut (the capture edge of the next shot start, or the first edge that sees
``ENABLE`` low), and it is not timed. A word is optional when its edge is
within 40 edges before the fall of ``rst_n``.

Checks
------

* Every word that arrives is matched with the next expected word of the same
  bin and kind (data or end word) and must equal it in every bit. Expected
  words passed over are dropped words. Passing over a word is an error unless
  ``phase_tready`` was low at some edge within 27 edges after its capture
  edge, or the word is optional. While ``phase_tready`` has been low, a word
  that differs from its first candidate is matched with a later window of the
  same bin if one is equal. ``phase_tlast`` may stand on a word that expects
  none only when the words passed over after it include a word with
  ``phase_tlast``. When a dropped word had ``phase_tlast``, the word before it
  on the port must have carried ``phase_tlast``.
* When ``rst_n`` falls, the expected words whose edge is at or before the fall
  and that have not arrived are passed over, and every one of them must be
  optional. A word that arrives later is never matched with a word captured
  at or before the last core reset.
* A READ with bit 10 compares ``DROP_COUNT`` with the number of dropped words
  so far. A reset of the core clears that count, and so does a
  ``CLEAR.CORE`` write whose handshake completes (from the clk edge after the
  handshake, unless ``cfg_rst_n`` fell first). The testbench does not follow
  the back end's slots, so it takes a dropped word to be counted 17 to 27
  edges after its capture, which covers the edge that the interface gives
  (Requests that meet), and the read must lie in the range that results.
* Latency is the edge of the word's handshake minus the edge in bits 63:40,
  for timed words that arrived while ``phase_tready`` had been high since
  their capture edge. Every run prints ``FIGURE latency_cycles`` with its
  worst word (0 when none was timed).
* The throughput window counts the bins of every group driven inside it over
  its cycles. The workload prints ``FIGURE bins_per_cycle``.
* ``trace_out_valid`` and ``trace_out_data`` equal ``trace_in_valid`` and
  ``trace_in_data`` two edges earlier, and the data holds while valid is low.
* While ``rst_n`` is low, ``phase_tvalid`` and ``trace_out_valid`` are low.
  While ``cfg_rst_n`` is low, no AXI4-Lite ready is high, and neither
  ``s_axil_bvalid`` nor ``s_axil_rvalid``.
* While ``phase_tvalid`` is high and ``phase_tready`` low, the word on the port
  stays the same.
* While ``phase_tvalid`` is low, ``phase_tlast`` is low.
* Every AXI4-Lite handshake that its command times comes at the edge that
  the command expects, and
  the address and data handshakes of a write come at one edge. Every
  response comes two edges after its handshake with the expected code, and a
  response with no transaction open fails. While the
  master holds its ready low, ``s_axil_bvalid`` and ``s_axil_bresp``, or
  ``s_axil_rvalid``, ``s_axil_rdata`` and ``s_axil_rresp``, must stay as they
  were first seen. A handshake while the previous response of its kind is
  still open fails. After END the testbench reads ``INFO`` and checks
  ``LANES`` and the revision that the testbench is set to (5 in this
  release, 1 to 4 for the cases of releases 1.0 to 1.3).
* A latency over 26 cycles fails the run.
* A watchdog ends a run that exceeds its cycle budget.

Before the first command both resets are high, ``phase_tready`` is high,
trace traffic is off and the seed is 1. Every stimulus holds an RST and a
CFGRST.

A run prints ``BENCH PASS`` as its last line when every check held, and
``BENCH FAIL`` with the reason otherwise.

Test plan
---------

Every run has trace traffic and checks the trace pipe.

================  ====================================================================
Run               What it covers
================  ====================================================================
workload          Back-to-back shots of 2,048 bins at two bins per clock with M = 8,
                  16 and 32, each through priming, first dumps and normal shots;
                  the shot boundary from s mod M = M-1 to 0; word order and
                  ``phase_tlast``; throughput and latency; activity for power.
settings          K, SHIFT, GAIN and THRESHOLD written in mid-shot and in the last
                  cycles of a shot; the start-up across the 2M-shot boundary.
reconfig          Disable, write BINS and M, enable within one shot; locked writes
                  while running (SLVERR, no change, WRITE_ERROR); invalid values,
                  strobes and addresses; a read and a write of one register at one
                  edge; ``cfg_rst_n`` in mid-shot; responses held for one to three
                  cycles and the handshakes that they delay; the exact fall of
                  ``RUNNING`` after a stop in priming, with and without a group
                  just before the stop.
events            A short shot and a dropped word at each clk phase relative to
                  ``cfg_clk``, each counted once; clears at both phases; a clear
                  followed by ``cfg_rst_n`` alone keeps core status; responses
                  held for one to three cycles.
shortshot         Short shots of one and three groups in mid-traffic, end words,
                  then model-exact words after priming.
fade              Fade flag at THRESHOLD - 1, THRESHOLD and THRESHOLD + 1; THRESHOLD
                  at the level of the word whose power lies closest to a multiple
                  of 512; small and large amplitudes; vectors small enough for a
                  normalization shift of 32 or more.
resets            Each reset alone and both together, in mid-traffic, at the minimum
                  length, from an arbitrary state, at each cycle of a transfer
                  between the clocks, and an access in the first cycle after each
                  reset ends.
backpressure      ``phase_tready`` held low until words drop, ``DROP_COUNT`` and later
                  words, ``phase_tlast`` of a dropped last word, random ready.
sync              A free-running modulator with ENABLE set at every shot of its
                  period, a spurious shot start, a missing and a misplaced sync.
gaps              Groups with gaps, ``adc_shot`` and data on invalid cycles, BINS not
                  a multiple of LANES, groups beyond BINS, and a shot of more than
                  2,048 groups, whose bin count would wrap past 4,095.
bus               Write address before its data and data before its address, by one
                  to seven ``cfg_clk`` cycles, in mid-traffic, behind a held
                  response, with bad strobes and to a locked register; responses
                  held for four to 15 cycles, with the next request of their kind
                  waiting and one of the other kind passing; a read and a write at
                  one edge on ``STATUS`` (``WRITE_ERROR`` set and cleared),
                  ``CLEAR`` and the table; a short shot read four edges after the
                  shot start that reveals it, at both clk phases; a held write
                  response and held read data met by ``cfg_rst_n``, with a table
                  write that keeps its effect and a write cut off while it waits
                  for its data; ``rst_n`` while a word waits on the port; an end
                  word that meets a full FIFO; ``ENABLE`` cleared and set again
                  while the run's words are in flight.
hold              ``HOLD`` (revision 2) set and cleared by handshakes at the capture
                  edge of a shot's first group, where that shot's first word and the
                  last word of the shot before both fade, one ``cfg_clk`` cycle later,
                  where the shot's first word is captured at the handshake edge, and
                  in mid-shot; faded and unfaded words in one shot with ``HOLD`` on
                  and off; faded first dumps with ``HOLD`` set; held words dropped at
                  a full FIFO and the later words of their bins; an end word with
                  ``HOLD`` set; ``K`` read back with bit 8 and reserved bits,
                  ``INFO``, and ``HOLD`` cleared by ``cfg_rst_n``. In revision 3 three
                  sections follow, each with the block enabled again. The turn section
                  fades bins for one and for three dumps between words at one angle,
                  with ``K`` = 0 (design review row 18), and the phase must come back.
                  The fade section holds bins through a six-dump fade that ends at a
                  new angle, with ``K`` raised, ``THRESHOLD`` changed and ``HOLD``
                  cleared across fades, a held word followed by an end word, and a run
                  started again while bins are held. The lock section fades bins
                  quickly with ``HOLD`` clear and ``K`` = 1, then sets ``HOLD`` with
                  ``K`` = 4 and brings the signal back at another angle, so a low-pass
                  step from the kept state stays below ``THRESHOLD`` (design review
                  row 25). At least 32 bins must stay held for the five dumps after
                  the return, for three of which revision 2 has left the fade, and
                  once ``HOLD`` is cleared each of them must write its state and leave
                  the fade. In revision 4 the lock section must instead release at
                  least 48 bins, 32 of them at a word that revision 3 holds, and two
                  sections follow. In the return section bins at about (-1000, 0)
                  fall to zero for 20 dumps with ``HOLD`` set and ``K`` = 4, then
                  come back from full-scale samples. At least 16 bins must come back
                  at the opposite angle to a state that revision 3 keeps just above
                  ``THRESHOLD`` (its level below 1.25 times ``THRESHOLD``), at a word
                  that revision 3 holds (design review row 25). In the first section
                  first dumps fade with ``HOLD`` set and ``K`` = 4 and the signal
                  follows at full level, which revision 3 holds for good in at least
                  48 bins. In each of the three sections every bin that is held when
                  its input returns must stay held up to the first word whose input
                  is at or above ``THRESHOLD``, and that word must be released, with
                  its phase step taken from the bin's last word that was not held.
                  In revision 5 that word must also carry the fade flag exactly when
                  its ``y`` is below ``THRESHOLD``, and three more sections follow for
                  design review row 29. They drive constant samples of 1 or -1 (bit 22
                  of the ADC command) through a flat carrier table, so every input
                  vector is exact, and each runs 64 bins with ``HOLD`` set and
                  ``THRESHOLD`` = 175. The opposite section is row 25's own case at
                  ``K`` = 4: three dumps at (1000, 0), 30 at zero, then (-1000, 0). In
                  revision 3 the state stays at (308, 0) and every word from the
                  return on is held. Revision 5 must hold the 30 faded words, release
                  each bin at the return, flag words 39 to 48 (numbered as in the
                  specification, Back end), whose ``y`` is below ``THRESHOLD``, and
                  give word 43 a half-turn step from (-20, 0). The
                  standing section is row 29's case at ``K`` = 8: a first dump at
                  (0, 0), then the input stands at (250, 250), so ``y`` stays at
                  (0, 0), and every later word must be flagged, not held, and add
                  72,730 LSB to the phase. In the crawl section, at ``K`` = 15, the
                  state starts at (300, 0), whose level equals ``THRESHOLD``. After
                  two faded dumps the input stands at (-2400, 0), and ``y`` moves from
                  (299, 0) to (-299, 0) through 599 words in a row below
                  ``THRESHOLD``, each of which must be flagged. Over the whole run, a
                  word with ``HOLD`` set other than a first dump must be held exactly
                  when its input is below ``THRESHOLD``, and every word must be
                  flagged exactly when its ``y`` is below ``THRESHOLD`` or it is held.
                  So no word whose ``y`` is below ``THRESHOLD`` has a clear flag, and
                  none whose input is at or above it is held. At least 1,000 words of
                  the run must have ``HOLD`` set and ``y`` below ``THRESHOLD`` with
                  the input at or above it, which revision 4 leaves unflagged (the
                  committed cases have 39,717). The generator asserts all of this on
                  the model's words, and the testbench requires the RTL to give each
                  of those words.
================  ====================================================================

Every run uses a cosine carrier table, apart from the sections of the
``hold`` run, and a free-running modulator that raises ``adc_sync`` on every
M-th shot. The workload drives ``adc_valid`` in every cycle and runs 3M shots
for each M, and its throughput windows cover shots M to 2M of each run, whose
bins all reach words inside the run. The other sign-off runs use small shots
(``BINS`` from 64 to 256). Each of them stays under 60,000 cycles except
``hold``, whose crawl section needs some 155,000 cycles for its 599 words in
a row, so the run takes 198,913 cycles and 48,156 words. The model test
``test_case_budgets`` holds the workload to 175,000 cycles, ``hold`` to
200,000 and every other case to 60,000. In run rtl-bench, on the branch at
commit ``006c214``, the twelve runs took 1.7 s of simulation together.

Lane counts
~~~~~~~~~~~

The sign-off bench must not override parameters, so it simulates the design
at ``LANES`` = 2 only. ``make lanes``, which ``make test`` runs, builds the
same testbench with Verilator and ``PGC_LANES`` set to 1 and to 3, which
overrides ``LANES`` on the design, and plays the cases ``lanes1`` and
``lanes3`` against the kit's SRAM and clock-gate models. These runs count in
neither coverage nor mutants.

.. list-table::
   :header-rows: 1
   :widths: 12 8 48 32

   * - Run
     - LANES
     - What it covers
     - Result (``make lanes``)
   * - lanes1
     - 1
     - The full range of 2,048 bins at one group per clock with M = 8,
       through priming, first dumps and normal shots, with a throughput
       window. Then ``BINS`` = 100 at M = 16 with gaps and a shot of 4,200
       extra groups, a short shot and its clear, and ``INFO``.
     - BENCH PASS, 52,607 cycles, 2,876 words, 1.000 bins per cycle,
       latency 21 to 23 cycles
   * - lanes3
     - 3
     - The same with groups of three bins, so the last group of a 2,048-bin
       shot holds one bin beyond ``BINS``, and a shot of 1,400 extra groups.
     - BENCH PASS, 18,073 cycles, 2,877 words, 3.000 bins per cycle,
       latency 21 to 23 cycles

Faults
------

Each patch in ``tests/faults`` plants one bug in the RTL and applies with
``patch -p1`` from the project root. The sign-off faults check applies each
one in the table below to a copy of the project and expects the bench check
to fail. ``lockstep_wrong_enable`` is the bad input of the register lockstep
(Register lockstep) and is not listed for the faults check. The last
column lists the runs that failed in run rtl-faults, the faults check on the
branch at commit ``006c214``, whose bench passed all twelve runs without a
patch.

=================================  ==================================================  =====================
Patch                              Bug                                                 Runs that fail
=================================  ==================================================  =====================
``tlast_lost_on_drop``             a dropped word's ``phase_tlast`` is not moved to    events, backpressure,
                                   the newest held word                                bus, hold
``settings_set_stuck``             the settings set index never toggles                all twelve
``misplaced_sync_ignored``         only a missing ``adc_sync`` sets ``SYNC_ERROR``     events, sync
``cordic_last_atan``               ``ATAN[15]`` is 2 instead of 1                      all twelve
``running_early``                  ``RUNNING`` falls one cycle early                   reconfig
``flag_on_input_alone``            with ``HOLD`` set the flag takes the input's test   hold
                                   alone, as in revision 4
``hold_on_low_pass``               a word with ``HOLD`` set is held when its ``y``     hold
                                   is below ``THRESHOLD`` instead of its input
``low_pass_squares_without_hold``  the ``y`` operand and square registers are          hold
                                   clocked for words with ``HOLD`` clear instead of
                                   set
=================================  ==================================================  =====================

The three revision 5 faults each failed first at edges 865 to 913, in the
opening part of the ``hold`` run, which is revision 2's and has 71 words with
``HOLD`` set whose ``y`` is below ``THRESHOLD`` and whose input is not. No run
of the opposite, standing and crawl sections alone was made, so it is not
known whether they would catch these faults by themselves.

Up to release 1.3 (commit ``dbf710e``) revisions 2 to 4 were tested in
patched copies of the project (see Revisions), which carried faults of their
own in ``eco/faults``, applied to the copy by ``eco/faults/plant.sh``. Those
faults left the tree with the copies at the fold. Each made its copy's bench
fail in the sign-off faults check (revision 2 in run sign-7, revision 4 in
run eco4-faults, the faults check alone on the patches of commit
``dbf710e``, and again in sign-10, and each revision 3 fault failed all
twelve runs). None of them has been planted in the revision 5 RTL, so the
revision 2 to 4 logic that revision 5 keeps has no planted fault of its own
in the tree.

============================  ===========  ===================================================
Patch                         Revision     Bug
============================  ===========  ===================================================
``held_first_dump``           2            a faded first dump with ``HOLD`` set keeps the
                                           stored phase instead of zero
``hold_from_register``        2            the back end takes ``HOLD`` from the register,
                                           not from the word's settings set
``skip_without_hold``         3            the state write is skipped for every faded word,
                                           with ``HOLD`` set or not
``skip_on_first_dump``        3            the state write is also skipped for a faded first
                                           dump with ``HOLD`` set
``input_fade_without_hold``   4            every word but a first dump is judged on its
                                           input, with ``HOLD`` set or not
``input_fade_on_first_dump``  4            a first dump is taken as a word of the ``HOLD``
                                           rule, so a faded first dump with ``HOLD`` set is
                                           held and keeps a stale phase and state
============================  ===========  ===================================================

Both revision 3 faults were first caught at faded first dumps, which every
run has. In runs of the turn and fade sections alone, made outside sign-off,
``skip_without_hold`` failed at the held word after ``HOLD`` was cleared in
mid-fade and ``skip_on_first_dump`` at the word after a faded first dump of
the restarted run. The turn section alone caught neither.

In run eco4-faults ``input_fade_without_hold`` failed eleven of the twelve
runs, every one but fade, whose ``K`` is 0, so that ``x`` equals ``y``.
``input_fade_on_first_dump`` failed the ``hold`` run only, first at the word
after a faded first dump with ``HOLD`` set. In runs of the revision 4 sections
alone, made outside sign-off from the same generator on an earlier
arrangement of the revision 4 RTL with the same function,
``input_fade_without_hold`` failed the lock section, whose fade has ``HOLD``
clear, and passed the return and first sections, which keep ``HOLD`` set.
``input_fade_on_first_dump`` failed the return and first sections, at faded
first dumps, and passed the lock section, whose first dumps have ``HOLD``
clear.

Read literally, the change request switches the fade test to ``x`` for a word
with ``HOLD`` set that is not a first dump, and leaves open whether the
squares of a first dump are formed from ``x`` or from ``y``. Both give the
same design, because a first dump sets ``y`` to ``x``, and the rule for held
words leaves first dumps out whatever their fade. The RTL takes ``x`` only for
words that are not first dumps. A copy of the revision 4 RTL in which the
squares of first dumps take ``x`` as well (``input_square`` without its
first-dump term) passed all twelve runs of the bench under a copy of the
revision 4 sign-off configuration pointed at it (run eco4-literal, on the
patches of commit ``dbf710e``), as it must, so it is no fault and is not
listed.

The sign-off bench takes at most twelve runs, and revision 2 has twelve, so
the revision 3 to 5 situations are sections of the ``hold`` run rather than
runs of their own.

Revisions
~~~~~~~~~

The RTL, the testbench, the generator and the cases in the tree are those
of revision 5, and ``make bench`` and the CI's function step run them. The
model implements every revision, and ``python3 model/gen_cases.py
--revision N`` writes the cases of an earlier one over those in
``tests/cases``. The testbench checks the revision that its ``REVISION``
parameter names in ``INFO``.

Up to release 1.3 (commit ``dbf710e``) the RTL in the tree was that of
revision 1, and revisions 2 to 4 were tested in patched copies of the
project (``build/eco/src``, ``build/eco3/src`` and ``build/eco4/src``), in
which the generator and the testbench were set to the revision. ``make
eco4-bench`` made the revision 4 copy from the checkout and the six patches
in turn, ran the copy's model tests and ran the sign-off bench on it under
the revision's configuration, and the CI steps ``eco-function``,
``eco3-function`` and ``eco4-function`` ran the targets of revisions 2 to 4.
The cases of revisions 3 and 4 came from ``eco/rev3/bench.patch`` and
``eco/rev4/bench.patch``, which ``sh eco/bench_patch.sh 3`` and ``4`` wrote
from the model. The copies, their patches, their sign-off configurations
and their faults left the tree at the fold and stand at ``dbf710e``, and
the revision 5 bench is now the tree's own.

Register lockstep
-----------------

Release 2.1 puts five register groups that were clocked in every cycle
behind clock gates, each with the group's former load condition as its
enable (specification, Clocking). ``make register-lockstep`` runs
``scripts/register_lockstep.py``, which compares every register of the
working tree's RTL with the same register of release 2.0's RTL in every
cycle of the twelve sign-off bench runs. The script reads the RTL of commit
``5955cf1`` from the history, gives its modules a prefix and binds that
design into the top level beside the new one, on the same inputs and
parameters. Registers are paired by hierarchical name. Verilator builds the
testbench with both designs and the kit's cell models, and each run is
played as in the sign-off bench. A pair is compared half a cycle after every
edge of its domain's free clock, from the first edge that sees the domain's
reset port high after it has been low, and a run ends at the edge after its
first mismatch.

The script fails on a mismatch, on a pair compared in no cycle, on
registers of one clock compared in differing numbers of cycles, on a run
whose bench does not pass and on a time-out. It lists the registers held by
one design only, and those held by both with a different width or clock,
and compares neither. It ends with ``LOCKSTEP PASS`` and the number of
registers compared. ``make register-lockstep-fails`` runs it on a copy of
the RTL patched with ``tests/faults/lockstep_wrong_enable.patch``, whose
drop counter gate opens on a counted drop alone, so the counter misses the
core reset and ``CLEAR.CORE``. The target passes only when the lockstep
fails and names ``u_stream_out.drop_count_q`` as a run's first mismatch.
Both targets need the repository's history (Continuous integration), and
without it the script fails at ``git show``.

The lockstep is a simulation over the twelve runs, not a proof that each
enable equals the old load condition. A state that no run reaches is not
compared. No run drops 2^32 - 1 words, so the drop counter's saturation,
where its gate must stay shut on a drop, lies outside the lockstep, and so
does any difference that needs ``test_mode`` high, which the testbench
holds low. The saturation has a bench of its own in
``tests/test_drop_counter.py``, which ``python3 -m pytest tests`` runs. It
simulates the RTL's ``pgc_stream_out`` beside release 2.0's in Icarus with
the kit's cell models. With ``phase_tready`` low every word after the
output buffer is full is a drop, both counters are set to 0xFFFF_FFFD and
count past saturation, a clear then comes with a drop in the same cycle,
and the counters are compared after every edge. The file's second test
removes the saturation term from the gate's enable and requires the bench
to fail. No proof of the five enables was made, and no run record gives the
lockstep's result on the release 2.1 RTL yet.

Not covered
-----------

No run reaches the following, so an error there would pass:

* ``DROP_COUNT`` saturates at 2^32 - 1. No run can drop that many words, so
  the saturating branch is never taken. The drop counter bench (Register
  lockstep) takes the counter past that value from a preloaded state,
  outside the sign-off bench.
* The testbench holds ``test_mode``, ``scan_en`` and ``scan_in`` low. The
  bypass of the reset synchronizers, which is the one branch that coverage
  reports as missed, and the clock gates held open are left to scan test.
  With every design gate open, registers that use their gate as a load
  enable take new data in every cycle, so the block has no function to
  compare there.
  In run rtl-coverage, on the branch at commit ``006c214``, the twelve runs
  reached 553 of 553 lines and 222 of 223 branches, and the branch missed is
  that bypass (``rtl/pgc_reset_sync.v``, line 22).
* ``LANES`` = 1 and 3 are simulated only in the two short runs of ``make
  lanes``, outside the sign-off bench, so coverage, mutants and the
  gate-level runs see ``LANES`` = 2 alone. No register, reset or
  back-pressure case runs at those lane counts.
* The testbench does not follow the back end's slots, so a drop in the clk
  cycle in which a clear acts is checked only within the 17 to 27 edges that
  it allows for every drop. The order of a clear and a
  fault is checked exactly.
* ``RUNNING`` is checked exactly only where no word is in flight. While the
  back end holds words, a read or a locked write must come where ``RUNNING``
  is certain, so a wrong fall within 35 edges of a word escapes. In the same
  way ``SHORT_SHOT`` and ``SYNC_ERROR`` are read four edges or more after the
  event or clear that changed them.
* The fade flag shows an error in the power only when it moves a word's
  power across a multiple of 512. The fade run places THRESHOLD at the words
  closest to such a multiple. With the power made 16 too high or too low in
  the RTL the fade run failed, and with it 4 too high the run passed.
* In run rtl-mutants, on the branch at commit ``006c214``, the twelve runs
  caught 30 of 30 mutants over all modules and 20 of 20 in control logic, and
  one more of each was proved equivalent. Two of them lie in the revision 5
  logic (a bit of the ``y`` power sum and the enable of the ``y`` square
  registers), and the ``hold`` run caught both. No other seed has been run on
  revision 5. On the release 1.0 RTL with its eleven runs, seeds 2 and 3 each
  left one mutant of 30 and one of 20 in control logic, and no stimulus can
  show any of the four. The first turns the sign of the x update at CORDIC
  iteration 11, which moved no angle in 400,000 random vectors through the
  model. The second holds ``step_carry1[1]`` at 1 in the phase-step adder.
  Each of ``step_low`` and ``step_mid_low`` sums exactly one odd arctangent
  (10,221 and 1,303), so both are always odd and ``step_carry1[1]`` is 1 for
  every one of the 65,536 direction patterns. The third lets the core's copy
  of ``M_SEL`` follow the register during a run, where the lock holds the
  register and ``cfg_rst_n`` resets it at the edge at which ``ENABLE`` falls.
  The fourth loads a state register on a first dump, whose value no later dump
  reads.
* ``HOLD`` runs only at M = 8 and ``LANES`` = 2, in the ``hold`` run. The
  bench runs revision 5 alone, so what revision 3 does with the review's
  case of row 25 in the opposite section (its state kept at (308, 0) and
  every word after the return held) is asserted on the model only.
* The turn, fade, lock, return and first sections steer the dumps with a
  flat carrier table and samples of 0 or -1, which keeps every vector in the
  third quadrant, because the table is locked while the block runs and
  ``GAIN`` is unsigned. The return section therefore takes its opposite
  angle from full-scale samples, whose sign is random in each dump. The
  opposite, standing and crawl sections drive constant samples of 1 or -1
  instead, so the opposite section brings a signal back at a steady opposite
  angle and the crawl section runs ``K`` = 15. ``THRESHOLD`` raised during a
  fade, the half-turn step of a signal that never fades, and M = 32 with
  three lanes remain model tests only. The half-turn step of word 43 in the
  opposite section follows a fade.
* The ``y`` test reads ``THRESHOLD`` from the word's settings set at the
  stage 8 edge, two edges after the input test. No assertion checks that the
  set is not loaded again in between. That is reasoned from the spacing of
  set loads, a complete shot (22 cycles or more) apart, and the time a dump
  stays in the back end (specification, Settings).

Checks on the netlist and layout
--------------------------------

The sign-off command checks the testbench on the synthesized and final
netlists, equivalence, timing, layout and the decks. The project's own
scripts cover what it does not:

==================================  ==============================================================
Script                              What it holds
==================================  ==============================================================
``scripts/scan_flush.py``           Shifts a pattern through all eight chains of the final netlist
                                    (Icarus, the kit's cell models) with ``test_mode`` and
                                    ``scan_en`` high, and checks that each ``scan_out`` gives it
                                    after exactly the chain's length.
``scripts/xcheck.py``               Starts the synthesized and the final netlist with every flop
                                    and memory unknown, applies both resets at their minimum
                                    length, and fails if a control output is unknown after reset.
``scripts/check_scan_chains.tcl``   Walks each chain in the database from ``scan_in`` to
                                    ``scan_out`` across repair buffers: one clock per chain, chain
                                    7 on ``cfg_clk``, chains 0 to 6 within one flop, every scan
                                    flop but the spare flops in one chain, every SCE on
                                    ``scan_en``.
``scripts/check_floorplan.tcl``     Utilization, macro rows and orientations, channels and
                                    keep-outs, pin edges and the clock pins' place, routing
                                    layers, the trace stages in their margin columns.
``flow/check_slices.tcl``           No sliced or trace register more than 5 µm from its site
                                    after detailed placement.
``scripts/check_views_layout.py``   The LEF and GDS views read in KLayout: top cell, pins on
                                    the edges, obstructions on Metal1 to Metal5 only.
``scripts/check_views_timing.tcl``  Netlist, SPEF and SDC of each mode linked and timed in
                                    OpenSTA with no missing object, the Liberty models
                                    matching the netlist's ports, and their clock tree path
                                    arcs within 0.02 ns of the arrivals on the layout.
``scripts/check_gds_layers.py``     No shape on TopMetal2 in the GDS.
``scripts/power_sources.tcl``       The committed IR-drop feed points match the routed grid.
``flow/check_via_spacing.py``       No two routed Via1 to Via4 cuts closer than 0.23 µm, which
                                    Magic's extraction in LVS would merge.
``scripts/check_spare_cells.tcl``   Every cluster holds its cells, each gate input and each
                                    flop's ``D``, ``SCD`` and ``SCE`` on its cluster's low tie,
                                    ``RESET_B`` on its high tie, tie cells with one to eight
                                    loads in their cluster, no output connected but ``Q`` of
                                    ``flop0``, the gates and ties ``dont_touch`` and the flops
                                    not, the table's cells all present, and every standard cell
                                    within 300 µm of a cluster. Each cluster's clock gate is a
                                    ``sg13g2_slgcp_1`` within 100 µm of the cluster's centre,
                                    its ``CLK`` comes from ``clk`` through buffers alone, its
                                    ``SCE`` is on a low tie of its cluster, its ``GATE`` is on
                                    ``Q`` of ``flop0`` with no other pin, and its ``GCLK``
                                    drives the clock pins of the two flops alone. A ``GATE`` on
                                    the cluster's high tie is a gate opened by an ECO, which the
                                    check accepts and counts.
``scripts/check_clock_tree.tcl``    The slew at every pin of both clock trees in one session for
                                    each mode and corner, against 0.17 ns at slow and fast and
                                    150 ps at typical, and at slow in the functional mode each
                                    clock's register spread (0.40 ns) and latest register arrival
                                    (2.95 ns). The ``clk`` mean arrival is reported only.
``scripts/compare_lef.py``          The outline and every pin's direction, use and shapes in the
                                    LEF view against release 1.3's, read from ``dbf710e``.
==================================  ==============================================================

Each is seen to fail on a bad input: a chain cut short (``--bypass``), the core
reset left out (``--core-reset-cycles 0``), a chain report that contradicts
the netlist, a floorplan settings file and moved slice and trace sites in
``tests/cases``, a LEF cut off inside a pin, a Liberty model with a group
left open and a slow model written with the clock ports' driving cells
(``make views-check-fails``), a generated GDS with a TopMetal2 shape
(``tests/test_gds_layers.py``), a feed-point file with one point moved
(``make power-sources-fails``), the GDS of run route-1, whose two Via1
cuts 0.22 µm apart the via spacing check found, a placed database with one
spare gate removed, one spare input opened and one spare clock gate's
enable tied low (``make spare-cells-check-fails``, seen with the first two
faults on the trial placement of the design review's section Review of
revision 5 and the release 2.0 plan), and a copy of release 1.3's LEF
with the shape of ``adc_data[0]`` moved by 0.42 µm (``make
lef-compare-fails``). ``make clock-tree-check-fails`` sets the slow limit
0.1 ps under the worst slew and then removes the slow parasitics. It needs a
routed layout. On the release 2.0 layout it failed as intended in both
cases, naming the worst pin (run sign-11a2, and again in sign-11). The
spread and latest-arrival targets are reported, not failed.

``make spare-cells-check-opened`` moves ``GATE`` of the first cluster's
clock gate to the cluster's high tie, as a metal-only ECO opens it, and
requires the spare check to pass and to count 60 gates with one opened. No
recorded run has yet shown the tied enable rejected or the opened gate
accepted.

Measurements
------------

Two targets measure the design for the power work of release 2.1 and hold
no figure to a limit.

``make register-loads`` runs ``scripts/register_loads.py``, which plays the
workload run on the RTL in Verilator and counts, for every register group,
the cycles of its free clock in which it takes a new value, from the first
edge that sees its domain's reset released to the end of the run. It writes
the load fraction of each group and a summary by unit with gated and free
flops apart, and where the synthesized netlist of the flow exists it counts
that netlist's flops by group too. The counts are held to the table writes
of the stimulus, to the expected words where no word is dropped, and to the
edges of each clock's window, and the script fails on a difference. These
cross-checks have not been seen to fail on a bad input.

``make clock-power MEASURE_RUN=FOLDER`` reads a sign-off run's final
layout, parasitics and workload activity. ``scripts/measure_clock_power.tcl``
runs in OpenROAD at typical with that activity and at slow in the
functional mode, and ``scripts/clock_power_report.py`` prints the power by
group, the clock tree cells by kind and size, and the register arrivals by
branch (free, behind a gate, behind a repeater, spare flops). A register
clock pin's row holds the register's internal power with its data, scan and
reset pins still and the charge of its pin capacitance, which is taken out
of the driving buffer's row, so the rows add up to the total. On the layouts
of releases 2.0 and 1.3 (run measure-1) the totals were 75.58 and 73.19 mW
against sign-off's 75.60 and 73.21 mW, and the tree cells with their nets
gave sign-off's clock power of 14.17 and 12.19 mW.

``make signoff`` runs ``register-lockstep``, ``register-lockstep-fails``,
``spare-cells-check-opened`` and ``clock-power`` among the project's own
checks, the last on the layout that it has just built.

Continuous integration
----------------------

``make test`` runs ``scripts/ci_suite.sh``, and ``.ci/run`` installs what
the suite needs before it calls ``make test``. It also fetches the full
history when the clone is shallow, because the register lockstep reads
release 2.0's RTL from it. Each step runs even if an earlier one failed, and
the last line counts the steps that passed and failed. A step that calls the
sign-off command with ``--only`` or ``--early`` passes only on the verdict
SIGNOFF PARTIAL.

===========================  ==========================================================
Step                         What it runs
===========================  ==========================================================
model                        The model's tests and the drop counter bench (``python3 -m
                             pytest -q tests``).
function                     The sign-off bench, coverage, mutants and planted faults on
                             the RTL (``--only lock,design,bench,coverage,mutants,faults``).
register-lockstep            ``make register-lockstep``, every register against release
                             2.0's in every cycle of the twelve runs.
register-lockstep-fails      The lockstep with the drop counter gate that misses the
                             clear.
preflight                    ``make preflight``.
preflight-check-fails        The preflight naming pytest for an interpreter without it.
lanes                        ``make lanes``, the testbench at ``LANES`` = 1 and 3.
flow                         The flow through detailed placement with its checks
                             (``make flow-ci``): no unconstrained endpoint or constraint
                             that matches nothing, legal macros, connected supplies,
                             slices on their sites and the floorplan targets.
early                        ``signoff run --early`` on the placed database.
spare-cells                  The spare cell check on the placed database.
spare-cells-check-fails      The same check on a copy with one spare gate removed, one
                             spare input opened and one clock gate's enable tied low.
spare-cells-check-opened     The same check on a copy with one clock gate opened as an ECO
                             opens it, which must pass.
scan-chains                  The chain walk on the placed database.
scan-chains-check-fails      The walk against a chain report that gives chain 3 one flop
                             too many.
slices-check-fails           The slice check with a trace register's site moved into the
                             band.
floorplan-check-fails        The floorplan check with a bad settings file.
===========================  ==========================================================

The suite stops at detailed placement. The clock trees, routing, the views,
the clock-tree check, the abstract comparison, the scan flush and the
four-state check run only in ``make signoff``.
