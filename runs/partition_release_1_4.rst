Partition release 1.4: the acquisition's interpolation in the rows
==================================================================

Release 1.4 puts the acquisition's interpolated estimates (design review A1)
into the partition. The change adds about 8,500 um2 to the synthesized
partition at the effort used before, and the rows were already 97% full at
release 1.3. This record gives the layout runs that fitted it, behind the
released abstract, whose pins and outline did not change.

All runs are the partition flow from synthesis to the final database, four
threads, placement seed 2. Slacks are the flow's own: the functional repair
on the global routes, then the routed repair of the ECO stage with
sign-off's RC scales. Row fill is the electrical repair's, against its bound
of 95%. The variants were not committed, except the last.

Causes and fixes
----------------

- Area. With the decap array at 2.5% of the free rows, the runs that met
  setup on the global routes found the rows 95.1 to 95.7% full at the
  electrical repair there, over its bound of 95%, and the three that stayed
  under it ended the routed repair 0.14 to 0.60 ns short. One that raised the
  bound to 96% overflowed 469 global-route tracks and ended 1.54 ns short of
  setup once routed. The longest synthesis search takes
  the netlist from 639,068 um2 (high effort) to 636,179 um2, and the decap
  array at 2.0% frees about 2,500 um2 more. The tile and window passes still
  aim at 4.1% of the logic area, and the total ends at 4.21%, but 2,580 of
  5,269 windows of 100 um now hold under 4% (899 at release 1.3).
- Reset tree. The synchronized reset and its test bypass reach 3,579 flop
  resets. Synthesis strung them behind 574 buffers in chains of up to 13
  stages, and the repairs made that 20. Shift mode bounds core_rst_n to every
  reset at 4.615 ns, which these chains missed by 2.9 to 3.6 ns on the global
  routes. The shift repair there then either added 170 to 260 buffers, which
  moved cells of functional paths and left those 0.4 to 0.85 ns short, or
  gave up at -2.46 ns. The repair stage now builds the tree by position
  (``flow/demod/reset_tree.tcl``) and holds it from later sizing, since the
  functional repairs, which see it with time to spare, took it apart again
  when it was free. Shift mode then starts the global-route repair at +0.23
  to +0.30 ns.
- Shift repair. Shift mode leaves the functional data paths untimed, so its
  repair now sizes no cell down, and the router's own options keep it from
  moving cells and from placing the crowded rows again (tools, Layout).
- Two acquisition paths. Once placed, the estimator's divider step reached
  ``work3[0]`` 0.16 ns late from the step counter, through the CORDIC angle
  table, and the acquired position reached ``start_index_q[23]`` 0.14 ns late
  through the channel select. The angle is now looked up a cycle ahead, and
  each channel adds the timing to its own index.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - functional setup, global routes (ns)
     - row fill at the electrical repair
     - routed repair (ns)
   * - radix-2 interpolation, high effort, release 1.3 flow
     - +0.083, then -0.678 after the shift repair's 271 buffers
     - 95.60%
     - not reached
   * - shift repair without size-down and moves
     - -0.294
     - 95.61%
     - not reached
   * - and without placing again
     - +0.062
     - under 95%
     - -0.265 to -0.160 (``work3[0]``, ``work2``, ``u_eq.acc_i[23]``)
   * - radix-4, next angle registered
     - shift repair stopped at -2.462
     - under 95%
     - -0.604
   * - reset tree, held
     - -0.116
     - 95.60%
     - not reached
   * - reset tree, free, tile decap 3.5%
     - +0.083
     - under 95%
     - -0.204 to -0.141 (``start_index_q[23]`` of both channels)
   * - own adder per channel, tree free, tile decap 3.5%
     - -0.118 (shift from -3.19 ns, the tree taken apart)
     - 95.67%
     - not reached
   * - tree held, tile decap 3.5%
     - +0.069
     - 95.14%
     - not reached
   * - the same with the bound at 96%
     - +0.069
     - 98.7% of the rows after decap, 469 tracks over
     - -1.538
   * - longest search
     - +0.016 (tile decap 3.5%), +0.029 (4.1%)
     - 95.51% and 95.57%
     - not reached
   * - longest search, decap array 2.0% (release 1.4)
     - +0.065
     - under 95%
     - -0.033 to +0.034, hold +0.101

The last run repeated to the figure in a second build from the committed
files.
