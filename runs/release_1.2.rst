Release 1.2
===========

Release 1.2 is release 1.1 with one change, made as a metal-only ECO on
release 1.1's routed top: a descriptor lost at the full descriptor crossing
FIFO while BIST holds the queue memories is counted in ``QUEUE_OVERFLOWS``
(ECO record). The partition and every cell of the top are those of release
1.1. The partition ``brx_demod`` is signed off. The chip's top,
``brx_chip_eco``, is **not signed off**: its whole run ends SIGNOFF OPEN on
its mutants alone, the row whose reason starts with ``tool:`` and which was
open at release 1.1. The release is named by the commit that adds this
record.

What was run
------------

On a clean clone of commit 21cec91, with an empty build folder and the
locked files beside it::

    make signoff SIGNOFF_FLAGS=--record

``make signoff`` built release 1.1's levels from the committed files,
applied the patches in ``eco/`` to a copy of the RTL, bench and model,
synthesized that copy, ran the ECO stage on release 1.1's final top, and ran
the whole sign-off of the partition and of the ECO's top with the project's
own checks, in 50 minutes. It exited 2: the partition's layout check missed
its two listed targets, and flat timing failed on six spare tie cells whose
nets the ECO had left with no load, and hence no wire and no parasitics.
Commit 324add3 lets flat timing pass such a driver, as one on no net, and
changes no flow input. We ran it again on the same build, and once on a SPEF
copy missing one loaded net, where it still failed. Then, at commit 324add3
on the same build::

    make eco-flat-timing
    make demod-spef
    make handoff
    make handoff-gate

``--record`` wrote the ECO's figures to ``runs/signoff.csv``, equal to every
digit to those of the ECO's whole run on the release 1.1 build, and left the
partition's row unchanged.

Verdicts
--------

::

    SIGNOFF PASS brx_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed
    PASS  goals        6 of 6 items passed
    OPEN  mutants      1 of 2 items passed, 1313 s
          fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent) [open: tool: ...]
    SIGNOFF OPEN brx_chip_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition whole run
     - SIGNOFF PASS, as release 1.1: setup +0.189 ns, hold +0.108 ns, IR
       0.027%
   * - chip whole run (ECO)
     - SIGNOFF OPEN (not signed off), setup +1.461 ns, hold +0.093 ns, IR
       0.426% (VDD) and 0.323% (VSS), DRC, LVS and antennas clean, die
       6,993,189 um2
   * - frozen against release 1.1's final top
     - base layers, placement, clock tree (five new sinks excepted), ports,
       pins, pin order and outline unchanged; 0 cells added, removed, moved
       or resized; 44 nets rerouted (at most 44)
   * - the ECO's bench, coverage and mutants
     - 17 of 17 bench items and every gate-level run pass on the patched RTL;
       the mutants draw the same six survivors as release 1.1
   * - floorplan and scan checks, both levels
     - pass; the scan check counts 97 unchained top flops, the five used
       spares by name and 92 unused ones
   * - partition layout targets
     - miss (listed), as release 1.1
   * - chip layout targets and IR split
     - pass; spares 3.86% (566 in 96 clusters, 16 used) within 122 um; IR at
       1.25 times the workload's power 0.565% (VDD), 0.429% (VSS)
   * - flat timing, every mode and corner
     - pass after the fix above; func setup +0.189 ns (slow), hold +0.036 ns
       (fast), as release 1.1
   * - scan, BIST and reset on the final netlists
     - pass (chip 24, 8, 18 and 18 checks)
   * - equivalence
     - the ECO's netlist equals the patched RTL (``make eq-eco`` and
       sign-off's equiv and rtl)

Views
-----

``make handoff`` collected 32 views (614 MB) from the ECO's top and the
partition into ``build/handoff/``, and its check passed all 62 items. The
spare map marks the 16 used spares (``used`` in its kind column, 63 rows of
pins) and counts 566 free ones in 96 clusters, 3.86% of the instances, the
farthest logic cell 122 um from one. ``make handoff-gate`` ran the scan,
BIST and reset checks on the hand-off's netlists, the chip's scan check with
the ECO's list of unchained flops and its reset check on the patched RTL
(partition 12, 8, 8 and 8 checks, chip 24, 8, 18 and 18, all passing), and
the fault runs, which caught 11 of 11. Checksums (sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - view
     - sha256
   * - gds/brx_chip.gds (filled, seal ring, partitions merged)
     - 2d77da71be1b6000
   * - gds/brx_demod.gds
     - 4a40e17afb9d40eb
   * - def/brx_chip.def
     - 6ffdde93746343e7
   * - lvs/brx_chip.pg.v
     - 0f8364a8214a8a59
   * - lvs/brx_demod.pg.v
     - 7f793545fca0c8ea
   * - netlist/brx_chip.v
     - 9b97c359a0911a54
   * - netlist/brx_demod.v
     - af14d49fd3fca0b6
   * - partition/brx_demod.lef
     - 875633bc08f99bef
   * - partition/brx_demod_slow.lib
     - 8793d251f0abf4fb
   * - partition/brx_demod_typ.lib
     - 70932e39f69710b0
   * - partition/brx_demod_fast.lib
     - a3aeb895c1652fa9

The partition's views equal release 1.1's, except its GDS, whose library and
structure records carry the date of the stream; read without those dates,
both hash alike. The whole list is ``build/handoff/manifest.csv``. The views
are never committed; the same commands rebuild them.

What is open
------------

The rows of release 1.1 stand, with ``brx_chip_eco:mutants:all`` beside
``brx_chip:mutants:all`` for the ECO's top. Not run: a scan capture
simulation of the ECO's netlist, a reset of the sample domain with a loss
in flight, and the counter's saturation through this event (ECO record).
