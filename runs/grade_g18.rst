18 GBd grade: runs P9, P9b, T14, T14b, T14c and T15
=====================================================

These runs built the 18 GBd grade (``GRADE=g18``, ``clk`` at 889 ps) with the fixes planned in the specification's
section on the grade. Runs T14 to T14c time the top on the partition views of run P8 (release 1.1), which the
partition's period does not change, so that the top could start before run P9b was routed. No ``make signoff`` of
the grade has been run, and the figures below are the flow's own reports and sign-off runs limited to the layout and
timing checks, as each row says.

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

Attempts and what stays open
----------------------------

Three attempts closed the top further each time, each on a cause read from its reports:

1. T14: SLVT in the top's synthesis, on release 1.1's partition views. Routed, -11.8 ps after 66 swaps.
2. T14c: the placement band around the monitor. -33.6 ps at global routing against -60.3 ps.
3. T15: run P9b's views (SRAM clock advance, clock-buffer inset), the band and the slip counters' register stage.
   With run T15c's slew fix the top's layout and timing checks all pass (setup +3.3 ps, hold +8.7 ps); flat timing
   at SS does not.

The 18 GBd grade is not signed off. What stays open is listed in ``signoff/pending``:

- Flat timing at SS: setup -54.9 ps on the symbol-valid inputs into the partitions' capture clock gates, and skew
  117.2 ps. Both need a partition and a top run: the partition's hold buffer on its ``cr_valid`` stem serves the
  late registers and delays the early clock gate, and the top's tree would have to level its registers to the
  partitions' within less than the 40 ps stage.
- No ``make signoff`` of the grade has run, so the function checks, drc, the record and the levels of the grade
  have not been judged in one run; the partition ran 19 layout and timing checks (P9b), the top 21 (T15c), and the
  function checks of both levels ran on their own and passed.
