Trace flag prediction and trace capture reset
=============================================

Three faults remained in the mechanism that the repairs of D1, D2 and D4 left (D7 to D9 in *KANTELE-CSD design
review*). Commit a9da5b5 changed the phase tracker and the top, and both levels were laid out again from it.

Causes and fixes
----------------

The trace flag compared each trace with the latest common phase in the partition's capture register, which belongs
to a word 18 cycles older. When the common phase turns by 30 LSB a word or more, every trace lies more than 512 LSB
from it, so every trace was flagged while that phase was valid. The common phase was then valid only on alternate runs
of 18 words, the window skipped the others, and slips were committed late or not at all. The tracker now follows the
rate of the common phase (a first-order estimate with a time constant of 64 words, held while the common phase is not
valid and cleared while the partition is disabled) and compares the trace with the latest common phase advanced by
19 words at that rate.

A trace that slipped by one quadrant lies 1024 LSB from the common phase, which is not above a flag threshold of 1024
or more, so four partitions that slipped together stayed in the mean and pulled it to 45 degrees, which is the case of
D4. A threshold above 512 now acts as 512.

The top's trace capture register reset the flags to 0. At the first edge after a top reset the common phase was formed
from eight unflagged traces at phase 0 and came out 15 edges later as a valid 10 LSB, which was then held. An acquiring
tracker whose first common phase was not valid stepped against 10 instead of 0. The flags now reset to 1.

Function
--------

Three model cases come with the fixes, each chained into an existing bench run, and a fourth followed from the mutants
below:

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Case
     - Input
     - Bench run
   * - ``common_turn``
     - W = 64, share 6/8, FLAG 0x200, 3 LSB of noise, offsets within 300 LSB. The common phase turns by +50 LSB a word
       on X and -50 on Y. Ten single slips of 1 to 3 quadrants, 500 words apart from word 600.
     - ``+case=noise_start +then=common_turn``
   * - ``split_four_high``
     - W = 8, share 6/8, FLAG 0x4CD (1229), 6 LSB of noise. X of partitions 3 to 6 slips by +1 at word 400.
     - ``+case=vote_split +then=split_four,split_four_high``
   * - ``reset_common``
     - W = 8, share 5/8, acquire length 32, 10 LSB of noise. Partitions 0 and 4 alone for 20 words, half a turn apart,
       so that their vectors cancel. Then each partition valid with its own probability of 0.6 to 1, and half of the
       estimates of partitions 4 to 7 random.
     - ``+case=table_full +then=flag_recover,flag_zero,flag_zero_y,reset_common``
   * - ``flag_zero_y``
     - As ``flag_zero``, FLAG 0, with the slip on Y of partition 0.
     - as above

The model's own checks of ``common_turn`` (every slip committed once at its start word, every valid word correct, the
common phase valid from word 200) fail on the model before the fixes, with 7,532 valid words wrong and the common phase
not valid in 2,267 cycles on X. Its checks of ``split_four_high`` fail there too. Each case fails on the bench when its
own fix is taken out of the RTL, and passes with it. The runs below were made with a copy of the RTL that differs in
one line each:

.. code-block:: text

   prediction taken out (predicted <= common_q), +case=common_turn:
     ERROR ... mismatch partition 4 word 1100 (in cycle 1442) polarization Y: expected rotation 3, seen 0
   cap taken out (flag_limit = cfg_flag_threshold), +case=vote_split +then=split_four,split_four_high:
     ERROR ... mismatch partition 3 word 400 (in cycle 5304) polarization X: expected rotation 1, seen 0
   reset flags at 0, +case=table_full +then=flag_recover,flag_zero,reset_common:
     ERROR ... mismatch partition 4 word 60 (in cycle 8836) polarization Y: expected rotation 0, seen 3

The first of these copies also fails ``noise_start`` (word 5602 of partition 5 X), ``flag_zero`` and
``reset_common``, because the prediction changes which traces are flagged wherever the common phase moves. The
other two fail only their own case. With the fixes the bench's twelve runs pass at both levels and in the 18 GBd
grade's configuration, and the four-state reset simulation passes (789 checks).

The new flag changes which traces are flagged under strong noise and at FLAG 0, so the expected words of four cases
were written again. Their case checks pass before and after. Valid words that differ from the unslipped symbols, as the
model counts them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - before the fixes
     - after
   * - ``noise_start``
     - 2,651
     - 2,675
   * - ``slip180``
     - 30,812
     - 30,843
   * - ``flag_zero``
     - 5
     - 2
   * - ``offsets``
     - 0
     - 0

Mutants
-------

The function checks of commit a9da5b5 (``signoff run --only lock,design,bench,coverage,mutants``) pass at both levels.
The partition's draw left survivors 7, 22, 23, 93, 106 and 111, and the top's draw survivor 105. At commit 958bc32,
with case ``flag_zero_y``, the partition's survivors are 7, 23, 93, 106 and 111.

- Partition 22 holds the flag limit at 512 on Y. No case flagged Y at a threshold below 512 in a way that changed a
  word, so case ``flag_zero_y`` was added. With the limit held at 512 its start moves from word 1505 to word 1500 of
  partition 0 Y, and the bench fails on it.
- Partition 23 sets bit 13 of the rate's reset value on X. The rate is also cleared while the partition is disabled,
  and every partition is disabled after a top reset, since CTRL and its spine register reset to 0. No input that
  *KANTELE-CSD interface* allows shows the change through the top.
- Top 105 holds ``step_valid`` at 1 on Y of partition 4, which leaves the offset's clock gate open. Run T20's sign-off
  left the same change alive as mutant 104, and *KANTELE-CSD design review* (*Mutant survivors*) gives its reason
  under mutant 103.
- Partition 7, 93, 106 and 111 make the same changes as the survivors of those numbers in run P15's sign-off. Mutant
  106's line moved with the new lines of the tracker.
