Partition closing steps
=======================

The flow now places spare clusters and decap cells, repairs antennas, fills
the rows and streams the GDS. We tried these steps on the RTL before it fits
the partition's outline, in taller outlines of the same width, with the
macros, pins and grid placed by the same scripts.

Decap
-----

The decap cells first went in after the repairs at global route, into the
gaps of each 50 um tile until they held 5% of its cells' area. In an outline
of 1335 x 695 um, where the RTL of commit b7dc7ce fills 74% of the rows at
global placement as the cut RTL will fill the partition's own, the rows in
front of the tap table's pins were full by then:

::

    decap cells: 3173, 23028 um2; 633 more were wanted where the rows are full
    FAIL decap spread: 6 of 227 squares of 100 um full of logic have no decap, such as at (750, 200)

The hold buffers of the table's data inputs fill those rows after the clock
tree. The decap cells now go in at detailed placement, ahead of the tree,
and the placer keeps them where they are, as it keeps fill.

.. list-table::
   :header-rows: 1

   * - figure
     - decap after the repairs
     - decap at detailed placement
   * - decap cells, area (um2)
     - 3,173, 23,028
     - 3,520, 25,547
   * - squares of logic without decap
     - 6 of 227
     - 0 of 227
   * - global-route overflow after repair
     - 76 tracks on 71 edges
     - 42 tracks on 42 edges
   * - setup WNS after routing, flow estimate (ns)
     - 0.11
     - 0.05
   * - router DRC violations
     - 0
     - 0

Both runs used the flow of commit 494c4f5 but for the decap step. The decap
share came to 4.87% of the cells' area at the end.

Spares, antennas and sign-off's timing
--------------------------------------

The spare clusters stand on a grid of 7 x 3 points in the partition's
outline, 190 um apart, each point moved to the nearest row where it falls on
a macro. In the 695 um outline they held 504 cells, 1.46% of the instances at
the end, and no cell lay farther than 116 um from one. Antenna repair after
global routing found one violation in the 880 um trial with the new
keep-outs and none in the others, and the detailed routes had no antenna
violation.

On the RTL of commit ad81751 in the 880 um outline (Partition floorplan
capacity), with the shift constraints that leave scan_en free, sign-off's
slack and electrical checks passed on the filled DEF: setup slack 0.313 ns,
hold slack 0.130 ns. The floorplan check's new items failed, as they must,
on a DEF without decap and spares, with halos that cells had entered, and
with a pin-edge halo of 6 um.

GDS
---

The GDS is streamed by KLayout from the final DEF, with the platform's layer
map and the cells' and SRAMs' own layouts, so the pins carry their labels on
the text layers. The reader drops without an error the wires of a layer that
the map does not give, so the stream stops when a routed layer of the DEF is
missing from its output; it stopped so on a copy of the map without Metal3.
The kit's DRC deck, without its extra and density rules,
ran on the 695 um trial's GDS in ten minutes on four cores. Its only
violated rule is metal1_pin_Offgrid, with 1,536 markers, all in the cell
coordinates of the 512x64 SRAM's own layout from the kit, so nothing that the
flow draws breaks a rule, M1.b among them.

Not done
--------

The kit's LVS deck has not run on the streamed GDS, and the trials' outlines
are not the partition's.
