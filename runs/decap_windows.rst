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
