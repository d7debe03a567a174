Floorplan for 25 um bond pad spacing
====================================

The 7 mm2 die of release 1.0 (3388 x 2063 um) kept its bond pads 7.6 um from
the seal ring, which meets the deck's Pad.d (7.5 um) but not its recommended
25 um (Pad.dR), so the chip's drc failed on 79 bond pads. With 25 um the south
row makes the die 3423 um wide and at most 2044 um high, 19 um less than
release 1.0 and 35 um less than its layout would need with the same ring,
spine and partitions.

Where the height comes from
---------------------------

The spine stays at 257.04 um. Its global route already ends with about 30
gcell edges over the adjusted capacity (tightest 117 to 118% beside the
queue memory west of the mouth), so it has nothing to give. The height comes
from the ring and the partitions instead:

- The core ring's north and south parts lie on TopMetal2 over the
  partitions' outer 15.12 um, which the partition's abstract leaves free above
  TopMetal1, and the gaps between the pad cells and the partitions shrink to
  what the pad nets need: 9.8 um on the south for the 33 sample and output
  nets, 4 um on the north for three. That returns 2 x 18 um less 13.8 um.
- The partition's rows reach its south edge, which faces the pad gap, where
  they stopped one row short (one more row), and the side corridors shrink
  from 7.68 to about 2 um, which widens it by 5.28 um.
- The partition is 574.56 um high (152 rows of 3.78 um), 15.12 um less than
  release 1.0. Its rows hold 514,059 um2 against 526,396 um2.

The core rows must stay on the die's 3.78 um grid, since the floorplan snaps
the core to it: the first chip trial put the lower partitions 0.42 um off
that grid, the core moved 3.36 um up, and the chip's floorplan check caught
every partition 3.36 um from where the settings put it. The south gap is
therefore 9.8 um, which sets the lower partitions on the grid, rather than 10.

Partition trials
----------------

Each trial ran the partition flow of commit a6f9b02 with the change named, in
the 1364.64 x 574.56 um outline, from the synthesized netlist of release 1.0.
Slacks are the flow's estimates at the slow corner on its own RC; the signed-off
partition of release 1.0 read +0.15 ns at global route and -0.05 ns after
detailed routing, 96.3% of the rows at global route.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - rows at global route
     - setup at global route (ns)
     - setup routed (ns)
   * - A
     - outline alone
     - 98.1%
     - -0.87
     - -0.95
   * - T1
     - decap by tile to 4.1% of logic (4.3%)
     - 97.0%
     - -0.38
     - -0.67
   * - T2
     - T1, placer's own buffering left out
     - stopped after the tree, 97.2% (placement unrepaired at -104 ns)
     -
     -
   * - T3
     - T1, area recovery after placement repair
     - 97.5%
     - -0.13
     - -0.34
   * - T4
     - T3, decap array at 2.5% on an 86 um grid (3% on 72 um)
     - 96.8%
     - +0.02
     - -0.12

In trial A the last electrical repair on the global routes found the rows
full (room for 1 um2 of buffers) and left weak drivers on long wires, which
cost 0.84 ns after the repair had met timing. Removing the placer's own
buffers (T2) cost more area than it saved, as in the partition area record.
The area recovery gives back 2,900 um2 at placement, and the lighter array
the rest. T4 is kept: its ECO stage on sign-off's RC ends at +0.051 ns with
0 router violations, and rebuilding it from the committed settings gives the
same DEF.

Sign-off's timing of T4 (``signoff run --only slack,electrical``)::

    PASS  electrical   28 of 28 items passed
    PASS  slack        60 of 60 items passed
    figures: period_ns=7.692 setup_slack_ns=0.1892 hold_slack_ns=0.10807

The layout check of T4::

    FAIL starting utilization: 83.9% (431346 um2 of cells with scan flops over 514059 um2 of rows)
    NOTE final utilization: 97.5% (33899 standard cells without fill, 501261 um2 over 514059 um2 of rows)
    PASS decap share: 4.81% (3168 cells, 22992 um2 against 478269 um2 of other standard cells)
    FAIL decap share by window: 764 of 5269 windows with logic hold under 4% of its area in decap
    PASS spare reach: the largest distance is 194 um

The lighter array leaves 764 windows under 4% (309 in release 1.0), the
lowest at 2.61%, and no window of logic without decap. Both misses stay
listed.

Chip
----

The chip flow of the same commit on T4's views routed with 0 violations. The
flow's estimates at detailed routing:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, 3388 x 2063 um
     - 3423 x 2043 um
   * - die area (um2)
     - 6,989,444
     - 6,993,189
   * - bond pad to seal ring (um)
     - 7.6
     - 25.1
   * - func setup, hold (ns)
     - +1.137, +0.096 at global route
     - +1.573, +0.098
   * - shift setup, hold (ns)
     - +0.485, +0.096 at global route
     - +0.250, +0.098
   * - global route over adjusted capacity
     - 33 gcell edges
     - 28 gcell edges

The chip's floorplan check passes on the routed DEF.

Sign-off
--------

On a clean clone of commit 54e2c24 with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record`` built both levels from the committed
files and ran both whole sign-offs and the project's checks::

    SIGNOFF PASS brx_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 1900 s
    OPEN  mutants      1 of 2 items passed, 1441 s
          fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent) [open: tool: ...]
    SIGNOFF OPEN brx_chip (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

The chip's drc now passes, Pad.dR included, with global densities of 18.29%
GatPoly and 40.09% Activ, and its pending row is gone. The chip is still not
signed off, since its mutants stay open on the listed ``tool:`` row.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition whole run
     - SIGNOFF PASS, setup +0.189 ns (slow), hold +0.108 ns (fast), IR
       0.027%, 0 DRC, LVS clean
   * - chip whole run
     - SIGNOFF OPEN (mutants), setup +1.249 ns, hold +0.122 ns, IR 0.501%,
       0 DRC, LVS clean, die 6,993,189 um2
   * - floorplan and scan checks, both levels
     - pass
   * - partition layout targets
     - miss (listed): starting utilization 83.9%; 764 of 5,269 windows
       under 4% decap, none without decap
   * - chip layout targets and IR split
     - miss in that run: the channel check took each partition's outer edge,
       which now stands past the core's edge, as an overlap (-15.12 um). The
       check now measures that side to the pad cells (commit after 54e2c24,
       with cases that pass and fail), and on the same DEF it passes: 9.80 um
       south, 4.04 um north. IR at 1.25 times the workload's power 0.659%
       (VDD), 0.475% (VSS)
   * - flat timing, every mode and corner
     - pass; func setup +0.189 ns (slow), hold +0.075 ns (fast), shift
       setup +1.740 ns (slow)
   * - scan, BIST and reset on the final netlists, both levels
     - pass (partition 12, 8, 8 and 8; chip 24, 8, 18 and 18 checks)
   * - equivalence of the last netlists
     - both equivalent

``make demod-spef chip-spef`` and ``make handoff`` then gathered the views
into ``build/handoff/`` (620 MB), and every hand-off item passed, the chip's
drc included (``PASS: 0 hand-off items wrong or missing``), and
``make handoff-gate`` ran the scan, BIST and reset checks on the hand-off's
netlists with their fault runs (``gate faults: 11 caught, 0 missed``).

Flat timing's worst hold at the fast corner, 0.075 ns, is the chip's
``scan_in[2]`` pad into the scan data pin of a partition flop; the paths
inside the partition read 0.108 ns and more, as alone.

North supply pads
-----------------

No strap joined the north core supply pads to the ring, whose north side lies
over the upper partitions (design review, G1). Three attempts:

- VSS straps on TopMetal1 from the partitions' own VSS straps to each VSS
  pad's rail, and VDD straps on TopMetal2 from the outer ring to each VDD
  pad's rail: the router flagged each VSS strap as a short with the
  partition's abstract, 7 left after its last round
  (``Violations left: 7 Short on TopMetal1``). Not kept. The abstract blocks
  TopMetal1 over the whole partition and 0.63 um past its edge, and only 20
  of a partition's 46 VSS straps reach that far (where the bottom row's
  cuts stand), so no TopMetal1 strap can abut them from outside either.
- VDD straps alone, 60 um wide (commit a39be8c): 0 router violations, and
  ``make signoff`` from a clean checkout passed every check of both levels
  but the chip's drc and mutants::

      SIGNOFF PASS brx_demod: 28 passed
      FAIL  drc          3 of 4 items passed, 1901 s
            fail rule/Slt.c.TM2: 3 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (2831.50, 1746.17), (591.50, 1746.17), (1391.50, 1746.17)

  The straps were taken out again (commit 49d4d4a).
- TopMetal2 alone (commit f41dfde). The pad ring carries the core supply
  through every pad cell as two buses, VSS on TopMetal1 2 to 20 um inside
  the cells' core edge and VDD on TopMetal1 22 to 40 um inside, with a
  TopMetal2 pin over VDD in each VDD pad (the kit's pad abstract). Each VDD
  pad takes two 26 um straps from the ring's outer (VDD) side to that pin;
  each VSS pad takes one 20 um strap from the inner (VSS) side through a
  26 um window in the outer side, with 9 x 8 TopVia2 cuts onto the VSS bus.
  Each window takes out one cut from the outer side onto a partition's VDD
  strap; the pieces either side stay on the partitions' VDD straps. The top
  routed with 0 violations (``Number of violations = 0``), and the chip's
  run of the layout groups on that layout passed
  (``signoff run signoff/brx_chip.toml --only
  drc,lvs,ir,grid,power,routing,antenna,slack,electrical``)::

      PASS  ir           2 of 2 items passed, 368 s
      PASS  lvs          26 of 26 items passed, 492 s
      PASS  drc          3 of 3 items passed, 1824 s
      figures: ... setup_slack_ns=1.462 hold_slack_ns=0.10009

  The drop fell from 0.501% to 0.43% on VDD and from 0.359% to 0.32% on
  VSS, since sign-off's sources at the north bond pads now reach the grid
  (its log: ``Percentage drop : 0.43 %`` and ``0.32 %``). The whole run
  with the straps follows.

Whole run with the north straps
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 81252da
(layout flow of f41dfde) built both levels and ran both whole sign-offs and
the project's checks::

    SIGNOFF PASS brx_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  lvs          26 of 26 items passed, 514 s
    OPEN  mutants      1 of 2 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 1969 s
    SIGNOFF OPEN brx_chip (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

The partition's layout is that of commit 54e2c24 again (its figures in
``runs/signoff.csv`` did not change). The chip's changed as follows:

.. list-table::
   :header-rows: 1

   * - figure
     - 54e2c24
     - 81252da
   * - setup, slow (ns, sign-off)
     - +1.249
     - +1.462
   * - hold, fast (ns, sign-off)
     - +0.122
     - +0.100
   * - IR drop, VDD and VSS (sign-off)
     - 0.501%, 0.359%
     - 0.426%, 0.322%
   * - IR at 1.25 times the power, both levels (layout check)
     - 0.659%, 0.475%
     - 0.565%, 0.429%
   * - standard-cell area (um2)
     - 286,946
     - 287,401
   * - top decap share, lowest window
     - 10.87%
     - 10.86%, 5.31%
   * - top spares, farthest logic cell
     - 3.94% (98 clusters), 113 um
     - 3.97% (97 clusters), 98 um
   * - flat timing, func, worst hold at fast
     - +0.075 ns (``scan_in[2]``)
     - +0.036 ns (``scan_in[3]`` into a partition flop's scan data pin)
   * - global densities, GatPoly and Activ
     - 18.29%, 40.09%
     - 18.29%, 40.09%

The chip's floorplan, layout and IR split checks, flat timing in every mode
and corner, the scan, BIST and reset checks on the final netlists and both
levels' equivalence passed; the partition's layout check misses only its two
listed targets (starting utilization 83.9%, 764 windows under 4% decap).
``make demod-spef chip-spef handoff handoff-gate`` then passed every
hand-off item (``PASS: 0 hand-off items wrong or missing``, 614 MB) and
caught every fault run (``gate faults: 11 caught, 0 missed``). The router's
timing gate (``make timing-gate``) read setup +1.411 ns at the top and
+0.053 ns in the partition, with the two listed findings at the top
(``out_clk`` unconstrained, 97 spare flops unclocked).

Flat timing's worst hold, +0.036 ns at the fast corner in the func mode, is
the ``scan_in[3]`` pad into the scan data pin of a partition flop, as at
commit 54e2c24 with ``scan_in[2]`` (+0.075 ns); the paths inside the
partition read +0.108 ns and more, as alone.

What stays open: the chip's mutants (``tool:`` row), the partition's outline
and starting utilization, and its decap windows.
