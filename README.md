# Horsforth-BRX

Horsforth-BRX is an eight-channel upstream burst QAM receiver in IHP SG13G2.
It takes the complex samples of eight channels at two samples per symbol,
up to 5.12 Msym/s and QPSK to 64-QAM, with burst descriptors on one sample
bus. It finds each burst, estimates its timing, carrier and gain, equalizes it
with an 8-tap LMS equalizer seeded per modem, slices and derandomizes it, and
sends the bits and a status segment on a byte-wide output bus. The core runs
at 130 MHz. The chip `brx_chip` is four copies of the hardened demodulator
partition `brx_demod` and the top level with the pad ring, 15 SRAMs in all,
on a die of 3423 x 2043 um (6.99 mm2).

![routed chip](runs/brx_chip_routed.png)

The routed chip: four partitions of 1364.64 x 574.56 um in two rows, the upper
row mirrored, about the 257.04 um spine with its three SRAMs, and 79 pads.
The routed partition is in `runs/brx_demod_routed.png`.

**Sign-off.** The project's sign-off is the machine's `signoff` command,
which the project needs; only SIGNOFF PASS is signed off. The current
release is 1.7. It is release 1.6's design, whose acquisition takes a first
timing from the search and parabola over preamble symbols 3 to 15, corrects
it with a timing discriminator over symbols 16 to 31, and takes C1 and C2 at
the corrected timing (design review A1 and A4), with the result packer in
the top beside each partition (design review A5). Release 1.7 redraws the
core ring's TopMetal2 sides as 4.5 um lines 5 um apart, since its 6 um lines
2 um apart broke the kit's rule TM2.bR in five places, which the kit's deck
in sign-off does not report. The top's sign-off now runs that rule again as
an own deck with transparent edges (verification plan, TopMetal2 space
beside wide lines). The redrawn top missed setup by 0.003 ns on one register
file path, so the top's flow gained an ECO stage that repairs on the
extracted wires. The figures below come from `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 810e651 with the
locked files beside it, and the top's part run again on that build at commit
f1b98d9, whose ECO stage keeps the decap cells (record
`runs/release_1.7.rst`):

- `brx_demod`: **not signed off**, SIGNOFF OPEN. Every check passes but its
  mutants: 24 of 30 caught in the draw over release 1.6's RTL. One survivor
  is in the correlator, and no test catches it yet; one `make eq-mutants`
  proves equal where sign-off's own proof leaves it open (a `tool:` part of
  its row in `signoff/pending`). Setup +0.119 ns, hold +0.102 ns, as at
  release 1.6.
- `brx_chip`: **not signed off**, SIGNOFF OPEN. Every check passes, drc
  with the own TM2.bR deck and crossings included, but its mutants (25 of 30
  caught, 25 of 29 with the survivor that its unit proof closes, a `tool:`
  row), and its levels check stays open while the partition's run is. Setup
  +0.424 ns, hold +0.106 ns; flat timing across both levels +0.119 ns and
  +0.102 ns.

In the estimate survey of commit 04bcef0 (`make estimate-survey`, record
`runs/estimate_survey.rst`), all 12,027 noise-free bursts of 40 to 200 LSB on
random patterns, at every timing in the window and with carrier offsets up
to 8,000 x 2^-20, met the interface's tolerances and decoded with no wrong
bit (design review A1). Three kinds of burst
are not mended and stand as listed misses (design review A6 to A8,
`tests/model/test_acquisition_misses.py`, record
`runs/acquisition_misses.rst`):

- an echo one symbol late, with which about one in ten 16-QAM and QPSK
  bursts decodes with wrong bits;
- a pattern with fewer than six discriminator terms among symbols 16 to 31,
  about 2% of random patterns;
- a weak burst on the other sample phase right after a loud burst of its
  channel.

Mending the first needs the carrier's turn taken out of each half before a
fit over the echo's lags, and the correlator's cycles at the full-load rate
and the partition's full rows leave no room for it. The tolerance survey of
commit a63bce7 (`make tolerance-survey`, record `runs/tolerance_survey.rst`)
measures where the estimates hold, and the interface's Status segment states
it: from 128 LSB, and below that with the frequency's fixed part at 12,500 /
A x 2^-20. The surveys run on the model, not on the RTL, which follows the
model within the unit tests' few units and read the listed bursts' timing and
frequency within 12 units of the model's, but for one pattern with a single
pair. The interface's frequency tolerance has a fixed part of 80 x
2^-20 on a sample and 200 x 2^-20 between samples, plus 2% of the offset;
the bench package that sign-off keeps locked still checks 4 x 2^-20 plus 5%,
which the bench passes at both levels.

Releases are named by the commit of their record, since no tag travels with
a clone of main. Release 1.7 is the commit that adds `runs/release_1.7.rst`.
Release 1.6 (commit 3ab6a48, record `runs/release_1.6.rst`) and every
earlier release drew the core ring's TopMetal2 sides as 6 um lines 2 um
apart, which break TM2.bR.
Release 1.5 (commit 24c9463, record `runs/release_1.5.rst`) left the first
three preamble symbols out of the search and the parabola but kept the
estimator whose frequency missed its tolerance on 14% of random patterns.
Release 1.4 (commit 25a9d01, record `runs/release_1.4.rst`) searched over
symbols 0 to 15, which lost a weak burst after a loud one. Release 1.3
(commit 67ea28c, record `runs/release_1.3.rst`) took the sums at the whole
offset d*, and signed off the partition.
Release 1.2 (commit 0456f1f, record `runs/release_1.2.rst`) is release 1.1's
layouts with a metal-only ECO on the routed top. Its scripts and patches
(`flow/eco.mk`, `flow/eco/`, `flow/eco_design.py`, `eco/`,
`signoff/brx_chip_eco.toml`, `tools/run_unit_eco.sh`,
`tools/run_gate_capture.sh` and the scan capture testbench in `tests/gate/`)
stay in the tree outside the build and CI, and run at commit 2da6500.
Release 1.1 (commit 69180fe, record `runs/release_1.1.rst`) is the 7 mm2 die
with the deck's recommended 25 um from each bond pad to the seal ring.
Release 1.0 (commit 1708230, record `runs/release_1.0.rst`) is the earlier
3388 x 2063 um die, whose bond pads kept only the deck's 7.5 um rule.

## Targets and results

Figures come from the whole sign-off runs and the project's checks of the
release 1.7 runs above, recorded in `runs/signoff.csv`, unless the last
column names another source.

| target | specification | measured | source |
|---|---|---|---|
| throughput per channel (bench) | 5120 ksym/s | 5120 ksym/s, workload run | sign-off bench, both levels |
| bench runs on RTL and netlists | all pass | every run on the RTL, the synthesized and the final netlists | sign-off bench and gatesim |
| coverage, lines and branches | 90% | partition 97.2% and 95.7%, chip 97.7% and 96.7% | sign-off coverage |
| mutants caught | 85% of 30 | partition 80% (24; 1 more proved equal on its unit, one new survivor without a test), chip 83.3% (25; 1 more proved equal on its unit) | sign-off mutants; both open (verification plan, runs/chip_mutants.rst) |
| estimates of a decoded burst, every pattern and timing | timing 1/4 sample, frequency 80 x 2^-20 on a sample or 200 between samples + 2%, amplitude 6%, phase 1200 x 2^-16 | random patterns up to 8,000 x 2^-20: no wrong bit in 12,027 bursts; from 128 LSB on patterns with six discriminator terms or more and without echo, every field within its tolerance, and from 12 LSB with the frequency's fixed part at 12,500 / A (117,332 bursts of 6 to 192 LSB); not met with a one-symbol echo, on patterns with fewer terms, or right after a loud burst on the other sample phase (A6 to A8, listed misses) | estimate survey at commit 04bcef0 and tolerance survey at commit a63bce7, reference model |
| acquisition of bursts between samples, and after a loud one | every timing in the window | unit tests `brx_acq`, `brx_acq_half`, `brx_acq_after` and the cases of `brx_demod_cases` pass on the RTL; right after a loud burst, on the other sample phase, about 3% of weak bursts read the frequency outside its tolerance (A8, listed miss) | unit tests; tolerance survey |
| die area | <= 7 mm2 | 6,993,189 um2 (3423 x 2043 um) | chip sign-off goals |
| bond pad to seal ring | 25 um (deck's Pad.dR) | 25.1 um | chip sign-off drc |
| partition outline | 1335 x 570 um | 1364.64 x 574.56 um | listed; specification, Partition outline |
| partition utilization at start | 64% | 87.0% (99.7% of the rows at the end) | layout check, listed |
| top's routed rows | the project's floorplan bound, 80% | 82.1% | chip floorplan check, listed |
| channel between partitions | <= 30 um | 29.76 um; side corridors 1.92 and 2.40 um; pad gaps 9.80 um south, 4.04 um north | layout check |
| setup, hold (slow, fast) | >= 0 | partition +0.119 ns, +0.102 ns; chip +0.424 ns, +0.106 ns | sign-off slack, every mode |
| flat timing across the hierarchy | >= 0 | every mode and corner met: func setup +0.119 ns (slow, inside a partition; +0.296 ns through the partitions' pins), hold +0.102 ns (fast) | `make flat-timing` on both levels' sign-off netlists and SPEF |
| static IR drop | 0.6% partition, 1.0% top | partition 0.029%, top 0.471% (VDD) and 0.350% (VSS); 0.625% (VDD) and 0.464% (VSS) at 1.25 times the workload's power | sign-off ir, layout check's split |
| decap | 4% of cells, in every 100 um square | partition 2.13%, no window without decap, 5,065 of 5,269 under 4% (lowest 0.99%, listed); top 7.41%, none under 4% (lowest 5.06%) | layout check |
| spare cells | 1% of instances, within 200 um | partition 1.18%, 204 um (5 cells over 200, listed); top 2.74%, 132 um | layout check |
| DRC, LVS, antennas | clean | clean at both levels; TM2.bR with transparent edges clean at the top (5 places at release 1.6) | sign-off drc (the kit's deck and the top's own deck), lvs, antenna |
| crossings | every one listed | both levels pass | sign-off crossings |
| equivalence of the last netlists | proved | both levels equivalent | sign-off equiv, `make eq-demod eq-chip` |

## Status

Closed:
- specification, interface, design review (R1 to R17, S1 to S7, F1 to F5,
  G1 to G3, E1 to E4, A1 to A5) and verification plan in `doc/`
- the acquisition's estimates on random patterns at every timing in the
  window (A1): a timing discriminator corrects the parabola, and C1 and C2
  are taken at the corrected timing; the estimate survey of commit 04bcef0
  finds no miss of the interface's tolerances and no wrong bit up to 8,000 x
  2^-20 (model), and the unit tests `brx_acq`, `brx_acq_half` and the
  partition's case runs `brx_demod_cases` (four 64-QAM bursts that release
  1.5's RTL decoded with 12 to 44 wrong payload words each) pass on the RTL
- a weak burst right after a loud one of its channel is found (A4): symbols 0
  to 2 stay out of every sum, C1 included (`brx_acq_after` and a case of
  `brx_demod_cases`)
- the amplitude from which the interface's tolerances hold (128 LSB) and the
  frequency's fixed part below it (12,500 / A x 2^-20), measured by the
  tolerance survey of commit a63bce7
- the result packer in the top beside each partition, behind the
  partition's `pk_` ports (A5), with the chip testbench, the partition's unit
  tests and its gate-level checks run with an RTL packer beside it
- RTL of both levels, the reference model with its vectors, the chip
  testbench, unit tests, and gate-level scan, BIST and reset checks on the
  final netlists
- both levels laid out again on the 7 mm2 die with 25 um from bond pad to
  seal ring, filled, streamed and merged with the seal ring; each passing
  every sign-off check but its mutants, and the top's levels check, which
  follows the partition's run
- the acquisition metric at the squares over 2^9 (A2), the error events at
  a sample reset (E4), CI's routed gate in every mode (A3)
- the hand-off (`make handoff`) and the integration notes
- the core ring's TopMetal2 sides within TM2.bR (4.5 um lines 5 um apart),
  held by the top's own deck in sign-off's drc, and the top's ECO stage on
  the extracted wires
- releases 1.1 to 1.7 recorded from clean checkouts

Open, not mended (design review A6 to A8, held on the model by strict
expected failures in `tests/model/test_acquisition_misses.py`, record
`runs/acquisition_misses.rst`):
- An echo one symbol late turns the two halves' sums apart by the pattern's
  lag-one products: about one in ten 16-QAM and QPSK bursts with an echo of
  0.05 to 0.2 decodes with wrong bits, and the frequency reads up to 2,000 x
  2^-20 off. A fit of each half over the echo's lags mends it only with the
  carrier's turn taken out of every sample first, which the correlator's
  cycles and the partition's rows do not leave room for.
- A pattern with fewer than six discriminator terms among symbols 16 to 31
  (about 2% of random patterns) leaves the timing near the parabola's: with
  two terms or none, 1,206 of 12,491 survey bursts missed a tolerance.
- A weak burst on the other sample phase right after a loud burst of its
  channel takes in the loud burst's tails: after 400 to 470 LSB, about 3% of
  such bursts read the frequency outside its tolerance, up to 792 x 2^-20 off
  at 24 LSB.

Open (`signoff/pending`, each row with its figure and cause):
- The partition's mutants, 24 of 30 (80%) in the draw over release 1.6's
  RTL. One survivor is new: bit 9 of the correlator's finished value stuck
  at 0 where it does not saturate, at C2 at the first timing, the reference
  of the discriminator's projections; they move with it, so every bench run
  gives the RTL's segments, and no test catches it yet. One is proved equal to the RTL on its unit,
  where sign-off's own proof leaves it open (`tool:`); with it the draw
  would stand at 24 of 29, still under the bar. A run of the check alone on
  the RTL of commit f1b98d9 gave the same survivors. The partition is
  therefore not signed off.
- The chip's mutants: 25 of 30 (83.3%) in the draw over release 1.6's RTL:
  one survivor is proved equal to the RTL on its unit, where sign-off's own
  proof does not end at the chip's size (`tool:`), and with it left out the
  draw would stand at 25 of 29 (86.2%); the other four act only on order the
  interface leaves free, on internal timing or across the timestamp's wrap.
  A run of the check alone on the RTL of commit f1b98d9 gave the same
  survivors.
- The partition's outline and starting utilization (87.0% against 64%):
  its cells with scan take 446,979 um2, 1.66 times the planned 270,000.
- The partition's decap: 2.13% of the cells' area against 4%, 5,065 of
  5,269 windows under 4% (none without decap), and the spares' reach, 5
  cells at up to 204 um against 200 um: the routed partition's rows end
  99.7% full (record `runs/partition_release_1_6.rst`).
- The router's timing gate at the top, in every mode: `out_clk`
  unconstrained (it carries the forwarded clock) and 107 spare flops
  unclocked (their clocks are tied low until an ECO uses one), and in shift
  `smp_clk` and `spi_sclk` without input delay (they reach only the test
  clock muxes' unselected inputs).
- The bench package that sign-off keeps locked checks the frequency
  within 4 x 2^-20 plus 5% of the offset, not the interface's tolerance;
  the bench passes it at both levels (verification plan, Readings and
  limits).
- The kit's deck checks the wide-line spaces of Metal1 to Metal5 with the
  same shielding that hid the core ring's TM2.bR breaks. A probe of those
  rules with transparent edges found no marker on the GDS of commit
  a49ab3a, but no check holds later layouts to them (verification plan,
  Weaknesses).

## Using it

The project needs the machine's sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, Verilator, KLayout and Python 3 with numpy and
pytest.

The test command, which CI runs after `tools/check_tools.sh` has found
every tool on the path, is

    make ci

It runs the model's tests, the unit testbenches of both levels with the
top's fault copies, the layout (the top's TopMetal2 deck among them), flat timing, hand-off, unchained-flop and
routed gate checks' own cases, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the flow of both levels
through detailed routing and the top's ECO stage, the routed-timing and router gate against
`signoff/pending` on extracted wires, setup and hold at both corners in
every mode, `signoff run --early` on each placed DEF, the floorplan and scan
checks of both levels, and the equivalence proofs of both last netlists. It
took 32 minutes on a clean checkout of commit c0f8488 with an empty HOME,
beside runs of the sign-off bench on the same machine.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
whole sign-off of the partition and of the top with the project's own
checks: the floorplan checks, `make demod-check-layout` and `make
chip-check-layout` (utilization, channel, decap, spare cells and the IR-drop
split), `make flat-timing` on both levels' sign-off netlists and SPEF, the
gate-level scan, BIST and reset simulations on the final netlists, and the
equivalence proofs. `make signoff-chip` runs the top's part alone.
`SIGNOFF_FLAGS=--record` records the whole runs' figures. It fails while any
listed miss stands.

## Hand-off

`make handoff` gathers the views that sign-off judged into `build/handoff/`
(filled GDS, LVS netlists, LEF, Liberty per corner, netlists, SPEF,
constraints and stitch reports), writes the spare-cell maps and the IR and
decap reports, and fails on any view that differs from what sign-off or the
chip flow read. `make handoff-gate` runs the scan, BIST and reset simulations
and their fault runs on those netlists. `doc/integration.rst` is written for
board and integration work; the release records hold the hand-offs of
releases 1.0 to 1.7, and `runs/floorplan_pad_spacing.rst` those of commits
54e2c24 and 81252da.

## Documents

- `doc/spec.rst`: the specification with its floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and access order
- `doc/integration.rst`: pinout, power-up, test, board timing and reuse
- `doc/design_review.rst`: the review's findings and their fixes
- `doc/verification.rst`: the test plan and the case formats
- `runs/`: run records and tables of both levels
- `tools/README.rst`: the tools and which step each runs
