Release 1.4
===========

Release 1.4 takes the acquisition's estimates at each burst's own symbol
instants d* + mu_t, so that bursts whose symbols fall between samples decode
(design review A1, acquisition between samples record). The partition is
laid out again behind its released abstract, whose pins and outline did not
change (partition release 1.4 record), and the top is laid out again around
it. Neither level is signed off: each whole run ends SIGNOFF OPEN on its
mutants alone, in rows whose reasons start with ``tool:``. The partition was
signed off at release 1.3, and its new draw of mutants falls one short of
the bar. The release is named by the commit that adds this record.

What was run
------------

On a clean clone of commit 8bb89b6, with an empty build folder and the
locked files beside it::

    make signoff SIGNOFF_FLAGS=--record

It built both levels from the committed files in 62 minutes and exited 2.
Every sign-off check of both levels passed but the partition's mutants
(25 of 30, with no row listed yet) and the top's (24 of 30, listed), and the
top's levels check failed on the partition's FAIL verdict. Flat timing found
one hold miss across the hierarchy: ``scan_in[2]`` into partition 1's first
scan flop, -0.066 ns at the fast corner in func and bist, where the
partition's timing view read +0.166 ns. Commit 37dca1d lists the partition's
mutants row. On the same build at commit 04d9d87::

    make signoff-demod SIGNOFF_FLAGS=--record

It repeated every figure of the partition's first run and ended SIGNOFF
OPEN. Commit 04d9d87 also took the scan inputs' minimum input delay 0.3 ns
early in the top's func and bist constraints, and ``make signoff-chip
SIGNOFF_FLAGS=--record`` laid the top out again on them. Flat timing reads
the same constraints, so it asked the padding again and found the same path
0.009 ns short. Commit 91862ba puts the constraints back and has the top's
global-route stage alone repair the scan inputs' hold as if they came
0.3 ns early. Then, on the same build at commit 91862ba::

    make signoff-chip SIGNOFF_FLAGS=--record
    make demod-spef chip-spef
    make handoff
    make handoff-gate

The top's part took 46 minutes and exited 0. ``runs/signoff.csv`` holds the
top's figures of that run and the partition's of the first, which the second
repeated to the digit.

Verdicts
--------

::

    SIGNOFF OPEN brx_demod (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 977 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
    SIGNOFF OPEN brx_chip (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record
    OPEN  mutants      1 of 2 items passed, 1654 s
          fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent) [open: tool: ...]

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition whole run
     - SIGNOFF OPEN (not signed off): setup +0.109 ns, hold +0.093 ns, IR
       0.034%, coverage 96.9% of lines and 95.3% of branches, 25 of 30
       mutants, DRC, LVS, antennas and crossings clean
   * - chip whole run
     - SIGNOFF OPEN (not signed off): setup +0.994 ns, hold +0.114 ns, IR
       0.436%, coverage 97.6% and 96.3%, DRC, LVS, antennas and crossings
       clean, die 6,993,189 um2; the mutants draw the same six survivors;
       levels open on the partition's open run
   * - floorplan and scan checks, both levels
     - pass
   * - partition layout targets
     - miss (listed): starting utilization 85.4%, 2,580 of 5,269 decap
       windows under 4% (lowest 2.21%); decap share 4.21%, spares 1.24%
       within 194 um
   * - chip layout targets and IR split
     - pass; decap 10.67%, every window at 5.43% or more; spares 3.91% (588
       in 98 clusters) within 107 um; IR at 1.25 times the workload's power
       0.588% (VDD), 0.437% (VSS)
   * - flat timing, every mode and corner
     - pass; func setup +0.108 ns (slow), hold +0.039 ns (fast); at commit
       8bb89b6 func and bist hold missed by 0.066 ns (``scan_in[2]``)
   * - scan, BIST and reset on the final netlists
     - pass (partition 12, 8, 8 and 8 checks, chip 24, 8, 18 and 18)
   * - equivalence
     - both last netlists equal to their RTL (``make eq-demod eq-chip`` and
       sign-off's equiv and rtl)
   * - mutants proved equal on their units
     - ``make eq-mutants``: the chip's two and the partition's tap update
       survivor equivalent; ``make eq-mutants-faults``: each fault not
       equivalent (at commit ceeed42, on the working tree)

Against release 1.3, the partition's sign-off setup went from +0.154 to
+0.109 ns and hold from +0.104 to +0.093 ns, its cell area from 481,852 to
487,760 um2 and its decap windows under 4% from 899 to 2,580. The top's
setup went from +0.678 to +0.994 ns.

Views
-----

``make demod-spef chip-spef`` wrote the project's SPEF of both levels, which
the hand-off takes beside sign-off's. ``make handoff`` then collected 32
views (632 MB) from both levels into ``build/handoff/``, and its check passed
all 62 items. ``make handoff-gate`` ran the scan, BIST and reset checks on
the hand-off's netlists (partition 12, 8, 8 and 8 checks, chip 24, 8, 18 and
18, all passing) and the fault runs, which caught 11 of 11. Hand-off and
gate took 10 minutes. Checksums (sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - view
     - sha256
   * - gds/brx_chip.gds (filled, seal ring, partitions merged)
     - 3eb22e70831a33f1
   * - gds/brx_demod.gds
     - 78e32160b637c593
   * - def/brx_chip.def
     - a0e24476cda676bc
   * - lvs/brx_chip.pg.v
     - 9c0fd3802926245e
   * - lvs/brx_demod.pg.v
     - de777a3ddf0a48e1
   * - netlist/brx_chip.v
     - 199dc2f26d1421cf
   * - netlist/brx_demod.v
     - 0dc0f7ce5e978993
   * - partition/brx_demod.lef
     - d3f730548f4b9380
   * - partition/brx_demod_slow.lib
     - 66da86d9b5d7b6bb
   * - partition/brx_demod_typ.lib
     - 6abe6b872ef7ea47
   * - partition/brx_demod_fast.lib
     - fa48fe8f9ea9cf2b

The whole list is ``build/handoff/manifest.csv``. The views are never
committed; the same commands rebuild them.

Local CI on clean clones passed at commits 37dca1d (26 minutes), 04d9d87
and 91862ba (40 and 42 minutes with four sign-off jobs).

What is open
------------

A1's remainder (1 of 52 long 64-QAM bursts half-way between samples, and 4
of 46 at timings across the window, still decode with wrong bits on the
reference model), and the rows of ``signoff/pending``: both levels' mutants
(``tool:``), the partition's outline, setting and starting utilization, its
decap by window, and the routed gate's three rows at the top. Release 1.2's
ECO and its checks are outside the build; its scripts run at commit
2da6500.
