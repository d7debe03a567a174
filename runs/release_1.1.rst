Release 1.1
===========

Release 1.1 is the design of commit 7b63e9d, whose layouts are those of commit
81252da (layout flow of f41dfde, RTL frozen at 797bf43): the 7 mm2 die with
the deck's recommended 25 um from each bond pad to the seal ring and every
core supply pad strapped to the core ring. The partition ``brx_demod`` is
signed off. The chip ``brx_chip`` is **not signed off**: its whole run ends
SIGNOFF OPEN on its mutants alone, a row whose reason starts with ``tool:``.
The release is named by the commit that adds this record, since no tag
travels with a clone of main. Between commits 81252da and 7b63e9d only
documents and records changed, and the commit of this record changes no flow,
constraint, RTL or check input of release 1.1 either.

From this release on, ``rtl/`` is locked as released: sign-off's lock check
compares it with its locked copy in every run, and later functional changes
go as patches in ``eco/`` (release 1.2, ECO record).

What was run
------------

On a clean clone of commit 7b63e9d, with an empty build folder and the locked
files beside it::

    make signoff SIGNOFF_FLAGS=--record
    make demod-spef chip-spef
    make handoff
    make handoff-gate
    signoff run signoff/brx_demod.toml --release -j 8 --out build/signoff/brx_demod-release

``make signoff`` synthesized and laid out both levels from the committed
files, ran the whole sign-off of each with the lock compared, and the
project's own checks, in 50 minutes. It exited 2, because the partition's
layout check misses its two listed targets (below); every other check
passed. ``--record`` left ``runs/signoff.csv`` unchanged, so every recorded
figure repeated to the digit.

The partition's run with ``--release`` applied the release bars, with the
lock compared and its figures compared with ``runs/signoff.csv``, and passed
all 30 checks. ``signoff run --release`` on the chip was not run: the release
bars need nothing open, and the chip's mutants row is open.

Verdicts
--------

::

    SIGNOFF PASS brx_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 1296 s
          fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent) [open: tool: ...]
    SIGNOFF OPEN brx_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS brx_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition whole run
     - SIGNOFF PASS, setup +0.189 ns (slow), hold +0.108 ns (fast), IR
       0.027%, 0 DRC, LVS clean
   * - chip whole run
     - SIGNOFF OPEN (not signed off), setup +1.462 ns, hold +0.100 ns, IR
       0.426%, DRC, LVS and antennas clean, die 6,993,189 um2
   * - floorplan and scan checks, both levels
     - pass
   * - partition layout targets
     - miss (listed): starting utilization 83.9% against 64%; 764 of 5,269
       windows under 4% decap (lowest 2.61%), none without decap
   * - chip layout targets and IR split
     - pass; channel 29.76 um, decap 10.86%, spares 3.97% within 98 um; IR at
       1.25 times the workload's power 0.565% (VDD), 0.429% (VSS)
   * - flat timing, every mode and corner
     - pass; func setup +0.189 ns (slow), hold +0.036 ns (fast)
   * - scan, BIST and reset on the final netlists, both levels
     - pass (partition 12, 8, 8 and 8; chip 24, 8, 18 and 18 checks)
   * - equivalence of the last netlists
     - both equivalent

Views
-----

``make handoff`` collected 32 views (614 MB) into ``build/handoff/`` and
wrote the reports. Its check passed all 62 items, and the reports note the
partition's listed decap windows as their one missed target. ``make
handoff-gate`` then ran the scan, BIST and reset checks on the hand-off's
netlists (partition 12, 8, 8 and 8 checks, chip 24, 8, 18 and 18, all
passing) and the fault runs, of which it caught 11 of 11. Checksums (sha256,
first 16 digits):

.. list-table::
   :header-rows: 1

   * - view
     - sha256
   * - gds/brx_chip.gds (filled, seal ring, partitions merged)
     - b524097898ec3458
   * - gds/brx_demod.gds
     - bdcc59990ef2f05a
   * - lvs/brx_chip.pg.v
     - dd465ab3d7ee8bc2
   * - lvs/brx_demod.pg.v
     - 7f793545fca0c8ea
   * - netlist/brx_chip.v
     - f8468999cfa5a4e2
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

The whole list, with the SPEF of each level and corner, the SDC of each mode
and the stitch reports, is ``build/handoff/manifest.csv``. The views are
never committed; the same commands rebuild them.

What is open
------------

Listed in ``signoff/pending`` with figures and causes:

- ``brx_chip:mutants:all`` (``tool:``): 24 of 30 caught against 26. Two
  survivors are proved equal to the RTL on their units (``make
  eq-mutants``), where sign-off's own proof does not end at the chip's size.
  The other four act only on order that the interface leaves free, on
  internal timing or across the timestamp's wrap.
- ``floorplan-brx_demod-outline``, ``-outline-setting`` and
  ``-starting-utilization``: the partition is 1364.64 x 574.56 um at 83.9%
  at the start of placement, because its RTL holds about 1.4 times the
  planned cell area.
- ``layout-brx_demod-decap-windows``: 764 partition windows under 4%.
- ``gate-brx_chip-route-unconstrained`` and ``-unclocked``: ``out_clk`` and
  the 97 spare flops in the router's own timing of the routed top.

Not listed, but where the next timing margin lies: the worst setup paths of
the partition and of flat timing run from the equalizer's operation select
(``u_eq.op[2]``, ``u_eq.turn[1]``) into the lane accumulators
(``g_lane[*].u_lane.re`` and ``.im``), with about 0.9 ns of inverters and
buffers fanning the select register out before the first arithmetic cell. A
select register for each lane would take that fan-out off the path.
