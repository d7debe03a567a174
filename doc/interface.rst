Horsforth-BRX interface
=======================

Horsforth-BRX receives the samples of eight upstream channels and their burst
descriptors on one sample bus, demodulates every burst, and sends the payload
bits and a status record of each burst on a byte-wide output bus. Registers and
the equalizer tap tables are reached over SPI. This note gives what is seen at
the chip pins, at the pins of the demodulator partition ``brx_demod``, and in
the registers, with the outcome wherever two requests can meet on one address
or resource.

Chip ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 130 MHz (7.692 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - sample-bus reset, active low
   * - ``smp_clk``
     - in
     - 1
     -
     - forwarded sample clock, 81.92 MHz (12.207 ns)
   * - ``smp_i``, ``smp_q``
     - in
     - 10, 10
     - ``smp_clk``
     - complex sample of the slot, two's complement
   * - ``smp_frame``
     - in
     - 1
     - ``smp_clk``
     - high in slot 0 of every frame
   * - ``smp_desc``
     - in
     - 1
     - ``smp_clk``
     - serial descriptor lane, idles low
   * - ``out_clk``
     - out
     - 1
     -
     - forwarded output clock, ``core_clk`` / 2 (65 MHz), low in a core reset
   * - ``out_data``
     - out
     - 8
     - ``out_clk``
     - segment bytes, most significant byte of each word first
   * - ``out_frame``
     - out
     - 1
     - ``out_clk``
     - high on the first byte of a segment
   * - ``spi_sclk``
     - in
     - 1
     -
     - SPI clock, 25 MHz at most
   * - ``spi_cs_n``
     - in
     - 1
     - ``spi_sclk``
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - 1
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - 1
     - ``spi_sclk``
     - SPI data out
   * - ``test_mode``
     - in
     - 1
     - static
     - test clocking and reset bypass
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``core_clk``
     - scan chains
   * - ``bist_en``
     - in
     - 1
     - static
     - start of memory BIST
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - ``core_clk``
     - memory BIST result

The test inputs are static in ``func``. In test mode every clock gate passes
the clock, so registers behind a gate take whatever their inputs hold, and a
reset applied in test mode reaches only the registers that have one. After
test mode, ``core_rst_n`` and ``smp_rst_n`` must both be pulsed in ``func``
before the chip is used. Memory BIST overwrites the descriptor
queues and the output memory, so ``bist_en`` may rise only while no descriptor
is queued or in progress and no segment waits to be sent. Descriptors that
have not reached a queue by then are kept (see Descriptors and memory BIST).

The south pad row holds, from west to east, ``smp_clk``, ``smp_i[9:0]``,
``smp_q[9:0]``, ``smp_frame``, ``smp_desc``, one ``IOVDD`` and ``IOVSS`` pair,
``out_clk``, ``out_data[7:0]`` and ``out_frame``.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - budget
   * - ``smp_i``, ``smp_q``, ``smp_frame``, ``smp_desc``
     - rising ``smp_clk`` at the pin
     - input delay 1.0 ns min, 5.5 ns max
   * - ``out_data``, ``out_frame``
     - rising ``out_clk`` at the pin
     - output delay 6.2 ns max, 0 ns min, 10 pF load
   * - ``spi_mosi``, ``spi_cs_n``
     - rising ``spi_sclk`` at the pin
     - input delay 18 ns max, 0 ns min
   * - ``spi_miso``
     - rising ``spi_sclk`` at the pin
     - output delay 18 ns max, 0 ns min

Output data is launched on a rising edge of ``out_clk`` and is sampled by the
receiver on the next rising edge. SPI uses full-cycle timing in mode 0:
``spi_mosi`` and ``spi_cs_n`` are sampled on the rising edge, and ``spi_miso``
changes after the rising edge and is sampled by the master on the next one.

The test pins have the budgets below. In scan shift and capture
(``test_mode`` high) every pin is timed against ``core_clk`` at its pin, with
the 40 ns test period.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget
   * - every input but ``test_mode`` and the resets
     - test
     - changes from 40% to 60% of the period after the rising edge
   * - every output
     - test
     - sampled 60% of the period before the next rising edge
   * - ``bist_done``, ``bist_fail``, ``scan_out``
     - functional and BIST
     - read without reference to a clock, valid one core period after
       their register changes

The tester therefore changes the inputs in the middle of the cycle, away from
the clock edge. In functional operation and during BIST, ``bist_done`` and
``bist_fail`` are status levels, each of which changes at most once per BIST
run, and ``scan_out`` carries no data.

Resets
------

Each pad reset is asserted asynchronously and released through a two-stage
synchronizer in each clock domain that it clears. A domain in reset accepts no
transfer at any of its ports.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - other domains see
   * - ``core_rst_n``
     - 200 ns with ``core_clk`` and ``smp_clk`` running
     - all ``core_clk`` and ``out_div_clk`` logic, the four partitions, the
       core side of the sample FIFOs, the SPI holding register and its toggle,
       the error event toggles, and holds ``out_clk`` low
     - the sample domain drops samples and descriptors while the core side is
       in reset, and keeps its timestamp
   * - ``smp_rst_n``
     - 200 ns with ``core_clk`` and ``smp_clk`` running
     - all ``smp_clk`` logic but the error event toggles, the timestamp and
       the descriptor framing
     - the core flushes the descriptor queue, aborts every burst in the
       partitions with a status segment, and clears its side of the FIFOs
   * - ``spi_cs_n`` high
     - 40 ns
     - the SPI bit counter and shift register
     - nothing

200 ns covers 16 ``smp_clk`` and 26 ``core_clk`` cycles, which is more than the
two-stage synchronizers, the one-cycle synchronous clear of each foreign side
and the longest internal handshake (8 cycles) need.

The sample domain detects four error events: a CRC failure, a malformed
descriptor, a framing error and a descriptor lost at the full crossing FIFO.
Each crosses to ``core_clk`` as a toggle through a two-stage synchronizer. A
toggle changes on the second rising ``smp_clk`` edge after the one that
samples, at the pin, the descriptor's last bit or the ``smp_frame`` pulse
behind the event. An event whose toggle has changed before ``smp_rst_n``
falls is counted once, however close the fall, and one whose toggle has not
is lost with the reset. The sample reset itself is never counted. The toggles
keep their level through it, and only ``core_rst_n`` clears them, with the
counters.

The output clock divider is held by the core reset. While ``core_rst_n`` is
low, ``out_clk`` is low and the output bus is idle (``out_data`` 0x00 and
``out_frame`` low). An assertion during a high phase of ``out_clk`` cuts that
phase short, and the byte launched on the edge before it is never sampled, so
a segment in progress ends without its remaining bytes. After the release,
``out_clk`` first rises more than two and at most four ``core_clk`` cycles
later: the core reset synchronizer takes two cycles, the divider rises on the
next edge, and a release close to an edge can cost one more. From then on
``out_clk`` runs at ``core_clk`` / 2 with a known phase, and the first bytes
are idle.

A reset from the other domain never clears a FIFO pointer asynchronously. Each
side of a sample FIFO is cleared asynchronously only by its own domain's reset.
The other domain's reset reaches it through a synchronizer in its own clock,
which first blocks transfers and then clears the pointers synchronously. Neither
side transfers until its synchronizer shows that the other side has left reset.
The FIFO words and the timestamp base that the sample FIFO sends with its first
word have no reset. The pointers alone decide what is read, and a word is read
only after a write has filled it.

Timestamp zero
~~~~~~~~~~~~~~

After ``smp_rst_n`` is released, the sample domain waits for the first
``smp_frame`` pulse. The frame that it starts is timestamp 0, and every later
``smp_frame`` advances the timestamp by one. The front end must hold
``smp_frame`` low from before the release until at least 16 ``smp_clk`` cycles
after it, and must number its frames from the first pulse that it then sends.
Samples and descriptors before that first pulse are ignored. The timestamp is 24
bits and wraps. Start times are compared modulo 2^24 within a window of 2^23
frames.

SPI against core reset
~~~~~~~~~~~~~~~~~~~~~~

The SPI word holding register and its request toggle are reset by
``core_rst_n`` and released through a two-stage synchronizer on ``spi_sclk``.
A transaction is taken only if that synchronizer was already released at its
first bit. Because ``spi_sclk`` runs only during transactions, the first
transaction after the release of ``core_rst_n`` is always ignored. Software
sends one dummy read after each core reset.

Sample bus
----------

Each ``smp_clk`` cycle carries one complex sample. Eight cycles form a frame,
and slot k of the frame belongs to channel k. ``smp_frame`` is high in slot 0.
A channel at its full rate has 10.24 Msample/s, two samples per symbol at
5.12 Msym/s.

A channel with rate step k (register ``RATE_STEP``, k = 0 to 5) runs at
5.12/2^k Msym/s. Its slot carries a sample only in frames whose timestamp is a
multiple of 2^k, and the slot is ignored in other frames. Sample n of such a
channel is the one of timestamp n x 2^k. A rate step may be changed only while
the channel has no descriptor queued or in progress.

When ``smp_frame`` is seen in a slot other than 0, the slot counter restarts at
0 there and the frame is counted. This is counted in ``FRAME_ERRORS``.

Descriptor lane
~~~~~~~~~~~~~~~

``smp_desc`` carries one bit per ``smp_clk`` and idles low. A descriptor is a
start bit (1) followed by 64 bits, most significant bit first. It may start in
any slot, so the lane carries at most one descriptor per 65 ``smp_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:61
     - channel
     - 0 to 7
   * - 60:54
     - modem
     - tap-table entry, 0 to 127
   * - 53:30
     - start
     - timestamp of the burst's first preamble sample
   * - 29:18
     - length
     - payload symbols, 1 to 4095
   * - 17:16
     - modulation
     - 0 QPSK, 1 16-QAM, 2 64-QAM, 3 reserved
   * - 15:14
     - profile
     - burst profile 0 to 3
   * - 13:6
     - tag
     - returned in the status segment
   * - 5:0
     - crc
     - CRC-6 of bits 63:6

The CRC has the polynomial x^6 + x + 1, an initial value of zero, no
reflection and no final inversion, and is computed over bits 63 to 6 in order.
A descriptor whose CRC fails is dropped and counted in ``CRC_ERRORS`` alone,
whatever its fields. A descriptor with a length of 0 or modulation 3 is dropped
and counted in ``MALFORMED``.

Framing is found again after a reset and after every CRC failure in the same
way. The deserializer accepts a start bit only after it has seen 65
consecutive low bits. A valid descriptor stream never holds such a run, since
every descriptor has a one in its length field, so the run proves that the lane
is idle. After a CRC failure the descriptors that follow it without a gap of 65
idle cycles are lost. After the release of ``smp_rst_n`` the front end must keep
the lane low for at least 65 cycles after its first ``smp_frame`` pulse.

At full load on all eight channels, a burst with its preamble and the gap
before the next burst must average at least 33 symbols, because 8 descriptors
take 520 cycles, the time of 32.5 symbols.

Descriptor order and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Descriptors of one channel must arrive in the order of their start times, and
a descriptor must arrive at least 64 symbols before its start time. Channels
are independent, so descriptors of different channels may arrive in any order.
Each channel has a queue of 32 descriptors. A descriptor that finds its
channel's queue full is dropped and counted in ``QUEUE_OVERFLOWS``.

The scheduler passes each channel's oldest descriptor to its partition as soon
as the partition has a free slot for that channel. A descriptor whose search
window has already opened when it is passed on (timestamp later than its start
less 8 x 2^k) is marked late. A late descriptor produces only a status segment
with the late flag, and is counted in ``LATE_COUNT``.

A partition takes up to three descriptors of each channel, whatever their
phase, so a channel holds 35 with its queue before a further one is counted in
``QUEUE_OVERFLOWS``. Bursts of one channel must not overlap, and
the preamble of the next burst may start right after the last payload symbol
of the previous one. The shortest spacing that is always carried is given in
the specification's acquisition budget.

Descriptors and memory BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue takes a descriptor from the crossing FIFO into an intake register
and writes it to its channel's memory in the next ``core_clk`` cycle. BIST
takes the queue memories at the second ``core_clk`` edge after ``bist_en``
rises at its pin, and holds them until ``bist_en`` has fallen and the engines
have stopped. A descriptor that is not yet in its memory at that edge is kept:

- one in the intake register stays there through the run,
- the first two that reach the crossing FIFO before the run ends wait there,
- a further one finds the FIFO full and is lost, and is counted in
  ``QUEUE_OVERFLOWS``.

After the run the kept descriptors enter their queues in the order of
arrival and are passed on as usual. One whose search window opened during
the run therefore ends in a status segment with the late flag and is counted
in ``LATE_COUNT``.

Only a descriptor that passes its CRC and field checks reaches the FIFO, so a
lost one is counted once, in ``QUEUE_OVERFLOWS`` alone. The FIFO's full flag is
sampled on the ``smp_clk`` edge at which the descriptor would enter it, the
second rising edge after the one that samples its last bit at the pin. The
count travels to ``core_clk`` as a toggle through a two-stage synchronizer,
like the CRC and framing events, and reaches ``QUEUE_OVERFLOWS`` four or five
``core_clk`` cycles later. The count is therefore made within 65 ns of the
``smp_clk`` edge that samples the last bit. The FIFO is full from the second
waiting descriptor until the queue has taken one after the run and the FIFO's
read pointer has crossed back, at most 6 ``smp_clk`` cycles after the hold
ends. Descriptors are at least 65 ``smp_clk`` cycles apart, so two losses never
reach the counter in one cycle.

A loss meets no other event of ``QUEUE_OVERFLOWS`` under these rules, since
``bist_en`` rises only while no descriptor is queued, so no kept descriptor
finds its queue full after the run. Where a loss and a queue overflow do reach
the counter in one cycle, they count once. A write to ``QUEUE_OVERFLOWS`` in the
cycle in which a loss reaches it leaves the counter at 1, and at 0xFFFF the
counter stays, as for every counter. A write takes effect within 40
``core_clk`` cycles of its last SPI bit, so a loss in that window reads as 0 or
1 after the write.

A loss at a sample reset follows the rule for every error event (see
Resets). A core reset clears the counter itself. While ``core_rst_n`` is low
the FIFO accepts nothing, so descriptors that arrive then are not counted.

At the pins, a descriptor whose last bit is on the lane three ``smp_clk``
cycles or less before the cycle in which ``bist_en`` rises, or later, is
kept. One whose last bit comes six cycles or more before it is queued before
the run, which the rule above excludes. For four and five cycles either can
happen, depending on where in its cycle ``bist_en`` rises and on the
synchronizers, so the lane should be idle then.

Output bus
----------

Results leave in segments. A segment is a header word and one to four payload
words, each sent as four bytes, most significant byte first. ``out_frame`` is
high on the first byte of the header. Between segments the bus carries at least
one idle byte, 0x00 with ``out_frame`` low. A segment is started only when all
its words are in the output memory, so its bytes follow each other without a gap.
``out_clk`` runs whenever the core is out of reset, and the Resets section gives
the bus in a core reset.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:30
     - kind
     - 0 data, 1 status, 2 and 3 unused
   * - 29:27
     - channel
     - 0 to 7
   * - 26:19
     - tag
     - the descriptor's tag
   * - 18:3
     - sequence
     - segment number within the burst, from 0, the status segment last
   * - 2:0
     - count
     - payload words, 1 to 4

Payload bits fill data segments in the order in which they were sent, starting
with bit 31 of the first payload word. A symbol gives 2, 4 or 6 bits. The last
word of a burst is filled with zeros, and its last segment may be shorter than
four words. A burst of L symbols with b bits a symbol gives ceil(L x b / 32)
payload words.

Every descriptor that reaches its partition ends in exactly one status
segment, which follows the burst's last data segment. Descriptors still in the
top's queue when ``smp_rst_n`` flushes it produce no segment. Its four payload words
are these.

.. list-table:: Status segment
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31
     - late: the search window had opened before the descriptor reached its partition
   * - 0
     - 30
     - aborted by ``smp_rst_n``
   * - 0
     - 29
     - not found: the preamble amplitude is below ``DETECT_THRESHOLD``
   * - 0
     - 28
     - overrun: the burst's first sample was overwritten before equalization
   * - 0
     - 27:26
     - modulation
   * - 0
     - 25:24
     - profile
   * - 0
     - 23:17
     - modem
   * - 0
     - 16:12
     - zero
   * - 0
     - 11:0
     - length
   * - 1
     - 31:16
     - timing offset of the burst against its start time, signed, 1/256 sample
   * - 1
     - 15:0
     - carrier frequency offset, signed, 2^-20 cycle per symbol
   * - 2
     - 31:16
     - preamble amplitude (RMS of I and Q together), unsigned, 1/16 input LSB
   * - 2
     - 15:0
     - carrier phase at the first preamble symbol, 2^-16 cycle
   * - 3
     - 31:16
     - 16 times the mean squared error of the payload symbols in grid LSB^2, unsigned, saturating
   * - 3
     - 15:0
     - payload symbols delivered

The flags add up. ``smp_rst_n`` adds the aborted flag to every descriptor in
a partition except one whose status segment already waits to be sent, so a
late descriptor still waiting behind its channel's previous burst has both the
late and the aborted flag.

A burst that is late or not found has no data segments. A burst that is
aborted or overruns after it has sent data segments keeps them, and ends with
its status segment at once. A flagged burst has zero in status words 1 to 3.
The status segment of a burst comes after all its data segments. Segments of
different bursts are told apart by channel and tag, and their order is free.
A channel's segments leave in the order in which its partition completed them,
and the top sends one whole segment at a time, taking the channels with a
complete segment in turn, partitions first (channels 0, 2, 4, 6, 1, 3, 5, 7).
The turn is taken when the last word of the segment before has been read
from the output memory, which the pins do not show, so the order of
different channels' segments is free.

The measured fields of a decoded burst are the design's estimates of the
burst as sent, taken at its own symbol instants wherever they fall between
samples. Without noise they hold the tolerances below for bursts of 128 LSB
or more, for carrier offsets up to 8,000 x 2^-20 cycle per symbol, at every
timing in the search window, on a channel without echo and when the
channel's previous burst ended at least 20 symbols before the start. The
pattern must give the timing discriminator at least six terms, that is six of
symbols 16 to 31 whose coefficient t_n is not zero (specification,
Acquisition).

.. list-table::
   :header-rows: 1

   * - field
     - tolerance
   * - timing
     - 1/4 sample
   * - frequency
     - 80 x 2^-20 cycle per symbol plus 2% of the offset where the first
       preamble symbol lies on a sample, and 200 x 2^-20 plus 2% between
       samples
   * - amplitude
     - 6%
   * - phase
     - 1200 x 2^-16 cycle

Below 128 LSB the samples' rounding to whole LSBs hides part of the
carrier's turn between the two halves of the preamble. The fixed part of the
frequency's tolerance is then 12,500 / A x 2^-20 where that is more than the
table's, A being the burst's amplitude in input LSB. At the default
``DETECT_THRESHOLD`` of 16 LSB this is 780 x 2^-20. The timing, amplitude and
phase hold their tolerances from 12 LSB, and below that the amplitude read
up to 10.3% off and the phase up to 1,861 x 2^-16 in the survey.

Outside these conditions the estimates can miss their tolerances, and a
burst can then decode with wrong bits. The figures come from the tolerance
survey of the reference model (runs, Tolerance survey):

- Beyond 8,000 x 2^-20 the amplitude reads low by the carrier's turn over the
  16 symbols of the second half, more than 6% low from about 11,000 x 2^-20.
- An echo one symbol late turns the two halves' sums apart by the pattern's
  lag-one products, and moves the timing. With echoes of 0.05 to 0.2 the
  frequency read up to 2,000 x 2^-20 off, and about one in ten 16-QAM and
  QPSK bursts of 100 to 400 symbols decoded with wrong bits, though each
  decoded on its own timing, carrier and gain.
- On a pattern with fewer than six discriminator terms the correction has
  few terms or none, and the timing stays near the parabola's. With two
  terms or none the timing read up to 132/256 sample off, the frequency up
  to 1,950 x 2^-20 and the phase up to 1,940 x 2^-16.
- A burst that starts right after a loud burst of its channel, on the other
  sample phase, takes in the loud burst's pulse tails. After a burst of 400 to
  470 LSB its frequency read up to 800 x 2^-20 off at 24 LSB and 180 x 2^-20
  at 100 LSB, outside the tolerance in about 3% of such pairs.

Noise adds its own spread to each field.

Result latency
~~~~~~~~~~~~~~

The status segment of a decoded burst has left the bus by a bound that
follows from the specification's rates. Samples are counted in the channel's
own samples (one every 2^k frames) from s0, the sample at the descriptor's
start time, and N is the burst's preamble and payload symbols.

- The equalizer starts the burst no later than 140 samples after s0, or at
  the previous burst's end bound on the channel if that is later. The burst
  is ready 68 samples after s0, and two acquisitions of at most 420 cycles
  each take 67 samples more, 135 in all.
- It then takes L = 4 x ceil(8 / ``LANES``) + 2 ``core_clk`` cycles a symbol,
  18 at ``LANES`` = 2, and is never ahead of the samples, so the last symbol
  is done by the later of sample s0 + 2N + 4 and the start plus L x N cycles.
  With 12 samples and 1 us for the last symbols' pipeline and the tap
  write-back, this is the burst's end bound. By then the partition's packer
  has put the status segment on its result port.
- The status segment has left the bus 11 us after the end bound. A full
  output memory, 32 segments of 21 bytes at two cycles a byte, drains in
  10.3 us, and the result path takes the rest.

The bound holds at the loads that this note allows.

Registers
---------

An unmapped address reads 0 and ignores writes, and so do the bits outside a
register's fields.

SPI transactions
~~~~~~~~~~~~~~~~

A transaction is 48 bits with ``spi_cs_n`` low, most significant bit first.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47
     - 1 write, 0 read
   * - 46:32
     - register address
   * - 31:0
     - write data, ignored by a read

A write takes effect within 40 ``core_clk`` cycles of the last bit. A read is
carried out after the last bit, and its data is shifted out on ``spi_miso``
during bits 31:0 of the next transaction that gets past bit 32, of whatever
kind. ``spi_miso`` is low during bits 47:32, and during bits 31:0 of any other
transaction, such as one after a write or after a transaction cut short.
The next transaction must start at least 1 us after a read, which is more than
the longest register access. A transaction cut short by ``spi_cs_n`` is not
carried out.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - R
     - 0x42525801
     - design and revision
   * - 0x0001
     - ``STATUS``
     - R
     - 0
     - bit 0 BIST done, bit 1 BIST failed, bit 2 sample domain out of reset,
       bit 3 timestamp running
   * - 0x0002
     - ``TIMESTAMP``
     - R
     - 0
     - bits 23:0 the latest timestamp seen by the core
   * - 0x0003
     - ``CRC_ERRORS``
     - R, write clears
     - 0
     - bits 15:0, saturating
   * - 0x0004
     - ``MALFORMED``
     - R, write clears
     - 0
     - bits 15:0, saturating
   * - 0x0005
     - ``QUEUE_OVERFLOWS``
     - R, write clears
     - 0
     - bits 15:0, saturating; descriptors dropped at a full queue or lost at
       a full crossing FIFO
   * - 0x0006
     - ``LATE_COUNT``
     - R, write clears
     - 0
     - bits 15:0, saturating
   * - 0x0007
     - ``FRAME_ERRORS``
     - R, write clears
     - 0
     - bits 15:0, saturating
   * - 0x0008 + c
     - ``RATE_STEP`` c
     - RW
     - 0
     - bits 2:0, rate step k of channel c, 0 to 5 (6 and 7 read as 5)
   * - 0x0010 + 8p + w
     - ``PREAMBLE`` p, word w
     - RW
     - 0
     - w = 0 to 3: preamble symbols 16w to 16w + 15 of profile p, two bits a
       symbol, symbol 16w in bits 31:30. The upper bit is the sign of I and the
       lower bit the sign of Q (1 negative).
   * - 0x0014 + 8p
     - ``PREAMBLE_LENGTH`` p
     - RW
     - 64
     - bits 6:0, preamble symbols of profile p, 32 to 64 (others read as the nearest)
   * - 0x0015 + 8p
     - ``SEED`` p
     - RW
     - 0x7FFF
     - bits 14:0, derandomizer seed of profile p, nonzero
   * - 0x0030 + c
     - ``BURSTS`` c
     - R, write clears
     - 0
     - bits 15:0, status segments sent for channel c, wrapping

``PREAMBLE``, ``PREAMBLE_LENGTH`` and ``SEED`` of a profile may be written only
while no descriptor of that profile is queued or in progress, as for
``RATE_STEP``.

Partition registers
~~~~~~~~~~~~~~~~~~~

Partition N (``u_demodN``, channels 2N and 2N+1) has the addresses 0x4000 +
0x1000 x N to 0x4FFF + 0x1000 x N. Offsets are these.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000 + 8m + t
     - ``TAP`` m, t
     - RW
     - unknown
     - tap t of modem m, bits 31:16 I and bits 15:0 Q, signed, 0x4000 is 1.0
   * - 0x800
     - ``EQ_STEP``
     - RW
     - 0x74
     - bits 3:0 training step, bits 7:4 tracking step, each as a right shift
   * - 0x801
     - ``DETECT_THRESHOLD``
     - RW
     - 0x0100
     - bits 15:0, least correlation amplitude of a preamble, 1/16 input LSB
   * - 0x802
     - ``DEMOD_STATUS``
     - R
     - 0
     - bit 0 BIST done, bit 1 BIST failed, bit 2 + c high while the
       partition holds a descriptor of its local channel c

The tap table is not reset and must be loaded over SPI before a burst uses
its entry. An entry for a flat channel has tap 3 at 0x40000000 (I = 1.0) and
the other taps zero.

Tap-table access order
~~~~~~~~~~~~~~~~~~~~~~

A burst reads its modem's eight taps when its equalization starts and writes
its adapted taps back to the entry when its last symbol is equalized. Each of
these is one indivisible access of four table words. An SPI access to a tap
waits while such an access is in progress, and is otherwise served in order.

- A burst seeds from the entry as it stands at its start: the last completed
  write-back or SPI write.
- A burst never waits for another burst of the same modem. Two bursts that use
  one entry at the same time both seed from the entry as it stood at their own
  start, and the one that finishes last sets the entry.
- An SPI write to an entry during a burst of that modem is overwritten by the
  burst's write-back. An SPI read during the burst returns the table, not the
  adapting taps.
- Both channels of a partition share one table, so these rules hold across the
  two channels too.

Partition ports
---------------

``brx_demod`` is synchronous to ``core_clk``, and every port is registered
inside it except the ``pk_`` ports to and from the result packer, which keep
the packer's own cycle (Handshakes). Its ports lie on its north edge, in its
own frame.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - reset from ``u_clkrst``, synchronized again inside the partition
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains
   * - ``smp_valid``
     - in
     - 1
     - a sample this cycle
   * - ``smp_chan``
     - in
     - 1
     - 0 for channel 2N, 1 for channel 2N+1
   * - ``smp_i``, ``smp_q``
     - in
     - 10, 10
     - the sample
   * - ``smp_ts``
     - in
     - 24
     - the sample's timestamp
   * - ``smp_step``
     - in
     - 3
     - the channel's rate step
   * - ``dsc_valid``
     - in
     - 1
     - a descriptor this cycle
   * - ``dsc_chan``
     - in
     - 1
     - its channel within the partition
   * - ``dsc_modem``, ``dsc_start``, ``dsc_length``
     - in
     - 7, 24, 12
     - descriptor fields
   * - ``dsc_mod``, ``dsc_profile``, ``dsc_tag``
     - in
     - 2, 2, 8
     - descriptor fields
   * - ``dsc_step``
     - in
     - 3
     - the channel's rate step
   * - ``dsc_plen``, ``dsc_seed``
     - in
     - 7, 15
     - the profile's preamble length and derandomizer seed
   * - ``dsc_late``
     - in
     - 1
     - the descriptor is late
   * - ``dsc_ready``
     - out
     - 2
     - per channel: a descriptor can be taken
   * - ``dsc_done``
     - out
     - 2
     - per channel: one-cycle pulse in the cycle in which the channel's
       status header first shows on the packer's result port
   * - ``dsc_abort``
     - in
     - 1
     - one-cycle pulse: abort every burst
   * - ``prm_addr``
     - out
     - 8
     - preamble lookup: profile in bits 7:6, symbol in bits 5:0
   * - ``prm_sym``
     - in
     - 2
     - preamble symbol, I sign in bit 1 and Q sign in bit 0
   * - ``pk_bit_valid``
     - out
     - 1
     - one-cycle payload symbol for the packer
   * - ``pk_bit_chan``
     - out
     - 1
     - local channel of the symbol
   * - ``pk_bit_data``
     - out
     - 6
     - the symbol's bits, the first in bit 5
   * - ``pk_bit_count``
     - out
     - 3
     - number of bits in ``pk_bit_data``
   * - ``pk_bit_last``
     - out
     - 1
     - last payload symbol of the burst
   * - ``pk_bit_err2``
     - out
     - 24
     - the symbol's \|e\|^2
   * - ``pk_bit_stall``
     - in
     - 2
     - per channel: the packer's next word waits for its port, so the
       partition starts no further payload symbol of the channel
   * - ``pk_burst_start``
     - out
     - 2
     - per channel: one-cycle pulse as the channel starts equalizing a burst
   * - ``pk_burst_abort``
     - out
     - 1
     - one-cycle pulse: the bursts of both channels are aborted
   * - ``pk_tag``
     - out
     - 2 x 8
     - per channel: tag of the burst being equalized
   * - ``pk_status_req``
     - out
     - 2
     - per channel: the burst has ended and its status waits to be sent
   * - ``pk_status_flagged``
     - out
     - 2
     - per channel: the burst is flagged, valid with ``pk_status_req``
   * - ``pk_status_word0``, ``pk_status_word1``, ``pk_status_word2``
     - out
     - 2 x 32 each
     - per channel: status words 0 to 2, held with ``pk_status_req``
   * - ``pk_status_sent``
     - in
     - 2
     - per channel: one-cycle pulse as the packer takes the status header
       into its port register
   * - ``pk_busy``
     - in
     - 1
     - the packer holds a word on its port, is sending a status or has a
       drop header to send
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1, 1
     - one-cycle register request, write
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 12, 32
     - register offset, write data
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle end of the request
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid with ``cfg_ack``
   * - ``bist_start``
     - in
     - 1
     - level: BIST runs while high
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - BIST result, held while ``bist_start`` is high

Handshakes
~~~~~~~~~~

All times are in ``core_clk`` cycles at the partition pins.

- Samples are pushed with ``smp_valid`` and are never refused. Samples of one
  channel come in timestamp order, at most one every 8 cycles a channel.
- A descriptor is sent with ``dsc_valid`` while ``dsc_ready`` of its channel is
  high. After sending one, the top ignores that channel's ``dsc_ready`` for 4
  cycles, since the partition lowers it two cycles after the ``dsc_valid``
  cycle. ``dsc_abort`` empties every slot. ``dsc_ready`` is low while the
  partition is in reset. The partition leaves reset when ``dsc_ready`` rises,
  and the top sends no descriptor or ``cfg_req`` before then. A ``cfg_req``
  before then is ignored and never answered.
- ``prm_sym`` answers ``prm_addr`` with a latency of two cycles: the symbol of
  the address that the partition drives in cycle t is at ``prm_sym`` in cycle
  t + 2.
- The top places a result packer (``brx_pack``) beside the partition and
  wires it to the ``pk_`` ports as the chip's top does (integration notes,
  Partition in another top). The packer forms the result words and headers
  from which the top's collector builds the segments (specification, Slicer
  and results and Output path). When the output memory
  is full, the packer's stall holds the channel's bits in the partition, and
  nothing is dropped.
- A payload symbol is given for one cycle with ``pk_bit_valid``, after the
  channel's ``pk_burst_start``. While a channel's ``pk_bit_stall`` is high
  the partition starts no further payload symbol of that channel, but the one
  already under way still comes, and the packer must keep it.
- When a channel's burst ends, ``pk_status_req`` rises with
  ``pk_status_flagged`` and status words 0 to 2. They and ``pk_tag`` stay
  unchanged until the packer answers with a one-cycle ``pk_status_sent`` in
  the cycle in which it takes the status header into its port register. In
  the next cycle ``pk_status_req`` is low and ``dsc_done`` is high.
- The partition drives every ``pk_`` output from a register through a gate at
  most, and leaves 35% of the ``core_clk`` period outside for the wire and the
  packer's logic. ``pk_bit_stall``, ``pk_status_sent`` and ``pk_busy`` reach
  the partition's logic without a register, so that each handshake keeps its
  cycle. ``pk_bit_stall`` and ``pk_busy`` must arrive within 30% of the period,
  and ``pk_status_sent`` within 40%.
- The top sends one ``cfg_req`` and waits for ``cfg_ack`` before the next. A
  tap access is answered within 24 cycles and a register within 4.
- BIST starts once ``bist_start`` is high, no descriptor is held,
  ``pk_busy`` is low and no register access is open, and runs until
  ``bist_start`` falls. Samples may keep coming during the run, and they are
  not stored.
