Partition release 1.6: the timing discriminator, with the packer in the top
==========================================================================

Release 1.6 adds the acquisition's timing discriminator, the weights' slopes
and C1 and C2 at the corrected timing (design review A1 and A4), and moves
the result packer out of the partition into the top (design review A5). The
partition's pins change: the ``pk_`` ports take the place of the result port,
on the same north edge between ``prm_`` and ``cfg_``. The synthesized
netlist is 644,929 um2 against 635,922 um2 at release 1.5, and the cells with
scan flops start at 87.0% of the rows against 85.3%.

All runs are the partition flow from synthesis to the final database, four
threads, seed 1. Slacks are the flow's own: the routed repair of the ECO stage
with sign-off's RC scales.

Causes and fixes
----------------

- Room. With the decap array at 2.0% of the free rows on its 86 um grid, the
  placement's repair found no room. The array now takes 1.0% on a 172 um
  grid. With the electrical repair bounded at 95% or 96%, the repair on the
  global routes found the rows 96.1% to 96.7% full and stopped. The bound is
  97%, and the decap that the placement's pass by tile put into the gaps is
  removed before the repairs on the global routes, since those repairs need
  the gaps; the late pass by window takes what is left.
- Spares. At 1.2% of the instances the 32,000 instances of this netlist took
  a third spare set in each cluster, 1.8% in all. At 1.1% each cluster holds
  two sets, 1.18% of the instances.
- One path. The ECO stage's repair left one product of the derotator 0.053 ns
  short (``u_acq.u_derot.rotated[25]``), with its launch clock 0.23 ns after
  its capture clock, and found no change that paid at any price. The ECO
  stage now tries every drive strength of each cell along the worst path, the
  clock buffers of its launch included, keeps the one that gains most setup
  slack without losing hold slack under 0.1 ns, and repeats on the next worst
  path while setup is under the ECO's margin. It resized four clock buffers
  and seven other cells, and the routed partition went to +0.062 ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - routed repair before and after (ns)
     - rows at the end
   * - decap array 1.0% on 172 um, rows to 97%, ECO repair alone
     - -0.203, -0.053
     - 97%
   * - same, with the sizing along the worst path (release 1.6)
     - -0.203, +0.062
     - 99.7% with the late decap and fill gaps

The ECO stage's log of the last run::

    eco: before the repair setup -0.203 ns, hold 0.108 ns
    eco: clkbuf_leaf_81_core_clk sg13g2_buf_2 to sg13g2_buf_4, setup -0.087 ns
    eco: clkbuf_5_10__f_core_clk sg13g2_buf_4 to sg13g2_buf_16, setup -0.069 ns
    eco: clkbuf_2_1__f_core_clk sg13g2_buf_8 to sg13g2_buf_16, setup -0.065 ns
    eco: _41517_ sg13g2_nor2_1 to sg13g2_nor2_2, setup 0.029 ns
    eco: clkbuf_3_2__f_core_clk sg13g2_buf_4 to sg13g2_buf_16, setup 0.069 ns
    eco: 1606 nets to route again
    eco: after the repair setup 0.062 ns, hold 0.109 ns

Sign-off
--------

``make signoff-demod`` on the build of commit 7187353, whose files the
later commits b9b3a19 and 408b33d change only in the sign-off configuration,
the floorplan check and the top's flow, ended SIGNOFF FAIL on structure and
sdc, which b9b3a19 mends (``--only sdc,structure``: 29 of 29 and 7 of 7), on
record, whose figures are those of release 1.5 until a release run records
them, and open on its mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - sign-off setup, hold (ns)
     - +0.128, +0.100
     - +0.119, +0.102
   * - cell area (um2)
     - 487,760
     - 501,640
   * - starting utilization
     - 85.3%
     - 87.0%
   * - decap share, windows under 4% (lowest)
     - 4.30%, 2,351 (2.46%)
     - 2.13%, 5,065 (0.99%)
   * - spares, farthest logic cell
     - 1.23%, 195 um
     - 1.18%, 204 um (5 cells over 200 um)
   * - IR drop
     - 0.024%
     - 0.029%
   * - coverage, lines and branches
     - 97.1%, 95.7%
     - 97.2%, 95.7%
   * - mutants
     - 25 of 30, the same five survivors
     - 24 of 30, the five of release 1.5 and one new (verification plan,
       Mutants)

The decap share, its windows and the spares' reach are listed misses
(``signoff/pending``): the rows end 99.7% full.
