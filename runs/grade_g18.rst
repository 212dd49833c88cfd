18 GBd grade: runs P9 to P11b and T14 to T17
=============================================

These runs built the 18 GBd grade (``GRADE=g18``, ``clk`` at 889 ps) with the fixes planned in the specification's
section on the grade. Runs T14 to T14c time the top on the partition views of run P8 (release 1.1), which the
partition's period does not change, so that the top could start before run P9b was routed. No ``make signoff`` of
both grades has passed on one commit; the figures below are the flow's own reports and sign-off runs, as each row
says. The fourth attempt (runs P11, P11b and T17) is recorded in its own section below.

Partition
---------

Run P9 clocked each SRAM three tree levels ahead of its writers and set the M5 supply straps at half pitch. Hold
repair after the clock tree inserted 1,237 delay cells, against 1,670 in run P8. Global routing stopped on congestion:

::

   M4              196092         62650           31.95%             1 /  0 /  2
   M5              166948         39580           23.71%             0 /  1 /  3
   [ERROR GRT-0116] Global routing finished with congestion.

Both overflowing cells were over the SRAM column near x = 40 um, where the extra straps' vias to the SRAMs' M4 pins
took M4 tracks. The straps were meant for the IR budget. P8's drop map showed that the worst drops (2.65 mV on VSS,
against 2.0 mV at the SRAMs' own pins) were at the SRAM clock buffers, BUFx12 placed at the row ends beside the
SRAMs, whose rails are fed from one side only. Run P9b went back to the released strap pitch and stood each SRAM
clock buffer 4 um clear of the SRAM (``CTS_SRAM_BUFFER_INSET``).

Run P9b, with 4.6% more power than P8 from the faster clock, signed off the layout and timing checks (``signoff run
--only size,equiv,structure,crossings,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,
electrical,exceptions,constrained,sdc``: 19 passed, antenna not applicable). The function checks, the record and
the levels were not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - P8 (941 ps)
     - P9b (889 ps)
   * - Setup at SS
     - +20.8 ps
     - +12.0 ps
   * - Hold (worst corner, FF)
     - +2.4 ps
     - +7.7 ps
   * - Static drop
     - 0.379% (2.65 mV)
     - 0.254% (1.78 mV)
   * - Power at TT (SRAM model, logic)
     - 62.8 mW (44.3, 18.5)
     - 65.7 mW (46.3, 19.3)
   * - Hold delay cells after the tree, in the final netlist
     - 1,670, 1,785
     - 1,246, 1,373
   * - Clock latency, skew, clock-pin slew
     - 
     - 270.9 ps, 46.1 ps, 27.5 ps

Top
---

Run T14 added SLVT cells to the top's synthesis (1,404 of 15,876 cells). After placement repair the top read -8.5
ps, after the tree -20.7 ps and at global routing -60.3 ps (TNS -871.8 ps), against -0.3, -30.0 and -31.1 ps for
run T13 at 941 ps. Routed, the ECO stage found -59.9 ps and left -11.8 ps after 66 threshold swaps (SLVT 9.2% of the
top's cells). The worst path runs from ``proposal_quadrant_q[1]`` through the vote to ``commit_quadrant_q[5]``, with
five wire buffers (180 ps) before the vote logic and three more between its parts.

The placed picture showed why. Global placement put the spine's logic in one block north of the monitor, from about
y = 400 to 560 um (median of the proposal and commit registers 420 um, monitor centre 338 um), and left the south
half of the spine nearly empty, so paths to pairs 2 and 3 crossed up to 340 um twice. Runs T14b and T14c held the
spine's cells in a band centred on the monitor during global placement (``TOP_PLACE_BAND_UTIL``), with the blockages
removed afterwards.

.. list-table::
   :header-rows: 1

   * - Run
     - Band
     - After placement repair
     - Global routing
   * - T14
     - none
     - -8.5 ps, TNS -17.9 ps
     - -60.3 ps, TNS -871.8 ps
   * - T14b
     - 0.5 utilization, y = 267 to 409 um
     - -294.7 ps, TNS -8,262 ps
     - not run
   * - T14c
     - 0.3 utilization, y = 233 to 443 um
     - -0.7 ps, TNS -1.1 ps
     - -33.6 ps, TNS -458.7 ps

At 0.5 the band packed solid and spilled into the port strips along both die edges, so some lookup registers stood
across the die from their sums. At 0.3 every spine register lay between y = 122 and 443 um.

Run T15
-------

Run T15 (commit 5dee19b) built the top on run P9b's views with SLVT in synthesis, the band at 0.3 and the slip
counters' register stage. It reached global routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - T13 (941 ps)
     - T14 (889 ps)
     - T15 (889 ps)
   * - After placement repair
     - -0.3 ps
     - -8.5 ps
     - -6.7 ps
   * - After the tree
     - -30.0 ps
     - -20.7 ps
     - -6.6 ps
   * - Global routing, setup and TNS
     - -31.1 ps, -224.6 ps
     - -60.3 ps, -871.8 ps
     - -27.2 ps, -386.8 ps
   * - Global routing, hold at FF
     - +19.6 ps
     - +20.1 ps
     - +19.4 ps

The worst path at global routing was still the vote, now from ``proposal_quadrant_q[5]`` to
``commit_quadrant_q[1]``.

Routing and ECO
~~~~~~~~~~~~~~~

Run T15 was routed from that database with 8 threads (``make GRADE=g18 THREADS=8 top_final`` in a checkout of commit
5dee19b, started 15:02 UTC on 2026-12-24). Detailed routing took 1,566 s and left no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - What changed
   * - Routed, extracted (ECO stage's input)
     - -28.2 ps, TNS -192.0 ps
     - +7.5 ps
     -
   * - ECO stage (threshold swaps)
     - +2.1 ps
     - +7.5 ps
     - 124 cells to SLVT in one round, none taken back; SLVT 7.79% of the top's 33,758 cells
   * - Routed ECO
     - +2.1 ps
     - +7.5 ps
     - 28 slew misses on the extracted wires; the repair upsized one driver (1,538 s of routing)
   * - Sign-off (layout and timing checks, no drc)
     - +3.3 ps
     - +8.7 ps
     - 17 checks passed, ``electrical`` failed

The sign-off run (``signoff run signoff/kantele_csd_g18.toml --only
grid,macros,size,structure,equiv,crossings,parasitics,electrical,slack,corners,lvs,routing,clocks,exceptions,constrained,sdc,power,ir``)
failed one check: 28 scan-enable pins of the spine's configuration registers at 334 ps of slew against 320 ps, at
every corner in both modes. The 28 flops lie within 5 um of each other at y = 298 to 303 um; their driver, a BUFx16f
wire buffer, stood 73 um north of them at y = 377 um, and the net ran over M2 and M3. The routed ECO's repair judges
a net by its own estimate of the route, which put the upsized driver under the limit.

- Run T15b repeated the routed ECO with a 20% slew margin on the repair (commit 528f1c8). The repair added one more
  buffer elsewhere and the 28 pins read 333.5 ps at SS: the margin does not reach a miss that the estimate cannot
  see. The margin was taken out again.
- Run T15c (commit f51e718) buffers the slew-failing loads of a net beside them when their driver is more than
  20 um away (``TOP_ECO_FAR_LOAD_UM``): one BUFx4 at (92.4, 300.8) um now drives the 28 pins.

  The sign-off run of T15c (``--only grid,macros,size,structure,equiv,crossings,parasitics,electrical,slack,corners,
  lvs,routing,clocks,exceptions,constrained,sdc,power,ir,placement,drc,gatesim``) passed all 21 checks: no pin over
  the slew limit at any corner, setup +3.3 ps at SS, hold +8.7 ps at FF, drc on the command's draw of 259 of the
  die's 1,292 windows, and the gate-level simulation of the final netlist. Its other figures equal run T15's.

The figures of the sign-off run (T15, before the slew fix): power 546.3 mW at TT (527.2 mW of it the partitions'
and the monitor's models), wire length 297,831 um, static drop 1.02% (7.16 mV) against 1.6%, clock skew 55.3 ps,
port skew 22.6 ps, clock-pin slew 35.5 ps.

Own checks of runs T15 and T15c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final views of runs T15 and T15c, with run P9b's partition:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat_timing`` (``GRADE=g18``)
     - FAIL at SS: setup -54.9 ps (TNS -589.4 ps), skew 117.2 ps against 100 ps. TT passes (setup +108.1 ps, hold
       +20.0 ps, skew 94.8 ps), FF passes (setup +198.4 ps, hold +7.7 ps, skew 81.7 ps). Hold at SS +38.1 ps;
       insertion 546.9 ps at SS against 595 ps.
   * - ``make final_top_floorplan``
     - PASS (channels 10.0 um, monitor halo and clock-buffer zone empty, top signal layer M7)
   * - ``make final_floorplan``
     - PASS (partition utilization 53.47% placed)
   * - ``make final_vt_share``
     - PASS (SLVT 3.3% partition, 7.8% top)
   * - ``scripts/monitor_ir.py`` on the sign-off run's drop
     - PASS (0.081% at the monitor's pins against 1.0%)
   * - ``make four_state`` (``GRADE=g18``, with ``KANTELE_COUNT_STAGE``)
     - PASS (758 checks over 600 cycles)
   * - ``make scan_shift``
     - PASS on run T15c's final views: the partition's 6 chains and the top's 52 chains (48 through the partitions)
       shift 2,096 cycles at 10 ns. The first try failed before simulating: Verilator could not find the netlist
       under the grade's relative build folder, fixed in commit db0af33.

``make GRADE=g18 flat_timing`` gave the same figures on run T15c's final views as on run T15's (``summary.txt``):

.. code-block:: text

   corner   setup_wns  setup_tns  hold_wns  hold_tns  insertion  skew   unannotated  result
   slow     -54.9      -589.4     38.1      0.0       546.9      117.2  0            FAIL
   typical  108.1      0.0        20.0      0.0       437.7      94.8   0            PASS
   fast     198.4      0.0        7.7       0.0       379.8      81.7   0            PASS

   slow     clk   -54.9  cr1_valid  partition_1/gate[0].u_capture_gate.u_icg
   slow     insertion min 429.7 ps at u_common_phase.polarization[0].u_cordic.stage[2].y_q[7]_reg/CLK
   slow     insertion max 546.9 ps at partition_4/capture_phase[10]_reg/CLK

Flat timing's worst path at SS runs from ``cr1_valid`` into ``partition_1``'s capture clock gate
(``gate[0].u_capture_gate.u_icg``). The same input is the top's worst setup path in its sign-off, +3.3 ps at
``partition_1/cr_valid`` through the partition's view. The two analyses count the port's 376 ps from different
references: the constraints take the register whose clock arrives nearest the mean arrival of the registers that the
analysis sees. The top's sign-off sees its own registers and the partitions' clock pins and takes
``trace_phase_q[107]_reg``, clocked at 455.5 ps at SS; flat timing sees every register of both levels, mostly the
partitions', and takes one clocked at 515.9 ps. That 60.4 ps is the difference between +3.3 and -54.9 ps. The path then carries four hold buffers, three at the top (90.5 ps at SS) and an
HB4xp67 inside the partition (109.1 ps), which the inputs' hold at FF asked for, while the clock gate is clocked 175 ps
earlier than the partition's registers. At 941 ps the same path had 211.7 ps of slack at TT in release 1.1's flat
timing, with one hold buffer in the partition and none at the top.

The top over-delays these inputs for hold. On run T15c's final views (the flow's timer, parasitics read before the
constraints), the ``cr_valid`` pins of the partitions have +16.4 to +21.8 ps of hold slack at FF, and
``partition_1/cr_valid`` +29.7 ps, against +2.5 ps of setup at SS; each top hold buffer there is a BUFx2 of about
11 ps at FF and 30 ps at SS. The repair at global routing keeps 20 ps of hold margin on the estimated wires
(``TOP_GRT_HOLD_MARGIN_PS``). Removing two of the three buffers on ``cr1_valid`` would leave about +8 ps of hold and
gain about 60 ps of setup at SS in both analyses; this was worked out from the reports and not tried.

The skew at SS comes from the spine's earliest registers (``u_common_phase``'s CORDIC stages at 429.7 ps) against
``partition_4``'s latest (546.9 ps). The top's tree levels each pair's spine registers to within one trunk stage
(40 ps) of the partitions' registers (T15: spine groups at 499.5 to 507.2 ps, partition groups at 538.7 to 539.1 ps
at the tree stage) and trims leaves more than one and a half stages early. Flat timing of the extracted layout reads
117.2 ps at SS between the earliest spine register and the latest partition register.

Fourth attempt: runs P11, P11b and T17
--------------------------------------

Run T15's flat timing named two causes, both read from its reports (section *Own checks of runs T15 and T15c*):

- The partitions alone spread over 101 ps at SS: run P9b clocked the SRAMs at 180 ps inside the partition, three tree
  levels ahead of their writers, and its latest registers at 266 ps, and the top's pin arrivals ran from 266 to
  280 ps. ``CTS_SRAM_ADVANCE_LEVELS`` goes from 3 to 2.
- The spine's flops came at 430 to 488 ps at SS. The tree stage had levelled their groups at 499.5 to 507.2 ps on the
  placement estimate, within the one trunk stage (40 ps) that the levelling allows of the partitions' 539 ps, and
  the estimate of the spine's flops at the end of the tree stage (457.0 to 527.0 ps) came 25 ps above the extracted
  arrivals. ``TOP_CTS_FLOP_OFFSET_PS`` (-20) gives each flop group one more stage, and ``TOP_CTS_TRIM_LEAD_PS`` (20,
  from 60) trims every spine leaf more than 20 ps ahead of the partitions' flops. Tried on run T15's placement
  (commit 366390e, then 11e5247), the tree put the earliest spine flop at 491.4 ps on the estimate, against 478.4 ps
  with a lead of 40 ps and 457.0 ps in run T15.
- The ``cr_valid`` path into the capture clock gates carried an HB4xp67 (109 ps at SS) on the input's stem, which the
  capture registers' hold asked for. With ``GATE_ENABLE_BYPASS`` the flow copies the port buffer, feeds the copy from
  the port ahead of the hold cells and moves the loads that lead only to clock-gate enables onto it
  (``flow/scripts/gate_enables.tcl``), after each hold repair at the tree and global-routing stages. One copy
  (``input1880_gate``) was made, and the OR gate's input into the capture gates read +114.7 ps of setup and +101.7 ps
  of hold at the tree stage.

The first ``make signoff GRADES="g17 g18"`` of these changes (clean clone of commit 11e5247, started 22:07 UTC) built
the 18 GBd partition with the released grade's settings: its tree log read ``0 levels above leaf`` for each SRAM.
The calling make exports the settings that it defines, and those copies stood in for the 18 GBd grade's ``?=``
settings in the grade's own make, the synthesis delay target (941 ps) among them. It was stopped. Commit f8c57d0
runs each grade's make without the variables that the calling make defines; a probe of both grades' makes then read
2 levels, the bypass and 889 ps for the 18 GBd grade and the released values for the other, where the old recipe gave
the 18 GBd grade 0 levels and 941 ps.

Run P11 and T17 come from ``make signoff GRADES="g17 g18" SIGNOFF_FLAGS=--record`` in a clean clone of commit
f8c57d0, started 22:25:04 UTC on 2026-12-24, 6 threads (8 for the 18 GBd top). Its 18 GBd top stopped at the tree
stage: the placement left no spine flop at the height of pair 3, and the tree stage looked up that pair's flop
group. Commit 34b0619 gives such a pair no flop tap. The run was stopped (its released grade had reached detailed
routing, and its sign-off would have held the shared sign-off lock), the clone brought to commit 34b0619, and
``make GRADE=g18 signoff_grade`` continued the 18 GBd grade from the top's tree stage at 23:45:42 UTC on the same
partition. The figures below are therefore not a release run. Up to its stop, the run had rebuilt the released grade's
partition with a final netlist, parasitics (apart from the SPEF's date line) and GDS geometry equal to run P10's, and
its top to a database after global routing that is byte for byte run T16's.

Partition, run P11
~~~~~~~~~~~~~~~~~~

The partition's sign-off (full, within ``make signoff_grade``) passed 27 checks and failed ``electrical``: three pins
over the 320 ps slew limit at SS, the worst ``_18227_/A`` at 351.6 ps. The net runs 35 um from the QN pin of
``u_buffer.gate[0].write_half[74]_reg`` (an SDFHx1) to that inverter, and the repair on the global route, which the
partition ran without a margin, had passed it.

.. list-table::
   :header-rows: 1

   * - Figure
     - P9b (3 levels)
     - P11 (2 levels, bypass)
   * - Setup at SS, hold at FF
     - +12.0 ps, +7.7 ps
     - +25.8 ps, +6.6 ps
   * - Hold delay cells: after the tree and global routing, in the final netlist
     - 1,246, 1,373
     - 1,480 (1,399 and 81), 1,480
   * - Clock latency, skew, clock-pin slew
     - 270.9 ps, 46.1 ps, 27.5 ps
     - 270.1 ps, 43.7 ps, 36.7 ps
   * - Static drop
     - 0.254% (1.78 mV)
     - 0.242% (1.69 mV)
   * - Power at TT (SRAM model)
     - 65.7 mW (46.3)
     - 65.7 mW (46.3)
   * - Coverage (lines, branches), mutants (control)
     - 99.4%, 99.4%, 28 of 30 (17 of 20)
     - 99.4%, 99.4%, 28 of 30 (17 of 20)

Run P11b (commit 5c330f9, a checkout of its own with run P11's database up to the hold repair) repaired the global
route with a 30% slew and capacitance margin (``SLEW_MARGIN``), as the top does: 70 buffers in 28 nets against 28 in
14. Its sign-off (``signoff run signoff/subcarrier_partition_g18.toml``) passed ``electrical`` and every other check but ``record``, which failed because that checkout holds no row of the grade in
``runs/signoff.csv``.
``routing`` failed on one M4 short between ``u_buffer.ram[1]`` and the net on its ``read_data[58]`` pin, which the
detailed router had left (``Route: 1 violations left``) and the flow did not stop on. Routing the violation's net again on run P11b's routed
database, in a scratch session (the net's wire removed, then the detailed router), made the router work over the
whole partition again; after about 25 minutes it stopped on ``[ERROR DRT-1231] Pin
polarization\[0\].u_tracker.offset_step\[3\]_reg/SI does not have access point``, a pin of a net that had not been
touched. That repair is not in the flow. Run P11b was not run through the top.

Top, run T17
~~~~~~~~~~~~

Run T17 is the top on run P11's views.

.. list-table::
   :header-rows: 1

   * - Stage
     - T15
     - T17
   * - After placement repair
     - -6.7 ps
     - -2.0 ps
   * - Tree: spine flop groups, partition groups (estimate)
     - 499.5 to 507.2 ps, 538.7 to 539.1 ps
     - 518.2 to 530.8 ps, 535.0 to 537.2 ps
   * - Tree: delay stages, trims by round
     - 25; 48, 9, 0
     - 18; 52, 26, 15
   * - Tree: spine flops at the end of the stage (estimate), min, mean, max
     - 457.0, 480.9, 527.0 ps
     - 483.0, 508.4, 539.6 ps
   * - After the tree, setup at SS, hold at FF
     - -6.6 ps
     - -3.1 ps, +10.0 ps
   * - Global routing, setup and TNS
     - -27.2 ps, -386.8 ps
     - -28.3 ps, -211.3 ps
   * - Routed, extracted (ECO stage's input)
     - -28.2 ps, TNS -192.0 ps, hold +7.5 ps
     - -28.2 ps, TNS -104.5 ps, hold +6.3 ps
   * - ECO stage (threshold swaps)
     - +2.1 ps, 124 swaps, SLVT 7.79%
     - +3.0 ps, 78 swaps, SLVT 9.10% of 29,335 cells
   * - Routed ECO
     - 28 slew misses, one driver upsized
     - nothing to repair
   * - Detailed routing
     - 1,566 s, 0 violations
     - 1,785 s, 0 violations

The placement put the spine's flops 21, 1,508 and 523 to pairs 0 to 2 and none to pair 3.

The top's sign-off (full, within ``make signoff_grade``): 27 checks passed, ``drc`` among them (259 of the die's 1,292 windows), and two failed
that follow from the rest: ``levels``, because run P11's sign-off failed, and ``record``, because that clone's
``runs/signoff.csv`` has no row of the 18 GBd top (the continued run had no ``--record``). Setup +3.0 ps at SS, hold
+6.1 ps at FF, static drop 0.83% (5.81 mV), power 544.9 mW at TT (527.3 mW of it the partitions' and the monitor's
models), clock skew 50.8 ps, port skew 22.6 ps, clock-pin slew 54.1 ps, coverage 99.7% of lines and 98.5% of
branches, mutants 30 of 30 (control 19 of 20).

``make flat_timing`` on runs P11 and T17 (run by hand from the same final views while the top's sign-off ran, into a
folder of its own, with ``CLK_PERIOD_PS=889``) passed at every corner:

.. code-block:: text

   corner   setup_wns  setup_tns  hold_wns  hold_tns  insertion  skew  unannotated  result
   slow     3.2        0.0        38.2      0.0       538.7      85.3  0            PASS
   typical  213.1      0.0        19.6      0.0       431.9      71.1  0            PASS
   fast     273.5      0.0        6.9       0.0       375.5      62.3  0            PASS

   slow     insertion max 538.7 ps at partition_5/polarization[0].u_tracker.u_slip_window.entry_quadrant[1]_reg/CLK
   slow     insertion min 453.4 ps at u_common_phase.polarization[0].u_cordic.stage[9].x_q[0]_reg/CLK

The spine's flops came at 453.4 to 509.1 ps at SS and the partitions' SRAMs at 465.6 to 488.4 ps (2 levels: 200.9
to 213.8 ps inside the partition), against 429.7 ps and 445.6 ps in run T15. Every own check of ``make signoff_grade`` then passed on runs P11 and T17: flat timing
(the same figures), the floorplan rules of both levels (partition utilization 53.47% placed, channels 10.0 um), SLVT
3.2% and 9.1%, scan shift (6 and 52 chains, 2,096 cycles), the drop at the monitor's pins (0.081%) and the
four-state reset simulation (758 checks over 600 cycles). The run ended ``make signoff: g18 failed:
subcarrier_partition kantele_csd`` at 01:19 UTC on 2026-12-25.

Attempts and what stays open
----------------------------

Four attempts closed the grade further each time, each on a cause read from its reports:

1. T14: SLVT in the top's synthesis, on release 1.1's partition views. Routed, -11.8 ps after 66 swaps.
2. T14c: the placement band around the monitor. -33.6 ps at global routing against -60.3 ps.
3. T15: run P9b's views (SRAM clock advance, clock-buffer inset), the band and the slip counters' register stage.
   With run T15c's slew fix the top's layout and timing checks all pass (setup +3.3 ps, hold +8.7 ps); flat timing
   at SS does not (setup -54.9 ps, skew 117.2 ps).
4. P11 and T17: the SRAMs two levels ahead, the clock-gate enables fed ahead of the hold cells and the spine's flops
   levelled later. Flat timing passes at every corner (setup +3.2 ps, skew 85.3 ps at SS), the top's sign-off passes
   every check of its own, and every own check passes; the partition's sign-off fails ``electrical`` on three pins.

The 18 GBd grade is not signed off. What stays open is listed in ``signoff/pending``:

- The partition's routed slew and routing: run P11 left three pins at up to 351.6 ps against 320 ps, and run P11b,
  whose slew margin clears them, left one M4 short at an SRAM pin. Neither has been run through the top again.
- No ``make signoff`` of both grades has passed on one commit; the records above come from a run continued across
  two commits in one clone and from a partition run in a checkout of its own.
