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
decodable by the specified receiver. The model does not follow the RTL.

The cases are regenerated, deterministically, by::

    python3 -m model.vectors --out tests/cases

and the model's own tests run with ``python3 -m pytest tests/model``.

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
48-bit transaction at 25 MHz and the gap, so they normally start on their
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
     - grid LSB^2 / 16
     - upper bound on word 3's mean squared error

Estimates are the true values applied by the channel, and the bench compares
them with the interface's tolerances. ``mse_max`` is twice the largest mean
squared error that the reference receiver gives for the burst plus 64.

A burst that ends flagged has zero estimates in its block. A late or not found
burst has no payload words and must send no data segment. An aborted burst
lists its whole payload, because it may have sent part of it before the reset,
and the bench checks whatever part arrives. Bursts lost without a status
segment (those in progress at a core reset) and dropped descriptors (CRC
failure, malformed, queue overflow, lost framing) have no block, so any status
segment with their tag is an error.
