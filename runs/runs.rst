Run table
=========

Every run that decided something, newest last. Setup is at the slow corner (SS, 0.63 V, 100 C) with 5% derates on
cells and nets, 30 ps setup and 8 ps hold uncertainty; hold is the worst corner. Placement runs use ideal clocks and the
flow's own reports. Routed runs give the sign-off command's figures on the extracted layout. Area is the placed
standard-cell area without macros, taps and fill. Overflow is for global routing and the DRC count is the detailed
router's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area (um2)
     - Record
   * - P1
     - subcarrier_partition
     - before a6b3249 (working tree)
     - detailed placement
     - -143.0
     - -1673.3
     - +20.0
     - not routed
     - not routed
     - 22,392, 3,545
     - `partition_place.rst`_
   * - P2
     - subcarrier_partition
     - e4937f2
     - detailed placement
     - -93.6
     - -371.5
     - +20.0
     - not routed
     - not routed
     - 21,641, 3,472
     - `partition_place.rst`_
   * - P3
     - subcarrier_partition
     - f2ade56
     - detailed placement
     - +1.7
     - 0.0
     - +20.0
     - not routed
     - not routed
     - 21,641, 3,472
     - `partition_place.rst`_

   * - T1
     - kantele_csd
     - b2f7778
     - detailed placement
     - -442.9
     - -26,800
     - +47.0
     - not routed
     - not routed
     - 24,052, 2,936
     - `top_place.rst`_
   * - T2
     - kantele_csd
     - 3be510b
     - detailed placement
     - -36.9
     - -1,148.9
     - +47.0
     - not routed
     - not routed
     - 24,070, 2,839
     - `top_place.rst`_

   * - P4
     - subcarrier_partition
     - 928825c
     - GDS, sign-off
     - +18.4
     - 0.0
     - +5.4
     - 0
     - 3
     - 24,681, 3,884
     - `partition_route.rst`_
   * - P5
     - subcarrier_partition
     - d25d65b to 68cb2a5
     - GDS, sign-off PASS
     - +20.8
     - 0.0
     - +2.4
     - 0
     - 0
     - 24,830, 3,880
     - `partition_route.rst`_
   * - T4
     - kantele_csd
     - c7453dd (scripts 362c6e8)
     - GDS, sign-off
     - -16.3
     - -0.1
     - -27.5
     - 0
     - 0
     - 26,249, not measured
     - `top_route.rst`_
   * - T5
     - kantele_csd
     - bf342c4
     - GDS, sign-off
     - -1.4
     - -1.4
     - +4.6
     - 0
     - 0
     - 25,226, 3,069
     - `top_route.rst`_

   * - T6
     - kantele_csd
     - 22f2cb8 (on P5's layout with new views)
     - GDS, partial sign-off (slack, clocks, electrical, ir, power, routing)
     - -38.0
     - -326.6
     - +8.5
     - 0
     - 0
     - not measured
     - `top_route.rst`_, `top_ir.rst`_, `flat_timing.rst`_

   * - P6
     - subcarrier_partition
     - 6325d9b
     - GDS, sign-off PASS
     - +20.8
     - 0.0
     - +2.4
     - 0
     - 0
     - as P5
     - `top_route.rst`_ (run T7)
   * - T7
     - kantele_csd
     - 6325d9b (on P6)
     - GDS, ECO, sign-off
     - -18.0
     - -33.9
     - -0.6
     - 0
     - 0
     - not measured
     - `top_route.rst`_
   * - T8
     - kantele_csd
     - 2d2714f (on P6)
     - GDS, ECO, sign-off
     - +6.4
     - 0.0
     - -3.3
     - 0
     - 0
     - not measured
     - `top_route.rst`_
   * - T9
     - kantele_csd
     - 01a2436 (on P6, from T8's tree)
     - GDS, ECO, partial sign-off
     - +0.9
     - 0.0
     - -1.6
     - 0
     - 0
     - not measured
     - `top_route.rst`_
   * - P7
     - subcarrier_partition
     - 048f4aa (release 1.0)
     - GDS, sign-off PASS, release PASS
     - +20.8
     - 0.0
     - +2.4
     - 0
     - 0
     - 21,197 synthesized, 3,880
     - `top_route.rst`_
   * - T10
     - kantele_csd
     - 048f4aa (release 1.0, on P7)
     - GDS, ECO, sign-off, release
     - +1.5
     - 0.0
     - +2.8
     - 0
     - 0
     - 28,092, 3,431
     - `top_route.rst`_
   * - T11
     - kantele_csd
     - 15de4ce (side clone, on P7)
     - GDS, ECO; flat timing
     - +2.2 (ECO estimate)
     - 0.0
     - +7.9 (ECO estimate)
     - 0
     - 0
     - 29,914, not measured
     - `top_route.rst`_
   * - T11b
     - kantele_csd
     - 15de4ce with the views of 9a964c5 (side clone, on P7)
     - GDS, ECO; flat timing
     - +9.5 (ECO estimate)
     - 0.0
     - +9.1 (ECO estimate)
     - 0
     - 0
     - not measured
     - `top_route.rst`_
   * - T12
     - kantele_csd
     - 78825ec (side clone, on P7)
     - GDS, ECO, sign-off, flat timing
     - +0.2
     - 0.0
     - +7.7
     - 0
     - 0
     - 30,180, 3,602
     - `top_route.rst`_
   * - P8
     - subcarrier_partition
     - 7269637, 465e0af (release 1.1)
     - GDS, sign-off PASS, release PASS
     - +20.8
     - 0.0
     - +2.4
     - 0
     - 0
     - 21,197 synthesized, 3,880
     - `top_route.rst`_
   * - T13
     - kantele_csd
     - 7269637, 465e0af (release 1.1, on P8)
     - GDS, ECO, sign-off PASS, release
     - +0.2
     - 0.0
     - +7.7
     - 0
     - 0
     - 30,180, 3,602
     - `top_route.rst`_
   * - P9
     - subcarrier_partition
     - a2fe1bb (18 GBd grade)
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 5
     - n/a
     - 22,229, 3,533 (placed)
     - `grade_g18.rst`_
   * - P9b
     - subcarrier_partition
     - 9f6196a (18 GBd grade)
     - GDS, views, sign-off without function checks
     - +12.0
     - 0.0
     - +7.7
     - 0
     - 0
     - 21,197 synthesized
     - `grade_g18.rst`_
   * - T14
     - kantele_csd
     - a2fe1bb (18 GBd grade, on P8's views)
     - global route, then route and ECO stage
     - -11.8
     - -13.1
     - +6.0
     - 0
     - 0
     - 26,709, 3,187 (placed)
     - `grade_g18.rst`_
   * - T14b
     - kantele_csd
     - 897154c (18 GBd grade, band 0.5, on P8's views)
     - placement
     - -294.7
     - -8,262
     - +55.8
     - n/a
     - n/a
     - n/a
     - `grade_g18.rst`_
   * - T14c
     - kantele_csd
     - 897154c (18 GBd grade, band 0.3, on P8's views)
     - global route
     - -33.6
     - -458.7
     - +13.9
     - 0
     - n/a
     - n/a
     - `grade_g18.rst`_
   * - T15
     - kantele_csd
     - 5dee19b (18 GBd grade, band 0.3, counter stage, on P9b)
     - global route
     - -27.2
     - -386.8
     - +19.4
     - 0
     - n/a
     - n/a
     - `grade_g18.rst`_
   * - T15 routed
     - kantele_csd
     - 5dee19b (18 GBd grade; ECO stage 124 SLVT swaps)
     - sign-off, layout and timing checks
     - +3.3
     - 0.0
     - +8.7
     - 0
     - 0
     - 15,844 synthesized, 33,759 placed
     - `grade_g18.rst`_
   * - T15b
     - kantele_csd
     - 528f1c8 (routed ECO with a 20% repair margin)
     - sign-off with drc
     - +3.3
     - 0.0
     - +8.7
     - 0
     - 0
     - 28 slew misses left
     - `grade_g18.rst`_
   * - T15c
     - kantele_csd
     - f51e718 (routed ECO buffers far loads)
     - sign-off, layout and timing checks
     - +3.3
     - 0.0
     - +8.7
     - 0
     - 0
     - 33,759 placed; flat timing fails at SS
     - `grade_g18.rst`_
   * - P10
     - subcarrier_partition
     - db0af33 (released grade, ``make signoff``)
     - sign-off
     - +20.8
     - 0.0
     - +2.4
     - 0
     - 0
     - 21,197, 3,880
     - `top_route.rst`_
   * - T16
     - kantele_csd
     - db0af33 (released grade, ``make signoff``)
     - sign-off
     - +0.2
     - 0.0
     - +7.7
     - 0
     - 0
     - 15,869, 3,602
     - `top_route.rst`_
   * - P11
     - subcarrier_partition
     - f8c57d0 (18 GBd grade, fourth attempt)
     - sign-off: electrical fails (3 pins)
     - +25.8
     - 0.0
     - +6.6
     - 0
     - 0
     - 21,197, 3,851
     - `grade_g18.rst`_
   * - P11b
     - subcarrier_partition
     - 5c330f9 (slew margin on the global route)
     - sign-off: routing fails (1 short)
     - +26.3
     - 0.0
     - +5.1
     - 0
     - 1
     - 21,197
     - `grade_g18.rst`_
   * - T17
     - kantele_csd
     - 34b0619 (18 GBd grade, fourth attempt, on P11)
     - sign-off: only levels (P11) and record fail; own checks pass
     - +3.0
     - 0.0
     - +6.1
     - 0
     - 0
     - 15,844, 3,573
     - `grade_g18.rst`_
   * - P12
     - subcarrier_partition
     - 46b53bb (repairs D1 to D6, ``make signoff``)
     - sign-off: routing (1 short) and electrical (321.0 ps) fail
     - +9.7
     - 0.0
     - +8.4
     - 0
     - 1
     - 21,402
     - `tracker_repairs.rst`_
   * - P13
     - subcarrier_partition
     - d8e2500 (30% slew margin, routing repair)
     - sign-off: clocks fails (61.3 ps at TT)
     - +11.1
     - 0.0
     - +7.8
     - 0
     - 0
     - 21,402, 3,911
     - `tracker_repairs.rst`_
   * - T18
     - kantele_csd
     - d8e2500 (repairs D1 to D6, on P13)
     - sign-off: only levels fails (P13)
     - +4.9
     - 0.0
     - +12.4
     - 0
     - 0
     - 15,839, 3,432
     - `tracker_repairs.rst`_
   * - P14
     - subcarrier_partition
     - 677d38d (clock gates out of the keep-outs, leaf across the SRAMs split)
     - sign-off: pass (after the pending row's removal); flat skew 101.8 ps fails with T19
     - +27.7
     - 0.0
     - +8.3
     - 0
     - 0
     - 21,402, 3,943
     - `tracker_repairs.rst`_
   * - T19
     - kantele_csd
     - 677d38d (on P14)
     - routed, ECO stage (no swap); sign-off not run, flat timing fails skew at SS
     - +10.9 (flow)
     - 0.0
     - +11.3 (flow)
     - 0
     - 0
     - 15,839
     - `tracker_repairs.rst`_
   * - P15
     - subcarrier_partition
     - 773515c (far flops of a leaf across the SRAMs fed one level higher)
     - sign-off: SIGNOFF PASS
     - +6.1
     - 0.0
     - +6.1
     - 0
     - 0
     - 21,402, 3,919
     - `tracker_repairs.rst`_
   * - T20
     - kantele_csd
     - 773515c (on P15)
     - sign-off: SIGNOFF PASS (ECO stage, 29 cells to SLVT); every own check passes
     - +8.7
     - 0.0
     - +14.9
     - 0
     - 0
     - 15,839, 3,439
     - `tracker_repairs.rst`_
   * - P16
     - subcarrier_partition
     - a9da5b5 (trace flag against a predicted common phase, threshold cap, trace flags reset to 1)
     - sign-off: FAIL on goals (die 10,664 um2), ir, clocks, electrical
     - +0.8
     - 0.0
     - +6.2
     - 0
     - 0
     - 22,366, 4,068
     - `flag_prediction.rst`_
   * - T21
     - kantele_csd
     - a9da5b5 (on P16)
     - clock tree, stopped: die 126,110 um2 over the limit of 125,000
     -
     -
     -
     -
     -
     -
     - `flag_prediction.rst`_
   * - P17
     - subcarrier_partition
     - fc035ba (rate by its sign, 16-word prediction, timestamps off the delay line)
     - global route, stopped in detailed routing: setup on the rate's update
     - -14.9 (flow)
     -
     - +10.1 (flow)
     - 0
     -
     - 21,539
     - `flag_prediction.rst`_
   * - P18
     - subcarrier_partition
     - fa205df (rate's direction registered)
     - sign-off: FAIL on ir (0.405% on VDD), 26 checks pass
     - +18.4
     - 0.0
     - +4.0
     - 0
     - 0
     - 21,577, 3,898
     - `flag_prediction.rst`_
   * - T22
     - kantele_csd
     - fa205df (on P18)
     - sign-off: OPEN on levels (27 checks pass, ECO stage 27 cells to SLVT); flat timing fails skew (134.4 ps at SS)
     - +13.6
     - 0.0
     - +8.8
     - 0
     - 0
     - 15,828, 3,440
     - `flag_prediction.rst`_
   * - P19
     - subcarrier_partition
     - 11d1ed0 (trace selection at the top, SRAM clock leaves and inset)
     - sign-off: FAIL on slack (hold -1.9 ps at FF, scan_in[0]), 26 checks pass, ir 0.230%
     - +19.7
     - 0.0
     - -1.9
     - 0
     - 0
     - 20,999, 3,827
     - `trace_selection.rst`_
   * - T23
     - kantele_csd
     - 1f699c9 (on P19)
     - stopped in the global route: -182.2 ps at SS after the tree stage, on the trace selection
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `trace_selection.rst`_
   * - P20
     - subcarrier_partition
     - f599233 (hold margin 16 ps at the global route)
     - sign-off: PASS, 27 checks
     - +21.8
     - 0.0
     - +10.9
     - 0
     - 0
     - 20,999, 3,868
     - `trace_selection.rst`_
   * - T24
     - kantele_csd
     - de5efae (on P20; selection registered, CORDIC's last two iterations in one stage)
     - sign-off: PASS, 28 checks (ECO stage swapped none); every own check passes, flat skew 98.5 ps at SS
     - +3.5
     - 0.0
     - +13.9
     - 0
     - 0
     - 20,855, 4,381
     - `trace_selection.rst`_
   * - T25
     - kantele_csd
     - 47ea2dd (on P20; a single near trace is not followed alone)
     - stopped in detailed routing: -28.7 ps at SS after the global route, on the count of usable traces ahead of the
       shared adder tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `trace_selection.rst`_
   * - T26
     - kantele_csd
     - 53f561a (on P20; usable count registered with the flags)
     - sign-off: PASS, 28 checks (ECO stage swapped 23 cells to SLVT from -7.6 ps); every own check passes, flat skew
       91.1 ps at SS; the partition's sign-off passed again on run P20's layout
     - +7.0
     - 0.0
     - +11.5
     - 0
     - 0
     - 20,926, 4,394
     - `trace_selection.rst`_
   * - P21
     - subcarrier_partition
     - 6626a05 (the partition of run P20, built again on a new machine)
     - sign-off: PASS, 27 checks, with run P20's figures
     - +21.8
     - 0.0
     - +10.9
     - 0
     - 0
     - 20,999, 3,868
     - `trace_selection.rst`_
   * - T27
     - kantele_csd
     - bbf6514 (on P21; steady traces, move counts)
     - stopped in detailed routing: -64.8 ps at SS after the global route, on the rate's wires to the move counts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `trace_selection.rst`_
   * - T28
     - kantele_csd
     - 4665ac6 (on P21; rate register for the counts)
     - stopped in detailed routing: -55.7 ps at SS after the global route, on the deviation sums
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `trace_selection.rst`_
   * - T29
     - kantele_csd
     - 704e05d (on P21; synthesis target 741 ps)
     - stopped in detailed routing: -47.4 ps at SS after the global route, on the rate's negation ahead of the counts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `trace_selection.rst`_
   * - T30
     - kantele_csd
     - 7bf6f95 (on P21; counts' rate negations registered, carry-save deviation sums)
     - stopped at the routed ECO: its hold buffer on a scan input had no router access point (DRT-1231); setup +1.3 ps
       after 144 SLVT swaps, hold -0.8 ps at FF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `trace_selection.rst`_
   * - T31
     - kantele_csd
     - 73dcde3 (run T30 through routing; ECO mends hold by a slower flavour)
     - sign-off: PASS, 28 checks (ECO stage swapped 144 cells to SLVT from -42.6 ps, slowed one); own checks: flat skew
       112.3 ps at SS fails, every other passes; the partition's sign-off passed again on run P21's layout
     - +1.3
     - 0.0
     - +2.9
     - 0
     - 0
     - 25,034, 5,075
     - `trace_selection.rst`_
   * - P22
     - subcarrier_partition
     - cbc4b9c (the partition of runs P20 and P21, built again on a new machine)
     - sign-off: PASS, 27 checks, with run P21's figures (within the make signoff of run T33)
     - +21.8
     - 0.0
     - +10.9
     - 0
     - 0
     - 20,999, 3,868
     - `trace_selection.rst`_
   * - T32
     - kantele_csd
     - 8f627f0 (on P22; majority of the steady traces; spine flops levelled 20 ps later)
     - sign-off: PASS, 28 checks (ECO stage swapped 25 cells to SLVT from -24.7 ps); own checks: flat hold at FF
       -4.8 ps from scan_in[48] fails, flat skew 88.0 ps at SS and every other check passes; -28.5 ps at the global
       route
     - +0.5
     - 0.0
     - +12.2
     - 0
     - 0
     - 23,457, 4,811
     - `trace_selection.rst`_
   * - T33
     - kantele_csd
     - cfeaf4c (run T32 through routing; routed ECO's hold buffers on paths from input ports)
     - sign-off: PASS, 28 checks; every own check passes (flat setup +0.4 ps and skew 89.1 ps at SS, hold +5.7 ps at
       FF); nine hold buffers routed clean
     - +0.8
     - 0.0
     - +15.7
     - 0
     - 0
     - 23,457, 4,812
     - `trace_selection.rst`_

RTL changes after the freeze are recorded apart from the flow runs, in `vote_binding.rst`_ (vote binding and share
floor, function checks and models only), `tracker_repairs.rst`_ (faults D1 to D6, with their runs) and
`flag_prediction.rst`_ (faults D7 to D9, with their runs) and `trace_selection.rst`_ (faults D10 to D12, with their
runs).

.. _flag_prediction.rst: flag_prediction.rst
.. _trace_selection.rst: trace_selection.rst
.. _partition_place.rst: partition_place.rst
.. _top_ir.rst: top_ir.rst
.. _flat_timing.rst: flat_timing.rst
.. _vote_binding.rst: vote_binding.rst
.. _partition_route.rst: partition_route.rst
.. _top_route.rst: top_route.rst
.. _top_place.rst: top_place.rst
.. _grade_g18.rst: grade_g18.rst
.. _tracker_repairs.rst: tracker_repairs.rst
