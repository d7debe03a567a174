Unit checks of release 1.2's loss count
=======================================

Release 1.2 counts a descriptor that finds the descriptor crossing FIFO full.
A fourth event toggle in the sample domain crosses to ``core_clk`` through a
two-stage synchronizer and the ``seen`` and ``prev`` registers, and its event
is ORed with the queue's overflow into ``QUEUE_OVERFLOWS``. Two unit
testbenches in ``tests/unit/chip/eco/`` check the two points that the ECO
record left unrun: a loss in flight when ``smp_rst_n`` falls (design review,
E2) and the counter's saturation through the new event. Both run on the
patched copy that ``make eco-src`` writes to ``build/eco/src``, so no edited
RTL is kept in the tree. ``tools/run_unit_eco.sh`` makes that copy and runs
both with seed 1 and two simulator threads, and ``make ci-unit`` runs it
after the other unit testbenches, then again with ``--faults``.

We ran ``make ci-unit`` on commit dffd053 with the files of this record
beside it, from an empty ``build/eco``. It took 91 s in all and printed, in
part:

.. code-block:: text

   unit: 11 passed, 0 failed
   unit: 7 passed, 0 failed
   PASS eco_loss_saturation in 23 s
   PENDING eco_reset_loss in 4 s: misses 52, as its row unit-eco_reset_loss in signoff/pending lists:
   ...
   unit: 1 passed, 1 pending, 0 failed
   PASS eco_reset_loss, flipped outcome, caught: offset -3 phase 2.990 ns toggle 0: expected 0, seen 1, miss
   PASS eco_reset_loss, one descriptor short of full, caught: offset -5 phase 2.990 ns: the crossing FIFO is full at the loss
   PASS eco_reset_loss, fall on a core edge, caught: offset -5 phase 2.990 ns: a core_clk edge meets the flip or the fall
   PASS eco_loss_saturation, bound off by one, caught: 1000 further losses alone: expected 0xfffe, seen 0xffff, miss
   unit faults: 4 passed, 0 failed

The saturation test passes. The reset test fails, and it stays failing,
because the patched RTL loses a count that the interface's rule promises.
Its row ``unit-eco_reset_loss`` in ``signoff/pending`` gives the 52 misses.
The runner reports it as pending only while it misses exactly that many, and
fails on any other count or on a pass, so the row must go once the fault is
mended. With the row's count changed to 51, the run failed.

Loss at a sample reset
----------------------

``eco_reset_loss`` runs the top's clock and reset unit with the patched
crossing. Two descriptors fill the crossing FIFO, which is never read, and
the next one pushed is lost. ``smp_rst_n`` falls 3.052 ns, a quarter of a
``smp_clk`` cycle, after the rising edge of the window's cycle 0, and the lost
descriptor is sampled at the edge of cycle -5 to +3 (the offset). Before each
case both resets are pulsed and ``core_clk`` is started again at one of 64
phases, 0.120 ns apart. The phase printed is the time from the edge of cycle
0 to the next ``core_clk`` edge. Each case runs with the toggle low before
the window and again with it high, after a loss 65 cycles earlier that must
count once. The events are counted at ``core_clk`` edges from 10 cycles
before the window until 40 cycles after ``smp_alive`` rises again, so a
count made by the reset or its release is seen too.

The expected outcome follows the interface, section Descriptors and memory
BIST. A loss whose toggle has reached the first synchronizer stage when
``smp_rst_n`` falls is counted once, and any other is lost with the reset. The testbench takes it from the recorded edges, as a ``core_clk``
edge between the flip and the fall. A loss sampled after the fall never
flips the toggle, since the sample domain is then in reset.

.. list-table::
   :header-rows: 1

   * - offset
     - cases
     - counted by the rule
     - counted
     - misses
   * - -5 to -2
     - 128 each
     - 128
     - 128
     - 0
   * - -1
     - 128
     - 128
     - 126
     - 2
   * - 0
     - 128
     - 50
     - 0
     - 50
   * - +1 to +3
     - 128 each
     - 0
     - 0
     - 0

Every miss is a loss that the rule counts and the RTL does not, at offset 0
for the 25 phases from 0.106 to 2.990 ns and at offset -1 for 3.110 ns, each
with the toggle low and high:

.. code-block:: text

   offset  0 phase 0.106 ns toggle 0: expected 1, seen 0, miss
   offset  0 phase 2.990 ns toggle 1: expected 1, seen 0, miss
   offset -1 phase 3.110 ns toggle 0: expected 1, seen 0, miss
   offset  0 phase 3.110 ns toggle 0: expected 0, seen 0
   offset -1 phase 2.990 ns toggle 0: expected 1, seen 1

No loss was counted twice, none sampled after the fall was counted, and the
reset never made a count of its own, also where it cleared a high toggle. The
closing line was ``tb_eco_reset_loss: 4172 passed, 52 failed``.

The cause is one register in the reasoning of E2. ``smp_alive`` is
synchronized from ``smp_rst_sync``, which the pad reset clears at once, so it
falls at the second ``core_clk`` edge after the fall. A toggle's change
reaches ``seen`` two edges after it enters the first stage. A change that is
only in the first stage at the fall therefore reaches ``seen`` at the same
edge at which ``smp_alive`` falls, and its event is gated off. A loss is
counted only when its toggle has reached the second stage, the
synchronizer's output. A scratch copy of the testbench that also printed
both stages at the fall agreed in all 1,152 cases. The 52 misses are exactly
the losses held in the first stage alone, and every loss in the second stage
was counted. By the same count, E2's own example, a loss sampled 10 ns before
the fall, is counted only at phases where two ``core_clk`` edges fall within
those 10 ns.

Since the RTL is released, the rule in the interface and E2's fix would have
to name the second stage to match it. Until the rule or the design changes,
the test keeps failing on these 52 cases.

Counter saturation
------------------

``eco_loss_saturation`` runs the whole patched top, ``brx_chip`` from the
copy with its partitions and pad ring. The two inputs of the patched OR, the
crossing's ``dsc_lost_event`` and the queue's ``overflow_event``, are forced
at their nets, so any pattern of the two can be given, one in every
``core_clk`` cycle included. ``QUEUE_OVERFLOWS`` is read over SPI after each
step, and a model of the counter is compared with its register in every
cycle.

.. list-table::
   :header-rows: 1

   * - step
     - expected
     - read
   * - after reset
     - 0x0000
     - 0x0000
   * - 20000 losses alone
     - 0x4e20
     - 0x4e20
   * - 20000 losses and overflows alternating
     - 0x9c40
     - 0x9c40
   * - 20000 cycles with both, one count each
     - 0xea60
     - 0xea60
   * - losses alone up to one below the maximum
     - 0xfffe
     - 0xfffe
   * - one loss to the maximum
     - 0xffff
     - 0xffff
   * - 1000 further losses alone
     - 0xffff
     - 0xffff
   * - 1000 further losses and overflows alternating
     - 0xffff
     - 0xffff
   * - 1000 further cycles with both
     - 0xffff
     - 0xffff
   * - after a clearing write
     - 0x0000
     - 0x0000
   * - one loss after the clear
     - 0x0001
     - 0x0001
   * - a loss and an overflow after it
     - 0x0003
     - 0x0003
   * - both in one cycle after them
     - 0x0004
     - 0x0004

The model matched the register in every cycle, and the closing line was
``tb_eco_loss_saturation: 14 passed, 0 failed``.

Faults
------

Each check was seen to fail on a copy of its testbench with one edit, which
``--faults`` makes in ``build/eco/unit/faults/``:

.. list-table::
   :header-rows: 1

   * - copy
     - edit
     - closing line
   * - flipped outcome
     - offset -3 expected not counted
     - ``4044 passed, 180 failed``
   * - one descriptor short of full
     - the second filling push removed
     - ``2893 passed, 1331 failed``
   * - fall on a core edge
     - ``smp_rst_n`` falls at a ``core_clk`` edge
     - ``3072 passed, 1152 failed``
   * - bound off by one
     - maximum 0xFFFE
     - ``10 passed, 4 failed``

The copy short of full also missed the loss before the window in all 576
cases with the toggle high (``phase 0 toggle 1: 0 counted before the
window``). The bound's copy missed in the cycle model first, with ``counter
at 542743.674 ns: expected 0xfffe, seen 0xffff, miss``. The four copies took
34 s in a run of their own.

Not covered
-----------

- Only the patched RTL was simulated, not the ECO's netlist.
- The simulation has no metastability. A real first stage can take a change
  one edge late, so near either boundary the silicon can go either way.
- ``smp_rst_n`` falls at one point of the ``smp_clk`` cycle, and the phase
  sweep moves the ``core_clk`` edges against both the flip and the fall.
- The saturation test forces the OR's inputs, so the crossing and the queue
  are not part of it, and it does not give a clearing write in the cycle of a
  loss.
