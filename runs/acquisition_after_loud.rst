Acquisition: a weak burst right after a loud one
================================================

A channel's next preamble may start right after the last payload symbol of
its previous burst (interface, Descriptor order and timing). Release 1.4
searched for the peak with the metric of symbols 0 to 15, and at the window's
early offsets those sums hold the previous burst's last symbols. With a QPSK
burst of 24 LSB whose first symbol lies 1 to 3 samples after its start,
right after a QPSK burst of 400 to 470 LSB, the loud symbols times the
pattern's first symbols outweighed the weak burst's own sum. d* fell at -4
to -1, the amplitude there read under ``DETECT_THRESHOLD``, and the burst was
reported not found (design review A4).

Fix
---

The search, its edge pass and the parabola leave symbols 0 to 2 out of the
first half (specification, Acquisition). A previous burst reaches at most
those symbols at offsets before the burst's own. The search passes read 28
samples instead of 34, so an acquisition takes 332 to 342 cycles in the unit
tests, against 358 to 362 at release 1.4, and 390 to 400 while the
interpolator shares the ring, against 418. The metric keeps the squares over
2^9 instead of 2^10, so that a burst of one LSB a component still reads 1
over 13 symbols (A2).

Three forms were compared on the reference model before the RTL took the
second. Each row counts noise-free 64-QAM bursts of 300 symbols at 150 LSB,
random 64-symbol patterns, carrier offsets of 700 to 5000 x 2^-20 and timings
across the window that decode with wrong bits (A1), and the weak-after-loud
pairs of 400 to 470 LSB that are found and that decode (100 pairs, carrier
offsets up to 5000 x 2^-20 either way).

.. list-table::
   :header-rows: 1

   * - form
     - 64-QAM, wrong bits (seeds 201, 202)
     - weak after loud, found / decoded
     - reads a burst
   * - release 1.4
     - 48, 43 of 400
     - 5 / 4 of 100
     - 170
   * - search and parabola over symbols 3 to 15, C1 over 3 to 12
     - 73, 75
     - 100 / 99
     - 146
   * - search and parabola over symbols 3 to 15, C1 over 0 to 15 (taken)
     - 60, 60
     - 100 / 93
     - 158
   * - search over symbols 3 to 15, a further pass for the parabola over 0 to
       15, C1 over 0 to 15
     - 50, 43
     - 100 / 93
     - 192

The first form decodes the weak bursts best, since the loud burst's tail
stays out of C1 as well, but C1 over ten symbols turns the phase further with
the timing error, and it fails half as many 64-QAM bursts again as release
1.4. The last keeps release 1.4's figure but takes 22 reads more than
release 1.4, and the full-load rate leaves no room for them (specification,
Acquisition). The second form was taken. The weak bursts that it finds but
decodes wrongly all lie one sample late, where the loud burst's tail turns
C1.

The RTL's first form of the pass offsets added 6 to the old offsets, which
synthesis built as a second adder ahead of the age check. That path reaches
the ring's read enable, and it ended 0.25 ns short on the routed partition;
the offsets are now folded constants.

Test
----

``brx_acq_after`` runs fifteen such pairs (verification plan, Unit tests).
On release 1.4's RTL it fails 87 checks: 14 of the 15 weak bursts are not
found. On release 1.5's RTL it passes, every weak burst within 16/256 sample
of its timing as sent.

A1: the estimator that was not built
------------------------------------

Release 1.5 does not mend A1. On random patterns the parabola's timing is off
by up to 0.07 sample, because the symbols outside the correlated 32 enter the
metric off the exact timing, and each half's phase moves with the timing by
an amount that depends on the pattern. The frequency then reads up to about
650 x 2^-20 off, and a 64-QAM burst of 300 symbols needs it within about 100.

A timing discriminator removes this on the model: the correlation with the
pattern shifted one symbol either way, made orthogonal to the pattern and to
a linear phase ramp within each half, is zero at the burst's own timing
whatever the neighbouring symbols are. One Newton step from the parabola on
it, with interpolation weights that null the neighbouring symbols, gave
timing within 0.016 sample and frequency within 111 x 2^-20 on five sets of
200 random bursts, with carrier offsets up to 12,000 x 2^-20, and 1 of 400
64-QAM bursts with wrong bits, whose first symbol lay beyond +3.5 samples. It needs, besides the half sums, four more
complex accumulators for the shifted correlation, the second half's sums and
derivatives kept through the first half's pass, and a multiplier for the
weights: about 20,000 um2, where the partition's repair already finds its
rows full (partition release 1.4 record). With the existing accumulators
instead, its extra passes cost about 60 cycles a burst, which the full-load
rate does not leave. Two least-squares forms that were also tried need
between 150 and 190 more cycles with eight multipliers, or 600 to 750 more
flops. The discriminator also moved bursts with a -14 dB echo by up to 0.2
sample and no longer kept bursts on a whole sample at their own samples, so
the ``spi_taps`` and ``exact`` runs would need new draws.
