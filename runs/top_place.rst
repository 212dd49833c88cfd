Top level placed on the partition's abstract
============================================

The top level was synthesized with the eight partitions, the SRAM and the thermal monitor as black boxes, floorplanned
as the architecture draws it, given its power grid, and placed (runs T1 and T2 of the run table). The partition views
come from the placed, unrouted partition of run P3, so every figure here is an estimate. The partition has no clock
tree yet, so its views were written with the clock latency of its gated flops set to zero (unbuffered clock gates gave
2,270 ps at SS, which made every output of the partition look 1.8 ns early).

Floorplan, from ``build/kantele_csd/reports/floorplan.txt``::

    die_um 182.304 675.540
    partition_um 65.016 159.300
    partition_0 4.000 512.256 R0
    partition_1 113.288 512.256 MY
    ...
    partition_7 113.288 4.320 MY
    u_thermal_monitor 79.152 322.944 R0
    monitor_halo_um 73.152 316.944 109.152 358.944
    monitor_clock_zone_um 69.016 302.944 113.288 372.944

The die follows from the partition: 4 + 65.0 + 44.3 + 65.0 + 4 um wide and 4 + 4 x 159.3 + 3 x 10 + 4 um tall, with
channels of 10.0 um between pairs. The monitor sits on the middle channel. Its 20 um clock-buffer zone has no rows in the
spine and reaches 29.97 um into partitions 2 to 5, inside their 30 um keep-outs.

.. image:: ../doc/images/kantele_csd_placed.png
   :width: 160

T1: repair of slew and load only
--------------------------------

Detailed placement with ``repair_design`` alone reported -295.1 ps and then, on a rerun after a script change, -442.9 ps
(TNS -26.8 ns). 279 endpoints failed: 32 ``commit_quadrant_q`` (the bitwise vote and the subtraction, from the
proposal capture registers of all eight partitions to the commit registers, in one cycle along the spine), 181 in
``u_common_phase`` (sums and CORDIC), 64 in the CSR's commit counters and 2 ``trace_phase_q`` from the reset fanout::

    commit_quadrant_q[3]_reg/D (SDFHx1_ASAP7_75t_R)  880.18 1175.33 -295.14 (VIOLATED)

The spine paths themselves met their budgets: +98.6 ps into the partitions and +149.3 ps out of them.

T2: setup repair after legalization
-----------------------------------

As for the partition, ``repair_timing -setup`` now runs on the legal placement, followed by a second legalization::

    worst_slack_ps -36.9
    total_negative_slack_ps -1148.9
    worst_hold_slack_ps 47.0
    placed_cells 24070

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Placed cells
   * - T1
     - -442.9
     - -26,800
     - +47.0
     - 24,052
   * - T2
     - -36.9
     - -1,148.9
     - +47.0
     - 24,070

T2 is within the trial's aim of 5% of the period (-47 ps). The remaining misses are the vote path and the common-phase
sums. Placed cells include 6,352 symbol port buffers, one for each symbol port. The top's own logic is 15,389 cells after
synthesis, against a plan of 15,000.

The top floorplan check (``make check_top_floorplan``) passes on T2: eight partitions, even ones R0 on the west and odd
ones MY on the east, channels of 9.996 to 10.044 um (limit 12), the monitor inside the spine, no cell within 6 um of it,
no clock buffer within 20 um, signals up to M7. It fails on a copy of T2 with ``partition_3`` turned to R0 and moved
5 um south (orientation and a 15.0 um channel flagged). No clock tree exists yet, so the clock-buffer rule has nothing
to judge.

Not checked: clock trees, routing, hold at FF, IR drop, views of a routed partition.
