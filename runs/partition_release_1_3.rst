Partition re-implementation for setup margin and decap
======================================================

Release 1.2's partition signs off with +0.189 ns of setup at the slow corner,
and 764 of its 5,269 windows of 100 um hold under 4% of their logic area in
decap, the lowest 2.61% (``layout-brx_demod-decap-windows``). The worst paths
run from the equalizer's operation select (``u_eq.op[2]``, ``u_eq.turn[1]``)
into the lane products (``g_lane[*].u_lane.re`` and ``.im``). We tried to take
the select off those paths in the RTL and to spend the margin on decap, with
the abstract, the top and every other target as released. Neither closed, so
main keeps release 1.2's ``rtl/demod/`` and partition flow, and release 1.2
stays current.

All runs below are the partition flow from synthesis to the final database,
four threads, on release 1.2's flow unless the row says otherwise. Setup and
hold are the routed repair's own figures at the end of its ECO stage, with
sign-off's RC scales. Where sign-off's timing ran on the same layout (``signoff
run signoff/brx_demod.toml --only slack``), its figure follows. The flow's
figure read 0.06 to 0.14 ns below sign-off's on the four layouts that had
both. Windows, row fill and decap come from ``make demod-check-layout``.

The RTL
-------

Sign-off's worst path at release 1.2 takes 1.28 ns from ``u_eq.op[2]``'s
output to the lane operand, through inverters and buffers that fan the select out to
every lane's multiplexers, and 5.1 ns in the product and its sum. Two
variants of ``brx_eq.sv`` were built to be cycle-exact at the ports. The
equalizer's unit testbenches passed on both, at all lane counts, and failed
on a variant with the shifted line word left out:

- Copies: each operand of each lane, in phase and quadrature apart, reads its
  own copy of the filter, square and channel bits and of ``turn``, loaded
  from ``op_next`` and ``turn + 1`` on the edge that loads ``op`` and
  ``turn``. That adds 24 flops.
- Re-timed line word: on top of the copies, each lane's delay line word is
  read a cycle early, from the line as it will stand after the edge (moved
  on where its channel shifts or ``test_mode`` is high), so only the live
  bit and the square select stand between register and product. That adds
  60 flops over release 1.2.

Synthesis times the four lane products as follows:

.. list-table::
   :header-rows: 1

   * - RTL
     - operands arrive (ns)
     - sums leave (ns)
     - built
     - cells, area with SRAMs (um2)
   * - release 1.2
     - 2.221
     - 6.918
     - for speed, 10,693 um2 each
     - 25,512, 629,076
   * - copies
     - 1.972
     - 6.730
     - for speed, 10,637 um2 each
     - 25,584, 630,176
   * - re-timed line word
     - 1.326
     - 6.890
     - small, 10,424 um2 each
     - 25,787, 633,059

The products take the same area however much time they get, so the gain did
not come back as area. After layout it did not come back as slack either:

.. list-table::
   :header-rows: 1

   * - run
     - RTL, seed
     - setup, flow / sign-off (ns)
     - hold, flow (ns)
     - windows under 4%, lowest
     - rows at the end
     - repair, hold buffers
   * - A
     - release 1.2, 1
     - +0.053 / +0.189
     - +0.117
     - 764, 2.61%
     - 97.5%
     - 5,146, 40
   * - D
     - release 1.2, 2
     - +0.167
     - +0.110
     - 634, 2.72%
     - 97.4%
     - 4,607, 91
   * - B
     - copies, 1
     - -0.007 / +0.074
     - +0.091
     - 1,832, 2.57%
     - 98.9%
     - 5,480, 263
   * - C
     - copies, 2
     - +0.130
     - +0.100
     - 1,157, 2.96%
     - 98.5%
     - 5,387, 86
   * - E
     - re-timed, 1
     - stopped at global routing
     -
     -
     -
     -
   * - F
     - re-timed, 2
     - -0.616
     - +0.095
     - 1,613, 2.77%
     - 99.1%
     - 4,276, 247

The router left no DRC violation in any run that finished. Seed is the
placement seed (``PLACE_SEED``), which we changed only to see how far a
netlist's slack moves with its placement.

The copies ended 0.04 to 0.06 ns below release 1.2 at both seeds. After the
repairs the partition's worst paths form a wall: at run B, 26 register groups
end within 0.4 ns of the worst, among them the lane products, the derotator's
phase, the estimator's work registers, the correlator's sums, a ring
buffer's read and the tap updates. The repairs bring each of them to about
the same slack in rows that end 97 to 99% full, so the select's fan-out was
only the first of many. Run B also failed sign-off's recovery check in shift
mode, by -0.408 ns from ``core_rst_n`` to ``u_acq.u_corr.fetch_index[1]``.
The re-timed line word took the lane products off the wall, but its 60 flops
(3,800 um2) pushed the rows over the electrical repair's 95% bound at global
routing with seed 1, and with seed 2 they left the derotator, the filter sum
and the tap updates up to 0.62 ns short.

The decap
---------

An array of decap cells goes into the empty rows before placement, a pass by
tile of 50 um fills gaps after placement and after the tree, and a pass by
window fills the gaps that no Metal1 wire crosses after routing. The windows
short of 4% lie where the rows end full: at run A the short windows hold a
median of 20 um2 of free row, against deficits of up to 80 um2.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, flow / sign-off (ns)
     - hold, flow (ns)
     - windows under 4%, lowest
     - decap share
     - rows at the end
     - repair, hold buffers
   * - G
     - copies, array at 4.2% of the free rows
     - -0.655 / -0.539
     - +0.105
     - 0, 4.11%
     - 4.99%
     - 99.3%
     - 5,390, 210
   * - H
     - copies, array at 4.05%, no passes by tile, synthesis at high effort
     - -0.855 / -0.790
     - +0.103
     - 15, 3.89%
     - 4.51%
     - 99.2%
     - 5,256, 419
   * - I
     - copies, array at 3.3%
     - stopped in the routed repair, rows over 95%
     -
     -
     -
     -
     -
   * - J
     - release 1.2, array at 3.0%
     - stopped at global routing, rows over 95%
     -
     -
     -
     -
     -
   * - K
     - release 1.2, array at 3.3%
     - -0.379
     - +0.096
     - 517, 3.29%
     - 4.61%
     - 98.4%
     - 5,306, 91
   * - L, M
     - release 1.2, a window pass before global routing that puts decap at
       each short window's widest gaps and lets the detailed placement move
       the neighbours aside, at 4.3%
     - stopped: in the routed repair (rows over 95%), and with the bound at
       97% at global routing (12 overlaps after the antenna diodes)
     -
     -
     -
     -
     -
   * - N
     - release 1.2, the repair's bound at 97%
     - +0.053
     - +0.117
     - 764, 2.61%
     - 4.81%
     - 97.5%
     - 5,146, 40

The router left no DRC violation in G, H, K or N.

An array that gives every window its 4% must leave every window's logic
under 96% of its rows. With the partition's logic at 95% of all its rows,
that is a density the placer must hold everywhere, and it cost the routed
partition 0.4 to 0.8 ns of setup (G, H). Setup fell by 0.3 to 0.55 ns for each
point of the array's share (A, K, G). Run H shows the hold buffers and the
shift-mode reset paths suffering too: 419 hold buffers, and 2,450 of 3,553
flops past their recovery bound by up to 2.01 ns through the test bypass. The
window pass before routing (L, M) found free area for 394 cells, 2,859 um2,
and 1,235 windows had none to give. Every window at 4% with setup met needs
about 2% of the rows more than the logic leaves, which only a smaller
netlist or a larger outline can give. The abstract fixes the outline, and no
change of the RTL that keeps every port cycle-exact took area off (synthesis
merged 5 registers of 3,529 when allowed to, 984 um2).

What was read and what was not
------------------------------

- Sign-off's slack was run on B, G and H, and on A at its release. The
  other rows carry the flow's figure only.
- The worst paths of each run and the short windows' positions, free area
  and deficits were read. The layout pictures of these runs were not drawn.
- No sign-off run other than slack, and no top, was built on any of these
  partitions.
- The equivalence checker proved the copies equal to release 1.2's RTL, on
  ``brx_eq`` in 5 s and on the whole partition in 9 s, with registers free
  and the copies joined into their original by a synthesis that merges equal
  registers. With the copies kept apart, as the flow keeps them, it found no
  partner for them and gave no answer. For the re-timed line word it gave no
  answer in 900 s: a read a cycle early is no copy of any release 1.2
  register. A copy of lane 1's channel select loaded inverted was found not
  equivalent in 7 s. The scripts of these proofs were scratch and are not
  kept, since the RTL stays as released.
