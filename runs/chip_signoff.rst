Chip's whole sign-off on the signed-off partition
==================================================

With the partition signed off at commit 60591a2, the chip's whole run at
commit d9f989f read the partition's report on the same GDS and RTL for the
first time. It took the decap by window (see Decap by window on the routed
layouts) and the bench's twelfth run.

::

    PASS  slack        69 of 69 items passed, 62 s
    PASS  ir           2 of 2 items passed, 351 s
    PASS  lvs          26 of 26 items passed, 667 s
    OPEN  mutants      1 of 2 items passed, 997 s
    PASS  drc          3 of 3 items passed, 1889 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/brx_demod: nothing fails under the pending row brx_chip:levels:brx_demod: remove the row
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL brx_chip (not signed off): 27 passed; failed: levels; open: mutants, goals; ...

The partition's own check passed, so the pending row that had kept
``levels`` open failed the run. With the row removed (commit 5b11812), a run
of ``levels`` alone passed (1 of 1 items). Everything else stands as before
the decap by window: the layout's wiring did not change, and the chip's
``drc`` passed on the new GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - before (c56fe72)
     - after (d9f989f)
   * - setup, hold (ns)
     - +0.147, +0.091
     - +0.147, +0.091
   * - static drop, VDD
     - 0.652%
     - 0.652%
   * - lines, branches
     - 97.4%, 96.1%
     - 97.4%, 96.2%
   * - mutants, all
     - 23 of 30 (77%)
     - 23 of 30 (77%)
   * - bench
     - 11 runs
     - 12 runs, 30.3 s of simulation
   * - levels
     - open (partition's mutants)
     - passes
   * - die area
     - 7.78 mm2
     - 7.78 mm2

A second whole run at commit d7d7606, with the row removed, gave SIGNOFF OPEN
with the same figures::

    PASS  lvs          26 of 26 items passed, 774 s
    OPEN  mutants      1 of 2 items passed, 1114 s
    PASS  drc          3 of 3 items passed, 2248 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN brx_chip (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record

The chip stays open on its mutants and the die area.

Whole run on the 7 mm2 die
--------------------------

The chip was laid out on the die of 3388 x 2063 um (6,989,444 um2) with the
partitions of 1359.36 x 589.68 um (their whole run passed first), the spine
of 257.04 um with one queue memory at its west end, the SRAMs of both levels
clocked from early branches, spare clusters along the side corridors and the
decap array (flow of commit eaff3e1). The whole run gave SIGNOFF FAIL on two
rules of the deck, with mutants open as listed::

    PASS  slack        69 of 69 items passed
    PASS  electrical   28 of 28 items passed
    PASS  lvs          26 of 26 items passed
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 5 items passed
          fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
          fail rule/Pad.dR: 79 of 'Min. recommended Pad to EdgeSeal space ...'
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL brx_chip (not signed off): 28 passed; failed: drc; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - 3440 x 2261 um, d7d7606
     - 3388 x 2063 um, eaff3e1
   * - die area (um2)
     - 7,777,840
     - 6,989,444
   * - setup, hold (ns)
     - +0.147, +0.091
     - +1.226, +0.107
   * - static IR drop, VDD at the top
     - 0.652%
     - 0.525%
   * - power at the workload (mW)
     -
     - 133.1
   * - global GatPoly density
     - 16.14%
     - 13.96%

Pad.dR is the deck's recommendation of 25 um between a bond pad and the seal
ring for wedge bonding. The bond pads stand 44 um in, 7.6 um from the seal
ring, which meets the rule Pad.d (7.5 um) for the ball bonding that the
specification assumes. Keeping 25 um costs 35 um of die width and height: the
die would be 3423 x 2098 um (7.18 mm2) with these partitions, and the
partitions cannot lose the height, since their rows end 96.8% full. The
first full pass met Pad.dR with its bond pads 140 um in.

GFil.g is the merged chip's global gate poly density. The strips and the
30 um corridors of the first pass held filler cells, which are rich in poly,
and the partitions' rows now hold logic where they held fill. The top's
front-end fill covers all of its own free area; the 72,600 um2 of poly still
needed would come from front-end fill in the partitions' SRAM halos and core
margins, which the fill script keeps out of the partitions today. Both rules
stay listed (signoff/pending).

Flat timing on both levels' sign-off netlists and SPEF meets in every mode
and corner: func setup +0.172 ns at the slow corner, hold +0.098 ns at the
fast one, shift setup +1.617 ns (make flat-timing, flat timing: PASS).

Poly density from fill under the bond pads
------------------------------------------

The partitions leave no room for front-end fill: their free area, less the
fill's 1.1 um from every cell, is 6,457 um2 in each. Nor does the top: fill
cells in two or more empty rows, given up to the stream's fill, returned less
poly than they held, because the decap array leaves no empty area over 15 um
across (8,029 fill cells, 116,432 um2, removed for 6,460 um2 more fill poly
and 42,000 um2 less cell poly; not kept). The bond pads, 79 of 4,900 um2, draw
no front-end layer, so the fill script (commit 9c3358f) now puts GatPoly
squares of 4.2 um at a 5 um pitch under each of them, 1 um inside the pad's
edge, and no Activ, after the deck's Pad.jR (no device under a pad) and
Pad.d1R (Activ 11.2 um from the pad's opening). The same 600 x 420 um corner
of the old and the new GDS, taken through the deck's front-end and extra rule
files, gave the same markers, all from the cut at the clip's edge.

The chip's drc alone on the new GDS (``signoff run signoff/brx_chip.toml
--only drc``, commit 9c3358f, 30 minutes) then read::

    GatPoly    Density % = 17.31%  [Min = 15.00%]
    Activ      Density % = 39.59%  [Min = 35.00%,  Max = 55.00%]
    FAIL  drc          3 of 5 items passed, 1803 s
          fail pending/rule/GFil.g: nothing fails under the pending row brx_chip:drc:rule/GFil.g: remove the row
          fail rule/Pad.dR: 79 of 'Min. recommended Pad to EdgeSeal space ...'

GFil.g passes (13.96% before), and its pending row is removed (commit
254b423). Pad.dR stays listed.

Pad.dR against the 7 mm2 limit
------------------------------

The requirements keep the previous part's south row of 35 pads, so with
25 um from each bond pad to the seal ring (61.4 um from the die edge to the
bond pad) the die is 35 x 80 + 2 x (180 + 70 + 61.4) = 3423 um wide and may
be at most 2045 um high. The stack is 2 x (61.4 + 70 + 180 + 18) for the
ring, the 257.04 um spine and two partition rows, which leaves each
partition about 565 um instead of 589.68 um. At 1359.36 x 565 um the
partition's rows shrink by about 34,000 um2 to about 492,000 um2, while the
routed partition holds 509,320 um2 of standard cells without fill (96.8% of
today's rows). Pad.dR at 7 mm2 therefore needs the partition's cells cut by
about a tenth, which is an architecture change with its own review, and it
was not begun. Moving the bond pads 17.4 um over the pad cells is no way out
either: the output pad cells draw Activ from 6 um and GatPoly from 8.4 um
inside their outer edge, which would put devices under the pad (Pad.jR).
The row stays listed, and the specification assumes ball bonding, for which
the deck's Pad.d (7.5 um) holds.
