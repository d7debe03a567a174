Horsforth-BRX specification
===========================

Horsforth-BRX is an eight-channel upstream burst QAM receiver in IHP SG13G2.
A front-end device channelizes eight upstream channels and sends their complex
samples, two per symbol, with the burst descriptors on one sample bus. The chip
finds each burst, estimates its timing, carrier frequency, phase and gain,
equalizes and slices it, removes the randomization and sends the bits with a
status segment on a byte-wide output bus. The core runs at 130 MHz.

The chip is four copies of one hardened demodulator partition ``brx_demod``
and a top level ``brx_chip`` with the pad ring, the sample capture, the
descriptor queue and scheduler, a result packer beside each partition, the
result collector and output memory, SPI and the register file. The pins, formats and registers are given in the interface
document. This note gives the plan behind them: the units and their cycle
budgets, memories, clocks, resets, floorplan, power and test.

Data flow
---------

Samples and descriptors are captured in the ``smp_clk`` domain and cross to
``core_clk`` in asynchronous FIFOs. The scheduler keeps one ring of 32
descriptors for each channel and hands each channel's oldest descriptor to the
partition serving it. Each partition writes its two channels' samples into one
ring buffer per channel, acquires each burst from the ring, and equalizes it
from the ring at up to 1.41 times real time. Each partition hands the
derandomized bits and every burst's status to the result packer beside it in
the top, which forms result words one at a time. The top takes them from the
four packers in turn, builds segments of at most four payload words in the
output memory and sends whole segments on the output bus.

.. list-table:: Main rates
   :header-rows: 1

   * - quantity
     - value
   * - core cycles per sample at 10.24 Msample/s
     - 12.7
   * - core cycles per symbol at 5.12 Msym/s
     - 25.4
   * - equalizer loop per symbol and channel, 4 x ceil(8 / ``LANES``) + 2
     - 18 cycles at ``LANES`` = 2
   * - lane cycles per symbol, 2 x ceil(8 / ``LANES``)
     - 8
   * - payload at peak load, 8 x 5.12 Msym/s x 6 bits
     - 246 Mbit/s
   * - output bus
     - 520 Mbit/s

Signal levels
-------------

The front end delivers each burst matched-filtered, so the samples at the
symbol instants are free of pulse-shape interference and only the channel's
multipath and noise remain. Samples are 10-bit two's complement in I and Q.

After gain correction every constellation has a complex RMS amplitude of 512
grid units. The grid levels per axis are these.

.. list-table::
   :header-rows: 1

   * - modulation
     - bits per axis
     - levels (grid units)
   * - QPSK
     - 1
     - -362, 362
   * - 16-QAM
     - 2
     - -486, -162, 162, 486
   * - 64-QAM
     - 3
     - -553, -395, -237, -79, 79, 237, 395, 553

The preamble is QPSK at the same power as the payload, so its symbols lie at
plus or minus 362 in each axis whatever the payload modulation. This keeps the
equalizer's adaptation speed the same for every modulation.

Symbol bits
~~~~~~~~~~~

On each axis the level index L counts from 0 at the most negative level. The
axis carries the Gray code of L (L xor L >> 1), most significant bit first. A
symbol's bits are the I bits followed by the Q bits. The payload bits are
randomized by the transmitter and derandomized after slicing.

Derandomizer
~~~~~~~~~~~~

The derandomizer is a Fibonacci LFSR of 15 stages s1 to s15 with the
polynomial x^15 + x^14 + 1. The profile's seed loads s15 to s1 from seed bits
14 to 0 at the burst's first payload symbol. For every payload bit the
feedback r = s14 xor s15 is computed, the output bit is the sliced bit xor r,
and the register shifts with r entering s1. The seed must be nonzero.

Partition
---------

Each unit is time-shared between the two channels and keeps a context per
channel. A descriptor passes through three slots per channel: waiting,
acquiring and equalizing.

Ring buffers
~~~~~~~~~~~~

The sample of timestamp t of channel c is written to ring c at address
(t >> k) mod 256, with I in bits 19:10 and Q in bits 9:0 (bits 31:20 zero),
where k is the channel's rate step. We call n = t >> k the sample index. The
ring holds the last 256 samples of the channel, 128 symbols at any rate. The
newest index written, n_w, is kept per channel. The burst's first preamble
sample has the index s0 = start >> k.

Each ring has one port. Writes take priority and come at most once every 8
cycles. Reads of the correlator and the interpolator share the remaining
cycles.

Acquisition
~~~~~~~~~~~

One correlator and estimator serve both channels, one burst at a time in the
order in which bursts become ready. The estimates are taken at the burst's own
symbol instants, wherever they fall between samples. Two things stand in the
way. A sum of the preamble taken off the burst's own timing takes in the
neighbouring symbols, weighted by the pattern, so each half's phase turns with
the timing error by a share that the pattern sets, and the frequency then
reads wrong by up to several hundred units. And a parabola through the
correlation's metric is itself biased by those neighbours. The search and the
parabola therefore give only a first timing, and a timing discriminator, which
is zero at the burst's own timing whatever the neighbouring symbols are,
corrects it before the two halves' sums are taken.

- Search window: the 8 offsets d = -4 to +3 samples around s0.
- Part of the preamble used: its first 32 symbols (a profile's preamble has 32
  to 64 symbols). The first half is symbols 3 to 15 and the second half
  symbols 16 to 31. Symbols 0 to 2 stay out of every sum: a previous burst of
  the channel that ends right before the preamble puts its last symbols there,
  and a loud one would outweigh a weak burst's own sum.
- Correlation: C_d = sum over the half's n of c_n x r(s0 + d + 2n), where
  c_n = conj(p_n) and p_n = (sI + j sQ) with signs from the preamble pattern.
  This needs only additions.
- Discriminator coefficients: over the second half, c_n = t_n conj(p_n) with
  t_n = Re(conj(p_n) (p_n+1 - p_n-1)) / 2, where p is taken as zero outside
  symbols 16 to 31. Each t_n is -2 to +2, which needs only additions and a
  shift, and the t_n sum to zero. At the burst's own timing every sample at a
  symbol instant is that symbol alone, so the discriminator sums to zero there
  on any pattern and with any symbols around the preamble; off it, it grows in
  proportion to the timing error. A pattern whose neighbouring symbols are
  never equal or opposite has every t_n zero, and its timing is the
  parabola's alone.
- Passes: four accumulators, each pass reading 2 n + 2 consecutive samples for
  n symbols of one half at four consecutive offsets. Every sample feeds the two
  accumulators of its parity.
- A burst is ready when n_w >= s0 + 68. The last sample that the passes read
  is at most s0 + 67.
- Metric: floor(I^2 / 2^9) + floor(Q^2 / 2^9) of C_d = I + jQ, held to 20
  bits, so that a burst of one LSB a component (|C| = 26 over symbols 3 to
  15) still gives a metric of 1. Each term of C_d is at most 1024 in size.
- Search: two passes of the first half at offsets -4 to -1 and 0 to +3. The
  best offset d* is the largest metric, the first of equal ones. A peak at the
  window's edge then takes a pass of the first half at d* - 1 to d* + 2, since
  one neighbour lies outside the search.
- Fraction: the parabola runs through the first half's metrics M at d* - 1,
  d* and d* + 1. Where a neighbour's M exceeds M(d*), mu_t is 1/2 towards the
  larger neighbour (-1/2 where they are equal). Otherwise, with the spreads
  s- = M(d*) - M(d* - 1) and s+ = M(d*) - M(d* + 1), each divided by 4 and
  floored first where M(d*) is 2^18 or more, q = floor(256 |s- - s+| / (2 (s-
  + s+))), at most 128. The division keeps the divisor within the divider's 20
  bits. The parabola reads a raised-cosine peak up to 0.07 sample short, so q
  is mapped back through the pulse's own curve: a table of 17 points, one
  every 1/32 sample (0, 12, 24, 35, 46, 56, 66, 74, 83, 90, 97, 103, 109, 114,
  119, 124, 128), with straight lines between them, rounded down. A q of 6 or
  less is taken as 0. The sign is that of M(d* + 1) - M(d* - 1). The first
  timing is d* + mu_t in 1/256 sample.
- Sums at the first timing: d* + mu_t is rounded to 1/16 sample as b + mu/16,
  with b whole and mu from 0 to 15. Three passes at b - 1 to b + 2 give the
  discriminator's sums E_k over the second half, the second half's sums S2_k
  and then the first half's S1_k. The first two read the same samples.
- Weights: w_k(m) and their slope w'_k(m) per sample, in 1/256, for m from 0
  to 16 sixteenths of a sample (table below; m = 16 takes the sum at b + 1
  alone). A raised-cosine pulse at b + m/16 gives, with w, its own symbol at
  one and the symbols one symbol either side at zero; the weights' remaining
  freedom takes the symbols two and three symbols away as near zero as it
  can, by least squares. A cubic interpolation left those neighbours in, and
  took a burst half-way between samples off by a hundred units of frequency
  and more on some patterns. Weights in 1/64 cost 40 units more.
- Values at the first timing, with the weights of m = mu, each a sum over k
  of a weight times a sum, the products exact and each total floored: e = sum
  w_k E_k / 512 and e' = sum w'_k E_k / 1024, and C2 = sum w_k S2_k / 256, each
  saturated to 16 bits.
- Correction: with R = Re(conj(C2) e) and R' = Re(conj(C2) e'), each exact,
  the timing error is eps = -128 R / R' in 1/256 sample (e and e' are the
  discriminator's value over 2 and its slope over 4), by a division of |R| by
  R' to 1/256, rounded half up, at most 127 in size, and 127 where |R| is R'
  or more. It is 0 where R' is not positive. The corrected timing t = 16 mu +
  eps, in 1/256 sample from b, is taken as 0 or 256 where it lies within 2 of
  them, so that a burst on the sample grid keeps its own samples exactly
  despite their rounding.
- C1 and C2 at the corrected timing, from the nearest sixteenth n (t / 16
  rounded, 0 to 16) and the distance d = t - 16 n: each weight moves along
  its slope, v_k = 4 w_k(n) + floor(d w'_k(n) / 64) in 1/1024, and C = sum v_k
  S_k / 1024, floored and saturated to 16 bits, with the second half's sums
  for C2 and the first half's for C1. The timing is 256 b + t in 1/256 sample
  against s0.
- A CORDIC in vectoring mode gives the angles of C2 and C1 and the magnitude
  of C2. C1 is centred on symbol 9 and C2 on symbol 23.5, so the frequency
  offset is f = (angle(C2) - angle(C1)) / 14.5 per symbol, formed as
  (angle(C2) - angle(C1)) x 2 x (2^-5 + 2^-9 + 2^-10 + 2^-12 + 2^-14), and the
  carrier phase at the first symbol is angle(C1) - 9 f. The amplitude is A = 2
  |C2| / (32 sqrt 2), the complex RMS amplitude of the burst in input LSBs.
- The burst is found when A is at least ``DETECT_THRESHOLD``.
- Gain: K = 512 / A, by a sequential divider, as a 12-bit mantissa and a shift.

.. list-table:: Weights w_k(m) and slopes w'_k(m) in 1/256, for the sums at b - 1, b, b + 1 and b + 2
   :header-rows: 1

   * - m
     - w
     - w'
   * - 0
     - 0, 256, 0, 0
     - -127, -59, 221, -42
   * - 1
     - -7, 251, 14, -3
     - -111, -93, 240, -43
   * - 2
     - -14, 244, 30, -5
     - -93, -130, 260, -46
   * - 3
     - -19, 235, 47, -8
     - -73, -169, 283, -49
   * - 4
     - -23, 223, 65, -12
     - -51, -212, 306, -52
   * - 5
     - -25, 208, 85, -15
     - -27, -255, 329, -54
   * - 6
     - -26, 191, 106, -18
     - -3, -295, 347, -53
   * - 7
     - -26, 172, 128, -21
     - 19, -328, 355, -48
   * - 8
     - -24, 150, 150, -24
     - 36, -349, 349, -36
   * - 9
     - -21, 128, 172, -26
     - 48, -355, 328, -19
   * - 10
     - -18, 106, 191, -26
     - 53, -347, 295, 3
   * - 11
     - -15, 85, 208, -25
     - 54, -329, 255, 27
   * - 12
     - -12, 65, 223, -23
     - 52, -306, 212, 51
   * - 13
     - -8, 47, 235, -19
     - 49, -283, 169, 73
   * - 14
     - -5, 30, 244, -14
     - 46, -260, 130, 93
   * - 15
     - -3, 14, 251, -7
     - 43, -240, 93, 111
   * - 16
     - 0, 0, 256, 0
     - 42, -221, 59, 127

.. list-table:: Acquisition cycle budget, one burst
   :header-rows: 1

   * - step
     - cycles
   * - passes of 28, 28, 34, 34 and 28 reads (another 28 for a peak at the
       window's edge)
     - 152 (180)
   * - metrics, 8 steps after each pass of the search
     - 16 (24)
   * - the discriminator's values, 16 products
     - 18
   * - C2, R and R', the division and C2 at the corrected timing
     - 35
   * - C1 at the corrected timing, 18 products
     - 20
   * - two CORDIC runs of 18 iterations, the first beside the pass for C1
     - 18
   * - parabola, divider and control
     - 60
   * - ring writes taking the port, one in 8
     - 20
   * - total
     - 329 to 346 in the acquisition's unit test (377 to 403 with the edge
       pass)

The architecture's bound is that a burst's first sample is at most 224 samples
old when its equalization starts, with both channels acquiring at once. A
burst is ready 68 samples after s0. The other channel's acquisition can come
first, so acquisition ends at most 2 x 420 cycles later, which is 67 samples.
The equalizer starts at most 135 samples after s0 when it is idle. When it is
still busy with the channel's previous burst it is ahead of that burst's real
time by 7.4 cycles a symbol, so it is free by then too. The bound is met with
89 samples to spare. Bursts of a channel may follow each other with no gap.
The lane limits the average burst with its gap to 33 symbols at full load on
all channels.

Interpolator and derotator
~~~~~~~~~~~~~~~~~~~~~~~~~~

Symbol n of a burst (n = 0 is the first preamble symbol) lies at the sample
position tau_n = s0 + d* + mu_t + 2n. With b = floor(tau_n) and mu = tau_n - b in
units of 1/256, the cubic Lagrange interpolator reads x(b-1), x(b), x(b+1) and
x(b+2) from the ring and computes, in Farrow form,

- c0 = x(b)
- c1 = -x(b-1)/3 - x(b)/2 + x(b+1) - x(b+2)/6
- c2 = x(b-1)/2 - x(b) + x(b+1)/2
- c3 = -x(b-1)/6 + x(b)/2 - x(b+1)/2 + x(b+2)/6
- y = ((c3 mu + c2) mu + c1) mu + c0

The hardware evaluates the same polynomial in Newton form on two shared
multiplier lanes, as 6y = 6 x(b) + mu (6 a + (mu - 1)(3 d2 + (mu + 1) d3)), where a
is x(b+1) - x(b) and d2 and d3 are the second and third differences of the four
samples.

The derotator then multiplies y by K e^(-j phi_n), with phi_n = phase + n f. The
NCO keeps phi in 20 bits of a cycle and steps by the frequency estimate
rounded to that unit. The sine and cosine come from a quarter-wave table of
256 entries holding 1023 sin at the centre of each step, and K cos and K sin are
formed as 11-bit signed products. We interpolate first and then rotate,
because that takes one rotation a symbol in place of four. The result z_n is
12 bits signed in I and Q, saturated, in grid units.

A symbol waits while x(b+2) has not been written. When x(b-1) is the oldest
sample in the ring or older (n_w - b >= 254), the burst is stopped with the
overrun flag, so that no sample write can overtake the read.

Equalizer
~~~~~~~~~

The equalizer has 8 symbol-spaced complex taps w_0 to w_7 with the main tap
w_3.

- Taps: 18 bits a component in 2.16 format, saturating. The filter uses their
  upper 12 bits (2.10).
- Filter: y_n = sum over k of w_k z(n + 3 - k). Each complex product is exact.
  The sum starts at 32 and adds each product's real and imaginary parts
  divided by 16 (floor), and y_n is the sum divided by 64 (floor), saturated to
  12 bits. z(n) is zero for n < 0. For a burst of N symbols, z(N) to z(N + 2)
  come from the ring as for any symbol.
- Reference: d_n is the preamble symbol (plus or minus 362 on each axis) for
  n below the preamble length, and the slicer's decision after it.
- Error: e_n = d_n - y_n, saturated to plus or minus 2047. The error power of
  the status segment is the exact |e_n|^2.
- Update: w_k = w_k + e_n conj(z(n + 3 - k)) / 2^(s + 2), rounded half up to
  2^-16 and saturated, where s is the training step for preamble symbols and
  the tracking step after them (``EQ_STEP``). With a complex RMS of 512 the
  update gain is about 2^-s a tap.
- Seed: the modem's table entry, read in four table words when the burst's
  equalization starts, each 16-bit value extended by two zero bits.
  Write-back: floor((w + 2) / 4) of each tap, saturated to 16 bits, in four
  words after the burst's last symbol. The four words are read and written in
  the order in which the turning tap registers meet them.

``LANES`` complex multiply-accumulate lanes are shared by the filter and the
update. A symbol takes 2 x ceil(8 / ``LANES``) lane cycles. At ``LANES`` = 2 the
two channels use the lanes in a fixed interleave, and each channel's loop is
this.

.. list-table:: Equalizer loop at ``LANES`` = 2
   :header-rows: 1

   * - cycles
     - step
   * - 1
     - tap and delay-line read, operands registered
   * - 2 to 5
     - filter, two taps a cycle
   * - 6 to 7
     - sum, round and saturate
   * - 8 to 9
     - slice and error
   * - 10 to 13
     - update, two taps a cycle
   * - 14 to 15
     - tap write-back to the registers
   * - 16 to 18
     - bits to the derandomizer, next symbol's operands

While one channel is in its filter steps the other is in its update steps, so
each lane is busy 16 of every 18 cycles. Each channel then completes a symbol
every 18 cycles, 25.4 / 18 = 1.41 times real time at 5.12 Msym/s. The multiply-
accumulate and update paths are pipelined so that each register-to-register
path holds one multiplier at most.

Each channel's taps turn by two positions every cycle, so every lane reads and
writes fixed tap positions and no tap register needs a hold multiplexer. The
delay lines, the two symbols waiting ahead of each line, the filter sums, the
error power, the slicer's results and the burst's descriptor fields load only
on their own events. Each of these groups runs on a clock gate
(``brx_clk_gate``) enabled by its event, so it holds without a multiplexer.
The tap table's read data goes straight into one 64-bit capture
(``table_word``), which loads every cycle and also serves the table's BIST.

Slicer and results
~~~~~~~~~~~~~~~~~~

The slicer takes the nearest grid level on each axis, clipped to the outer
levels, and gives the Gray-coded bits and the error. The mean squared error of
the status segment is the sum of |e_n|^2 over the payload symbols divided by
their number. The partition hands each payload symbol's derandomized bits and
each burst's status to the result packer ``u_pack``, which stands in the top
beside the partition (Chip top). The packer gathers the bits of each channel
into words and puts each complete word on its result port. A segment's header
follows its last payload word, with the count of words sent. The packer forms
status word 3 itself, from its sums of the squared errors and the length in status word
0, and sends zero in words 1 to 3 of a flagged burst. The port register is the
packer's only word buffer, so a channel's equalizer waits while that channel's
next word is complete but the port still holds a word. The stall reaches the
equalizer one symbol late, and that symbol is kept aside until the word
leaves. The two channels take the port in turn.

Partition internal interfaces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The acquisition side (rings, correlator, estimator, interpolator, derotator)
and the equalization side (context control, equalizer, slicer, derandomizer)
meet at these signals, all in ``core_clk``.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - function
   * - ``acq_start[1:0]``, ``acq_s0[23:0]``, ``acq_profile[1:0]``
     - control
     - one-cycle request to acquire a burst of channel c at sample index s0
   * - ``acq_busy[1:0]``
     - acquisition
     - a request of channel c is pending or running
   * - ``acq_done[1:0]``, ``acq_found``, ``acq_overrun``
     - acquisition
     - one-cycle result of channel c
   * - ``acq_timing[15:0]``, ``acq_amp[15:0]``
     - acquisition
     - timing and amplitude in the status segment's units, valid with ``acq_done``
   * - ``acq_freq[1:0][15:0]``, ``acq_phase[1:0][15:0]``
     - acquisition
     - frequency and phase of channel c's acquired burst, held from its result
       until the channel's next request
   * - ``burst_freq[1:0][15:0]``
     - control
     - frequency of the burst that channel c equalizes, the derotator's phase step
   * - ``eq_start[1:0]``
     - control
     - one-cycle: the acquired burst of channel c becomes the equalized one
   * - ``sym_req[1:0]``
     - equalizer
     - one-cycle request for the next symbol of channel c
   * - ``sym_valid[1:0]``, ``sym_i[11:0]``, ``sym_q[11:0]``
     - acquisition
     - one-cycle symbol of channel c, in request order
   * - ``sym_overrun[1:0]``
     - acquisition
     - one-cycle: the next symbol's samples were overwritten
   * - ``acq_abort``
     - control
     - one-cycle: drop every request and every active burst
   * - ``prm_slot``
     - control
     - toggles every cycle
   * - ``prm_front_addr[7:0]``, ``prm_back_addr[7:0]``
     - both
     - lookup address, taken in the cycle whose ``prm_slot`` is 0 (front) or 1 (back)
   * - ``prm_lookup[1:0]``
     - control
     - the symbol of the address taken four cycles earlier

Each channel needs two sets of estimates at once, those of the acquired burst
and those of the burst being equalized, and each value is held once in each
set. The estimator keeps the frequency, phase and gain of each channel's
acquired burst until that channel's next request. The control sends that
request only as the acquired burst leaves the acquiring slot, so the slot
itself keeps only the timing and amplitude. When the burst starts its
equalization, the equalizing slot takes all four status estimates, and the
derotator takes the gain and the starting phase. The derotator's NCO steps by
the equalizing slot's frequency, so it keeps no step of its own.
``acq_start`` may come while the channel's previous burst is still equalized. Each channel has at most one symbol request
outstanding beyond the one being served, and symbols come back within 40 cycles
of their request when their samples are present.

The equalization side meets the packer in the top at the partition's ``pk_``
ports. Their timing at the pins is given in the interface (Partition ports,
Handshakes).

.. list-table:: Packer signals, the ``pk_`` ports of the partition
   :header-rows: 1

   * - signal
     - from
     - function
   * - ``pk_bit_valid``, ``pk_bit_chan``, ``pk_bit_data[5:0]``,
       ``pk_bit_count[2:0]``, ``pk_bit_last``, ``pk_bit_err2[23:0]``
     - derandomizer
     - one-cycle payload symbol of channel ``pk_bit_chan``: its bits, the first
       in bit 5, their number, last symbol of the burst, \|e\|^2
   * - ``pk_bit_stall[1:0]``
     - packer
     - channel c's next word is complete and waits for the port, so the
       equalizer starts no payload symbol of c
   * - ``pk_burst_start[1:0]``
     - control
     - one-cycle: channel c starts equalizing a burst, whose bits the packer
       takes from then on
   * - ``pk_burst_abort``
     - control
     - one-cycle: the packer takes no more bits of either channel's burst
   * - ``pk_tag[1:0][7:0]``
     - control
     - tag of the burst that channel c equalizes, for its headers
   * - ``pk_status_req[1:0]``, ``pk_status_flagged[1:0]``
     - control
     - channel c's burst has ended and its status waits, flagged if late,
       aborted, not found or overrun; held until ``pk_status_sent``
   * - ``pk_status_word0[1:0][31:0]``, ``pk_status_word1[1:0][31:0]``,
       ``pk_status_word2[1:0][31:0]``
     - control
     - status words 0 to 2 of channel c's burst, held with ``pk_status_req``
   * - ``pk_status_sent[1:0]``
     - packer
     - one-cycle: channel c's status header enters the packer's port register,
       and the control frees the channel's equalizing slot
   * - ``pk_busy``
     - packer
     - a word is on the packer's port, a status is being sent, or a header
       that drops an open segment waits to be sent

Partition hierarchy
~~~~~~~~~~~~~~~~~~~

``brx_demod`` holds the control ``u_ctl``, the acquisition side ``u_acq``
(with ``u_ring0``, ``u_ring1``, ``u_corr``, ``u_est``, ``u_interp`` and
``u_derot``), the equalizer ``u_eq`` (with the tap table and ``u_slicer``),
the derandomizer ``u_descr`` and the BIST engine ``u_bist``. The acquisition
units sit one level down because they share the rings and the estimate store,
and the slicer sits inside the equalizer's loop. The result packer is not part
of the partition. It stands in the top beside it (Chip top).

Register groups that load only in known steps run on clock gates
(``brx_clk_gate``) instead of hold multiplexers. These are the slots' fields,
the estimator's results, the burst positions, the derotator's gain and operand
registers, the rings' newest index and the register bus's request fields. The
gated registers reset to zero. A two-state simulation that starts in reset
sees no reset edge, and a gated register then keeps its initial value until
its first load, so a nonzero reset value would not be reached there.

.. list-table:: Equalizer boundary (``u_eq``)
   :header-rows: 1

   * - signal
     - dir
     - function
   * - ``start[1:0]``
     - in
     - one-cycle: channel c starts equalizing its acquired burst
   * - ``start_modem[6:0]``, ``start_mod[1:0]``, ``start_plen[6:0]``, ``start_profile[1:0]``, ``start_length[11:0]``
     - in
     - the burst's descriptor fields, valid with ``start``
   * - ``busy[1:0]``, ``done[1:0]``, ``done_overrun``
     - out
     - burst in progress; one-cycle end after the write-back, or after an overrun without one
   * - ``abort``
     - in
     - one-cycle: drop every burst without write-back
   * - ``sym_req``, ``sym_valid``, ``sym_i``, ``sym_q``, ``sym_overrun``
     - out, in
     - symbol stream of the acquisition side
   * - ``prm_addr[7:0]``, ``prm_slot``, ``prm_lookup[1:0]``
     - out, in
     - training references over the preamble lookup, back slot
   * - ``bit_valid``, ``bit_chan``, ``bit_data[5:0]``, ``bit_count[2:0]``, ``bit_last``, ``bit_err2[23:0]``
     - out
     - one payload symbol: bits first in bit 5, their number, last symbol of the burst, |e|^2
   * - ``bit_stall[1:0]``
     - in
     - channel c may not give another symbol
   * - ``step_train[3:0]``, ``step_track[3:0]``
     - in
     - ``EQ_STEP``
   * - ``tap_req``, ``tap_we``, ``tap_addr[9:0]``, ``tap_wdata[31:0]``, ``tap_ack``, ``tap_rdata[31:0]``
     - in, out
     - register access to one tap
   * - ``bist_*``
     - in, out
     - the tap table's BIST port, passed to the macro

Tap table
~~~~~~~~~

The 512x64 table holds modem m's taps 2i and 2i+1 at word 4m + i, tap 2i in
bits 63:32. SPI reaches each tap as one 32-bit register, written with the
half-word mask. The access order is given in the interface document.

Partition area budget
~~~~~~~~~~~~~~~~~~~~~

The partition is 1335 x 570 um with three macros, and at 64% its free area
holds about 320,000 um^2 of cells. Less 4% decap, 1% spares and about 10% for
hold and repair buffers, about 270,000 um^2 is left for synthesized cells with
scan, about 2,400 flops at 63.5 um^2 each when half the area is flops. We keep
the profiles' preamble patterns once in the top and serve single symbols over
the ``prm_`` lookup, and cut segments to four payload words, to keep state out
of the partitions. The flop count and area of the first synthesis are recorded
in the runs table.

.. list-table:: Flop allowance per partition
   :header-rows: 1

   * - unit
     - plan
     - synthesis
   * - port registers
     - 300
     - 258
   * - descriptor contexts
     - 480
     - 524
   * - rings, write and read control
     - 90
     - 94
   * - correlator and estimator
     - 300
     - 447
   * - interpolator and derotator
     - 400
     - 343
   * - equalizer taps, 2 x 8 x 36 bits
     - 576
     - 576
   * - equalizer delay lines and symbols ahead
     - 384
     - 480
   * - equalizer control, sums and tap-table read register
     - 200
     - 347
   * - lanes, slicer, derandomizer
     - 200
     - 128
   * - packer and result port, in the top since release 1.6
     - 320
     - 267
   * - BIST engines
     - (in the row above the lanes)
     - 65
   * - total
     - 3,250
     - 3,529

The synthesis column is that of commit ccda83e, after the equalizer, acquisition
and result-path area passes. The named state alone exceeds the plan's 2,400
flops. We keep ``LANES`` = 2, since ``LANES`` = 1 reaches only about
4 Msym/s and does not carry the full rate.

The acquisition's timing discriminator and its weights with their slopes
(Acquisition) need about 20,000 um^2 of cells that the partition's rows do not
have. With the packer the partition's synthesized netlist was 697,566 um^2,
and without it 654,115 um^2, in trial syntheses; the netlist of release 1.6
is 644,929 um^2. The packer has therefore moved to the top (Chip top), so its
row above no longer counts against the partition. The column keeps the
figures of commit ccda83e.

Partition outline
~~~~~~~~~~~~~~~~~

At release 1.6 the partition holds 446,979 um^2 of cells with scan flops at
the start of placement (644,929 um^2 of synthesized netlist with the SRAMs).
The 7 mm^2 die, with 25 um from each bond pad to the seal ring, leaves each
partition 574.56 um of height and 1364.64 um of width (Floorplan), so the
partition is 1364.64 x 574.56 um (0.78 mm^2). Its rows run from its south
edge, which faces the pad ring's gap, to one row short of its north edge,
which meets the spine's rows. They hold 514,059 um^2, and the cells start at
87.0% of them (85.3% at release 1.5), against the 64% of the requirements.
The die is the limit that holds, so the starting utilization stays open (the
pending list).

Four things let the cells fit:

- The SRAMs are clocked from an early branch of the tree, about 0.7 ns ahead
  of the median leaf at the slow corner. That covers most of their input hold
  of up to 0.9 ns, so the hold buffers in front of their pins fall from about
  1,700 to about 450, and the read paths gain as much.
- The rows stop 4 um from the SRAM pin edges, with no band kept half empty.
- After setup repair on the placement, cells on paths with slack to spare are
  made smaller, which gives back about 3,000 um^2 of rows.
- The electrical repair may fill the rows to 97%, and the decap array placed
  before placement takes 1.0% of the free rows on a 172 um grid (2.0% on an
  86 um grid at release 1.5), with the later passes topping up where gaps
  remain. The cells that the placement's pass by tile puts in the gaps make
  way again before the repairs on the global routes.

The routed partition then holds 512,316 um^2 of standard cells without fill,
decap included, 99.7% of its rows (partition release 1.6 record), and its
decap is 2.13% of the other cells' area, short of the 4% target (the pending
list).

At 64% the cells would need 432,852 / 0.64 = 676,331 um^2 of rows. The
outline's area outside the rows (270,009 um^2) stays, so the partition would
be about 1364.64 x 694 um and the die 3423 x 2281 um (7.81 mm^2). The largest
named state is the equalizer's taps and delay lines and the descriptor
contexts (table above), where a later change could move waiting state into
memory.

Chip top
--------

The top units are those of the architecture, with one result packer beside
each partition. Their behaviour at the pins is in the interface document.

Result packers
~~~~~~~~~~~~~~

Each partition's packer (``g_pack[p].u_pack``) stands in the top and is wired
to the partition's ``pk_`` ports (Partition internal interfaces). The
arbiter's take reaches the packer through a register, as it reached the packer
inside the partition, so the packer shows its next word on the same cycle as
before. The partition drives its ``pk_`` outputs from registers through a
gate at most. The packer's stall, status answer and busy flag reach the
partition's logic without a register, so that the handshakes keep their
cycle, and every other port of the partition stays registered.

The packer moved out of the partition because the acquisition's
discriminator did not fit the partition's rows (Partition area budget). The
top's rows, which held 291,186 um^2 of cells at release 1.5, now hold the
four packers of about 43,000 um^2 each and the wires of their ports, and end
96.6% full after global routing (release 1.6 record). The chip's pins do not
change.

Output path
~~~~~~~~~~~

Segments are assembled in the top, so that no partition holds a segment
buffer. ``u_res_arb`` looks at one packer's result port on every even
cycle, each packer once in eight cycles, and takes the word there if the
word's channel has a free slot. The packer shows its next word three cycles
after a take, so the five cycles left over keep each look exact. The odd
cycles leave the memory port to the reader.

``u_out_fifo`` divides its 256 x 32 memory into four slots of eight words for
each of the eight channels (address channel, slot, index). Payload words are
written at index 1 to 4 of the channel's open slot as they come, and the
header at index 0, with the channel's segment number, which the top keeps
for each channel. The header commits the slot, and a header of no words
resets the open slot instead. The reader takes the channels with committed
slots in turn, reads the header first and then as many payload words as its
count gives, and frees the slot after the last read. The serializer
``u_out_tx`` is unchanged, and it still sees a segment only when every word of
it is stored.

.. list-table:: Output path rates
   :header-rows: 1

   * - quantity
     - value
   * - result words of the chip at 5.12 Msym/s and 6 bits a symbol
     - 7.7 Mword/s
   * - takes per partition at one in eight cycles
     - 16.25 Mword/s
   * - output bus at two core cycles a byte
     - 16.25 Mword/s
   * - reads at one in two cycles
     - 65 Mword/s

The following cases were considered for this division of work.

- A core reset clears the partitions and the top together, so a segment cut
  off in the middle leaves no stale slot. The serializer's outputs fall to
  idle at once, and ``out_clk`` stands low until the reset is released.
- All eight channels can complete a segment in the same cycle. Each channel
  has its own slot, and the collector takes one word every other cycle, each
  packer once in eight cycles, so they queue in the packers' port registers
  and take at most two looks each.
- With four committed slots a channel gets no take. Its word stays on its
  packer's port, which stalls that channel's bits and the partition's other
  channel too, since they share the packer. Nothing is lost, and the reader frees a
  slot within eight segments. The slots hold 32 segments where a FIFO of the
  same memory held 51, but the bus drains twice the peak rate, so a channel
  fills its slots only in a long run of short segments.
- Memory BIST holds every take and read while it runs, and it overwrites the
  memory. It must run with the result traffic idle, as before, or stored and
  open segments are corrupted, and a segment being read out gets idle bytes
  inside it.

Floorplan
---------

The south pad row sets the die width. It holds 35 pads of 80 um between two
corners of 180 um. Outside the pad cells stand the 70 um bond pads, and
outside those the seal ring. The kit's seal ring generator draws the ring
within 36.4 um of the die edge (a 25 um edge box, then the ring), and the
deck recommends 25 um from the seal ring to a bond pad for wedge bonding
(Pad.dR; the rule Pad.d asks 7.5 um), so the bond pads stand 61.5 um inside
the die edge, which leaves either bonding open. That gives a die width of
35 x 80 + 2 x (180 + 70 + 61.5) = 3423 um, and a height of at most
7,000,000 / 3423 = 2044 um.

The ring of pad cells is 311.5 um deep on every side, which leaves 1421 um of
height for the core: two partition rows, the spine, and a gap at the south
and the north. Each micron of gap counts once; the partitions take what the
spine and the gaps leave.

- On the west and east, a core ring of 16 um stands 2 um clear of the pad
  cells, so the core rows start 18 um inside them. Its upright sides are
  TopMetal1 lines of 6 um with 2 um spaces. Its sides across are TopMetal2
  lines of 4.5 um with a 5 um space in the same 16 um, because a TopMetal2
  line wider than 5 um needs 5 um of space beside it over a run of more than
  50 um (TM2.bR). The west and east pad nets reach the spine under it.
- On the south and north no ring stands between the pad cells and the
  partitions. The ring's TopMetal2 runs over the partitions' outer 15.12 um
  instead, since a partition's abstract ends at TopMetal1; the top's core,
  and with it the ring, ends that band short of the partitions' outer edges.
  The north supply pads take TopMetal2 straps across the 4 um gap: each
  VDD pad two of 26 um from the ring's outer (VDD) side to its TopMetal2
  pin, each VSS pad one of 20 um from the inner (VSS) side, through a window
  in the outer side, with TopVia2 cuts onto the pad ring's VSS bus on
  TopMetal1 (design review, G1). The deck allows 30 um of TopMetal2 without
  a slit (Slt.c.TM2). The south gap of 9.8 um carries the 33 pad nets
  of the sample and output buses on Metal3 and Metal5 (23 tracks each) to the
  lower channel; the north gap of 4 um carries the three clock and reset nets
  to the upper one. The core rows, and the partitions' edges, keep to the
  3.78 um row grid of the die.
- The spine keeps 257.04 um (below).
- The partitions get (1421 - 9.8 - 4 - 257.04) / 2, 575 um, on the row grid
  574.56 um. Their width is the core's less the 29.76 um channel and two side
  corridors of about 2 um: 1364.64 um.

The partitions' rows end nearly full of logic, which holds less gate poly
than fill cells, so the merged die reaches the deck's global poly density
(GFil.g, 15%) only with front-end fill beyond the top's free area. The bond
pads draw no front-end layer, and each takes GatPoly fill squares without
Activ under it (no device under a pad, Pad.jR; no Activ near its opening,
Pad.d1R). The die then holds 18.3% poly.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - ``u_demod0``, ``u_demod1`` (R0)
     - 332.16 to 1696.80, 1726.56 to 3091.20
     - 321.30 to 895.86
   * - spine
     - 329.76 to 3093.12
     - 895.86 to 1152.90
   * - ``u_demod2``, ``u_demod3`` (MX)
     - 332.16 to 1696.80, 1726.56 to 3091.20
     - 1152.90 to 1727.46
   * - core (rows)
     - 329.76 to 3093.12
     - 336.42 to 1712.34
   * - side corridors
     - 329.76 to 332.16, 3091.20 to 3093.12
     - 336.42 to 1712.34
   * - die
     - 0 to 3423
     - 0 to 2043

The die is 3423 x 2043 um, 6,993,189 um^2. The vertical budget is
61.5 + 70 + 180 + 9.8 um below the lower partitions, two partitions of
574.56 um and the spine of 257.04 um, and 4.04 + 180 + 70 + 61.5 um above the
upper ones. The partitions of a row stand 29.76 um apart, within the 30 um
limit for channels. The lower partitions stand on the south gap: the sample
and output buses run in it to the lower channel.

Each partition's ring buffers (416.64 x 118.78 um) sit at its north corners
with their pins facing the interior, and the tap table (784.48 x 191.34 um) is
centred on its south edge, mirrored so that its pins face up. The ports lie on
the north edge between the ring buffers, 20 um clear of them, at x 439.6 to
925.1 um in the partition's frame. The lower row's ports face the spine
directly and the upper row, mirrored, faces it too. The data path runs from
the rings down to the equalizer beside the tap table and back up to the
packer ports.

The spine's SRAMs stand against its top edge with their pins facing down,
outside the port windows: one descriptor-queue memory at the west end, the
other west of the channel mouth, and the output memory at the east end, near
the output pads. The spine east of the channel mouth then has no memory, and
the traffic between the partitions and the top's centre has the spine's full
height there.

The spine's height follows from the narrowest cut, through the queue memory
west of the mouth. There the cut offers the Metal5 tracks over the memory
(537 after its straps) and the Metal3 tracks in the strip below it,
(S - 118.78 - 2) / 0.42 for a spine of S um. The placed top puts about 560
nets through that cut, and routes that fill a cut to 65% or less finished in
global routing, while 75 to 82% failed. So the cut needs about 860 tracks,
323 on Metal3, and S at least 256.5 um: 257.04 um on the row grid. The same
cut through the east queue memory, with both memories beside the mouth,
carried 743 nets on 910 tracks and failed (top congestion record).

Power
-----

Static drop is limited to 2% per rail at 1.25 times the peak workload's power,
so at the workload's power the two levels share 1.6%: 1.0% for the top and
0.6% inside a partition. Partitions have Metal1 rails, Metal5 straps over the
SRAMs' Metal4 supply pins and TopMetal1 straps, which are also their supply
pins. The top has a core ring inside the pad ring and TopMetal2 straps across
the whole core that join the partitions' TopMetal1 pins, with its own
TopMetal1 and Metal5 straps in the spine and the channels. Five VDD and five
VSS pads feed the core from the north, east and west edges. Decap is at least
4% of the standard-cell area at each level and in every 100 um square of logic,
and spare-cell clusters hold at least 1% of the instances, one within 200 um of
any logic.

Decap is placed in steps at both levels:

- before global placement, on the empty rows, a decap cell near every point
  of a grid in each row, staggered from row to row (41.28 um and 4.5% of the
  free rows at the top, 86 um and 2.5% in the partition), and then more in
  every 100 um window (on the layout check's 10 um step) until its decap
  holds that share of the row area still free, which bounds the logic that
  can stand there; the placer, the tree and the repairs work round these
  cells,
- in the partition, after detailed placement, more decap in the gaps of each
  50 um tile until it holds 4.1% of the tile's logic area, and the same again
  after the clock tree and hold repair; at the top, one such pass at 5% on
  25 um tiles before detailed routing,
- on the routed layout, before the fill cells, more decap in each 100 um
  window that holds under 4.5% of its logic area, in gaps that no signal wire
  on Metal1 comes within 0.2 um of, so that no wire moves.

In the partition, whose rows end 97.5% full, the array stays light, since a
heavier one cost the routed partition setup (partition area record), so some
windows end under 4% (the pending list).

The bands in front of the SRAM pins are placement blockages, which the
detailed placer takes as closed to every cell whatever their density, so
they hold neither decap nor logic. The array fills the rows beside them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``core_clk``
     - 7.692 ns
     - pad
   * - ``smp_clk``
     - 12.207 ns
     - pad, asynchronous to ``core_clk``
   * - ``out_div_clk``
     - 15.384 ns
     - ``core_clk`` divided by 2 in ``u_clkrst``
   * - ``out_clk``
     - 15.384 ns
     - generated on the ``out_clk`` port
   * - ``spi_sclk``
     - 40 ns
     - pad, asynchronous

The output clock divider is reset by the synchronized core reset (by the pad
in test mode), so ``out_div_clk`` and ``out_clk`` stand low while the core is
in reset and start with a known phase after its release. The
``out_div_clk`` domain's own reset synchronizer therefore releases only once
the divider runs. The words of the sample and descriptor FIFOs and the sample
FIFO's timestamp base have no reset, because the pointers alone decide what is
read.

A descriptor that finds the descriptor FIFO full flips a fourth event toggle
beside the CRC, malformed and framing ones. It crosses through its own
two-stage synchronizer and is counted in ``QUEUE_OVERFLOWS`` with the queue's
overflows (interface, Descriptors and memory BIST). The four toggles have no
reset of their own. They keep their level through a sample reset and are
cleared while the core is in reset. A two-stage synchronizer in ``smp_clk``,
cleared by the core reset, tells them so, and it is the only ``smp_clk``
logic that the core reset clears. The toggles and this synchronizer are on
the scan chains like every other flop.

In ``shift`` and in scan capture every domain runs on ``core_clk`` through the
test clock muxes at 40 ns. In ``bist`` the memories run at speed on
``core_clk``.

Test
----

Every flop is a scan flop, and all but the spare flops are on the chains. The chip has eight chains at the pins, each through
the top's flops and two partition chains. Clock gates are ``sg13g2_slgcp_1``
with their test enable on ``test_mode``. ``bist_en`` starts all five BIST
engines, which run March C- with LFSR data backgrounds through the macros' own
BIST ports. No memory operation falls in the cycle before or after
``A_BIST_EN`` changes.

The partition's BIST engine (``u_bist``) tests the two rings and the tap table
as one memory of 512 words of 96 bits. It compares the table's half of each
word from the equalizer's read capture, which loads from the macro every
cycle, and keeps no table capture of its own. The ring half comes from the
engine's own capture, which selects the ring addressed a cycle earlier.
