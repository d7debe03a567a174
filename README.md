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
release is 1.5: the partition laid out again, behind its released abstract,
with the acquisition's search and parabola leaving out the first three
preamble symbols, so that a weak burst right after a loud one of its channel
is found at its own timing (design review A4), and the top laid out again
around it. The figures below come from `make signoff SIGNOFF_FLAGS=--record`
on a clean checkout of commit 73204da with the locked files beside it
(record `runs/release_1.5.rst`):

- `brx_demod`: **not signed off**, SIGNOFF OPEN. Every check passes but its
  mutants: 25 of 30 caught in the draw over the new RTL, one short of the
  bar, the same five survivors as at release 1.4, one of which `make
  eq-mutants` proves equal where sign-off's own proof leaves it open, a row
  of `signoff/pending` whose reason starts with `tool:`.
- `brx_chip`: **not signed off**, SIGNOFF OPEN. Every check passes, drc
  and crossings included, but its mutants (24 of 30 caught, the same six
  survivors as at releases 1.1 to 1.5, a `tool:` row), and its levels check
  stays open while the partition's run is.

A1 stays open: on the reference model with random patterns, 60 of 400
noise-free 64-QAM bursts of 300 symbols at timings across the window still
decode with wrong bits. In the estimate survey of commit fd9be7a (record
`runs/estimate_survey.rst`, `make estimate-survey`), 14% of 12,027
noise-free bursts on random patterns with carrier offsets up to 8,000 x
2^-20 read their frequency outside its tolerance, by up to 1,110 x 2^-20,
and 130 of 4,069 64-QAM bursts of 100 symbols decode with wrong bits. The
interface's Status segment states these figures beside the tolerances that
hold on every pattern. An estimator that mends it on the model needs about
20,000 um2 or 60 cycles a burst more than the partition's rows and the
full-load rate leave (record `runs/acquisition_after_loud.rst`).

Releases are named by the commit of their record, since no tag travels with
a clone of main. Release 1.5 is the commit that adds `runs/release_1.5.rst`.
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
release 1.5 run above, recorded in `runs/signoff.csv`, unless the last
column names another source.

| target | specification | measured | source |
|---|---|---|---|
| throughput per channel (bench) | 5120 ksym/s | 5120 ksym/s, workload run | sign-off bench, both levels |
| bench runs on RTL and netlists | all pass | every run on the RTL, the synthesized and the final netlists | sign-off bench and gatesim |
| coverage, lines and branches | 90% | partition 97.1% and 95.7%, chip 97.7% and 96.5% | sign-off coverage |
| mutants caught | 85% of 30 | partition 83.3% (25; 1 more proved equal on its unit), chip 80% (24; 2 more proved equal on their units) | sign-off mutants; both open (`tool:` rows, verification plan and runs/chip_mutants.rst) |
| acquisition of bursts between samples | every timing in the window | estimates at d* + mu_t; on the model 60 of 400 long 64-QAM bursts at random timings still fail (design review A1) | acquisition records, bench `edges` |
| estimates of a decoded burst, every pattern and timing | timing 1/4 sample, frequency 4 x 2^-20 + 5%, amplitude 6%, phase 1200 x 2^-16 | up to 8,000 x 2^-20: timing within 47/256 sample, amplitude -5.2% to +2.6%; frequency outside in 14.2%, by up to 1,110 x 2^-20 off, phase up to 1,599 (670 where the frequency holds) (A1) | estimate survey at commit fd9be7a, reference model |
| weak burst right after a loud one | found at its own offset | 15 of 15 in `brx_acq_after`; on the model 100 of 100 found after 400 to 470 LSB, 93 decoded (A4) | unit test, model |
| die area | <= 7 mm2 | 6,993,189 um2 (3423 x 2043 um) | chip sign-off goals |
| bond pad to seal ring | 25 um (deck's Pad.dR) | 25.1 um | chip sign-off drc |
| partition outline | 1335 x 570 um | 1364.64 x 574.56 um | listed; specification, Partition outline |
| partition utilization at start | 64% | 85.3% (99.0% of the rows at the end) | layout check, listed |
| channel between partitions | <= 30 um | 29.76 um; side corridors 1.92 and 2.40 um; pad gaps 9.80 um south, 4.04 um north | layout check |
| setup, hold (slow, fast) | >= 0 | partition +0.128 ns, +0.100 ns; chip +1.583 ns, +0.100 ns | sign-off slack, every mode |
| flat timing across the hierarchy | >= 0 | every mode and corner met: func setup +0.127 ns, hold +0.099 ns | `make flat-timing` on both levels' sign-off netlists and SPEF |
| static IR drop | 0.6% partition, 1.0% top | partition 0.024% (VDD) and 0.023% (VSS), top 0.435% and 0.330%; 0.574% (VDD) and 0.440% (VSS) at 1.25 times the workload's power | sign-off ir, layout check's split |
| decap | 4% of cells, in every 100 um square | partition 4.30%, no window without decap, 2,351 of 5,269 under 4% (lowest 2.46%, listed); top 10.67%, none under 4% (lowest 5.25%) | layout check |
| spare cells | 1% of instances, within 200 um | partition 1.23%, 195 um; top 3.85%, 99 um | layout check |
| DRC, LVS, antennas | clean | clean at both levels | sign-off drc, lvs, antenna |
| crossings | every one listed | both levels pass | sign-off crossings |
| equivalence of the last netlists | proved | both levels equivalent | sign-off equiv, `make eq-demod eq-chip` |

## Status

Closed:
- specification, interface, design review (R1 to R17, S1 to S7, F1 to F5,
  G1 to G3, E1 to E4, A2 and A3) and verification plan in `doc/`
- a weak burst right after a loud one of its channel found at its own
  offset (A4, in part; the unit test `brx_acq_after`, which failed 87 checks
  on release 1.4, and the model test `test_weak_burst_after_a_loud_one`)
- RTL of both levels, the reference model with its vectors, the chip
  testbench, unit tests, and gate-level scan, BIST and reset checks on the
  final netlists
- both levels laid out on the 7 mm2 die with 25 um from bond pad to seal
  ring, filled, streamed and merged with the seal ring; each passing every
  check but its mutants, and the top's levels check, which follows the
  partition's run
- the acquisition's estimates taken at d* + mu_t, so that bursts between
  samples decode on random patterns (A1, in part; the unit test
  `brx_acq_half`, which failed 36 checks on release 1.3, and six half-sample
  bursts in `edges`)
- the acquisition metric at the squares over 2^9, so that bursts of one LSB
  a component are timed at their own offset (A2; the acquisition unit test)
- the error events at a sample reset, counted once when their toggle has
  changed before `smp_rst_n` falls, for all four events (E4; the unit test
  `chip_reset_events`, which missed 520 of 4,608 counts on release 1.2)
- CI's routed gate, which reads setup and hold at both corners in every mode
  and holds each listed gate row to its count and names (A3; routed gate
  record `runs/gate_modes.rst`)
- the interface's statement of where the estimates' tolerances hold: timing
  and amplitude on every pattern and timing up to 8,000 x 2^-20 of carrier
  offset, and the frequency's and phase's misses beside them (estimate
  survey at commit fd9be7a)
- the hand-off (`make handoff`, every item passing) and the integration notes
- releases 1.1 to 1.5 recorded from clean checkouts

Open (`signoff/pending`, each row with its figure and cause, and A1):
- A1's remainder: 60 of 400 long 64-QAM bursts at timings across the window
  still decode with wrong bits on the reference model with random patterns,
  and the 4-unit part of the frequency tolerance is not met near zero
  offset. In the estimate survey 14% of random bursts miss the frequency
  tolerance, by up to 1,110 x 2^-20, and the phase can miss its tolerance
  with it (up to 1,599 x 2^-16). The estimator that mends it on the model does not fit the
  partition's rows or the full-load rate (record
  `runs/acquisition_after_loud.rst`).
- A4's remainder: a weak burst one sample late after a loud one is found,
  but 7 of 100 such bursts decode with wrong bits on the model, since the
  loud burst's tail turns the first half's sum.
- The partition's mutants, 25 of 30 (83.3%) in the draw over release 1.5's
  RTL: one survivor is proved equal to the RTL on its unit, where
  sign-off's own proof leaves it open, and four act only in test mode, below
  the bench's symbol bound or on a read capture that nothing uses. The
  partition is therefore not signed off, where release 1.3's was.
- The chip's mutants, 24 of 30 (80%) against 26, at releases 1.1 to 1.5
  with the same six survivors: two are proved equal to the RTL on their
  units, where sign-off's own proof does not end at the chip's size; four
  act only on order the interface leaves free, on internal timing or across
  the timestamp's wrap.
- The partition's outline and starting utilization (85.3% against 64%): its
  RTL holds about 1.4 times the planned cell area.
- The partition's decap by window: 2,351 windows under 4%, none without
  decap, since the decap array gave 0.5% of the rows to the acquisition's
  interpolation (records `runs/partition_release_1_4.rst`, and
  `runs/partition_release_1_3.rst` for the attempts that closed it at the
  cost of setup).
- The router's timing gate at the top, in every mode: `out_clk`
  unconstrained (it carries the forwarded clock) and 96 spare flops
  unclocked (their clocks are tied low until an ECO uses one), and in shift
  `smp_clk` and `spi_sclk` without input delay (they reach only the test
  clock muxes' unselected inputs).

## Using it

The project needs the machine's sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, Verilator, KLayout and Python 3 with numpy and
pytest.

The test command, which CI runs after `tools/check_tools.sh` has found
every tool on the path, is

    make ci

It runs the model's tests, the unit testbenches of both levels with the
top's fault copies, the layout, flat timing, hand-off, unchained-flop and
routed gate checks' own cases, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the flow of both levels
through detailed routing, the routed-timing and router gate against
`signoff/pending` on extracted wires, setup and hold at both corners in
every mode, `signoff run --early` on each placed DEF, the floorplan and scan
checks of both levels, and the equivalence proofs of both last netlists. It
took 25 minutes on a clean checkout of commit 13d46b9 with an empty HOME.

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
releases 1.0 to 1.5, and `runs/floorplan_pad_spacing.rst` those of commits
54e2c24 and 81252da.

## Documents

- `doc/spec.rst`: the specification with its floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and access order
- `doc/integration.rst`: pinout, power-up, test, board timing and reuse
- `doc/design_review.rst`: the review's findings and their fixes
- `doc/verification.rst`: the test plan and the case formats
- `runs/`: run records and tables of both levels
- `tools/README.rst`: the tools and which step each runs
