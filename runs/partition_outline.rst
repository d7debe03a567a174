Partition outline and its whole sign-off
========================================

The three area passes of the equalizer, the acquisition and control units and
the result path (moved into the top, design review S7) took the partition from
419,392 to 379,997 um^2 of synthesized cells and from 3,901 to 3,529 flops,
at the RTL of commit 9d01dfc. With scan flops the cells take 431,346 um^2,
still 92% of the 467,716 um^2 of rows in the planned 1335 x 570 um outline.

We kept the width and laid the partition out in taller outlines with the same
scripts, judged at repair and at detailed routing.

.. list-table::
   :header-rows: 1

   * - height (um)
     - rows (um2)
     - stage reached
     - setup, hold after routing (ns)
     - router DRC
     - final utilization
   * - 610
     - 527,000
     - stopped in repair at 88.2% of the rows (limit 85%)
     -
     -
     -
   * - 625
     - 549,000
     - stopped in repair at 86.1%
     -
     -
     -
   * - 640
     - 571,262
     - detailed routing
     - +0.16, +0.10 (flow)
     - 0
     - 88%
   * - 655
     - 593,000
     - detailed routing
     - +0.02, +0.10 (flow)
     - 0
     - 87%

The flow now uses 1335 x 640 um (commit d88d610). The whole sign-off run of
the partition in it gave SIGNOFF OPEN: every check passed but mutants, which
are listed.

::

    PASS  slack        60 of 60 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
          fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN brx_demod (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - 695 um trial, aa3e96a
     - 640 um, 9d01dfc
   * - synthesized cells (um2), flops
     - 419,392, 3,901
     - 379,997, 3,529
   * - cell area at sign-off (um2)
     - 534,240
     - 493,080
   * - setup, hold at sign-off (ns)
     - +0.151, +0.105
     - +0.285, +0.107
   * - static IR drop, worst rail (limit 0.6%)
     - 0.037%
     - 0.024%
   * - power at the workload (mW)
     - 32.5
     - 25.1
   * - line and branch coverage
     - 96.4%, 94.6%
     - 96.7%, 95.0%

The project's layout check on the final DEF passes the decap share (4.50%),
the spare share (1.57%) and the spare reach (172 um), and misses the
starting utilization (75.5% against 64%) and decap in 504 of 5,590 windows of
100 um, mostly along the tap table's and the rings' pin fronts, where hold
and repair buffers fill the rows after decap went in. Both are listed.
