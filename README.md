# Horsforth-BRX

Horsforth-BRX is an eight-channel upstream burst QAM receiver in IHP SG13G2.
It takes the complex samples of eight channels at two samples per symbol,
up to 5.12 Msym/s and QPSK to 64-QAM, with burst descriptors on one sample
bus. It finds each burst, estimates its timing, carrier and gain, equalizes it
with an 8-tap LMS equalizer seeded per modem, slices and derandomizes it, and
sends the bits and a status segment on a byte-wide output bus. The core runs
at 130 MHz. The chip `brx_chip` is four copies of the hardened demodulator
partition `brx_demod` and the top level with the pad ring, 15 SRAMs in all,
on a die of 3388 x 2063 um (6.99 mm2).

![routed chip](runs/brx_chip_routed.png)

The routed chip: four partitions of 1359.36 x 589.68 um in two rows, the upper
row mirrored, about the 257.04 um spine with its three SRAMs, and 79 pads.
The routed partition is in `runs/brx_demod_routed.png`.

**Sign-off.** The project's sign-off is the machine's `signoff` command,
which the project needs; only SIGNOFF PASS is signed off. Release 1.0 (tag
`v1.0`, record `runs/release_1.0.rst`) comes from `make signoff` on a clean
checkout of commit 784e9d7:

- `brx_demod`: **SIGNOFF PASS** (29 checks passed).
- `brx_chip`: **not signed off**, SIGNOFF OPEN. Every check passes but two,
  which are listed in `signoff/pending`: the deck's recommended 25 um from
  bond pad to seal ring for wedge bonding (Pad.dR; the pads keep the rule
  Pad.d of 7.5 um, for ball bonding), and the chip's mutants (24 of 30
  caught, a row whose reason starts with `tool:`).

## Targets and results

Figures come from the whole sign-off runs of that release run, commit
784e9d7 (RTL frozen at 797bf43), recorded in `runs/signoff.csv`, unless the
last column names another source.

| target | specification | measured | source |
|---|---|---|---|
| throughput per channel (bench) | 5120 ksym/s | 5120 ksym/s, workload run | sign-off bench, both levels |
| bench runs on RTL and netlists | all pass | every run on the RTL, the synthesized and the final netlists | sign-off bench and gatesim |
| coverage, lines and branches | 90% | partition 96.9% and 95.4%, chip 97.4% and 96.2% | sign-off coverage |
| mutants caught | 85% of 30 | partition 86.7% (26), chip 80% (24; 2 more proved equal on their units) | sign-off mutants; chip open (`tool:` row, runs/chip_mutants.rst) |
| die area | <= 7 mm2 | 6,989,444 um2 (3388 x 2063 um) | chip sign-off goals |
| partition outline | 1335 x 570 um | 1359.36 x 589.68 um | listed; specification, Floorplan |
| partition utilization at start | 64% | 81.9% (96.8% of the rows at the end) | layout check, listed |
| channel between partitions | <= 30 um | 29.76 um; side corridors 7.68 um | layout check |
| setup, hold (slow, fast) | >= 0 | partition +0.173 ns, +0.101 ns; chip +1.226 ns, +0.107 ns | sign-off slack, every mode |
| flat timing across the hierarchy | >= 0 | every mode and corner met: func setup +0.172 ns, hold +0.098 ns | `make flat-timing` on both levels' sign-off netlists and SPEF |
| static IR drop | 0.6% partition, 1.0% top | partition 0.038%, top 0.525%; 0.684% for both at 1.25 times the workload's power | sign-off ir, layout check's split |
| decap | 4% of cells, in every 100 um square | partition 5.03%, no window without decap, 309 of 5,386 under 4% (lowest 3.18%, listed); top 11.66%, none under 4% | layout check |
| spare cells | 1% of instances, within 200 um | partition 1.23%, 193 um; top 3.94%, 120 um | layout check |
| DRC, LVS, antennas | clean | LVS and antennas clean; DRC clean but Pad.dR (listed), global poly density 17.31% | sign-off drc, lvs, antenna |
| crossings | every one listed | both levels pass | sign-off crossings |
| equivalence of the last netlists | proved | both levels equivalent | sign-off equiv, `make eq-demod eq-chip` |

## Status

Closed:
- specification, interface, design review (R1 to R17, S1 to S7, F1 to F5)
  and verification plan in `doc/`
- RTL of both levels, the reference model with its vectors, the chip
  testbench, unit tests, and gate-level scan, BIST and reset checks on the
  final netlists
- both levels laid out on the 7 mm2 die, filled, streamed and merged with
  the seal ring; the partition signed off; the chip passing every check but
  the two below
- the hand-off (`make handoff`) and the integration notes

Open (`signoff/pending`, each row with its figure and cause):
- Pad.dR at the chip: 25 um from bond pad to seal ring costs 35 um of die
  width and height, which the 7 mm2 limit does not leave (runs/chip_signoff.rst).
- The chip's mutants, 24 of 30 (80%) against 26: two survivors are proved
  equal to the RTL on their units, where sign-off's own proof does not end at
  the chip's size; four act only on order the interface leaves free, on
  internal timing or across the timestamp's wrap.
- The partition's outline and starting utilization (81.9% against 64%): its
  RTL holds about 1.4 times the planned cell area.
- The partition's decap by window: 309 windows under 4%, none without decap.
- The router's timing gate at the top: `out_clk` unconstrained (it carries
  the forwarded clock) and 98 spare flops unclocked (their clocks are tied
  low until an ECO uses one).

## Using it

The project needs the machine's sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, Verilator, KLayout and Python 3 with numpy and
pytest.

The test command, which CI runs after `tools/check_tools.sh` has found
every tool on the path, is

    make ci

It runs the model's tests, the unit testbenches of both levels, the layout,
flat timing and hand-off checks' own cases,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
flow of both levels through detailed routing, the routed-timing and router
gate against `signoff/pending` on extracted wires, `signoff run --early` on
each placed DEF, the floorplan and scan checks of both levels, and the
equivalence proofs of both last netlists. It took 20 minutes on a clean
checkout of commit 382e889.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
whole sign-off of each with the project's own checks: the floorplan checks,
`make demod-check-layout` and `make chip-check-layout` (utilization, channel,
decap, spare cells and the IR-drop split), `make flat-timing` on both
levels' sign-off netlists and SPEF, the gate-level scan, BIST and reset
simulations (`make gate-demod gate-chip`) and the equivalence proofs.
`SIGNOFF_FLAGS=--record` records the whole runs' figures. It fails while
any listed miss stands.

## Hand-off

`make handoff` gathers the views that sign-off judged into `build/handoff/`
(filled GDS, LVS netlists, LEF, Liberty per corner, netlists, SPEF,
constraints and stitch reports), writes the spare-cell maps and the IR and
decap reports, and fails on any view that differs from what sign-off or the
chip flow read. `make handoff-gate` runs the scan, BIST and reset
simulations and their fault runs on those netlists. `doc/integration.rst` is
written for board and integration work, and `runs/handoff.rst` records the
hand-off of release 1.0.

## Documents

- `doc/spec.rst`: the specification with its floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and access order
- `doc/integration.rst`: pinout, power-up, test, board timing and reuse
- `doc/design_review.rst`: the review's findings and their fixes
- `doc/verification.rst`: the test plan and the case formats
- `runs/`: run records and tables of both levels
- `tools/README.rst`: the tools and which step each runs
