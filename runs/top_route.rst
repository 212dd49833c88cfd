Top: first pass to GDS
======================

Run T4 took ``kantele_csd`` from synthesis to GDS on the routed partition's views of run P4, in the clean clone of
run P4 (``make top_final``, 6 threads). The stage scripts were those of commit 362c6e8 (SLVT trunk and tree, trunk
nets named apart from their buffers, scan enable buffered), with the functional constraints of c7453dd, which still
timed the chain inputs into the partitions. The sign-off ran on the result with the constraints of ba69929, which
leave the chains' setup to the shift mode. Development runs before it used stand-in views of the partition and are
summarized here because they decided the clock structure.

Clock structure
---------------

The partition's placed abstract gave each clock pin about 1 pF and no internal latency, and the first tree reached
3,742 ps at ``partition_4/clk``. With stand-in views of the right pin load and latency, four structures were tried:

=============================================== ==================================== ===============================
Structure                                        Result                               Cause
=============================================== ==================================== ===============================
Taps with partitions and spine flops together    3,742 ps at ``partition_4/clk``      1 pF pin in the placed view
View latency 250 ps, arcs not shifted            hold -122 ps, 8,016 buffers          view not consistent
Partitions and spine flops on one tree           hold -234 ps into ``partition_4``    partition flops 220 ps late
Partition pins on their own taps                 hold -150 ps, 17,600 buffers         taps not levelled
Own taps, levelled by delay stages               setup -3.2 ps, hold +10 ps at CTS    kept
=============================================== ==================================== ===============================

The kept structure is a trunk of ``BUFx24`` from the northwest port along the north margin and down the spine, with a
repeater on each long run, split north of the monitor's zone. Each pair of partitions has two taps at the height of
its clock pins: one drives the two partition pins directly, the other roots a tree (``clock_tree_synthesis -clk_nets``)
for the spine flops nearest that pair. Delay stages are then added in front of the earliest tap until the spine flops
and the partitions' flops (pin arrival plus the 265 ps of the partition's view) are within one stage.

In run T4 the partition pins were reached at 401 to 407 ps at SS (tree estimate), and 23 delay stages brought the
spine flops to 636 to 653 ps and the partitions' flops to 667 to 671 ps. Insertion is therefore about 670 ps before
derate, against 595 ps. The trunk alone takes 400 ps over about 680 um from the corner, so the cap cannot be met with
the clock entering at the northwest corner and a partition tree of 265 ps. The split in the specification was 300 ps
and 250 ps.

Result
------

======================== ============ ============ ============ =========
Stage                     Setup (ps)   TNS (ps)     Hold (ps)    Overflow
======================== ============ ============ ============ =========
Clock tree (estimate)     -315.2       -9,219       +10.0        not routed
Global route              -330.3       -8,011       +10.1        0
Final, flow's report      -381.8       -6,779       -27.5        0
Sign-off, extracted       -16.3        -0.09        -27.5        0
======================== ============ ============ ============ =========

The flow's own figures include the chain inputs that the constraints of c7453dd still timed in the functional mode
(``scan_in[39]`` to ``partition_6/scan_in[3]``, 450 um from the north edge). With those left to the shift mode the
sign-off reads -16.3 ps at SS, at 7 endpoints from ``cfg_share_q`` to ``partition_7``, and -27.5 ps of hold at FF on
chain paths inside the spine (``trace_phase_q[105]_reg`` to ``trace_flag_q[13]_reg/SI``). Detailed routing ended with
no violation. The top has 26,249 cells after fill is left out, 6.7% of them SLVT.

Open after this run
-------------------

- The top's synthesis split its port buses, so the final netlist lacked the RTL's ports and gatesim, power and ir
  could not run. ``top_synth.tcl`` keeps the buses from commit ecba46f on, which the next pass builds with. The drop at
  the monitor's pins needs that ir run.
- The chain inputs of the partitions enter at the north edge. The functional constraints leave their setup to the shift
  mode, so the sign-off counts the 48 chain inputs as unlisted crossings.
- Removal of ``rst_n`` at the first reset synchronizer in the shift mode, and six pins over the slew limit.
- Clock insertion above 595 ps, as described above.

The sign-off's routing and lvs checks found the top clean: no router marker, open, short or wire outside the die, and
every pin traced (the monitor and the partitions' insides as black boxes).

Own checks
----------

All ran on the final databases and netlists of runs P4 and T4.

=============================== ======================================================================= ========
Check                           Result                                                                   Verdict
=============================== ======================================================================= ========
``make final_floorplan``         utilization 57.0% (target 53%), every other rule passes                  fail
``make final_top_floorplan``     channels 10.0 um, monitor halo and 20 um clock-buffer zone clear, M7     pass
``make final_vt_share``          SLVT 3.2% of the partition's cells, 6.7% of the top's                   pass
``make scan_shift``              6 partition chains and 52 top chains shift with the right length        pass
                                 and inversion
``make flat_timing``, SS         setup -85.6 ps, hold +12.1 ps, insertion 631.0 ps, skew 127.6 ps        fail
``make flat_timing``, TT         hold -13.7 ps, insertion 525.7 ps, skew 117.0 ps                        fail
``make flat_timing``, FF         hold -27.5 ps, insertion 473.1 ps, skew 113.8 ps                        fail
``make monitor_ir``              not run: the top has no IR result yet                                   open
=============================== ======================================================================= ========

Each was seen to fail on a bad input. The scan shift simulation, with two SI connections swapped in a copy of the
netlist, reported chain 0 of the partition as 587 stages long against the report's 880, and chain 48 of the top as
447 against 671. The flat timing script failed on a missing SPEF, on a SPEF cut to half its nets, and on the limits.
The monitor drop script failed on the partition's IR result, which has no pin of ``u_thermal_monitor``, and with its
limit set to 0.01% on a cell whose drop is 0.020%.

Run T5: clock leaves, port buses and the second pass
====================================================

Run T5 built ``kantele_csd`` from synthesis to GDS on the views of run P5, in the same clean clone, as part of
``make signoff`` (commit bf342c4, 8 threads). Its changes against run T4:

- Synthesis keeps the port buses (``splitnets`` without ``-ports``), so the final netlist has the RTL's ports.
- Tree buffers that the legalizer had left beside or beyond a partition move back into the spine, to the centre of
  their loads (67 buffers). In a trial on run T4's placement, one branch below pair 1's tap had crossed the 65 um
  partition four times, and the spine's flops came out 190 ps apart in the tree's estimate.
- Leaves of 10 sinks within 20 um (T4: 20 within 30 um, whose clock pins reached 60 to 133 ps at TT after routing),
  and the tree nets split, parents first, until their sinks' slew is under 65 ps at SS in the placement estimate
  (41 nets split).
- The repair at global routing runs inside the incremental routing, so that the nets it changes are routed again
  (T4's six slew misses of 340 to 540 ps sat on nets that kept their old guides), with 20% of slew and capacitance
  margin. Its incremental pass ended congested (GRT-0116) in the first attempt of this run, so the stage now routes
  the whole top globally once more after the repair (0 overflow, 703 s).
- Shift mode: the resets are held released (case analysis), as the shift protocol requires.
- The chain inputs are listed as a static crossing in the functional mode.

In the tree's estimate at SS the spine's 2,016 clk flops were clocked at 583 to 653 ps (skew 69 ps), against 577
to 736 ps (159 ps) in run T4; 20 delay stages levelled the groups to 610 to 649 ps.

An ECO stage on the routed top was tried on run T4's database and dropped: extraction and the hold repair worked (18
hold buffers, 34 nets to route again), but the setup repair stopped on a net whose guides no longer matched its
pins (RSZ-0074), and the detailed router then routed the whole top again (129,407 violations at 20% of its first
pass, 13 GB) instead of the changed nets. It was stopped after six minutes of that pass.

======================== ============ ============ ============ =========
Stage                     Setup (ps)   TNS (ps)     Hold (ps)    Overflow
======================== ============ ============ ============ =========
Clock tree (estimate)     -35.5        -63.8        +10.0        not routed
Global route              -18.0        -85.7        +7.9         0
Final, flow's report      -1.4         -1.4         +4.6         0
Sign-off, extracted       -1.4         -1.4         +4.6         0
======================== ============ ============ ============ =========

Detailed routing ended with no violation. The sign-off of run T5 (first run of ``make signoff``):

- Pass: size, placement, structure, design, parasitics, equiv, corners, bench, coverage, grid, macros, routing,
  mutants, lvs, exceptions, constrained, sdc, goals, and, on the rows that had stood for them since run T4, gatesim,
  power (519.8 mW, each partition counted at the 62.8 mW of its own run), rtl, crossings, drc (259 of the 1,292
  windows, as the command draws them), levels and record. Those seven failed only because their pending rows had
  nothing left under them; the rows were removed and the sign-off run again on the same build with ``--record``:
  SIGNOFF OPEN, 24 checks passed, open ir, slack, clocks and electrical.
- Open: setup -1.4 ps at SS on one endpoint (``cfg_acquire_length_q[10]`` to ``partition_7``); slew 324 and 323 ps
  on two pins (limit 320); clock-pin slew 94.8 ps at TT on 25 of 2,111 pins, worst at ``u_monitor_if.start_q_reg``
  beside the monitor's clock-buffer zone; static drop 5.46% (VDD) and 6.36% (VSS) at ``partition_3``, against 1.6%.

Own checks of runs P5 and T5 (``make own_checks`` inside ``make signoff``):

=============================== ======================================================================= ========
Check                           Result                                                                   Verdict
=============================== ======================================================================= ========
``make final_floorplan``         utilization 56.98% routed (target 53%), every other rule passes          fail
``make final_top_floorplan``     channels 10.0 um, monitor halo and 20 um clock-buffer zone clear, M7     pass
``make final_vt_share``          SLVT 3.2% of the partition's cells, 5.8% of the top's                   pass
``make scan_shift``              6 partition chains and 52 top chains shift                              pass
``make flat_timing``, SS         setup -137.6 ps, hold +38.1 ps, insertion 600.6 ps, skew 126.6 ps       fail
``make flat_timing``, TT         setup +89.5 ps, hold +19.7 ps, insertion 489.2 ps, skew 100.7 ps        fail
``make flat_timing``, FF         setup +233.1 ps, hold +2.8 ps, insertion 430.0 ps, skew 85.2 ps         pass
``make monitor_ir``              1.542% on VSS, 0.875% on VDD at the monitor's pins (limit 1%)           fail
``make four_state``              758 checks over 600 cycles after reset, no unknown control output       pass
=============================== ======================================================================= ========

Against run T4, flat insertion fell from 631.0 to 600.6 ps and skew from 127.6 to 126.6 ps at SS; the flat setup
miss grew from -85.6 to -137.6 ps, on the same kind of path: a spine configuration register
(``cfg_acquire_rate_q[3]``) into ``partition_7``'s register at the south end of the spine. The latest flat sink is an SRAM clock pin of ``partition_3`` and the earliest the spine's
``trace_flag_q[12]_reg``. Neither the IR drop at the top nor the flat setup path was analysed further in this pass.

Run T6: repeated trunk, power grid and pin slew
===============================================

Run T6 built ``kantele_csd`` again on run P5's partition, whose layout was reused and whose ``views`` stage was run
again (segmented supply pins, an 80 ps transition limit on its data inputs). It ran in a clone at commit 22f2cb8 as
``make signoff`` (8 threads, 12 for detailed routing), with the top's stages from synthesis on. The partition's
sign-off on the new views passed again (SIGNOFF PASS, 27 checks). Its changes against run T5:

- Power grid: M8 and M9 straps of 1.8 um on a 5.6 um pitch, bumps of both rails in the same columns, each pad on
  every strap of its rail beneath it (``runs/top_ir.rst``). The estimate on this run's grid read 0.44% on VDD and
  0.50% on VSS (I7).
- Clock: a repeated line of BUFx12f to a split north of the monitor's zone and an H-tree to the four pairs (the
  specification's clock section, runs C1 to C4). Clock buffers that the legalizer moved more than 15 um from the
  centre of their loads are put back there and held while the logic moves aside (123 buffers).
- The partition view's input transition limit, so that the top repairs the long spine nets into the south pair
  (``runs/flat_timing.rst``).
- 30% of slew kept in hand by the repair at global routing (20% in run T5).

In the tree's estimate at SS every partition clock pin was reached at 292.9 to 293.9 ps (401.4 to 406.8 ps in run T5),
and the spine's 2,016 clk flops at 470.5 to 548.1 ps (skew 77.6 ps). The 95 pclk flops spread over 383.4 to 602.8 ps:
``u_monitor_if.start_q_reg``, the only pclk register beside the monitor, shares a leaf with registers about 260 um
north of it, and the wire buffers of the repair bring its clock 214 ps after the pclk mean. A leaf of its own, fed
from the tree net nearest it, was tried on this run's placement (trial C5) and dropped: the register stayed at
602.8 ps, because the long wire moved up one level with it, and the clk flops spread to 117.6 ps.

The global-routing stage stopped twice inside the repair with GRT-0228 (an edge usage of 65535 that passes the limit of
3,300), first at an M6 edge beside the trunk's north run and then, with the trunk's double-width rule taken off, at
another edge. The incremental routing was then left out: the repair works on the first route's parasitics, and the
second full pass routes every net again. That pass ended with 0 overflow but 62.1 ps short at SS (worst path
``proposal_quadrant_q[29]`` to ``commit_quadrant_q[25]`` in the spine), against -36.5 ps before the repair, because
the repair could not see how the second pass would route the nets it changed.

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (136, 571) usage=65535 limit=3300
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (169, 268) usage=65535 limit=3300

Detailed routing ended with 0 violations after 5,824 s (12 threads), and the flow's final report read -38.0 ps of
setup at SS (TNS -326.6 ps) and +8.5 ps of hold. The detailed router recovered 24 ps of the global route's
-62.1 ps.

The full sign-off of the top did not fit the session, so ``make signoff`` was stopped before it and a partial sign-off
was run on the routed top: ``signoff run signoff/kantele_csd.toml --only slack,clocks,electrical,ir,power,routing``
(output ``build/signoff/t6_quick``). It is no sign-off, and runs/signoff.csv was not renewed from it.

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.038029 ns, trace_phase_q[173]_reg/QN to
                      u_common_phase.polarization[0].partition[7].cos_q[5]_reg/D; 19 of 8044 endpoints miss
   OPEN  electrical   slew/func/SS: 7 pins over; worst max_length15677/A 0.4675 ns (at most 0.32),
                      partition_7/cfg_flag_threshold[6] 0.1927 ns (at most 0.08)
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           (the pending row had nothing under it) VDD 0.67 %, VSS 0.80 %
   PASS  clocks       (the pending row had nothing under it) clock-pin slew 41.8 ps at TT, 0 of 2111 pins over;
                      pclk port skew 190.5 ps at SS (at most 200), u_monitor_if.start_q_reg at 520.9 ps

``max_length15677`` is a repair buffer on the long pclk wire to ``u_monitor_if.start_q_reg`` described above. The
partition pins over 80 ps are the new transition limit of the view, which the repair at global routing met on the
first route's parasitics but not on the second pass.

Flat timing of runs P5 and T6 (``make flat_timing``, 4 threads, 0 unannotated nets):

========= ============ ============ ================ ============ ========
Corner    Setup (ps)   Hold (ps)    Insertion (ps)   Skew (ps)    Result
========= ============ ============ ================ ============ ========
SS        -48.3        +38.1        537.8            92.6         fail
TT        +177.9       +20.7        435.9            79.5         pass
FF        +278.9       +2.7         382.2            72.1         pass
========= ============ ============ ================ ============ ========

The static drop fell from 5.46% and 6.36% (run T5) to 0.67% on VDD and 0.80% on VSS (limit 1.6%), and at the
monitor's pins to 0.079% (``scripts/monitor_ir.py`` on this run's ir folder, limit 1%). Clock-pin slew fell from
94.8 ps to 41.8 ps at TT. The pclk register beside the monitor passes its port skew with 9.5 ps to spare.

Against runs P5 and T5, insertion fell from 600.6 to 537.8 ps at SS, and skew from 126.6, 100.7 and 85.2 ps to
92.6, 79.5 and 72.1 ps, all inside 595 ps and 100 ps. Flat setup at SS rose from -137.6 to -48.3 ps (TNS -591.0
against -1,950.6 ps). Not run on run T6: the top's full sign-off (drc, lvs, gatesim, mutants and the rest), scan shift,
the floorplan checks and ``make monitor_ir`` on a sign-off IR run.

Run T7: repair rounds and the first ECO stage
=============================================

Run T7 was the first ``make signoff`` on a new build machine (15 cores), in a clean clone at commit 6325d9b, 10
threads. The partition was rebuilt from RTL first (run P6, 12 threads, 27 minutes to views) and came out as run P5 did:
+20.8 ps setup at SS, +2.4 ps hold at FF, 0 router violations, SIGNOFF PASS (28 checks). Against run T6 the top had the
new RTL (vote binding, share floor), a second repair round at global routing and the first ECO stage, which swaps the
cells of failing setup paths to SLVT on the extracted wires.

========================= ============ ============ ============
Stage (SS setup, FF hold)  Setup (ps)   TNS (ps)     Hold (ps)
========================= ============ ============ ============
Clock tree                 -22.5        -40.7        +10.0
Global route, pass 1       -33.1                     +8.9
Pass 2 (after round 1)     -18.7                     +10.2
Pass 3 (after round 2)     -37.4        -232.8       +10.2
Routed, extracted          -137.4       -868.8       +3.0
After the ECO (109 swaps)  -18.0        -33.9        +3.0
========================= ============ ============ ============

Detailed routing took 1,350 s and ended with 0 violations. The sign-off of the top (SIGNOFF FAIL, 24 checks passed):

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.018041 ns, cfg_acquire_rate_q[2]_reg/QN to partition_7/cfg_acquire_rate[2]
                      hold/func/FF: -0.000598 ns, cr4_phase[2] to partition_4/cr_phase[2]; 3 of 8130 endpoints miss
   OPEN  electrical   slew/func/SS: 15 pins over; worst partition_7/cfg_acquire_rate[1] 0.2751 ns (at most 0.08)
   FAIL  routing      rules/Min_Area/M2: 15148 ..., rules/Corner_Spacing/M3: 1048 ...
   FAIL  drc          rule/V1.M2.EN.2: 19196 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
   FAIL  record       cell_area_um2: 3190.9, recorded as 3068.5 (within 61.4)

Three causes were found, each fixed for the next run:

- The ECO extracted the wires in its own session and then wrote its database. Extraction rewrites the wires in memory
  and drops the router's patches: a DEF of ``5_route.odb`` holds 36,161 patch rectangles and one of ``5_eco.odb`` 8.
  The minimum-area, corner-spacing and enclosure faults of routing and drc all come from that. Extraction now runs in
  a session of its own (``top_extract.tcl``), and the ECO reads its SPEF into a fresh copy of the routed database.
- The 100 ps between global routing and extraction sit on long spine nets. The cfg nets to ``partition_6`` and
  ``partition_7`` run 500 um down the spine, on M3 for the most part, with repair buffers up to 151 um apart. The
  timer's estimate keeps a wire's input slew at its far end, so the buffer behind such a wire read 36.7 ps of slew at
  global routing and 373 ps after extraction, with 4,823 ohm and 32.6 fF on the 151 um net. Every top repair now
  keeps wires under 80 um (``TOP_MAX_WIRE_LENGTH``).
- The pclk register ``u_monitor_if.start_q`` was placed 290 um south of the other pclk registers, beside the
  monitor's start pin, as in run T6. Detailed placement now moves a pclk register that is more than 60 um from the
  median of the pclk registers to that median before repair.

Flat timing of runs P6 and T7 (``make flat_timing``): setup -71.7, +159.2 and +272.0 ps at SS, TT and FF, hold +29.2,
+17.3 and +2.9 ps, insertion 557.3, 455.5 and 402.1 ps, skew 97.8, 86.1 and 78.9 ps. The worst flat path is the same
cfg path into ``partition_7``. Every other own check passed: floorplan at both levels, SLVT share (3.2% and 6.3%),
scan shift, four-state reset and the monitor's drop (0.080%).

Run T8: extraction apart, short wires and the pclk register
===========================================================

Run T8 built the top again from detailed placement on run P6, in the same clone at commit 2d2714f (12 threads), with
the three fixes of run T7. ``u_monitor_if.start_q`` moved from (88.8, 374.7) to the pclk registers' median at (81.0,
667.5) before repair.

========================= ============ ============ ============
Stage (SS setup, FF hold)  Setup (ps)   TNS (ps)     Hold (ps)
========================= ============ ============ ============
Clock tree                 -29.6        -32.5        +10.0
Global route, pass 1       -49.8                     +5.4
Pass 2 (after round 1)     -21.3                     +9.5
Pass 3 (after round 2)     -16.3        -48.1        +10.2
Routed, extracted          -33.9        -185.0       -3.1
After the ECO (74 swaps)   +6.4         0            -3.1
========================= ============ ============ ============

Detailed routing took 1,439 s and ended with 0 violations. The ECO's database kept the router's patches, and the
routing and lvs checks passed. The sign-off of the top (SIGNOFF FAIL, 25 checks passed):

.. code-block:: text

   OPEN  slack        hold/func/FF: -0.003316 ns, cr4_phase[2] to partition_4/cr_phase[2]; 8 of 8130 endpoints miss
   OPEN  electrical   slew/func/SS: 6 pins over; worst partition_7/cfg_acquire_length[1] 0.192 ns (at most 0.08)
   FAIL  drc          rule/M6.W.3: 24 of 'M6 vertical width may not be an even integer multiple of its minimum
                      width' ...; rule/M7.W.3: 4 ...; stock blocks have none
   FAIL  record       cell_area_um2: 3386.9, recorded as 3068.5 (within 61.4)

Setup at SS passes in the top's sign-off for the first time. The remaining misses and their fixes for the next run:

- Hold: the input ports into partitions 4 and 5 read +10 ps at global routing and -3.3 ps extracted. The repair at
  global routing now keeps 20 ps of hold margin (``TOP_GRT_HOLD_MARGIN_PS``).
- Slew: the last wire to six cfg pins of partitions 6 and 7 stays under 80 um, yet reaches 192 ps against the view's
  80 ps. Each partition input pin more than 20 um from its driver now gets a buffer beside it (``TOP_PIN_REACH``; 288
  pins on this run's tree).
- DRC: the clock trunk's rule gave M6 and M7 twice the minimum width, and the deck bars even multiples of it. The
  rule now takes three times the minimum (0.096 um) with double spacing.
- Record: the sign-off's record of the top's figures dates from run T5; ``make signoff SIGNOFF_FLAGS=--record``
  renews it.

Flat timing of runs P6 and T8 (``make flat_timing``):

========= ============ ============ ================ ============ ========
Corner    Setup (ps)   Hold (ps)    Insertion (ps)   Skew (ps)    Result
========= ============ ============ ================ ============ ========
SS        -13.3        +25.0        552.3            101.9        fail
TT        +202.7       +13.9        451.4            90.0         pass
FF        +282.9       +2.8         398.3            82.6         pass
========= ============ ============ ================ ============ ========

The worst flat path at SS is ``cfg_flag_threshold_q[4]`` into ``partition_7``. The skew at SS comes from the spine's
own flops, clocked from 450.5 to 496.5 ps, against 490 to 552 ps for the partitions' flops and SRAMs: the levelling
stops when the spine's groups are within one trunk stage (40 ps) of the partitions' mean, and the spine's groups end
up about 36 ps early (499.4 against 535.7 ps in the tree's estimate). A finer last step (a smaller delay buffer) would
centre them. It was not tried, because it moves the spine's launch later on the cfg paths that also miss flat setup.
Every other own check passed: floorplan rules at both levels, SLVT share (3.2% and 5.9%), scan shift (6 and 52
chains), the four-state reset simulation (758 checks) and the monitor's drop (0.080%).

Run T9: pin buffers and hold margin, global routing on
======================================================

Run T9 tried the fixes of run T8 for hold and pin slew ahead of the release run. It ran in a side clone at commit
01a2436 (6 threads) on copies of run T8's partition and clock-tree databases, so its stages from global routing on
are new and the trunk still had run T8's double-width rule. Global routing put a buffer beside 288 partition input
pins and kept 20 ps of hold margin:

========================= ============ ============ ============
Stage (SS setup, FF hold)  Setup (ps)   TNS (ps)     Hold (ps)
========================= ============ ============ ============
Global route, pass 1       -58.1                     +5.4
Pass 2 (after round 1)     -12.2                     +19.9
Pass 3 (after round 2)     -10.0                     +20.0
Routed, extracted          -17.8        -47.0        -1.4
After the ECO (55 swaps)   +0.9         0            -1.4
========================= ============ ============ ============

A partial sign-off (``--only slack,electrical``, no sign-off) read:

.. code-block:: text

   OPEN  slack        hold/func/FF: -0.001557 ns, cr4_phase[2] to partition_4/cr_phase[2]; 6 of 8130 endpoints miss
   OPEN  electrical   slew/func/SS: 4 pins over; worst wire17075/A 0.4117 ns (at most 0.32),
                      partition_4/cfg_acquire_rate[0] 0.1313 ns (at most 0.08); delaybuf_0_/A 0.3445, pclk 0.3444

The cfg pins of partitions 6 and 7 pass. The hold of the symbol inputs into partitions 4 and 5 still falls by about
21 ps between global routing and extraction, so the 20 ps margin is not enough. These budgets count from the mean
clock arrival at the top's registers, and the leaf wires of the tree are estimated with the RC of M6 and M7 though
they are routed lower. The later mean after routing is the likely cause. It was not measured. The slew misses are
wires whose routed RC the estimate does not show (a repair buffer's input, the pclk port's net to its first tree
buffer). Both need a repair on the extracted wires with incremental routing, which the ECO stage does not have.

Release 1.0: runs P7 and T10
============================

Release 1.0 is commit 048f4aa. A clean clone of it ran ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from 22:22
UTC on 2026-12-23, with the partition rebuilt from RTL (run P7) and the top on its views (run T10). The top's stages
match run T9's but for the clock trunk's rule (three times the minimum width). The make ended at 00:29 UTC on 2026-12-24 with ``make signoff: failed: kantele_csd own_checks``. Then
``signoff run --release`` ran on each level, with an output folder of its own.

Flow of the top:

========================= ============ ============ ============
Stage (SS setup, FF hold)  Setup (ps)   TNS (ps)     Hold (ps)
========================= ============ ============ ============
Clock tree                 -29.6        -32.5        +10.0
Global route, pass 1       -58.2                     +5.4
Pass 2 (after round 1)     -12.3                     +19.9
Pass 3 (after round 2)     -11.7        -50.6        +20.0
Routed, extracted          -13.9        -54.8        +3.0
After the ECO (55 swaps)   +1.5         0            +3.0
========================= ============ ============ ============

Detailed routing took 1,258 s and ended with 0 violations. The SLVT share of the top's cells after the ECO is 6.18%
(1,736 of 28,092).

Verdicts:

=============================== ==================================================================================
Run                             Verdict
=============================== ==================================================================================
Partition, ``make signoff``     SIGNOFF PASS, 27 checks (record not applicable with ``--record``)
Partition, ``--release``        SIGNOFF PASS, 28 checks
Top, ``make signoff``           SIGNOFF FAIL, 26 checks passed; failed slack, open electrical
Top, ``--release`` (first)      SIGNOFF FAIL; routing ended in an error (``openroad exited with -9`` in one tile,
                                while four other sign-off and own-check jobs ran), slack, electrical
Top, ``--release`` (second)     SIGNOFF FAIL, 28 checks passed; failed electrical alone, the open item
=============================== ==================================================================================

The top's slack failed only on its pending row, which had nothing left under it: setup +1.5 ps at SS, hold +2.8 ps at
FF, in every mode. The row was removed (commit c6a3d8f, which changes no build input). The second ``--release`` run of
the top ran on the same build after it, alone but for the own checks.

.. code-block:: text

   OPEN  electrical   slew/func/SS: 4 pins over; worst wire17075/A 0.4116 ns (at most 0.32),
                      partition_4/cfg_acquire_rate[0] 0.1407 ns (at most 0.08); delaybuf_0_/A 0.3445, pclk 0.3444
   PASS  drc          3 of 3 items passed (259 of 1,292 windows)
   PASS  ir           drop/VDD 0.83629 % (at most 1.6), drop/VSS 0.80757 %
   PASS  clocks       slew/func/TT 41.103 ps (at most 60); port_skew/func/SS/pclk 0.0047373 ns (at most 0.2)
   PASS  power        519.9 mW on the run case=workload, mode func, corner TT

Own checks (``make own_checks`` inside ``make signoff``): every own check passed but flat timing: floorplan rules at both levels (placed utilization 53.40%), the top's floorplan rules, SLVT share (3.2% and 6.2%), scan shift (6 partition chains and 52 chains across the top, both SCAN SHIFT PASS), the monitor's drop (0.080% against 1%) and the four-state reset simulation (758 checks, 0 failures).

Flat timing of runs P7 and T10:

========= ============ ============ ================ ============ ========
Corner    Setup (ps)   Hold (ps)    Insertion (ps)   Skew (ps)    Result
========= ============ ============ ================ ============ ========
SS        -11.3        +37.8        544.4            97.5         fail
TT        +212.3       +20.7        442.0            83.7         pass
FF        +288.4       +2.9         388.1            75.8         pass
========= ============ ============ ================ ============ ========

The worst flat path at SS is ``cfg_flag_threshold_q[4]`` into ``partition_7`` (TNS -48.9 ps), the path that the top's
sign-off judges by the partition's view and passes. The view leaves out the derates inside the partition and times
its inputs with a clean edge (run record *Flat setup into the south pair*). Flat insertion and skew pass at every
corner.

Runs T11 and T11b: configuration at the centre, pclk feed, views with the partition's derates
==============================================================================================

Runs P7 and T10 left two items open: four pins over the slew limit at SS, and flat setup at SS (-11.3 ps on
``cfg_flag_threshold_q[4]`` into ``partition_7``, which the top's own sign-off passed at +7.5 ps). Reading the
routed database of run T10 gave three causes:

- All four slew misses are one design fault and one flow fault. The ``pclk`` port, at the north edge, fed the
  monitor's clock pin 320 um to the south from the port net itself: one unbuffered wire to a stack of five repair
  buffers at y = 373 um (``wire17075`` to ``wire17071``), 344 to 412 ps of slew on the port net. The fourth pin,
  ``partition_4/cfg_acquire_rate[0]``, had a driver 4 um away when the pin buffers were placed, and a repair round at
  global routing moved its driver 60 um away.
- The configuration registers (``cfg_*_q``) stood at the north end, beside the register file that feeds them,
  because a net's bounding box is the same wherever its driver stands inside the span of its loads. The worst flat
  path ran 510 um to ``partition_7`` through ten buffers (551 ps at SS).
- The partition's views leave out its timing derates on the setup and hold arcs (``write_timing_model`` ignores
  ``set_timing_derate`` by design). On the worst flat path the view's setup value was 30.5 ps where the partition's
  derated paths give 53.7 ps; the top's sign-off therefore read 18.8 ps more than flat timing.

Fixes, each in the stage where its cause arises:

- ``top_cts.tcl``: ``pclk_root`` beside the port drives the tree of the 95 ``pclk`` flops, and a repeated line of
  BUFx12f (``pclk_feed_0`` to ``pclk_feed_3``, 320.9 um in three segments) runs down the spine to the north edge of the
  monitor's zone and drives the monitor's clock pin.
- ``top_grt.tcl``: the pin-buffer pass runs again after each repair round.
- ``top_dplace.tcl``: a register whose output reaches four partitions or more through buffers and inverters alone, and
  whose input has 200 ps of setup slack, moves to the centre of the pins it reaches; its old buffers are removed and
  the repair buffers the new nets. A first trial that also moved registers with other loads moved the reset register,
  whose 500-buffer tree came back from the repair as a chain of 30 buffers (-221 ps after detailed placement), and a
  second stripped every buffer of the design, because ``remove_buffers`` was given a list instead of names; the stage
  now checks the count it removes.
- ``views.tcl``: each input's setup and hold values grow by the slack that the derates take from that input in the
  partition alone, with an input delay of 0 ps (at most 24.6 ps at SS, 14.0 ps at FF, 485 inputs). Timed with these
  views, run T10's top read -15.8 ps on the worst flat path, 4.5 ps below flat timing's -11.3 ps, and 117 hold misses
  at FF on the ``cr*`` port inputs (worst -6.6 ps), where flat timing reads +12.8 ps: flat timing counts the port
  budgets from the mean arrival of every flop of the die, 309.6 ps at FF, and the top from its own flops', 287.0 ps.

Run T11 took all four fixes, run T11b all but the views' fold (side clones at commit 15de4ce, run T11b with the views
script of commit 9a964c5, on the partition of run P7, 6 threads each, from the top's placement). Both routed with 0 violations (1,807 s and 1,750 s).

========================= ================== ==================
Stage (SS setup, FF hold)  T11, folded views   T11b, plain views
========================= ================== ==================
Detailed placement         -0.3 / +47.7        -1.7 / +47.0
Clock tree                 -30.0 / +10.0       -29.6 / +10.0
Global route, pass 3       -17.3 / +17.4       -12.2 / +16.4
Routed, extracted          -12.5 / +7.9        -9.4 / +9.1
After the ECO              +2.2 / +7.9         +9.5 / +9.1
Cells to SLVT              68                  36
Slew misses at SS          33                  0
========================= ================== ==================

Flat timing of both (``scripts/flat_timing.sh`` on each build):

========= ============================== ==============================
Corner    T11: setup, hold, skew (ps)     T11b: setup, hold, skew (ps)
========= ============================== ==============================
SS        +1.9, +37.5, 89.9               0.0, +34.8, 95.4
TT        +208.1, +20.7, 77.1             +201.5, +20.3, 81.0
FF        +276.0, +2.5, 69.5              +286.6, +2.9, 72.5
========= ============================== ==============================

Both pass flat timing at every corner, with insertion 543.5 and 541.8 ps at SS. With folded views the top's own
figure and flat timing's agree within 0.3 ps at SS (+2.2 against +1.9); with plain views the top reads +9.5 ps and
flat timing 0.0 ps, on ``common_phase_q[17]`` into ``partition_6``, the boundary path that the views misjudge. The
configuration paths are no longer among the worst: the worst flat path of run T11 runs between two spine registers
(``proposal_quadrant_q[4]`` to ``commit_quadrant_q[4]``). The ``pclk`` port net and the partition pins show no slew
miss in either run.

Run T11 brought two new slew misses. The legalizer split the moved registers across the monitor's zone, whose centre
lay inside it, and the scan enable's net that joins both halves read up to 413.5 ps at 31 flops' SE pins (and 397.1
ps at the input of its buffer). And a 162 um net (``_16186_`` to ``place6621``) read 327.4 ps after the setup repair at
global routing had removed 41 buffers in its first round. Fixes for run T12: a centre inside the zone moves to the
zone's nearer edge, all registers to the same edge, and the setup repair at global routing keeps its buffers
(``-skip_buffer_removal``). The folded views are kept, since only they let the top's sign-off judge the boundary paths
as flat timing does.

The routed ECO on run T11's database
------------------------------------

``top_eco_route.tcl`` was tried on run T11's ECO database (``5_eco.odb`` and its extracted SPEF), in a side session
with 4 threads. Before: 33 slew misses at SS (31 SE pins up to 413.5 ps, two buffer inputs), setup +2.2 ps, hold
+7.9 ps. ``repair_design`` with the test inputs released found three nets over the limit and put one buffer on each
(``wire20542`` to ``wire20544``); six nets lost their wires. The incremental global route and the detailed router then
took 2,380 s, because the router swept the whole die in each iteration, and ended with 0 violations. The stage's own
estimate, with extracted wires on the kept nets and the placement estimate on the new ones, read 0 misses.
Extracting the result in a session of its own and timing it again read otherwise:

================================ ============ ============
Run T11, extracted                Before       After
================================ ============ ============
Slew misses at SS                 33           33
Worst SE pin                      413.5 ps     365.0 ps
Setup at SS                       +2.2 ps      -17.8 ps
Hold at FF                        +7.9 ps      +7.8 ps
================================ ============ ============

The buffers shortened the scan enable's slew by 48 ps, not enough, and the router moved other nets, which cost 20 ps
of setup and put one partition pin (``common_phase[15]``) over its limit. The stage is kept in the flow, where it
works only on misses that the threshold swaps leave, but it is not a proven fix: a repair that judges the new nets by
their routed RC, and a router confined to the changed nets, are still missing. In run T12 it had nothing to repair.

Run T12: the configuration at the zone's edge
---------------------------------------------

Run T12 is run T11 with the two fixes above (side clone at commit 78825ec on the partition of run P7, folded views, 6
threads, from the top's detailed placement). The 36 configuration registers that feed all partitions and both
``common_valid_q`` bits moved to the south edge of the monitor's zone (y = 300.9 um), with 371 buffers of their old
trees removed.

========================= ============ ============ ============
Stage (SS setup, FF hold)  Setup (ps)   TNS (ps)     Hold (ps)
========================= ============ ============ ============
Detailed placement         -0.3         -0.6         +47.7
Clock tree                 -30.0        -42.1        +9.9
Global route, pass 3       -31.1        -224.6       +19.6
Routed, extracted          -18.4        -54.5        +8.4
After the ECO (28 swaps)   +0.2         0            +8.4
========================= ============ ============ ============

Detailed routing took 1,923 s with 0 violations, and the routed ECO found no slew, capacitance or hold miss and passed
the database through. The top's sign-off (``signoff run`` with its own output folder) passed every check that had
finished but electrical, which failed only because its pending row had nothing left under it: no pin at SS is over its
slew limit. Flat timing of runs P7 and T12:

========= ============ ============ ================ ============ ========
Corner    Setup (ps)   Hold (ps)    Insertion (ps)   Skew (ps)    Result
========= ============ ============ ================ ============ ========
SS        +4.8         +38.1        542.1            90.2         pass
TT        +211.7       +20.7        438.9            77.6         pass
FF        +287.7       +2.5         384.6            70.1         pass
========= ============ ============ ================ ============ ========

Both pending rows (the top's electrical check and flat timing) were removed after this run (commit 465e0af). The
release run below had started from a clean clone of commit 7269637 while run T12 was routing; the removal, which
touches no build input, was pulled into that clone before its top was signed off.

Release 1.1: runs P8 and T13
============================

Release 1.1 is commit 465e0af. A clean clone of commit 7269637, which has the same build inputs, ran ``make signoff
SIGNOFF_FLAGS=--record THREADS=6`` from 02:38 UTC on 2026-12-24, with the partition rebuilt from RTL (run P8) and the
top on its views (run T13). Before the top's sign-off the clone was brought to commit 465e0af, which empties
``signoff/pending`` and changes no build input. The
make ended at 05:07 UTC with ``make signoff: done``. Then ``signoff run --release`` ran on each level, each with an
output folder of its own.

Run P8 reproduced run P7 to the last figure (setup +20.8 ps, hold +2.4 ps, 3,880 um2 of cells, 153,796 um of wire).
Run T13 reproduced run T12: the same inputs and thread count gave the same slack at every stage.

========================= ============ ============ ============
Stage (SS setup, FF hold)  Setup (ps)   TNS (ps)     Hold (ps)
========================= ============ ============ ============
Clock tree                 -30.0        -42.1        +9.9
Global route, pass 3       -31.1        -224.6       +19.6
Routed, extracted          -18.4        -54.5        +8.4
After the ECO (28 swaps)   +0.2         0            +8.4
========================= ============ ============ ============

Detailed routing took 2,101 s and ended with 0 violations. The routed ECO found nothing to repair.

=============================== ==================================================================================
Run                             Verdict
=============================== ==================================================================================
Partition, ``make signoff``     SIGNOFF PASS, 27 checks (record not applicable with ``--record``)
Partition, ``--release``        SIGNOFF PASS, 28 checks
Top, ``make signoff``           SIGNOFF PASS, 28 checks (record not applicable with ``--record``)
Top, ``--release``              SIGNOFF PASS, 29 checks
=============================== ==================================================================================

.. code-block:: text

   PASS  slack        33 of 33 items passed
   PASS  electrical   13 of 13 items passed   slew/func/SS: 0 pins over; worst partition_2/test_mode 0.05065 ns (at most 0.08)
   PASS  ir           drop/VDD 0.80443 % (at most 1.6), drop/VSS 0.77786 %
   PASS  clocks       slew/func/TT 29.897 ps (at most 60); port_skew/func/SS/pclk 0.0022061 ns (at most 0.2)
   PASS  drc          3 of 3 items passed (259 of 1,292 windows)
   PASS  lvs          7 of 7 items passed
   PASS  power        520.9 mW on the run case=workload, mode func, corner TT

Own checks (``make own_checks`` inside ``make signoff``), all passed: floorplan rules of the partition (placed
utilization 53.40%, routed 56.98%), the top's floorplan rules (channels 9.996 to 10.044 um, no clock buffer within
20 um of the monitor), SLVT share (3.2% partition, 5.7% top), scan shift (SCAN SHIFT PASS on both final netlists),
flat timing, the monitor's drop (0.080% VDD, 0.030% VSS, against 1%) and the four-state reset simulation (758 checks,
0 failures).

Flat timing of runs P8 and T13:

========= ============ ============ ================ ============ ========
Corner    Setup (ps)   Hold (ps)    Insertion (ps)   Skew (ps)    Result
========= ============ ============ ================ ============ ========
SS        +4.8         +38.1        542.1            90.2         pass
TT        +211.7       +20.7        438.9            77.6         pass
FF        +287.7       +2.5         384.6            70.1         pass
========= ============ ============ ================ ============ ========

The worst flat path at SS is ``common_phase_q[18]`` into ``partition_6``, where the top's sign-off reads +0.2 ps on
the partition's view: the two analyses agree within 4.6 ps on the boundary paths. The worst flat hold path lies inside
``partition_3`` (+2.5 ps at FF, against +2.4 ps in the partition alone).


Released grade rebuilt on commit db0af33: runs P10 and T16
==========================================================

Commit db0af33 carries the flow changes made for the 18 GBd grade: grade selection, the period from
``CLK_PERIOD_PS`` in both SDCs, the new settings at their released values, the final reports reading the parasitics
before the constraints, the routed ECO's far-load buffers, the pinned thread count, the four-state simulation of the
grade's design description and the scan-shift paths. A clean clone ran ``make signoff SIGNOFF_FLAGS=--record``
(default ``GRADES=g17``, 6 threads) from 18:12:10 UTC to 20:47:43 UTC on 2026-12-24, with the partition rebuilt from
RTL (run P10) and the top on its views (run T16). The clone's working tree was unchanged at the end and
``runs/signoff.csv`` was written with the same figures.

Runs P10 and T16 reproduced runs P8 and T13 to the last figure. Top: detailed routing 2,035 s with 0 violations; the
ECO stage went from -18.4 ps (TNS -54.5 ps) to +0.2 ps with 28 SLVT swaps, hold +8.4 ps at FF; the routed ECO found
nothing to repair and passed the database through.

=============================== ==================================================================================
Run                             Verdict
=============================== ==================================================================================
Partition, ``make signoff``     SIGNOFF PASS, 27 checks: setup +20.8 ps, hold +2.4 ps, 62.818 mW, 1.538e5 um of wire
Top, ``make signoff``           SIGNOFF PASS, 28 checks: setup +0.21 ps, hold +7.70 ps, 520.86 mW, drc 2,258 s
Own checks                      all passed: floorplan rules of both levels, SLVT 3.2% and 5.7%, scan shift of 6 and
                                52 chains, flat timing (SS +4.8 / +38.1 ps, TT +211.7 / +20.7 ps, FF +287.7 / +2.5
                                ps; insertion 542.1 ps, skew 90.2 / 77.6 / 70.1 ps), 0.080% at the monitor's pins,
                                four-state reset (758 checks)
=============================== ==================================================================================

``signoff run --release`` was not run on this build.
