KANTELE-CSD design review
=========================

The plan was reviewed before any design work by working concrete cases through it and recomputing its budgets. Each
finding below has its failing case, its severity, the fix or the reason for none, and the bench run, model or run that
covers it. Bench runs are named by their plusarg (``+case=...``, ``+test=...``). The Murphi models run with
``make model`` and their broken-rule checks with ``make model-mutants``.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a commit, the samples still in the trace and common-phase loop (about 12) return with residual d and refill
       the cleared window (a mean of 90 degrees at W = 8, 67.5 at W = 16), so the slip is committed again and oscillates.
     - high
     - The residual is formed from the delayed phase with the committed quadrants and offset of the current cycle. The
       residual formed in the apply cycle is dropped.
     - ``+case=slip90``, ``+case=slip90_w16``, ``murphi/commit_messages.m``
   * - R2
     - A 180 degree slip puts residuals at ±2048, where the wrap makes a linear window mean read quadrant 1, or near
       zero with noise.
     - high
     - Each sample has its own quadrant (±2048 is quadrant 2), the window counts samples per quadrant, and the start
       comes from the same samples.
     - ``+case=slip180``
   * - R3
     - A bubble's undefined phase enters the window and the start search, giving a false proposal or valid words left
       unrotated.
     - medium
     - Valid travels with each sample. The window, the counts and the offset loop skip bubbles, and the delay line
       advances each cycle without a clock gate.
     - ``+case=bubbles``
   * - R4
     - With the offset starting at zero, a 60 degree static offset proposes a false slip as soon as the window fills.
       Offsets left in the traces also shorten the resultant of the circular mean.
     - medium
     - Acquisition after reset and enable, with no proposals and no residual flag. The trace is sent with the offset
       removed.
     - ``+case=offsets``
   * - R5
     - The table stored the rotation (4 - d) mod 4, so a corrected ±90 degree slip was left 180 degrees wrong.
     - medium
     - Rotation by d quadrants counterclockwise. The sign convention is stated in the specification.
     - ``+case=slip90`` (both signs), ``+case=workload``
   * - R6
     - Clock-gated state survives a mid-traffic ``rst_n`` while ``cr_valid`` is low, so a partition waits forever for a
       commit and stale words leave with ``dm_valid`` high.
     - high
     - The enable of each clock gate includes the reset. The minimum reset length is derived in the specification.
     - ``+test=resets``, four-state reset simulation in Icarus (``make four_state``, in ``make check``)
   * - R7
     - An APB write whose acknowledge has not crossed when ``rst_n`` asserts holds ``apb_pready`` low for the whole reset
       and is performed twice after it.
     - high
     - A synchronized ``in_reset`` level ends pending and new accesses with ``apb_pslverr``. The ``clk`` side waits to
       see the request low after its reset.
     - ``+test=resets``
   * - R8
     - A full table (reachable at depth 4 and W = 8) leaves all later symbols of the polarization wrong while the
       partition stops proposing.
     - medium
     - A proposal is raised only while the table has a free entry, so a commit never finds it full. An assertion covers
       the case.
     - ``+case=table_full`` (depth 8, every polarization reaches 7 entries, see F10), the model's own test at depth 4,
       ``murphi/correction_table.m`` (depth 3)
   * - R9
     - Counters on ``pclk`` sampled one-cycle ``clk`` pulses and missed most of them. Configuration on ``pclk`` was
       changed under traffic by ``presetn`` alone.
     - medium
     - All registers that the ``clk`` logic uses or updates lives on ``clk`` behind the bridge.
     - ``+case=workload``, ``+test=resets``, ``+test=apb``, sign-off check crossings
   * - R10
     - An IR split of 0.6% and 1.4% does not close at about 2 W/mm². The top's mesh with 50 um bumps gives 1.6% to 4%
       depending on the source model, and the monitor must see 1%.
     - high
     - Split 0.4% in the partition and 1.6% at the top. Bumps are modelled as pad-sized source groups, with a bump
       pair over the monitor.
     - Sign-off check ir at both levels (partition 0.405% on VDD, run P18, fails and is listed in
       ``signoff/pending``; top 0.86% VDD and 0.85% VSS, run T22, passes), drop at the monitor's pins
       (``make monitor_ir``: 0.067%, passes, run T22)
   * - R11
     - A clock pin at the middle of the inner edge faced the SRAM columns, so the tree reached the port side only around
       an end bay (about 155 um), for 230 to 290 ps against 180 ps.
     - medium-high
     - Three stacked back-to-back SRAM pairs with channels between them and the clock pin at a channel. Insertion split
       250 ps partition, 300 ps top, set again from the first clock-tree runs.
     - Insertion and skew across both levels on flat timing (``make flat_timing``, runs P18 and T22: 546.4 ps passes,
       skew 134.4 ps at SS fails and is listed in ``signoff/pending``). The partition's tree reaches its registers at a mean of 239.7 ps at SS (run P15, sign-off)
   * - R12
     - The monitor's 20 um clock-buffer zone is 64 um wide, wider than the 44 um spine, and reaches 10 x 30 um into the
       inner corners of partitions 2 to 5.
     - medium
     - Clock-buffer keep-outs at both inner corners of each partition. The top's tree branches outside the zone.
     - ``make final_floorplan`` (no clock driver in the partition's keep-outs, run P18) and ``make final_top_floorplan``
       (no clock buffer within 20 um of the monitor, pass, run T22)
   * - R13
     - 794 pins at 0.18 um are off the M4 grid (3.75 tracks), and 0.192 um needs 152 um of a 150 um edge.
     - low-medium
     - Three tracks, 0.144 um, 114 um in all, the same at the die edge.
     - ``make final_floorplan`` (794 pins on M4 at 0.144 um on the routed partition, run P18), placement run
   * - R14
     - The symbol latency counted by edges is 133 cycles, not 132.
     - low
     - The plan states 133.
     - ``+case=workload`` (FIGURE symbol_latency_cycles)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A static offset beyond 45 degrees is never learned, because a folded residual only reaches ±45 degrees.
     - high
     - Fixed. Acquisition drives the loop with the full residual, and folding starts after acquisition.
     - ``+case=offsets`` (one subcarrier at +100 degrees)
   * - S2
     - One noisy sample inside the slip moves the start.
     - medium
     - Fixed. The start comes from the running count, at its first minimum.
     - ``+case=noise_start``
   * - S3
     - Vote split. The commits of the partitions answered first change the vote for the others. With partitions 0 to 2
       slipping by +1 and partitions 3 and 4 twenty words later (W = 64, share 7/8), partitions 0 to 2 get d = 0 and are
       left 90 degrees off.
     - medium
     - Fixed in the top. When five or more levels equal a nonzero vote v, every partition at v that did not propose is
       bound to v, and its own proposal is answered with d = 0 while its level stays v. Sending v to all partitions
       does not work, because the circular mean absorbs an offset change applied to all of them, and answering the
       bound partitions in the cycle of the vote would need a partition change, because a partition ignores a commit
       with no proposal outstanding.
     - ``+case=vote_split``: d = 0 for X of partitions 0 to 4 and Y of 0 to 3, Y of partition 4 bound and released,
       d = 3 for the own slip of partition 6 in between (COMMITTED 0, 0, 0, 0, 0, 0, 1, 0). The bench fails on it with
       the previous vote. ``murphi/commit_messages.m`` (mutant
       messages_no_bind), model tests of the binding
   * - S4
     - After a gap, the 8-bit timestamp wraps and a late slip looks early, so it is inserted and turns the wrong word.
     - high
     - Fixed. Each window sample and the stored start carry an expired bit.
     - ``+case=bubbles``
   * - S5
     - A slip that starts at the word being read is dropped as late.
     - medium
     - Fixed. Late means strictly behind the word being read, and a start equal to it is applied by the bypass.
     - ``+case=bubbles``, ``murphi/correction_table.m`` (mutant table_no_bypass)

Pipeline for timing
-------------------

Trial timing of the partition and the common phase showed two paths that do not fit the 0.941 ns period at the slow
corner. The pipeline was cut again and reviewed like the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Two CORDIC iterations per cycle take about 1.3 ns at SS with RVT cells. The offset update (residual, shift and
       20-bit add in one cycle) is 40 ps short with ideal clocks.
     - high
     - One CORDIC iteration per cycle, so the common phase is registered at edge 18, and a step register
       ``offset_step`` before the offset add. The residual and everything after it move six edges later. Trace to
       applied commit grows from 19 to 25 cycles (limit 28), and the late boundary moves to g ≤ 105.
     - ``+case=bubbles`` (FIGURE commit_latency_cycles 25), ``runs/partition_place.rst``

Faults found in the specification
---------------------------------

These were found while the specification was written and while the Murphi models were built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The 16-bit unwrapped trace of the plan reaches no output, because every later use is modulo one turn.
     - low
     - Not built. The trace is the estimate less the committed quadrants and the offset, modulo 4096.
     - All slip cases, through their commits
   * - F2
     - With ``cfg_share`` from 1 to 4, the proposed quadrant q can differ from the level that the top votes on. The
       commit then puts the partition's slip into its offset. At share 4/8 this happens whenever the other half of
       the window is in quadrant 0.
     - medium
     - Fixed in the top. CONFIG reads back a share of 1 to 4 as written, and the top drives 5 to the partitions while
       the field holds it, so the partitions never see 1 to 4.
     - ``+test=apb``: every share from 0 to 7 is written with CTRL at 0 and read back, and slips one word short of
       and at the threshold (8, 5, 5, 5, 5, 5, 6 and 7 words at W = 8) must leave COMMITTED unchanged and raise it
       by 2. ``murphi/commit_messages.m`` with ``cfg_share`` = 4 (mutant messages_share_half) shows why the
       partition needs 5 or more. Model test of the threshold.
   * - F3
     - A proposal decided in the cycle in which its start word is read stored the start as not expired. The commit was
       inserted behind the read pointer and retired a full timestamp turn later on the wrong word.
     - high
     - The decision register stores the expired bit with the update of the decision cycle.
     - ``murphi/correction_table.m`` (mutant table_start_capture)
   * - F4
     - The sample that enters the window at the apply edge was formed before the commit and refilled the emptied window.
     - medium
     - Emptying at the apply edge has priority over the entering sample.
     - ``murphi/commit_messages.m`` (mutant messages_no_empty)
   * - F5
     - A disable shorter than the four-cycle proposal round trip lets a commit meet a newly enabled partition.
     - low
     - A partition stays disabled for at least four ``clk`` cycles, which two APB writes of CTRL always give.
     - ``murphi/commit_messages.m`` (mutant messages_short_disable)
   * - F6
     - An APB access whose SETUP phase falls in the two ``pclk`` cycles after ``presetn`` rises, while the ``pclk`` logic
       is still held by its synchronizer, is not seen, and its ACCESS phase waits forever.
     - high
     - An ACCESS phase whose SETUP phase the bridge missed ends with ``apb_pslverr`` once the bridge leaves reset, so
       the master is released and retries.
     - ``+test=resets`` (access in the first cycle after each reset ends)
   * - F7
     - The minimum ``rst_n`` length was given as 24 ns and as 22 ``clk`` cycles, but 22 cycles are 20.7 ns.
     - low
     - 20.7 ns is what the crossing needs, and 24 ns (six ``pclk`` cycles, 25 rising ``clk`` edges) is the minimum.
     - ``+test=resets`` at 24 ns
   * - F8
     - The first die estimate of 646 um is 8 um taller than its parts (4 + 4 · 150 + 3 · 10 + 4 = 638 um).
     - low
     - The floorplan computes the die from the partition's abstract. 646 um is kept as the first estimate.
     - Top floorplan stage, run T2 (die 182.3 x 675.5 um from the placed partition)
   * - F9
     - Samples in q ahead of the slip's run can tie with the true start in the running count, and the first minimum then
       moves the start to the earlier one. With W = 8, q = 1 and quadrants 0 0 1 0 1 1 1 1, the start is the third
       sample instead of the fifth, and two words are turned that should not be.
     - low
     - None. A change of the rule needs its own review.
     - Not covered
   * - F10
     - At depth 8 the table cannot fill: at W = 8 one polarization commits at most once every 15 words, and an entry
       lives at most 99 cycles, so at most 7 entries are in use. At depth 4 the table does fill, and slips whose
       proposals are held back while it is full can be lost without a late event (a model test with slips 15 words
       apart left 30 valid words unrotated).
     - medium
     - Open. Depth 8 is kept, which leaves the case out of reach. The rule for a held-back slip needs its own review.
     - Model test at depth 4 (``tests/model/test_model.py``); the bench cannot build depth 4 because it may not override
       parameters

Faults found after release 1.1
------------------------------

Each of these follows from the specified mechanism on input that the documents allow, so the specification, the
reference model and the RTL changed together.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - For 20 words the odd partitions read +60 degrees and the even ones -60 degrees. Every residual is above the
       flag threshold, so all eight traces are flagged and the common phase is not valid. No residual is then valid,
       so no flag can clear: the polarization stops for good and a later slip is never corrected. FLAG = 0 locks the
       same way.
     - high
     - No trace is flagged for its distance while the latest common phase is not valid, so the common phase forms
       again within about 18 words.
     - ``+case=table_full +then=flag_recover,flag_zero``
   * - D2
     - Static offsets whose unit vectors cancel (two subcarriers at each quadrant, offsets 45 degrees apart, or an
       irregular set) give no valid common phase, so acquisition never advances and later slips are not corrected.
     - high
     - During acquisition a sample without a valid common phase takes its step against the held common phase.
     - ``+case=offsets +then=offsets_cancel,offsets_spread,offsets_45``
   * - D3
     - A partition enabled again with acquire length 0 proposes its committed slip again and turns its words by a
       second quadrant, because disabling cleared ``committed`` and ``offset`` while the table kept the correction.
     - high
     - ``committed`` and ``offset`` keep their values while the partition is disabled.
     - ``+test=disable +case=deep_start +after=held_start`` (last part)
   * - D4
     - Four subcarriers slip by +90 degrees at one word. The common phase moves to 45 degrees, both groups propose,
       in quadrants 1 and 3, and the bitwise vote leaves slipped partitions unturned and turns unslipped ones.
     - high
     - A trace that slips leaves the steady set from its first word. With four of eight slipped the steady traces have
       no majority, and those near the predicted common phase of the word are followed, so the common phase stays
       with the partitions that did not slip (with D7, D8, D10 and D12 at any rotation of the common phase and any
       threshold).
     - ``+case=vote_split +then=split_four``
   * - D5
     - A write of MON_CTRL whose SETUP phase falls in the release of ``presetn`` ends with ``apb_pslverr`` and is
       performed anyway from the request held during the reset.
     - medium
     - An access phase ended with an error does not write MON_CTRL.
     - ``+test=apb +case=bubbles``
   * - D6
     - The monitor samples ``start`` and ``enable`` at the first ``pclk`` edge of a reset, while the control
       registers still hold their power-up or pre-reset values, and MON_STATUS[0] is set by a conversion nobody
       started.
     - medium
     - The synchronized ``presetn`` level masks both pins from the assertion on.
     - ``+test=resets +case=slip90``, four-state reset simulation (monitor pins)
   * - D7
     - The common phase turns by 50 LSB a word, on X and Y in opposite senses (W = 64). The flag of D1 compares each
       trace with a common phase 18 words older, so every trace is flagged while that phase is valid, the common phase
       is valid only on alternate runs of 18 words, and of ten single slips those on X are committed up to seven words
       late and those on Y never.
     - high
     - The top compares each trace with the common phase predicted for its own word (see D10).
     - ``+case=noise_start +then=common_turn``
   * - D8
     - With FLAG at 1024 or more, four partitions slip by +90 degrees at one word. A slipped trace 1024 LSB from the
       common phase is not above the threshold, stays in the mean, and the case of D4 returns.
     - high
     - A threshold above 512 acts as 512, so a trace in another quadrant is always flagged.
     - ``+case=vote_split +then=split_four,split_four_high``
   * - D9
     - The top's trace capture register reset every flag to 0, so after each top reset eight traces at phase 0 gave a
       valid common phase of 10 LSB, which was then held. An acquiring tracker whose first common phase was not valid
       stepped against 10 instead of 0, and later commits differed from the specified mechanism.
     - medium
     - The trace flags in the top's capture register reset to 1.
     - ``+case=table_full +then=flag_recover,flag_zero,flag_zero_y,reset_common``
   * - D10
     - The repair of D7 predicted the common phase 16 words ahead of one 19 words old, at a rate that followed it by
       1 LSB a word modulo 256. The prediction missed the trace's own word by 3 words of rotation, by 3 times the
       rotation modulo 4096 above about 170 LSB a word, and by up to 19 times a change of the rotation. At a FLAG
       below three words of rotation every trace was flagged on alternate runs, and slips were committed late. Above
       170 LSB a word, or just after the rotation started, the slipped trace alone was near the prediction, so the
       common phase followed it and the slip was left unturned or turned the wrong way.
     - high
     - The top chooses the traces of the mean by comparing them with each other (see D12), and uses a prediction of
       each word's own common phase, formed four words earlier from the followed traces and a rotation that follows
       them, only where the traces have no majority (see *KANTELE-CSD specification*, *Trace selection and
       prediction*).
     - ``+case=slip90_w16 +then=turn_flag_low``, ``+case=workload +then=turn_fast``, ``+case=bubbles
       +then=turn_start``, ``+case=slip90 +then=turn_jump,turn_pair``; model tests
       ``test_slip_while_common_phase_turns`` (262 LSB a word), ``test_slip_with_flag_below_rotation``,
       ``test_slip_after_common_phase_starts_turning``, ``test_slip_after_rotation_jumps``,
       ``test_two_slips_after_rotation_steps``
   * - D11
     - For 56 words or more the odd subcarriers read +60 degrees and the even ones -60 degrees (W = 64, share 7/8). No
       trace was near the prediction, every trace was followed, their mean stayed at 0, and every window filled with
       two thirds of a quadrant. Partitions 0, 2, 4 and 6 were committed with d = 2, and their vectors then cancelled
       the others', so the common phase stayed not valid and they stayed turned by 180 degrees.
     - high
     - No trace is followed when neither a majority of the steady traces, nor the steady traces near the prediction,
       nor a majority of the usable traces choose one. The common phase is then not valid, and no residual enters a
       window.
     - ``+case=table_full +then=flag_recover,flag_zero,flag_zero_y,reset_common,flag_drift,fade``; model test
       ``test_fade_turns_no_word``
   * - D12
     - The rotation steps by -549 LSB a word, and two subcarriers slip by +1 quadrant one word later. Until the
       rotation followed the step, every trace that did not slip was counted as moved, and the two slipped traces were
       the only steady ones. They were followed, the six others proposed, and the vote took theirs for a common slip:
       the two slipped partitions were never turned back (the case of the earlier known limitation on steps of 512 LSB
       a word or more).
     - high
     - The top follows the majority of the steady traces: those that agree within half a quadrant, in the same word,
       with steady traces that make more than half of the enabled partitions. A change of the rotation of any size
       leaves the traces that did not slip together. The move counts are gone.
     - ``+case=slip90 +then=turn_jump,turn_pair,step_pair``; model test ``test_two_slips_after_large_rotation_steps``

Mutant survivors
----------------

The sign-off of runs P5 and T5 left ten mutants alive: three of the top's draw (two of all logic, one of control
logic) and seven of the partition's (three and four). Each was simulated with the bench to see what it changes. Four
are now caught by one new bench run, and six change no output for any input that *KANTELE-CSD interface* allows,
for the reasons in the table. The six stay listed as survivors, because the sign-off command counts them as such. The draw
depends only on the RTL text, which did not change, so the numbers below are those of the command's
``mutants/mutants.csv`` in both runs.

The new run is ``+test=disable +case=deep_start +after=held_start``, the twelfth and last that the bench may have. It
runs three parts:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - What it does
   * - ``deep_start``, from reset
     - W = 64, share 5/8. Every polarization slips twice. In the first slip, agreeing samples 14 to 20 words ahead of
       it and wrong samples 3 and 4 words after it put the start 37 entries deep, with a newer entry one count short
       of it across entries 34 and 35. In the second, wrong samples 2, 3 and 41 to 44 words after the slip make
       entries 41 and 45 tie, and the older one must win.
   * - Disables
     - W = 8, share 5/8, no acquisition. The Y phase of partition 0 slips by a quadrant every 16 words, so that a
       proposal is outstanding for about a third of the time, and CTRL[0] is cleared and set 24 times with spread
       gaps. The words of this part are not checked. The bench then disables all partitions, learns each running
       rotation from at least 128 steady words and reads the counters.
   * - ``held_start``, after the disables
     - W = 8, share 6/8. Every polarization slips seven times 15 words apart and an eighth time 13 words after the
       seventh. The eighth proposal is decided with seven table entries in use, in the cycle in which its window
       has just filled, so its start is the oldest entry. Words and counters are checked on top of the learned
       rotations and counter values.

.. list-table::
   :header-rows: 1
   :widths: 12 30 14 44

   * - Mutant
     - Change
     - Outcome
     - Test or reason
   * - top 0
     - ``slip_window.v:82``, ``partition_2`` Y: the pair of entries 34 and 35 counts -2 when only the older one agrees
     - caught
     - ``deep_start``. The start moves from word 900 to word 905 of partition 2 Y.
   * - top 19
     - ``slip_window.v:109``, ``partition_4`` X: bit 1 of the best sum of entries 44 to 47 stuck at 0
     - caught
     - ``deep_start``. The start moves from word 1410 to word 1414 of partition 4 X.
   * - top 103
     - ``phase_tracker.v:141``, ``partition_4`` Y: ``step_valid`` stuck at 1, so the offset's clock gate is always
       open
     - equivalent
     - ``offset_step`` and ``step_valid`` are loaded and cleared in the same branches. In every cycle in which
       ``step_valid`` would be 0, the open gate adds an ``offset_step`` of 0, and a commit, a disable and the reset
       take their own paths into the offset.
   * - partition 7
     - ``symbol_buffer_ram.v:13``: read enable of SRAM lane 2 stuck at 1
     - equivalent
     - The extra reads are of slots whose valid bit is 0. The read register takes SRAM data only in the cycle after a
       read with the valid bit set, which reads the same slot in both designs. Only the SRAM's output while idle
       changes.
   * - partition 11
     - ``correction_table.v:59``, Y: entry 2 looks free when it is in use and in use when it is free
     - caught
     - ``held_start``. Entry 2 is never written, so seven entries look full when the eighth proposal is decided. It
       waits one sample and starts one word late (for example word 606 of partition 2 Y).
   * - partition 31
     - ``symbol_buffer.v:136``: ``sram_valid`` not reset
     - equivalent
     - ``sram_valid`` follows ``slot_valid``, which the reset clears at its first edge, so the state equals the reset
       state from the second edge on. The partition's reset is low for at least two cycles after any ``rst_n``
       pulse in the functional mode (synchronizer and two distribution stages), and the interface asks for 25 edges.
       Only a one-cycle partition reset would show the change, which needs ``test_mode`` = 1.
   * - partition 94
     - ``slip_window.v:154``: ``entered`` stuck at 1, so a proposal can be decided in a cycle in which no sample
       entered
     - equivalent at depth 8
     - Every term of the decision except ``entries_free`` changes only when a sample enters or the window is
       emptied. At TABLE_DEPTH 8 the table never holds eight entries (F10), so ``entries_free`` is always 1.
       ``held_start`` reaches seven entries at a decision, and one of them retires before the insertion. The case
       needs depth 4, which the bench cannot build.
   * - partition 106
     - ``phase_tracker.v:142``, Y: ``offset_step`` not cleared by the reset
     - equivalent
     - ``step_valid`` is still cleared, and ``offset_step`` is added only after a cycle with ``step_valid`` set,
       which loads it again. The value kept in reset is never used.
   * - partition 108
     - ``slip_window.v:250``, Y: ``outstanding`` not cleared when the partition is disabled
     - caught
     - Disables. A disable that meets an outstanding proposal leaves ``outstanding`` set for good, so partition 0 Y
       flags its traces and never proposes again. ``held_start`` then finds its words unrotated from word 1270 on.
   * - partition 111
     - ``correction_table.v:108``, Y: ``start_soon`` not reset
     - equivalent
     - ``start_soon`` takes the compare of ``commit_start`` with ``read_ts`` + 2. From the first reset edge these
       are 0 and 128, so ``start_soon`` is 0 from the second edge on, and the state equals the reset state as for
       partition 31.

The counts before and after the change are:

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Level
     - Draw
     - Runs P5 and T5
     - Commit 4a8b0ea
   * - ``kantele_csd``
     - all
     - 28 of 30
     - 30 of 30
   * - ``kantele_csd``
     - control
     - 19 of 20
     - 19 of 20
   * - ``subcarrier_partition``
     - all
     - 27 of 30
     - 28 of 30
   * - ``subcarrier_partition``
     - control
     - 16 of 20
     - 17 of 20

The figures after the change come from ``signoff run --only lock,design,bench,coverage,mutants`` of each level. The
new run takes 9 us of simulated time and about 1.1 s, and the twelve runs took 12.0 s together in the
partition's check and 15.0 s in the top's. The gate-level check (gatesim), which repeats every bench run on the
netlists, was not run for this change. The disables part checks the recovery of partition 0 only.

The share check of F2 was added to ``+test=apb`` in commit 1f0f851 (see *Vote binding and share floor*). The top's
``signoff run --only coverage,mutants`` on that commit again catches 30 of 30 (all) and 19 of 20 (control), and top
103 is still the survivor. The draw holds no mutant of the share mapping in ``csr``, so the new check does not show
in these counts. Its own failure on a bad input is shown with an edited ``csr`` instead. The partition's mutant
check was not run on that commit.
