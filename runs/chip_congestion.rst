Chip congestion
===============

The chip's global route overflows in the spine beside the two
descriptor-queue memories, and the router's detours then spill over the
partitions, whose abstract blocks every layer up to TopMetal1. We placed the
RTL of commit db913ce (184,174 um2 of cells in synthesis, 2,413 flops) with
the flow of commit ec4a9a2 (``make chip-place CHIP_RTL_COMMIT=db913ce``) and
judged each change at the trial global route that ends the placement.

Baseline
--------

The top's cells come to 236,151 um2 after scan and repair, 49.6% of all rows
and 78% of the spine's 301,000 um2 of rows. Setup slack at placement is
+0.28 ns. The report lines::

    busiest x 1410.32 um: 503 nets on 121 Metal3 and 357 Metal5 tracks, 105.2%
    8% of the die asks for more than detailed routing can fill, up to 463% near (1670.4, 1094.4) um.
    With 44719 tracks over 115% and 20173 gcell edges short of free tracks

A map of the congestion report shows the overflow around both queue
memories and in the strip under them, with horizontal detours over the four
partitions on each side of the channel mouths. The corridors and channels
stay nearly clear. The tightest spot is the upper channel's mouth, a 30 um gap
between the two queue memories through which the cells that the placer puts
in the upper channel reach the spine. With no track reserve on any layer the
global route still leaves 8% of the die over capacity (20,816 tracks of
overflow in all), so the overflow is not the router's reserve.

Cause
-----

A cut through a queue memory offers 496 horizontal tracks: 121 on Metal3 in
the 51 um strip under the memory and 375 on Metal5 over it. Between the two
partition port windows (x 1265 to 2174 um) every such cut must carry all
nets that join one side's partitions to the other side or to the top's
logic. The partitions' pins take 347 nets on the west side and 342 on the
east. Of these, about 180 are broadcast to all four partitions (descriptor,
sample and register bus) and cross once each, and each partition has about
95 pins of its own (results, read data, preamble lookup, hand-shakes), of
which two partitions' worth, about 190, cross to the unit that serves them.
The crossing that no placement avoids is therefore about 370 nets, 75% of
the tracks, before any of the top's own wiring, pin access or the clock tree.
With three memories in the spine and only two slots at its ends free of
partition pins, one memory at least stands between the windows, so moving
the memories does not raise the narrowest cut.

Changes tried
-------------

.. list-table::
   :header-rows: 1

   * - change
     - busiest cut (nets)
     - die over capacity
     - tracks over 115%
   * - baseline
     - 503
     - 8%
     - 44,719
   * - registers and their logic held in three zones (west: sample units;
       centre: queue, scheduler, BIST; east: registers, SPI, output path)
       for the first placement
     - 566
     - 11%
     - 58,398
   * - strip under the queue memories held to 40% density
     - 411
     - 12%
     - 66,719
   * - channels closed to cells
     - 693
     - 9%
     - 47,341
   * - channels, corridors and pad-ring strips closed to cells
     - 673
     - 10%
     - 54,726
   * - channels closed and the strip under the queue memories held to 50%
     - 779
     - 15%
     - 70,372
   * - TopMetal1 straps at twice the pitch
     - 522
     - 8%
     - 45,787

The zones move the registers where the data flow puts them, but the logic
between them cannot follow into a region of which it is no member, and the
placer then wires it across the centre. Emptying the strip under the memories
lowers the busiest cut, but the displaced cells go to the channels and
corridors and their nets overflow there. Closing the channels, corridors and
strips keeps every cell in the spine at 78% and leaves setup at -0.89 ns.
Halving the TopMetal1 straps, whose via stacks cut the Metal3 and Metal5
tracks at each rail, leaves the overflow as it was. None of these is kept.

Nets taken out
--------------

To weigh the two sources of demand, we disconnected nets in copies of the
placed database and ran the same trial global route on what remained. These
are measurements only, not layouts.

.. list-table::
   :header-rows: 1

   * - placement
     - nets taken out
     - die over capacity
     - tracks over 115%
   * - baseline
     - none
     - 8%
     - 44,719
   * - baseline
     - result and read-data nets of ``u_demod2`` and ``u_demod3`` (134),
       about what combining each side's two buses would save
     - 7%
     - 38,952
   * - baseline
     - every net on a partition pin but the clock (717)
     - 4%
     - 14,399
   * - channels closed to cells
     - every net on a partition pin but the clock (728)
     - 3%
     - 11,382

Combining each side's buses alone leaves most of the overflow. With no
partition net at all, the top's own wiring still overflows the strip under
the queue memories, where the queue's and the scheduler's logic meets the
memories' pins at 78% of the spine's rows. Both the partition traffic and the
density of the top's logic in the spine must come down.

Spine height
------------

To find the spine that the present top needs, we placed the same netlist with
the partitions' abstract cut down in height, its pins kept on the spine edge,
and the rows moved apart to match (a change to the floorplan for this
measurement only).

.. list-table::
   :header-rows: 1

   * - partition height (um)
     - spine (um)
     - busiest cut
     - global route
   * - 570, as planned
     - 170
     - 503 nets, 105% of 496 tracks
     - 8% of the die over capacity
   * - 550
     - 210
     - 551 nets, 86% of 640 tracks
     - 4% over, 12,717 tracks over 115%
   * - 540
     - 230
     - 563 nets, 76% of 739 tracks
     - no overflow
   * - 520
     - 270
     - 607 nets, 67% of 907 tracks
     - no overflow

The present top routes in a spine of 230 um, 60 um more than planned, which
the partitions would have to give up in height, or which the top's RTL would
have to save in area and wiring.

Later stages on a taller spine
------------------------------

Since no layout of the planned floorplan gets past global routing, we tried
the later stages on the 230 um spine, with a copy of the flow whose only
change is the spine's edges, RTL db913ce and the clock tree of flow bcad269.
The partitions remain empty cells in its GDS, since the partition has no GDS
yet. Each row changes one thing against the row above it.

.. list-table::
   :header-rows: 1

   * - trial
     - router violations
     - antenna nets
     - setup WNS (ns)
     - hold WNS (ns)
   * - flow bcad269
     - 0
     - 0
     - +0.49
     - +0.07, shift -0.03
   * - hold repaired in the shift mode at 0.1 ns, decap pushed into full
       tiles (flow 273d57c)
     - 610, not closed
     - 13
     - +0.36
     - +0.06
   * - shift hold margin 0.03 ns
     - 0
     - 0
     - -0.67
     - +0.10, shift +0.05
   * - spares in free sites, nets that decap moved repaired, setup repaired
       after the shift hold
     - 0
     - 0
     - -0.15
     - +0.10, shift +0.04
   * - setup margin of 0.15 ns at global routing (flow e85c6a8)
     - 804, not closed
     - not checked
     - not routed
     - not routed
   * - no setup margin (flow 1787d39)
     - 0
     - 0
     - +0.39
     - +0.09, shift +0.04
   * - reset bound counted from the pad, setup and hold repaired in the
       test mode (flow 40fe695)
     - 976, not closed
     - 11
     - +0.57
     - +0.10, shift +0.06

The shift hold repair at 0.1 ns added 700 buffers and the router could no
longer close the centre, so the test mode keeps a margin of 0.03 ns. The miss
of -0.67 ns came from a repair buffer that the decap legalization moved by
200 um; the nets of moved cells are now repaired before routing. The last
miss, -0.15 ns, is a read-data path from ``u_demod0`` to the register file,
on weak cells along the crossing of the centre; the setup margin meant to
cover it tipped the route over, and it stays open. Between trials the router
reports the same cause: wires over the queue memories, where only Metal5 is
free.

The trial of flow 1787d39 missed the test mode's reset bound by 5.1 ns: in
test mode the pad resets reach every flop through the reset tree, which the
specification's crossing bound of 7.692 ns then covers, and the bound counted
from the mean clock arrival. The resets' bound now counts from the pad, and
setup is repaired on the test mode's constraints too, which left 4.2 ns in
hand on the last trial. That trial's route did not close, while the one
before it, with the same placement, did: on this spine the centre stays at
the edge of what the router can close.

The kit's deck on the GDS of flow 1787d39 (main rules, without the extra
ones and density) marks 288 Metal5 and 156 TopMetal1 spacings (M5.b, TM1.b)
and 3 on Metal4 (M4.b), all on the router's wires over and beside the queue
memories, where the router saw none; 632 off-grid Metal1 pins inside the
kit's clamp cells of the output pads; and Pad.fR between the kit's bond pads
and pad cells. Density, on the GDS of the trial before it, fails on every
layer but the top metals, since the empty partitions hold 41% of the die: outside them the top reaches 40% Activ
and 33% Metal2, so the partition's own fill decides the totals.

The first trial's GDS showed that the stream had written the router's wires
and vias on layers of its own numbering, since the option that names the
layer map was misspelled: the kit's deck then found millions of passivation
and via markers. The stream now names the map correctly and stops when any
wire of the routing lies on a layer that the map does not give; it stopped on
that first trial's DEF with the old option and passes with the new one.

What is needed
--------------

The floorplan cannot bring the crossing under the tracks. The top's logic
must take a smaller share of the spine, and the nets across the centre must
become fewer, for example by combining each side's two read-data buses and
result streams before they cross it. Otherwise the spine must grow, which
takes height from the partitions, or the partition's abstract must leave
tracks over the partitions to the top. Until then the flow stops at global
routing on the planned floorplan.

Spine on the 7 mm2 die
----------------------

The die of 3388 x 2063 um (specification, Floorplan) leaves the spine 257 um
with partitions of 589.68 um. We judged each arrangement at the global route
that ends the top's routing stage, with the partition's views of the new
outline and the top's RTL unchanged (freeze 797bf43).

.. list-table::
   :header-rows: 1

   * - spine (um), SRAMs
     - busiest cut at placement
     - global route
   * - 238.14, both queue memories beside the channel mouth
     - 820 tracks through a memory
     - failed: 4% of the die over capacity, 1,183 nets across the edge of the
       strip under the memories against 1,227 tracks
   * - 257.04, both queue memories beside the mouth
     - 743 nets on 910 tracks (81.6%), at x 2042 um
     - failed: 3% of the die over, 2,882 tracks of overflow after the last
       round
   * - 257.04, as above, SRAMs clocked from an early branch
     - as above
     - failed: hold buffers at the tree 983 where they were 1,497, overflow
       as above
   * - 257.04, one queue memory at the spine's west end
     - 814 nets on 1,222 tracks (66.6%) at x 2122 um, 557 nets on 856 tracks
       (65.1%) through the memory west of the mouth
     - 19 tracks of overflow on 19 gcell edges after the last round, passed

The overflow of the failing runs lay in the strip under the east queue memory
(x 1900 to 2100 um) and up the channel mouth between the two memories. With
the east memory moved to the spine's west end, the spine east of the mouth has
its full height for the traffic from the east partitions' port windows, and
the mouth is open on its east side. The queue's two memories now stand
940 um apart, and the paths between them are judged by the routed timing.
