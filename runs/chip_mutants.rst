Chip mutants
============

The chip's mutant check caught 23 of the 30 mutants drawn over all modules
(77%, bar 85%) in the whole run at commit d7d7606, on the RTL of commit
797bf43 with the twelve runs of commit 26f1555. Sign-off proved four more
equivalent and replaced them. These seven survived, as its
``mutants/mutants.csv`` gives them::

    0,all,survived,,"rtl/chip/brx_out_tx.sv:35: u_out_tx.advance stuck at 0 in '!next_valid || start || advance', ..."
    6,all,survived,,"rtl/demod/brx_pack.sv:111: u_demod3.u_pack.fill[3] stuck at 1 in 'fill[c] >= 6'd32', ..."
    10,all,survived,,"rtl/chip/brx_dsc_queue.sv:59: 'write || overflow' stuck at 1, in the logic of u_dsc_queue.pending"
    14,all,survived,,"rtl/demod/brx_ring.sv:70: u_demod0.u_acq.u_ring0.step[1] stuck at 0 ..."
    20,all,survived,,"rtl/demod/brx_demod_bist.sv:63: 'state != IDLE' stuck at 1, in the logic of u_demod1.u_bist.settle"
    24,all,survived,,rtl/common/brx_sync.sv:13: u_demod1.u_rst_sync.meta stuck at 1
    32,all,survived,,"rtl/common/brx_sram_256x32.sv:24: u_demod1.u_acq.u_ring0.u_sram.write stuck at 0 in '~write', ..."

The RTL was not changed. Each survivor got a test, a proof or a written
reason.

Descriptor held through BIST
----------------------------

Mutant 10 clears the queue's intake flag in any cycle without a new
descriptor, so a descriptor that waits in the intake register while BIST
holds the memories is dropped. The RTL keeps it and writes it to its queue
after the run. The interface excluded a descriptor on the lane at the start
of BIST, so no run had one there. The interface now states what happens to
descriptors that have not reached a queue when BIST takes the memories (kept
in the intake register, two more in the crossing FIFO, a further one lost
and counted nowhere), and the ``bist`` run does each of these. Its first
descriptor ends on the lane four sample cycles before ``bist_en`` rises. A
probe of the queue in a copy of the bench showed it taken into the intake
register one core cycle before the memories were held, and held there
through the run. With the last bit one cycle earlier the descriptor was
written before the run (and then overwritten), and one cycle later it waited
in the FIFO. With ``bist_en`` moved by 0 to 10 sample cycles, so that the
two clocks met at 11 phases, the last bit at seven to one cycles before gave
the same outcomes every time: written before the run at five or more, the
intake register at four and the FIFO at three or less. The two paths differ
by 1.98 core cycles, so only a core edge within 0.18 ns of the boundary
could move it.

The mutant itself, run with the mutated netlist of sign-off's whole run at
commit d7d7606 (the same RTL) and this bench, failed ``bist``::

    FAIL 891907.374 ns: script line 32: read of 0x0006 gave 0x00000002, expected 0x00000003 under mask 0x0000ffff
    FAIL 896402.350 ns: burst channel 3 tag 0x01 (expect line 41): no status segment, 0 data segments and 0 payload words seen

A copy of the model that expected the fourth descriptor to be kept as well
failed on the RTL, so the FIFO's limit is what the chip does::

    FAIL 896402.350 ns: burst channel 5 tag 0x01 (expect line 44): no status segment, 0 data segments and 0 payload words seen

Latency and order at the pins
-----------------------------

Mutants 0, 24 and 32 change only internal timing. We stated in the
interface what a user can rely on and made the bench check it, without
looking at the mutants for the figures.

- Result latency: every decoded burst's status segment must end by a
  deadline that the model writes into ``expect.txt``, from the
  specification's equalizer start (130 samples), its 18 cycles a symbol and
  11 us for a full output memory. The tightest margin was 623 sample cycles,
  in ``workload``. With 3 us in place of 11 us ``workload`` failed on two
  bursts::

      FAIL 1069830.282 ns: burst channel 6 tag 0x11 (expect line 4872): status segment ended at sample cycle 87640, after its bound 87638

- Order within a channel: a burst's segments must not interleave with those
  of the channel's next burst. Sequence numbers within a burst were already
  checked. No chip run breaks the order, so the check was shown to fail on
  the scoreboard alone, fed a hand-made byte stream.
- Serializer (mutant 0): on ``workload`` with and without the mutant, the
  1,800 segments started on the same edges, the idle gaps between them were
  the same (1 byte in 1,575 of them), and each channel's segments were the
  same and in the same order. Only 319 changed places with segments of
  other channels, an order that the interface leaves free, because the
  turn is taken when the last word of the previous segment has been read,
  which the pins do not show.

Mutant 24 lets partition 1 leave reset one core cycle before the others,
and mutant 32 lets a ring macro's output change on a write, while the ring's
read capture is used only two cycles after a read, before written data can
reach it. Neither shows at any pin, and no bound that the
interface can give depends on them.

Equal by their logic
--------------------

Mutants 6 and 20 change nothing at their units' outputs, and sign-off's own
proof did not end at the chip's size. ``make eq-mutants`` proves each on its
unit with the equivalence checker, the mutated copy's netlist against both
the mutated and the original RTL (Tools, section Mutants equal by their
logic). The packer's mutant was proved for each channel, since sign-off
names the bit without its channel.

.. list-table::
   :header-rows: 1

   * - unit, change
     - against the mutated RTL
     - against the original RTL
   * - ``brx_pack``, fill bit 3 high in ``fill[c] >= 32``, channel 0
     - equivalent
     - equivalent
   * - ``brx_pack``, the same, channel 1
     - equivalent
     - equivalent
   * - ``brx_demod_bist``, ``state != IDLE`` high in the settle hold term
     - equivalent
     - equivalent, 9 s
   * - ``brx_pack``, fill bit 5 high (fault)
     - equivalent
     - not equivalent
   * - ``brx_demod_bist``, settle never cleared in ``IDLE`` (fault)
     - equivalent
     - not equivalent

The mutant of the ring's step (14) still needs the timestamp to wrap, 1.64 s
after timestamp zero, against 6.8 ms of sample-bus time in all runs.

Result
------

The mutants check ran alone (``signoff run signoff/brx_chip.toml --only
mutants -j 3``) on the RTL of commit 797bf43, at commit 685eadb in 1,336 s
and at commit 3439b13, whose bench adds the order check, in 1,288 s. Both
drew the same mutants, proved the same four equivalent and gave the same
verdicts::

    OPEN  mutants      1 of 2 items passed, 1336 s
            fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent)
    10,all,caught,test=bist,"rtl/chip/brx_dsc_queue.sv:59: 'write || overflow' stuck at 1, in the logic of u_dsc_queue.pending"

.. list-table::
   :header-rows: 1

   * - draw
     - before (whole run, d7d7606)
     - after (mutants checks, 685eadb and 3439b13)
     - bar
   * - all modules
     - 23 of 30 (77%)
     - 24 of 30 (80%)
     - 26 of 30
   * - control logic
     - 16 of 20
     - 16 of 20
     - 14 of 20
   * - survivors, all modules
     - 0, 6, 10, 14, 20, 24, 32
     - 0, 6 (proved), 14, 20 (proved), 24, 32
     -

Sign-off's bench passed all twelve runs at commit 479b379 (``signoff run
signoff/brx_chip.toml --only lock,design,bench -j 3``) with 26.1 s of
simulation. That time follows the machine's load more than the bench: at
load averages of 7 to 9.5 the bench of commit 685eadb took 24.2 s and 37.9 s,
and the bench of commit e6e8873, run in turn with it, 41.9 s and 25.0 s. The
``bist`` run grew by 2,048 sample cycles (2.9%) and the bench by 0.4%. The
twelve runs also passed in four states in the simulator at commit 60e2979,
``bist`` in 34 s and all of them in 4.5 min with three threads. The
lock check had no lock file to compare in this work tree.

The check ran again with sign-off 1.6d at commit 8551931 (``signoff run
signoff/brx_chip.toml --only mutants``, 472 s): 24 of 30, with the same six
survivors (0, 6, 14, 20, 24, 32), and 16 of 20 in control logic. It ran
once more, the same way, at commit 32eb863 with sign-off 1.6d (449 s): 24 of
30 caught, 4 others proved equivalent by sign-off, the same six survivors,
and the same four control survivors (95, 100, 101, 110).

A third attempt gave the check more time: with ``patience = 10`` added to a
copy of the chip's configuration at commit 02f170f (``signoff run
signoff/brx_chip.toml --only mutants -j 4``, 1,059 s against 449 s), it drew
the same 30 and 20 mutants, proved the same four equivalent and left the same
survivors (0, 6, 14, 20, 24, 32; control 95, 100, 101, 110): 24 of 30. The
command lines in its proof folder carry the same processor limit of 20 s for
each mutant's proof as without the setting, so the setting does not reach
the proof that ends undecided on mutants 6 and 20. The committed
configuration sets no patience.

What failed or went unchecked:

- The check stays open at 24 of 30. Six survivors are left: two proved
  equal on their units, and four that nothing at the pins within the
  documents and the bench's length can show.
- The intake case in ``bist`` rests on the RTL's latencies, inside the
  window where the interface allows either outcome, though it held at 11
  phases of the clocks.
- Flagged bursts are not timed, and the cross-channel order is not checked.
- The probes, the hand-made byte stream and the faulty unit copies live in
  the build folder only.
