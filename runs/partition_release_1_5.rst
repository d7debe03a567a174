Partition release 1.5: the search without symbols 0 to 2
========================================================

Release 1.5 leaves symbols 0 to 2 of the preamble out of the acquisition's
search and parabola (design review A4, record Acquisition: a weak burst right
after a loud one). The change moves a few hundred cells and leaves the
synthesized area at 635,922 um2 against 636,179 um2 at release 1.4. The
partition is laid out again behind its released abstract, whose pins and
outline did not change.

All runs are the partition flow from synthesis to the final database, four
threads. Slacks are the flow's own: the functional repair on the global
routes, then the routed repair of the ECO stage with sign-off's RC scales.

Causes and fixes
----------------

- Read enable. The first RTL form wrote the passes' first offsets as the old
  ones plus 6, and synthesis built a second adder ahead of the age check's
  subtraction. The age check stops a pass's first read where its sample has
  been overwritten, so the path reaches the ring's read enable. On the routed
  partition of seed 2 it ended 0.25 ns short there (``A_MEN``), and the ECO
  stage's electrical repair found the rows 95.00% full, at its bound, and
  stopped. The offsets are now folded constants.
- Seed. The placer's seed moves paths by about 0.3 ns in rows this full.
  With the folded offsets seed 2 still ended the routed repair 0.227 ns
  short, and once C1 was back over symbols 0 to 15 (acquisition record),
  seeds 2 and 3 filled the rows to 95.33% and 95.17% at the global-route
  repair, over its bound, and stopped there. Seed 1 met
  setup on the global routes within 0.01 ns and ended the routed repair
  +0.09 ns, with no hold miss; the flow now takes seed 1.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - functional setup, global routes (ns)
     - row fill
     - routed repair (ns)
   * - C1 over symbols 3 to 12, first offsets, seed 2 (commit e395f8a)
     - -0.32
     - 97.9%, 95.00% at the ECO's repair
     - -0.380, stopped
   * - C1 over symbols 3 to 12, folded offsets, seed 2 (e58efb7)
     - -0.24
     - 98.0%, 95.00% at the ECO's repair
     - -0.227, stopped
   * - C1 over symbols 0 to 15, seed 2 (fbdcaae)
     - stopped
     - 95.33% at the global-route repair
     -
   * - same, seed 3
     - stopped
     - 95.17% at the global-route repair
     -
   * - same, seed 1 (release 1.5)
     - -0.01
     - 97.9%
     - +0.09

The routed repair's worst endpoints of seed 1::

    u_acq.u_ring1.u_sram.u_macro/A_MEN (RM_IHPSG13_1P_256x32_c2_bm_bist)    7.70    7.61    0.09 (MET)
    u_eq.g_lane[0].u_lane.im[19]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.31    8.16    0.16 (MET)
    u_acq.u_corr.acc_i3_q[15]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.25    8.08    0.17 (MET)

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 73204da
(release 1.5 record) repeated the seed 1 layout and ended SIGNOFF OPEN on the
partition's mutants alone. Against release 1.4:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - sign-off setup, hold (ns)
     - +0.109, +0.093
     - +0.128, +0.100
   * - cell area (um2)
     - 487,760
     - 487,760
   * - starting utilization
     - 85.4%
     - 85.3%
   * - decap share, windows under 4% (lowest)
     - 4.21%, 2,580 (2.21%)
     - 4.30%, 2,351 (2.46%)
   * - spares, farthest logic cell
     - 1.24%, 194 um
     - 1.23%, 195 um
   * - IR drop, VDD and VSS
     - 0.034%, 0.020%
     - 0.024%, 0.023%
   * - coverage, lines and branches
     - 96.9%, 95.3%
     - 97.1%, 95.7%
   * - mutants
     - 25 of 30
     - 25 of 30, the same five survivors
