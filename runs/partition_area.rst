Partition area and outline for the 7 mm2 die
===========================================

The die of the first full pass was 3440 x 2261 um (7.78 mm2), over the
requirements' 7 mm2. The pad ring fixes the die's width, so the height that a
7 mm2 die leaves sets the partition's height. With the ring and spine of the
specification's floorplan section the partition gets 589.68 um, against the
640 um of the first pass, and the width that the narrow side corridors leave,
1359.36 um. These runs find how the same RTL (commit 797bf43 design, the
partition's netlist of 431,346 um2 with scan flops) fits it.

Area the flow adds
------------------

The first pass's partition held 519,748 um2 of standard cells at sign-off
(fill left out), against 431,346 um2 with scan flops at synthesis. By kind:

.. list-table::
   :header-rows: 1

   * - kind
     - 1335 x 640 um, commit e6e8873
     - 1359.36 x 589.68 um, this record
   * - flops and logic from synthesis
     - 415,275
     - 415,851
   * - repair buffers (placement, electrical and setup repair)
     - 42,966
     - 37,510
   * - hold buffers
     - 13,593
     - 5,795
   * - clock tree
     - 13,454
     - 12,535
   * - decap
     - 25,053
     - 24,886
   * - spare cells and their ties
     - 9,754
     - 7,315
   * - SRAM tie cells
     - 1,582
     - 1,582

The hold buffers stood in chains of up to a dozen in front of the SRAM pins:
1,040 of the 1,723 stood within 60 um of an SRAM's pin edge. Their cause is
the SRAMs' input hold of 0.33 ns at the fast corner and up to 0.9 ns at the
slow one, with the SRAMs clocked at the same time as the registers that
drive them. The tap table's write data then met setup by only 0.28 ns, since
the hold buffers' delay sat in the same paths, and its read path by 0.29 ns.

Fix
---

- The SRAMs' clock pins (``A_CLK`` and ``A_BIST_CLK``) leave the clock net
  before the tree is built and join the branch of the same tree nearest each
  SRAM that arrives at least 0.6 ns before the median leaf at the slow
  corner. The SRAMs are then clocked about 0.7 to 0.9 ns ahead of their
  registers, which covers most of their input hold and gives the read paths
  as much again. Hold buffers fell from 1,723 to 734 cells with ``A_CLK``
  alone, and to 436 with both clock pins.
- With few hold buffers in front of the pins, the pin-edge halo went from 8 to
  4 um and the half-empty band of 10 um went. That returns about 17,000 um2 of
  placeable rows.
- The electrical repair may fill the rows to 95%, where it stopped at 85%.
- Spare clusters stand on a 196 um grid (seven columns, three lines) instead
  of 190 um (eight by four), which still leaves every point within 195 um of
  a cluster and gives 378 spare cells, 1.24% of the instances, against 504.

Runs
----

All runs use the flow of this record's commit apart from the change named.
Slack is the routed gate's reading on extracted wires (``make timing-gate``),
which read the first pass's partition 0.095 ns under sign-off; hold buffers
count those of the clock tree and global routing stages.

.. list-table::
   :header-rows: 1

   * - outline (um)
     - change
     - rows (um2)
     - stage, utilization
     - router DRC
     - hold buffers
     - setup (ns)
   * - 1359 x 590
     - first fixes, halo 8 um and band
     - 519,920
     - stopped in repair at 86.9%, limit 85%
     -
     -
     -
   * - 1359 x 590
     - repair limit 95%, placer's own buffering removed
     - 519,920
     - routed, 93%
     - 0
     - 73
     - -1.76 at the tree
   * - 1359.36 x 600
     - halo 4 um, no band
     - 536,629
     - routed, 93%
     - 0
     - 368
     - +0.170
   * - 1359.36 x 600
     - as above, placer's own buffering removed
     - 536,629
     - routed, 94%
     - 0
     - 502
     - -0.75 (flow estimate)
   * - 1359.36 x 590
     - halo 4 um, no band
     - 526,396
     - routed, 94%
     - 0
     - 432
     - -0.177
   * - 1359.36 x 580
     - halo 4 um, no band
     - 511,046
     - routed, 95%
     - 0
     - 778
     - -0.340
   * - 1359.36 x 595
     - 196 um spare grid
     - 531,512
     - routed, 93%
     - 0
     - 339
     - +0.154
   * - 1359.36 x 589.68
     - 196 um spare grid
     - 526,396
     - routed, 94%
     - 0
     - 716
     - +0.063
   * - 1359.36 x 589.68
     - synthesis at high effort
     - 526,396
     - routed, 93%
     - 0
     - 496
     - -0.193
   * - 1359.36 x 589.68
     - decap share 4.5%, setup margin 0.05 ns
     - 526,396
     - routed, 94%
     - 0
     - 1,014
     - +0.040
   * - 1359.36 x 589.68
     - ``A_BIST_CLK`` moved with ``A_CLK``
     - 526,396
     - routed, 94%
     - 0
     - 436
     - +0.377
   * - 1359.36 x 589.68
     - decap array at 4.5% of the free rows before placement, ECO stage
     - 526,396
     - routed, 98%
     - 0
     -
     - -0.815, -0.486 after the ECO stage's reroute
   * - 1359.36 x 589.68
     - decap array at 3.6% (pitch 60 um)
     - 526,396
     - routed, 98%
     - 0
     -
     - -0.256
   * - 1359.36 x 589.68
     - decap array at 3% (pitch 72 um)
     - 526,396
     - routed, 97%
     - 0
     -
     - +0.078
   * - 1359.36 x 589.68
     - as above, SRAM clocks kept off nets with 8 loads (the signed-off layout)
     - 526,396
     - routed, 97%
     - 0
     -
     - +0.055, sign-off +0.173

Removing the placer's own buffers at global placement saved no area, since
the electrical repair put most of them back, and it cost timing, so the
placer keeps them. The synthesis effort and the setup margin changed the
slack by less than the run-to-run spread of about 0.15 ns that small changes
give, so neither is kept. The runs repeat exactly: the same settings at three
and at four threads gave the same routed DEF.

The first sign-off timing of the 1359.36 x 595 um partition (``A_CLK`` moved
alone) gave setup +0.041 ns and hold +0.094 ns at the slow and fast corners,
where the gate read -0.037 ns.

What stays open
---------------

The starting utilization is 431,346 um2 over 526,396 um2 of rows, 81.9%,
against the specification's 64%. At 64% the partition would need 674,000 um2
of rows, about 1359 x 750 um, and the die would pass 7 mm2. The die is the
requirement that holds, so the starting utilization stays listed. The cell
area itself was not reduced in this pass: the equalizer's taps and delay
lines (960 of its 1,471 flops) and the descriptor contexts (524 flops in
``u_ctl``) are the candidates for a later RTL change.
