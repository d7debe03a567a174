Partition synthesis
===================

The first synthesis of ``brx_demod`` was run by ``make demod-synth`` on the RTL
at commit 7ee5050 (all of ``rtl/common`` and ``rtl/demod``), with the
functional constraints at the slow corner (1.08 V, 125 C). Synthesis keeps
every register as the RTL names it, so the flop count is the RTL's own.

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - budget
   * - cells
     - 38,207
     -
   * - flops
     - 4,060
     - about 2,400
   * - standard-cell area (um2)
     - 521,700
     -
   * - of which flops (um2)
     - 198,963
     -
   * - standard-cell area with scan flops (um2)
     - 581,595
     - about 270,000
   * - share of the free core area (494,483 um2)
     - 117.6%
     - 64% at the start

The SRAMs add 249,079 um2. Scan flops add 14.5 um2 to each flop, so the
scan swap of the floorplan stage brings the cells to 581,595 um2. Global
placement then stops, since the rows outside the macro halos offer 422,294
um2 for 571,418 um2 of movable cells, 135% (the placement record).

Synthesis estimates that ``core_clk`` is met with 0.04 ns to spare. Timed
without wires, the latest path runs for 8.30 ns from
``u_acq.u_est.work1[19]`` to ``u_acq.u_est.work0[18]`` through 40 cells,
1.09 ns late, and the next from ``u_acq.u_interp.slot_q[2][0]`` to
``u_acq.u_interp.y_q[13]``, 1.01 ns late.

Area by unit
------------

A second synthesis with every module kept gives the share of each unit. It
differs from the flat one by 0.1% in area.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - area (um2)
   * - ``u_eq`` taps, delay lines and control
     - 1,430
     - 135,100
   * - ``u_eq`` lanes, two
     - 100
     - 74,273
   * - ``u_eq`` slicer
     - 30
     - 4,624
   * - ``u_acq`` correlator
     - 256
     - 43,751
   * - ``u_acq`` estimator
     - 226
     - 40,564
   * - ``u_acq`` interpolator
     - 180
     - 38,723
   * - ``u_acq`` derotator with sine table
     - 193
     - 45,459
   * - ``u_acq`` rings, their control and glue
     - 94
     - 9,938
   * - ``u_ctl``
     - 610
     - 46,677
   * - ``u_pack``
     - 432
     - 45,951
   * - BIST engines
     - 186
     - 16,701
   * - ``u_descr``
     - 30
     - 3,292
   * - port registers, reset synchronizer and glue
     - 293
     - 17,151
   * - total
     - 4,060
     - 522,206

The partition needs less than half of this area before it can be placed at
the starting utilization. The equalizer alone holds 214,000 um2, about 80%
of the budget of the whole partition.
