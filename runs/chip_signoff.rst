Chip's whole sign-off on the signed-off partition
==================================================

With the partition signed off at commit 60591a2, the chip's whole run at
commit d9f989f read the partition's report on the same GDS and RTL for the
first time. It took the decap by window (see Decap by window on the routed
layouts) and the bench's twelfth run.

::

    PASS  slack        69 of 69 items passed, 62 s
    PASS  ir           2 of 2 items passed, 351 s
    PASS  lvs          26 of 26 items passed, 667 s
    OPEN  mutants      1 of 2 items passed, 997 s
    PASS  drc          3 of 3 items passed, 1889 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/brx_demod: nothing fails under the pending row brx_chip:levels:brx_demod: remove the row
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL brx_chip (not signed off): 27 passed; failed: levels; open: mutants, goals; ...

The partition's own check passed, so the pending row that had kept
``levels`` open failed the run. With the row removed (commit 5b11812), a run
of ``levels`` alone passed (1 of 1 items). Everything else stands as before
the decap by window: the layout's wiring did not change, and the chip's
``drc`` passed on the new GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - before (c56fe72)
     - after (d9f989f)
   * - setup, hold (ns)
     - +0.147, +0.091
     - +0.147, +0.091
   * - static drop, VDD
     - 0.652%
     - 0.652%
   * - lines, branches
     - 97.4%, 96.1%
     - 97.4%, 96.2%
   * - mutants, all
     - 23 of 30 (77%)
     - 23 of 30 (77%)
   * - bench
     - 11 runs
     - 12 runs, 30.3 s of simulation
   * - levels
     - open (partition's mutants)
     - passes
   * - die area
     - 7.78 mm2
     - 7.78 mm2

A second whole run at commit d7d7606, with the row removed, gave SIGNOFF OPEN
with the same figures::

    PASS  lvs          26 of 26 items passed, 774 s
    OPEN  mutants      1 of 2 items passed, 1114 s
    PASS  drc          3 of 3 items passed, 2248 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN brx_chip (not signed off): 28 passed; open: mutants, goals; not applicable: frozen, rebuilt, faults, record

The chip stays open on its mutants and the die area.
