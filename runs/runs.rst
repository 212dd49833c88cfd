Run table
=========

Every run that decided something, newest last. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates on
cells and nets, 30 ps setup and 8 ps hold uncertainty and ideal clocks, from the flow's own reports. Area is the placed
standard-cell area without macros and taps. Overflow and DRC count are for global and detailed routing, which no run
has reached yet.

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

.. _partition_place.rst: partition_place.rst
.. _top_place.rst: top_place.rst
