Decap by window on the routed layouts
=====================================

The layout check reads decap in every 100 um window on a 10 um step. After
the partition's decap array and the top's tile passes, both routed layouts
still had windows without decap or under 4% of their logic area (layout
check of commit 089c617)::

    FAIL decap in every window: 159 of 8667 windows of 100 um on a 10 um step hold logic and no decap,
    target none; the worst at (2050, 1130) um holds 1114 um2 in 93 logic cells and 0 decap cells

At the top, the buffers of the later repairs and the spare clusters' ties
came after the last decap pass, and took its gaps in the spine. In the
partition, the rows along the SRAM pin fronts were full.

We added one more step to the final stage of each level. It walks the
windows in order and tops each one up to 4.5% of its logic area with
``sg13g2_decap_4`` cells, from the gaps in its own bins. A gap is taken only if
no signal shape on Metal1 in that row comes within 0.2 um of it, since the
decap cell's Metal1 fills most of its outline, and never in the placement
bands in front of the SRAM pins. No wire moves, so the step needs no routing
and leaves timing as it was. The partition's LEF and timing views came out
byte for byte the same.

.. list-table::
   :header-rows: 1

   * - level
     - windows without decap
     - windows under 4%
     - decap share
     - cells added
   * - top, before (089c617)
     - 159
     - 298
     - 7.04%
     -
   * - top, after (ae238d9)
     - 16
     - 91
     - 7.29%
     - 107
   * - partition, before (089c617)
     - 5
     - 889
     - 4.84%
     -
   * - partition, after (ae238d9)
     - 5
     - 878
     - 4.98%
     - 94

At the top, the 16 windows left each hold 3 to 9 logic cells in their top
10 um, in the spine's lowest row between x = 2180 and 2620 um, where the
partitions' antenna diodes fill the gaps. In the partition, only 1,449 gaps of
a decap cell's width are clear of Metal1 in the whole layout, so most of its
short windows could take nothing. Its 5 windows without decap hold 3 cells
each in the band in front of the tap table's pins, where the detailed
placement check takes no fixed cell. Both stay in the pending list.

The sign-off ``drc`` of the partition passed on the new layout (3 of 3
items, 727 s), as did its ``lvs``.

Decap array by window before placement
======================================

The windows left short above all lay where the rows fill up after the
decap went in. In the partition, the array of one cell every 60 um gave
3.2% of the row length, and the hold buffers then filled the rows in front
of the SRAM pins, so the later passes found no gaps there. The five windows
without decap each held a few cells in the short stretch of row beside an
SRAM pin band, which the array skipped. The top had no decap at all until
global routing, by which time the tree and the repairs had filled the
spine's lowest row.

The pin bands themselves hold no cell at any stage. They are placement
blockages of 50% density, but the detailed placer takes a blockage as
closed whatever its density: a fixed cell under one fails the placement
check (DPL-9532), and a movable one is moved out. No logic stands there
either, so a window over a band needs decap only for the logic beside it.
Opening the bands would take a soft blockage in the floorplan, which also
lets the placer pull input buffers into them.

We now place the decap at both levels on the empty rows, before global
placement:

- a ``sg13g2_decap_4`` cell near every point of a staggered grid in each
  row, moved to the nearest free site where a blockage or a macro is in the
  way, so that the rows beside the pin bands get theirs,
- then, window by window on the layout check's 100 um window and 10 um
  step, more cells until each window's decap holds its share of the row
  area still free there. That area bounds the logic that can ever stand in
  the window, so the share holds whatever the placer, the tree and the
  repairs add.

Rows, macros and blockages are found from the database. The passes after
placement and after routing stay as they were. In the partition, the tile
passes now aim at the array's 4.3%, so they take few gaps from the tree and
the hold buffers.

Both levels were run through the final stage on the snapshot's inputs
(netlists and floorplans of commit e6e8873), the top with the partition's
views of that snapshot. The figures
below come from the layout check::

    PASS decap in every window: 0 of 5588 windows of 100 um on a 10 um step hold logic and no decap, target none;
    the worst at (943, 164) um holds 4854 um2 in 228 logic cells and 28 decap cells
    PASS decap share by window: 0 of 5588 windows with logic hold under 4% of its area in decap, target none; the
    lowest, 4.19%, at (943, 164) um

.. list-table::
   :header-rows: 1

   * - level and stage
     - windows without decap
     - windows under 4%
     - lowest window
     - decap share
   * - partition, placed, before (e6e8873)
     - 4
     - 499
     - 0.00%
     - 5.01%
   * - partition, placed, after (205eb35)
     - 0
     - 0
     - 4.34%
     - 5.34%
   * - partition, clock tree, before
     - 4
     - 789
     - 0.00%
     - 4.74%
   * - partition, clock tree, after
     - 0
     - 0
     - 4.22%
     - 5.03%
   * - partition, routed, before
     - 5
     - 889
     - 0.00%
     - 4.84%
   * - partition, routed, after
     - 0
     - 0
     - 4.19%
     - 5.01%
   * - partition, final, before
     - 5
     - 878
     - 0.00%
     - 4.98%
   * - partition, final, after
     - 0
     - 0
     - 4.19%
     - 5.09%
   * - top, placed, before (e6e8873)
     - 8,465
     - 8,465
     - 0.00%
     - 0.00%
   * - top, placed, after (0235050)
     - 0
     - 0
     - 5.33%
     - 17.72%
   * - top, clock tree, before
     - 8,742
     - 8,742
     - 0.00%
     - 0.00%
   * - top, clock tree, after
     - 0
     - 0
     - 4.43%
     - 15.92%
   * - top, global routing, before
     - 159
     - 298
     - 0.00%
     - 7.04%
   * - top, global routing, after
     - 0
     - 0
     - 4.44%
     - 14.83%
   * - top, final, before (ae238d9)
     - 16
     - 91
     - 0.00%
     - 7.29%
   * - top, final, after (0235050)
     - 0
     - 0
     - 4.44%
     - 14.83%

The partition's array holds 3,395 cells (24,640 um2, 4.46% of the free
rows), and its final layout 25,358 um2 of decap against 25,053 um2 before.
The top's array holds 5,990 cells (43,473 um2). Its share is high because
its rows are less than half full outside the spine, and the array has to
serve every window that logic could take.

Timing and routing
------------------

Decap that stands in the rows before the placer costs setup slack where the
rows fill. An array of 4.8% of the row length, without the windows, took the
partition's sign-off setup slack to -0.556 ns, and arrays of 4.95% to 5.84%
of the free rows gave -0.266 to +0.093 ns over five runs. We therefore kept
the array near the least that the windows need (4.46% of the free rows) and
let the tile passes aim at the same share. The spread from one placement seed
to another is as large as any of these differences at this outline, so the
old and the new flow were each run with three seeds. Sign-off slack (the
worst of all modes and corners, from ``signoff run --only slack``):

.. list-table::
   :header-rows: 1

   * - flow
     - seed 1 setup, hold (ns)
     - seed 2
     - seed 3
   * - 60 um array and tile passes (e6e8873)
     - +0.129, +0.097
     - +0.303, +0.106
     - -0.229, +0.091
   * - array by window, 4.3% (205eb35)
     - +0.234, +0.090
     - +0.234, +0.089
     - -0.595, +0.104

Seed 3 misses in both flows: the old one on a path into the tap table, the
new one on the shift mode's reset recovery (-0.595 ns) and by 0.022 ns on a
tap table read path. Seed 1 of commit 205eb35 also passed ``routing``,
``antenna`` and ``electrical``, with no router violation.

At the top, the flow's own figures after global routing are -21.71 ns for
setup (the same scan output path as before, -21.69 ns) and +0.07 ns for
hold, against +0.10 ns before, with an overflow of 726 tracks against 1,087.
The detailed routes have no router violation, and the flow reads +1.25 ns
for setup and +0.07 ns for hold on them, against +0.83 ns and +0.10 ns
before. The final window pass found only 2 windows under its 4.5% and added
no cell.
The partition's thinner array (48.96 um, 4.3%) stopped the top's global
routing in one run: a read path from the descriptor queue's SRAM came out
2.2 ns short, and the test-mode hold repair then took 4,501 buffers into the
spine. With that array, a second seed and a tile share of 4.3% each routed,
so the top keeps the denser array.

Not run: the partition's DRC and LVS decks and its whole sign-off run, and
every sign-off check of the top, whose slack above is the flow's own.

On the 7 mm2 die's layouts
--------------------------

The same procedure on the 1359.36 x 589.68 um partition, whose rows end 97%
full, lifted every window of the routed partition over 4% at an array of
4.5% of the free rows (pitch 48.96 um), but the routed partition then missed
setup by 0.82 ns at the routed gate. At 3% (pitch 72 um) it met by
+0.055 ns at the gate and +0.173 ns at sign-off, and windows under 4% came
back (layout check of the final layouts of the partition's sign-off record):

.. list-table::
   :header-rows: 1

   * - level
     - windows without decap
     - windows under 4%, lowest
     - decap share
   * - partition, array 4.5% of free rows
     - 0 of 5,386
     - 0, 4.22%
     - 4.92%
   * - partition, array 3% (kept)
     - 0 of 5,386
     - 309, lowest 3.18%
     - 5.03%
   * - top, array 4.5%, spare clusters along the corridors
     - 0 of 8,934
     - 0, 5.42%
     - 11.66%

Every window with logic holds decap at both levels, and the partition's
windows under 4% stay listed with their count (pending row
``layout-brx_demod-decap-windows``). At the top, the spare clusters along the
side corridors take the place of the array's cells there, and the final
window pass tops those windows up.
