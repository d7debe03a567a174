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
The acquisition's listed misses are model tests too (Listed misses).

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
  -20 dB in most runs, -17 dB (plus or minus 0.14) in ``spi_taps`` and none
  on the back-to-back bursts of ``workload``,
- white Gaussian noise of 0.3 LSB RMS per axis, then rounding to integers.

With the rounding noise this is a signal-to-noise ratio of 47 to 53 dB.
The acquisition's timing follows such an echo by about 1.1 times its
amplitude in samples, and at -14 dB the bursts of ``spi_taps`` read 0.21 to
0.24 sample late, beyond the screen's 3/4 of the timing tolerance, so that
run keeps its echoes at -17 dB, where the worst burst uses 0.67 of it.

The ``edges`` run departs from this where it tests a limit: some of its
bursts sit at the window's edge (-4 or +3 samples, no fraction), are as weak
as 40 to 50 LSB (about 38 dB), or lie on channels without noise, and their
payload may fall silent after its first symbols. Six more lie half-way between
two samples, anywhere in the window, on channels without noise, with carrier
offsets of 1000 to 3000 x 2^-20 cycle a symbol: 16-QAM bursts of 200 symbols
and 64-QAM bursts of 300, on two patterns outside the periodic set below, one
drawn at random and one typed in (``PREAMBLE`` words 0x2a6f5366, 0x9ce3f2b8,
0x456b5b14, 0x0e6ab628).

Lower rates use the same description in the channel's own samples, placed in
the frames whose timestamp is a multiple of 2^k. Slots that a channel does not
use, and every slot outside a timebase, carry random values that the chip must
ignore.

The other preamble patterns repeat a 16-symbol sequence whose periodic
autocorrelation is zero at lags 1 to 7, with every symbol +(1+j) or -(1+j).
The interference that a real echo adds to the two half sums then lies in phase
with the burst and leaves the frequency estimate unbiased, and the equalizer's
training input is white over the eight taps.

Receiver
~~~~~~~~

The reference receiver is the specification's. Up to the equalizer it works
in floating point with the specification's tables. The search over the window
-4 to +3 and the parabola, mapped through the pulse's curve, run on the first
half's metrics (symbols 3 to 15) and give the first timing. The timing
discriminator over symbols 16 to 31 corrects it by one Newton step, in whole
units of 1/256 sample. C1 (symbols 3 to 15) and C2 (symbols 16 to 31) are
taken at the corrected timing with the specification's weights moved along
their slope, the frequency is (angle(C2) - angle(C1)) / 14.5 and the phase
angle(C1) - 9 f. The gain to a complex RMS of 512, the cubic Farrow
interpolator and the derotator, whose result is rounded and saturated to 12
bits, follow. The chip rounds the metrics, the discriminator's values, the
products of the weights and the angles, so its correction may differ from the
reference's, and its estimates and symbols then differ by more than the
rounding alone (Unit tests).
The equalizer is the specification's fixed-point loop, bit for bit: 18-bit
taps in 2.16 format seeded from the table word, the filter with the taps'
upper 12 bits and its rounded sum, the error saturated to plus or minus 2047,
the update rounded half up to 2^-16 with steps 2^-4 and 2^-7, and the rounded
write-back. The slicer and the derandomizer follow. Every burst is decoded
twice, once with zeros in the delay line before the first and after the last
symbol and once with the ring's samples there, and both must be error-free.
The specification's equalizer takes zeros before the first symbol and the
ring's samples after the last, which neither decoding follows at both ends.

The receiver also follows each tap-table entry through SPI writes and
write-backs. Where the chip's timing could put another write-back or SPI
write before a burst's start, the burst is decoded from every entry it could
see. The windows come from the specification's acquisition budget: a burst
starts equalizing 68 to 140 samples after its start, and ends between its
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
   * - ``test_mode``
     - 0 or 1
     - level of ``test_mode`` from this cycle on, changed at the first
       point where ``core_clk`` and ``smp_clk`` are both low
   * - ``end``
     - none
     - the last cycle. The samples stop and the bench checks that every
       expected burst has been seen.

Both resets fall 1 ns after time zero, so that every reset input sees an
edge, and every script begins with ``0 core_reset 200`` and
``0 smp_reset 200``, which end them. Two resets on one cycle start together.

In every core reset the bench holds ``out_clk`` and the output bus to the
interface's Resets section. From the first falling edge of ``core_clk`` after
``core_rst_n`` falls until its release, ``out_clk`` must be low and must not
rise. In every core reset after the first release, ``out_data`` and
``out_frame`` must also be low over the same time. After each release the
first rising edge of ``out_clk`` must come within the interface's window.
Bytes are taken at the rising edges of ``out_clk`` outside a reset, from the
second rising edge after the first release on.

The bus is not judged in the first reset, nor at the first rising edge of
``out_clk`` after it. The output registers are cleared by ``out_rst_n``, which
is synchronized on the output clock, and the output clock stops in a core
reset. From a random two-state start the synchronizer can already read low at
time zero, so ``out_rst_n`` never falls, and the simulator clears the
registers only at that first edge. The byte seen there is their start value,
where the silicon's asynchronous reset gives an idle byte. ``out_clk`` is
judged in the first reset as well, because the output clock divider runs on
``core_clk`` and its reset acts at once. A wrong reset value of the output
registers is still seen in every later core reset.

In test mode ``out_clk`` is ``core_clk`` through the test clock mux, and the
interface defines neither it nor the bus there, so the bench judges neither
and takes no bytes while ``test_mode`` is high. A release in test mode has no
start window. The divider runs from that release on, so ``out_clk`` goes on at
``core_clk`` / 2 as soon as ``test_mode`` falls, and every byte from that edge
on is taken. The bench changes ``test_mode`` only while ``core_clk`` and
``smp_clk`` are both low, so that the sample and SPI domains see no short
pulse at their test clock muxes. It fails a change while a reset pin is low,
any action due while a change waits, and an SPI transaction in test mode,
where ``spi_sclk`` does not clock the SPI logic. A script that ends with
``test_mode`` high cannot be read. Each of these failures was seen once on a
hand-edited copy of the ``test_reset`` case in the build folder, as was a
level other than 0 or 1. The generator refuses a script in which an SPI
transaction meets a test-mode phase or a reset in one does not end in time
for the synchronizers.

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

``burst <channel> <tag> <payload_words> <status_w0> <timing> <freq> <amp> <phase> <mse_max> <deadline>``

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
   * - ``deadline``
     - sample cycle
     - for a decoded burst, the last cycle in which its status segment may
       end, by the interface's result latency; -1 for other outcomes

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

The bench takes the sample-bus cycle in which the status segment's last byte
arrives and fails a decoded burst whose segment ends after its deadline. The
model computes the deadline as the interface gives it, from the same end
window that it uses for tap write-backs, plus 11 us. Over the twelve runs at
commit 685eadb the tightest margin was 623 sample cycles (7.6 us), in
``workload``, whose long bursts end together, and 935 cycles or more in the
other runs. With the 11 us cut to 3 us on a copy of the model, ``workload``
failed on two bursts (channel 6 tag 0x11 ended at cycle 87,640 against
87,638) and ``descriptors`` passed, so the check acts, and the bound has
about 8 us to spare at our loads. Flagged bursts are not timed.

The bench also keeps the interface's order within a channel. A segment of
one of a channel's bursts fails while another burst of that channel has sent
data but not yet its status. No run of the chip was found that breaks this
order, so the check was shown to fail on the scoreboard alone, fed a
hand-made byte stream (kept in the build folder) in which two bursts of
channel 2 each sent a data segment before the first status: it reported both
out-of-order segments, and the same segments in order gave no failure.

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
run uses are loaded with the flat entry, except one entry of ``exact``. Times are sample-bus time.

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
     - 5 decoded, 6 aborted, 3 flushed
     - ``smp_rst_n`` alone in the middle of three bursts (one at k = 1) and
       of a descriptor. Channel 0 has five more descriptors whose starts lie
       far beyond those of the new timebase: two wait in its partition and
       end aborted, three are still in the top's queue and are flushed
       without a status segment. Channel 1 has one whose start lies 600,000
       frames ahead, more than 2^19 but less than 2^23, which waits in its
       partition and ends aborted. The tail of the cut descriptor runs on
       until the first frame pulse. Three bursts follow in the new timebase,
       the first of each channel after the release.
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
       -17 dB echo. An SPI write and reads of the entry in the middle of a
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
     - 0.91 ms
     - 1 decoded, 3 late, 3 dropped
     - One burst, then ``bist_en`` high. ``bist_done`` is checked low before,
       and done without fail 700 us later, with ``STATUS`` and each
       partition's ``DEMOD_STATUS``. ``ID`` is read after ``bist_en`` falls.
       A descriptor of channel 3 ends on the lane four cycles before
       ``bist_en`` rises, which in simulation puts it in the queue's intake
       register as BIST takes the memories, and three more arrive 50 us into
       the run. The held one and the next two, which wait in the crossing
       FIFO, must end late after the run, and the fourth finds the FIFO full
       and is lost. Two more, 100 and 150 us into the run, are lost the same
       way. Each loss must be counted in ``QUEUE_OVERFLOWS``, which is read
       after each one at 1, 2 and 3 by a read whose last bit comes 105 ns
       after the lost descriptor's, 30 ns after the interface's bound. In
       variants kept out of the cases, the reads passed on the release 1.2
       RTL with their last bit 57 ns after the descriptor's and failed at
       32 ns. The error counters are read at the end, with ``LATE_COUNT`` at
       3 and ``QUEUE_OVERFLOWS`` at 3, and ``QUEUE_OVERFLOWS`` is then
       cleared by a write and read as 0. On the released 1.1 RTL the four
       reads of 1, 2, 3 and 3 give 0, so 1.1 is checked with the bench before
       this change, which expects ``QUEUE_OVERFLOWS`` at 0.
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
   * - ``exact``
     - 0.25 ms
     - 3 decoded
     - Bursts whose results the specification fixes to the unit, each at the
       window's edge and without noise or echo. A QPSK burst on partition 0
       (``EQ_STEP`` 0x2F) silent from four symbols before its payload, whose
       taps 0 to 3 must read back as loaded. A 5 LSB QPSK burst on partition
       1 (``DETECT_THRESHOLD`` 0x40) on the integer grid without frequency
       offset, whose phase and amplitude are exact. A 64-QAM burst on
       partition 2 (``EQ_STEP`` 0x7F, tap 2 at 0.1) silent but for 16
       symbols that saturate z, whose taps 0 to 3 are read back exactly. On
       partition 3 (``EQ_STEP`` 0xFF) a weak burst followed at once by one
       whose entry has taps 4 and 6 at 1/16, which must come back as
       loaded.
   * - ``test_reset``
     - 0.31 ms
     - 1 decoded
     - Every partition's ``EQ_STEP`` and ``DETECT_THRESHOLD`` and the top's
       ``RATE_STEP`` 3 and ``PREAMBLE_LENGTH`` 1 written away from their
       reset values and read back. Then ``test_mode`` rises, both resets are
       applied at the pins for 200 ns and released with ``test_mode`` still
       high, and ``test_mode`` falls 16 cycles (25 ``core_clk`` cycles) after
       the release, once every synchronizer reads high. With no core reset
       in functional operation, the ten registers must read their reset
       values, which only the reset bypasses can give. An smp reset then
       starts the timebase again, and a core reset comes before one 16-QAM
       burst on channel 0.

All runs together are 6.8 ms of sample-bus time and 4.0 MB of files.

Test mode
~~~~~~~~~

In test mode every clock gate passes the clock, so after the release a
gated register loads its input on every edge until ``test_mode`` falls. The
interface gives no register values for that, so ``test_reset`` reads only
registers without a clock gate after test mode, and resets the chip in
functional operation before its burst. Variants of the run, generated and
run in the build folder only, failed on the RTL of commit 80ea7ca as
follows.

- Without the core reset before the burst, ``SEED`` 2 read 0 for its reset
  value 0x7FFF, a seed that the interface does not allow, and ``BURSTS`` 0
  read 0x1d for 0.
- Without that core reset, the burst's status word 3 also gave a mean
  squared error of 3502 for a bound of 300, with all 120 symbols right. The
  packer's error sums are gated, and only a reset or a status segment clears
  them.
- Without the smp reset after test mode, every burst that followed decoded
  wrongly, also after a core reset in functional operation. We did not find
  which register of the sample domain holds the fault.

These findings led to a rule in the interface (Chip ports): after test mode,
``core_rst_n`` and ``smp_rst_n`` must both be pulsed in functional operation
before the chip is used. ``test_reset`` pulses both before its burst, and
reads the registers without a clock gate before that, so its check of the
bypass relies on none of these behaviours.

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

Listed misses
~~~~~~~~~~~~~

``tests/model/test_acquisition_misses.py`` holds the bursts of design review
A6 to A8 on the reference model. Each is a strict expected failure: it fails
on the estimator as it stands, and a pass fails the test run, so a mend must
take its mark off.

.. list-table::
   :header-rows: 1

   * - test
     - bursts
     - what it asks
   * - ``test_one_symbol_echo``
     - four 16-QAM and QPSK bursts at 150 LSB with an echo of 0.111 to 0.177
       one symbol late (A6)
     - frequency within 80 x 2^-20 of 0 and no wrong bit
   * - ``test_pattern_that_blinds_the_discriminator``
     - a 64-QAM burst 2.996 samples early whose symbols 16 to 31 turn by
       quarters (A7)
     - no wrong bit
   * - ``test_weak_burst_one_sample_after_a_loud_one``
     - two 24 LSB 16-QAM bursts one sample late right after a 440 LSB QPSK
       burst with an alternating payload (A8)
     - timing within 1/4 sample and frequency within 80 x 2^-20

``test_pattern_with_one_pair`` is a plain test of a burst whose correction
has two terms, which decodes. The RTL read these bursts once, through
``brx_demod_cases`` with the generator's reference check taken out, and
missed as the model does (runs, Acquisition misses). That probe is not
committed, since the generator refuses cases that the reference decodes
wrong and the bench has no form for an expected failure.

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

The control draws passed before and after. The survivors left at commit
343deaf are these. We found no stimulus within the documents that shows
them at the pins.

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
  with ``test_mode`` high, which no run then applied, since the documents
  define test mode for scan alone and the RTL has no chains. The
  ``test_reset`` run, added later, answers it (see below).
- Partition, lane 0 taking delay-line positions from before the burst: the
  specification leaves their content open, and the reference decodes with
  both readings.

The whole sign-off run of the partition on the merged RTL (commit 58ee032)
caught 20 of 30 in the draw over all modules. The draw follows the RTL, so
most of its ten survivors were new. We answered five of them with the
``exact`` run and one more descriptor in ``smp_reset``. Each new check was
first seen to fail on a hand-made copy of the RTL with the survivor's change,
kept in the build folder and never committed, and to pass on the RTL.

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
     - seen on the copy as
   * - rate step of ring 1 with bit 2 stuck high (``brx_ring.sv`` line 70)
     - ``smp_reset``: a descriptor of channel 1 (k = 1) whose start lies
       600,000 frames ahead. Starts count as future within 2^23 frames, so
       it must wait in its partition and end aborted at the reset. With the
       bit set, the readiness check takes the sign of the index difference at
       bit 18 instead of bit 22 and acquires the burst at once.
     - status word 0 0x70080014 for 0x40080014
   * - bit 3 of lane 0's real product inverted (``brx_eq_lane.sv`` line 18)
     - ``exact``: a QPSK burst at the window's edge (so mu_t = 0), without
       noise or echo, silent from four symbols before its payload, with
       ``EQ_STEP`` at 0x2F (training step 15, tracking step 2). Every window
       of the payload then holds zeros, and taps 0 to 3 must read back
       exactly as loaded.
     - taps 0 and 2 read 0x001e0000 for 0
   * - bit 5 of the whole preamble sum's Q part stuck low (``brx_est.sv``
       line 119)
     - ``exact``: a 5 LSB preamble on the integer grid (3 + 4j at the
       symbol instants of a +(1+j) symbol), without frequency offset, noise
       or echo, with ``DETECT_THRESHOLD`` at 0x40. C is then exactly
       224 + 32j, and the chip reports its phase (1480 x 2^-16 cycle) and
       amplitude (80 x 1/16 LSB) to the unit.
     - carrier phase 0 for 1480, outside the tolerance of 1200
   * - 64-QAM level 237 of the Q slicer (``brx_slicer.sv`` line 91)
     - ``exact``: a 64-QAM burst, silent like the one above but for 16 single
       symbols so loud that z saturates at 2047 + 2047j, on an entry with
       tap 2 at 0.1 (0x06660000) and ``EQ_STEP`` at 0x7F. The symbol before
       each loud one equalizes to 204 + 204j, in the slicer's step at 237,
       and from the first payload symbol on every value is exact, so taps 0
       to 3 are read back exactly.
     - tap 2 reads 0x07720010 for 0x076e0000 with the level at 239, and
       0x07660000 with the level at 236
   * - lane 0 taking delay-line positions from before the burst
       (``brx_eq.sv`` line 654)
     - ``exact``: a 40 LSB QPSK burst, then straight after it on the same
       channel one at about 250 LSB whose entry has taps 4 and 6 at 1/16,
       both with ``EQ_STEP`` at 0xFF. The first burst reads the second's
       preamble beyond its end at its own high gain, so its delay line ends
       near full scale. Before the second burst's first symbol the
       positions hold zeros or the first burst's weak symbols, in either
       reading, and the second burst's frozen taps must read back exactly
       as loaded.
     - taps 4 and 6 read 0x03ff0000 and 0x03fe0000 for 0x04000000

The draw's slicer mutant inverts bit 0 of a constant after synthesis, which
holds bit 1 of the level, so the level reads 239. The copy with 239 failed
exactly as the mutant did in the sign-off bench. With 24 loud symbols the
level at 236 was not seen, because tap 2 settled into the same limit cycle,
so the run has 16.

The generator checks what makes these values exact. Silent and loud symbols
must come out as 0 and 2047 + 2047j in every decoding, the taps that are read
must be the same in every decoding and when the preamble's symbols, which the
specification does not fix to the unit, move by up to 24 grid units in each
axis (64 trials, every symbol for the frozen taps), and the weak preamble must
sum to 32 (1 - j)(3 + 4j) with a frequency estimate of zero. The taps are then
set by the equalizer's arithmetic alone, which the specification gives to the
bit. The specification leaves open what the delay line holds before a burst's
first symbol. The last check holds for zeros and for the ring's samples there,
the two readings that the reference decodes, and fails only for values of
another burst. The slicer's level for a value on its threshold is our reading
(see below); the silent bursts of ``edges`` already depend on it.

.. list-table::
   :header-rows: 1

   * - level
     - before (commit 58ee032)
     - after (commit 420254c)
     - bar
   * - ``brx_demod``, all
     - 20 of 30 (67%)
     - 25 of 30 (83%)
     - 85%

The check took 466 s with three jobs after the change (656 s before, on a
loaded machine), and the bench runs in 23 to 29 s of its 40 s in sign-off. The
control draw passed before and after, with 16 of 20. The check is still open,
one mutant short of the bar. The survivors left in the draw over all modules
are these.

- Correlator's far sum with bit 1 forced high in the window passes
  (``brx_corr.sv`` line 350). It adds up to 2 at each step to the real part
  of C at the offsets -2, -1, +2 and +3, which moves the parabola's fraction
  far less than the tolerance, and every estimate of the present runs stayed
  within its bound. It would show only where it turns d* between +2 and +3,
  which needs two metrics within a fraction of a percent, that is a timing
  fraction near 1/2, where the amplitude reads 11% low. The specification
  does not fix the metric's resolution (the RTL keeps the upper bits of
  |C|^2), so no timing finer than the tolerance is defined.
- Lowest bit of entry 226 of the sine table (``brx_sincos.sv`` line 36): at
  most half a grid unit on the symbols whose phase falls in that step. The
  specification fixes z to the unit only at zero and at saturation, where
  the table does not matter, and the error bound allows 4 grid units.
- Test enable of the interpolator's position clock gate stuck low
  (``brx_clk_gate.sv`` line 9) and the test input of the reset mux stuck
  high (``brx_clk_mux.sv`` line 11): both act only with ``test_mode`` high,
  which no run then applied. The second is now answered by ``test_reset``
  (below).
- Tap table reading through on writes (``brx_sram_512x64.sv`` line 24): as
  in the earlier run, it reaches the pins only as ``cfg_rdata`` with the
  acknowledgement of a tap write, and the interface defines SPI data only
  after reads.

None of these is equivalent. The four control survivors, in the BIST
engine's guard, the equalizer's kill term, the packer's turn and the
estimator's count, were not worked on, since that draw passes.

The ``test_reset`` run answers the reset mux's test input stuck high. The
interface gives ``test_mode`` as the reset bypass, and the run applies both
resets at the pins in test mode, releases them there and lowers
``test_mode`` with no reset in functional operation, so that only the bypass
can bring the partitions' ``EQ_STEP`` and ``DETECT_THRESHOLD`` back from the
values written before. On a hand-made copy of the RTL with the mux's
``clk1`` input tied high in ``brx_demod``, kept in the build folder and never
committed, the run failed on all eight reads (partition 0's ``EQ_STEP`` read
0x21 for 0x74 and its ``DETECT_THRESHOLD`` 0x180 for 0x100, and so on), and
it passes on the RTL. The interpolator's clock-gate survivor is not caught.
The run reads no register behind a clock gate after test mode, and a core
reset comes before its burst.

.. list-table::
   :header-rows: 1

   * - level
     - before (commit 420254c)
     - after (commit 26f1555)
     - bar
   * - ``brx_demod``, all
     - 25 of 30 (83%)
     - 26 of 30 (87%)
     - 85%

The check took 418 s with four jobs, the control draw passed with 16 of 20
as before, and ``test_reset`` was the run that caught the mutant. The four
survivors left in the draw over all modules are those above but the reset
mux: the correlator's far sum, the sine table's entry 226, the
interpolator's clock gate and the tap table's read-through. With the twelve
runs of commit 26f1555, sign-off's bench took 28.7 s of simulation at the
partition and 32.5 s at the chip, of the 40 s allowed.

The chip's draw, run again with the twelve runs of commit 3bab4d7, caught
23 of 30 (77%) as before, with 4 more proved equivalent and the same seven
survivors, and the control draw passed with 16 of 20 (1,091 s with four
jobs). The check's list names ``test_reset`` as the catching run for ten of
them, among them partition 2's reset synchronizer output inverted at its
reset mux.

The draw follows the RTL, so commit 797bf43, which took the resets off the
sample FIFO words and held the output clock divider in the core reset, gave
the chip another draw. The whole sign-off run of the RTL before it had
caught 23 of 30. On commit 797bf43 with the bench of commit 630c06c the
check caught 23 of 30 (77%) again, the sign-off command proved 4 more
equivalent, and the control draw passed with 16 of 20 (1,229 s with
three jobs). We found no stimulus within the documents and the bench's
length that shows any of the seven survivors at the pins, so no run was
added for them.

- Serializer's take without its advance term (``brx_out_tx.sv`` line 35):
  the next word is taken one ``out_clk`` cycle after a word's last byte
  instead of with it, and the output memory still shows the following word
  before the next word's last byte. On a copy with this change every run
  passed. In ``workload`` the 1,800 segments started on the same edges and
  each channel's segments were the same and in the same order, but from
  226 us on 319 of them changed places with segments of other channels,
  since the reader picked its next channel at another time. The interface
  leaves that order free, because which channels hold a complete segment at
  each pick is not seen at the pins.
- Partition 3's packer, ``fill[3]`` forced high in ``fill >= 32``: for the
  6-bit count the comparison depends on bit 5 alone, so the mutant is
  equivalent. The sign-off command's proof did not finish at the chip's
  size.
- The descriptor queue's intake flag cleared whenever no descriptor is
  taken (``brx_dsc_queue.sv`` line 59, the condition ``write || overflow``
  stuck high): the two differ only while BIST holds the memories with a
  descriptor in the intake register, which the design writes to its ring
  after BIST and the mutant drops. That needs a descriptor taken in the
  cycle before BIST starts, and the interface lets ``bist_en`` rise only
  with no descriptor on the lane or queued.
- Bit 1 of the step register of partition 0's first ring stuck low
  (``brx_ring.sv`` line 70): the step only sets which bit of a 24-bit
  difference of ring indices the correlator's readiness and age checks take
  as the sign (bit 23 - k). For k = 2 or 3 the mutant takes bit 23 or 22
  instead of bit 21 or 20, and the two agree while the newest sample and the
  burst's start lie within 2^23 frames of each other in plain 24-bit
  arithmetic. Within the interface's window this fails only across the
  timestamp's wrap, 2^24 frames (1.64 s) after timestamp zero, against the
  6.1 ms of sample-bus time that the bench's runs take together.
- Partition 1's BIST settle counter not cleared in its idle state: it is
  cleared when ``bist_start`` rises, before it is used, so the mutant is
  equivalent.
- First stage of partition 1's reset synchronizer stuck high: the
  partition leaves reset one core cycle before the others. After a core
  reset the first sample reaches a partition only once the sample FIFO has
  seen the core side's release in ``smp_clk`` and the write pointer has
  crossed back, and the first descriptor later still, so no handshake at the
  pins shows the cycle.
- Partition 1's first ring reading through on writes (``A_REN`` high on a
  write): only the macro output in the cycle after a write changes, and the
  ring's read capture is used two cycles after its read, before written data
  can reach it. With every ring reading through on a copy of an earlier RTL,
  the byte streams of ``workload``, ``descriptors`` and ``rates`` were
  identical.

We then gave each of the seven a test, a proof or a stated reason, without
changing the RTL.

- The descriptor queue's intake flag (``brx_dsc_queue.sv`` line 59) is
  caught by ``bist``. The interface now states what happens to descriptors
  that have not reached a queue when BIST takes the memories, and ``bist``
  starts its run with one in the intake register (see Runs).
- The packer's ``fill[3]`` and the partition BIST's settle term are proved
  equal to the RTL on their units by ``make eq-mutants``, with the
  equivalence checker (Tools, section Mutants equal by their logic). Sign-off
  still counts them, since its own proof does not end at the chip's size.
- For the survivors that change only internal timing, the interface now
  gives the status segment's latency and the order within a channel, and the
  bench checks both (see Expected output). The serializer's take changes
  neither. On ``workload`` it moved 319 of 1,800 segments against those of
  other channels and nothing else, an order that the interface leaves free.
  The partition reset synchronizer's stage and the ring's read-through show
  at no pin.
- The ring's step still acts only across the timestamp's wrap.

.. list-table::
   :header-rows: 1

   * - level
     - before (whole run at commit d7d7606)
     - after (mutants check at commit 3439b13)
     - bar
   * - ``brx_chip``, all
     - 23 of 30 (77%)
     - 24 of 30 (80%)
     - 85%
   * - ``brx_chip``, control
     - 16 of 20
     - 16 of 20
     - 70%

The check gave the same result at commit 685eadb (1,336 s with three jobs)
and at commit 3439b13, whose bench adds the order check (1,288 s). It drew
the same mutants, proved the same four equivalent, and ``bist`` caught the
intake flag. The check stays open, two mutants short of the bar, with two of
its six survivors proved equal. The chip mutants record gives the details.

The acquisition's interpolation (release 1.4) changed the partition's RTL,
and with it the partition's draw. The mutants check at commit 8bb89b6 caught
25 of 30 in the draw over all modules and proved one more equivalent (an
interpolator fraction that is never reset), one short of the bar, where
release 1.3's draw caught 26. The control draw caught 17 of 20. None of the
five survivors shows at the pins in functional operation, so no run of the
bench can catch it:

- The equalizer's tap update compares its sum with 131071 to saturate
  (``brx_eq.sv`` line 171), and the mutant inverts bit 2 of the sum there.
  The threshold's bits 0 to 16 are all set, so the result is the same for
  every sum. ``make eq-mutants`` proves it equal to the RTL on ``brx_eq``,
  and fails on bit 17 (Tools, section Mutants equal by their logic).
- The correlator's hold value for position 3 while it interpolates
  (``brx_corr.sv`` line 478) is loaded only when the position's clock gate
  passes an edge, which it does there only with ``test_mode`` high.
- One clock gate's ``test_mode`` pin at 0 acts only in test mode.
- The lowest bit of one entry of the sine table and the tap table reading
  through on writes are the survivors of the earlier draws above.

Sign-off leaves the mutants it proves equivalent out of the count, so with
the tap update's survivor proved the draw would stand at 25 of 29 (86.2%).
Its own proof leaves that one open, and the check stays open in
``signoff/pending`` under a reason that starts with ``tool:``. The partition
is not signed off while it does.

The acquisition estimator of release 1.6 changed the correlator and the
estimator, and with them the partition's draw. The whole run at commit
7187353 caught 24 of 30 in the draw over all modules and proved one more
equivalent (the same interpolator fraction). Five survivors are those above.
The sixth is new: bit 9 of the correlator's finished value stuck at 0 where
the value does not saturate (``brx_corr.sv``, ``saturate16``). The function
is inlined at four uses, and a copy of the RTL with the bit cleared at one
use at a time located it. At the moved weights, at e and at the sums at the
corrected timing, the ``edges`` run fails and so do the acquisition's unit
tests. At C2 at the first timing, which is only the reference of the
projections R and R', every run of the bench passes with segments identical
to the RTL's. R and R' move together with their reference, so the correction
R / R' moves only by the part of e that is out of proportion with its slope,
and ``brx_acq_after`` saw two timings of its 286 checks move past its model
bounds. Twelve bursts added to ``edges`` on partition 0, weak 16-QAM and QPSK
bursts half-way between samples with carrier offsets of 3,000 to 6,000 x
2^-20 and 64-QAM bursts of 300 symbols with offsets of 6,000 to 8,000, left
every segment the same as well. That probe was not committed. We know of no
bench run that this mutant changes, and the row stays open.
With the tap update's survivor proved, this draw would stand at 24 of 29
(82.8%), still one short of the bar, so the check is open on the design's
tests as well as on the tool.

The top's draw over release 1.6's RTL, in the whole run at commit 408b33d,
caught 25 of 30 and proved four more equivalent. Its five survivors are
among those of the earlier draws: the serializer's take, a partition reset
synchronizer's stage, a ring's read-through on writes, a ring's step, which
acts only across the timestamp's wrap, and the partition BIST's settle hold
term, which ``make eq-mutants`` proves equal on its unit. With that one left
out the draw would stand at 25 of 29 (86.2%), over the bar, so the top's
check is open on the tool alone (``tool:`` row).

Layout targets
--------------

Sign-off does not measure the floorplan's utilization, channel, decap and
spare-cell targets, and it judges each level's static drop only against that
level's own share. ``flow/check_layout.py`` measures these targets on each
level's final DEF, with the cells' sizes and classes from their LEFs, and sums
the drop of both levels from the two sign-off reports. ``make
demod-check-layout`` and ``make chip-check-layout`` run it, and
``DEMOD_LAYOUT_DEF``, ``DEMOD_START_DEF``, ``CHIP_LAYOUT_DEF``,
``CHIP_IR_PARTITION`` and ``CHIP_IR_TOP`` name other inputs than the flow's
final files. Each figure is printed with its target and written to
``layout_targets.txt`` (and ``ir_split.txt`` at the top) in the level's
``reports`` folder. A missing file, report section or figure, or a row or
component statement that the script cannot read, fails the check.

The flow's names and the LEF classes give the kind of each cell:

- decap cells are ``sg13g2_decap_*``, and the other spacer cells are fill,
- diodes (antenna cells) and fill are neither logic nor decap,
- spare cells are named ``spare_<cluster>_<copy>_<cell>`` and their tie cells
  ``spare_<cluster>_tie<n>``, so the name gives the cluster,
- macros are the LEF's blocks, the partitions among them,
- every other core cell is logic, clock tree and repair buffers included.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - measure
     - target
   * - starting utilization
     - partition
     - area of the cells at the start of placement, each flop counted at its
       scan flop's size, over the area of the core rows
     - at most 64%
   * - final utilization
     - both
     - area of all standard cells but fill over the rows
     - recorded
   * - channel
     - top
     - gap between the outlines of two facing partitions, or between a
       partition and the core edge, where no macro lies in the gap
     - at most 30 um
   * - decap share
     - both
     - decap area over the area of the other standard cells without fill
     - at least 4%
   * - decap in every window
     - both
     - windows of 100 x 100 um on a 10 um step over the core, each cell in
       the window that holds its centre, count of windows with logic and no
       decap
     - none
   * - decap share by window
     - both
     - decap area over logic area in each window with logic
     - at least 4%
   * - spare share
     - both
     - spare cells, without their ties, over logic and spare cells
     - at least 1%
   * - spare reach
     - both
     - distance along x and y from each logic cell to the centre of the
       nearest cluster
     - at most 200 um
   * - static drop
     - both together
     - 1.25 times the sum of both levels' drop on each rail, from the
       ``drop/<rail>`` items of the ``ir`` check in each sign-off report
     - at most 2%

The spine between the lower and upper partitions holds SRAMs, so it is
reported as no plain channel. The top's DEF holds the partitions as blocks,
so at the top the decap and spare checks see only the top's own cells, and a
window that crosses a partition's edge is judged on the top's cells in it.
The drop figures are the workload's, so the factor 1.25 scales them to the
target's power. Sign-off holds each level to its own share (0.6% and 1.0%).

``make ci-layout-cases`` runs the script on small generated layouts and
hand-written sign-off reports in ``tests/layout``. One case of each level
passes, and each other case misses exactly the target it is made for:
starting utilization over 64%, decap taken out of one corner, decap too thin
in every window, spares taken out, spares in one corner only, a channel
widened to 40 um, a top drop that takes VDD to 2.1%, a report whose ``ir``
check measured nothing, a missing report, a missing DEF and an unreadable
component line.

TopMetal2 space beside wide lines
---------------------------------

Sign-off's drc runs the kit's DRC deck. Its TM2.bR check (5 um of space
beside a TopMetal2 line wider than 5 um, over a parallel run of more than
50 um) measures TopMetal2 against its wide lines with shielding, so the wide
line's own edge shields every other wide line beside it. Only a narrow line
beside a wide one is reported, and two wide lines side by side never are. The
top's sign-off configuration therefore runs the same rule again as an own
deck, ``signoff/decks/topmetal2_wide_space.drc``, with transparent edges. Its
markers count under drc as ``own/topmetal2_wide_space/TM2.bR``, a pair of wide
lines once from each side. The partition draws no TopMetal2.

``make ci-layout-cases`` runs the deck on small generated layouts
(``tests/layout/test_topmetal2_deck.py``). Two 6 um lines 2 um apart over
80 um, as the core ring's sides were drawn up to release 1.6, and a 4 um line
2 um from a 6 um one fail. The ring's sides now (4.5 um lines 5 um apart), 6 um
lines 5 um apart, 5 um lines 2 um apart, a run of 50 um and a pair inside the
inductor layer pass. A missing top cell stops the deck with an error.

Flat timing
-----------

Sign-off reads the partitions at the top by their timing views. ``make
flat-timing`` checks those views. It times the top's routed netlist and the
partition's final netlist together, in every mode at the slow and fast
corners, for setup and hold, under each mode's constraints. Both netlists
and each corner's SPEF are taken from the levels' whole sign-off runs
(``FLAT_SIGNOFF_TOP`` and ``FLAT_SIGNOFF_PARTITION``), so flat timing reads
the extraction that sign-off judges, at maximum RC for the slow corner and
minimum RC for the fast one, and the target fails at once when a run's files
are missing. The same sessions with the views in place of the partition's
netlist give the views' reading beside it. ``flow/check_flat_timing.py``
prints both readings and fails when a mode or corner is missing or cut
short, when a line that it looks for cannot be read, when a driver on a net
has no parasitics, and on any negative setup or hold slack of the flat
reading, whether the pending list names it or not. The pad nets, which
sign-off's extraction leaves out, are counted apart and pass. A pending
``flat-timing-`` row whose slack is met fails too, so that it is removed.
The views' reading is shown and not judged. The chip's sign-off target runs
the check after both whole runs, and CI does not.

On the layouts of commit 58ee032, with the flow of commit a9a2980, flat
timing found the following (flat timing record):

- Paths launched in a partition arrive 0.4 to 1.1 ns later than the views
  say, because the views' clock-to-output arcs leave out all or part of the
  partition's own clock tree. With sign-off's extraction, the output setup
  miss at the scan and BIST pads grows from -0.94 ns to -2.08 ns, and the
  worst path from a partition to a top register still meets, by +1.00 ns
  against +1.40 ns with the views.
- Hold into a partition is 0.12 ns worse than with the views, and +0.105 ns
  remains at the fast corner.
- In shift, the pad reset misses its bound of 7.692 ns by 3.38 ns at 5,489
  endpoints in the partitions, on a path that the views, written for the
  functional mode, do not hold.
- Inside the partitions, flat timing agrees with each partition alone within
  3 ps.

These misses were closed in the top's flow. The last one, the test-mode
reset at the shift mode's slow corner (-0.085 ns), came from the router's own
extraction, which gives each bond pad 1.5 pF. On the layouts of commit
e6e8873 with sign-off's parasitics, every mode and corner meets: func setup
+0.128 ns, fast hold +0.077 ns and the shift reset +2.488 ns (flat timing
record). The check failed on the router's SPEF in place of sign-off's and on
a missing run.

Routed timing gate
------------------

CI times each level's routed database in every mode of its constraints
(func, shift and bist), one session each (``make ci-gate``, or ``make
timing-gate`` on databases that lie there already). At both levels that is
the database of the ECO stage, which repairs setup and hold on the extracted
wires and routes the changed nets again. The router's violations are counted
in the partition's detailed routing and in the top's ECO stage, which routes
last there. Each session writes the
worst setup and hold slack over the slow and fast corners. The gate fails on
negative slack, unconstrained endpoints, unclocked registers, inputs without
input delay and router violations that the pending list does not hold with
their figures. A ``gate-`` row opens with a clause for each group of modes, a
count with its unit and names (``*`` the only wildcard) or a slack in ns,
such as ``1 endpoint out_clk in func, shift and bist:``, and any other count,
slack, name or mode fails, as does a row under which nothing is found. A
missing mode, log, report or figure, a constraints check cut short and an
unparsed line fail too. The gate extracts the routed
wires with the kit's rules, scales each corner's capacitance as sign-off
does (1.12 and 0.88), leaves the pad nets without wire and propagates the
clocks, and the top reads the same cell Liberty as sign-off. On the layouts
of commit e6e8873 the top read +0.163 ns against sign-off's +0.147 ns, where
the placement estimate with ideal clocks had read -0.379 ns. The partition
reads +0.034 ns against +0.129 ns, because the router's extraction gives
its nets 4.0% more capacitance than sign-off's (routed timing gate record).
On the layouts of commit 59871c3 the worst hold was +0.117 ns in the
partition and +0.096 ns at the top, in every mode (routed gate in every mode
record). The gate does not time the typical corner.

Unit tests
----------

The blocks of both levels also have unit testbenches, the partition's in
``tests/unit/`` and the top's in ``tests/unit/chip/``, each with its own file
list. The scripts in ``tools/`` run them with seed 1, and the partition's
script lints the partition's RTL first. A testbench passes when it reports no
failed check and the simulator exits without an error. CI runs them all
(``make ci-unit``), and then the top's fault copies. On commit 24c9463 every
one of that commit passed, and every fault copy missed, in 97 s. The
partition's testbenches put an RTL packer beside the partition, wired as the
top wires it. The packer's own testbenches, ``brx_pack`` and
``pack_reset_start``, stay with the partition's.

.. list-table::
   :header-rows: 1

   * - level
     - testbenches
     - result
   * - partition
     - lint, ``brx_acq``, ``brx_acq_after``, ``brx_acq_half``, ``brx_ctl``,
       ``brx_demod``, ``brx_demod_bist``, ``brx_demod_cases``,
       ``brx_descr``, ``brx_eq``, ``brx_mbist``, ``brx_pack``,
       ``brx_slicer``, ``pack_reset_start``
     - 13 of 13 passed, before ``brx_demod_cases`` was added
   * - top
     - ``chip_async_fifo``, ``chip_loss_saturation``, ``chip_out_tx``,
       ``chip_reset_events``, ``chip_reset_start``, ``chip_sched``,
       ``chip_smp_cdc``, ``chip_smp_rx``, ``chip_spi_regs``
     - 9 of 9 passed

``brx_acq`` holds the specification's estimator in floating point as its
reference, computed from the samples that it writes: the search and the
parabola on the first half, the discriminator's correction, and C1 and C2 at
the corrected timing. The RTL's correction must lie within the range over
which the floored values ahead of the division can move it, and the other
estimates must stay within bounds of the reference taken at the RTL's own
correction, which the testbench derives from the RTL's roundings. Against the
burst as sent, each estimate must meet the interface's tolerances, the
frequency and phase only on patterns that have two neighbouring symbols equal
or opposite among symbols 16 to 31. That condition is weaker than the six
discriminator terms on which the interface's Status segment holds them, and
the test's draws meet the tolerances under it.

``brx_acq`` also sends two noise-free QPSK bursts of one LSB a component at
whole-sample offsets +2 and -3, at ``DETECT_THRESHOLD`` 0 and 16. Each must be
found at its own offset with an amplitude of 20 to 24 (1/16 LSB), and every
symbol must fall in its quadrant. On the RTL of commit 11e99b0, whose metric
kept |C|^2 / 2^14, 86 of its checks failed.

``brx_acq_half`` is the same testbench with random preamble patterns and every
burst half-way between two samples, three of them at the window's edges. Each
estimate must meet the interface's tolerances against the burst as sent and
stay close to the reference's. On release 1.3's RTL, which took the sums at
the whole offset d*, 36 of its 1,647 checks failed (timing at the edges,
frequency, amplitude and phase).

``brx_acq_after`` is the same testbench with fifteen pairs on channel 0 at
``DETECT_THRESHOLD`` 0x100: a QPSK burst of 400 to 470 LSB with its first
symbol on its start, and on the next descriptor, right after its last symbol,
a QPSK burst of 24 LSB whose first symbol is 1, 2 or 3 samples late. Each weak
burst must be found, with its timing within 1/4 sample of the burst as sent
and its estimates close to the model's. On release 1.4's RTL, whose search
took symbols 0 to 2, 14 of the 15 weak bursts were not found and 87 checks
failed.

``brx_demod_cases`` runs the partition at ``LANES`` = 2 on five cases that
``python3 -m model.partition_cases --out tests/cases/partition`` writes, each
a ``case.txt`` with the profile and the bursts and their payload words, and a
``samples.hex`` of channel 0. Four are 64-QAM bursts of 150 LSB on given
``PREAMBLE`` words, without noise: 2.5 samples early without carrier offset
and with -3000 x 2^-20, half a sample early, and half a sample late at a
roll-off of 0.35. The fifth is a 24 LSB 16-QAM burst one sample late, right
after a 452 LSB QPSK burst that ends at its start. The generator writes a case
only when the reference receiver finds every burst and decodes it without
error, with its timing and frequency within the interface's tolerances, and
``tests/model/test_partition_cases.py`` checks that the committed files are
written again byte for byte. Each burst's status segment must carry status
word 0 as sent, the timing within 1/4 sample, the frequency within the
interface's tolerance and the full count of payload symbols, and every payload
word must arrive as sent. The 189 checks pass on the present RTL, and 10
failed on release 1.5's, which decoded the four 64-QAM bursts with 12 to 44
wrong payload words each.

``pack_reset_start`` holds the packer's reset low from time zero, so no
register sees a falling reset edge, and the packer's registers start from
random values. One burst of eight symbols with known error powers is sent on
each channel, and each status segment must carry the mean squared error of
that burst alone. This holds only if the clock edges in reset cleared the
error sums. A status segment is read once the sink has taken its header, up
to 100 cycles after ``status_sent``, because the top assembles it from
single result words.

The test was seen to fail on a copy of the packer in which the reset term was
removed from the enables of the two error-sum clock gates. Status word 3 then
read ``ffff0008`` on both channels instead of ``46980008``, and 2 of 8 checks
failed. A sink that almost never takes a word made it fail on the missing
status segment of channel 0.

``chip_reset_events`` checks the interface's rule for the error events at a
sample reset (Resets). It runs the top's clock and reset unit with the
crossing, whose registers start from random two-state values. Two
descriptors fill the descriptor crossing FIFO, which is never read. In each
case a CRC failure, a malformed descriptor, a framing error and a lost
descriptor are sampled together at one ``smp_clk`` edge, from five cycles
before to three after the one in which ``smp_rst_n`` falls, a quarter cycle
after its rising edge. ``core_clk`` is started again at one of 64 phases,
0.120 ns apart, and each case runs with every toggle low and again high
after one earlier event of each kind. The events are counted from each
release until 40 ``core_clk`` cycles after ``smp_alive`` rises again. Each
event sampled at or before the edge of the fall's cycle must count once, and
none sampled later may count. A case in which a ``core_clk`` edge meets the
toggles' change or the fall fails, since the simulator then picks the order.
The run ends with a core reset alone while every toggle is high, after which
nothing may count. That is 1,152 cases of four counts each.

.. list-table::
   :header-rows: 1

   * - RTL
     - counts missed
     - closing line
   * - commit 59871c3
     - 520 of 4,608, 130 of each event: all 128 at offset 0 and 2 at offset -1
     - 10,624 passed, 520 failed
   * - commit e13f7b6
     - none
     - 11,144 passed, 0 failed

The same test failed on two scratch copies of the crossing: toggles cleared
while ``core_alive`` is low, which the sample reset also clears (2,304
misses), and toggles never cleared, which leaves a false event at a core
release (2,306 failed checks). Three more runs, with random starts 1 to 3
drawn for the clock and reset unit, the synchronizers and the FIFOs as well,
passed.

``chip_loss_saturation`` runs the whole top. The two inputs of the OR into
``QUEUE_OVERFLOWS``, the crossing's lost-descriptor event and the queue's
overflow, are forced at their nets, and the counter is read over SPI while
losses alone, losses alternating with queue overflows and both in one cycle
take it to 0xFFFF and beyond, and again after a clearing write. A model of
the counter is compared with it in every cycle. It passes.

With ``--faults`` the top's runner runs a copy of one of these testbenches
with one edit and passes only where the copy prints the miss that the edit
must cause.

.. list-table::
   :header-rows: 1

   * - testbench
     - edit
     - miss seen
   * - ``chip_reset_events``
     - the loss at offset -3 expected not to count
     - that loss counted against the expectation
   * - ``chip_reset_events``
     - no sample reset in the window
     - a CRC failure at offset +1 counted
   * - ``chip_reset_events``
     - one descriptor short of a full FIFO
     - the FIFO not full at the loss
   * - ``chip_reset_events``
     - the fall on a ``core_clk`` edge
     - a ``core_clk`` edge meets the fall
   * - ``chip_loss_saturation``
     - the maximum taken as 0xFFFE
     - the counter reads 0xFFFF after 1000 further losses

Gate-level checks
-----------------

Three short testbenches in ``tests/gate/`` run on the netlists that the flow
writes after the scan chains are stitched, at each level. The chip's netlist
holds the four partitions as instances of ``brx_demod``, so the partition's
netlist is simulated beside it. The partition's BIST and reset testbenches
put an RTL packer beside the partition, wired as the top wires it. Cells,
pads and SRAMs run from the kit's own Verilog models, four-state, without
timing, and every register and memory word starts unknown. ``tools/`` holds the runner and says why these models
were chosen.

.. list-table::
   :header-rows: 1

   * - target
     - runs on
     - checks
   * - ``gate-scan-demod``, ``gate-scan-chip``
     - netlist
     - In shift mode (``test_mode`` and ``scan_en`` high, resets released,
       40 ns clock) every chain is flushed with zeros, then takes a marker, a
       walking zero, a ``0011`` pattern, an alternating pattern and a random
       stream, each as long as the longest chain plus 64 bits. The marker must
       come out after exactly the chain's length in the stitch report, and
       every bit out must equal the bit in one length earlier and be known.
       The chains shift side by side with different patterns, so a short
       between two of them is seen. On 24 edges once the random stream fills
       the chains, the output of every flop that the stitch reports name is
       compared with the bit that entered the chain as many edges earlier as
       the flop's place from ``scan_in``, so every flop must stand where its
       report puts it. Before the simulation, every flop and latch of the
       level's own netlist that no chain holds (clock gates aside) must match
       a row of the level's list, ``tests/gate/unchained_demod.txt`` or
       ``tests/gate/unchained_chip.txt`` unless ``GATE_DEMOD_UNCHAINED`` or
       ``GATE_CHIP_UNCHAINED`` names another, and each row gives its reason
       and must match at least one such flop and no chained one. A row of
       spares with a wildcard covers only idle spares, whose data input is on
       a tie cell's net, so a spare that an ECO wired in needs a row of its
       own.
   * - ``gate-bist-demod``, ``gate-bist-chip``
     - netlist
     - After a 200 ns reset, ``bist_start`` (partition) or ``bist_en``
       (chip) goes high. ``bist_done`` must rise within 700 us with
       ``bist_fail`` low, both must hold for 100 cycles, and both must clear
       after the enable falls. At every macro (3 in the partition, 15 in the
       chip) the BIST enable must rise and fall, its controls must stay known
       from 20 cycles after the reset, and no memory operation may fall in
       the cycle before, of or after a change of the enable.
   * - ``gate-reset-demod``, ``gate-reset-chip``
     - RTL and netlist
     - From an unknown start, with the clocks running and every other input
       idle, the core reset (and at the chip the sample reset) is held low for
       the specification's minimum of 200 ns, at the chip from 1 ns after time
       zero, so that every reset input sees an edge. On both phases of each of the
       256 core cycles after the release, every control output must be 0 or
       1. At the partition these are ``dsc_ready``, ``dsc_done``,
       ``pk_bit_valid``, ``pk_burst_start``, ``pk_burst_abort``,
       ``pk_status_req``, ``pk_status_flagged``, ``cfg_ack``, ``bist_done``
       and ``bist_fail``. The RTL packer beside the partition belongs to the
       top, so its result port is not watched. At the chip they are
       ``out_clk``, ``out_frame``, ``out_data``, ``spi_miso``, ``bist_done``
       and ``bist_fail``. The chip
       check then pulses ``smp_rst_n`` alone and then ``core_rst_n`` alone
       for 200 ns each, away from the clock edges, and the same outputs must
       stay known during each pulse (every 10 ns) and for 256 cycles after
       it.
   * - ``gate-faults``
     - scratch copies
     - Each check above is run once on a copy with one fault and must fail on
       it, as listed below.

The netlists are make variables: ``GATE_DEMOD_NETLIST`` (default
``build/demod/final/brx_demod.v``, written by the partition's final stage),
``GATE_CHIP_NETLIST`` (default ``build/chip/final/brx_chip.v``), and the
stitch reports ``GATE_DEMOD_CHAINS`` and ``GATE_CHIP_CHAINS`` (default
``reports/scan_chains.txt`` of each build). A chip chain's length is the
top's flops in its report plus the two partition chains that it crosses, and
its order is the report's, with each partition chain's flops taken from the
partition's report and reached through the partition's instance. The chip's final folder holds the routed netlist with its
scan chains. ``make handoff-gate`` runs every check and the fault run on the
netlists and stitch reports of the hand-off folder. The SPI clock stands
still in the reset check. Scan capture (``scan_en`` low) is not simulated.

The BIST time is checked against 700 us because the specification gives no
figure (see the readings below). The RTL reset check inherits the RTL's
optimistic treatment of X in ``if`` conditions, so a register whose unknown
value only reaches a condition can pass there. The netlist check is the
stricter one.

Results
~~~~~~~

These are the runs of the testbenches at commit ``1b7744e`` on three placed
netlists: the partition in the trial outline from an older RTL (A, md5
``608df6b5``, no clock gates), the partition of a later placement (B, md5
``ecd9d8a5``, 22 clock gates) and the chip (md5 ``d5c4fac9``, 57 clock gates
in the top), which was run with each partition.

.. list-table::
   :header-rows: 1

   * - check
     - partition A
     - partition B
     - chip
   * - scan chains
     - 4 x 1006 flops, all correct
     - 975, 975, 976, 975 flops, all correct
     - with A 2313, 2308, 2311, 2310, 2311, 2310, 2311, 2310 flops, with B
       2251, 2247 and six of 2249, all correct
   * - BIST
     - done without fail after 20,622 cycles (158.6 us), ring buffers enabled
       twice
     - 20,512 cycles (157.8 us), as the RTL
     - with A 20,626 cycles (158.7 us), with B 20,516 (157.8 us), as the RTL
   * - BIST enables
     - no operation next to a change
     - no operation next to a change
     - no operation next to a change at any of the 15 macros
   * - reset, RTL
     - every control output known
     - every control output known
     - every control output known
   * - reset, netlist
     - every control output known
     - every control output known
     - ``out_clk`` unknown on all 512 samples with either partition, the
       rest known
   * - run time
     - under 3 s each
     - under 3 s each
     - scan 79 to 104 s, BIST 7 to 13 s, reset 1 s

``out_clk`` stayed unknown in that chip netlist because the output clock
divider then had a reset only in test mode. Its next state is the inverse of
its own output, which a four-state simulation never resolves, while the RTL's
``if`` form did. From commit 797bf43 the core reset holds the divider.

On commit 0aebd31 the chip's reset check passed on the RTL and on the
synthesized netlist of that commit (md5 ``ab1f62f5``, no scan chains), run
with the routed partition netlist of the partition's final stage (md5
``c3d4d839``, whose RTL is unchanged since commit 9d01dfc). Every control
output was known on all 512 samples, ``out_clk`` included, in 1 s each. The
check's resets now fall 1 ns after time zero. With resets low from time
zero the netlist passed too, but the RTL left ``out_frame`` and ``out_data``
unknown on 5 of 512 samples, because no clock reaches the output registers
in a reset and their reset then has no edge in the simulation. The SPI shift
register without its reset still failed both checks. The routed chip netlist
has not been run on the new RTL.

In both partition netlists ``scan_out[1]`` and ``scan_out[2]`` are unknown
after reset, because those chains end on registers that follow the tap
table's unwritten read data. These are data, not control outputs. No chain
at either level ends on a synchronizer's first stage, and every
synchronizer's stages follow each other in the chains.

The faults that ``gate-faults`` puts in. All of them were caught with
either partition at commit 1b7744e, and all again on the final netlists of
the layouts of commit e6e8873 at commit 3151b16, with the two order faults
and the reset faults of that commit (hand-off run record). The partition's
reset faults have since moved from the packer to the control, as listed.

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - seen as
   * - scan, partition
     - the scan input of the 500th flop of chain 2 tied low
     - chain 2 gives no marker back
   * - scan, chip
     - the scan input of the 100th top flop of chain 5 tied low
     - chain 5 gives no marker back
   * - scan order, partition
     - the 100th and 101st flops of chain 1 swapped in a copy of the stitch
       report
     - 2 flops of chain 1 out of place, the first at position 99
   * - scan order, chip
     - the 50th and 51st top flops of chain 3 swapped in a copy of the stitch
       report
     - 2 flops of chain 3 out of place, the first at position 1814
   * - BIST, partition
     - bit 29 of ring buffer 1's read data held high
     - ``bist_fail`` high
   * - BIST, chip
     - bit 5 of the output FIFO's read data held low
     - ``bist_fail`` high
   * - BIST, partition
     - ring buffer 0's BIST enable wired to its BIST memory enable
     - memory operations next to a change of the enable
   * - reset, partition netlist
     - the control's ``e_valid`` and ``e_status`` registers (``u_ctl``) lose
       their resets
     - ``pk_status_req`` unknown
   * - reset, chip netlist
     - bit 47 of the SPI shift register loses its reset
     - ``spi_miso`` unknown
   * - reset, partition RTL
     - the control's ``e_valid`` and ``e_status`` registers lose their resets
     - ``pk_status_req`` unknown
   * - reset, chip RTL
     - the SPI shift register loses its reset
     - ``spi_miso`` unknown

``pk_status_req`` is the AND of the equalizing slot's valid and status
flags. They load only as a burst moves through the slots, so in an idle
partition nothing but their reset makes them known, and both lose it, since
either reset alone holds the AND low. A reset removed from the serializer's
segment flag was not seen at either level, because no segment starts while
the word buffer is empty. The check cannot see such a fault, so the list
above uses registers that hold their value.

Coverage
--------

CI runs the sign-off coverage check with the bench at both levels, and fails
on a miss that the pending list does not name. The bar is 90% of the RTL's
lines and of its branches over all runs together. The partition is measured
where it stands in the chip testbench, with its four instances counted as
one. On the RTL of commit aa3e96a:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``brx_demod``
     - 96.4% (1,691 of 1,754)
     - 94.6% (686 of 725)
   * - ``brx_chip``
     - 96.9% (2,272 of 2,344)
     - 95.5% (922 of 965)

Both levels meet the bar. Run beside the bench with three jobs, the check
took the bench target from 22 to 41 s for the partition and from 24 to 43 s
for the chip (commit b748ba0). With a bench of the single ``bist`` run, the
partition's coverage fell to 90.0% of lines and 85.1% of branches and the
target failed.

The largest parts that no run reaches are:

- the BIST engine's restart and mismatch paths (``brx_mbist.sv`` lines
  124-126, 135-137, 162-164 and 219-220) and the partition BIST's stop state
  (``brx_demod_bist.sv`` lines 93-100), since no run stops BIST early or
  sees a memory fault,
- the overrun stop of the correlator (``brx_corr.sv`` lines 425-426 and
  452-453) and the interpolator's overrun report (``brx_interp.sv`` line
  124),
- the saturation arms of the equalizer (``brx_eq.sv`` lines 132-135, 170-173
  and 184) and of the slicer (``brx_slicer.sv`` lines 104-107),
- the late release in the packer (``brx_pack.sv`` lines 113-115 and
  204-207), the control's unpark and abort of a parked descriptor
  (``brx_ctl.sv`` lines 302-305) and the equalizer's lost-lane arms
  (``brx_eq.sv`` lines 430-450),
- reads and writes of ``EQ_STEP`` and ``DETECT_THRESHOLD`` (``brx_demod.sv``
  lines 292-293 and 317-322), and the counter clears and unmapped reads of
  the register file (``brx_regs.sv`` lines 145, 179 and 398).

Equivalence
-----------

CI also proves the last netlist of each level's flow equal to its RTL
(``ci-equiv``), after the flow. For the partition this is the synthesized
netlist, because its flow in CI stops at the floorplan and writes no later
netlist. For the chip it is the placed netlist with stitched scan chains, in
which the partitions and SRAMs are black boxes compared at their pins. The
proof holds ``scan_en`` low and takes the scan outputs off both sides, and
in the chip also the partitions' scan inputs, which the stitching feeds from
other flops than the RTL does. A proof that does not end equivalent fails CI
unless the pending list names it.

On commit af9fe3a both proofs ended equivalent, the partition's in 10 s and
the chip's in 2 s, so ``ci-equiv`` adds about 20 s to CI with its make calls.
The partition's netlist after the scan swap, which CI does not build yet,
also proved equivalent, in 9 s.

From an empty build folder, ``make ci`` on commit c66f8bb passed in 31 min
with three jobs for sign-off and three threads for the flow, on a shared
and loaded machine. The mutant runs took 30 min of it (543 s and 1,215 s),
coverage ran beside the bench, and the proofs took 14 s. Each failed on a copy of its netlist with one AND gate
changed to an OR. The proof's settings and the assumptions under which it
holds are given in Tools, section Equivalence.

``make eq-mutants`` proves two mutants of the chip's draw equal to the RTL
on their units, and ``make eq-mutants-faults`` shows that each proof fails
on a change of the same line that reaches the outputs (see Mutants). Both
take under 20 s and are not part of CI, since they concern a fixed draw.

Readings and limits of the specification
----------------------------------------

The interface's tolerances and the specification's estimators do not fit
every channel, so the vectors keep to channels on which the specified
receiver meets the tolerances:

- The interface's tolerances hold without noise (Status segment), and noise
  adds its own spread to each field. We add noise for 46 to 50 dB and keep
  carrier offsets at 700 x 2^-20 or more, as the runs did under the earlier
  frequency tolerance of 4 x 2^-20 plus 5%.
- The bench package that sign-off keeps locked still checks each decoded
  burst's frequency within 4 x 2^-20 plus 5% of its offset, not the
  interface's 80 (on a sample) or 200 (between samples) x 2^-20 plus 2%. That
  check is stricter than the interface near zero offset and looser above
  about 2,600 x 2^-20 (on a sample); the partition's bench passed all 15 of
  its runs under it with the release 1.6 RTL. The unit tests and the model's
  cases check the interface's tolerance.
- The estimates are taken at each burst's own timing, so the amplitude no
  longer reads low between samples. Most runs keep fractions within 1/4
  sample, and the ``edges`` run has six bursts half-way between samples. The
  vectors keep to draws that the reference decodes without error (see
  Receiver).
- ``make estimate-survey`` decodes 18,000 noise-free bursts on random
  patterns of 32 to 64 symbols, of all three modulations and with carrier
  offsets up to 12,000 x 2^-20, on the reference model, and tabulates each
  field's largest error by band of carrier offset in its record (runs,
  Estimate survey). CI does not run it, and ``tests/model/test_survey.py``
  checks its tables on set rows in CI.
- The half sums take in the symbols before the burst and after symbol 31.
  With a fractional offset or an echo, the previous burst's payload or the
  payload after a 32-symbol preamble then moves the frequency estimate.
  Back-to-back bursts and 32-symbol preambles therefore have whole-sample
  offsets and no echo, and other bursts have a gap of at least four symbols
  before them.
- A complex echo adds a bias through the pattern's lag-one products (design
  review A6), so the runs' echoes are real and their patterns those of the
  model's periodic set, whose autocorrelation is zero at lags 1 to 7. These
  runs therefore do not meet A6, A7 or A8, which the listed misses and the
  tolerance survey hold.
- ``make tolerance-survey`` measures where the estimates hold their
  tolerances on the reference model, by amplitude, by the discriminator's
  terms, with a one-symbol echo and after a loud burst (runs, Tolerance
  survey), and the interface's Status segment takes its conditions from it.
  CI does not run it, and ``tests/model/test_tolerance_survey.py`` checks
  its tables, its draws and its refusal of clipped samples in CI.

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

- The equivalence proofs do not look for glitches on clocks and resets, and
  with ``scan_en`` held low they say nothing of the scan path. The
  partition's scan swap and all its later stages are not proved in CI.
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
- No run provokes the overrun flag or a misplaced ``smp_frame``
  (``FRAME_ERRORS``). ``EQ_STEP`` takes only 0x74, 0xFF, 0x2F and 0x7F, and
  ``DETECT_THRESHOLD`` only 0x100 and 0x40.
- The exact tap reads of ``exact`` hold only while the chip gives exactly 0
  for silence and 2047 + 2047j for its loud symbols, and takes a value on the
  slicer's threshold to the level above. The first two follow from the
  specification, the third is our reading.
- The error bound assumes that the chip's deviations average out over a
  burst. With a tracking step of 2 the loop amplifies the rounding of z, and a
  noiseless burst whose reference error is zero gave 204 against a bound of
  64, so ``exact`` keeps its weak burst on a partition with the reset steps.
- Screening keeps only channels on which the reference meets the tolerances
  with margin. It has redrawn no burst so far, but a change of seeds can make
  it redraw some.
- Flat timing times neither the typical corner nor crosstalk. Its views'
  reading gives the test-mode reset into a partition's ``core_rst_n`` pin
  0.82 ns less slack in shift than sign-off does (+0.104 against
  +0.926 ns), which is not yet explained.
- The routed gate reads the partition 95 ps under sign-off, since the
  router's extraction is not sign-off's.
- The deck's raw output on the chip's merged GDS holds markers inside the
  partitions on drawn layers (1,568 M2.d, 522 M3.d, 96 M4.d, 390 NW.b1 and a
  few more), which sign-off does not count, since it takes the partition as a
  block. None lies within 0.5 um of fill, and the partition's own run passes
  those rules on the same GDS, so the merged copy seems to lack some of the
  partition's via metal there. This is not yet explained.
- The kit's deck checks the wide-line spaces of Metal1 to Metal5 (M1.e,
  M1.f, Mn.e and Mn.f) with the same shielding as TM2.bR, so two wide lines
  side by side are not reported there either. A probe of those rules with
  transparent edges found no marker on the chip's merged GDS of commit
  a49ab3a, partitions included, where it marked both pairs of a small case
  with two wide lines on Metal1 and on Metal5. The probe is not part of
  sign-off or CI and was not committed, so a later layout is not held to
  these rules beyond the kit's deck.
- The top's Metal2 to Metal5 fill over the partitions stands 0.42 um from
  their wires, and neither level's extraction, both from the DEF, sees it.
- ``rates`` and ``bist`` are longer than the others, because of the lead of
  a k = 5 descriptor and the assumed BIST time.
- The descriptor that ``bist`` holds in the queue's intake register gets
  there through the latencies of the deserializer and the synchronizers. Its
  last bit comes four cycles before ``bist_en`` rises, inside the interface's
  window where either outcome may happen. In the bench the two paths differ
  by 1.98 core cycles, so the outcome was the same with ``bist_en`` moved by
  0 to 10 sample cycles (11 phases of the two clocks): written before the run
  at five cycles or more, held in the intake register at four, waiting in
  the FIFO at three or less. If a change of the RTL moved these latencies,
  the descriptor would be queued before the run and overwritten, which fails
  the run, or wait in the FIFO, which passes without reaching the intake
  register. The probe of the queue that showed this is kept in the build
  folder and was never committed.
- Only decoded bursts are timed against a latency bound. Late, not found and
  aborted bursts have none in the interface.
- The acquisition's listed misses and the tolerance survey run on the
  reference model. No committed run holds the RTL to them, and the RTL's
  rounding moves the correction of a pattern with few discriminator terms
  by tens of units against the model's.
