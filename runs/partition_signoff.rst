Partition signed off
====================

The whole sign-off run of ``brx_demod`` at commit 60591a2 (RTL 797bf43, flow
ae238d9, bench 26f1555) ends in SIGNOFF PASS, the first at either level. Its
only open check before was ``mutants``, at 25 of 30 in the draw over all
modules, one short of the bar.

The missing mutant tied the test-mode input of the partition's reset mux
high, so that a reset applied in test mode never reached the partition's
registers. No run raised ``test_mode``. The bench got a timed ``test_mode``
action and a twelfth run, ``test_reset``: it writes registers of all four
partitions and the top, raises ``test_mode``, pulses both resets through the
bypass, lowers ``test_mode`` and reads every register back at its reset
value before any reset in functional operation. A copy of the RTL with the
mutant's change failed on all eight partition reads (``EQ_STEP`` 0x21 for
0x74). The layout also took the decap by window (see Decap by window on the
routed layouts), and its ``drc`` and ``lvs`` passed on it.

::

    PASS  slack        60 of 60 items passed, 192 s
    PASS  lvs          11 of 11 items passed, 392 s
    PASS  bench        15 of 15 items passed, 669 s
    PASS  drc          3 of 3 items passed, 746 s
    PASS  gatesim      24 of 24 items passed, 787 s
    PASS  ir           2 of 2 items passed, 851 s
    PASS  mutants      2 of 2 items passed, 1052 s
    SIGNOFF PASS brx_demod: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - before (ca29c5b)
     - after (60591a2)
   * - mutants, all
     - 25 of 30 (83%)
     - 26 of 30 (87%)
   * - mutants, control
     - 16 of 20
     - 16 of 20
   * - bench runs
     - 11
     - 12, 30.9 s of simulation
   * - setup, hold (ns)
     - +0.129, +0.097
     - +0.129, +0.097
   * - lines, branches
     - 96.9%, 95.4%
     - 96.9%, 95.4%
   * - static drop
     - 0.034%
     - 0.034%
   * - decap share
     - 4.84%
     - 4.98%

The run took 18 minutes with six jobs, the mutants last. Its outline is still
1335 x 640 um and its starting utilization 75.5%, which the layout check
holds against the specification and the pending list keeps open, as sign-off
does not judge them. The mutant of the interpolator's clock-gate test enable
still survives, and the variants of ``test_reset`` showed that gated
registers take their inputs on every edge in test mode, so the interface now
asks for both resets in functional operation after test mode.

Sign-off on the 7 mm2 die's outline
-----------------------------------

The partition was laid out again in 1359.36 x 589.68 um (partition area
record) with the SRAMs clocked from early branches, the decap array at 3% of
the free rows and the ECO stage on the routed database, at the flow of commit
eaff3e1. Two whole runs before it failed only in electrical: a hold buffer far
from a ring buffer's address pin left 0.88 ns of slew against 0.60 ns, which
a repair of slew and load after hold repair on the global routes cured, and
an SRAM clock pin joined a leaf that already drove 8 loads, which the
attachment now avoids. The third run passed::

    PASS  slack        60 of 60 items passed
    PASS  electrical   28 of 28 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS brx_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1335 x 640 um, 60591a2
     - 1359.36 x 589.68 um, eaff3e1
   * - setup, hold (ns)
     - +0.129, +0.097
     - +0.173, +0.101
   * - cell area at sign-off (um2)
     - 493,080
     - 484,910
   * - power at the workload (mW)
     - 26.0
     - 25.0

The routed gate read +0.055 ns on the same layout, over the ECO stage's
margin of 0.05 ns, so the ECO stage changed no cell in this run. On an
earlier layout with the denser decap array, which missed by 0.82 ns, its
repair changed no cell either: the rows were 98% full and the repair judged
that further steps cost more than they gained. The stage is therefore no
closing step at this density, and the margin was won by the decap array and
the SRAM clocks instead.
