Partition floorplan capacity
============================

The partition's rows lost 72,000 um2 of the 494,483 um2 beside the SRAMs to
the macro keep-outs: a halo of 20 um on every side of each SRAM, and a band of
30 um at half density in front of its pins. We sized both again from what the
routes near the SRAMs use.

What the SRAMs need
-------------------

Each SRAM has all its signal pins on one long edge, on Metal2, 186 on a ring
buffer and 348 on the tap table, at about 2.2 um pitch. Its other long edge
lies on the core edge, so only the pin edge and the two short sides face
cells. The supply pins run upright on Metal4 over the whole macro, and the
grid crosses them with Metal5 straps inside the macro's own outline, so they
need no room outside it.

We routed the RTL of commit ad81751 in the enlarged outline of 1335 x 880 um
(Partition placement, Diagnostic placement in an enlarged outline), once with
the old keep-outs and once with the new ones, with the flow of commit
e3569e7. In the run with the old keep-outs we measured the signal wires in
strips of 2 um in front of each pin edge. The pins leave on Metal2 at 10 to
18% of its tracks, straight through the halo. Metal3 and Metal5 carry the
sideways fan-out, and only close to the edge:

.. list-table::
   :header-rows: 1

   * - distance from the pin edge
     - Metal3, ring west
     - Metal3, ring east
     - Metal3, tap table
     - Metal5, ring west
   * - 0 to 2 um
     - 43.7%
     - 32.3%
     - 36.6%
     - 41.7%
   * - 2 to 4 um
     - 53.0%
     - 50.1%
     - 26.9%
     - 37.2%
   * - 4 to 6 um
     - 30.2%
     - 12.8%
     - 10.6%
     - 13.4%
   * - 6 to 8 um
     - 11.9%
     - 16.8%
     - 13.5%
     - 0.3%
   * - 8 to 10 um
     - 5.3%
     - 3.6%
     - 11.3%
     - 0.0%

From 10 to 20 um the strips average 4 to 11% on Metal3 and 6 to 16% on
Metal5, the through traffic that the rows beyond carry too. The placer left
the 30 um band empty at that density, and put the hold buffers of the SRAM
inputs 50 to 80 um from the pins. Beside the short sides the halo carried
only upright wires passing the macro, which the rows can carry as well.

Keep-outs
---------

The rows now stop 8 um short of a pin edge (9.0 to 9.7 um once the rows are
cut on their 3.78 um grid), a band of 10 um beyond stays at half density for
the hold buffers and the routes into the pins, and the short sides keep 5 um
for the cells' pin access beside the macro wall. The floorplan check holds the
settings to at least 8, 10 and 2 um.

.. list-table::
   :header-rows: 1

   * - figure
     - 20 um halo, 30 um band
     - 8 um at the pins, 5 um at the sides, 10 um band
   * - rows outside the halos (um2)
     - 446,754
     - 475,805
   * - placeable, bands at half (um2)
     - 422,488
     - 467,716
   * - trial: global-route overflow over the adjusted capacity, after repair
     - 139 tracks on 130 edges
     - 118 tracks on 110 edges
   * - trial: setup WNS and TNS after routing, flow estimate (ns)
     - -0.32, -1.39
     - 0.23, 0.00
   * - trial: hold WNS after routing, flow estimate (ns)
     - 0.10
     - 0.10
   * - trial: router DRC violations
     - 0
     - 0

The row areas are those of the real outline. Both trials routed clean. The
overflow is counted against the capacity that the layer adjustments leave,
with free tracks on every such edge. Each setup figure comes from one draw of
the placement, so we take from it only that the smaller keep-outs cost no
timing. The real outline's own
placement and routing confirm these keep-outs in the runs table, once the
RTL fits.

What fits
---------

In the 695 um trial (Partition closing steps) the cells filled 74% of the
placeable rows at global placement and routed clean, with 0.05 ns of setup in
hand, after the tree, repairs, decap and spares had brought them to 81% of the
core beside the SRAMs. At the same share the partition's 467,716 um2 of rows
take about 346,000 um2 of cells at global placement, scan flops and port
buffers included. This is an estimate from one trial; the RTL of commit
e6ebf07 brought 472,150 um2.
