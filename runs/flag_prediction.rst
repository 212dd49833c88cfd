Trace flag prediction and trace capture reset
=============================================

Three faults remained in the mechanism that the repairs of D1, D2 and D4 left (D7 to D9 in *KANTELE-CSD design
review*). Commit a9da5b5 changed the phase tracker and the top. Its partition grew past the outline limit (run P16),
and the next form of the tracker missed setup on its own new path (run P17). Both levels were laid out from commit
fa205df.

Causes and fixes
----------------

The trace flag compared each trace with the latest common phase in the partition's capture register, which belongs
to a word 18 cycles older. When the common phase turns by 30 LSB a word or more, every trace lies more than 512 LSB
from it, so every trace was flagged while that phase was valid. The common phase was then valid only on alternate runs
of 18 words, the window skipped the others, and slips were committed late or not at all. The tracker now follows the
rate of the common phase and compares the trace with the latest common phase advanced by 16 words at that rate
(*KANTELE-CSD specification*, *Common phase prediction*).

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
   cap taken out (flag_limit = cfg_flag_threshold), +case=split_four_high:
     ERROR ... mismatch partition 3 word 400 (in cycle 742) polarization X: expected rotation 1, seen 0
   reset flags at 0, +case=reset_common:
     ERROR ... mismatch partition 4 word 39 (in cycle 381) polarization X: expected rotation 1, seen 0
   flag limit held at 512, +case=flag_zero_y:
     ERROR ... mismatch partition 0 word 1500 (in cycle 1842) polarization Y: expected rotation 0, seen 1

Each copy fails the same way in the chained run of the design's bench list that holds its case. With the fixes the
bench's twelve runs pass at both levels and in the 18 GBd grade's configuration, and the four-state reset simulation
passes (789 checks). The model test ``test_slip_while_common_phase_turns`` (a slip of partition 4 X while the common
phase turns by 30 and by 100 LSB a word) fails on the model before the fixes, with the start at word 418 instead of
400 at 30 LSB a word.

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
     - 2,848
   * - ``slip180``
     - 30,812
     - 31,362
   * - ``flag_zero``
     - 5
     - 0
   * - ``offsets`` (first 2,400 words, as checked)
     - 0
     - 0

The two cases with strong noise (380 and 420 LSB) leave 7% and 2% more words wrong. Their case checks, which cover the
slips placed exactly, pass. Which flags changed in them was not looked into.

Mutants
-------

The function checks (``signoff run --only lock,design,bench,coverage,mutants``) pass at both levels on each RTL.

- At commit a9da5b5 the partition's draw left survivors 7, 22, 23, 93, 106 and 111, and the top's draw survivor 105.
  Partition 22 held the flag limit at 512 on Y. No case flagged Y at a threshold below 512 in a way that changed a
  word, so case ``flag_zero_y`` was added (commit 958bc32). With the limit held at 512 its start moves from word 1505
  to word 1500 of partition 0 Y, and the bench fails on it. Partition 23 set a bit of the first rate's reset value,
  which no input shows through the top, because every partition is disabled after a top reset and a disabled
  partition clears its rate.
- At commit 340d784 (the RTL of commit fa205df, with ``flag_zero_y`` on seed 1058) the partition's survivors are 7,
  93, 107 and 112, and the top's 105. They make the same changes as survivors 7, 93, 106, 111 and 104 of runs P15 and
  T20 (read enable of an idle SRAM, a reset of state that the next edge clears, the open offset clock gate).
  *KANTELE-CSD design review* (*Mutant survivors*) gives the reasons. The rate registers add no survivor.

Run P16, partition, and the stopped top T21
-------------------------------------------

Run P16 is the partition at commit a9da5b5, with the first form of the prediction: an 18-bit rate in 1/64 LSB a word
that moved by 1/64 of each step's error, and a prediction 19 words ahead (``19 * r``). It ran in
``make signoff SIGNOFF_FLAGS=--record THREADS=6`` from a clean clone, started at 23:22 UTC on 2026-12-25. Synthesis
gave 22,366 cells and 4,844 um2, against 21,402 cells and 4,714 um2 in run P15. The floorplan sizes the outline from
the cell area, so the outline grew from 65.124 x 159.570 um to 65.934 x 161.730 um. Placement and routing were
clean (no global-route overflow, no DRC after detailed routing), but the sign-off failed four checks:

.. code-block:: text

   FAIL  goals        fail die_area_um2: 10664 (at most 10400)
   FAIL  ir           fail drop/VDD: 0.48614 % (at most 0.4), 3.4 mV at hold4300 (22.059, 53.19)
   FAIL  clocks       fail port_skew/func/SS/clk: 0.059252 ns (at most 0.04705), ...entry_quadrant[83]_reg/CLK
   FAIL  electrical   fail slew/func/SS: 77 pins over; worst _28571_/A 0.4472 ns (at most 0.32)

Setup was +0.8 ps at SS and hold +6.2 ps at FF. The rate's update (a 12-bit difference, a 19-bit error and an
18-bit sum in one cycle) was the second worst setup path at +6.2 ps. The top's floorplan on run P16's views gave a die
of 184.032 x 685.260 um, 126,110 um2 against the top's limit of 125,000, so the top (run T21) was stopped in its clock
tree stage. The ir, clocks and electrical failures were not looked into further, since the outline itself had to
return to run P15's.

The fix (commit fc035ba) takes the area back in two ways:

- The rate is an 8-bit value in LSB a word that moves by 1 towards each step, with the previous common phase kept
  modulo 256, and the prediction is 16 words ahead, a shift. That removes 20 flops and the multiplier of each tracker.
- The delay line no longer carries the 8-bit timestamp, since the timestamp advances every cycle. The residual's
  timestamp is the capture timestamp less 19. Synthesis had already shared the two trackers' timestamp lines, so this
  removed 144 flops.

Run P17, partition
------------------

Run P17 is the partition at commit fc035ba, in ``make signoff SIGNOFF_FLAGS=--record THREADS=6`` from a clean clone,
started at 00:54 UTC on 2026-12-26. Its floorplan gave run P15's outline. The repair at the global route ended at
+5.1 ps, but after the hold buffers setup was -14.9 ps at SS (run P15: -4.5 ps at the same point, +6.1 ps after
routing), on the rate's update:

.. code-block:: text

   Startpoint: polarization[0].u_tracker.common_q[2]_reg
   Endpoint: polarization[0].u_tracker.common_rate[6]_reg
    296.4 clock (propagated)   ...   1176.4 data arrival time
   1199.6 ^ polarization[0].u_tracker.common_rate[6]_reg/CLK     -14.9   slack (VIOLATED)

The 8-bit difference, the signed comparison with the rate and the increment took 880 ps in 22 cells. The run was
stopped in detailed routing. Commit fa205df registers the direction of the comparison (``up``, ``down``) and moves
the rate one cycle later, with the rate held at +127 and -128, which the extra cycle could otherwise overshoot.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Partition, floorplan
     - P15 (773515c)
     - P16 (a9da5b5)
     - P17 (fc035ba)
     - fa205df
   * - Synthesized cell area
     - 4,713.6 um2
     - 4,844.1 um2
     - 4,722.3 um2
     - 4,724.6 um2
   * - Cell area with scan flops, as the floorplan counts it
     - 3,447.1 um2
     - 3,583.8 um2
     - 3,448.5 um2
     - 3,451.0 um2
   * - Flops
     - 5,276
     - 5,362
     - 5,175
     - 5,179
   * - Outline
     - 65.124 x 159.570 um
     - 65.934 x 161.730 um
     - 65.124 x 159.570 um
     - 65.124 x 159.570 um

Run P18, partition
------------------

Run P18 is the partition at commit fa205df, in ``make signoff SIGNOFF_FLAGS=--record THREADS=6`` from a clean clone,
started at 01:24 UTC on 2026-12-26. The clone was fast-forwarded during the run, to commit 340d784 at 01:29 UTC (case
``flag_zero_y`` on seed 1058) and to commit 6e99b2c at 03:28 UTC (pending rows, and the bump model of run T20's grid
back in place). Neither changes the RTL or a build script, and the stage checksums did not change. Synthesis gave 21,577 cells, and the outline is run P15's. After the repair on the
global route setup was -3.6 ps at SS (run P15: -4.5 ps), and detailed routing ended without violations. The sign-off
passed 26 checks and failed one:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 734 s
           fail drop/VDD: 0.40486 % (at most 0.4), 2.83 mV at clkbuf_sram_4 (43.47, 137.43)
   SIGNOFF FAIL subcarrier_partition (not signed off): 26 passed; failed: ir

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition sign-off
     - P15
     - P18
   * - Setup at SS
     - +6.1 ps
     - +18.4 ps
   * - Hold at FF
     - +6.1 ps
     - +4.0 ps
   * - Static drop, VDD and VSS
     - 0.343%, 0.30%
     - 0.405%, 0.354%
   * - Power (TT, workload)
     - 62.8 mW
     - 62.5 mW
   * - Synthesized cells
     - 21,402
     - 21,577

Only two terminals are over the limit, both at 0.697166 V: ``clkbuf_sram_4`` (BUFx12, the clock buffer of SRAM 1)
at (43.038, 137.16) and the register-tree leaf buffer ``clkbuf_leaf_39_clk_regs`` (BUFx8) at (43.038, 137.43), in the
next row up. Both stand at the end of their rows beside the SRAM stack, where the rails are fed from one side only,
and share the VDD rail at y = 137.43 um. The other five SRAM clock buffers, each alone at its row end, are at 0.33%.

An ECO on the routed database (``flow/retired/ir_fix.tcl``) moved the SRAM's buffer two rows down, onto a rail of its
own, and routed its nets again, then the nets of every cell within 2 um of it too. Both tries stopped with DRT-1231 at
``held_octet_data[68]_reg/SI``, a flop beside the new site. Tcl's ``catch`` returns only the code ``DRT-1231`` and not
the pin, so the retry in the script, like the one in ``route_fix.tcl``, cannot find that pin's net. The drop stays
open in ``signoff/pending``. The fix to try next is the 18 GBd grade's rule that stands each SRAM's clock buffer 4 um
clear of the SRAM (run P9b), which needs the partition to be laid out again from its clock tree.

Run T22, top, and the own checks
--------------------------------

Run T22 is the top on run P18's views, in the same make. Its ECO stage swapped 27 cells to SLVT (setup -16.0 ps
before, +13.6 ps after, in the flow's own timing). The sign-off passed 27 checks and left ``levels`` open on the
partition's row in ``signoff/pending``:

.. code-block:: text

   OPEN  levels       fail subcarrier_partition: build/signoff/subcarrier_partition/report.json says FAIL
   SIGNOFF OPEN kantele_csd (not signed off): 27 passed; open: levels

The top meets setup by +13.6 ps at SS and hold by +8.8 ps at FF, with its drop at 0.864% and 517.0 mW. The bump model
of run T20's grid (commit 03f3189) serves, since the die is T20's.

Flat timing of both levels fails skew at SS and TT:

.. code-block:: text

   flat: partition_0       270.6    141.4    273.0    141.4    266.8    5191  partition_0/delaybuf_7_clk/A and 1 more
   flat: insertion max 546.4 ps at partition_1/polarization[0].u_tracker.u_slip_window.entry_ts[9]_reg/CLK
   flat: insertion min 412.1 ps at partition_0/u_buffer.ram[4].u_ram.u_ram/wclk
   flat: skew 134.4 ps (limit 100.0)
   flat: skew 107.2 ps (limit 100.0)                        (typical corner)

The earliest sinks are the clock pins of SRAM 4 in every partition, 141.4 ps after the partition's clock pin at SS,
against 205.7 ps for the earliest SRAM in run P15. The tree stage hangs each SRAM's clock buffer on the net that
drives the nearest leaf buffer. In run P18 the leaf nearest SRAM 4 was ``clkbuf_leaf_4_clk``, a leaf of the ungated
``clk`` tree, whose driving net is ``delaynet_6_clk`` near the root, so SRAM 4 is clocked from there:

.. code-block:: text

   Clock tree: u_buffer.ram\[4\].u_ram.u_ram clocked by clkbuf_sram_1 from net delaynet_6_clk, 0 levels above leaf clkbuf_leaf_4_clk 14.5 um away

In run P15 every SRAM's leaf was one of the register tree (``clk_regs``). The partition's own sign-off passes its
clocks check, because its skew limits apply at the port registers. The fix is to take the leaf from the register tree
only, which needs both levels laid out again from the partition's clock tree.
