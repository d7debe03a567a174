Release 1.5
===========

Release 1.5 leaves the first three preamble symbols out of the acquisition's
search, its edge pass and its parabola, so that a weak burst right after a
loud one of its channel is found at its own timing (design review A4, record
Acquisition: a weak burst right after a loud one). The partition is laid out
again behind its released abstract, whose pins and outline did not change
(partition release 1.5 record), and the top is laid out again around it.
Neither level is signed off: each run ends SIGNOFF OPEN on its mutants,
rows whose reasons start with ``tool:``, and the top's levels check follows
the partition's run. A1 stays open. The release is named by the commit that
adds this record.

What was run
------------

On a clean clone of commit 73204da, with an empty build folder and the
locked files beside it::

    make signoff SIGNOFF_FLAGS=--record
    make demod-spef chip-spef
    make handoff
    make handoff-gate

The first built both levels from the committed files and ran both whole
sign-offs and the project's checks in 56 minutes. It exited 2 on the
partition's two listed layout targets alone. Every sign-off check of both
levels passed but the mutants, and the top's levels check, which reads the
partition's OPEN verdict. ``runs/signoff.csv`` holds the figures of this run.

Verdicts
--------

::

    SIGNOFF OPEN brx_demod (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 810 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
    SIGNOFF OPEN brx_chip (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record
    OPEN  mutants      1 of 2 items passed, 1413 s
          fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent) [open: tool: ...]

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition whole run
     - SIGNOFF OPEN (not signed off): setup +0.128 ns, hold +0.100 ns, IR
       0.024%, coverage 97.1% of lines and 95.7% of branches, 25 of 30
       mutants with release 1.4's five survivors, DRC, LVS, antennas and
       crossings clean
   * - chip whole run
     - SIGNOFF OPEN (not signed off): setup +1.583 ns, hold +0.100 ns, IR
       0.435%, coverage 97.7% and 96.5%, DRC, LVS, antennas and crossings
       clean, die 6,993,189 um2; the mutants draw the same six survivors;
       levels open on the partition's open run
   * - floorplan and scan checks, both levels
     - pass
   * - partition layout targets
     - miss (listed): starting utilization 85.3%, 2,351 of 5,269 decap
       windows under 4% (lowest 2.46%); decap share 4.30%, spares 1.23%
       within 195 um
   * - chip layout targets and IR split
     - pass; decap 10.67%, every window at 5.25% or more; spares 3.85% (576
       in 96 clusters) within 99 um; IR at 1.25 times the workload's power
       0.574% (VDD), 0.440% (VSS)
   * - flat timing, every mode and corner
     - pass; func setup +0.127 ns (slow), hold +0.099 ns (fast)
   * - scan, BIST and reset on the final netlists
     - pass (partition 12, 8, 8 and 8 checks, chip 24, 8, 18 and 18)
   * - equivalence
     - both last netlists equal to their RTL (``make eq-demod eq-chip`` and
       sign-off's equiv and rtl)

Against release 1.4, the partition's sign-off setup went from +0.109 to
+0.128 ns and hold from +0.093 to +0.100 ns, and its decap windows under 4%
from 2,580 to 2,351. The top's setup went from +0.994 to +1.583 ns, its hold
from +0.114 to +0.100 ns, and flat timing's func hold from +0.039 to
+0.099 ns, with the scan inputs' early hold repair at the top of release 1.4
still in the flow. The top's spare clusters went from 98 to 96, and the
routed gate's row of unclocked spare flops follows.

Views
-----

``make demod-spef chip-spef`` wrote the project's SPEF of both levels, which
the hand-off takes beside sign-off's. ``make handoff`` then collected 32
views (642 MB) from both levels into ``build/handoff/``, and its check passed
all 62 items. ``make handoff-gate`` ran the scan, BIST and reset checks on
the hand-off's netlists (partition 12, 8, 8 and 8 checks, chip 24, 8, 18 and
18, all passing) and the fault runs, which caught 11 of 11. The three
commands took 7 minutes. Checksums (sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - view
     - sha256
   * - gds/brx_chip.gds (filled, seal ring, partitions merged)
     - d606fb2de70869bf
   * - gds/brx_demod.gds
     - ac1a209a6c888e4f
   * - def/brx_chip.def
     - cd5b536d78b199ef
   * - lvs/brx_chip.pg.v
     - cce14cd229d075bf
   * - lvs/brx_demod.pg.v
     - 534f7a14f3800a4d
   * - netlist/brx_chip.v
     - 9bcc49faceab1ae0
   * - netlist/brx_demod.v
     - 5344b992d2bceab6
   * - partition/brx_demod.lef
     - 94a0ffc61890aeac
   * - partition/brx_demod_slow.lib
     - 2dd92f89e7815d58
   * - partition/brx_demod_typ.lib
     - 0757f2d00b125609
   * - partition/brx_demod_fast.lib
     - 11f8987f17539277

The whole list is ``build/handoff/manifest.csv``. The views are never
committed; the same commands rebuild them. The pin tables of the
specification and the integration notes are generated again from these
layouts (``make pinout``); only their source commit changes.

What is open
------------

A1 (60 of 400 long 64-QAM bursts at random timings still decode with wrong
bits on the reference model; the estimator that mends it needs area and
cycles the partition does not have), A4's remainder (7 of 100 weak bursts one
sample late after a loud one decode with wrong bits, although every one is
found), and the rows of ``signoff/pending``: both levels' mutants (``tool:``),
the partition's outline, setting and starting utilization, its decap by
window, and the routed gate's three rows at the top. Release 1.2's ECO and
its checks are outside the build; its scripts run at commit 2da6500.
