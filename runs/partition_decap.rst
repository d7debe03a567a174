Partition decap array
=====================

The layout check of the partition's final layout (commit 58ee032's flow)
found 504 of 5,590 windows of 100 um with logic and no decap, and 1,661 under
4% of their logic area::

    FAIL decap in every window: 504 of 5590 windows of 100 um on a 10 um step hold logic and no decap,
    target none; the worst at (443, 204) um holds 8190 um2 in 500 logic cells and 0 decap cells

The decap went into the gaps of each 50 um tile after detailed placement. In
front of the SRAM pins the rows were already full, and the clock tree and
the hold buffers then filled what was left, so those windows never got any.

We tried two fixes in turn, each on a routed partition:

- A second pass after hold repair at global routing, into the gaps left. It
  added 163 cells and left 460 windows without decap, since the rows there
  stay full.
- A decap cell every 60 um in every row, staggered by 3/8 of the pitch from
  row to row, placed before global placement (3.2% of the row length), with
  both later passes topping each tile up to 5% of its logic. The placer works
  round the array, so the pin fronts keep it.

.. list-table::
   :header-rows: 1

   * - flow
     - windows without decap
     - windows under 4%
     - decap share
     - sign-off setup, hold (ns)
   * - gaps after detailed placement (58ee032)
     - 504
     - 1,661
     - 4.50%
     - +0.285, +0.107
   * - and a second pass after hold repair
     - 460
     - 1,580
     - 4.74%
     - not run
   * - array, then both passes (d957f8f)
     - 5
     - 837
     - 4.94%
     - +0.129, +0.097

The five windows left each hold a few cells in the short rows beside a ring
buffer, the largest 29 um2 of logic in 3 cells. The windows under 4% lie
mostly along the SRAM pin fronts, where the hold buffers take the rows
between the array's cells. Both stay in the pending list.

With the array, the partition's setup repair on the shift constraints was
added at global routing. Without it, six reset paths through the test bypass
missed their bound by 0.011 ns at sign-off.
