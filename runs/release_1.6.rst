Release 1.6
===========

Release 1.6 takes the acquisition's first timing from the search and the
parabola over preamble symbols 3 to 15, corrects it with a timing
discriminator over symbols 16 to 31, and takes C1 and C2 at the corrected
timing with weights that null the neighbouring symbols along their slope
(design review A1 and A4). The result packer moved out of the partition into
the top, one beside each partition, behind the partition's new ``pk_`` ports
(design review A5). Both levels are laid out again: the partition as in the
partition release 1.6 record, and the top around it and its four packers.
Neither level is signed off. The release is named by the commit that adds
this record.

What was run
------------

On a clean clone of commit df2a1fb, with an empty build folder and the
locked files beside it::

    make signoff SIGNOFF_FLAGS=--record

built both levels from the committed files and ran the partition's whole
sign-off and its project checks. Its top part found 56 crossings from the
partitions' constant reserved status bits into the packers, which commit
f194c28 lists as static (they are constant zero, and the partition's timing
view gives them no clock), so that part was stopped, the clone was brought
to commit f194c28, whose other changes touch only documents and the pending
list, and::

    make signoff-chip SIGNOFF_FLAGS=--record
    make demod-spef chip-spef
    make handoff
    make handoff-gate

ran the top's whole sign-off and its project checks on the same build, then
the views. ``runs/signoff.csv`` holds the figures of these runs. Both
sign-off targets exited non-zero on the project's listed misses alone: the
partition's layout targets and the top's routed row fill over the floorplan
check's 80%.

Verdicts
--------

::

    SIGNOFF OPEN brx_demod (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 1285 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN brx_chip (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record
    OPEN  mutants      1 of 2 items passed, 2181 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition whole run
     - SIGNOFF OPEN (not signed off): setup +0.119 ns, hold +0.102 ns, IR
       0.029%, coverage 97.2% of lines and 95.7% of branches, 24 of 30
       mutants with one new survivor, DRC, LVS, antennas and crossings clean
   * - chip whole run
     - SIGNOFF OPEN (not signed off): setup +0.644 ns, hold +0.111 ns, IR
       0.460%, coverage 97.7% and 96.7%, DRC, LVS, antennas and crossings
       clean, die 6,993,189 um2; 25 of 30 mutants, 25 of 29 with the BIST
       settle term that its unit proof closes; levels open on the
       partition's open run
   * - flat timing, every mode and corner
     - pass; func setup +0.095 ns (slow, through the partitions' pins), hold
       +0.102 ns (fast)
   * - scan, BIST and reset on the final netlists
     - pass (partition 12, 8, 10 and 10 checks, chip 24, 8, 18 and 18)
   * - equivalence
     - both last netlists equal to their RTL (``make eq-demod eq-chip`` and
       sign-off's equiv and rtl)
   * - floorplan and scan checks, partition
     - pass
   * - partition layout targets
     - miss (listed): starting utilization 87.0%, decap share 2.13%, 5,065 of
       5,269 decap windows under 4% (lowest 0.99%), spares 1.18% but 5
       cells up to 204 um from a cluster
   * - chip layout targets and IR split
     - pass; decap 7.40%, every window at 4.88% or more; spares 2.72% (642
       in 107 clusters) within 131 um; IR at 1.25 times the workload's power
       0.611% (VDD), 0.458% (VSS)
   * - chip floorplan check on the routed top
     - miss (listed): the rows are 82.3% full against the check's 80%, with
       the four packers in the top

Against release 1.5, the partition's sign-off setup went from +0.128 to
+0.119 ns and hold from +0.100 to +0.102 ns; its cells from 487,760 to
501,640 um2 and its rows to 99.7% full. The top's cells went from 291,186 to
436,260 um2 with the four packers.

Views
-----

``make demod-spef chip-spef`` wrote the project's SPEF of both levels, which
the hand-off takes beside sign-off's. ``make handoff`` then collected 32
views (784 MB) from both levels into ``build/handoff/``, and its check passed
all 62 items. ``make handoff-gate`` ran the scan, BIST and reset checks on
the hand-off's netlists (partition 12, 8, 10 and 10 checks, chip 24, 8, 18
and 18, all passing) and the fault runs, which caught 11 of 11. The three
commands took about 13 minutes. Checksums (sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - view
     - sha256
   * - gds/brx_chip.gds (filled, seal ring, partitions merged)
     - 36833447f2e4015a
   * - gds/brx_demod.gds
     - 6fbfc5173916911d
   * - def/brx_chip.def
     - 80d2978b0160f66d
   * - lvs/brx_chip.pg.v
     - 8a3349d3b45da341
   * - lvs/brx_demod.pg.v
     - 9a229c764feaa6c4
   * - netlist/brx_chip.v
     - 98e8b014ec3965e0
   * - netlist/brx_demod.v
     - 1fa8dae44848eeaf
   * - partition/brx_demod.lef
     - 5490950787852bbe
   * - partition/brx_demod_slow.lib
     - c27f27f3687803de
   * - partition/brx_demod_typ.lib
     - ca715eb4c6f0438d
   * - partition/brx_demod_fast.lib
     - 4b8a85300c71444b

The whole list is ``build/handoff/manifest.csv``. The views are never
committed; the same commands rebuild them. The pin tables of the
specification and the integration notes are generated again from these
layouts (``make pinout``), and the partition's table now lists the ``pk_``
pins in place of the result port.

What is open
------------

The rows of ``signoff/pending``: both levels' mutants (the partition's with
a new survivor in the correlator that no test catches yet, and the ``tool:``
part at both levels), the partition's outline, setting and starting
utilization, its decap share and windows and its spares' reach, the top's
routed row fill over the floorplan check's 80%, and the routed gate's three
rows at the top. The bench package that sign-off keeps locked checks the
frequency within 4 x 2^-20 plus 5% of the offset rather than the interface's
tolerance. Release 1.2's ECO and its checks are outside the build; its
scripts run at commit 2da6500.
