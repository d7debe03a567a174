Acquisition misses: an echo, patterns without discriminator terms, a loud burst's tail
======================================================================================

Release 1.7's acquisition (release 1.6's RTL) misses its estimates' tolerances
in three kinds of burst, and some of them then decode with wrong bits (design
review A6 to A8). None is mended in this release. This record gives the cases,
what the RTL reads on them, the forms tried on the reference model and why
none of them went into the RTL.

Cases on the RTL
----------------

The bursts of ``tests/model/test_acquisition_misses.py`` were written as
partition cases by the case generator with its reference check taken out,
and run once through ``brx_demod_cases`` on the RTL of commit d85a8e2. The
probe and its cases were kept in the build folder and not committed. Every
burst is noise-free at 150 LSB with a 64-symbol preamble, roll-off 0.25 and
the carrier phase 0 at symbol 0, and the loud bursts of the last two have a
payload that alternates -(1+j) and +(1+j).

.. list-table::
   :header-rows: 1

   * - case
     - burst
     - status word 1 (timing, frequency)
     - sent
     - payload words wrong
   * - echo a
     - 16-QAM, 228 symbols, echo 0.111 at -63 degrees
     - 0024fcd0 (36, -816)
     - 0, 0
     - 22 of 29
   * - echo b
     - 16-QAM, 303 symbols, echo 0.177 at 145 degrees
     - ffc5fe81 (-59, -383)
     - 0, 0
     - 10 of 38
   * - echo c
     - 16-QAM, 271 symbols, echo 0.147 at 95 degrees
     - fffcfdd9 (-4, -551)
     - 0, 0
     - 20 of 34
   * - echo d
     - QPSK, 349 symbols, echo 0.175 at -99 degrees
     - ffd5f79a (-43, -2150)
     - 0, 0
     - 19 of 22
   * - quarter turns
     - 64-QAM, 300 symbols, 2.996 samples early, symbols 16 to 31 each a
       quarter turn from the one before
     - fd10fe7c (-752, -388)
     - -767, 0
     - 46 of 57
   * - one pair
     - 64-QAM, 300 symbols, 1.795 samples late, -1144 x 2^-20, one pair
       equal or opposite among symbols 16 to 31
     - 01d8fb01 (472, -1279)
     - 460, -1144
     - 0 of 57
   * - after loud
     - 24 LSB 16-QAM, 24 symbols, one sample late, right after 440 LSB QPSK
       of 37 symbols, pattern 6123dc35 456460c8 67cec3f9 90131ce9, length 40
     - 01030127 (259, 295)
     - 256, 0
     - 1 of 3
   * - after loud
     - as above, pattern be371257 91e6e88b d492f8e2 59bd9b1c, length 45
     - 0100ff62 (256, -158)
     - 256, 0
     - 0 of 3

The model gives the same timings and frequencies within 12 units (case a: 35
and -804), except for the burst with one pair (model 465 and -1207), whose
correction has two terms and moves with the rounding of its few products.
That burst decodes on both, so it stays a plain model test.

Forms tried on the model
------------------------

A probe on the reference model, kept in the build folder and not committed,
tried each form on 200 noise-free draws a set: ``echo`` (QPSK and 16-QAM of
100 to 400 symbols, 100 to 200 LSB, whole-sample timing, an echo of 0.05 to
0.2 one symbol late), ``quarter`` (64-QAM of 300 symbols on patterns whose
symbols 16 to 31 turn by quarters), ``window`` (the estimate survey's window
set: random timing, carrier offsets up to 8,000 x 2^-20, 64-QAM included)
and ``after`` (24 LSB 16-QAM one sample after a 400 to 470 LSB QPSK burst).
Wrong counts every burst with a wrong bit, whether or not it decodes on its
own estimates.

.. list-table::
   :header-rows: 1

   * - form
     - echo, wrong
     - quarter, wrong
     - window, wrong and largest frequency error
   * - release 1.7
     - 30
     - 56
     - 0, 71
   * - each half fitted over lags -1 to +1, timing of the parabola alone
     - 0
     - 30
     - 7, 1,340
   * - the same with the discriminator's correction
     - 4
     - 30
     - 6, 772
   * - fitted over lags -2 to +2, with the correction
     - 0
     - 34
     - 14, 896
   * - fitted over lags -3 to +3, timing of the parabola alone
     - 0
     - 40
     - 14, 891

A least-squares fit of each half's preamble symbols over the channel's lags
takes the echo out exactly where the carrier does not turn: the four echo
bursts decode with frequencies of -54, 23, 0 and 101 x 2^-20 on the fit over
lags -1 to +1. With a carrier offset each half's samples turn by up to 0.36
rad about its centre, that turn leaks into the lag terms, and the bursts of
the window set read up to 770 x 2^-20 off. A fit that holds needs the turn
taken out of the samples first, with a first frequency from the halves as
they are now. The passes for C1 and C2 read 62 samples, which is about 250
products for the derotation on the correlator's one multiplier, where an
acquisition has about 70 cycles to spare at the full-load rate. Done with
accumulators instead, the lag sums need eight more complex accumulators of
16 bits and a second pair of CORDIC runs. The partition's rows end 99.7% full
(partition release 1.6 record), and the die is at its 7 mm2, so neither form
fits.

For the loud burst's tail, C1 was started later on the ``after`` set with
the estimator otherwise as it stands. Of 300 pairs, 230 read the weak burst's
frequency more than 80 x 2^-20 off with C1 from symbol 3, and 175, 178 and
165 from symbols 5, 6 and 7. The tails reach C2 as well, so the window alone
does not mend it.

What holds
----------

The tolerance survey (runs, Tolerance survey) measures where the estimates
hold, and the interface's Status segment gives it: from 128 LSB, on patterns
with six discriminator terms or more, on a channel without echo and 20
symbols after the channel's previous burst, with the frequency's fixed part
growing as 12,500 / A below 128 LSB. The model tests of the cases above are
strict expected failures, so a mend that makes one pass fails CI until its
mark comes off.
