Trace selection at the top
==========================

The prediction of fault D7's repair still left slips unturned, or turned the wrong way, at a flag limit below three
words of rotation, above about 170 LSB a word and just after the rotation changed (fault D10 in *KANTELE-CSD design
review*). Commit a4a00f5 moved the choice of the traces in the common phase from the partition to the top, and
commit 9575404 gave that choice a pipeline stage of its own after the top's clock tree stage missed setup on it. Both
levels were laid out from the second, with the partition's clock tree repaired for the drop and the flat skew of runs
P18 and T22.

Cause and fix
-------------

The partition flagged each trace against the common phase of a word 19 cycles older, advanced by 16 words at a rate
that followed it by 1 LSB a word, modulo 256. That misses the trace's own word by 3r at a steady rotation, by 3 times
the rotation modulo 4096 above about 170 LSB a word, and by up to 19 times a change of the rotation while r catches
up. When the slipped trace was the only one near the prediction, the common phase followed it, and the vote took the
other subcarriers for slipped.

The top now sees the eight traces of each word together and compares each with a prediction of that word's common
phase, formed three words earlier from the traces it followed and a rotation that follows them
(*KANTELE-CSD specification*, *Trace selection and prediction*). A rate learned from each trace's own step was tried
first in the model and dropped: the near traces' steps are biased toward the prediction, which fed position errors
into the rate, and at 300 LSB of noise the prediction lost the traces in 28% of the words. The rotation now moves
by a sixteenth of the position correction, a second-order loop that keeps the prediction within 146 LSB rms at
420 LSB of noise in a stand-alone model of the loop.

The partition's flag is now only ~valid | ~enable | outstanding, and its tracking loop learns only from samples
within the flag limit of their own common phase. The top needs to know which traces acquire, because an acquiring
trace has not learned its offset and must not be compared: without that, a partition enabled again with its
committed quadrants but traces spread over quadrants rang the acquisition loop for 250 words, and the bench's
``+test=resets`` run failed in its second pass. The partition has a new output ``trace_acquiring[1:0]``.

Function
--------

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Case
     - Input
     - Bench run
   * - ``turn_flag_low``
     - W = 64, share 6/8, FLAG 68, 3 LSB of noise, offsets within 300 LSB. The common phase turns by -53.6 LSB a word
       on X and +59.2 on Y. Eight single slips of 1 to 3 quadrants, 500 words apart from word 600.
     - ``+case=slip90_w16 +then=turn_flag_low``
   * - ``turn_fast``
     - As above with W = 16 and FLAG 0x200, turning by -262.2 and -248.7 LSB a word.
     - ``+case=workload +then=turn_fast``
   * - ``turn_start``
     - W = 8, FLAG 0x200. The common phase rests for 600 words, then starts, stops, reverses and speeds up every 500
       words by 30 to 180 LSB a word, with a slip 0 to 25 words after each change.
     - ``+case=bubbles +then=turn_start``
   * - ``flag_drift``
     - W = 16, FLAG 40. Y of partition 2 drifts away by 1 LSB a word for 700 words.
     - ``+case=table_full +then=...,reset_common,flag_drift``

Each of the first three fails its own case checks (every slip committed once at its start word, every valid word
correct) on the model before the change, and fails on the bench against the RTL of commit b2f915b:

.. code-block:: text

   +case=turn_fast:      ERROR ... mismatch partition 3 word 619 (in cycle 961) polarization X: expected rotation 1, seen 0
   +case=turn_flag_low:  ERROR ... mismatch partition 4 word 2101 (in cycle 2443) polarization Y: expected rotation 3, seen 0
   +case=turn_start:     ERROR ... mismatch partition 5 word 622 (in cycle 964) polarization Y: expected rotation 1, seen 0

The model tests ``test_slip_while_common_phase_turns`` (now up to 262 LSB a word),
``test_slip_with_flag_below_rotation`` and ``test_slip_after_common_phase_starts_turning`` fail on the model before
the change and pass after it. Every case check passes, and the twelve bench runs pass with Verilator at 941 ps and
at 889 ps, the 18 GBd grade's period. The four-state reset simulation passes.

``reset_common`` started two cancelling traces alone, so that no common phase was valid for 20 words. With the
selection at the top one of them is followed, so its check now reads that no common phase comes before the first
word's own and that the held phase is 0 until the first valid one. It fails on the model with the capture flags
reset to 0.

Valid words that differ from the unslipped symbols, as the model counts them, in the cases whose expected words
changed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - before (commit b2f915b)
     - after
   * - ``noise_start``
     - 6,881
     - 2,616
   * - ``slip180``
     - 44,813
     - 30,850
   * - ``reset_common``
     - 1,536
     - 1,172
   * - ``flag_zero_y``
     - 5
     - 0

Mutants
-------

The function checks (``signoff run --only lock,design,bench,coverage,mutants``) pass at both levels. At commit
a4a00f5 partition mutant 22 survived: it holds the partition's flag limit at 512 on Y, which now only bounds the
tracking loop, and no case changed a word through it. Case ``flag_drift`` was added for it (commit 1f699c9). With the
limit held at 512 the drift is followed and no slip is committed, and the bench fails at word 944 of partition 2 Y.
At commit 9575404 the partition's survivors are 7, 93, 106 and 111, the same changes as survivors 7, 93, 107 and 112
of run P18.

The top's draw at commit 9575404 left survivors 13 and 103. Survivor 103 holds partition 4's offset step valid, the
same change as survivor 104 of run T20 and 105 of run T22. Survivor 13 holds the direction of the CORDIC's iteration
10 positive on Y, in the stage that now does iterations 10 and 11. It moves the common phase by 2 LSB in some words,
and no case had a decision that close. Case ``cordic_edge`` keeps Y of one subcarrier 512 LSB from the others, on the
quadrant edge, with no acquisition, the slowest tracking and FLAG 300, so that it is left out of the common phase and
its quadrant follows the common phase's last LSB (commit de5efae). The model commits 92 times on it, 78 times with
the mutant, and the bench fails on the mutant's RTL at word 43 of partition 3 Y.

Clock tree of the partition
---------------------------

Two items of runs P18 and T22 were open. The tree stage hangs each SRAM's own clock buffer on the net that drives the
leaf buffer nearest the SRAM. In run P18 that leaf belonged to the clock gates' tree near the root, so SRAM 4 of every
partition was clocked at 141.4 ps against about 260 ps for the other SRAMs, and flat skew was 134.4 ps at SS. The
leaves are now found from the flops' clock pins (``all_registers -clock_pins``), which the clock gates' tree does not
drive. The drop of 0.405% on VDD sat at SRAM 1's buffer and a leaf buffer at the ends of two rows on one rail end; each
SRAM's buffer now stands 4 um clear of the SRAM (``CTS_SRAM_BUFFER_INSET``), as in the 18 GBd grade. On run P18's
database from its placement, with the sign-off's own drop script and run P18's powers, this took the worst drop at
the tree stage from 0.403% to 0.273% on VDD, and the routed result passed the sign-off's ``ir`` (0.273%) and
``clocks`` checks, with all six SRAMs clocked at 259 to 275 ps after the partition's clock root (commit 4a99560).

Runs P19 and T23
----------------

One ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a clean clone of commit 11d1ed0 from 06:17 UTC on
2026-12-26. The clone was fast-forwarded to commit 1f699c9 (case ``flag_drift``) before the partition's sign-off.
Synthesis gave 20,999 cells, and the floorplan 3,379.8 um2 of cells against 3,451.0 in run P18, so the partition's
core is 62.532 x 156.330 um (62.964 x 157.410 in run P18) and its outline 64.692 x 158.490 um. The partition's
sign-off (run P19) passed 26 checks, ``ir`` among them at 0.230% on VDD, and failed ``slack``:

.. code-block:: text

   scan_in[0] -> scan_in_0_buffer -> polarization[0].u_tracker.line_phase[209]_reg/SI    hold -1.9 ps at FF
     the flop's clock at 174.7 ps, 22 ps after the mean arrival that the port budget counts from

The global route had left that path at +10.1 ps or better with its hold margin of 10 ps, so extraction moved it by
12 ps. A hold repair on the extracted layout, routed again incrementally (``flow/retired/eco_route.tcl``), put one
buffer on the path and routed 2 nets, but the detailed router's first iteration re-checked the whole layout and stood
at 633,768 violations at 80% after ten minutes, so it was stopped. The partition's global route now repairs hold with a
margin of 16 ps (``GRT_HOLD_MARGIN_PS``, commit f599233), as the top's does with 20 ps for the same reason.

The top (run T23) was built on run P19's views meanwhile. Its clock tree stage left -182.2 ps at SS:

.. code-block:: text

   trace_phase_q[12]_reg (clock 534.8 ps) -> deviation, magnitude, comparison, kept -> ...partition[6].cos_q[7]_reg
   (clock 448.8 + 941 ps): 994 ps of logic, slack -182.2 ps

The comparison, its decision and the lookup were one cycle. Commit 9575404 registers the comparison, decides it from
two carries, and moves the lookup to the next edge, where the CORDIC gives up one cycle by doing its last two
iterations in its last stage. The run was stopped in the top's global route.

Runs P20 and T24
----------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran again in the same clone from 07:44 UTC, at commit f599233, so
the partition was laid out again from its global route (run P20). The clone was fast-forwarded to commits 9575404,
4148140 and de5efae before the top's synthesis began. They change the top's RTL, the model, the cases and the
documents, and no input of the partition's stages, so the top (run T24) was built from synthesis on run P20's views
with the new selection.

The partition's global route left +1.1 ps of setup and +15.9 ps of hold, and the extracted layout +21.8 ps and
+10.9 ps. The top's tree stage left +0.7 ps at SS and its global route -8.8 ps; after detailed routing the ECO stage
found +3.5 ps and nothing to swap. Both sign-offs pass:

.. code-block:: text

   SIGNOFF PASS subcarrier_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kantele_csd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   corner    setup_wns   hold_wns  insertion     skew unannotated  result
   slow            3.2       43.4      563.7     98.5           0  PASS
   typical       199.3       23.7      447.8     75.1           0  PASS
   fast          277.6        8.3      385.4     60.4           0  PASS
   Own checks passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - runs P18 and T22
     - runs P20 and T24
   * - Partition setup, hold (extracted, sign-off)
     - +18.4 ps, +4.0 ps
     - +21.8 ps, +10.9 ps
   * - Partition static drop, VDD and VSS
     - 0.405% (fail), 0.354%
     - 0.230%, 0.271%
   * - Partition cells, area of placed cells, die
     - 21,577, 3,898 um2, 10,392 um2
     - 20,999, 3,868 um2, 10,253 um2
   * - Top setup, hold
     - +13.6 ps (27 cells to SLVT), +8.8 ps
     - +3.5 ps (no swap), +13.9 ps
   * - Top static drop, VDD and VSS
     - 0.864%, 0.845%
     - 0.731%, 1.444%
   * - Top cells synthesized, die
     - 15,828, 123,351 um2
     - 20,855, 121,982 um2
   * - Flat skew at SS, TT, FF
     - 134.4, 107.2, 92.1 ps (fail)
     - 98.5, 75.1, 60.4 ps
   * - Flat setup at SS, hold at FF
     - +13.4 ps, +4.0 ps
     - +3.2 ps, +8.3 ps
   * - Power, partition and block (TT, workload)
     - 62.5 mW, 517.0 mW
     - 62.0 mW, 519.3 mW

The flat skew now comes from the top's trace capture registers, the earliest sinks at 465.2 ps at SS, against the
partitions' latest registers at 563.7 ps. Every SRAM is clocked at 247.5 to 263.7 ps after the partition's clock pin.
The top's VSS drop rose to 1.444% of 1.6%, at a clock buffer beside pair 1 (111.51, 455.76); the die is smaller by
the partition's outline, and the bump model was made again on it (57 VDD and 53 VSS bumps). Neither was looked into
further.

Not run: the 18 GBd grade's layout (its bench runs pass on commit de5efae), and a case for top mutant 13, which
changes only the final x of the CORDIC and so only the validity of a common phase whose resultant lies within 2 of the
threshold.

Steps of the rotation
---------------------

After run T24 the specification listed one limitation of the prediction: a change of the rotation by more than about
170 LSB a word from one word to the next moves the prediction more than 512 LSB from the traces for up to three
words, and a subcarrier that slips in those words by the quadrants that bring it back near the prediction was the
only trace near it. It was then followed alone, and the other subcarriers were taken to have slipped.

A probe of the model (the model test's single-slip input: eight equal traces, X turning at r LSB a word and Y at -r,
partition 4 slipping on X at word 400) started the rotation from rest at r = ±200, ±300, ±450, ±700 and ±1000 LSB a
word, 0 to 5 words before slips of +1, -1 and +2 quadrants: 64 of the 150 runs committed late, the wrong way or
not at all.

Commit 34ced21 follows every usable trace when a single one is near the prediction while three or more are usable,
as it did when none is near. The slipped trace then weighs an eighth in the mean (128 LSB for a quadrant), and its
residual stays in its slipped quadrant, so it is turned back by its own commit. Two or more near traces are still
followed: a rule that follows every usable trace whenever the near ones are fewer than half was tried in the model
first, and it failed ``vote_split``, where five subcarriers slip by +1 and one by -1, so that the mean of all eight
falls midway between two quadrants. With the rule of the commit the same probe passes in all 150 runs, and every case
check passes. The cases whose expected words changed are ``cordic_edge``, ``offsets`` and ``slip180`` (30,837 wrong
words under strong noise, against 30,850).

Case ``turn_jump`` (W = 16, FLAG 0x200) steps the rotation every 500 words from word 600, to -300/+250,
0/0, +200/-450, -700/+700, 0/0, +1000/-1000, -250/+300 and 0/0 LSB a word on X/Y, and slips one polarization 0 to 3
words after each step. It fails two of its checks on the model before the change (539 wrong words, four slips
committed late) and on the bench against the RTL of commit 19b3b3a:

.. code-block:: text

   +case=turn_jump:  ERROR ... mismatch partition 2 word 602 (in cycle 944) polarization X: expected rotation 1, seen 0

Model test ``test_slip_after_rotation_jumps`` (steps of -200 to 1,000 LSB a word, 0 to 3 words ahead of the slip)
fails before the change and passes after it. The twelve bench runs, one of them now with ``turn_jump``, pass with
Verilator at 941 ps.

Two or more slips in the three words after such a step, each back near the prediction, are still followed as the
common phase. From the traces of those words that is the same picture as the other subcarriers slipping together,
which the vote treats as a slip of the majority (*KANTELE-CSD specification*, *Known limitations*). A second probe
of the model slipped partitions 4 and 5 on X by the same quadrant (+1 or -1), at one word or one word apart, 0 to 2
words after the rotation stepped from rest to -700, -300, 300, 450, 700 or 1,000 LSB a word: 38 of 72 runs left
words of a slipped subcarrier wrong, against 41 with the rule of commit 19b3b3a. Telling these apart needs each
trace's own history: a slip moves a trace by a quadrant from one word to the next, while a step of the rotation
below 512 LSB a word moves every trace by less. That is not built.

The CORDIC's validity threshold
-------------------------------

Top mutant 13 of run T24 holds the direction of the CORDIC's iteration 10 on Y positive for the x value alone. With
y < 0 at that iteration, y >>> 10 is -1, so the mutant's final x is 2 less, and the common phase's validity changes
only where the final x is 1024 or 1025. Of the sums X, Y of the eight looked-up vectors within ±80, eight give such
an x with y < 0 at iteration 10: (38, -7), (38, -8), (7, 38), (8, 38), (-38, 7), (-38, 8), (-7, -38) and (-8, -38).
A search over four pairs of traces nearly half a turn apart, turned through all 4,096 angles, found the set 3528,
1499, 3115, 1299, 1426, 3587, 1013 and 3406, which adds to (7, 38) when turned by 587.

Case ``cordic_threshold`` holds those eight traces still on both polarizations (no noise, no laser drift, FLAG 0, no
acquisition, the slowest tracking), so that every trace is followed and none is learned. The common phase is valid
from the first word's on both polarizations, and the four partitions a quadrant from it commit at cycle 33. With the
mutant the model's common phase is never valid and nothing commits: both checks of the case fail. The bench built
with the mutant's ``cordic_atan.v`` fails at word 0:

.. code-block:: text

   ERROR ... mismatch partition 0 word 0 (in cycle 342) polarization X: expected rotation 2, seen 0

The case runs after ``cordic_edge`` in the bench run ``+case=vote_split``, which passes at 941 and 889 ps.

Run T25
-------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in the clone of runs P20 and T24 from 11:50 UTC at commit
34ced21, fast-forwarded to 47ea2dd before the top's sign-off would have begun. The partition's RTL and flow inputs
are those of run P20 except a comment in the clock tree script: the tree stage ran again, gave the same database
(its checksum left every later stage in place), and the partition's sign-off passed again with run P20's figures
(27 checks). The top was built from synthesis (run T25). Its clock tree stage left -6.9 ps at SS, and its global
route -28.7 ps, both on the new selection:

.. code-block:: text

   polarization[1].partition[0].usable_q_reg (clock 531.2 ps) -> OR4, AND3, OR3 (count of usable traces), lost
     -> adder tree -> polarization[1].deviation_sum[14]_reg (clock 427.6 + 941 ps)    slack -28.7 ps

Synthesis had moved the choice between the near and the usable sums ahead of one shared adder tree, so the counts
stood in front of it. The run was stopped in detailed routing. Commit 53f561a counts the usable traces from the
captured flags a cycle earlier (``usable_three_q``, registered at edge 4 beside ``usable_q``) and decides none, one
or more near traces from a three-level tree; the function is unchanged and the twelve bench runs pass.

Run T26
-------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran again in the same clone from 12:50 UTC at commit 53f561a. The
partition kept every stage of run P20 and passed its sign-off again with the same figures. The top was built from
synthesis on run P20's views. Its tree stage left +2.2 ps at SS on ``usable_q`` into ``deviation_sum``, and the
global route -21.9 ps on the vote's path from ``proposal_quadrant_q[8]`` to ``commit_quadrant_q[0]``, which crosses
the spine through 200 ps of wire buffers. Detailed routing left -7.6 ps, and the ECO stage swapped 23 cells of that
path to SLVT, for +7.0 ps. Both sign-offs pass:

.. code-block:: text

   SIGNOFF PASS subcarrier_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kantele_csd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   corner    setup_wns   hold_wns  insertion     skew unannotated  result
   slow            7.4       38.7      562.3     91.1           0  PASS
   typical       199.8       21.3      446.4     70.1           0  PASS
   fast          277.1        7.4      384.2     56.7           0  PASS
   Own checks passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run T24
     - run T26
   * - Top setup, hold (extracted, sign-off)
     - +3.5 ps (no swap), +13.9 ps
     - +7.0 ps (23 cells to SLVT), +11.5 ps
   * - Top static drop, VDD and VSS
     - 0.731%, 1.444%
     - 0.764%, 1.019%
   * - Top cells synthesized, placed area
     - 20,855, 4,381 um2
     - 20,926, 4,394 um2
   * - Flat setup at SS, hold at FF
     - +3.2 ps, +8.3 ps
     - +7.4 ps, +7.4 ps
   * - Flat insertion and skew at SS
     - 563.7 ps, 98.5 ps
     - 562.3 ps, 91.1 ps
   * - Power, block (TT, workload)
     - 519.3 mW
     - 519.1 mW
   * - Top mutants (all, control)
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20

The flat setup path now ends at the selection's comparison register
(``trace_phase_q[181]_reg`` to ``polarization[1].partition[7].near_q_reg``, +7.4 ps at SS). The top's worst VSS
node is the same clock buffer beside pair 1 at (111.51, 456.3). Top mutant 13 is caught by ``cordic_threshold``, and
the draw's only survivor is 103, as in run T24. The 18 GBd grade's bench runs pass at commit 53f561a (``signoff run
signoff/kantele_csd_g18.toml --only lock,design,bench``); its layout was not run.

Steady traces
-------------

The selection of runs T24 and T26 compared each trace only with the prediction, which is formed three words earlier.
After a change of the rotation by more than about 170 LSB a word, the prediction is more than 512 LSB from the traces
for up to three words, and a subcarrier that slips in those words by the quadrant that brings it back near the
prediction looks like the one that did not move. One such trace was followed with all the others (the rule of commit
34ced21), but two or more were followed alone, and the others were then taken to have slipped.

Commit 5af7a4c adds a second test that does not depend on the prediction. Each trace's move from its own last usable
word, less the rotation rate R[18:7] for every word between, is rounded to quadrants and counted (registers J and q
beside the comparison, registered at edge 4). A slip moves a trace by whole quadrants in one word; the carrier moves
every trace alike, and a change of the rotation of less than 512 LSB a word never rounds to a quadrant. The top
follows the steady traces (count 0) near the prediction, every steady trace when none or a single one is near, and
every usable trace when none or a single one is steady, which is a common slip or a change of the rotation of half a
quadrant a word or more; their counts then start again from 0. A count goes back to 0 with the commit of the slip,
which the partition takes out of its trace, and a trace found near the prediction while steady traces are near it
starts again from 0, so that a count left by a rounding at the boundary does not stay.

Function at the last of these commits:

- Case ``turn_pair`` (eight steps of the rotation by 200 to 480 LSB a word, after each of them two subcarriers of
  one polarization slip 1 or 2 words later, at one word or one word apart, by the quadrant that brings them near the
  prediction): the model before the change leaves 8,462 valid words wrong and fails both of its slip checks; the
  bench against the RTL of commit 6626a05 fails at partitions 1 and 4, word 602 Y. Both pass now. The case runs after
  ``turn_jump`` in the bench run ``+case=slip90``, in all four design descriptions.
- Model test ``test_two_slips_after_rotation_steps`` (steps of 250 to 480 LSB a word either way) fails on the model
  before the change and passes after it; 24 of 24 model tests pass.
- Model probe ``runs/probe_pair.py`` (two subcarriers, 0 to 2 words after the step, at one word or one word apart,
  from rest and from 150 LSB a word): with steps of 200, 300, 400 and 480 LSB a word up and 300 and 480 down, 72 of 72
  runs left words wrong before the change and none after it. With steps of 520, 600, 800 and 1,000 up and 600 and
  1,000 down, 66 of 72 before and 26 of 72 after (*KANTELE-CSD specification*, *Known limitations*).
- All 30 case checks pass. The expected words of ``noise_start``, ``offsets`` and ``slip180`` changed: ``offsets``
  still leaves no valid word wrong (its slips' start words moved by up to 17 words and are still committed),
  ``noise_start`` leaves 2,639 (2,616 before) and ``slip180`` 30,926 (30,837 before).
- The rate reaches the counts through a register of its own (commit after bbf6514). In the first top layout of the
  change (run T27, below) the global route left -64.8 ps on the rate's wires from ``rotation`` to the sixteen
  ``jump_window`` registers along the spine, which are clocked with the trace capture about 100 ps early.
- The first usable word of a trace after a reset is not counted (register K), since its move would be measured from
  the reset value of J. Without K, case ``cordic_threshold`` (FLAG 0, no acquisition) followed another four of its
  eight traces from the first word, and other partitions committed; its checks passed either way.
- The bench passes at both levels (``signoff run --only lock,design,bench``, 16 of 16 runs at the top) and in the
  18 GBd configuration.

Run P21
-------

The build folder of runs P20 and T26 was gone with its machine, so ``make LEVEL=subcarrier_partition final views
THREADS=8`` built the partition again in a clean clone at commit 6626a05, from 16:41 UTC. Its inputs are those of run
P20, and its sign-off (``signoff run signoff/subcarrier_partition.toml --record``, in each of the ``make signoff``
runs below) passed with run P20's figures: SIGNOFF PASS with 27 checks, setup +21.8 ps, hold +10.9 ps, 20,999 cells
synthesized, 3,868.1 um2 of cells, 62.035 mW. The partition's RTL did not change in this record.

Run T27
-------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from 17:10 UTC at commit bbf6514, on run P21's views. The top's
placement ended at -9.4 ps and the scan chains' repair at -88.2 ps. Before its repair the clock tree stage had
-144.4 ps on ``jump_window``, and after it -32.1 ps on the vote's path from ``proposal_quadrant_q[1]`` to
``commit_quadrant_q[5]``. The global route left -64.8 ps:

.. code-block:: text

   polarization[1].rotation[8]_reg (clock 522.1 ps) -> 350 ps of wire buffers -> 3-input adder
     -> polarization[1].partition[3].jump_window[11]_reg (clock 423.9 + 941 ps)    slack -64.8 ps

The rate fanned out from the prediction logic to the sixteen move counts along the spine, whose registers sit with
the trace capture and are clocked about 100 ps early, and the repair pulled ``rotation`` toward them (-65.4 ps on its
own update at the start of the second repair round). The run was stopped in detailed routing. Commit 4665ac6 gives
the rate a register of its own (``rate_q``), so that its wires have a cycle.

Run T28
-------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from 17:53 UTC at commit 4665ac6. The clock tree stage left
-29.8 ps and the global route -55.7 ps, now on the deviation sums:

.. code-block:: text

   polarization[1].partition[4].deviation_q[0]_reg (clock 520.7 ps) -> gating, 8-input adder tree
     -> polarization[1].deviation_sum[14]_reg (clock 425.8 + 941 ps)    slack -55.7 ps

The sum's registers are clocked 95 ps before the deviations' (47.9 ps of it returned as reconvergence pessimism),
and the tree's final adder was a ripple chain. The netlist of synthesis shows why: ABC maps against a delay target of
the clock period and sees neither wires nor skew, so it traded the adders for area. The run was stopped in detailed
routing. Commit 704e05d sets the top's target 200 ps inside the period (``TOP_SYNTH_DELAY_PS``); the netlist keeps its
size and its sums are about 90 ps faster before placement.

Run T29
-------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from 18:44 UTC at commit 704e05d. Placement ended at -2.6 ps and
the clock tree stage at -3.2 ps, both better than in run T28. The global route left -47.4 ps on the move counts
again, now behind ``rate_q``:

.. code-block:: text

   polarization[1].rate_q[1]_reg (clock 538.8 ps) -> AND chain (the rate's negation, shared) -> wires
     -> adder -> polarization[0].partition[7].jump_window[11]_reg (clock 424.0 + 941 ps)    slack -47.4 ps

The deviation sums stood at -15.2 ps after the first repair round and at -13.7 ps after the second, on their own
parasitics. The run was stopped in detailed routing. Commit 7bf6f95 registers the two negations of the rate that
the counts use (``rate_negated`` = -r, ``rate_window`` = 512 - r), and writes the deviation sums as carry-save adders
with a Kogge-Stone final adder. The function is the same, and ``tests/tree/run_tree.sh`` compares the new tree with a
plain sum.

Run T30
-------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from 19:54 UTC at commit 7bf6f95. Synthesis gave 25,043 cells.
Placement ended at -5.6 ps, the clock tree stage at -5.6 ps (on ``rotation``) and the global route at -36.8 ps, on
the wires from ``rate_window`` to the move counts and their subtraction; the repair rounds had brought the deviation
sums to -0.03 and -1.5 ps on their own parasitics. Detailed routing was clean, and the ECO stage swapped 144 cells
to SLVT, from -42.6 to +1.3 ps at SS. A hold miss of -0.8 ps at FF, from ``scan_in[49]`` to the scan input of
``polarization[0].u_cordic.stage[3].z_q[6]``, went on to the routed ECO. Its hold buffer on that pin left the router
with no access point (DRT-1231), and ``make signoff`` stopped there. Commit 73dcde3 lets the ECO stage slow one cell
of a failing hold path by one flavour instead, which changes no wire.

Run T31
-------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from 21:13 UTC at commit 73dcde3, in the same clone. Every top stage
through detailed routing kept run T30's database by checksum. The ECO stage swapped the same 144 cells to SLVT and
slowed one LVT buffer of the hold path to RVT (``wire23495``, from -0.8 to +2.9 ps at FF, setup unchanged at +1.3 ps),
and the routed ECO then had nothing to repair. The partition's sign-off ran again on run P21's layout with its
figures.

.. code-block:: text

   SIGNOFF PASS subcarrier_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kantele_csd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   corner    setup_wns   hold_wns  insertion     skew unannotated  result
   slow            1.3       36.6      571.0    112.3           0  FAIL
   typical       198.9       19.5      454.4     87.8           0  PASS
   fast          276.8        3.8      391.8     72.8           0  PASS
   Own checks failed: flat_timing

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run T26
     - run T31
   * - Top setup, hold (extracted, sign-off)
     - +7.0 ps (23 cells to SLVT), +11.5 ps
     - +1.3 ps (144 cells to SLVT, one slowed), +2.9 ps
   * - Top static drop, VDD and VSS
     - 0.764%, 1.019%
     - 0.765%, 0.881%
   * - Top cells synthesized, cell area after the ECO
     - 20,926, 4,394 um2
     - 25,034, 5,075 um2
   * - Flat setup at SS, hold at FF
     - +7.4 ps, +7.4 ps
     - +1.3 ps, +3.8 ps
   * - Flat insertion and skew at SS
     - 562.3 ps, 91.1 ps
     - 571.0 ps, 112.3 ps (fails)
   * - Top SLVT share
     - 8.0%
     - 8.8%
   * - Power, block (TT, workload)
     - 519.1 mW
     - 521.6 mW
   * - Top mutants (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The earliest clock sink is now one of the move counts' registers, ``polarization[1].partition[6].jump_window[3]`` at
458.7 ps at SS, and the latest a partition register at 571.0 ps, so flat skew at SS fails by 12.3 ps while every setup
and hold path passes. The top's control survivor is 105, the same change as survivor 103 of the draw before
(``step_valid`` of partition 4 Y stuck at 1, equivalent, *KANTELE-CSD design review*, *Mutant survivors*). Not done:
the top from its clock tree stage with the spine's flops levelled later (``TOP_CTS_FLOP_OFFSET_PS``) for the skew, and
the 18 GBd grade's layout. The 18 GBd grade's bench runs pass on the RTL of run T31.

Majority of the steady traces
-----------------------------

Two faults of the move counts left data wrong on input that the interface allows.

- A fade of 56 words or more in which the odd subcarriers read +60 degrees and the even ones -60 degrees (CONFIG
  0x00402673) left no trace near the prediction, and from its second word every trace was steady again, since each
  move is counted from the trace's own last usable word. Every trace was followed, the mean stayed at 0, and the
  windows filled with two thirds of a quadrant. Partitions 0, 2, 4 and 6 were committed with d = 2, their vectors
  then cancelled the others', and they stayed turned by 180 degrees (fault D11).
- After a step of the rotation by half a quadrant a word or more, every trace that did not slip showed a quadrant in
  its count until the rotation followed, and two traces that slipped back in those words were the only steady ones.
  They were followed, and the six others were answered as a common slip (fault D12, the case of the former known
  limitation).

Commit 51299bd replaces the move counts by a comparison of every pair of traces of a polarization: two agree when
their difference is within half a quadrant. The top keeps a steady set, follows its majority (trimmed to the traces
near the prediction when two or more are), then the steady traces near the prediction, then the majority of the
usable traces, and otherwise no trace, so the common phase is not valid and nothing is turned. A usable trace stays in
the steady set while it agrees with a followed trace. Commits 4b2678a and 8f627f0 take the majority of the steady
traces against half of the enabled partitions, so that steady traces in a bubble still count, and move the majorities
to the cycle after the registered agreement (below).

Function on the RTL of commit 8f627f0:

- Case ``fade`` (fades of 1, 20, 55, 56, 57 and 60 words, each followed 320 words later by a slip): the bench against
  the RTL of commit cbc4b9c fails at word 2300, the fade of 57 words (``partition 0 word 2300 polarization X: expected
  rotation 2, seen 0``, 5 errors before the bench stops). Case ``step_pair`` (eight steps of 520 to 1,000 LSB a word
  either way, two slips of one polarization 0 to 2 words after each, by the quadrant that brings their move back, the
  first step and slips being the X input of fault D12): the same bench fails at word 641 (``partition 3 word 641
  polarization X: expected rotation 1, seen 0`` and the same for partition 4). Both pass now; the cases run in the
  bench runs ``+case=table_full`` and ``+case=slip90`` of all four design descriptions.
- Model tests ``test_fade_turns_no_word`` and ``test_two_slips_after_large_rotation_steps`` (the X and Y inputs of
  fault D12 among six steps, two seeds) fail with the model of commit cbc4b9c and pass now; 26 of 26 model tests pass.
- Model probes: ``runs/probe_fade.py`` leaves no valid word wrong in 60 runs (fades of 1 to 60 words, one slip after
  each, every partition and polarization in turn); ``runs/probe_pair.py`` none in 384 runs at steps of 520 to 1,000
  LSB a word either way (266 of 384 with the model of cbc4b9c) and none in 240 at 150 to 480 LSB a word.
- ``runs/probe_bubbles.py`` (subcarriers in a bubble of 41 words, others slipping at its eleventh word): with the half
  taken of the usable steady traces, three slips while three partitions were in bubbles were followed as the
  majority and left 6,227 words wrong; against half of the enabled partitions none is wrong. With four in bubbles and
  three of the other four slipping, 136 words are wrong (6,196 with the model of cbc4b9c), listed in *KANTELE-CSD
  specification*, *Known limitations*.
- The checks of all 32 cases pass (81 checks). ``noise_start`` leaves 2,566 valid words wrong and ``slip180`` 30,854
  (2,639 and 30,926 before). Case ``cordic_threshold`` followed all eight of its scattered traces only through fault
  D11, and its second check asked for the commits that the fault made. Its traces now acquire: partitions 0 to 6 start
  300 words late with the slowest acquisition, their vectors add to (7, 38) and the CORDIC's x ends at 1024, while
  partition 7 tracks a quadrant away and commits only if that common phase is valid. This catches the top's mutant 13
  (stage 10's x chosen as if y >= 0), which the first version of the new case let survive; the top's draw is now
  caught 30 of 30 (all) and 19 of 20 (control, survivor 103, equivalent).
- The bench passes at both levels and in the 18 GBd configuration; coverage passes.

Post-synthesis timing at SS with ideal clocks (``sta`` on ``1_synth.v``), worst path of the selection:

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Commit
     - Structure
     - Worst path of the selection
   * - 51299bd
     - 12-bit pairwise subtraction, count and comparison in the cycle of the capture
     - -65.6 ps (subtraction as a ripple chain)
   * - not committed
     - agreement by a comparison tree, registered; counts in the next cycle
     - -77.5 ps (counts as XNOR chains)
   * - 8f627f0
     - halves registered one-hot, agreeing traces sorted by Batcher's network
     - -24.4 ps (update of the steady set)

In the netlist of commit 8f627f0 the CORDIC's stages, which did not change, read -48.6 ps, and synthesis gives 23,466
cells (25,043 at commit cbc4b9c).

Run P22
-------

The build folder of run P21 was gone with its machine, so ``make LEVEL=subcarrier_partition final views THREADS=8``
built the partition again in a clean clone at commit cbc4b9c, from 06:15 UTC on 2026-12-27. Its inputs have not
changed since run P20. Its sign-off inside the ``make signoff`` of run T33 (below) reads SIGNOFF PASS with 27 checks
and run P21's figures: setup +21.8 ps at SS, hold +10.9 ps at FF, 62.03 mW, drop 0.271%.

Run T32
-------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from 07:41 UTC at commit 8f627f0, on run P22's views, with the
spine's flops levelled 20 ps later (``TOP_CTS_FLOP_OFFSET_PS`` -20, ``TOP_CTS_TRIM_LEAD_PS`` 20). Two earlier starts
of the same clone were stopped in synthesis and placement for the RTL changes of commits 4b2678a and 8f627f0, which
post-synthesis timing called for (above).

.. code-block:: text

   Dplace: worst slack max -2.05, tns max -15.13
   Clock tree: before repair, setup -139.5 ps, hold -32.0 ps     (after repair: +3.56, +10.08)
   Global route: after 2 repair rounds, setup -28.5 ps, hold 18.6 ps     overflow 0
   ECO: before, setup -24.7 ps at SS, hold 12.2 ps at FF, TNS -88.5 ps
   ECO: after, setup 0.5 ps at SS, hold 12.2 ps at FF, TNS 0.0 ps; 25 cells swapped, 0 taken back, 0 slowed
   SIGNOFF PASS subcarrier_partition: 27 passed
   SIGNOFF PASS kantele_csd: 28 passed
   corner    setup_wns  setup_tns  hold_wns  hold_tns  insertion  skew  unannotated  result
   slow      0.1        0.0        40.7      0.0       580.4      88.0  0            PASS
   typical   200.1      0.0        14.1      0.0       461.3      73.3  0            PASS
   fast      279.0      0.0        -4.8      -4.8      401.6      69.5  0            FAIL

At the global route the worst path ran from ``followed_terms_q[1]`` to ``deviation_sum[14]`` of X, with the capture
register clocked 81 ps ahead of the launch (541.8 against 460.7 ps with the derates); the routed layout and 25 SLVT
swaps closed it. The top's sign-off reads setup +0.5 ps at SS (``polarization[0].partition[7].usable_q`` to
``followed_terms_q[72]``), hold +12.2 ps at FF, drop 0.814% (VDD) and 0.793% (VSS), 521.3 mW, 23,457 cells synthesized
(22,005 by the sign-off's count), 4,811 um2 of cells, coverage 99.5% and 98.1%, mutants 30 of 30 and 19 of 20. The
levelled spine brought flat skew at SS from 112.3 ps (run T31) to 88.0 ps, with the latest sink a trace capture
register at 580.4 ps (insertion limit 595 ps). Flat hold at FF failed by 4.8 ps from ``scan_in[48]`` to
``u_apb_bridge.address_q[8]``'s scan input, where the top's own timing read +12.2 ps: flat timing counts the input's
budget from the mean clock arrival of both levels (312.4 ps at FF), which lies 55 ps ahead of that spine register's
clock. The path runs through five RVT buffers, so the ECO stage's slower flavour could not mend it. Every other own
check passed: floorplans, SLVT 2.9% and 9.2%, scan shift (52 chains, at most 969 flops, 2,274 cycles), the monitor's
drop and the four-state reset simulation.

Run T33
-------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from 10:33 UTC at commit cfeaf4c, in the same clone. Every top
stage through detailed routing kept run T32's database by checksum. The ECO stage now mends hold at FF on paths from
input ports below 20 ps (``TOP_ECO_PORT_HOLD_MARGIN_PS``) by a slower flavour where one exists, and the routed ECO by a
buffer ahead of the cell that drives the endpoint, so that no new pin lands on a scan input (the DRT-1231 of run T30).
Three starts from the ECO stage were stopped on the way: both stages passed the margin to ``find_timing_paths`` in
seconds where it reads ps, so they found no path; the ECO stage then aborted in the timer, because it read paths after
the first swap had left them stale; and the routed ECO took every path for a port path, since a path's pins run back
through the clock tree to the ``clk`` port, and put 99 buffers ahead of clock pins (stopped before routing). A path
now starts at a port when a port comes before any register or macro pin, walking back from the endpoint.

.. code-block:: text

   ECO: after, setup 0.5 ps at SS, hold 12.2 ps at FF, TNS 0.0 ps; 25 cells swapped, 0 taken back, 0 slowed
   ECO route: 9 paths from input ports below the hold margin at FF
   ECO route: hold buffer before hold23030/A, 12.2 ps at FF from scan_in[48]
   ECO route: detailed routing took 2212 s, 0 violations left
   ECO route: after, 0 slew and 0 capacitance misses, hold 15.7 ps at FF, setup 0.5 ps at SS
   SIGNOFF PASS subcarrier_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kantele_csd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   corner   setup_wns  setup_tns  hold_wns  hold_tns  insertion  skew  unannotated  result
   slow     0.4        0.0        40.7      0.0       581.1      89.1  0            PASS
   typical  199.9      0.0        24.3      0.0       461.8      74.2  0            PASS
   fast     279.0      0.0        5.7       0.0       402.2      70.2  0            PASS
   Own checks passed

The other eight buffers sit on APB inputs (seven of ``apb_pwdata`` and ``apb_paddr[10]``) and on ``scan_in[51]``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run T31
     - run T33
   * - Top setup, hold (extracted, sign-off)
     - +1.3 ps (144 cells to SLVT, one slowed), +2.9 ps
     - +0.8 ps (25 cells to SLVT, nine hold buffers), +15.7 ps
   * - Top static drop, VDD and VSS
     - 0.765%, 0.881%
     - 0.679%, 0.752%
   * - Top cells synthesized, cell area after the ECO
     - 25,034, 5,075 um2
     - 23,457, 4,812 um2
   * - Flat setup at SS, hold at FF
     - +1.3 ps, +3.8 ps
     - +0.4 ps, +5.7 ps
   * - Flat insertion and skew at SS
     - 571.0 ps, 112.3 ps (fails)
     - 581.1 ps, 89.1 ps
   * - Top SLVT share
     - 8.8%
     - 9.2%
   * - Power, block (TT, workload)
     - 521.6 mW
     - 521.3 mW
   * - Top mutants (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

Both levels are signed off on the RTL of commit 8f627f0: SIGNOFF PASS at both levels and every own check, scan shift
through 52 chains (at most 969 flops, 2,274 cycles), the monitor's drop 0.128% and the four-state reset simulation
(789 checks). The margins are thin: top setup +0.8 ps and flat setup +0.4 ps at SS, on the path from a usable flag
into the followed deviations. Not done: the 18 GBd grade's layout, whose bench runs pass on this RTL.
