Release 1.7
===========

Release 1.7 is release 1.6's design with the top's core ring redrawn on
TopMetal2 and an ECO stage added to the top's flow. Its RTL, testbenches and
partition layout are release 1.6's. Neither level is signed off. The release
is named by the commit that adds this record.

Cause
-----

The core ring's sides across the die were TopMetal2 lines of 6 um with a
2 um space, over the whole south side and the four pieces of the north side
between the VSS straps' windows. The kit's rule TM2.bR asks for 5 um of
space beside a TopMetal2 line wider than 5 um over a parallel run of more
than 50 um, so all five places broke it. Sign-off's drc passed them, because
the kit's deck measures TopMetal2 against its wide lines with shielding: the
wide line's own edge shields every other wide line beside it, and only a
narrow line beside a wide one is reported. The same rule with transparent
edges, now an own deck of the top's sign-off configuration (verification
plan, TopMetal2 space beside wide lines), reported on release 1.6's GDS::

    edge-pair: (3101.12,328.42;321.76,328.42)/(317.177,326.42;3105.703,326.42)
    edge-pair: (321.76,1720.34;741.5,1720.34)/(738.5,1722.34;317.177,1722.34)
    edge-pair: (761.5,1720.34;2021.5,1720.34)/(2018.5,1722.34;764.5,1722.34)
    edge-pair: (2041.5,1720.34;2661.5,1720.34)/(2658.5,1722.34;2044.5,1722.34)
    edge-pair: (2681.5,1720.34;3101.12,1720.34)/(3105.703,1722.34;2684.5,1722.34)

each once more from the other side, ten markers in all. Their centres are
(1711.44, 327.42), (530.13, 1721.34), (1391.50, 1721.34), (2351.50,
1721.34) and (2892.81, 1721.34) um.

Fix
---

The ring's TopMetal2 sides are now 4.5 um lines with a 5 um space, in the
same 16 um as before, so that no line is wider than 5 um and the space is
5 um as well. The TopMetal1 sides stay 6 um lines 2 um apart, since
TopMetal1 has no such rule. The north straps start from the ring's derived
positions. The TopMetal2 section of the ring carries 25% less copper, and the
top's static drop went from 0.460% to 0.471% on VDD.

The redrawn ring changed the top's layout from placement on. One register
file path (``u_regs.g_prm[2].addr_q[6]`` to ``u_regs.prm_sym[4]``) runs
about 2 mm of spine wire through weak buffers, and it met by 1.24 ns on the
global routes but missed by 0.003 ns at sign-off::

    FAIL  slack        67 of 69 items passed, 114 s
            fail setup/func/slow_1p08V_125C: -0.003294 ns (at least 0), u_regs.g_prm[2].addr_q[6]$_DFF_PN0_/Q to u_regs.prm_sym[4]$_DFF_PN0_/D; 1 of 8296 endpoints miss, by 0.003294 ns in all

The top's flow now has an ECO stage on the routed database, as the
partition's has: it extracts the routed wires, reads each corner at sign-off's
RC, repairs setup and hold with 0.05 ns of margin, and routes the changed nets
again. CI's routed gate and the final stage read its database. Its first
version removed the spacer cells before the repair, which took every decap
cell with the fill, and the layout check then found 27 windows of 100 um
under 4% of decap (lowest 2.48%). Only the fill cells give way now.

What was run
------------

The first two runs were on a clean clone with an empty build folder and the
locked files beside it:

- commit a49ab3a, ``make signoff SIGNOFF_FLAGS=--record``: the partition as
  at release 1.6, and at the top no marker from the own deck but slack short
  by 0.003 ns, so the run was stopped before its drc and mutants ended;
- commit 810e651, with the ECO stage, ``make signoff
  SIGNOFF_FLAGS=--record``: both whole runs ended SIGNOFF OPEN as at
  release 1.6, but the top's layout check missed the decap windows.

The clone was then brought to commit f1b98d9, whose changes leave the
partition's inputs as they were, and ran ``make signoff-chip
SIGNOFF_FLAGS=--record``, ``make demod-spef chip-spef``, ``make handoff``
and ``make handoff-gate`` on the same build. Local CI (``.ci/run`` with an
empty HOME on a clean clone) passed on commits 810e651 and f1b98d9, in 31
minutes on the latter. It had failed on commit a49ab3a on the top's routed
gate::

    FAIL gate-brx_chip-route-setup: -0.006 ns in func; -0.006 ns in bist

``runs/signoff.csv`` holds the figures of the last runs of both levels.

Verdicts
--------

::

    SIGNOFF OPEN brx_demod (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN brx_chip (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, rebuilt, faults, record
    OPEN  mutants      1 of 2 items passed, 1532 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    PASS  drc          4 of 4 items passed, 1897 s
          own/topmetal2_wide_space: 1 rules ran; deck: ran 863 KLayout rules, density

.. list-table::
   :header-rows: 1

   * - check
     - release 1.6
     - release 1.7
   * - TM2.bR on the chip's GDS (own deck, transparent edges)
     - 5 places, 10 markers
     - 0
   * - chip drc, lvs, antennas
     - clean (the kit's deck)
     - clean, with the own deck
   * - partition whole run
     - SIGNOFF OPEN (mutants 24 of 30), setup +0.119 ns, hold +0.102 ns
     - the same layout and figures (commit 810e651)
   * - chip whole run
     - SIGNOFF OPEN (mutants 25 of 30, levels), setup +0.644 ns, hold
       +0.111 ns
     - SIGNOFF OPEN (mutants 25 of 30, levels), setup +0.424 ns, hold
       +0.106 ns, coverage 97.7% and 96.7%, cell area 435,177 um2
   * - routed gate at the top, every mode
     - pass
     - pass, setup +0.453 ns (func, bist) and +0.335 ns (shift), hold
       +0.105 ns
   * - flat timing, every mode and corner
     - pass, setup +0.095 ns, hold +0.102 ns
     - pass, setup +0.119 ns (inside a partition; +0.296 ns through the
       partitions' pins), hold +0.102 ns
   * - chip IR at 1.25 times the workload's power
     - 0.611% (VDD), 0.458% (VSS)
     - 0.625% (VDD), 0.464% (VSS); the top's own 0.471% and 0.350%
   * - chip decap and spares
     - 7.40%, lowest window 4.88%; 2.72%, 131 um
     - 7.41%, lowest window 5.06%; 2.74%, 132 um
   * - chip routed rows (floorplan check, listed)
     - 82.3%
     - 82.1%
   * - scan, BIST and reset on the final netlists
     - pass
     - pass (chip 24, 8, 18 and 18 checks)
   * - equivalence of both last netlists
     - proved
     - proved (``make eq-demod`` at commit 810e651, ``make eq-chip``)

Views
-----

``make demod-spef chip-spef`` wrote the project's SPEF of both levels.
``make handoff`` then collected 32 views (793 MB) into ``build/handoff/``,
and its check passed all 62 items. ``make handoff-gate`` ran the scan, BIST
and reset checks on the hand-off's netlists (partition 12, 8, 10 and 10
checks, chip 24, 8, 18 and 18, all passing) and the fault runs, which caught
11 of 11. The partition's LEF, Liberty and netlists have release 1.6's
checksums; its GDS was streamed again. Checksums (sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - view
     - sha256
   * - gds/brx_chip.gds (filled, seal ring, partitions merged)
     - c7d9d44af2da397c
   * - gds/brx_demod.gds
     - 7c6d625e9b43ab41
   * - def/brx_chip.def
     - 60fadcfd56ed22e1
   * - lvs/brx_chip.pg.v
     - 8eacce7f3b5705c1
   * - lvs/brx_demod.pg.v
     - 9a229c764feaa6c4
   * - netlist/brx_chip.v
     - bce60c9af634e800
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
committed; the same commands rebuild them. The routed picture in the README,
``runs/brx_chip_routed.png``, is ``make build/chip/11_final.png`` of this
build.

What is open
------------

The rows of ``signoff/pending``, as at release 1.6: both levels' mutants
(the partition's with the survivor in the correlator that no test catches
yet, and the ``tool:`` part at both levels), the partition's outline,
setting and starting utilization, its decap share and windows and its
spares' reach, the top's routed row fill over the floorplan check's 80%, and
the routed gate's three rows at the top. The kit's deck checks the
wide-line spaces of Metal1 to Metal5 with the same shielding; a probe of
those rules with transparent edges found nothing on the GDS of commit
a49ab3a, but no check holds later layouts to them (verification plan,
Weaknesses).
