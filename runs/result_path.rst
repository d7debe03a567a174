Result path moved to the top
============================

The partition did not fit its outline, and the packer held a whole segment of
three 32-bit words and the accumulator for each channel until the arbiter
granted it. We now send each word as soon as it is complete and build the
segments in per-channel slots of the top's output memory, as the
specification's output path describes. The header also takes its segment
number in the top, so the packer lost its two segment counters as well.

Both levels were synthesized by ``make demod-synth`` and ``make chip-synth``
at the slow corner, before and after. The top's runs used the partition's
abstract and timing views of an earlier partition layout, in which the pin
``res_req`` was renamed ``res_chan`` for the new RTL, since the partition has
not been laid out again. Areas are standard cells only, without the SRAMs,
pads and partitions.

.. list-table::
   :header-rows: 1

   * - figure
     - aa3e96a
     - 5334385
     - change
   * - partition cells
     - 28,321
     - 27,824
     - -497
   * - partition flops
     - 3,901
     - 3,689
     - -212
   * - partition cell area (um2)
     - 419,392
     - 404,364
     - -15,028
   * - partition cell area with scan flops (um2)
     - 475,957
     - 457,854
     - -18,103
   * - partition worst slack (ns)
     - -0.64
     - -0.80
     -
   * - top standard cells
     - 9,252
     - 9,922
     - +670
   * - top flops
     - 2,388
     - 2,514
     - +126
   * - top cell area (um2)
     - 182,951
     - 194,002
     - +11,051
   * - top worst slack (ns)
     - -1.71
     - -0.06
     -

The four partitions lose 60,112 um2 and the top gains 11,051 um2. Of the
top's gain, about 6,000 um2 is the slot pointers, the reader and the
collector (commit f8d420f, 188,979 um2), and about 5,000 um2 the eight segment
counters, which save about 1,300 um2 in each partition.

The worst paths of both runs lie in units that this change did not touch. In
the partition they are the equalizer lanes and the acquisition arithmetic
(``u_eq.g_lane[1].u_lane.im[21]``, -0.80 ns, against
``u_acq.u_est.work0[7]``, -0.64 ns, before), and no path of the packer is
among the 20 worst. In the top it is the scheduler's ``elapsed`` counter in
both runs. A first version of the collector missed by 1.6 ns, from the turn
counter through the slot room check to the slot pointers, and was mended by
reading only on the cycles without a write and by checking the port one cycle
ahead.

We also tried to show the word straight from the accumulator and drop the
packer's 32-bit port register (about 1,300 um2 more). A synthesis of the packer
alone put the output 4.2 ns behind the clock, against the 2.3 ns that the
partition's constraints leave it, so the register stays.

The chip testbench passed all nine runs at both levels at 5334385, with
``bench_channel_ksym_s`` 5120. Scan insertion, layout, gate-level simulation
and equivalence checks were not run on this RTL.
