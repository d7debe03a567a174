Runs
====

The table has one row for each run that decided something, at either level.
The detailed records are the partition's runs table and the chip's runs
table beside this file, with the records of synthesis, placement, floorplan
capacity, closing steps, congestion, clock tree and the layout targets, and the
records Partition's first whole sign-off, Partition outline and its whole
sign-off, Result path moved to the top, Chip's first whole sign-off, Flat timing
across the hierarchy, Partition decap array, Chip fill, Chip's timing,
crossings and equivalence closed, Decap by window on the routed layouts,
Partition signed off, Chip's whole sign-off on the signed-off partition and
Routed timing gate on extracted wires, Release 1.0, Floorplan for 25 um bond pad spacing, Chip mutants, whose mutant check has no row here since it builds no layout, Release 1.1, the ECO of release 1.2, the Partition re-implementation for setup margin and decap, whose variants were not committed, the Routed gate in every mode, with hold and counted rows, whose gate has no row here since it changes no layout, Acquisition between samples, Release 1.3, Partition release 1.4, whose variants were not committed but the last, Release 1.4, Acquisition: a weak burst right after a loud one, Partition release 1.5, Release 1.5, the Estimate survey of the reference model, which has no row here since it builds no layout, Partition release 1.6, Release 1.6 and Release 1.7. Slacks are the flow's
estimates unless marked as sign-off's. Area is the standard-cell area at the
last stage reached.

.. list-table::
   :header-rows: 1

   * - level, run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - partition, first synthesis
     - 7ee5050
     - synthesis
     - 0.04, synthesis estimate
     -
     -
     -
     -
     - 521,700
   * - partition, real outline, new keep-outs
     - e6ebf07
     - stopped in global placement (101% of the rows)
     -
     -
     -
     -
     -
     - 472,150 with scan flops
   * - partition, 1335 x 695 um trial
     - b7dc7ce, flow 494c4f5
     - fill
     - 0.05
     - 0.00
     - 0.10
     - 42
     - 0
     - 534,245
   * - partition, CI synthesis
     - 7c6a554
     - synthesis
     -
     -
     -
     -
     -
     - 419,000 (3,901 flops)
   * - chip, first top RTL
     - 77601d4
     - placement
     - +0.29
     - 0
     -
     - 10% of the die
     -
     - 315,851
   * - chip, 230 um spine trial
     - bcad269
     - detailed routing
     - +0.49
     -
     - +0.07
     - none
     - 0
     - 277,601
   * - chip, CI placement, 170 um spine
     - 7c6a554
     - placement
     - +1.33, against estimate partition views
     -
     -
     - not routed
     -
     - 235,515
   * - partition, whole sign-off, 695 um trial
     - aa3e96a, flow 7fdb630
     - filled GDS, sign-off
     - +0.151, sign-off
     - 0
     - +0.105, sign-off
     - none
     - 0, sign-off deck clean
     - 534,240
   * - partition, 610 and 625 um outlines
     - 9d01dfc
     - stopped in repair (88% and 86% of the rows)
     -
     -
     -
     -
     -
     - 431,346 with scan flops
   * - partition, 640 um outline, whole sign-off
     - 9d01dfc, flow d88d610
     - filled GDS, sign-off OPEN (mutants)
     - +0.285, sign-off
     - 0
     - +0.107, sign-off
     - none
     - 0, sign-off deck clean
     - 493,080
   * - chip, 695 um partitions, 230 um spine
     - aa3e96a, flow 7fdb630
     - stopped in global routing
     -
     -
     -
     - 2.4% of the die over capacity
     -
     -
   * - chip, 640 um partitions, 260 um spine, whole sign-off
     - 9d01dfc, flow ccda83e
     - filled, merged GDS, sign-off FAIL
     - -0.055 func, -0.94 at the test pads, sign-off
     -
     - -1.75 in shift, sign-off
     - none
     - 0 router, 3,469 deck markers in the top's fill
     - 303,800
   * - chip, flat timing across the hierarchy
     - 58ee032, flat timing a9a2980
     - routed top and final partitions, timed flat
     - -4.939 shift reset and -3.946 func at the test pads, or -3.377 and
       -2.084 with sign-off's extraction
     - -34.1 func
     - -1.845 in shift, -1.749 with sign-off's extraction
     -
     -
     -
   * - partition, decap array, whole sign-off
     - RTL 797bf43, flow d957f8f, bench ca29c5b
     - filled GDS, sign-off OPEN (mutants)
     - +0.129, sign-off
     - 0
     - +0.097, sign-off
     - none
     - 0 router, deck clean
     - 503,191
   * - chip, new fill over the partitions
     - 5fc7d59, fill 3718237
     - filled, merged GDS, sign-off drc only
     -
     -
     -
     -
     - 0, sign-off deck and density clean
     -
   * - chip, whole sign-off after the closing fixes
     - RTL 797bf43, flow c56fe72
     - filled, merged GDS, sign-off OPEN (mutants, die area)
     - +0.147, sign-off
     - 0
     - +0.091, sign-off
     - none
     - 0 router, deck clean
     - 305,310
   * - partition, test_reset run and decap by window, whole sign-off
     - RTL 797bf43, flow ae238d9, bench 26f1555 (60591a2)
     - filled GDS, SIGNOFF PASS
     - +0.129, sign-off
     - 0
     - +0.097, sign-off
     - none
     - 0 router, deck clean
     - 503,191
   * - chip, whole sign-off on the signed-off partition
     - RTL 797bf43, flow ae238d9, bench 26f1555 (d9f989f)
     - filled, merged GDS, SIGNOFF FAIL on a stale pending row (levels),
       open on mutants and die area
     - +0.147, sign-off
     - 0
     - +0.091, sign-off
     - none
     - 0 router, deck clean
     - 305,315
   * - chip, the same whole sign-off again without the levels row
     - RTL 797bf43, flow ae238d9, bench 26f1555 (d7d7606)
     - filled, merged GDS, SIGNOFF OPEN (mutants, die area)
     - +0.147, sign-off
     - 0
     - +0.091, sign-off
     - none
     - 0 router, deck clean
     - 305,315
   * - partition, 1359.36 x 589.68 um outline for the 7 mm2 die, whole sign-off
     - RTL 797bf43, flow eaff3e1
     - filled GDS, SIGNOFF PASS
     - +0.173, sign-off
     - 0
     - +0.101, sign-off
     - none
     - 0 router, deck clean
     - 484,910
   * - chip, 3388 x 2063 um die, whole sign-off
     - RTL 797bf43, flow eaff3e1
     - filled, merged GDS, SIGNOFF FAIL (drc: Pad.dR, GFil.g), open on
       mutants
     - +1.226, sign-off
     - 0
     - +0.107, sign-off
     - 32 tracks after the last round
     - 0 router; deck fails Pad.dR (79) and GFil.g (1)
     - 292,812
   * - partition, release 1.0, make signoff from a clean checkout
     - RTL 797bf43, flow 784e9d7
     - filled GDS, SIGNOFF PASS
     - +0.173, sign-off
     - 0
     - +0.101, sign-off
     - none
     - 0 router, deck clean
     - 484,913
   * - chip, release 1.0, make signoff from a clean checkout, fill under
       the bond pads
     - RTL 797bf43, flow 784e9d7
     - filled, merged GDS, SIGNOFF OPEN (drc: Pad.dR; mutants), not
       signed off
     - +1.226, sign-off
     - 0
     - +0.107, sign-off
     - 32 tracks after the last round
     - 0 router; deck fails only Pad.dR (79, listed); poly density 17.31%
     - 292,812
   * - partition, 1364.64 x 574.56 um for 25 um bond pad spacing, make
       signoff from a clean checkout
     - RTL 797bf43, flow 54e2c24
     - filled GDS, SIGNOFF PASS
     - +0.189, sign-off
     - 0
     - +0.108, sign-off
     - none
     - 0 router, deck clean
     - 478,269
   * - chip, 3423 x 2043 um, bond pads 25.1 um from the seal ring, make
       signoff from a clean checkout
     - RTL 797bf43, flow 54e2c24
     - filled, merged GDS, SIGNOFF OPEN (mutants), not signed off
     - +1.249, sign-off
     - 0
     - +0.122, sign-off
     - 68 gcell edges within their free tracks
     - 0 router, deck clean (Pad.dR met); poly density 18.29%
     - 286,946
   * - chip, north supply pads strapped to the core ring on TopMetal2,
       make signoff from a clean checkout
     - RTL 797bf43, flow f41dfde (checkout 81252da)
     - filled, merged GDS, SIGNOFF OPEN (mutants), not signed off
     - +1.462, sign-off
     - 0
     - +0.100, sign-off
     - 71 gcell edges within their free tracks
     - 0 router, deck clean; poly density 18.29%
     - 287,401
   * - chip, release 1.1, make signoff from a clean checkout with the lock
       compared
     - 7b63e9d (layouts of 81252da)
     - filled, merged GDS, SIGNOFF OPEN (mutants), not signed off
     - +1.462, sign-off
     - 0
     - +0.100, sign-off
     - 71 gcell edges within their free tracks
     - 0 router, deck clean; poly density 18.29%
     - 287,401
   * - chip ECO of release 1.2, trial with every net free to move
     - trial before 72b99b1
     - incremental detailed route
     - not timed
     -
     -
     - incremental
     - 0 router, but 48 nets rerouted for 39 changed
     - 287,401
   * - chip ECO trial, unchanged nets held as special wiring
     - trial before 72b99b1
     - stopped in detailed route
     -
     -
     -
     - incremental
     - 5 router violations at two used spare pins
     - 287,401
   * - chip ECO trial, synchronizer stages on two clock leaves
     - trial before 72b99b1
     - routed, sign-off slack only
     - +1.461, sign-off
     - 0
     - -0.037, sign-off (``spare_60_0`` to ``spare_59_0``)
     - incremental
     - 0 router
     - 287,401
   * - chip ECO trial, four core flops on one clock leaf
     - trial before 72b99b1
     - routed, sign-off clocks only
     - met
     - 0
     - met
     - incremental
     - 0 router; clock slew 160 ps against 150
     - 287,401
   * - chip ECO, two flops a leaf, whole run on the release 1.1 build
     - 72b99b1
     - filled, merged GDS, SIGNOFF FAIL (bench, coverage, gatesim on case
       files written again during the run; mutants open)
     - +1.461, sign-off
     - 0
     - +0.093, sign-off
     - incremental
     - 0 router, deck clean; 44 nets rerouted, no cell added, moved or
       removed
     - 287,401
   * - chip ECO of release 1.2, make signoff from a clean checkout
     - 21cec91
     - filled, merged GDS, SIGNOFF OPEN (mutants), not signed off
     - +1.461, sign-off
     - 0
     - +0.093, sign-off
     - incremental
     - 0 router, deck clean; 44 nets rerouted, no cell added, moved or
       removed
     - 287,401
   * - partition, copies of the lane selects
     - dffd053 and a variant
     - routed, filled
     - -0.007; +0.074 sign-off, shift recovery -0.408
     -
     - +0.091
     - incremental
     - 0 router
     - 508,645
   * - partition, lane line word read a cycle early, seed 2
     - dffd053 and a variant
     - routed, filled
     - -0.616
     -
     - +0.095
     - incremental
     - 0 router
     - 509,329
   * - partition, copies, decap array at 4.2%, every window at 4.11% or more
     - dffd053 and a variant
     - routed, filled
     - -0.655; -0.539 sign-off
     -
     - +0.105
     - incremental
     - 0 router
     - 510,652
   * - partition, release 1.2 RTL, decap array at 3.3%, 517 windows short
     - dffd053 and a setting
     - routed, filled
     - -0.379
     -
     - +0.096
     - incremental
     - 0 router
     - 505,847
   * - partition, 20-bit acquisition metric, seed 1
     - 30162a1
     - routed, filled
     - -0.227
     -
     - +0.075
     - incremental
     - 0 router
     -
   * - partition, 20-bit acquisition metric, seed 2 (release 1.3)
     - 27d9fb4
     - routed, filled, signed off
     - +0.014; +0.154 sign-off
     - 0
     - +0.104 sign-off
     - incremental
     - 0 router, deck clean
     - 481,852
   * - top from its RTL (release 1.3)
     - 27d9fb4
     - routed, filled
     - +0.614 func, +0.478 shift (gate); +0.678 sign-off
     - 0
     - +0.108 (gate); +0.104 sign-off
     - incremental
     - 0 router, deck clean
     - 289,707
   * - partition, acquisition between samples, 23 x 10 multiplier
     - 6558d8b
     - stopped in the tree's placement, 3,432 sites short
     -
     -
     -
     -
     -
     -
   * - partition, acquisition candidate, 16 x 10 multiplier, decap array at 1.5%
     - 6f1e247 and a setting
     - stopped at the global-route repair, 96.3% against 95%
     -
     -
     -
     -
     -
     - 497,672
   * - partition, acquisition candidate of the patch, high effort, seed 2
     - 61a0e27 and settings
     - stopped at the global-route repair, 95.66% against 95%
     - +0.075 at global route
     -
     -
     -
     -
     - 486,232
   * - same, tile decap at 3.5%, repair bound 96%
     - 61a0e27 and settings
     - routed, repair stopped at 96%
     - -1.088 before the repair
     -
     - +0.106
     - incremental
     -
     -
   * - partition, estimates at d* + mu_t, longest synthesis search, reset tree, decap array at 2.0% (release 1.4)
     - 8bb89b6
     - routed, filled, sign-off OPEN (mutants)
     - +0.034; +0.109 sign-off
     - 0
     - +0.101; +0.093 sign-off
     - incremental
     - 0 router, deck clean
     - 487,760
   * - top from its RTL around the release 1.4 partition
     - 91862ba
     - routed, filled
     - +0.949 func, +0.507 shift (gate); +0.994 sign-off
     - 0
     - +0.112 (gate); +0.114 sign-off
     - incremental
     - 0 router, deck clean
     - 291,521
   * - partition, search without symbols 0 to 2, C1 over symbols 3 to 12, seed 2
     - e395f8a
     - routed, stopped at the ECO's repair, 95.00% against 95%
     - -0.380
     -
     -
     -
     -
     -
   * - same, pass offsets folded
     - e58efb7
     - routed, stopped at the ECO's repair, 95.00% against 95%
     - -0.227
     -
     -
     -
     -
     -
   * - partition, C1 over symbols 0 to 15, seeds 2 and 3
     - fbdcaae and a setting
     - stopped at the global-route repair, 95.33% and 95.17% against 95%
     -
     -
     -
     -
     -
     -
   * - partition, search without symbols 0 to 2, seed 1 (release 1.5)
     - 73204da
     - routed, filled, sign-off OPEN (mutants)
     - +0.09; +0.128 sign-off
     - 0
     - +0.100 sign-off
     - incremental
     - 0 router, deck clean
     - 487,760
   * - top from its RTL around the release 1.5 partition
     - 73204da
     - routed, filled, sign-off OPEN (mutants, levels)
     - +1.583 sign-off
     - 0
     - +0.100 sign-off
     - incremental
     - 0 router, deck clean
     - 291,186
   * - partition with the timing discriminator, packer in the top, ECO sized along the worst path (release 1.6)
     - df2a1fb
     - routed, filled, sign-off OPEN (mutants)
     - +0.062; +0.119 sign-off
     - 0
     - +0.102 sign-off
     - incremental
     - 0 router, deck clean
     - 501,640
   * - top from its RTL with the four packers, around the release 1.6 partition
     - f194c28
     - routed, filled, sign-off OPEN (mutants, levels)
     - +0.644 sign-off
     - 0
     - +0.111 sign-off
     - incremental
     - 0 router, deck clean
     - 436,260
   * - top with the core ring's TopMetal2 sides as 4.5 um lines 5 um apart (TM2.bR), release 1.6's RTL
     - a49ab3a
     - routed, filled, sign-off slack FAIL, run stopped
     - -0.003 sign-off
     - -0.003
     - met
     - 14 gcell edges over their free tracks
     - 0 router, deck clean, TM2.bR clean
     -
   * - top with an ECO stage on the extracted wires, which took the decap out with the fill
     - 810e651
     - routed, filled, sign-off OPEN (mutants, levels), layout check missed 27 decap windows
     - +0.429 sign-off
     - 0
     - +0.106 sign-off
     - incremental
     - 0 router, deck clean, TM2.bR clean
     - 435,177
   * - top with the ECO stage keeping the decap (release 1.7)
     - f1b98d9
     - routed, filled, sign-off OPEN (mutants, levels)
     - +0.424 sign-off
     - 0
     - +0.106 sign-off
     - incremental
     - 0 router, deck clean, TM2.bR clean
     - 435,177
