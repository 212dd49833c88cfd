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
