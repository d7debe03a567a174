Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading of
the plan and the requirements found the cases S1 to S6, and a review of the result path moved into the top found S7, a review of the floorplan for the 7 mm^2 die found F1 to F5, a review of the floorplan for 25 um bond pad spacing found G1 to G3, and a review of the release 1.2 ECO, which counts the descriptors lost at a full crossing FIFO, found E1 to E3, and its unit test found E4. A review of release 1.2's acquisition and CI gate against the requirements and the interface found A1 to A3, and a review of release 1.4's acquisition found A4. The partition boundary that release 1.6 changed for its acquisition estimator is entered as A5, as the requirements ask for an architecture change. A review of release 1.7's acquisition found A6 to A8, which stand without a fix. The table keeps each
failing case, its severity, the fix now in the specification or the reason for
none, and the test or run that covers it. Run names are those of the testbench
(the verification plan, Runs).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 4095-symbol 64-QAM burst gives 768 result words over 800 us. Kept
       whole, it blocks every other channel for longer than a ring holds.
     - serious
     - Results leave in segments of a header and at most four payload words.
       Each partition holds one segment a channel, and the arbiter and
       serializer keep only segments whole.
     - ``workload``, with 4095-symbol bursts aligned on all channels
   * - R2
     - Four partitions of 0.96 mm2 do not fit in the core rows of a 7 mm2
       die whose width the south pad row sets.
     - serious
     - The partition is 1335 x 570 um and its area is a budget of about
       270,000 um2 of synthesized cells. ``LANES`` is the largest value that
       carries the full rate and fits.
     - first synthesis of ``brx_demod`` and the utilization check at placement
   * - R3
     - At 2.56 Msym/s every slot is still filled at 10.24 Msample/s with no
       valid bit, and a 64-symbol preamble fills the whole ring.
     - serious
     - A rate step k per channel. A slot carries a sample only in frames whose
       timestamp is a multiple of 2^k, and the ring is addressed by the
       timestamp shifted right by k.
     - ``rates``
   * - R4
     - A reset of one side alone sends a Gray pointer through several codes at
       once, and the other side sees stale entries.
     - serious
     - Each pad reset clears both sides of every sample FIFO. A side is cleared
       asynchronously only by its own reset, and by the other side's reset
       through a synchronizer that first blocks transfers (S3). Neither side
       transfers before it has seen the other leave reset. The pointers alone
       decide what is read, so the FIFO words have no reset.
     - ``core_reset``, ``smp_reset``, ``resets``
   * - R5
     - After ``smp_rst_n`` the timestamp restarts at zero, and descriptors
       queued in the old timebase block the queue.
     - serious
     - The synchronized ``smp_rst_n`` flushes the descriptor queue and aborts
       every burst in the partitions with a status segment.
     - ``smp_reset``
   * - R6
     - A random start state writes a random register after ``core_rst_n``,
       since nothing resets the SPI holding register and its toggle.
     - serious
     - A holding register and toggle cleared by ``core_rst_n`` and released
       through a synchronizer on ``spi_sclk`` (S6). ``spi_cs_n`` clears only
       the bit counter and the shift register.
     - ``core_reset``, ``resets``
   * - R7
     - A hand-off that waits for "burst done" makes the next burst on the
       channel late by 124 to 152 samples.
     - serious
     - A partition holds three descriptors a channel (equalizing, acquiring,
       waiting), and the scheduler never waits for "done".
     - ``workload`` at the shortest spacing
   * - R8
     - With a start bit only in slot 0 a descriptor takes 72 cycles, too few
       for short back-to-back bursts.
     - moderate
     - A descriptor may start in any slot (65 cycles). At full load a burst
       with its gap averages at least 33 symbols.
     - ``workload``
   * - R9
     - One FIFO queue holds a far-future descriptor of one channel ahead of a
       near one of another.
     - moderate
     - Eight per-channel rings of 32, each head released on its own.
     - ``descriptors``
   * - R10
     - A 15-bit derandomizer seed per burst does not fit in the descriptor.
     - moderate
     - The 2-bit profile field selects one of four profiles with preamble and
       seed.
     - ``modulations``
   * - R11
     - After a reset in mid-descriptor the deserializer locks on a payload bit,
       and nothing detects a false frame.
     - moderate
     - A CRC-6, and framing found again only after 65 idle bits.
     - ``descriptors``, ``smp_reset``
   * - R12
     - A window of plus or minus 32 samples and 800 cycles of estimation leave
       the first sample 263 samples old, and a per-offset correlator takes 40%
       of the area.
     - moderate
     - A window of 8 offsets, the first 32 preamble symbols, four accumulators
       in two passes, about 300 cycles a burst. The first sample is at most
       112 samples old at equalizer start.
     - ``workload``, with both channels of a partition starting together
   * - R13
     - The spine centre fits two SRAMs, not three, without blocking partition
       pins.
     - moderate
     - The descriptor-queue memories take the centre slots and the output FIFO
       the east end of the spine.
     - chip floorplan run and its global-route congestion
   * - R14
     - A dense payload word leaves no bit for the end of a record in the FIFO.
     - moderate
     - The header carries the word count.
     - the bench's output parser, every run
   * - R15
     - Late and overflowed descriptors produce no output.
     - low
     - A late descriptor goes to its partition and produces a status segment.
       Overflows are counted.
     - ``descriptors``
   * - R16
     - The equalizer drain rate was overstated.
     - low
     - Corrected to 25.4 / 18 = 1.41 times real time and used in the
       acquisition budget.
     - the specification's budget
   * - R17
     - The order of tap-table accesses by bursts and SPI is undefined, and the
       table is random after power-up.
     - low
     - The interface's access order (S4). The table is loaded over SPI before
       use.
     - ``spi_taps``
   * - S1
     - Timestamp zero is tied to an asynchronous reset release, so the front
       end and the chip can number frames one apart, and a channel with k = 1
       then stores only empty slots.
     - serious
     - Timestamp zero is the frame of the first ``smp_frame`` pulse after
       release. The front end holds ``smp_frame`` low until 16 cycles after the
       release.
     - ``smp_reset``, ``resets`` with a rate step of 1
   * - S2
     - Scan capture between domains is timed in no mode, so a hold miss
       between the sample FIFO and the core shows only on silicon.
     - serious
     - Capture is timed as its own case: the test-clock constraints set only
       ``test_mode``, leave ``scan_en`` free and keep no asynchronous
       exception between the domains that then share ``core_clk``.
     - the ``shift`` constraints at sign-off
   * - S3
     - A foreign reset clears FIFO pointers asynchronously in a running
       domain, whose flops may sample the glitching empty flag.
     - serious
     - A foreign reset is synchronized into the local clock, blocks transfers,
       and then clears that side's pointers synchronously.
     - ``core_reset``, ``smp_reset``
   * - S4
     - Two overlapping bursts of one modem either lose the second burst or
       leave the entry undefined.
     - moderate
     - A burst never waits. It seeds from the entry as it stands at its start,
       and the burst that finishes last sets the entry. Four-word reads and
       writes are indivisible.
     - ``spi_taps``
   * - S5
     - The state that the plan names already exceeds the 2,400-flop budget.
     - moderate
     - The preamble patterns are held once in the top and served a symbol at
       a time, and segments carry at most four payload words. The remaining
       excess is measured at the first synthesis.
     - first synthesis of ``brx_demod``
   * - S6
     - Releasing ``core_rst_n`` during an SPI word can load a mixed word into
       the holding register.
     - serious
     - The holding register and toggle are released through a synchronizer on
       ``spi_sclk``, and a word is taken only if that synchronizer was
       released at its first bit.
     - ``core_reset``
   * - S7
     - Segment assembly moved from the partitions into per-channel slots of
       the top's output memory. The move saves 18,103 um^2 of each partition's
       cells with scan flops, but the partition still needs 68.9% of its
       planned free area after decap, spares and hold buffers, against the
       64% start, about 38,700 um^2 short.
     - moderate
     - The specification states that the move alone does not restore the fit.
       The partition's outline is derived from the measured cells (Floorplan),
       and the die then exceeds its 7 mm^2, which stays listed as open.
     - partition synthesis, result path record
   * - F1
     - The 7 mm^2 die leaves the partition 589.68 um, where its cells start
       at 81.9% of the rows against 64%. The specification's figure for 64%
       (about 1359 x 750 um and 8.9 mm^2) was wrong: 673,978 um^2 of rows
       need a partition about 699 um tall and a die of 3388 x 2282 um
       (7.73 mm^2).
     - serious
     - The die limit holds and the starting utilization stays open with its
       figure. The specification gives the corrected figures and the routed
       row fill, 96.8% with decap.
     - partition layout check, pending list
   * - F2
     - The queue memory moved to the spine's west end sends its nets across
       the cut through its partner memory, which may fill the cut past the
       65% that routed.
     - serious
     - None needed: the cut counts were taken on the placement with the
       memory at the west end. The busiest cut through the partner memory
       carries 552 nets on 910 tracks (60.7%), the busiest in the spine 829
       nets on 1,222 tracks (67.8%), and the top routes with no violation.
     - top global and detailed routing, chip sign-off routing
   * - F3
     - The SRAMs' early clock is shown at the slow corner only, and every SRAM
       input setup path loses the advance, also in BIST at speed.
     - moderate
     - The specification states the advance as measured (0.68 to 0.70 ns
       before the median leaf at the slow corner in the partition). Setup and
       hold are judged by sign-off in every mode at both corners.
     - sign-off slack of both levels, modes func, shift and bist
   * - F4
     - The bond pads stand 7.6 um from the seal ring against the 7.5 um of
       Pad.d, and wedge bonding (Pad.dR, 25 um) would push the die to
       7.18 mm^2.
     - moderate
     - Ball bonding is assumed and stated in the integration notes, with the
       bond pads' positions. The kit's deck in sign-off judges Pad.d.
     - chip sign-off drc
   * - F5
     - At 97% full rows, spare clusters, the ECO stage and the last decap
       compete for the last free sites, and an ECO cell could displace routed
       cells.
     - moderate
     - Spare clusters stand before placement in the partition and before hold
       repair in the top's corridors, and are held in place. The ECO stage
       changed no cell on the signed-off layout, and the decap windows under
       4% stay listed with their count.
     - layout checks of both levels (spare share and reach, decap by window)
   * - G1
     - The north core supply pads stand 4 um from the upper partitions, with
       the ring's north side over the partitions, so no strap of the ring
       reaches their core rails (VDD on TopMetal2 23.5 um inside the pad
       cell, VSS on TopMetal1 2 um inside). Their current would reach the
       core only along the pad ring's own supply bus to the west and east
       straps, about 1 mm away. The 7 mm^2 die before this change had the
       same gap: its ring stood 2 um from the pad cells with no strap into
       the north pads.
     - serious
     - Each north pad is strapped to the ring's north side on TopMetal2.
       The pad ring carries the core supply through every pad as two
       buses, VSS on TopMetal1 2 to 20 um inside the pad cells and VDD on
       TopMetal1 22 to 40 um inside, with a TopMetal2 pin over the latter in
       each VDD pad. The ring's outer side is VDD: each VDD pad takes two
       straps of 26 um from it to that pin, under the deck's 30 um width
       without a slit (Slt.c.TM2). The inner side is VSS: each VSS pad takes
       one 20 um strap from it through a 26 um window in the outer ring, with
       9 x 8 TopVia2 cuts onto the VSS bus. The outer ring's pieces either
       side of a window stay joined to the partitions' VDD straps beneath
       them. Two earlier attempts failed: TopMetal1 straps onto the
       partitions' VSS straps were flagged by the router as shorts with the
       partition's abstract, and single 60 um VDD straps broke Slt.c.TM2.
     - chip sign-off drc, lvs and ir; floorplan record for 25 um bond pad
       spacing
   * - G2
     - The lighter decap array in the partition (2.5% of the row length, from
       3%) leaves 764 windows of 100 um under 4% of their logic area, the
       lowest at 2.61%, against 309 and 3.18% before.
     - moderate
     - None in this outline: with the 3% array the routed partition read
       0.22 ns worse (-0.34 against -0.12 ns on the flow's RC after routing)
       at 97.5% of the rows on the global routes. No window of logic is
       without decap, the share is 4.81%, and the window count stays listed.
     - partition layout check, floorplan record for 25 um bond pad spacing
   * - G3
     - The specification's text promised TopMetal1 straps in side corridors
       now about 2 um wide, said that the partitions' outer band holds no
       rows where the partition's own rows reach it, and quoted Pad.dR for
       ball bonding too.
     - minor
     - The text names the channels for the straps, says that the top has no
       rows in the band, and quotes Pad.dR for wedge bonding.
     - none needed
   * - E1
     - The five spare flops of the lost-descriptor count are on no scan chain
       and keep clocking in shift. A toggle flipped by shift data four cycles
       before the last shift edge reaches ``seen`` at that edge, so in the
       capture cycle the event can change ``QUEUE_OVERFLOWS`` bit 0 as shift
       history dictates. Capture patterns of release 1.1 then mispredict that
       bit (40 of 2,000 capture cycles in a cell-level model of the cone).
     - moderate
     - Release 1.2 holds the event off while ``test_mode`` is high, by a
       spare NOR and inverter, so capture sees the counter as in release
       1.1. A top laid out from the RTL has the count's flops on the chains
       like every other flop, and no hold-off.
     - chip ECO sign-off equiv and rtl with ``test_mode`` free; ``make
       gate-capture``, which compares every unloaded bit with release 1.1's
       top and fails on a copy without the hold-off (scan capture record)
   * - E2
     - The interface said that a loss not yet at the counter when a reset
       comes is not counted. A loss sampled 10 ns before ``smp_rst_n`` falls
       is counted 15 ns after it, because ``smp_alive`` falls one register
       after the toggle's change is seen.
     - low
     - The interface now says that a loss whose toggle has reached the first
       synchronizer stage is still counted, and one that has not is lost with
       the reset.
     - not by the bench, whose resets can't be placed within that window;
       the unit test ``chip_reset_events`` sweeps it (E4)
   * - E3
     - The interface gave the outcome of a loss and a queue overflow in one
       cycle, but ``bist_en`` rises only while no descriptor is queued and at
       most three are kept, so no kept descriptor finds its queue full.
     - low
     - The interface says that under its rules a loss meets no other event on
       the counter, and that such a pair would count once.
     - none needed
   * - E4
     - The unit test of E2 places a loss at each ``smp_clk`` cycle around the
       fall of ``smp_rst_n``, at 64 ``core_clk`` phases. A loss whose toggle
       is in the first synchronizer stage alone at the fall is not counted,
       in 52 of 1,152 cases. ``smp_alive`` falls at the ``core_clk`` edge at
       which that change reaches ``seen``, which gates its event off, so E2's
       fix holds from the second stage on. The CRC, malformed and framing
       events share the gate and lose their counts the same way.
     - low
     - The four event toggles keep their level through a sample reset and
       are cleared only while the core is in reset, so the reset makes no
       change and the ``smp_alive`` gate goes. An event whose toggle has
       changed before ``smp_rst_n`` falls is counted once, and the interface
       gives this one rule for all four events (Resets).
     - ``chip_reset_events`` with all four events, which misses 520 of 4,608
       counts on the RTL of commit 59871c3 and none on the fix (verification
       plan, Unit tests)
   * - A1
     - A burst whose symbols fall half-way between samples is summed at the
       whole offset d*, where each sample takes in its neighbours by the
       pattern's autocorrelation in each half. On profile 3 with the pattern
       0x2a6f5366, 0x9ce3f2b8, 0x456b5b14, 0x0e6ab628, a clean 16-QAM burst
       2.5 samples early reads frequency -4027 x 2^-20 against 0, and every
       payload word is wrong. A reads 10 to 14% low.
     - high
     - The search and the parabola run on the first half's metrics alone
       (symbols 3 to 15), and give a first timing. A timing discriminator
       over symbols 16 to 31, with coefficients t_n conj(p_n), is zero at
       the burst's own timing on any pattern and corrects that timing by one
       Newton step. C1 (symbols 3 to 15) and C2 (16 to 31) are then taken at
       the corrected timing, with weights that null the neighbouring symbols
       moved along their slope, and the frequency is (angle(C2) -
       angle(C1)) / 14.5 (specification, Acquisition). The interface gives
       the tolerances and the patterns on which they hold (Status segment).
     - ``brx_acq_half`` unit test (random patterns, half-sample bursts at the
       window's edges) and ``brx_acq``, with the new estimator as their
       reference and the interface's tolerances, ``brx_demod_cases`` (four
       64-QAM bursts that release 1.5's RTL decoded with 12 to 44 wrong
       payload words each) and ``edges``
   * - A2
     - The metric kept |C|^2 / 2^14, so every offset of a burst with |C|
       under 128 read 0 and the search kept the window's edge. A noise-free
       QPSK burst of one LSB a component was timed at -1024 and, at a
       threshold of 16, not found.
     - medium
     - The metric keeps the squares of I and Q over 2^9 in 20 bits, so that
       13 symbols of one LSB still read 1, saturating only beyond a
       full-scale burst.
     - ``tb_brx_acq``, two such bursts at thresholds 0 and 16, which fail 86
       checks on the RTL of commit 11e99b0
   * - A4
     - The search ran on symbols 0 to 15, which a previous burst of the
       channel reaches at the early offsets when it ends right before the
       preamble. With the first symbol of a 24 LSB QPSK burst 1 to 3 samples
       after its start, right after a 400 to 470 LSB QPSK burst, the loud
       burst's last symbols times the pattern outweighed the weak burst's
       own sum, d* fell at -4 to -1, and 12 of 12 such bursts were reported
       not found (5 of 12 after one of 300 LSB).
     - high
     - Symbols 0 to 2 stay out of every sum: the search, its edge pass, the
       parabola and C1, which sums symbols 3 to 15 (specification,
       Acquisition).
     - ``brx_acq_after`` unit test (15 pairs, with the new estimator as its
       reference), which failed 87 checks on release 1.4's RTL with 14 of
       the weak bursts not found, and ``brx_demod_cases`` (a 24 LSB 16-QAM
       burst one sample after a 452 LSB QPSK burst that ends right before it)
   * - A5
     - The acquisition estimator of A1 and A4, with its timing discriminator
       and the weights' slopes, needs about 20,000 um2 of cells that the
       partition's rows do not have. With the result packer inside, the
       partition's synthesized netlist is 697,566 um2, and without it
       654,115 um2.
     - high
     - The result packer moves to the top, one beside each partition
       (``g_pack[p].u_pack``), behind the partition's ``pk_`` ports. Their
       outputs come from registers through a gate at most, and the stall,
       status answer and busy flag reach the partition's logic without a
       register, so every handshake keeps its cycle. The arbiter's take
       reaches the packer through a register as before. The packers'
       port budgets are 30% to 40% of the period where every other port
       keeps 60% (partition sign-off configuration). The top's rows hold
       the four packers, about 43,000 um2 each, and end 96.6% full after
       global routing, where release 1.5's top held 291,186 um2 of cells;
       the top's repairs may fill the core to 98% (release 1.6 record).
       The partition's other ports stay registered and the chip's pins do
       not change
       (specification, Chip top, and interface, Partition ports).
     - the chip testbench's runs, and the partition's unit tests and its
       gate-level reset check, each with an RTL packer beside the partition
       (``brx_demod_cases`` among them)
   * - A6
     - An echo one symbol late, as a micro-reflection of -14 to -26 dB
       gives, adds h1 times the pattern's lag-one products to each half's
       sum. These products differ between the halves on most patterns, so
       the halves turn apart and the frequency reads hundreds of units off.
       On the pattern 1361cf64 a1cfefc6 ea0713c9 1d0a869a, a 16-QAM burst of
       228 symbols at 150 LSB with an echo of 0.111 at -63 degrees reads
       timing 36/256 and frequency -816 x 2^-20 on the RTL, both 0 in the
       signal, and 22 of its 29 payload words are wrong. With echoes of
       0.05 to 0.2, about one in ten 16-QAM and QPSK bursts of 100 to 400
       symbols decodes with wrong bits, though each decodes on its own
       estimates.
     - high
     - No fix in release 1.7. A least-squares fit of each half over the lags
       -1 to +1 decodes the four listed bursts on the model, but reads up to
       770 x 2^-20 off at carrier offsets up to 8,000, because the carrier's
       turn within each half leaks into the lag terms. Taking that turn out
       first needs a complex product for every sample of the passes, about
       250 products a burst on the correlator's one multiplier against about
       70 cycles to spare at the full-load rate, or eight more complex
       accumulators of 16 bits (256 flops) and a second pair of CORDIC
       runs. The partition's rows end 99.7% full and the die is at its 7 mm2
       (runs, Acquisition misses). The interface states where the estimates
       hold.
     - ``tests/model/test_acquisition_misses.py``, four bursts held as
       strict expected failures; the tolerance survey's echo set; a probe of
       the partition's case bench on the RTL, which gave the same status
       words
   * - A7
     - The discriminator's coefficient t_n is zero wherever both neighbours
       of p_n are a quarter turn from it, so a pattern whose symbols 16 to
       31 turn by quarters gives the correction no term, and one with few
       terms a weak one. The timing then stays near the parabola's, and each
       half's phase turns with its error. On the pattern 593375b3 44788484
       5a1f2102 a33b6661, a 64-QAM burst of 300 symbols 2.996 samples early
       reads timing -752/256 against -767 and frequency -388 x 2^-20 against
       0, and 46 of its 57 payload words are wrong.
     - high
     - No fix in release 1.7. A discriminator that is linear in the samples
       and immune to the carrier's phase and turn needs terms in phase with
       each symbol, and these patterns have none. Their quadrature terms
       need a first frequency to be told from the carrier's turn, which
       takes the same products as A6. The interface holds the tolerances on
       patterns with six terms or more.
     - ``tests/model/test_acquisition_misses.py`` (strict expected failure);
       the tolerance survey's pairs set, where 1,206 of 12,491 bursts on
       patterns with two terms or none miss a tolerance and none of 20,761
       with six or more
   * - A8
     - On the other sample phase, a previous burst's pulse tails are not
       zero at the next burst's symbol instants, and with the interface's
       back-to-back bursts they reach its sums. With a raised cosine of
       roll-off 0.25 they fall off slowly enough to reach symbols 16 to 31.
       After a 440 LSB QPSK burst whose payload alternates -(1+j) and
       +(1+j), a 24 LSB 16-QAM burst one sample late on the pattern 6123dc35
       456460c8 67cec3f9 90131ce9 reads frequency 295 x 2^-20 against 0.
     - medium
     - No fix in release 1.7. Leaving more of the first symbols out of C1
       (C1 from symbol 5, 6 or 7) still leaves 55% to 59% of such pairs of
       24 LSB outside the frequency tolerance of 80 x 2^-20, against 77%,
       since the tails reach C2 as well. A mend needs the tails estimated
       and taken out of each half's sum. The interface gives the errors seen
       and holds the tolerances from 20 symbols after the previous burst.
     - ``tests/model/test_acquisition_misses.py``, two pairs held as strict
       expected failures; the tolerance survey's after set
   * - A3
     - CI's routed gate read setup in func alone and matched a pending row by
       its key, so 40 unconstrained endpoints or 350 unclocked registers
       passed as the listed 1 and 94, and no hold miss after routing was read.
     - medium
     - The gate writes setup and hold at both corners in func, shift and bist,
       and each gate row holds the count and names it stands for.
     - ``tests/gate/test_check_gate.py`` and the routed gate record, with both
       cases failing
