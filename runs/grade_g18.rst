18 GBd grade: runs P9, P9b, T14, T14b and T14c
===============================================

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

The worst path is still the vote, now from ``proposal_quadrant_q[5]`` to ``commit_quadrant_q[1]``. Run T15 stands at
global routing where run T13 stood at 941 ps, and T13 closed at +0.2 ps after routing and 28 threshold swaps. Run
T15 was not routed.

Open
----

- Run T15 has not been routed, extracted or signed off.
- No ``make signoff`` has run for either grade since release 1.1, so the 18 GBd grade is not signed off and the own
  checks (flat timing, scan shift, four-state, floorplan rules, SLVT share, monitor drop) have not run at 889 ps.
