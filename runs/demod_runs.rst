Partition runs
==============

One row for each run of the partition's flow that decided something. Setup
(WNS, TNS) and hold are the flow's estimates at the last stage reached, unless
marked as sign-off's. Overflow counts the tracks over the global router's
adjusted capacity after repair. Area is the standard-cell area at the last
stage, without the SRAMs, and utilization is that area over the core beside
the SRAMs (494,483 um2 in the partition's outline, 906,458 um2 in the trial
outline of 880 um and 660,278 um2 in that of 695 um). Commits name the RTL and, where it differs, the flow.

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
   * - first synthesis
     - 7ee5050
     - synthesis
     - 0.04, synthesis estimate
     -
     -
     -
     -
     - 581,595 with scan flops
     - 117.6%
   * - first placement
     - working tree after 7ee5050
     - stopped in global placement
     -
     -
     -
     -
     -
     - 571,418
     - 135% of the rows
   * - enlarged trial
     - working tree after 0d94314
     - detailed routing
     - -0.263, sign-off
     - not recorded
     - 0.021, sign-off
     - not recorded
     - 0
     - not recorded
     - 60.4% at the start
   * - enlarged trial, tool hooks
     - working tree after 0d94314
     - detailed routing
     - 0.119, sign-off
     - not recorded
     - 0.135, sign-off
     - not recorded
     - 0
     - not recorded
     - 60.3% at the start
   * - enlarged trial, old keep-outs
     - ad81751, flow e3569e7
     - fill
     - -0.32
     - -1.39
     - 0.10
     - 139
     - 0
     - 597,633
     - 65.9%
   * - enlarged trial, new keep-outs
     - ad81751, flow e3569e7
     - fill
     - 0.23
     - 0.00
     - 0.10
     - 118
     - 0
     - 593,612
     - 65.5%
   * - partition outline, new keep-outs
     - e6ebf07, flow 19a42fa
     - stopped in global placement
     -
     -
     -
     -
     -
     - 472,150
     - 101.2% of the rows
   * - 695 um trial, decap after the repairs
     - b7dc7ce, flow 74b7f15
     - fill
     - 0.11
     - 0.00
     - 0.10
     - 76
     - 0
     - 532,812
     - 80.7%
   * - 695 um trial, decap at detailed placement
     - b7dc7ce, flow 494c4f5
     - fill
     - 0.05
     - 0.00
     - 0.10
     - 42
     - 0
     - 534,245
     - 80.9%
   * - partition outline, closing steps in the flow
     - b7dc7ce, flow 13cff10
     - stopped in global placement
     -
     -
     -
     -
     -
     - 469,521
     - 100.6% of the rows

The records behind the rows are Partition synthesis, Partition placement,
Partition floorplan capacity and Partition closing steps.
