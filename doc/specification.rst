KANTELE-CSD specification
=========================

KANTELE-CSD detects and undoes carrier-phase cycle slips of single subcarriers before the demapper sees them. It
serves eight subcarriers of a digital-subcarrier coherent receiver, each with 16 symbols per polarization per cycle, in
ASAP7 at 1.0625 GHz. Each symbol word is held for 127 cycles in SRAM. In that time the design decides whether the
phase estimate of one subcarrier has slipped by a quadrant against the other seven, and the affected symbols are turned
back as they leave. Slips that all subcarriers share are left to the upstream pilot logic.

The design has two levels. The hardened partition ``subcarrier_partition`` (instances ``partition_0`` to ``partition_7``,
partition k serves subcarrier k) buffers and rotates the symbols, tracks the phase of its subcarrier and proposes slips.
The top level ``kantele_csd`` forms the common phase of all subcarriers, votes on each proposal and returns a commit. It
also holds the APB registers and the thermal monitor. Ports and registers are specified in *KANTELE-CSD interface*. The findings of the design reviews are kept in *KANTELE-CSD design review*.

All numbers in this document are bit- and cycle-exact unless they are marked as planned or as an estimate. Where a
figure is measured, the bench run or run record that measures it is named, and the README gives the measured results
of the layout with their runs.

Operation
---------

A partition works on one word per cycle with no backpressure. Each word carries a valid bit, and a word with
``cr_valid`` low (a bubble) still takes its buffer slot, so the latency stays fixed. The word leaves 133 cycles later
with ``dm_valid`` equal to its ``cr_valid``.

Two quantities are followed per subcarrier and polarization. The first is the trace, which is the phase estimate less
the quadrants already committed to the partition and less a learned static offset. The eight traces meet at the top,
where their circular mean gives the common phase. The second is the residual of each sample, which is its trace less the
common phase. A residual near zero means the subcarrier follows the others. A residual that sits near a nonzero multiple
of 90 degrees over a window of samples means the subcarrier has slipped, and the partition proposes that quadrant.

The top answers each proposal with a commit of d quadrants, where d is the part of the proposal that the majority of
subcarriers do not share. A nonzero d is this partition's own slip. The partition stores it in its correction table with
the timestamp of the slip's first word, and all words from that one on leave turned by d quadrants. The part that the
majority shares goes into the learned offset, because it belongs to the pilot logic upstream.

If the commit arrives after the slip's first word has already left the buffer, the slip is late. It is reported with
``event_late`` and counted, and it is not applied to any word.

To start the design, you write CONFIG and FLAG while all partitions are disabled, then enable the partitions in CTRL.
Each enabled partition first runs an acquisition period in which it learns its static offset and raises no proposal.

Data formats
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Format
   * - Symbol word
     - ``cr_symbols[383:0]``. Symbol j (j = 0 to 31) is at bits [12j+11:12j]. Symbols 0 to 15 are X symbols 0 to 15,
       symbols 16 to 31 are Y symbols 0 to 15.
   * - Symbol
     - {I[5:0], Q[5:0]}, I in the upper six bits, both two's complement.
   * - Phase estimate
     - ``cr_phase[23:0]`` = {Y[11:0], X[11:0]}, each an unsigned angle with 1 LSB = 2π/4096. One quadrant is 1024.
   * - Timestamp
     - 8 bits. Bits [6:0] are the buffer slot, bit 7 tells successive passes through the buffer apart.

Rotation
~~~~~~~~

A rotation by r quadrants turns a symbol counterclockwise by r times 90 degrees. Every negation saturates, so the
negation of -32 is +31.

==== ==========
r    (I', Q')
==== ==========
0    (I, Q)
1    (-Q, I)
2    (-I, -Q)
3    (Q, -I)
==== ==========

Carrier recovery has already removed its phase estimate from the symbols. A slip of +1 quadrant in the estimate
therefore leaves the following symbols turned by -90 degrees, and a commit of d quadrants turns them back by +90 degrees
times d. For example, a symbol sent as (I, Q) = (10, 31) arrives after a +90 degree slip as (31, -10) and leaves with
d = 1 as (10, 31). The symbol (-32, 5) turned by r = 1 leaves as (-5, -32), and (5, -32) turned by r = 1 leaves as
(31, 5).

Symbol path
-----------

The word is at the partition input ports during cycle 0 and is captured at edge 1. Edge n is the n-th rising edge of
``clk`` after that, and cycle n lies between edges n and n+1.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register or action
   * - 1
     - Capture register (symbols, phase, valid, timestamp)
   * - 2
     - Write register beside the SRAM pins (data, slot, valid)
   * - 3
     - SRAM write at slot ts[6:0] (valid words only) and ``valid_array[slot] <= valid`` for all words
   * - 130
     - SRAM read at the same slot, which is the current write slot plus one
   * - 131
     - Read register (data, valid, timestamp)
   * - 132
     - Rotated register
   * - 133
     - Output register ``dm_symbols``, ``dm_valid``

The symbol latency is therefore 133 cycles for each word, against the limit of 136. The bench measures it in
``+case=workload`` (FIGURE symbol_latency_cycles).

The timestamp comes from ``word_count``, an 8-bit counter that is reset to 0 and advances at each edge, bubbles
included. At each edge the capture register takes ``cap_ts <= word_count``, so the first word captured after reset has
timestamp 0. The timestamp of the word in the read register during cycle c is R(c) = cap_ts(c) - 130 (mod 256).

Six SRAMs hold the word. SRAM m holds bits [64m+63:64m]. The read address is the write address plus one, so the two
ports of an SRAM never meet on one address. The valid bit of each word travels in a 128-entry register array that is
addressed like the SRAMs and is reset to 0. For that reason ``dm_valid`` stays low for the first 133 cycles after
reset. The stage registers are clock-gated by the stage's valid bit, so while ``dm_valid`` is low, ``dm_symbols`` holds
its previous value. The reset also opens every clock gate, so all symbol registers are cleared and ``dm_symbols`` reads
0 until the first valid word leaves after reset.

Phase tracker
-------------

Each partition has one tracker per polarization. Its state is ``committed`` (2 bits, quadrants), ``offset`` (20 bits,
[19:8] integer angle, [7:0] fraction), ``acq_left`` (12 bits), ``acquiring``, ``outstanding``, the proposal registers
and the window. All are reset to 0 except ``acq_left`` and ``acquiring``,
which are described under Learned offset and acquisition.

A delay line carries {phase, valid, flag} of each sample from the capture register to edge 19, where the common phase
for the same word returns. The delay line advances each cycle and is not clock-gated, so bubbles keep their place in
it. The timestamp advances each cycle too, so it is not carried: the sample in the residual register has the capture
timestamp less 19.

Trace
~~~~~

At edge 2 the trace registers take::

    t               = (phase - {committed, 10'b0} - offset[19:8]) mod 4096
    trace_phase     <= t
    trace_flag      <= ~valid | ~cfg_enable | outstanding
    trace_acquiring <= acquiring

with ``committed``, ``offset``, ``outstanding`` and ``acquiring`` as they stand in cycle 1. The trace is the phase
estimate less the committed quadrants and the offset, modulo 4096. An unwrapped 16-bit trace is not built, because
every later use of it is modulo one turn. A flagged trace cannot be used and is left out of the common phase. Which of
the usable traces go into the common phase is decided at the top, where the eight traces of a word meet (see Trace
selection and prediction).

Residual, quadrant and fold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The common phase of the word is in the partition's capture register at edge 19 (``common_q``, ``common_valid_q``). At
edge 20 the residual register takes, for the sample at the end of the delay line::

    e = signed12((phase - {committed, 10'b0} - offset[19:8] - common_q) mod 4096)
    res_valid = valid & cfg_enable & ~drop & common_valid_q
    res_held  = valid & cfg_enable & ~drop & ~common_valid_q

with ``committed`` and ``offset`` as they stand in cycle 19. Samples still in flight when a commit is applied are
therefore already corrected when they return. ``drop`` is 1 in the cycle in which a commit is applied, and the residual
formed in that cycle is not used. A sample with ``res_held`` has its residual taken against the held common phase and
is used only by the acquisition. The residual register also carries the sample's trace flag.

Each residual has a quadrant and a folded value::

    Q(e) = (((e mod 4096) + 512) mod 4096) >> 10
    f(e) = (((e mod 4096) + 512) mod 1024) - 512

A residual of +512 is in quadrant 1, -512 is in quadrant 0, and +2048 and -2048 are both in quadrant 2. The folded
value lies in -512 to 511.

Learned offset and acquisition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The offset loop takes two edges, because the residual, the shift and a 20-bit add do not fit in one cycle. At edge
21 the step register ``offset_step`` takes the step of a sample whose carried trace flag is 0 and that has
``res_valid``, or ``res_held`` while acquiring. While tracking, the sample's residual must also lie within the flag
limit, ``|e| <= min(cfg_flag_threshold, 512)`` with ``|-2048|`` = 2048, so that a slipped or wild sample does not move the
offset. The step register takes 0 for any other sample or while ``outstanding`` is 1. The shift ``>>>`` is arithmetic
(floor)::

    acquiring:  offset_step <= (sext20(e) << 8) >>> cfg_acquire_rate
    tracking:   offset_step <= (sext20(f(e)) << 8) >>> cfg_offset_rate

``outstanding``, ``acquiring`` and the rates are taken as they stand in cycle 20, in which the step is formed.
At edge 22 the step is added with ``offset <= offset + offset_step``. An acquisition step also decrements ``acq_left``
at edge 22, and ``acquiring`` clears at the edge at which ``acq_left`` reaches 0. A step formed in the cycle before
acquisition ends still carries the acquisition rate, but it is not counted. A step in flight is dropped when the
partition is disabled.

A commit adds v · 1024 to the offset at its own edge (see Vote and commit). A step and a commit never land on the same
edge, because the step is 0 while a proposal is outstanding, and the last step formed before the decision is added at
edge 23, four edges before the commit.

During acquisition the loop is driven by the full residual, so a static offset anywhere within ±180 degrees is
learned. A sample whose common phase is not valid is then taken against the held common phase, because offsets whose
unit vectors cancel (two subcarriers at each quadrant, say) give no valid common phase until they are learned. Every
partition that acquires at the same time pulls its trace to the same held phase, and the traces then agree. Folding to
the sample's own quadrant starts only after acquisition, so that a slip is not absorbed into the offset. At reset and
in each cycle in which ``cfg_enable`` is 0, ``acq_left`` is loaded with ``cfg_acquire_length`` and ``acquiring`` is
set, so acquisition runs again each time the partition is enabled. The partition does not
acquire when ``cfg_acquire_length`` is 0.

With the reset values (acquire rate 2, offset rate 6, length 256) each acquisition step removes a quarter of the
residual and each tracking step 1/64 of the folded residual.

Window and counts
~~~~~~~~~~~~~~~~~

The window is a shift register of 64 entries {quadrant[1:0], ts[7:0], expired}, newest first, with a fill count of 0
to 64. A sample with ``res_valid`` enters at edge 21, one edge after its residual, if the partition is not acquiring.
Only entries 0 to W-1 take part, where W = 8 << ``cfg_window`` (8, 16, 32 or 64). The window is emptied at reset,
while the partition is disabled or acquiring, and at the edge at which a commit is applied. At that edge the emptying
wins over the sample that enters, because its residual was formed before the commit.

In each cycle, a window entry whose timestamp equals R(c) gets its expired bit set at the next edge, and the bit then
stays set. An entry is therefore expired once its word has passed the read register.

The counts c[0] to c[3] give the number of entries in each quadrant among the W newest entries (entries beyond the fill
do not count). The level is the quadrant with the largest count, with ties going to the lower quadrant number. The level
is 0 while the window is empty or the partition is acquiring.

Proposal and start
~~~~~~~~~~~~~~~~~~

After each edge at which a sample entered the window, the partition proposes when::

    ~acquiring & cfg_enable & ~outstanding & entries_free & fill >= W & q != 0 & c[q] >= threshold

where q is the quadrant of the newest sample and threshold = W * ``cfg_share`` / 8 (``cfg_share`` = 0 means W).
The partition needs ``cfg_share`` of 0 or 5 to 7, because only then is q a strict majority of the window and therefore
the level that the top votes on. With 4 or less the level can differ from q, and the commit then puts the partition's
slip into its offset instead of its table. The top therefore drives 5 to the partitions while the share field of CONFIG
holds 1 to 4 (see *KANTELE-CSD interface*, Registers).

The start of the slip is estimated with a running count over the W window entries, from the oldest (i = 1) to the
newest (i = W)::

    C(0) = 0
    C(i) = C(i-1) + (quadrant(i) == q ? +1 : -1)

Let m be the smallest index in 0 to W-1 at which C takes its minimum over 0 to W-1. The start is entry m+1, and the
proposal stores its timestamp and expired bit. A sample in another quadrant inside the slip's run of q samples does not
move the start. For example, with W = 8, q = 1 and quadrants 0 0 0 1 0 1 1 1 from oldest to newest, C is 0, -1, -2,
-3, -2, -3, -2, -1 for i = 0 to 7, the first minimum is at m = 3, and the start is entry 4, the first sample in
quadrant 1.

The decision register at edge 22 sets ``outstanding`` and stores q, the start timestamp and its expired bit. The
expired bit is stored together with the update of that cycle, so a start whose word is in the read register in the
decision cycle is stored as expired. Otherwise its commit would be inserted behind the read pointer and would retire a
full timestamp turn later on the wrong word. The stored start keeps updating its expired bit like a window entry until
the cycle in which the commit is applied. The start search may take more than one cycle after the decision, but the
start timestamp, which the partition passes to the table as ``commit_start``, must be final at least two cycles before
the apply cycle (by edge 24), because the table compares it with the timestamp of the word two cycles ahead of the read
register. The expired bit must still account for every read since the decision cycle.
``proposal_valid`` pulses at edge 23. ``proposal_quadrant`` is a level that is updated each cycle. At edge n+2 it
carries the level of the window after edge n.

Common phase
------------

The top computes one common phase per polarization from the eight traces of a word, which arrive word-aligned.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - 3
     - Capture ``trace_phase``, ``trace_flag`` and ``trace_acquiring`` of all eight partitions.
   * - 4
     - Comparison of each trace with the prediction and with every other trace.
   * - 5
     - Lookup of (c, s) for each partition, (0, 0) for a trace that is not kept. Followed deviations. Steady set
       updated.
   * - 6
     - Sums X = Σ c\ :sub:`k` and Y = Σ s\ :sub:`k`, 11-bit signed. Sum of the followed deviations.
   * - 7 to 17
     - CORDIC vectoring. Iteration i (0 to 9) is registered at edge 7 + i, and iterations 10 and 11 together at
       edge 17. Prediction and rotation updated at edge 7.
   * - 18
     - Output register ``common_phase``, ``common_valid``, which feeds all eight partitions.

Trace selection and prediction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The common phase must stay with the subcarriers that did not slip, however many slip at one word and however fast the
carrier phase turns, and it must not be formed from traces that disagree. The top therefore compares the traces of a
word with each other and with a prediction P of the word's common phase, and it keeps a steady set G of the traces
that agreed with the followed traces when they were last usable. For each polarization and each partition k, with the
captured ``trace_phase`` t\ :sub:`k`, ``trace_flag`` and ``trace_acquiring`` in cycle 3, and P as it stands then::

    limit     = min(cfg_flag_threshold, 512)
    u[k]      = ~trace_flag[k]
    d[k]      = signed12(t[k] - P)
    window[k] = u[k] & (|d[k]| <= limit)
    a[j][k]   = ((t[j] - t[k]) mod 4096)[11:9] is 000 or 111      for j < k, with a[k][j] = a[j][k] and a[k][k] = 1

with \|-2048\| = 2048, are registered at edge 4, together with the count of usable traces. Two traces agree (a = 1)
when the lower-numbered one less the other lies in -512 to 511, that is within half a quadrant. In cycle 4, with G as
it stands then, and where a set is enough when it holds two or more traces, or one while fewer than three traces are
usable::

    s[k]      = u[k] & G[k]
    ms[k]     = s[k] & (2 * (sum over j of a[j][k] & s[j]) > (number of partitions enabled in CTRL))
    mu[k]     = u[k] & (2 * (sum over j of a[j][k] & u[j]) > (sum over j of u[j]))
    near[k]   = s[k] & window[k]
    trim(m)   = (m & window) when that is enough, else m
    follow    = trim(ms)   when any ms[k] is set
              = near       else, when near is enough
              = trim(mu)   else, when any mu[k] is set
              = no trace   else
    kept[k]   = follow[k] | (trace_acquiring[k] & u[k])

A trace is in the majority of the steady traces (ms) when the steady usable traces that agree with it, itself
included, are more than half of the enabled partitions. Steady traces in a bubble therefore count against traces that
slip while they are away. A trace is in the majority of the usable traces (mu) when the usable traces that agree with
it are more than half of the usable traces. The lookup at edge 5 takes the kept traces. At edge 5 the steady set is
written::

    G[k] <= trace_acquiring[k] ? 1 : (u[k] & any follow[j]) ? (OR over j of follow[j] & a[j][k]) : G[k]

so the next word is compared with the steady set formed from this one. G resets to 1 and is held at 1 while every
partition is disabled. The RTL registers each half as a one-hot need and tests the agreeing traces, sorted by an
odd-even merge network, against it, which equals the sums above.

A slip moves a trace a quadrant or more away from the others within one word, so from its first word the trace is in
no majority with them and leaves the steady set. It stays out until it agrees with the followed traces again, after
the commit of its slip (which the partition takes out of its trace) or a slip back. The carrier's motion moves every
trace alike, so a change of the rotation of any size from one word to the next leaves the traces that did not slip
together in the majority, and slips in the same or the next words leave them. The prediction decides only when the
steady set has no majority, as after four of its subcarriers slipped at one word or one after another: the steady
traces near the prediction are then followed. Within a majority, a trace more than the limit from the prediction is
left out while two or more are near it, so that a trace that drifts away from the others slowly is not averaged once
it is beyond the limit. When neither the steady set, nor the prediction, nor a majority of the usable traces can
choose, for example while the traces stand in two groups more than half a quadrant apart, no trace is followed. The
common phase is then not valid, so no residual enters a window and no word is turned. An acquiring trace is averaged
whether it is followed or not, and it is always in the steady set.

A threshold above 512 acts as 512, so that a trace in another quadrant is never near the prediction. The agreement of
two traces does not depend on the threshold.

At edge 5 the top registers the followed deviations d[k], 0 for a trace that is not followed, and at edge 6 their sum
S (15-bit signed), formed by carry-save adders and a Kogge-Stone adder. At edge 7, with the rotation R (19 bits, 7
fraction bits, in LSB a word) and P\ :sub:`used` the P that the word was compared with::

    P <= (P_used + (S >>> 3) + 4 * R[18:7]) mod 4096
    R <= (R + sext19(S)) mod 2^19

with the values on the right as they stand in cycle 6. P is then the prediction for the word that is captured at
edge 7, four words after the one that formed it. The correction is an eighth of the sum of the followed deviations,
which is their mean when all eight are followed, and the rotation moves by a sixteenth of that correction. The
prediction therefore follows a steady rotation of any rate below half a turn a word, to within the noise of the
traces. After a change of the rotation by n LSB a word its error is at most about 4n, in the first four words, and it
then decays by about an eighth a word. P, R, S, the followed deviations and the P\ :sub:`used` in flight reset to 0,
and they are held there while every partition is disabled, so the prediction starts again with the partitions.

The comparison with P is made without forming d: with W = (limit - P) mod 4096 and W\ :sub:`low` = (-limit - 1 - P) mod
4096, both registered with P, ``|d| <= limit`` holds exactly when the carries of t + W and t + W\ :sub:`low` and the
comparison W\ :sub:`low` > W say so, because the limit is at most 512. The result equals the formula above. That
three or more traces are usable is counted from the captured flags and registered at edge 4 beside them, so that
cycle 4 only decides whether none, one or more bits of each set are set.

The reference model's cases show the selection at work. In ``turn_fast`` the rotation is 262 LSB a word, and in
``turn_flag_low`` 50 to 60 LSB a word with a limit of 68. In ``turn_start`` the rotation starts, stops or reverses by
30 to 180 LSB a word, and one subcarrier slips shortly after each change. In ``turn_jump`` the rotation steps by 200 to
1,300 LSB a word from one word to the next, and one subcarrier slips 0 to 3 words after each step. In ``turn_pair``
(steps of 200 to 480 LSB a word) and ``step_pair`` (steps of 520 to 1,000 LSB a word, either way) two subcarriers of
one polarization slip 0 to 2 words after each step, at one word or one word apart, by the quadrant that brings their
move back. In all of these every slip is committed at its start word and every valid word leaves right. In ``fade``
the subcarriers stand in two groups 120 degrees apart (+60 and -60 degrees) for 1 to 60 words: no trace is followed
then, no word is turned, the common phase is valid again within 30 words after each fade, and a slip 320 words
after each fade is committed at its start word.

For an angle a (12 bits), qa = a[11:10] and f = a[9:4]. The table holds C[f] = round(127 · cos(2π(16f + 8)/4096)) and
S[f] = C[63 - f] for f = 0 to 63, rounded half away from zero. The pair (c, s) is (C, S) for qa = 0, (-S, C) for 1,
(-C, -S) for 2 and (S, -C) for 3, each 8-bit signed.

The CORDIC starts with x = sext18(X) << 4, y = sext18(Y) << 4, z = 0. If X < 0, x and y are negated and z = 2048.
Iteration i (0 to 11) is::

    if y >= 0:  x' = x + (y >>> i),  y' = y - (x >>> i),  z' = z + A[i]
    else:       x' = x - (y >>> i),  y' = y + (x >>> i),  z' = z - A[i]

with x and y 18-bit signed, z 12-bit modulo 4096, and A = [512, 302, 160, 81, 41, 20, 10, 5, 3, 1, 1, 0]
(round(2048/π · atan(2\ :sup:`-i`))). At edge 18, if the final x is at least 1024, ``common_phase <= z`` and
``common_valid <= 1``. Otherwise the last ``common_phase`` is held and ``common_valid <= 0``. The reset value of both is 0.
The trace capture registers reset with every flag set, as the partitions' trace registers do, so no common phase is
valid until the traces of a word give one, and the common phase held after a reset is 0.

The CORDIC gain is about 1.647, so the threshold of 1024 on x corresponds to a resultant of 1024 / (16 · 1.647) = 39
in units of the lookup, or 40 once the truncating shifts are counted. That is 0.31 of one trace's vector of 127. One
kept trace is enough to give a common phase. Samples whose common phase is not valid are skipped by the window,
the counts and the offset loop, except during acquisition (see Learned offset and acquisition).

Vote and commit
---------------

At edge 24 the top captures ``proposal_valid`` and ``proposal_quadrant`` of all eight partitions. The vote v of a
polarization is the bitwise majority of the eight captured levels. Bit b of v is 1 when five or more levels have bit b
set. A disabled partition shows level 0 and takes part in the vote with it.

At edge 25, for each partition k with a captured proposal, the top sets ``commit_valid`` and
``commit_quadrant = (q_k - v) mod 4``, where q\ :sub:`k` is k's captured level. The other partitions get
``commit_valid`` = 0 and ``commit_quadrant`` = 0.

A vote answers more than the partitions that proposed in its cycle. When five or more of the eight captured levels of a
polarization equal one nonzero quadrant, the majority has moved together, and that quadrant is the vote v. If at least
one partition proposes in that cycle, every other partition whose level equals v is bound to v at edge 25. A bound
partition has slipped with the others but has not yet filled its window. When it proposes, it is answered with d = 0, so
it learns v like the partitions that proposed first, whatever the vote of its own cycle is. A partition ignores a
commit while it has no proposal outstanding, so the answer waits for the bound partition's own proposal rather than
coming in the cycle of the vote. The binding ends at the edge after the partition's proposal, or after the first cycle
in which its captured level differs from v, and a proposal in such a cycle is answered by the vote of its cycle. A
later majority move binds afresh and releases the partitions bound before it that are not at its level. A majority
move with no proposal in its cycle neither binds nor releases.

The binding is needed because a commit empties the window, so the levels of the partitions answered first read 0 for
the next W samples. Without it the partitions that follow would see a vote of 0 and get d = v. In model case
``vote_split`` (W = 64, share 7/8), partitions 0 to 2 slip by +1 at word 600, partition 6 by -1 at word 612 and
partitions 3 and 4 by +1 at word 620. Partitions 0 to 2 propose together, and their vote finds the levels 1, 1, 1, 1,
1, 0, 3, 0 and binds partitions 3 and 4, so all five are answered with d = 0 and their slip is left to the pilot logic.
Partition 6 is answered with d = 3 in between, by a vote of 0 that leaves the binding alone. Without the binding,
partitions 3 and 4 would get d = 1.

A bitwise vote that is not carried by five equal levels binds nothing. For example, levels 3, 0, 3, 1, 0, 1, 0, 3 give
v = 1, but only two partitions are at 1. The binding adds no cycle, and the trace-to-commit latency stays 25 cycles.

The partition captures the commit at edge 26 and applies it in cycle 26, so that it takes effect at edge 27. A commit is
ignored when no proposal is outstanding or the partition is disabled. With d the commit quadrant and q the stored
proposal quadrant, v = (q - d) mod 4 and::

    committed   <= committed + d
    offset[19:18] <= offset[19:18] + v        (offset += v * 1024)
    outstanding <= 0, window emptied, drop = 1

The residual of the partition returns to zero either way, and a nonzero d goes to the correction table with the stored
start. The top counts each commit with d ≠ 0 in ``COMMITTED_k`` (both polarizations in one cycle count 2).

Correction table and late rule
------------------------------

Each polarization has a table of ``TABLE_DEPTH`` entries {valid, start[7:0], rot[1:0]} (parameter, default 8, range 4
to 16) and a 2-bit running rotation ``run``, reset to 0. During cycle c::

    rot(c) = run + Σ rot of valid entries with start == R(c) + bypass(c)     (mod 4)

The rotated register takes the read word turned by rot(c) at the next edge (X symbols by the X rotation, Y symbols by
the Y rotation), ``run <= rot(c)``, and the matching entries become free. A committed slip therefore turns its start
word and all later words of that polarization.

A commit with d ≠ 0 and start S that is applied in cycle c is handled in one of three ways:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Condition in cycle c
     - Action
   * - Stored start expired
     - Late. ``event_late`` pulses at the next edge, the table is unchanged and no word is turned by the slip.
   * - S = R(c)
     - Bypass, bypass(c) = d. The word being read and all later words are turned.
   * - Otherwise
     - Insert into the lowest-numbered free entry at the next edge.

Insertion and retirement in one cycle are independent. Entries with the same start retire together and their
rotations add, and a matching entry and a bypass in the same cycle add too. A proposal is raised only while the table
has a free entry, and only retirements happen while it waits for its commit, so a commit never finds the table full.
The RTL checks this with an immediate assertion, and there is no port for it.

A late slip is reported and not applied, so the word being read and the later words leave unrotated by it. The
expired bit makes the decision independent of
the 8-bit timestamp wrap. A slip whose commit comes after a long run of bubbles can have a start timestamp that looks
ahead of R(c) again after 256 cycles, but its expired bit is set and it is still late.

Applied or late
~~~~~~~~~~~~~~~

Let s be the port cycle of the slip's start word and t the port cycle of the sample that completes the proposal, with
g = t - s. The commit is applied in cycle t + 26, and the start word is in the read register in cycle s + 131, so the
slip is applied when t + 26 ≤ s + 131, that is g ≤ 105, and late when g ≥ 106. At g = 105 the commit meets its start
word in the read register and is applied by the bypass. A clean slip completes its proposal with the threshold count
of samples in q, at most W = 64 valid samples, so g ≤ 63 when there are no bubbles. This leaves 42 words of bubbles or
noise inside the slip before the slip becomes late.

The detection budget has margin at every window size. A word is held in the SRAM for 127 cycles. At W = 64, detection
takes up to 64 samples after the start, 3 cycles of input and trace, and the 25 cycles from trace to applied commit,
which is 64 + 3 + 25 = 92 cycles.

If g\ :sub:`max` is the largest g at which a slip is still applied and L is the symbol latency, the trace-to-commit
latency is n = (L - 3) - g\ :sub:`max` cycles, which is 130 - 105 = 25. The bench finds the boundary from the probe
slips of ``+case=bubbles``, which span g = 100 to 107, and derives FIGURE commit_latency_cycles from it.

Latencies
---------

The trace-to-commit path is counted from the trace register of the sample that completes a proposal (edge 2) to the
edge at which its commit takes effect (edge 27).

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Edge
     - Unit
     - Register
   * - 1
     - partition
     - Capture register
   * - 2
     - partition
     - Trace register ``trace_phase``, ``trace_flag``, ``trace_acquiring``
   * - 3
     - top
     - Trace capture
   * - 4
     - top
     - Comparison with the prediction
   * - 5
     - top
     - Lookup of the kept traces
   * - 6
     - top
     - Vector sums
   * - 7 to 17
     - top
     - CORDIC, iteration n - 7 at edge n, iterations 10 and 11 at edge 17
   * - 18
     - top
     - ``common_phase``, ``common_valid``
   * - 19
     - partition
     - Common phase capture ``common_q``
   * - 20
     - partition
     - Residual register
   * - 21
     - partition
     - Window entry, ``offset_step``
   * - 22
     - partition
     - Decision register (``outstanding``, q, start) and offset add
   * - 23
     - partition
     - ``proposal_valid``, ``proposal_quadrant``
   * - 24
     - top
     - Proposal capture
   * - 25
     - top
     - ``commit_valid``, ``commit_quadrant``
   * - 26
     - partition
     - Commit capture
   * - 27
     - partition
     - Commit takes effect (``committed``, offset, table, bypass, ``event_late``)

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Latency
     - Cycles
     - Limit
     - Measured by
   * - Symbol in to corrected symbol out
     - 133
     - 136
     - ``+case=workload``
   * - Trace to applied commit
     - 25
     - 28
     - ``+case=bubbles``
   * - Throughput, words per partition per cycle
     - 1
     - at least 1
     - ``+case=workload``

A spine signal has one register at each end, so each crossing of the spine takes one cycle.

Disabling a partition
---------------------

``cfg_enable`` comes from CTRL[k]. The top's spine register and the partition's capture register each add one cycle, so
the partition's logic sees a change of CTRL two cycles after the register changes. While ``cfg_enable`` is 0, the
window, ``outstanding`` and the proposal registers are held at their reset values, the traces are flagged and commits
are ignored. ``committed`` and ``offset`` keep their values, and an offset step in flight is dropped. The symbol path,
the table and the running rotation keep working, so the words keep the rotation of the slips already committed, and the
trace keeps those slips removed. When the partition is enabled again, it acquires its offset again, starting from the
kept value, and a slip that happened while it was disabled is absorbed into the offset. With an acquire length of 0 it
tracks at once from the kept state and proposes such a slip like any other. You change CONFIG and FLAG only while all
partitions are disabled.

A partition must stay disabled for at least four ``clk`` cycles, so that a commit still on its way when the partition is
disabled reaches it while it is disabled and is ignored. Two APB writes of CTRL are always further apart than that,
because each crosses two synchronizer stages in both directions.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 1.0625 GHz (0.941 ns)
     - Partitions and all top logic except the APB side
   * - ``pclk``
     - 250 MHz (4.0 ns)
     - APB bridge, ``monitor_if``, the monitor's port, ``irq``. Asynchronous to ``clk``.
   * - scan shift
     - 100 MHz (10 ns)
     - Every clock in the shift mode

``rst_n`` goes through ``reset_sync`` on ``clk`` (two stages, asynchronous assertion, synchronous release) and then two
distribution stages in the top, which are equal for all partitions, so all eight partitions leave reset in the same
cycle. The partition registers the reset once more and uses that register as the synchronous reset of all its logic.
The top's ``clk`` logic uses the last distribution stage. ``presetn`` goes through a second ``reset_sync`` on
``pclk``. Logic on ``clk`` and ``pclk`` uses synchronous reset, because no ASAP7 scan flop has an asynchronous one.
The enable of each clock gate is ``stage_enable | ~reset_active``, so gated registers are cleared by the reset too.

Every register that the ``clk`` logic reads or updates lives on ``clk`` and is reset by ``rst_n`` alone. Only the
bridge, the monitor interface and the ``irq`` register run on ``pclk``.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - All ``clk`` logic is reset. Configuration, IRQ_STATUS, IRQ_ENABLE and the counters go to their reset values, so
       all partitions are disabled. Words in the buffer are lost and input words are not written while the reset lasts.
       Counting the first rising ``clk`` edge at which ``rst_n`` is high as edge 1, the partitions capture their first
       word at edge 6 (edge 4 with ``test_mode`` = 1). ``dm_valid`` stays low until the first valid word captured after
       the reset leaves, 133 cycles after it. A pending APB access to a ``clk`` register ends with ``apb_pslverr``. MON_CTRL, MON_STATUS and the monitor are unchanged. ``irq`` falls once the
       cleared IRQ_STATUS has crossed into ``pclk``.
   * - ``presetn`` alone
     - All ``pclk`` logic is reset. The bridge is idle with its request low, MON_CTRL and MON_STATUS are cleared and
       ``irq`` is 0. Configuration, counters and traffic are unchanged, and ``irq`` returns to its value from IRQ_STATUS
       and IRQ_ENABLE once the pclk logic leaves reset.
   * - Both
     - Both effects. The resets may be released in any order.

The bridge publishes ``in_reset`` on the ``clk`` side. It is 1 while the ``clk`` reset or any distribution stage
(including the reset register inside each partition) asserts reset, and it is synchronized into ``pclk``. An access that finds
it set, or that is pending when it rises, completes with ``apb_pslverr`` and withdraws its request. After its reset the
``clk`` side accepts a request only once it has seen the request low, so an access is never performed twice.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 24 ns. The reset must pass the synchronizer and the distribution stages and then
hold ``in_reset`` long enough for the ``pclk`` side to see it and end a pending access:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - ``reset_sync``, two ``clk`` stages
     - 2 clk, 1.88 ns
   * - Distribution, two top stages and the partition's own stage
     - 3 clk, 2.82 ns
   * - ``in_reset`` into ``pclk``, up to one period of phase and two synchronizer stages
     - 3 pclk, 12 ns
   * - The bridge ends the pending access and drops its request
     - 1 pclk, 4 ns
   * - Total
     - 20.7 ns (22 clk)
   * - Minimum, rounded up to whole ``pclk`` cycles
     - 24 ns (6 pclk, 25 clk edges)

``presetn`` must be low for at least 3 ``pclk`` cycles (12 ns). The first ``pclk`` edge inside the pulse resets the
``pclk`` logic and drops the request. The ``clk`` side sees the request low through its two-stage synchronizer and drops
its acknowledge within 4 ``clk`` cycles (3.8 ns), and the acknowledge then crosses back through two ``pclk`` stages.
That is 4 ``pclk`` cycles in all. The ``pclk`` logic stays in reset for two cycles after ``presetn`` rises while the
synchronizer releases, so a 3-cycle pulse holds it for 5 cycles, one more than needed. A new request can therefore
never meet an acknowledge left over from before the reset.

Test
----

With ``test_mode`` = 1, both reset synchronizers pass their pin straight through, so the tester controls the resets.
``scan_en`` is the scan-shift enable and drives the test enable (SE) of each clock gate, so gated registers shift.
All flops except the reset synchronizers are on scan chains. The SRAMs are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chains
     - Use
   * - ``scan_in[6k+5:6k]``
     - Six chains of partition k, passed straight through the top
   * - ``scan_in[50:48]``
     - The top's ``clk`` flops
   * - ``scan_in[51]``
     - The top's ``pclk`` flops

No chain crosses a clock domain, so no lockup latch is needed. Each chain holds at most 1,000 flops. In the RTL each
``scan_out`` is tied low, and the flow stitches the chains by location after detailed placement and drives each
``scan_out`` from its chain's last flop through a port buffer. A partition's 5,276 flops form chains of 880, 879,
879, 880, 879 and 879 flops, each a serpentine of 3 um stripes through one sixth of the height. The top's 2,107 flops
form chains of 671, 671 and 672 flops on ``clk`` and 93 on ``pclk``, and no chain ends on a synchronizer's first stage.
The scan flop ``SDFHx1`` has only an inverting output, so the data inverts at every stage. The chain report of each
level (``build/LEVEL/reports/chains.txt``) lists the order. ``make scan_shift`` shifts a pattern through every
chain of both final netlists and checks each chain's length and inversion.

With ``scan_en`` = 1 the chains shift at 100 MHz. In the functional mode ``scan_en`` = 0 makes every scan flop take D,
so the chain data reaches no register. The functional constraints of the top therefore leave the setup of the chain
ports to the shift mode, while their hold stays checked.

Clock gates (``clock_gate``, around ``ICGx1_ASAP7_75t_R``) guard the symbol registers, with the stage's valid as
enable, and the wide tracker registers such as the window. The delay line of the tracker is not gated.

Floorplan and clocking
----------------------

The sizes below are the first floorplan. The partition outline is set again from the synthesized cell area, and the
clock split from the first clock-tree run of each level.

Partition
~~~~~~~~~

The partition is drawn as the west copy, with its outer (symbol) edge to the west and its inner (spine) edge to the
east. It is about 2.5 times as tall as wide. The first outline is 60 um wide by 150 um tall.

The six SRAMs (``fakeregfile_128x64``, 8.36 x 33.6 um, pins on one long side, M1 to M4 blocked) form three back-to-back
pairs stacked in the middle of the width. In each pair the west SRAM (R0) faces its pins toward the port side and the
east SRAM (MY) toward the spine side. Horizontal routing crosses the stack in the channels between pairs and the bays at
both ends, so no net has to go around the whole stack. The height follows from the stack:

================================= ============
Item                              Height
================================= ============
Three SRAM pairs, 3 x 33.6 um     100.8 um
Two channels, about 9 um each     18.0 um
Two end bays, about 15 um each    30.0 um
Total (first outline 150 um)      148.8 um
================================= ============

A pair is 16.72 um wide, which leaves 21.6 um on each side of the stack in the first outline. The port side holds the
capture, write, read, rotated and output registers. The spine side holds the phase trackers, the tables and the spine
registers.

The outline is resized after synthesis so that the utilization, standard cells plus macros over the core, is 53%. The
core area is A = (A\ :sub:`cells` + 6 · 280.9 um²) / 0.53, and with the 2.5 to 1 ratio the height is
sqrt(2.5 · A) and the width is A divided by the height, snapped to the site (0.054 um) and row (0.270 um) grid. The
first outline of 9,000 um² corresponds to 3,085 um² of standard cells, which is 0.14 um² per cell at the planned 22,000
cells. The height must stay at least 148.8 um for the SRAM stack.

The outer edge carries 794 symbol pins: 384 of ``cr_symbols``, 384 of ``dm_symbols``, 24 of ``cr_phase``,
``cr_valid`` and ``dm_valid``. They sit on M4 (horizontal, track pitch 0.048 um) at a pitch of 0.144 um, three tracks,
which takes 794 · 0.144 = 114.3 um and leaves about 18 um at each end of the 150 um edge. A wider pitch does not fit.
At 0.18 um a pin would be 3.75 tracks from the next and off the grid, and four tracks (0.192 um) would need 152.4 um. The pins are placed lane by lane,
with each lane's input and output bits together, X symbols in the north half, Y symbols in the south half, and phase and
valid at the middle. The inner edge carries about 120 spine pins. The clock pin is on the inner edge at the height of a
channel, so that the tree reaches the port side straight through it.

Both inner corners carry a clock-buffer keep-out 10 um wide and 30 um tall, for the thermal monitor's zone (see below).
Placement keeps the clock gates out of them too. The SRAM stack splits the core into a west and an east half, and a
tree leaf whose loads lie on both sides gets one buffer a side, because its wire otherwise runs round the stack through
a bay. In run P13 such a leaf of a write gate read 61.3 ps of clock-pin slew at TT, against the limit of 60 ps.

Top
~~~

The partitions sit in four mirrored pairs, pair 0 at the north. ``partition_0``, 2, 4 and 6 are on the west (R0) and 1,
3, 5 and 7 on the east (MY). A vertical spine runs between the two columns and holds all top logic. A strip about 4 um
wide between each die edge and the partitions holds the top's port buffers, and the top's symbol pins face the
partitions' own at the same 0.144 um pitch.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Dimension
     - Derivation
   * - Die width 172 um
     - 4 + 60 + 44 + 60 + 4 um (strip, partition, spine, partition, strip)
   * - Die height, first estimate 646 um
     - The parts add to 4 + 4 · 150 + 3 · 10 + 4 = 638 um. The estimate is 8 um taller (see Known limitations).
   * - Channels between pairs, 10 um
     - Limit 12 um
   * - Spine, 44 um
     - Monitor 24 um plus a 6 um halo on each side (36 um), and 4 um on each side for spine nets past it

The thermal monitor (24 x 30 um) sits mid-spine, centred on the die, with a 6 um hard placement halo and no signal
routing over it below M7. Spine nets pass beside it or cross it on M7, which has 375 vertical tracks (pitch 0.064 um)
over its 24 um width. No clock buffer may lie within 20 um of its edge. That zone is 24 + 2 · 20 = 64 um wide, 20 um
wider than the spine, so it reaches 10 um into each column. It is 30 + 2 · 20 = 70 um tall and centred on the 10 um
channel between pairs 1 and 2, so it reaches 30 um into partitions 2 and 3 at their south inner corners and into
partitions 4 and 5 at their north inner corners. All eight partitions are one hardened block, so each carries a 10 x 30
um keep-out at both inner corners.

The spine's configuration registers (``cfg_*_q``) feed the same input of all eight partitions and nothing else, except
the eight bits of ``cfg_enable_q``, one for each partition. Global placement counts a net's length by its bounding box, which is the same wherever the
driver stands inside the span of its loads, so it put these registers beside the register file that feeds them, at the
north end: in runs P7 and T10 the path from ``cfg_flag_threshold_q[4]`` to ``partition_7``, 510 um south, took ten
buffers and 551 ps at SS. The flow therefore moves every register whose output reaches at least four partitions, through
buffers and inverters only, to the centre of the partition pins it reaches, provided its input has 200 ps of setup
slack at that point to cover the longer wire from its source. The buffers of its old output tree are removed and the
repair builds the tree again from the new place. A centre inside the monitor's zone moves to the zone's nearer edge.
In run T12 the 36 configuration registers that feed all partitions and both ``common_valid_q`` bits moved, to the
south edge of the zone, at most about 300 um from any partition pin they drive. The ``common_phase_q`` registers stay, because they also feed the top's own
logic, and so does the reset register, whose tree reaches every spine flop.

Timing budgets
~~~~~~~~~~~~~~

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV, 30 ps setup and 8 ps hold uncertainty. Hold is also signed off
at FF. Of the 941 ps period about 790 ps remain for logic after clock-to-output, setup, uncertainty and derate, and the
pipeline above is cut for that. Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Budget
   * - Top ``cr*`` inputs, ``dm*`` outputs
     - 376 ps outside the top
   * - Top ``apb_*``, ``irq``
     - 2.0 ns outside, on ``pclk``
   * - Spine ports
     - 60% of the period on the top's side (565 ps)
   * - Partition symbol ports
     - Planned 430 ps (376 ps plus about 54 ps for the top's port buffer and wire), set again from the top's placement
   * - Monitor port
     - On ``pclk``: 250 ps setup, 50 ps hold, outputs 600 ps after the clock

The partition was closed with a BUFx2 driving each input, about 20 ps of slew. Its timing view therefore limits each
data input to 80 ps of transition, so that the top buffers long spine nets. Without the limit, run T5 left 410 ps at
``partition_7``'s cfg pins, and the first hold buffer behind those pins took 131 ps more than the view assumed
(``runs/flat_timing.rst``).

The top times each partition by its Liberty view, which OpenSTA's ``write_timing_model`` writes without the
partition's timing derates, so that a top which derates the view's delay arcs does not derate them twice. The top's 5%
derate on the clock-to-output arcs then matches the partition's own derated paths, but no derate reaches a setup or
hold arc, which stands for the derated path from the pin to the register less the derated clock path to it. The view
flow therefore adds to each input's setup and hold values what the derates take from that input's slack in the
partition alone, measured with an input delay of 0 ps: at most 24.6 ps at SS and 14.0 ps at FF. In runs P7 and T10,
before this, the top's sign-off read +7.5 ps on ``partition_7``'s ``cfg_flag_threshold[4]`` where flat timing read
-11.3 ps, and the top timed with the corrected views read -15.8 ps there.

The top's port budgets count from the mean clock arrival of the top's own flops, and flat timing's from the mean over
every flop of the die. At FF the partitions' flops are clocked later than the spine's, so the same input delay starts
22.6 ps later in flat timing than at the top (runs P7 and T10). Hold at the top's ``cr*`` ports into the partitions is
therefore stricter at the top than in flat timing by that much, and the top's repair meets the stricter figure.

Crossings between ``pclk`` and ``clk`` carry ``set_max_delay`` with a written reason and no false path. The SRAM has
only a typical timing view, so its delays are derated by 10% either way, and timing figures that rest on it are
estimates.

18 GBd grade
~~~~~~~~~~~~

The 18 GBd grade runs ``clk`` at 1.125 GHz (889 ps), 16 symbols a cycle for each subcarrier. Function, cycle
behaviour, ports, floorplan, outline and every other limit are those of the 17 GBd grade, and both grades are built
from the same RTL and flow. You select the grade with ``GRADE=g17`` (the default) or ``GRADE=g18``. The grade's
settings are in its own settings file of the flow, and the 18 GBd grade builds in a folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget
     - 17 GBd (941 ps)
     - 18 GBd (889 ps)
   * - Spine ports, top's side (60% of the period)
     - 565 ps
     - 533 ps
   * - Spine ports, partition's side, less 30 ps uncertainty
     - 346 ps
     - 326 ps
   * - Top ``cr*`` inputs, ``dm*`` outputs, outside
     - 376 ps
     - 376 ps
   * - Partition symbol ports
     - 430 ps
     - 430 ps
   * - Top scan ports in the functional mode (half the period)
     - 470 ps
     - 444 ps
   * - ``apb_*``, ``irq`` on ``pclk``
     - 2.0 ns
     - 2.0 ns
   * - Reset assertion and ``pclk``/``clk`` crossings (one ``clk`` period)
     - 941 ps
     - 889 ps

The carrier-recovery and demapper budgets stay at 376 ps, because the neighbours' delays do not shrink with the
clock. The symbol paths inside the partition therefore lose the full 52 ps, and the spine ports, whose budget is a
share of the period, lose 20 ps on the partition's side and 32 ps on the top's.

The grade's fixes were planned from the sign-off reports of release 1.1 (runs P8 and T13, ``timing/func/SS``), read
at 52 ps of setup slack, which is what the shorter period takes away.

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Endpoints under 52 ps
     - Count
     - Fix in the 18 GBd grade
   * - Partition: spine inputs ``common_phase``, ``cfg_*``, ``commit_*`` into their capture registers
     - 46
     - These paths lose only 20 ps. Each carries one or two HB4 delay cells (107 to 117 ps each at SS) that hold at
       FF needs, because the capture flops are clocked up to 20 ps after the mean that the budget counts from. Repair
       at the shorter period.
   * - Partition: ``cfg_enable_q`` and ``commit_quadrant_q`` into ``rotated_half``
     - 21
     - Repair with SLVT, within the 25% cap
   * - Partition: the slip window's ``held_sixteen_*`` into ``found_ts``
     - 14
     - Repair with SLVT
   * - Partition: others (offset loop, window count, table base)
     - 12
     - Repair with SLVT
   * - Top: CORDIC stages, ``x_q`` and ``y_q``
     - 82
     - SLVT cells in the top's synthesis, so that the adders are mapped for the period and not only repaired
   * - Top: the lookups into ``cos_sum`` and ``sin_sum``, and the sums into the first stage
     - 19
     - SLVT in synthesis
   * - Top: ``trace_phase_q`` into the cos and sin lookups
     - 53
     - SLVT in synthesis
   * - Top: ``commit_quadrant_q`` and ``commit_valid_q`` into the slip counters
     - 67
     - One register stage ahead of each counter (``KANTELE_COUNT_STAGE``). The counter then counts a slip one cycle
       later. APB reads the counters through the synchronized request, several ``clk`` cycles after the request is
       seen, so the extra cycle is not visible at the interface.
   * - Top: vote and binding, ``proposal_quadrant_q`` into ``bound`` and ``commit_quadrant_q``
     - 26
     - SLVT in synthesis
   * - Top: ``common_phase_q`` and one configuration register into the partitions
     - 11
     - SLVT in synthesis and repair
   * - Top: reset pipeline into spine registers
     - 7
     - Repair

The partition's SRAMs are clocked two tree levels ahead of the registers that write them in the 18 GBd grade. In
run P8 each SRAM was clocked 39 ps after its writers at FF, 38 ps of it in its own BUFx12, so that the SRAMs' 50 ps
hold took up to 55 ps of delay cells beyond the slack that hold needed (median 21 ps over the 480 SRAM inputs). Three
levels above the leaf (run P9b) the SRAM was clocked about 65 ps earlier at FF, and hold repair after the clock tree
inserted 1,246 delay cells against 1,670 in run P8. The SRAM paths do not limit the period: the write side had 688 ps
and the read side 583 ps of setup slack at 941 ps in run P8. Three levels, however, clocked the SRAMs at 180 ps inside
the partition at SS against 266 ps for its latest registers, so that the partitions alone spread over 101 ps in flat
timing (run T15), more than the 100 ps skew target. Two levels (run P11) clock them at 200.9 to 213.8 ps, and the
final netlist holds 1,480 delay cells (1,373 in run P9b, 1,785 in run P8). Note that clocking the SRAMs later would
make their input hold worse, not better, since data launched at the writers' edge must then stay until the later
SRAM edge plus 50 ps.

In the 18 GBd grade the partition feeds its capture clock gates' enable from ahead of the hold cells on
``cr_valid``. The input reaches the capture registers through an AND gate and the gates' enable through an OR gate,
and the gates are clocked about 175 ps ahead of the registers, so the hold delay that the registers need only takes
setup from the enable: in run T15 one HB4xp67 on the shared stem took 109 ps at SS from that path, and flat timing
read -54.9 ps there. After each hold repair the flow copies the input's port buffer, feeds the copy from the port and
moves the loads that lead only to clock-gate enables onto it (``GATE_ENABLE_BYPASS``). In run P11 the enable's path
then had +114.7 ps of setup and +101.7 ps of hold at the tree stage.

In the 18 GBd grade the top counts a slip in ``COMMITTED_k`` one ``clk`` cycle after the commit reaches the spine
register, because the increment is registered first (``KANTELE_COUNT_STAGE``). The delay cannot be seen at the APB,
because each access crosses the ``clk`` and ``pclk`` synchronizers, so a read in the cycle of a counter event may
return the value before or after it in either grade. ``LATE_k`` and ``IRQ_STATUS`` count in the same cycle as in the
17 GBd grade. ``make formal`` proves by k-induction (depth 4) that the staged counters equal the released ones one
cycle later and that every other register reads the same, and shows the proof failing when the delay is left out.

Two floorplan-side changes apply to the 18 GBd grade only. Each SRAM's clock buffer stands 4 um clear of the SRAM,
because the worst static drops of run P8 (2.65 mV of the 2.8 mV budget) were at these buffers, placed at the row ends
beside the SRAMs, whose rails are fed from one side only. Run P9b dropped 1.78 mV with 4.6% more power. The top's
global placement holds the spine's cells in a band centred on the monitor at 30% utilization, with the blockages
removed once the cells are placed, because without it the spine's logic settled north of the monitor and the paths to
the south pairs crossed up to 340 um twice (runs T14 and T14c in the run records).

The top's tree clocks the spine's registers later in the 18 GBd grade. The tree stage levels each pair's flop group
against the pair's partition registers by whole trunk stages (about 40 ps): in run T15 it left the groups 32 to 39 ps
ahead, and the spine's registers came at 430 to 488 ps at SS against the partitions' 487 to 547 ps, 117.2 ps of skew
in flat timing. With ``TOP_CTS_FLOP_OFFSET_PS`` at -20 each flop group gets one more stage, and with
``TOP_CTS_TRIM_LEAD_PS`` at 20 (60 in the released grade) every spine leaf more than 20 ps ahead of the partitions'
registers gets one. In run T17 the spine's registers came at 453.4 to 509.1 ps, and flat timing read 85.3 ps of skew.
The port budgets count from the register clocked nearest the mean arrival, which is then 448.7 ps at SS in the top's
sign-off (426.4 ps in run T15).

The partition's repair on the global route keeps a 30% slew and capacitance margin in the 18 GBd grade
(``SLEW_MARGIN``), as the top's does: in run P11 a scan flop's output ran 35 um to an inverter and read 351.6 ps of
slew at SS against 320 ps on a net that the repair without a margin had passed. Run P11b, with the margin, had no
pin over the limit.

Results at 889 ps, on the RTL before faults D1 to D6 were repaired. In the fourth attempt the partition (run P11) meets setup by +25.8 ps at SS and hold by +6.6 ps at
FF, with a static drop of 0.242% and 65.7 mW at TT, and fails ``electrical`` on the three pins above. The top on its
views (run T17) meets setup by +3.0 ps and hold by +6.1 ps in its own sign-off, after the ECO stage swapped 78 cells
to SLVT, and passes every check of its own. Flat timing across both levels passes at SS, TT and FF: setup +3.2 ps
at SS, hold +6.9 ps at FF, insertion 538.7 ps and skew 85.3 ps at SS. The grade is not signed off until one ``make
signoff`` of both grades passes on one commit; run P11b's detailed router left one M4 short at an SRAM pin, which is
open. The figures of both grades stand side by side in *KANTELE-CSD integration notes* (*18 GBd grade*).

Clock tree
~~~~~~~~~~

The clock enters at the northwest corner. A repeated line of BUFx12f runs along the north margin on M6 and down the
spine on M7 to a split just north of the monitor's zone. From the split an H-tree serves the four pairs: a branch
north and a branch south, each with one repeater, a sub-split midway between its two pairs, and one tap per pair that
drives the pair's two partition clock pins. Every partition clock pin is seven buffers and about 680 um of wire from
the port. The split stands 17.7 um north of the pairs' centre, because the zone holds no buffer, so the north
branch's repeater is set 17.7 um sideways in the spine and both branches carry 187 um. The south branch crosses the
zone on M7 without a buffer. The trunk nets are routed at three times the minimum width and twice its spacing (rule ``clock_trunk``), because
the deck bars a width that is an even multiple of the minimum (M6.W.3, M7.W.3). The trunk and the H-tree's branches
are routed on M6 and M7, while each pair's tap net reaches its two partition clock pins on M2 to M4 (run T20). The
flow estimates clock nets with the RC of M6 and M7.

The ``pclk`` port, at the north edge, drives two buffers beside it: ``pclk_root``, below which the tree builder builds
the tree of the 95 ``pclk`` flops at the north end, and the first of a repeated line of BUFx12f, spaced as the
``clk`` trunk's feed, that runs down the spine to the north edge of the monitor's zone, where its last buffer drives the
monitor's clock pin 21 um away. In run T10 the tree builder had fed that pin, 320 um from the port, from the port net
itself, and the port net read 344 to 412 ps of slew at SS.

Each pair's tap net also drives a flop tap, below which the tree builder builds the tree of the spine's flops
nearest that pair. The spine's tree is about 80 ps shorter than the partition's own, so delay stages in front of
each flop tap bring the mean of its flops to within 40 ps of the partitions' flops (pin arrival plus the latency of
the partition's view), and a leaf whose earliest flop is more than 60 ps ahead gets one more buffer. The top's
tree treats each partition clock pin as a sink with the latency of the partition's timing view.

The repeater spacing comes from the SLVT buffers' SS tables and the platform's layer RC. Each stage is the buffer's
table delay into the wire and the next input, plus the wire's Elmore delay, at the slew that the line settles to:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Line at SS
     - BUFx12f
     - BUFx16f
     - BUFx24
   * - M7, 12.5 ohm/um, 0.147 fF/um (the estimate)
     - 0.370 ps/um at 120 um
     - 0.384 ps/um at 130 um
     - 0.414 ps/um at 140 um
   * - M6, 11.9 ohm/um, 0.176 fF/um (the estimate)
     - 0.398 ps/um at 110 um
     - 0.411 ps/um at 120 um
     - 0.442 ps/um at 130 um
   * - M7 at double width and spacing, 6.3 ohm/um, 0.17 fF/um (assumed)
     - 0.296 ps/um at 160 um
     - 0.302 ps/um at 170 um
     - 0.321 ps/um at 180 um

The three buffers have the same input capacitance (2.34 fF), and BUFx12f has the smallest intrinsic delay (14 ps
against 24 ps for BUFx24), so it gives the least delay per um. The optimum is flat, and 130 um (``TOP_TRUNK_SPACING``)
is within 1.5% of it for both the minimum-width and the double-width wire, at 48 ps a stage and 49 ps of slew on M7.
The capacitance of the double-width wire is an estimate from the extraction rules, which list only the minimum
width. The estimate at clock-tree synthesis does not see the rule's width, so the routed trunk should come out
faster than estimated.

The insertion from the ``clk`` port to any flop or SRAM pin is at most 595 ps and the skew across both levels at most
100 ps, at every corner, as the flat timing run reports them with its late derate. The planned split is:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Insertion
     - Skew
   * - Partition tree
     - 250 ps
     - 40 ps
   * - Top tree to each partition clock pin
     - 300 ps
     - 30 ps
   * - Sum
     - 550 ps
     - 70 ps
   * - With the 5% late derate
     - 577.5 ps
     -
   * - Limit
     - 595 ps
     - 100 ps

The first clock trees of both levels (runs P4 and T4, flat timing with extracted parasitics at SS) gave:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Insertion
     - Spread
   * - Partition tree, flops
     - 208 to 285 ps
     - 77 ps
   * - Partition tree, SRAM clock pins
     - 215 to 265 ps
     - 50 ps
   * - Top trunk to each partition clock pin
     - 335 to 346 ps
     - 11 ps
   * - Top's own flops
     - 503 to 613 ps
     - 110 ps
   * - Whole design, with the late derate
     - 631 ps
     - 128 ps

The split is therefore set again to 280 ps for the partition tree, as built, and 290 ps from the ``clk`` port to the
partition clock pins, with the top's own flops balanced to the partitions' flops within 40 ps. The trunk must lose
about 50 ps against run T4, and the partition's tree about 35 ps of spread, for the design to meet 595 ps and 100 ps.

The second trees (runs P5 and T5) give each SRAM a clock buffer of its own, split tree nets until their sinks'
slew, estimated from placement at SS, is under 65 ps, and keep the top's tree buffers in the spine. The partition's tree then had 44.6 ps of skew
(70.7 ps in run P4) and 22.9 ps of worst clock-pin slew at TT, and flat timing read 600.6 ps of insertion and
126.6 ps of skew at SS, 100.7 ps at TT and 85.2 ps at FF. The latest sink is an SRAM clock pin of ``partition_3``,
the earliest a flop of the spine. The split stays as set above, and both limits are still missed.

The third trunk (runs C1 to C4) was judged from the placement estimate at SS, clock nets on M6 and M7. Runs C1 to C3
ran the clock-tree part of the stage by hand on run T5's chained placement, and run C4 is ``make top_cts`` at commit
5933041. Expected flat insertion is the latest pin arrival plus 265 ps for the partition's tree, with the 5% late
derate. Expected skew runs from the earliest sink (a spine flop, or a pin arrival plus 220 ps, the partition's 44.6 ps
of skew below its 265 ps) to the latest, without the derate.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 10 17 17

   * - Structure (run)
     - Partition pins
     - Spine flops
     - Delay stages
     - Expected insertion
     - Expected skew
   * - Trunk of BUFx24, clock nets estimated on M5 (T5)
     - 401.4 to 406.8 ps
     - 583.4 to 652.7 ps
     - 20
     - 705 ps (flat run read 600.6)
     - 126.6 ps (flat run)
   * - H-tree, flop taps beside the pair taps (C1)
     - 295.3 to 296.8 ps
     - 457.2 to 546.9 ps
     - 34
     - 589.9 ps
     - 104.6 ps
   * - H-tree, flop taps on the pair tap nets (C2)
     - 292.9 to 294.0 ps
     - 453.3 to 544.3 ps
     - 26
     - 587.0 ps
     - 105.7 ps
   * - As C2, with a two-level H-tree of four flop taps per pair (C3)
     - 293.3 to 295.1 ps
     - 464.5 to 548.7 ps
     - 24
     - 588.1 ps
     - 95.6 ps
   * - As C2, with early leaves delayed (C4, chosen)
     - 292.9 to 294.0 ps
     - 476.7 to 544.3 ps
     - 26 and 9 leaf buffers
     - 587.0 ps
     - 82.3 ps

Run T5's trunk reads higher here because its clock nets were estimated on M5. In run C2 the earliest flops were 25
flops of pair 2 at 453 to 460 ps, on a branch that the tree builder left a level short, and the leaf buffers of run C4
remove them. Splitting each pair's flops over four taps (run C3) did not narrow the spread, because the tree builder
left the same kind of short branch under the smaller taps. Run C4 repaired to +4.2 ps of setup and +10.0 ps of hold
(fast corner) at the clock-tree stage. After global routing and its repair (``make top_grt``, run C4), setup was
-9.7 ps at SS with -34.9 ps of total negative slack (-18.0 and -85.7 ps in run T5) and hold +10.0 ps at the fast
corner. Routed in run T6, the third trunk gave 537.8 ps of flat insertion at SS, and 92.6, 79.5 and 72.1 ps of skew
at SS, TT and FF (``make flat_timing`` on runs P5 and T6), inside 595 ps and 100 ps at every corner.

Flops use RVT first, and LVT and SLVT are for repair. The clock buffers of both levels are SLVT, because the insertion
cap leaves no room for RVT buffers (the partition's tree took 318 to 398 ps with RVT and 211 to 264 ps with SLVT).
SLVT is 3.7% of the partition's cells (run P18) and 5.3% of the top's after the ECO stage (run T22), against a limit
of 25%.

Power
~~~~~

Partitions route on M1 to M5, with M1 and M2 rails and M5 stripes that also cross each SRAM to reach its M4 supply
pins. Their supply pins are on M5. The top adds M6 and M7 straps that join the partition pins and the spine, and an M8
and M9 mesh that carries power only.

The static drop limit is 2% per rail, and the drops of the two levels add. At about 2 W/mm² the top's mesh takes most
of the drop, so the limit is shared as 0.4% inside a partition (2.8 mV at 0.7 V) and 1.6% at the top (11.2 mV). The
monitor's pins must see at most 1% (7 mV) from the top's mesh alone, and one VDD and VSS bump pair sits directly over
it. IR analysis uses 1.5 mW per SRAM (an estimate) and 0.84 mW for the monitor.

The top is fed through M9 at bumps on a 50 um grid for each rail, each bump modelled as a pad-sized group of source
points on the straps beneath it. The bump grid is an assumption to confirm with the package team.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Top grid
     - Reason
   * - M5
     - 0.12 um stripes on a 5.4 um pitch in the spine and strips
     - Carry the rails up to the M6 straps
   * - M6
     - 0.288 um straps on a 5.4 um pitch, across the whole die
     - Join the partitions' M5 pins with two-cut vias at every crossing
   * - M7
     - 0.544 um straps on a 10.8 um pitch
     - Shared with the top's signals and clock trunk
   * - M8, M9
     - 1.8 um straps on a 5.6 um pitch, 1 um apart
     - Power only, so each rail takes a third of both layers. The deck allows 2 um at most, and wide straps need
       1 um of spacing.

Both rails' bumps stand in the same columns, VSS half a pitch higher than VDD, because the die (182.3 um) is narrower
than four and a half pitches and a diagonal offset leaves VSS a column short. Each 16 um pad feeds every strap of its
rail beneath it. The top's IR analysis ties a partition's pin shapes together and feeds the partition at the centre of
each shape, so the partition's abstract lists each M5 supply stripe also as segments at the M6 pitch, which overlap
the stripe exactly. With full-height stripes the whole partition's current entered at their middle row.

On the grid of run T5 (1.6 um M8 and M9 straps on a 20 um pitch) the estimate of ``make top_ir_estimate`` read 5.40%
on VDD and 6.25% on VSS (I1), against 5.46% and 6.36% in the sign-off. With the grid above it reads 0.44% and 0.50%
(I7, on the top's power grid of the next run), and 0.05% and 0.02% at the monitor's pins (I6). The estimate loads
only the partitions and the monitor. On the routed top of run T6 the sign-off read 0.67% on VDD and 0.80% on VSS,
and 0.079% at the monitor's pins. ``runs/top_ir.rst`` breaks the drop down by layer.

Models
------

The correction table with its read pipeline, and the proposal and commit messages between partitions and the vote, are
checked with two Murphi models, ``murphi/correction_table.m`` and ``murphi/commit_messages.m``, run by ``make model``
(Debian package rumur, outside CI). The table model has three entries, 4-bit timestamps and eight words ahead of the
read register, and commits may arrive in any cycle with any start. The message model has two partitions and the vote
with the spine registers of the path above, and a commit that reaches an enabled partition with no outstanding
proposal is an error in it. Its vote sees a free level for a partition without a proposal, a majority move is both
levels at one nonzero quadrant, and a partition bound by such a move must be answered with d = 0. The slip of several
subcarriers itself, with their windows and the common phase, is run in the reference model (case ``vote_split``).
Both models pass, and ``make model-mutants`` shows that each fails when one stated rule is broken.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Model (``make model``)
     - States
     - Rules fired
   * - ``correction_table``
     - 669,120
     - 2,754,944
   * - ``commit_messages``
     - 64,356
     - 967,328

With two threads the models take about 26 s and 87 s, under the five-minute limit of each.

Three rules above were settled by the models: the expired bit stored with the decision cycle's update, the emptying of
the window winning over the sample entering at the apply edge, and the minimum disable time of four cycles. An
insertion takes the lowest entry that was free at the start of the cycle, and an entry retiring in that cycle is reused
from the next cycle on. The models leave out symbol values, the second polarization, the window contents, acquisition,
the offset loop and the common-phase loop, the counters and the APB path. ``murphi/README.rst`` lists what each covers
and the directed tests drawn from its counterexamples.

RTL freeze
----------

The RTL is frozen from the first pass to GDS (runs P4 and T4), which called for no RTL change. A later RTL change
needs a reason from a report, a review finding or a failing test. The binding of the vote (finding S3) and the share
floor of CONFIG (finding F2) changed the top's RTL after the freeze. Faults D1 to D6 changed the phase tracker, the
APB bridge and the monitor control after release 1.1, and faults D7 to D9 changed the phase tracker's flag and the
reset of the top's trace capture after that. Fault D10 moved the choice of the traces in the common phase from the
partition to the top, and faults D11 and D12 changed that choice to the majority of the steady traces. Both levels
were laid out again with each of these changes.

Known limitations
-----------------

- A slip shared by five or more subcarriers is left to the pilot logic. When they slip at the same word, the majority
  of the traces moves with them and so does the common phase, so the subcarriers that did not slip are answered with
  the opposite quadrant and turned to match: every subcarrier then leaves with the same slip. When they slip at
  different words, each leaves the steady set at its own first word, the common phase stays with the others, and the
  vote answers the slipped partitions with d = 0 (``vote_split``): their words leave unturned by it, and the
  subcarriers that did not slip are not turned either.
- Only the partitions whose level equals v at the majority move are bound. One that slipped with them but still shows
  level 0 then, because no more than half its window has slipped, is answered later by the vote of its own cycle and
  gets d = v. That takes a sixth partition that slips about the threshold less W/2 valid samples or more after the
  first (24 samples at W = 64 and share 7/8).
- A bitwise vote formed from mixed levels, for example three partitions at -1 and two at +1, gives v = 1 and answers
  the partitions at -1 with d = 2. Such a vote binds no partition.
- Samples in q ahead of the slip's run can tie with the true start in the running count, and since the first minimum
  is taken the start moves to the earlier one. With W = 8, q = 1 and quadrants 0 0 1 0 1 1 1 1, the start is the third
  sample instead of the fifth.
- While steady subcarriers are in bubbles, slips at one word can leave no majority of the steady set in sight. The
  steady traces near the prediction are then followed, and without two of them the majority of the usable traces. If
  that majority is made of the traces that slipped, the common phase follows them until the bubbles end. In the
  model, with four subcarriers in a bubble of 41 words and three of the other four slipping at its eleventh word,
  136 valid words leave wrong (``runs/probe_bubbles.py``, run record *Trace selection at the top*, *Majority of the
  steady traces*). With three in bubbles and three slipping, or four in bubbles and two slipping, no word is wrong.
- A slip whose proposal completes more than 105 words after its start word is late and is not applied. Long bubble
  runs inside the slip at W = 64 can cause this.
- The die height of the first estimate (646 um) is 8 um more than its parts add to (638 um). The floorplan computes the
  die from the partition's abstract.
- The bump grid is an assumption. The SRAM power for IR analysis and the SRAM timing (typical view only) are
  estimates.
