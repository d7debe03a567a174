Release 1.0
===========

Release 1.0 is the design of commit 784e9d7 (RTL frozen at 797bf43): the
partition ``brx_demod`` is signed off, and the chip ``brx_chip`` is **not
signed off**. The chip's whole run ends SIGNOFF OPEN on two listed items, the
deck's recommended bond pad spacing for wedge bonding (Pad.dR) and the chip's
mutants. The release goes out from these routed layouts, which are the best
the project has, with the misses below. The release is named by commit
1708230, which adds this record, since no tag travels with a clone of main.
Between commits 784e9d7 and 1708230 only documents and records changed, no
flow, constraint, RTL or check input.

What was run
------------

On a clean clone of commit 784e9d7, with an empty build folder::

    make signoff SIGNOFF_FLAGS=--record
    make demod-spef chip-spef
    make handoff
    make handoff-gate

``make signoff`` synthesized and laid out both levels from the committed
files, ran the whole sign-off of each and the project's own checks, in 59
minutes. It exited 2, because the partition's layout check misses two listed
targets (below); every other check passed. The figures that ``--record``
wrote to ``runs/signoff.csv`` equal to every digit those of the earlier
whole runs on this floorplan (Chip's whole sign-off record), so the flow
repeated exactly.

``signoff run --release`` was not run. The release bars are applied once
both levels give SIGNOFF PASS, and the chip does not.

Verdicts
--------

::

    SIGNOFF PASS brx_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 1444 s
          fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent) [open: tool: ...]
    OPEN  drc          3 of 4 items passed, 1887 s
          fail rule/Pad.dR: 79 of 'Min. recommended Pad to EdgeSeal space ...' [open: ...]
    SIGNOFF OPEN brx_chip (not signed off): 28 passed; open: mutants, drc; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition whole run
     - SIGNOFF PASS, setup +0.173 ns (slow), hold +0.101 ns (fast), IR
       0.038%, 0 DRC, LVS clean
   * - chip whole run
     - SIGNOFF OPEN (not signed off), setup +1.226 ns, hold +0.107 ns, IR
       0.525%, LVS clean, global poly density 17.31%, die 6,989,444 um2
   * - floorplan and scan checks, both levels
     - pass
   * - partition layout targets
     - miss (listed): starting utilization 81.9% against 64%; 309 of 5,386
       windows under 4% decap, none without decap
   * - chip layout targets and IR split
     - pass; IR at 1.25 times the workload's power 0.684% (VDD), 0.524% (VSS)
   * - flat timing, every mode and corner
     - pass; func setup +0.172 ns (slow), hold +0.098 ns (fast), shift
       setup +1.617 ns (slow)
   * - scan, BIST and reset on the final netlists, both levels
     - pass (partition 12, 8, 8 and 8; chip 24, 8, 18 and 18 checks)
   * - equivalence of the last netlists
     - both equivalent

Views
-----

``make handoff`` collected 32 views (626 MB) into ``build/handoff/`` and
wrote the reports. Its check passed every item but one, which it fails as
written: ``FAIL sign-off drc of brx_chip: open``, since the chip's GDS
carries the listed Pad.dR markers. ``make handoff-gate`` then ran the scan,
BIST and reset checks and their fault runs on the hand-off's netlists
(Hand-off views and final-netlist simulations record). Checksums (sha256,
first 16 digits):

.. list-table::
   :header-rows: 1

   * - view
     - sha256
   * - gds/brx_chip.gds (filled, seal ring, partitions merged)
     - 483a659f71df9e25
   * - gds/brx_demod.gds
     - b18beb3ccc932348
   * - lvs/brx_chip.pg.v
     - abfa6167c8075ffa
   * - lvs/brx_demod.pg.v
     - 75931f2798ca9379
   * - netlist/brx_chip.v
     - e21214018bd57193
   * - netlist/brx_demod.v
     - ccca811fee5bb436
   * - partition/brx_demod.lef
     - c42c205079e6c939
   * - partition/brx_demod_slow.lib
     - 2a8a016626a99fae
   * - partition/brx_demod_typ.lib
     - e9d812f0c4961af0
   * - partition/brx_demod_fast.lib
     - 63752c72f636c2a1

The whole list, with the SPEF of each level and corner, the SDC of each mode
and the stitch reports, is ``build/handoff/manifest.csv``. The views are
never committed; the same commands rebuild them.

What is open
------------

Listed in ``signoff/pending`` with figures and causes:

- ``brx_chip:drc:rule/Pad.dR``: the bond pads stand 7.6 um from the seal
  ring, which meets Pad.d (7.5 um) for ball bonding but not the recommended
  25 um for wedge bonding. 25 um needs a die of 3423 x 2098 um (7.18 mm2),
  over the 7 mm2 limit, or partitions about 575 um high, which need an RTL
  area cut of at least 4%.
- ``brx_chip:mutants:all`` (``tool:``): 24 of 30 caught against 26. Two
  survivors are proved equal to the RTL on their units (``make
  eq-mutants``), where sign-off's own proof does not end at the chip's size.
- ``floorplan-brx_demod-outline``, ``-outline-setting`` and
  ``-starting-utilization``: the partition is 1359.36 x 589.68 um at 81.9%
  at the start of placement.
- ``layout-brx_demod-decap-windows``: 309 partition windows under 4%.
- ``gate-brx_chip-route-unconstrained`` and ``-unclocked``: ``out_clk`` and
  the 98 spare flops in the router's own timing of the routed top.
