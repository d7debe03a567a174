Partition's first whole sign-off
================================

We took the partition through every stage of its flow, from synthesis to the
filled GDS and its views, and ran the whole sign-off command on it. The RTL is
that of commit aa3e96a, which does not fit the partition's own outline, so the
run used the 1335 x 695 um trial outline with the macros, pins, grid, decap
and spare clusters placed by the same scripts. The flow took about four
minutes at four threads and sign-off about 14 minutes at six.

First run
---------

The first run stopped seven checks before they judged anything. Each spare
cluster's tie cell and its net had the same name, and the netlist reader of
sign-off refused the final netlist::

    ERROR rtl  error run: ... final.v:132140: ERROR: Cannot add cell `\spare_0_0_tie1' because a signal
               with the same name was already created ...
    FAIL  parasitics  167 of 34554 loaded nets have no or partial parasitics (unrouted or open?):
               spare_0_0_tie1, spare_0_0_tie2, ...

The tie nets of both levels now carry an ``_out`` suffix (commit 7fdb630).

Second run
----------

The second run, on the flow of commit 7fdb630, failed only the crossings check
and left mutants open. The reset synchronizer had no crossing entry, and in
shift the test multiplexer passes ``core_rst_n`` to all 3,901 flops. The
configuration now lists the synchronizer as a reset crossing and the shift
bypass as a test-mode entry, and ``--only crossings`` then passed (8 of 8).

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off, 695 um trial
   * - setup slack, slow corner, all modes (ns)
     - +0.151
   * - hold slack, all corners and modes (ns)
     - +0.105
   * - standard-cell area (um2)
     - 534,240
   * - static IR drop, VDD and VSS (limit 0.6%)
     - 0.025%, 0.037%
   * - power at the workload (mW)
     - 32.5
   * - line and branch coverage (bar 90%)
     - 96.4%, 94.6%
   * - mutants caught (bar 85%)
     - 21 of 30, 70%
   * - DRC, LVS, antenna, gate-level bench
     - pass, pass, pass, 18 of 18

The IR figure rests on ideal supplies at the partition's TopMetal1 pins, as
sign-off takes them for a partition. The ``runs/signoff.csv`` figures were
written by this run with ``--record``, so they hold the trial outline's
figures until the partition is run again in its own outline.

What this run does not show: the partition in its 1335 x 570 um outline, for
which the RTL is still about 25% too large, and the partition inside the
chip.
