Chip runs
=========

Each row is one run of the chip flow. The commit names the RTL the run was
synthesized from and, after the slash, the flow. Slacks are the flow's own
estimates at the stage reached, setup at the slow corner and hold at the fast
one, against the partition views of the time, which are estimates. Overflow
is the share of the die that the trial or real global route finds over
capacity. Area and utilization count the top's standard cells against all
core rows (476,011 um2). No run has reached detailed routing, so no router
violations are counted.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - first top RTL
     - 77601d4 / 9a786bd
     - placement
     - +0.29
     - 0
     - not timed
     - 10%
     - not routed
     - 321,787
     - 67.6%
   * - area-cut RTL
     - db913ce / 9a786bd
     - placement
     - +0.28
     - 0
     - not timed
     - 8%
     - not routed
     - 236,151
     - 49.6%
   * - area-cut RTL, clock tree
     - db913ce / ec4a9a2
     - clock tree
     - +0.19
     - 0
     - +0.10
     - not routed
     - not routed
     - 263,103
     - 55.3%
   * - area-cut RTL, clock tree with 100 um clusters
     - db913ce / cdeee71
     - clock tree
     - +0.18
     - 0
     - +0.10
     - not routed
     - not routed
     - 257,736
     - 54.1%
   * - area-cut RTL, global route
     - db913ce / ab8c988
     - global route, stopped on overflow
     - not timed
     - not timed
     - not timed
     - 9%
     - not routed
     - 277,462 with decap, spares and diodes
     - 58.3%
   * - latest RTL, placement
     - 8cd21e3 / 40fe695
     - placement
     - +0.27
     - 0
     - not timed
     - 10% (global route)
     - not routed
     - 234,094
     - 49.2%
   * - latest RTL, clock tree
     - 8cd21e3 / 40fe695
     - clock tree
     - +0.19 (shift -0.02)
     - 0
     - +0.10
     - not routed
     - not routed
     - 259,677
     - 54.6%
   * - latest RTL, global route
     - 8cd21e3 / 40fe695
     - global route, stopped on overflow
     - not timed
     - not timed
     - not timed
     - 10%
     - not routed
     - 278,140 with decap, spares and diodes
     - 58.4%

The records behind the rows: chip congestion (the overflow, what was tried
against it, and trials of the later stages on a taller spine, which are no
rows here since their floorplan is not the design's), chip clock tree and
chip synthesis.
