Acquisition between samples (open)
==================================

The specified estimator forms C, C1 and C2 from the samples at the whole
offset d*. When a burst's symbols fall half-way between two samples, each of
those samples lies a quarter symbol from its own symbol's instant and takes in
its neighbours, weighted by the preamble pattern's autocorrelation within each
half. The two halves then differ, so angle(C2) - angle(C1) is no longer 16 f,
and |C| holds the pulse a quarter symbol from its peak, so A reads about 11%
low. Only periodic patterns with every symbol on the diagonal, such as the
model's, escape it. The fault stays open in release 1.3: the change below
works in simulation but does not fit the partition's rows.

Measured
--------

The unit test of the acquisition side with random patterns and every burst
half-way between two samples, three of them at the window's edges, fails 36
checks on release 1.2's RTL (timing at the edges, frequency, amplitude and
phase). A scratch study on the reference model, with noise-free bursts of
150 LSB RMS, random patterns of 64 symbols, carrier offsets of 700 to
5000 x 2^-20 cycle a symbol and the flat entry, counted the bursts whose
payload came out with wrong bits. The study's scripts are not in the
repository.

.. list-table:: Failing bursts on the reference model, 16-QAM of 200 and 64-QAM of 300 symbols
   :header-rows: 1

   * - estimator
     - half-sample timing
     - timing anywhere in the window
   * - release (sums at d*)
     - 30 of 40, 34 of 40
     - 20 of 37, 32 of 43
   * - sums interpolated at d* + mu_t, parabola on |C|^2
     - 1 of 40, 7 of 40
     - 5 of 37, 16 of 43
   * - as above, the parabola on |C1|^2 + |C2|^2, mapped through the pulse
     - 0 of 48, 0 of 52
     - 0 of 54, 1 of 46
   * - the patch below: the search on symbols 0 to 15, weights in 1/64 for
       mu in 1/16 sample, the phase from C1 and the amplitude from 2 |C2|
     - 0 of 48, 1 of 52
     - 0 of 54, 4 of 46

The |C|^2 parabola at whole offsets reads a raised-cosine peak up to 0.07
sample short of its fraction, and with a carrier offset the pattern's uneven
neighbours tilt it further: 0.059 sample at 3000 x 2^-20 for the pattern
0x2a6f5366, 0x9ce3f2b8, 0x456b5b14, 0x0e6ab628, which moved the frequency
estimate by 16%. The sum of the two halves' metrics took that tilt to 0.008
sample. The frequency error stays about 50 x 2^-20 RMS near zero offset, so
the 4-unit part of the interface's frequency tolerance is not met there by
any of these estimators.

The change
----------

``acquisition_between_samples.patch`` beside this record is the candidate,
written by ``git diff`` of the RTL, model and tests against commit aeb51ab. It
applies to release 1.3 and needs the case folders written again from its
model. In short:

- Two passes of 34 reads search d* with the metric of symbols 0 to 15. A pass
  of symbols 16 to 31 at d* - 1 to d* + 2 adds the second half's metrics, and
  a peak at the window's edge first takes the first half's there too. The
  parabola runs on the sums, its quotient is mapped back through the pulse's
  curve, and a quotient of 6/256 or less is taken as 0.
- Two passes at b - 1 to b + 2 about b = floor(d* + mu_t) give the sums of
  each half, which one 16 x 8 multiplier combines with the cubic weights for
  mu in 1/16 sample, in 1/64 and scaled back to the pulse's interpolated
  peak. The estimator turns C1 and C2 alone: the phase is angle(C1) - 7.5 f
  and the amplitude takes 2 |C2|, which also loses less to a carrier offset
  than |C|.
- A burst is ready when n_w >= s0 + 68. One acquisition took 315 to 394
  cycles in the unit test and two together 576.

With it the acquisition unit tests pass, the half-sample one included, and
the bench at the partition's level passed all twelve runs on the RTL, with
the case folders written again from its model and six new noise-free
half-sample bursts in the edges run.

Why it is not in release 1.3
----------------------------

The candidate adds about 16,000 um^2 to the partition's synthesized
630,000 um^2, and the rows are already 97.5% full at the end of the flow. At
high synthesis effort, which takes about 5,000 um^2 off either RTL, and with
placement seed 2, the global-route repair stopped at 95.66% of the rows
against its 95% bound, with setup at +0.075 ns there. With the tile decap at
3.5% of the logic and the bound at 96%, the partition routed, but its routed
repair started at -1.088 ns in rows 98.7% full and stopped at the bound.
Earlier forms of the change stopped at the same repair (96.1 to 96.3%, also
with the decap array at 1.5% of the row length) and, with the bound at 97%,
in detailed placement, 1,891 sites short.

.. list-table:: Synthesized partition area (medium effort unless marked)
   :header-rows: 1

   * - RTL
     - area (um^2)
   * - release 1.2 (commit 59871c3)
     - 629,076
   * - with the 20-bit metric (commit aeb51ab, release 1.3)
     - 630,520; 625,541 at high effort
   * - candidate, a 23 x 10 multiplier in Newton form, a third sum pass
     - 660,183
   * - a 16 x 10 multiplier and weights, C = C1 + C2 kept
     - 650,299; 644,956 at high effort
   * - the patch: a 16 x 8 multiplier, two rotations, no C kept
     - 646,066; 639,908 at high effort
   * - the same with the squarer shared as the multiplier
     - 659,271
   * - the same with radix-4 digits of the weights on all four sums at once
     - 652,099

Of the 16 x 10 form's growth, the interpolation took about 12,900 um^2,
keeping C1 for C = C1 + C2 3,600, the parabola's mapping 1,200 and the passes
and half metrics 3,300. A fit with the margin that the flow's repairs need
takes about 10,000 um^2 less than the patch, from this change or from the
rest of the partition.

Not done: no layout of the candidate closed, and no sign-off check past the
bench ran on it.
