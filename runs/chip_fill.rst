Chip fill
=========

The chip's GDS is the router's DEF streamed with the cells', pads', SRAMs'
and partitions' layouts and the kit's seal ring, and the top adds its fill in
its own cell (``flow/chip/fill.py``). The partitions bring no fill of their
own. In the chip's first whole run of sign-off (Chip's first whole
sign-off), drc failed only on that fill: 3,444 GFil.j markers, the global
Metal2 density under 35% (M2.j), and 21 and 4 windows of 800 um under 25%
Metal2 and Metal3 coverage (M2Fil.h, M3Fil.h).

Causes
------

The old fill placed Activ squares and GatPoly bars on two unrelated grids in
the same free area, so poly fill ended over Activ fill wherever the two
overlapped in part. GFil.j asks 0.18 um of end cap. Removing the overlap alone
does not serve, because the cells bring only 10.9% of GatPoly and the fill
must lift it over the global 15% (GFil.g). The old fill reached 15.1%.

The metal fill kept out of the partitions on every layer, and the partitions
cover 44% of the die. Their own metal covers 20% of their area on Metal2, 26%
on Metal3, 23% on Metal4 and 17% on Metal5, so every 800 um window lying
mostly over a partition fell under 25%. The chip's Metal2 came to 27%
against 35%, and the top's Metal2 fill outside the partitions (5 x 2 um
shapes at 1.2 um spacing) could not make up the difference. On the old fill
the kit's density run also finds Metal4 and Metal5 windows under 25% (table
below), which the first whole sign-off did not list.

Fix
---

Only the fill script and the fill's variables in ``flow/chip.mk`` changed.

- Each Activ fill square (3.4 um) carries two GatPoly bars of 4.2 x 1.7 um,
  which overhang it by 0.4 um on every side, in one 5 um cell. Strips too
  narrow for the cell take 1.4 um GatPoly squares alone.
- The top fills the partitions' Metal2 to Metal5 around their shapes. Its
  front-end fill still keeps out of them, as do Metal1 and the top metals.
- The gaps between the partitions' wires are mostly a few um wide, too narrow
  for any grid. There the free area itself becomes the fill: it is opened to
  1 um, cut into pieces of at most 5 um at the least spacing of 0.42 um, and
  a piece that still breaks the width or spacing where two corners meet is
  dropped. Metal2 and Metal3 are filled this way throughout the partitions.
  Metal4 and Metal5 take the grid first and gap fill only where it leaves
  room, which keeps their global density well under the 60% limit.
- The grid's shapes run along each layer's routing direction (2 x 5 um on
  Metal2 and Metal4, 5 x 2 um on Metal3 and Metal5), at 0.6 um spacing on
  Metal2 and 0.8 um on Metal3. The grid starts half a spacing in from the
  die's corner, so that no grid shape touches a tile's edge. A first trial
  without that offset left 1,208 Metal2 to Metal5 filler spacing markers
  (MnFil.b) at 0.21 um along the tile edges.
- The kit's macros keep out only the metals they draw, so Metal5 and the top
  metals are filled over the SRAMs (which draw up to Metal4). The SRAMs inside
  the partitions keep their area as the top's do.

The fill runs in tiles on four threads (``CHIP_FILL_THREADS``). It took
1 min 47 s in all, where the old script's steps took 3 min 23 s. The first
version (commit 3718237) read each tile's box after the tiling had freed it,
so in some runs the corner tile's gaps went unfilled: the GDS that the
figures below were measured on lacks 202, 292, 253 and 250 gap pieces on
Metal2 to Metal5 there (under 0.05% of the die each). Commit 67446fb keeps a
copy of the box, and runs on one and four threads then give the same fill.

Results
-------

The first column gives sign-off's figures from the run recorded in Chip's
first whole sign-off. The other two are on the routed chip of commit 5fc7d59, with
the old fill and with the fill of commit 3718237. There, GFil.j and the other
filler rules come from a KLayout run of those rules alone with the kit's
values, and the window counts from the kit's ``run_drc.py
--density_only``. The deck prints a density only where a rule fails, so the
other percentages are our own count, which gives the deck's 27.3% for the old
fill's Metal2.

.. list-table::
   :header-rows: 1

   * - rule
     - first whole sign-off
     - old fill, 5fc7d59
     - new fill, 5fc7d59
   * - GFil.j
     - 3,444
     - 3,444
     - 0
   * - other filler rules (AFil, GFil, MnFil, TMnFil)
     - 0
     - 0
     - 0
   * - M2.j (global Metal2 at least 35%)
     - 1
     - 1 (27.3%)
     - 0 (41.3%)
   * - M2Fil.h (800 um windows under 25%)
     - 21
     - 20
     - 0
   * - M3Fil.h
     - 4
     - 0
     - 0
   * - M4Fil.h
     - not listed
     - 10
     - 0
   * - M5Fil.h
     - not listed
     - 17
     - 0
   * - GFil.g (global GatPoly at least 15%)
     - 0
     - 0 (15.1%)
     - 0 (16.1%)

The global densities with the new fill are Activ 39.2%, GatPoly 16.1%,
Metal1 41.8%, Metal2 41.3%, Metal3 51.9%, Metal4 50.5%, Metal5 54.1%,
TopMetal1 42.8% and TopMetal2 50.6%. By our own count of the same windows,
the emptiest holds 32.0% of Metal2 and the fullest 60.3% of Metal5, against
the limits of 25% and 75%, where the old fill's emptiest held 18.0%. The
density runs took 16 to 18 minutes on two to four threads.

``signoff run signoff/brx_chip.toml --only drc -j 4`` on the new fill
(25 min 55 s) gave::

    PASS  drc          3 of 3 items passed, 1554 s
            note: black boxes, not checked inside: brx_demod (passed in build/signoff/brx_demod/report.json)
            note: not counted: 950 markers inside black boxes, where a bond pad meets its I/O cell (...)

The run before it (26 min 53 s, same GDS) had failed only on the pending
row, which it asked to remove. Both ran the kit's main and extra rules (863
rules) and its density rules. A ``--only lvs`` run on the same GDS passed
(26 of 26 items, 5 min 37 s), so the fill over the partitions shorts none of
their metal. Both runs were on the fill of commit 3718237. A third ``--only drc``
run on the fill of commit 67446fb passed as well (3 of 3 items, 24 min 47 s).
LVS was not run again on that fill.

Not checked
-----------

- Timing with the fill. The partitions' Metal2 to Metal5 now carry floating
  fill 0.42 um from their wires, which adds coupling capacitance that neither
  level's extraction sees, since both extract from the DEF. It has not been
  estimated.
- The deck's own marker files hold markers inside the black-boxed partitions
  that sign-off does not count: Metal2 to Metal5 minimum area (M2.d 1,568,
  M3.d 522, M4.d 96, M5.d 2), M2.a 8, M2.b 60, M4.a 8 and NW.b1 390. None of
  them lies within 0.5 um of fill, and they are on drawn layers that the fill
  does not touch. The partition's own run passed the same rules on the same
  GDS. No run of the deck on the old fill of commit 5fc7d59 was made to
  compare.
- The old fill of commit 5fc7d59 went through the density run and the
  filler rules only, not through the whole deck.

On the merged main line at commit b54bf0c's flow, with the corner tile's
fix, the chip's GDS was streamed and filled again and sign-off ran its drc and
lvs checks on it::

    PASS  lvs          26 of 26 items passed, 420 s
    PASS  drc          3 of 3 items passed, 1536 s
