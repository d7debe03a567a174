Layout targets on the trial layouts
===================================

We ran the layout check of commit 32ac470 (``flow/check_layout.py``, see the
verification plan, Layout targets) on the layouts that earlier runs left. No
layout of either level is yet in its planned outline with all closing steps,
so these figures describe trials, not the design.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 695 um trial
     - partition, 880 um trial
     - top, placed
     - top, 230 um spine
   * - starting utilization
     - 74.2%
     - 63.7%
     -
     -
   * - final utilization
     - 87.2%
     - 68.9%
     - 67.6%
     - 47.9%
   * - decap share
     - 4.78%
     - none
     - none
     - 6.17%
   * - windows with logic and no decap
     - 547 of 6,274
     - all 8,144
     - all 8,162
     - 386 of 7,521
   * - windows under 4% decap
     - 1,182 of 6,274
     - all
     - all
     - 946 of 7,521
   * - spare share
     - 1.46%, 28 clusters
     - none
     - none
     - 3.77%, 94 clusters
   * - largest distance to a spare cluster
     - 178 um
     - no spares
     - no spares
     - 113 um
   * - widest plain channel
     -
     -
     - 29.76 um
     - 29.76 um

The 695 um trial is RTL b7dc7ce with the flow of commit 494c4f5 and decap at
detailed placement (Partition closing steps), read from its final DEF and
its DEF after the scan swap. The 880 um trial is the routed trial in the
main build folder's ``demod/trial``, from a flow before the closing steps.
The placed top is the planned floorplan with 570 um partitions, read with
the abstract it was placed against; its commit is not recorded beside it. A
later placement in the same folder, with 695 um partitions and a 230 um
spine, has the same channel widths (19.42 um to the core's south and north
edges), 35.0% final utilization and no decap or spare cells yet. The 230 um
spine is the last trial of Chip congestion, Later stages on a taller spine
(RTL db913ce, flow 40fe695), read with its own 540 um abstract.

The closing record's 116 um to the nearest spare cell was a straight
distance to any spare cell. This check measures along x and y to the centre
of the nearest cluster, which gives 178 um on the same layout.

Decap windows
-------------

The partition's windows without decap lie in two bands. One runs along the
tap table's pin front (window corners at y 104 to 190 um, x 250 to 950 um),
the other along the ring buffers' pin fronts (y about 505 um). The worst
window, at (513, 184) um, holds 6,804 um2 of logic on 7,988 um2 of rows and
no decap cell. Of its 461 cells, 159 are hold buffers, 50 repair buffers and
16 clock buffers, so the rows were full before the decap step reached them
(its log: 98 decap cells more were wanted where the rows are full). The
earlier check on 50 um squares at least half full of logic found none of
these, since it looks at a coarser grid.

At the top, 386 windows lack decap, all with little logic: the worst holds 20
cells (749 um2). They lie in the channels between the partitions, along the
west corridor, and along the spine's edges, where single repeaters stand
away from the decap tiles.

Failures on bad inputs
----------------------

Each check was seen to fail on a copy of a layout changed for it, kept in
the build folder:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - 695 um trial, decap taken out of x 500 to 800 um, y 250 to 450 um
     - windows without decap from 547 to 938, the worst now at (513, 224) um
   * - 695 um trial, every decap cell taken out
     - decap share 0.00%, FAIL
   * - 695 um trial, every spare cell taken out
     - spare share 0.00% and spare reach, FAIL
   * - placed top, ``u_demod1`` moved 10 um east
     - channel between ``u_demod0`` and ``u_demod1`` 39.64 um, FAIL, and the
       east corridor 19.64 um
   * - 570 um floorplan as the start of the 695 um layout
     - refused, the outlines differ

No sign-off report with an ``ir`` check exists yet at either level, so the
drop split was seen only on the hand-written reports of the layout cases,
where a top drop of 1.2% on VDD gives 2.1% and fails. On the present build
folder it fails because the partition's report is missing.

Not done
--------

The static drop was not summed on real figures. The check reads DEF rows and
components only, so it does not see the partitions' own decap and spares at
the top, and a window over a partition's edge is judged on the top's cells
alone.
