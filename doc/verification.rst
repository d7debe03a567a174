Verification plan
=================

The chip is verified at its pins by the self-checking testbench in ``tb/``,
which plays a case from ``tests/cases/<run>/`` into the chip and checks every
segment that leaves on the output bus. A Python reference model in
``model/`` writes the cases. It transmits bursts through a channel, frames
them on the sample bus with their descriptors, writes the SPI script that
configures the chip, and decodes every burst with the algorithms of the
specification before it writes what the chip must send. A case is written
only when that decoding gives every payload bit right, so every vector is
decodable by the specified receiver. The model follows the specification,
not the RTL.

The cases are regenerated, deterministically, by::

    python3 -m model.vectors --out tests/cases

which takes about 12 s. The model's own tests run in a few seconds with
``python3 -m pytest tests/model``. Besides the CRC (against polynomial
division), the derandomizer (against the stage-by-stage wording of the
specification), the equalizer (against a tap-by-tap reading of the
specification's arithmetic), the Gray mapping and the lane's framing rules,
they show that the generator stops on a payload error, clipping, an unloaded
tap entry, an SPI transaction that runs into a core reset, descriptors out of
order, a burst changed after its descriptor went out and a burst that may or
may not have ended at an smp reset. They also check how an smp reset divides
a channel's open descriptors between aborted and flushed, and that the MSE
bound of a one-symbol burst covers the allowed deviation. One test decodes
every committed case from its three files alone, with the steps that its
script writes to ``EQ_STEP``, which checks the writer, the framing and the
placement of the lower rates' samples, and another checks
from the files that every aborted burst was still in flight at its reset.

Reference model
---------------

Transmitter and channel
~~~~~~~~~~~~~~~~~~~~~~~

Each burst is a QPSK preamble from its profile's pattern and a payload of
random bits, randomized with the profile's seed and mapped with the
specification's Gray mapping. Preamble and payload have the same power. The
symbols are shaped with a raised cosine of roll-off 0.25 at two samples per
symbol, so the samples at the symbol instants carry no interference from the
pulse. The channel then applies, per burst:

- a timing offset of the first preamble symbol against the descriptor's start,
  a whole number of samples from -3 to +2 plus a fraction of at most 1/4
  sample, on a grid of 1/256 sample,
- a carrier frequency offset of 700 to 1500 x 2^-20 cycle per symbol with
  either sign (3.4 to 7.3 kHz at 5.12 Msym/s),
- a carrier phase and a complex RMS amplitude of 140 to 215 input LSB for
  64-QAM and 140 to 250 LSB otherwise, which never clip the 10-bit samples,
- an echo one symbol late with a real coefficient, fixed per modem, of
  -20 dB in most runs, -14 dB in ``spi_taps`` and none on the back-to-back
  bursts of ``workload``,
- white Gaussian noise of 0.3 LSB RMS per axis, then rounding to integers.

With the rounding noise this is a signal-to-noise ratio of 47 to 53 dB.

The ``edges`` run departs from this where it tests a limit: some of its
bursts sit at the window's edge (-4 or +3 samples, no fraction), are as weak
as 40 to 50 LSB (about 38 dB), or lie on channels without noise, and their
payload may fall silent after its first symbols.

Lower rates use the same description in the channel's own samples, placed in
the frames whose timestamp is a multiple of 2^k. Slots that a channel does not
use, and every slot outside a timebase, carry random values that the chip must
ignore.

The preamble patterns repeat a 16-symbol sequence whose periodic
autocorrelation is zero at lags 1 to 7, with every symbol +(1+j) or -(1+j).
The interference that a fractional timing offset or a real echo adds to the
two half sums then lies in phase with the burst and leaves the frequency
estimate unbiased, and the equalizer's training input is white over the
eight taps.

Receiver
~~~~~~~~

The reference receiver is the specification's. Up to the equalizer it works
in floating point: the correlation over the window -4 to +3 with the first 32
preamble symbols, the parabola on the squared magnitudes (fraction rounded to
1/256), the half sums and their angles, the gain to a complex RMS of 512, the
cubic Farrow interpolator and the derotator, whose result is rounded and
saturated to 12 bits. The specification does not fix the arithmetic of these
units, so the chip's symbols may differ from the reference's by a few units.
The equalizer is the specification's fixed-point loop, bit for bit: 18-bit
taps in 2.16 format seeded from the table word, the filter with the taps'
upper 12 bits and its rounded sum, the error saturated to plus or minus 2047,
the update rounded half up to 2^-16 with steps 2^-4 and 2^-7, and the rounded
write-back. The slicer and the derandomizer follow. The specification does
not say what the delay line holds before the first and after the last symbol
of a burst, so every burst is decoded twice, once with zeros there and once
with the ring's samples, and both must be error-free.

The receiver also follows each tap-table entry through SPI writes and
write-backs. Where the chip's timing could put another write-back or SPI
write before a burst's start, the burst is decoded from every entry it could
see. The windows come from the specification's acquisition budget: a burst
starts equalizing 65 to 130 samples after its start, and ends between its
last sample and the latest start plus 18 core cycles a symbol.

Screening
~~~~~~~~~

Estimates are compared with the applied values. A burst whose reference
estimates use more than 3/4 of the timing tolerance, 4/5 of the frequency or
amplitude tolerance, or half the phase tolerance is drawn again with new
offsets, gain and noise. No burst of the present cases needed it. The margin
left is for the chip's fixed-point arithmetic, which we expect to stay within
a few units of the reference in every field.

Case files
----------

A case is three files. Lines of ``script.txt`` and ``expect.txt`` may carry a
comment after ``#``, and the first line of each says which command generated
it. Numbers are decimal unless the table says hex. Hex is written without a
prefix.

Samples
~~~~~~~

``samples.hex`` holds one line per ``smp_clk`` cycle, starting at the bench's
cycle 0, and has as many lines as the cycle of the script's ``end``. Each line
is six hex digits.

.. list-table::
   :header-rows: 1

   * - bits
     - pin
   * - 23:22
     - zero
   * - 21
     - ``smp_desc``
   * - 20
     - ``smp_frame``
   * - 19:10
     - ``smp_i[9:0]``
   * - 9:0
     - ``smp_q[9:0]``

The bench drives line c in cycle c, between the rising edges that capture it.

Script
~~~~~~

``script.txt`` holds one action per line as ``<cycle> <action> <arguments>``,
sorted by cycle. Actions of one cycle are taken in the order of their lines.

.. list-table::
   :header-rows: 1

   * - action
     - arguments
     - meaning
   * - ``spi_write``
     - address (hex), data (hex)
     - one write transaction
   * - ``spi_read``
     - address (hex), expected (hex), mask (hex)
     - one read transaction. Its data comes back in the next transaction and
       is compared under the mask. A mask of zero checks nothing.
   * - ``core_reset``
     - length in ns
     - ``core_rst_n`` low for that time from the start of the cycle
   * - ``smp_reset``
     - length in ns
     - ``smp_rst_n`` low for that time from the start of the cycle
   * - ``bist_en``
     - 0 or 1
     - level of ``bist_en`` from this cycle on
   * - ``expect_bist``
     - done, fail
     - ``bist_done`` and ``bist_fail`` in this cycle
   * - ``end``
     - none
     - the last cycle. The samples stop and the bench checks that every
       expected burst has been seen.

Both resets are low from time zero, and every script begins with
``0 core_reset 200`` and ``0 smp_reset 200``, which end them. Two resets on
one cycle start together.

SPI actions run in the order of the file. Each starts at its cycle, or when
the previous transaction and the 1 us gap after it are over if that is later.
The model spaces them at least 256 cycles (3.125 us) apart, which covers a
48-bit transaction at 25 MHz and the gap, and leaves 512 cycles after a read
for the transaction that collects its data, so they normally start on their
cycle. The first transaction after every release of ``core_rst_n`` is ignored
by the chip, so the script sends a read of ``ID`` with a zero mask first after
each core reset, the initial one included. When no scripted transaction is due
to collect a read's data, the bench sends its own read of ``ID`` for it.

``end`` comes at least 40 us after the last sample of the last burst (more at
the lower rates), so that every status segment has left the chip.

Expected output
~~~~~~~~~~~~~~~

``expect.txt`` holds one block per descriptor that the chip accepts. The block
starts with a line

``burst <channel> <tag> <payload_words> <status_w0> <timing> <freq> <amp> <phase> <mse_max>``

followed by ``<payload_words>`` lines of eight hex digits, the payload bits in
the order sent, packed from bit 31 of the first word and zero-filled.

.. list-table::
   :header-rows: 1

   * - field
     - unit
     - content
   * - ``channel``, ``tag``
     -
     - the descriptor's. Tags are unique per channel within a case.
   * - ``payload_words``
     -
     - ceil(length x bits per symbol / 32) for a decoded burst
   * - ``status_w0``
     - hex
     - word 0 of the status segment, exactly
   * - ``timing``
     - 1/256 sample
     - the applied offset of the first preamble symbol against the start
   * - ``freq``
     - 2^-20 cycle per symbol
     - the applied carrier frequency offset
   * - ``amp``
     - 1/16 input LSB
     - the applied complex RMS amplitude of the direct path
   * - ``phase``
     - 2^-16 cycle
     - the applied carrier phase at the first preamble symbol, 0 to 65535
   * - ``mse_max``
     - 1/16 grid LSB^2
     - upper bound on word 3's mean squared error

Estimates are the true values applied by the channel, and the bench compares
them with the interface's tolerances. ``mse_max`` is in the unit of status
word 3, 16 times the mean squared error in grid LSB^2. It must hold for the
chip, whose symbols z_n differ from the reference's by the arithmetic that
the specification leaves open. We allow each symbol's equalizer output a
deviation of up to D = 4 grid units from the reference's. The derotator's
sine table, addressed by 10 bits of phase, alone leaves up to 2^-11 cycle of
phase error, which is 2.4 grid units at the largest 64-QAM point; the
rounding of z_n and the last units of the estimates make up the rest. For
each decoding of the burst, with M the mean of ``|e_n|^2`` over its N payload
symbols and R the mean of ``|e_n|``, the bound in grid LSB^2 is::

    M + max(M + 4, (2 D R + D^2) / sqrt(N))

and ``mse_max`` is 16 times the largest of these, rounded up and saturated to
65535. For long bursts the first term rules, twice the reference's mean plus
4, as the chip's deviations average out over many symbols. For short bursts
the second rules: with N = 1 it is ``(|e| + D)^2``, the worst that one symbol
deviating by D can give, and it falls with the root of N as independent
deviations average. The equalizer itself adds no margin, since the reference
computes it as the chip must. Flagged bursts have zero in status words 1 to 3,
so their ``mse_max`` is 0.

A burst that ends flagged has zero estimates in its block. A late or not found
burst has no payload words and must send no data segment. An aborted burst
lists its whole payload, because it may have sent part of it before the reset,
and the bench checks whatever part arrives. Bursts lost without a status
segment (those in progress at a core reset), descriptors flushed from the
top's queue by an smp reset and dropped descriptors (CRC failure, malformed,
queue overflow, lost framing) have no block, so any status segment with their
tag is an error.

Runs
----

Every run starts with both resets, a dummy read, a read of ``ID`` and the
configuration it needs. Most end with reads of the ``BURSTS`` counters, and
some with reads of the error counters, all with exact values. The tap entries of the modems a
run uses are loaded with the flat entry. Times are sample-bus time.

.. list-table::
   :header-rows: 1

   * - run
     - length
     - bursts
     - content
   * - ``workload``
     - 1.14 ms
     - 136 decoded
     - All eight channels at 5.12 Msym/s in 64-QAM. 16 back-to-back bursts a
       channel of 32 preamble symbols and one payload symbol, the shortest
       spacing allowed, with the lane at 65 to 73 cycles a descriptor. Then a
       4095-symbol burst on every channel, all with the same start, with a
       -20 dB echo. The second tap entry of each partition is loaded over SPI
       while the first bursts run.
   * - ``rates``
     - 0.95 ms
     - 19 decoded
     - Rate steps 0, 1, 2, 3, 4, 5, 1, 0 on channels 0 to 7, so each
       partition but the last mixes two rates. A 64-symbol preamble at k = 1
       to 4. ``RATE_STEP`` written as 7 reads as 5. The descriptor of the
       k = 5 burst leads it by 64 of its symbols (400 us), which sets the
       length.
   * - ``core_reset``
     - 0.44 ms
     - 6 decoded, 4 lost
     - ``core_rst_n`` alone for 200 ns, twice, with bursts in progress on
       channels 0 and 1 (k = 1). The first comes with a descriptor that ends
       inside it, and with an SPI write of ``PREAMBLE_LENGTH`` in the first
       cycle after it, which must be ignored. The second cuts an SPI write of
       ``RATE_STEP``, which must not take effect. Configuration and entries
       are loaded again after each.
   * - ``smp_reset``
     - 0.30 ms
     - 5 decoded, 5 aborted, 3 flushed
     - ``smp_rst_n`` alone in the middle of three bursts (one at k = 1) and
       of a descriptor. Channel 0 has five more descriptors whose starts lie
       far beyond those of the new timebase: two wait in its partition and
       end aborted, three are still in the top's queue and are flushed
       without a status segment. The tail of the cut descriptor runs on until
       the first frame pulse. Three bursts follow in the new timebase, the
       first of each channel after the release.
   * - ``resets``
     - 0.53 ms
     - 8 decoded, 5 lost
     - Both resets together for 200 ns, four times: in mid-burst and
       mid-descriptor, in the middle of an SPI write, 3 us after the previous
       release, and a few cycles after a descriptor has completed. Each falls
       in a different slot of the frame, and channel 1 runs at k = 1.
   * - ``descriptors``
     - 0.60 ms
     - 36 decoded, 1 late, 5 not found
     - A late descriptor, a far-future descriptor ahead of near ones on other
       channels, two CRC failures (one in the CRC field), a descriptor lost
       behind a CRC failure, two malformed ones followed without a gap by a
       good one, and 38 descriptors on one channel, of which the last three
       overflow its queue. Some of those bursts are left out of the samples
       and end not found.
   * - ``spi_taps``
     - 0.48 ms
     - 4 decoded
     - One modem on both channels of partition 1, each channel with its own
       -14 dB echo. An SPI write and reads of the entry in the middle of a
       burst, then a shorter burst of the same modem on the other channel
       inside the first. Reads of tap 4 after each burst ends show whose
       write-back holds the entry. The pair is repeated with the channels
       swapped.
   * - ``modulations``
     - 0.41 ms
     - 10 decoded
     - QPSK, 16-QAM and 64-QAM on all four profiles, with preambles of 64,
       48, 40 and 56 symbols and four seeds, on two channels with echoes of
       opposite sign.
   * - ``bist``
     - 0.87 ms
     - 1 decoded
     - One burst, then ``bist_en`` high. ``bist_done`` is checked low before,
       and done without fail 700 us later, with ``STATUS`` and each
       partition's ``DEMOD_STATUS``. ``ID`` is read after ``bist_en`` falls.
   * - ``edges``
     - 0.43 ms
     - 8 decoded
     - A good descriptor between the release of ``smp_rst_n`` and the first
       frame pulse, which must be ignored. ``EQ_STEP`` read at its reset
       value in every partition, then written to 0xFF and read back, which
       holds every tap at its seed. One QPSK burst a partition on channels
       0, 2, 4 and 6 with its peak at the window's edge (offset -4 or +3),
       no noise and a payload that is silent from its ninth symbol. The
       equalizer then gives exactly zero, and at the second silent symbol
       exactly -1, which the symbols before the silence set up through the
       taps' first updates. Four bursts at 40 to 50 LSB on
       partition 0, one of them at the window's edge, and an SPI write to
       tap 4 of a weak burst's entry in its middle with no other access to
       the partition until its write-back, after which the tap must read
       as the write-back.

All runs together are 6.1 ms of sample-bus time and 3.6 MB of files.

Review findings
~~~~~~~~~~~~~~~

Each serious finding of the design review has a run that fails without its
fix.

.. list-table::
   :header-rows: 1

   * - finding
     - run
     - how it fails without the fix
   * - R1 whole-burst records
     - ``workload``
     - Eight aligned 4095-symbol bursts each give 768 words. Kept whole, the
       first blocks the others for 800 us and their rings are overwritten.
   * - R2 partition area
     - ``workload``
     - The area itself is checked at synthesis. The run shows that the
       ``LANES`` chosen to fit still carries 5.12 Msym/s on every channel,
       through the figure ``channel_ksym_s``.
   * - R3 fixed slots at lower rates
     - ``rates``
     - With every slot taken, the unused slots' random values enter the ring
       and a 64-symbol preamble at k = 1 is overwritten.
   * - R4 one-sided reset of the FIFOs
     - ``core_reset``, ``smp_reset``, ``resets``
     - Stale or repeated samples break the first bursts after the reset, and
       a stale descriptor gives a status that no block expects.
   * - R5 old descriptors after an smp reset
     - ``smp_reset``
     - The three queued descriptors of channel 0 in the old timebase fill its
       partition again and hold the new one back, so it comes out late or not
       at all, and the expected aborted statuses of the partition's bursts are
       missing.
   * - R6 SPI across a core reset
     - ``core_reset``, ``resets``
     - The write cut by the reset or sent in the first cycle after it takes
       effect, and the read-back of ``RATE_STEP`` or ``PREAMBLE_LENGTH``
       fails.
   * - R7 hand-off waiting for done
     - ``workload``
     - The back-to-back 33-symbol bursts come out late.

Mutants
~~~~~~~

The sign-off command's mutant check draws 30 mutants from all the RTL and
20 from its control logic at each level, and a mutant counts as caught when
a run fails. The partition's draw lies inside ``brx_demod``, tested where it
stands in the chip. The ``edges`` run was added for the survivors of the first
runs, and each of its checks was first seen to fail on a hand-made copy of
the RTL with the survivor's change.

.. list-table::
   :header-rows: 1

   * - level
     - before (commit 7c6a554)
     - after (commit 343deaf)
     - bar
   * - ``brx_demod``, all
     - 21 of 30 (70%)
     - 24 of 30 (80%)
     - 85%
   * - ``brx_chip``, all
     - 21 of 30 (70%)
     - 24 of 30 (80%)
     - 85%

The control draws passed before and after. The survivors left are these.
We found no stimulus within the documents that shows them at the pins.

- Chip, serializer's take without the advance term: the next word is then
  taken a cycle later, still before it is needed. The byte stream of
  ``workload`` and ``descriptors`` was identical, byte for byte and edge for
  edge, on a copy with this change.
- Chip, packer's full flag with ``fill[3]`` forced high in ``fill >= 32``:
  for a 6-bit count the comparison depends on bit 5 alone, so the mutant is
  equivalent. The proof did not finish at the chip's size.
- Chip, partition BIST settle counter not cleared in its idle state: it is
  cleared when ``bist_start`` rises, before it is used, so the mutant is
  equivalent.
- Chip, first stage of a partition's reset synchronizer stuck high: that
  partition leaves reset one core cycle before the others, which no
  handshake at the pins can see.
- Chip (a ring) and partition (the tap table), a macro reading through on
  writes (``A_REN`` high on a write): only the macro output in the cycle after a
  write changes, which no read capture uses. With every ring reading
  through on a copy, the byte streams of ``workload``, ``descriptors`` and
  ``rates`` were identical. At the partition's pins this
  reaches ``cfg_rdata`` only with the acknowledgement of a tap write, which
  the interface does not define.
- Chip, descriptor register of the queue cleared while BIST holds the
  memories: it differs only for a descriptor that arrives in the cycle
  before a BIST run starts, which the documents do not define.
- Partition, bit 3 of lane 0's real product: the filter drops the four low
  bits of every product, so the bit reaches only the rounding of a tap
  update, by two units of 2^-16 at most. The chip's symbols differ from the reference's
  by a few units, so no read-back or error figure resolves it.
- Partition, lowest bit of one entry of the sine table: at most half a grid
  unit on the symbols whose phase falls in that step.
- Partition, bit 5 of the whole preamble sum's Q part forced low: a complex
  error of 32 LSB in C, which moves phase and gain by at most 1.6% at the
  40 to 50 LSB bursts of ``edges``. Weaker bursts bring the spread of
  the frequency estimate close to its tolerance. A copy with this
  change kept every estimate and error figure within its bound.
- Partition, the test-mode input of the reset mux stuck high: it acts only
  with ``test_mode`` high, which no run applies, since the documents define
  test mode for scan alone and the RTL has no chains.
- Partition, lane 0 taking delay-line positions from before the burst: the
  specification leaves their content open, and the reference decodes with
  both readings.

Readings and limits of the specification
----------------------------------------

The interface's tolerances and the specification's estimators do not fit
every channel, so the vectors keep to channels on which the specified
receiver meets the tolerances:

- The frequency tolerance is 4 x 2^-20 cycle a symbol plus 5%. With 32
  preamble symbols at 35 dB the half-sum estimate has a standard deviation of
  about 46 x 2^-20, so we add noise for 46 to 50 dB and keep offsets at 700 or
  more.
- The amplitude is measured at the whole-sample offset d*. At a fraction of
  1/2 sample it reads 11% low against a tolerance of 6%, so fractions stay
  within 1/4 sample.
- The half sums take in the symbols before the burst and after symbol 31.
  With a fractional offset or an echo, the previous burst's payload or the
  payload after a 32-symbol preamble moves the frequency estimate by up to
  three times its tolerance. Back-to-back bursts and 32-symbol preambles
  therefore have whole-sample offsets and no echo, and other bursts have a
  gap of at least four symbols before them.
- A complex echo adds a bias through the first preamble symbol, so echoes
  are real.

Where the documents leave a choice, we read them as follows:

- A descriptor leads its start by 64 symbols of its own channel's rate.
- At an smp reset, the partition holds a channel's three oldest descriptors
  that have not yet ended, and the others are in the top's queue. The model
  cannot tell the exact cycle at which a burst ends and frees its slot, so
  the generator refuses an smp reset that falls between the earliest possible
  end of an accepted burst and 15 us after its latest, or less than 5 us
  after a descriptor has crossed the lane, and the split is then exact. In ``smp_reset`` the channel with more than three
  open descriptors has its previous burst ended well before the reset, so
  its in-flight burst and the next two are in the partition.
- Word 0 of every status segment carries the descriptor's modulation,
  profile, modem and length, flagged or not.
- ``CRC_ERRORS`` counts the framed descriptors that fail, not those lost
  behind them.
- A channel accepts 35 descriptors at once: 32 in its queue and three in its
  partition.
- The tap table keeps its contents over a core reset, but the runs load it
  again.
- BIST takes less than 700 us. The specification gives no figure.
- A value exactly on a slicer threshold takes the level above it, as in the
  model's rounding. The specification only asks for the nearest level.
- A silent payload symbol has no sent bits. The case expects what every
  decoding of the reference slices, and the generator stops if two
  decodings differ.

Weaknesses
----------

- The noise is white at the sample rate, not shaped by the front end's
  filter.
- The chip's equalizer start and end times are bounded from the budget, not
  simulated. A burst within 15 us of a reset on either side of its end is
  refused by the generator rather than given an uncertain outcome, and so is
  the split of an smp reset's open descriptors between partition and queue
  that depends on it.
- The deviation D of the MSE bound comes from the sine table's resolution and
  a few units of rounding, not from a bit-exact model of the estimator,
  interpolator and derotator. The bound is loose on short bursts, several
  times the reference's error.
- No run provokes the overrun flag, a misplaced ``smp_frame``
  (``FRAME_ERRORS``), values of ``EQ_STEP`` other than the reset value and
  0xFF, or other values of ``DETECT_THRESHOLD``.
- Screening keeps only channels on which the reference meets the tolerances
  with margin. It has redrawn no burst so far, but a change of seeds can make
  it redraw some.
- ``rates`` and ``bist`` are longer than the others, because of the lead of
  a k = 5 descriptor and the assumed BIST time.
