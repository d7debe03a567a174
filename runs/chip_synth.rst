Chip synthesis
==============

The chip top ``brx_chip`` was synthesized by ``make chip-synth`` from the RTL
at commit 5d4afd5, with the functional constraints at the slow corner
(1.08 V, 125 C). The four partitions enter as black boxes of their placed
abstract, so their cells are not counted here. Synthesis keeps the
synchronizer wrappers as modules and every register as the RTL names it.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - standard cells
     - 15,020
     - 251,075
   * - of which flops
     - 2,868
     - 140,507
   * - pad cells
     - 79
     - 1,137,600
   * - SRAM macros
     - 3
     - 148,466
   * - partitions
     - 4
     - 2,389,522

Synthesis estimates that ``core_clk`` is met with 0.18 ns to spare. The
latest path runs inside the scheduler, from a channel register to the
descriptor's late flag.

Two units hold most of the flops: the register file with 975 (the four
preamble patterns and the counters) and the sample crossing with 912 (the
FIFO storage). Placed from the same RTL by ``make chip-place``, with scan flops
and repair buffers, the top's cells come to 318,193 um2, more than the
301,000 um2 of rows in the spine, so part of the top logic is placed in the side corridors
and the strips along the pad ring.
