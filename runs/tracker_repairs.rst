Tracker, vote and monitor repairs
=================================

Six faults of release 1.1 (D1 to D6 in *KANTELE-CSD design review*) changed the RTL of both levels: the trace flag
and the acquisition of the phase tracker, the state kept while a partition is disabled, the APB bridge's write of
MON_CTRL and the monitor's pins in reset. Both levels were laid out again with the released grade's flow.

Function
--------

On the repaired RTL the bench's twelve runs pass, with the seven new model cases chained into three of them and new
checks in ``+test=disable``, ``+test=apb`` and ``+test=resets``. On the RTL of commit bbb65ff the new cases and checks
fail: the model cases by their own checks in ``model/make_cases.py`` and by the bench against the repaired model's
files, and the bench's new checks as follows:

.. code-block:: text

   ERROR ... COMMITTED_0 soon after the enable: 040 reads 00000002, expected 00000001
   ERROR ... mismatch partition 0 word 703 (in cycle 10574) polarization X: expected rotation 1, seen 2
   ERROR ... write of 00000003 to 080 with SETUP at edge 1 after presetn: 084 reads 01900001, expected 00000000
   ERROR ... MON_STATUS after presetn caught a start: 084 reads 01900001, expected 00000000
   four-state: the monitor samples start x and enable x at 2.000 ns, before MON_CTRL is written

The power-up check at the start of ``+test=resets`` fails from 5 of 10 random start states on the old RTL
(``+verilator+rand+reset+2``) and passes from all ten on the repaired one. In plain RTL simulation, which starts from
zeros, it passes on both.

The function checks of commit 21c5ed2 (``signoff run --only lock,design,bench,coverage,mutants``) pass at both
levels. The partition's draw leaves survivors 7, 31, 93, 106 and 111 and the top's survivor 104, the same kinds of
change as the survivors listed in *KANTELE-CSD design review* (read enable of an idle SRAM, a reset of state that the
next edge clears, the open offset clock gate). The partition's mutant of ``residual_held`` on polarization 0 survived
until case ``offsets_cancel_x`` put cancelling offsets on X as well.

Run P12, partition
------------------

Run P12 is the partition at commit 46b53bb, in ``make signoff SIGNOFF_FLAGS=--record THREADS=6`` from a clean clone
(started 09:49 UTC on 2026-12-25; the clone was brought to commit 21c5ed2, which changes only the bench, the cases
and documents, before its sign-off started). Synthesis gave 21,408 cells against 21,197 in run P10. The trace flag's
new distance check is the worst path at global routing, -1.5 ps:

.. code-block:: text

   Startpoint: polarization[0].u_tracker.offset[9]_reg
   Endpoint: polarization[0].u_tracker.trace_flag_reg
   ...                        1123.9   data arrival time
                              1122.4   data required time
                                -1.5   slack (VIOLATED)

Its sign-off passed 25 checks and failed two, with setup +9.7 ps at SS, hold +8.4 ps at FF, IR drop 0.342% and
62.8 mW:

- ``routing``: one M4 short that the detailed router kept through all 64 iterations (``Route: 1 violations left``).
  The register tree's trunk ``clk_regs``, routed with the tree's non-default rule, drops from M5 to M4 at
  x = 40.716 um, inside the M4 blockage of ``u_buffer.ram[3]``, which ends at x = 40.812 um.
- ``electrical``: ``u_buffer.gate[0].write_half[86]_reg/D`` at 321.0 ps of slew at SS against 320 ps. Its driver, a
  NOR2x1 at x = 43.4 um on the spine side, reaches the register at x = 4.4 um on the port side over about 100 um,
  up through the bay above the SRAMs and down again. The repair on the global route passed the net, because the
  released grade had no margin there.

The fix for the next run is the 30% slew and capacitance margin that the 18 GBd grade and the top already use
(``SLEW_MARGIN``), and a stage after detailed routing, ``route_fix.tcl``, for the router's leftovers.

The routing repair was tried on run P12's routed database before the next run reached it: with the wire of
``clk_regs`` removed, the incremental global route and the detailed router re-checked every tile and found 126
violations in the first iteration (45 M1 and 78 M2 spacing, 2 M4 shorts) on wires that the first routing had left
clean, and still 127 after the second. That trial was stopped.

Run P13, partition
------------------

Run P13 is run P12 from the global route on, with the slew margin (commit f9df9a1) and the routing repair stage as
it stands at commit d8e2500, in ``make signoff SIGNOFF_FLAGS=--record THREADS=6`` in a clone of its own whose build
folder took run P12's stage results up to the clock tree (their inputs are unchanged, so the checksums kept them).
The repair on the global route resized 40 cells and inserted 64 buffers in 35 nets. The detailed router ended with
0 violations, so the routing repair passed the database through. The partition's sign-off passed 26 checks and failed
one:

- ``clocks``: six clock pins of one leaf at 61.3 ps at TT against 60 ps, worst
  ``u_buffer.gate[0].write_half[86]_reg/CLK``. The leaf ``clknet_4_13__leaf_u_buffer.gate[0].u_write_gate.gated_clk``
  has four sinks on the spine side of the SRAM column (x = 43 um) and six on the port side (x = 19 to 22 um). The tree
  split its leaves on the placement's estimate of their wires, which sees no detour, and the router took the wire
  up through the bay above the SRAMs, partly on M2. Run P12 had the same leaf routed another way at 35.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - P12
     - P13
   * - Setup at SS, hold at FF
     - +9.7 ps, +8.4 ps
     - +11.1 ps, +7.8 ps
   * - Worst slew at SS (limit 320 ps)
     - 321.0 ps
     - under the limit
   * - Worst clock-pin slew at TT (limit 60 ps)
     - 35.5 ps
     - 61.3 ps
   * - Router violations left
     - 1
     - 0
   * - Static drop, power at TT
     - 0.342%, 62.8 mW
     - 0.342%, 62.8 mW

Two repairs were tried on run P13's routed database, and neither is in the flow:

- Routing that one leaf again, with the incremental global route and the detailed router, gave 147 violations in the
  router's first iteration and none after its fifth, but the leaf took the same way round and read 63.2 ps.
- A stage after the routing repair (commit 1193c8f, taken out again in commit e370363) extracted the routed wires in
  a session of its own, timed them at TT and found this leaf alone over a target of 57 ps. It split the leaf as the
  tree stage does, with a second BUFx12 fed from the same parent for the six sinks on the port side, and legalized
  the two buffers (largest move 1.2 um). The incremental global route then led the parent net
  ``clknet_3_6_0_u_buffer.gate[0].u_write_gate.gated_clk`` across ``u_buffer.ram[0]`` and ``ram[1]`` on M4, and
  after ten iterations (32 minutes) the detailed router had 8 shorts against the SRAMs' blockage and supply pins and
  one spacing violation left:

  .. code-block:: text

     violation type: Short  srcs: inst:u_buffer.ram\[1\].u_ram.u_ram net:clknet_3_6_0_u_buffer.gate\[0\]...
       bbox = (35.8450, 114.8160) - (40.8120, 114.8400) on Layer M4
     Clock fix: detailed routing took 1946 s, 9 violations left

The global route in the stage session started incrementally without a full route of its own, so it may not have
taken the SRAMs' M4 blockage into its grid. The tree stage can also keep such leaves from forming: it splits a leaf
on the placement's estimate, which a leaf across the SRAM column meets. Neither has been tried.

Run T18, top, and the own checks
--------------------------------

The make signoff of runs P13 and T18 ran in a clone of commit f9df9a1, brought to commit d8e2500 before its routing
repair stage started, with 6 threads, from 11:45:35 to 15:24:00 UTC on 2026-12-25. The clone's build folder took run
P12's stage results up to the clock tree. The top was built on run P13's views. Its ECO stage found setup at +4.9 ps
and hold at +12.3 ps and swapped no cell, and the routed ECO had nothing to repair. The top's sign-off passed 27
checks and failed ``levels`` only, because the partition's run failed:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail subcarrier_partition: .../signoff/subcarrier_partition/report.json says FAIL
   SIGNOFF FAIL kantele_csd (not signed off): 27 passed; failed: levels

.. list-table::
   :header-rows: 1

   * - Figure
     - T18
   * - Setup at SS, hold at FF (the partitions by their views)
     - +4.9 ps, +12.4 ps
   * - Static drop, power at TT
     - 0.929% (6.5 mV), 519.4 mW
   * - Clock skew, clock-pin slew at TT, port-register skew
     - 51.8 ps, 33.6 ps, 6.9 ps
   * - Cells synthesized, placed; SLVT share
     - 15,839, 28,053; 4.6%
   * - Mutants (all, control)
     - 30 of 30, 19 of 20

Every own check passed but one:

- Flat timing across both levels: setup +4.6 ps at SS, +226.7 ps at TT and +300.1 ps at FF; hold +37.3, +21.9 and
  +7.8 ps; insertion 542.6 ps at SS; skew 88.6, 72.2 and 66.4 ps.
- The drop at the monitor's pins 0.071%, scan shift of every chain on both final netlists, the four-state reset
  simulation (789 checks), the top's floorplan rules (channels 10.0 um) and the SLVT share (3.6% partition, 4.6% top).
- ``final_floorplan`` fails on the partition:

  .. code-block:: text

     FAIL keep-out contents: 1957 logic cells held, 0 outside the group, 1 clock drivers
          (for example polarization[0].u_tracker.u_offset_gate.u_icg)

  The placement stage puts every cell that global placement left in a clock-buffer keep-out into that corner's
  group, and a clock gate counts as a cell there. The offset's clock gate of polarization X landed in one of the
  two keep-outs this time, where the monitor's 20 um zone allows no clock driver. Keeping clock gates out of the
  group, so that legalization moves them out of the exclusive region, is the fix for the next run; it has not been
  tried.
  The partition's utilization after placement is 53.64%.

``runs/signoff.csv`` in main keeps release 1.1's figures, because neither level of this run signed off.

Run P14, partition
------------------

Run P14 is the partition at commit 677d38d, in ``make signoff SIGNOFF_FLAGS=--record THREADS=6`` from a clean clone
started at 16:30 UTC on 2026-12-25. Its build folder took run P13's results up to the scan stage and ran placement
onwards. Two changes against run P13:

- Placement leaves clock gates out of the keep-out groups, so that legalization moves them out of the corners. The
  floorplan check now reads ``keep-out contents: 1956 logic cells held, 0 outside the group, 0 clock drivers``.
- After the tree is built, a leaf with loads on both sides of the SRAM stack gets a second buffer for the east side,
  fed from the leaf's parent net. Exactly one leaf qualified, run P13's failing one
  (``clknet_4_13__leaf`` of write gate 0, 5 loads west and 6 east).

The router ended with no violation after five iterations, and the routing repair stage passed the database through.
The partition's first sign-off failed only the pending check, which asked for the row of the clocks item to be
removed. After the clone was brought to commit 7f8d45b, which removes that row and the top's row for ``levels``, it
passed:

.. code-block:: text

   PASS  clocks       10 of 10 items passed, 691 s
   SIGNOFF PASS subcarrier_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - P13
     - P14
   * - Setup at SS, hold at FF
     - +11.1 ps, +7.8 ps
     - +27.7 ps, +8.3 ps
   * - Clock-pin slew at TT
     - 61.3 ps (fails)
     - 23.5 ps
   * - Static drop, power at TT
     - 0.342%, 62.8 mW
     - 0.342%, 62.9 mW
   * - Cells placed, cell area
     - 25,266, 3,911 um2
     - 25,582, 3,943 um2

The split moved the detour from the leaf to its parent. Read from the extracted partition at SS (clock pins of every
register and SRAM), the six east flops of write gate 0 arrive at 327.5 ps against 300.1 ps in run P13, and they are
the latest of the partition (the earliest is 234.7 ps). In flat timing of run T18 the same flops were the latest sink
of the whole block (``partition_1/u_buffer.gate[0].write_half[86]_reg/CLK``, 542.6 ps, skew 88.6 ps, limit 100 ps),
so run P14 was expected to take flat skew past 100 ps. Its make was stopped once its top (run T19, ECO stage:
setup +10.9 ps at SS, hold +11.3 ps at FF, no swap) had reached GDS, before the top's sign-off, and ``make
flat_timing`` on runs P14 and T19 confirmed it:

.. code-block:: text

   corner   setup_wns  setup_tns  hold_wns  hold_tns  insertion  skew   unannotated  result
   slow     10.5       0.0        37.7      0.0       576.6      101.8  0            FAIL
   typical  215.3      0.0        21.1      0.0       465.0      88.9   0            PASS
   fast     289.2      0.0        0.9       0.0       405.3      82.0   0            PASS
   slow     insertion max 576.6 ps at partition_7/u_buffer.gate[0].write_half[86]_reg/CLK (limit 595.0)

Run P14 is therefore not the layout of record. The hold slack of 0.9 ps at FF is the top's input ``scan_in[48]``
into ``u_apb_bridge.address_q[8]_reg`` in the functional mode.

Run P15, partition
------------------

Run P15 is the partition at commit 773515c, in a second ``make signoff SIGNOFF_FLAGS=--record THREADS=6`` from a
clean clone, started at 17:58 UTC on 2026-12-25 with run P14's results up to the scan chains. The leaf across the stack
is now handled by moving its far flops to the nearest leaf of the same gated tree on their side. Write gate 0's tree
has no leaf east of the stack, so the six flops got a buffer of their own again, this time fed from the net above the
leaf's parent (the net of the tree's first buffer), one buffer fewer than the other leaves of the tree:

.. code-block:: text

   Clock leaves: 6 flops of clknet_4_13__leaf_u_buffer.gate\[0\].u_write_gate.gated_clk moved across the blocks
     to clknet_4_13__leaf_u_buffer.gate\[0\].u_write_gate.gated_clk_side_0
   Clock leaves: 1 leaves across the blocks, 6 flops moved, 1 new buffers

The router ended with no violation, and the partition's sign-off passed at the first attempt:

.. code-block:: text

   SIGNOFF PASS subcarrier_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - P13
     - P14
     - P15
   * - Setup at SS, hold at FF
     - +11.1 ps, +7.8 ps
     - +27.7 ps, +8.3 ps
     - +6.1 ps, +6.1 ps
   * - Clock-pin slew at TT
     - 61.3 ps (fails)
     - 23.5 ps
     - 22.7 ps
   * - Clock arrival at SS, earliest to latest register or SRAM clock pin
     - 236.2 to 300.1 ps
     - 234.7 to 327.5 ps
     - 238.0 to 296.6 ps
   * - Static drop, power at TT
     - 0.342%, 62.8 mW
     - 0.342%, 62.9 mW
     - 0.343%, 62.8 mW
   * - Cells placed, cell area
     - 25,266, 3,911 um2
     - 25,582, 3,943 um2
     - 25,346, 3,919 um2

The arrivals are read from each extracted partition alone at SS over the clock pins of every register and SRAM
(``make clock_arrivals``, with the partition's SS views and functional SDC). In run P15 the latest pin is an SRAM's read clock, and the six east flops
are no longer the latest.

Run T20, top, and the own checks
--------------------------------

Run T20 is the top on run P15's views, in the same make. Its global route read -28.3 ps of setup at SS. After
routing, the ECO stage found -1.1 ps and swapped 29 cells to SLVT, and the routed ECO had nothing to repair:

.. code-block:: text

   ECO: before, setup -1.1 ps at SS, hold 16.4 ps at FF, TNS -1.5 ps
   ECO: after, setup 8.7 ps at SS, hold 14.9 ps at FF, TNS 0.0 ps; 29 cells swapped, 0 taken back
   SIGNOFF PASS kantele_csd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - T18
     - T20
   * - Setup at SS, hold at FF (the partitions by their views)
     - +4.9 ps, +12.4 ps
     - +8.7 ps, +14.9 ps
   * - Static drop (VDD, VSS), power at TT
     - 0.929%, 519.4 mW
     - 0.818% and 0.778%, 519.6 mW
   * - Clock-pin slew at TT, port-register skew at SS
     - 33.6 ps, 6.9 ps
     - 42.3 ps, 9.6 ps
   * - Cells synthesized, placed; SLVT share
     - 15,839, 28,053; 4.6%
     - 15,839, 28,115; 4.5%
   * - Mutants (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

Every own check passed:

- Flat timing across both levels: setup +8.4 ps at SS, +223.1 ps at TT and +296.2 ps at FF; hold +35.2, +19.9 and
  +6.6 ps; insertion 542.0 ps at SS (an SRAM write clock of ``partition_3``); skew 98.1, 81.4 and 72.3 ps. The
  earliest sink at SS is the spine's ``proposal_valid_q[11]_reg`` at 443.9 ps, 10.1 ps earlier than in run T18, which
  is most of the skew's rise from 88.6 ps.
- The partition's floorplan rules, with 0 clock drivers in the keep-outs and 53.64% utilization after placement, and
  the top's (channels 10.014 um).
- The drop at the monitor's pins 0.067% (VSS; 0.053% VDD), scan shift of every chain on both final netlists, the four-state reset
  simulation (789 checks) and the SLVT share (3.6% partition, 4.5% top).

The bump model of the top's IR analysis still dated from release 1.1's die, 1.08 um lower, so ``make bumps`` wrote it
again from run T20's grid (commit 03f3189): every source point moved 0.53 or 0.54 um north along its M9 strap, with the
same 855 VDD and 665 VSS points. The top's sign-off then ran again in the same clone on that model (20:53 to 21:30 UTC,
``--record``) and passed with 28 checks. Only the drop changed: 0.817% to 0.818% on VDD and 0.787% to 0.778% on VSS,
and at the monitor's pins 0.071% to 0.067% (``make monitor_ir`` on the new analysis). The figures above and in the
README are those of the second sign-off.

Runs P15 and T20 are the layout of record for the repaired RTL. ``runs/signoff.csv`` holds their recorded figures.
