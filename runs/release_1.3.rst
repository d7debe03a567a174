Release 1.3
===========

Release 1.3 lays out both levels again from their RTL. The partition's
acquisition keeps its metric at |C|^2 / 2^10 in 20 bits (design review A2),
and the top holds the count of descriptors lost at the full crossing FIFO,
which release 1.2 made as a metal-only ECO, with one rule for the error
events at a sample reset (E4). CI's routed gate now reads hold and setup in
every mode (A3). The partition ``brx_demod`` is signed off. The top
``brx_chip`` is **not signed off**: its whole run ends SIGNOFF OPEN on its
mutants alone, the row whose reason starts with ``tool:``. The serious fault
A1, the estimates of a burst between samples, is not mended in this release
(acquisition between samples record). The release is named by the commit
that adds this record.

What was run
------------

On a clean clone of commit 27d9fb4, with an empty build folder and the
locked files beside it::

    make signoff SIGNOFF_FLAGS=--record

It built both levels from the committed files in 46 minutes and exited 2.
The partition passed, and its layout check missed its two listed targets.
The top's crossings check failed in func and bist: the entry for the new
core-running synchronizer in ``smp_clk`` named the ``core_rst_n`` pad, but the
synchronizer takes the core domain's synchronized reset. Commit 72c5ae8 moves
it to an entry of its own and changes no flow input. Then, at commit 72c5ae8
on the same build, where the top's run took 33 minutes and exited 0::

    make signoff-chip SIGNOFF_FLAGS=--record
    make demod-spef chip-spef
    make handoff
    make handoff-gate

Verdicts
--------

::

    SIGNOFF PASS brx_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 1380 s
          fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent) [open: tool: ...]
    SIGNOFF OPEN brx_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition whole run
     - SIGNOFF PASS: setup +0.154 ns, hold +0.104 ns, IR 0.031%, coverage
       96.9% of lines and 95.3% of branches, 26 of 30 mutants
   * - chip whole run
     - SIGNOFF OPEN (not signed off): setup +0.678 ns, hold +0.104 ns, IR
       0.435%, coverage 97.6% and 96.2%, DRC, LVS, antennas and crossings
       clean, die 6,993,189 um2; the mutants draw the same six survivors
   * - floorplan and scan checks, both levels
     - pass
   * - partition layout targets
     - miss (listed): starting utilization 84.2%, 899 of 5,269 decap windows
       under 4% (lowest 2.61%)
   * - chip layout targets and IR split
     - pass; decap 10.75%, every window at 5.46% or more; spares 3.99% (588
       in 98 clusters) within 120 um; IR at 1.25 times the workload's power
       0.573% (VDD), 0.450% (VSS)
   * - flat timing, every mode and corner
     - pass; func setup +0.154 ns (slow), hold +0.048 ns (fast)
   * - scan, BIST and reset on the final netlists
     - pass (chip 24, 8, 18 and 18 checks)
   * - equivalence
     - both last netlists equal to their RTL (``make eq-demod eq-chip`` and
       sign-off's equiv and rtl)

Against release 1.2, the partition's sign-off setup went from +0.189 to
+0.154 ns with placement seed 2, after seed 1 left the routed repair
-0.227 ns short, and its decap windows under 4% from 764 to 899. The top
changed from the ECO's top to a new run from the RTL, with 98 spare clusters
in place of 96 and no spare used.

Views
-----

``make demod-spef chip-spef`` wrote the project's SPEF of both levels, which
the hand-off takes beside sign-off's. ``make handoff`` then collected 32
views (624 MB) from both levels into ``build/handoff/``, and its check passed
all 63 items. ``make handoff-gate`` ran the scan, BIST and reset checks on
the hand-off's netlists (partition 12, 8, 8 and 8 checks, chip 24, 8, 18 and
18, all passing) and the fault runs, which caught 11 of 11. Hand-off and gate
took 10 minutes. Checksums (sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - view
     - sha256
   * - gds/brx_chip.gds (filled, seal ring, partitions merged)
     - 9ffa245a02eae6a8
   * - gds/brx_demod.gds
     - 5b26447e3da9cf56
   * - def/brx_chip.def
     - 98b93dea4d75c39e
   * - lvs/brx_chip.pg.v
     - f482391c2de3a881
   * - lvs/brx_demod.pg.v
     - 05ba589097785855
   * - netlist/brx_chip.v
     - 1eea2b497e1aa072
   * - netlist/brx_demod.v
     - 05db16a25dd57af7
   * - partition/brx_demod.lef
     - 38395996909b216f
   * - partition/brx_demod_slow.lib
     - 7a059589cd941e03
   * - partition/brx_demod_typ.lib
     - ce4f0a81d8292966
   * - partition/brx_demod_fast.lib
     - 149c2ffa2fd6283d

The whole list is ``build/handoff/manifest.csv``. The views are never
committed; the same commands rebuild them.

What is open
------------

A1, the acquisition of bursts between samples, and the rows of
``signoff/pending``: the chip's mutants (``tool:``), the partition's outline,
setting and starting utilization, its decap by window, and the routed gate's
three rows at the top. Release 1.2's ECO and its checks (the scan capture
against release 1.1's top, the unit tests of its patched copy) are outside
the build; its scripts run at commit 2da6500.
