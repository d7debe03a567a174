Chip clock tree
===============

We built the clock trees on the placement of RTL commit db913ce with the flow
of commit ec4a9a2 (``make chip-cts CHIP_RTL_COMMIT=db913ce``). ``core_clk``
enters at its north pad and is buffered down the upper channel and along the
spine to 2,425 sinks: the top's registers, 61 clock gates, the three SRAMs and
the four partition clock pins. The test clock muxes join the sample and SPI
domains to the same tree below their muxes. Leaf clusters hold at most 8
sinks. The partition views give the partition's own insertion delay, 0.89 ns
at the slow corner, and the tree reaches the partition pins that much earlier
than the top's registers (1.37 ns at ``u_demod3``, against 1.5 to 2.6 ns at
the registers).

Divider scan hold
-----------------

The first tree missed hold at one end and the repair did not mend it::

    u_out_fifo.arrived$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)    2.26    1.67   -0.59 (VIOLATED)
    [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

The tree clocks the output clock divider 0.8 ns early, to make up for the
divided clock's own tree, and the divider's output also feeds the scan input
of the next flop in its chain. Hold repair padded the divider's output net,
which delays ``out_div_clk`` too, so the setup checks on that clock failed
and the repair was taken back. The flow now puts a buffer in front of that
scan input before the repair, which then pads the new net alone.

Cluster size
------------

With a cluster diameter of 60 um the tree took 1,076 buffers, about three
sinks a leaf, because the top's registers are spread along the spine. At
100 um it takes 816, and timing is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - clock buffers
     - top cell area (um2)
     - setup WNS (ns)
     - hold WNS (ns)
   * - first tree
     - 1,076
     - not measured
     - +0.19
     - -0.59
   * - divider scan input buffered
     - 1,076
     - 263,103
     - +0.19
     - +0.10
   * - clusters of 100 um
     - 816
     - 257,736
     - +0.18
     - +0.10

Modes
-----

The flow repairs on the functional constraints alone and, from the clock tree
on, reports every mode. Read with all three modes for the repair, the same
tree came out at -2.37 ns setup: hold repair in the shift mode padded the
paths to the scan outputs, which the BIST mode bounds to the core period::

    scan_out[4] (output)                    7.46    9.83   -2.37 (VIOLATED)

With the functional repair the modes read as follows (RTL db913ce, flow
909d5e5, report ``8_cts_modes.txt``)::

    func   setup 0.178 ns hold 0.101 ns
    shift  setup 7.791 ns hold 0.083 ns
    bist   setup 0.178 ns hold 0.101 ns

The shift mode first missed setup by 2.0 ns on the pad resets, which reach
every flop through the reset tree in test mode, within the specification's
crossing bound of 7.692 ns. That bound now counts from the pad rather than
from the mean clock arrival, and the global routing stage repairs setup on
the test mode's constraints (chip congestion, later stages on a taller
spine). At the clock tree of RTL 8cd21e3 the shift mode reads -0.02 ns
before that repair.

Hold is repaired with a margin of 0.1 ns everywhere, which the SRAM inputs
need. The trees of ``smp_clk`` and ``spi_sclk`` are the stretches from their
pads to the test clock muxes (two and one buffers). ``out_div_clk`` gets a
tree of its own, rooted at the output clock mux behind the divider. The slacks rest on the partition's
estimated views and on estimated wires, since the layout has not been
routed.
