Acquisition between samples
===========================

Up to release 1.3 the estimator formed C, C1 and C2 from the samples at the
whole offset d*. When a burst's symbols fall half-way between two samples,
each of those samples lies a quarter symbol from its own symbol's instant and
takes in its neighbours, weighted by the preamble pattern's autocorrelation
within each half. The two halves then differ, so angle(C2) - angle(C1) is no
longer 16 f, and |C| holds the pulse a quarter symbol from its peak, so A
reads about 11% low. Only periodic patterns with every symbol on the
diagonal, such as the model's, escaped it. Release 1.4 takes the estimates at
d* + mu_t (specification, Acquisition).

Model study
-----------

A scratch study on the reference model, with noise-free bursts of 150 LSB
RMS, random patterns of 64 symbols, carrier offsets of 700 to
5000 x 2^-20 cycle a symbol and the flat entry, counted the bursts whose
payload came out with wrong bits. The study's scripts are not in the
repository.

.. list-table:: Failing bursts on the reference model, 16-QAM of 200 and 64-QAM of 300 symbols
   :header-rows: 1

   * - estimator
     - half-sample timing
     - timing anywhere in the window
   * - release 1.3 (sums at d*)
     - 30 of 40, 34 of 40
     - 20 of 37, 32 of 43
   * - sums interpolated at d* + mu_t, parabola on |C|^2
     - 1 of 40, 7 of 40
     - 5 of 37, 16 of 43
   * - as above, the parabola on |C1|^2 + |C2|^2, mapped through the pulse
     - 0 of 48, 0 of 52
     - 0 of 54, 1 of 46
   * - release 1.4: the search on symbols 0 to 15, weights in 1/64 for mu in
       1/16 sample, the phase from C1 and the amplitude from 2 |C2|
     - 0 of 48, 1 of 52
     - 0 of 54, 4 of 46

The |C|^2 parabola at whole offsets reads a raised-cosine peak up to 0.07
sample short of its fraction, and with a carrier offset the pattern's uneven
neighbours tilt it further: 0.059 sample at 3000 x 2^-20 for the pattern
0x2a6f5366, 0x9ce3f2b8, 0x456b5b14, 0x0e6ab628, which moved the frequency
estimate by 16%. The sum of the two halves' metrics took that tilt to 0.008
sample. The frequency error stays about 50 x 2^-20 RMS near zero offset, so
the 4-unit part of the interface's frequency tolerance is not met there by
any of these estimators. The release's estimator still loses 1 of 52 long
64-QAM bursts at half-sample timing and 4 of 46 across the window, which
design review A1 keeps open. Its coarser weights and its search on the first
half cost those against the third row.

In the RTL
----------

The weights' products are formed by shift and add over radix-4 digits, one
sum a step, 12 steps a component, into a 20-bit total, and the result is
saturated to 16 bits. A first form with a 16 x 8 multiplier took 646,066 um2
at medium synthesis effort, and the shift and add 640,558 um2 (630,520 um2
at release 1.3). A radix-2 form of 28 steps a component made one
acquisition take 420 cycles, and the workload run's short bursts then came
late (status bit 31 on 28 bursts). The radix-4 form takes 348 to 362 cycles
in the unit tests, 410 to 418 while the interpolator shares the ring, and
up to 678 for the second of two requests together.

.. list-table:: Unit tests of the acquisition side
   :header-rows: 1

   * - RTL
     - ``tb_brx_acq``
     - ``tb_brx_acq_half``
   * - release 1.3 (commit 67ea28c)
     - 16 of 1,647 checks failed
     - 36 of 1,647 checks failed
   * - release 1.4
     - passed
     - passed

``tb_brx_acq_half`` runs the acquisition side with random patterns and
every burst half-way between two samples, three of them at the window's
edges. ``tb_brx_acq`` fails on release 1.3 because its readiness check and
the model's estimates follow the new estimator. The chip bench passes all
twelve runs on the RTL, with every case folder written again from the model,
whose ``edges`` run now holds six noise-free half-sample bursts on two
patterns outside the model's periodic set, one drawn at random and the
pattern 0x2a6f5366, 0x9ce3f2b8, 0x456b5b14, 0x0e6ab628.

The layout runs that fitted the change into the partition's rows are in the
partition release 1.4 record.
