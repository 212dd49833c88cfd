Partition placement at the real clock
=====================================

The partition was taken from RTL through synthesis, floorplan, power grid, scan flop replacement, global placement and
detailed placement at 0.941 ns, to settle the long paths while they are cheap to change (runs P1 to P3 of the run
table). All figures come from ``build/subcarrier_partition/reports/dplace.txt`` and ``dplace_endpoints.txt`` of each
run, at SS with 5% derates, 30/8 ps uncertainty and ideal clocks. No clock tree, routing or extraction was run, so every
figure here is an estimate.

P1: the first full pipeline
---------------------------

The RTL then had two CORDIC iterations per cycle, the offset loop's step and add in one cycle, and ripple-carry adders
from Yosys's default mapping. Detailed placement reported::

    worst_slack_ps -143.0
    total_negative_slack_ps -1673.3
    polarization[1].u_tracker.u_slip_window.start_expired_reg/D  868.04 1011.09 -143.05 (VIOLATED)
    polarization[1].u_tracker.offset[19]_reg/D                   869.40  998.81 -129.41 (VIOLATED)

The worst path ran through about twenty gates of the start search (the final compare of the running-count minimum and
the selection of the start's expired bit). The second group was the offset update: residual, shift and a 20-bit
addition in one cycle. A separate estimate of the CORDIC at the top (Yosys and OpenROAD, RVT at SS, ideal clock) gave
about 1.3 ns for two iterations, so the top could not have met the clock either.

Fixes that followed:

- Carry chains mapped as Kogge-Stone trees in synthesis (``SYNTH_EXTRA_MAP``).
- One CORDIC iteration per cycle. The trace-to-commit latency grows from 19 to 25 cycles, against a limit of 28.
- The offset step registered one edge after the residual and added one edge later.
- The start search restructured: the agreement of each entry is formed as it enters the window, groups of four, eight and
  sixteen are reduced over two stages, and the start's expired bit is completed by two compares of the registered
  timestamp instead of a 64-way selection.

P2: legalization loses the slack
--------------------------------

With the new RTL, global placement reported +20.5 ps, but detailed placement reported -93.6 ps (TNS -371.5 ps) on
``u_slip_window.held_sixteen_best[*]``. ``repair_timing`` had run before legalization and found no violation
(``RSZ-0098``), and legalization then moved cells by up to 14.8 um beside the SRAMs and the keep-out regions.

P3: repair after legalization
-----------------------------

``repair_timing -setup`` now runs on the legal placement, followed by a second legalization. The result::

    worst_slack_ps 1.7
    total_negative_slack_ps 0.0
    worst_hold_slack_ps 20.0
    placed_cells 21641

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - P1
     - -143.0
     - -1673.3
     - 22,392
   * - P2
     - -93.6
     - -371.5
     - 21,641
   * - P3
     - +1.7
     - 0.0
     - 21,641

The run is repeatable: two runs of P3 from the same inputs gave the same figures.

The floorplan check (``make check_floorplan``) passes on P3: utilization 52.85%, 794 symbol pins at 0.144 um on M4
over 114.19 um, six SRAMs in back-to-back pairs (west R0, east MY), both keep-outs, 5,276 scan flops, six chains of at
most 880 flops. The same check fails, with exit code 1, on the floorplan database (utilization 48.4%, no keep-outs,
no scan flops) and on a copy of P3 with one SRAM turned to R0 and one symbol pin moved (orientation and pitch flagged).
The placed-design check (``make check_place``) first found 705 placement buffers with no supply
connection, which led to a ``global_connect`` after every stage that adds cells. It also fails on a constraint file
that names a port the design lacks (``STA-0366``).

Not checked: clock tree, routing, hold at FF, extracted parasitics, SLVT share (repair may use SLVT cells; the share has
not been counted).
