Chip's first whole sign-off
===========================

The top was laid out with the partition's views of the 640 um outline, a
spine of 260 um and its pad ring, and streamed with the partitions' GDS, the
seal ring and fill (flow of commit ccda83e, RTL 9d01dfc). The die is
3440 x 2261 um.

Spine height
------------

With partitions of 695 um in a trial, a 230 um spine overflowed in global
routing along the spine's bottom rows and at the channel mouths::

    [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 204%
    near (1641.6, 1281.6) um. With 4629 tracks over 115% and 14 gcell edges short of free tracks ...

A lower placement density of 0.55 spread the top's logic and made it worse
(370%, 280 gcell edges short). A spine of 260 um routed with no violation,
and the flow now uses it.

First runs
----------

The first run stopped most checks because sign-off read neither the pad nor
the bond-pad LEF, and the ports' pins lay on the bond pads' TopMetal2, which
gave the router several pins for one port and put signal nets above
TopMetal1. The configuration now names the pad views, and each port has one
pin on TopMetal1 over its pad cell. The same run failed electrical on the
output pads' own Liberty limits under the board's 10 pF, now listed as pad
pins held to the constraints' limits, and clocks on 47 clock pins slowed by
spare flops hung on the tree's leaves, whose clocks are now tied low. The
partition's stream was empty in the chip GDS until the cell layouts were
given by absolute paths.

Whole run
---------

::

    PASS  bench        15 of 15 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  lvs          26 of 26 items passed
    PASS  ir           2 of 2 items passed
    FAIL  slack        62 of 69 items passed
    FAIL  drc          3 of 9 items passed
    FAIL  goals        1 of 2 items passed
          fail die_area_um2: 7.7778e+06 (at most 7e+06)
    SIGNOFF FAIL brx_chip (not signed off): 21 passed; failed: equiv, rtl, drc, slack, clocks, goals;
          open: mutants, crossings, levels

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause
   * - slack
     - setup -0.055 ns (one register-file read path), output setup -0.94 ns
       on the scan and BIST pads, hold -1.75 ns in shift
     - the test pins are now timed at the pin edge, and the top's clock
       reaches their registers 2 to 2.7 ns late; the flow does not yet repair
       hold from the shift constraints
   * - clocks
     - port skew 1.64 ns in shift (limit 1.2)
     - the output clock divider is clocked early against the other port
       registers
   * - equiv, rtl
     - 8 partition scan_in pins differ
     - the top's stitching feeds the partitions' first chains from its flops
   * - drc
     - GFil.j (3,444), Metal2 global density, M2Fil.h (21), M3Fil.h (4)
     - the top's own fill
   * - goals
     - die 7.78 mm^2
     - partitions of 640 um and the 260 um spine
   * - crossings
     - 372 crossings from the core reset into the sample side's FIFO words
     - a reset of one domain clears another's registers, against the
       interface document's rule
   * - mutants
     - 23 of 30 (77%)
     - survivors act only on behaviour that the documents leave open

Static IR drop, LVS, antennas, gate-level simulation, coverage and the
bench passed. Each miss stands in the pending list. Not run: flat timing
across the hierarchy.
