# Horsforth-BRX

Horsforth-BRX is an eight-channel upstream burst QAM receiver in IHP SG13G2.
It takes the complex samples of eight channels at two samples per symbol,
up to 5.12 Msym/s and QPSK to 64-QAM, with burst descriptors on one sample
bus. It finds each burst, estimates its timing, carrier and gain, equalizes it
with an 8-tap LMS equalizer seeded per modem, slices and derandomizes it, and
sends the bits and a status segment on a byte-wide output bus. The core runs
at 130 MHz. The chip is four copies of the hardened demodulator partition
`brx_demod` and the top level `brx_chip` with the pad ring, 15 SRAMs in all.

![routed chip](runs/brx_chip_routed.png)

The picture is the routed chip with its four partitions (1335 x 640 um), the
260 um spine with its three SRAMs and the pad ring. The routed partition is in
`runs/brx_demod_routed.png`.

The partition `brx_demod` is signed off: its whole run of the sign-off
command `signoff`, which the project needs, gives SIGNOFF PASS at commit
60591a2. The chip `brx_chip` is not signed off. It has been taken to a
filled, merged GDS and through a whole run at commit d7d7606, which gives
SIGNOFF OPEN on its mutants and the die area, with 28 checks passed. Every miss is listed in `signoff/pending`.

## Targets and results

Figures come from the whole sign-off runs of the partition at commit
60591a2 and of the chip at commit d7d7606 (RTL frozen at 797bf43), recorded
in `runs/signoff.csv`, unless the last column names another
source.

| target | specification | measured | source |
|---|---|---|---|
| throughput per channel (bench) | 5120 ksym/s | 5120 ksym/s, workload run | sign-off bench, both levels |
| bench runs on RTL and netlists | all pass | 12 of 12 runs on the RTL; every run on the synthesized and final netlists from three random starts and all ones | sign-off bench and gatesim |
| coverage, lines and branches | 90% | partition 96.9% and 95.4%, chip 97.4% and 96.1% | sign-off coverage |
| mutants caught | 85% of 30 | partition 87% (26), chip 80% (24) | sign-off mutants, chip open, chip's figure from its mutants check at commit 3439b13 (runs/chip_mutants.rst) |
| die area | <= 7 mm2 | 7.78 mm2 (3440 x 2261 um) | chip sign-off goals, open |
| partition cells at synthesis | about 270,000 um2 with scan | 380,000 um2 before scan, 431,000 with scan, 3,529 flops | runs/partition_outline.rst |
| partition utilization at start | 64% | 75.5% in 1335 x 640 um; 64% needs 1335 x 718 um and a die of 8.31 mm2 | layout check, open |
| channel between partitions | <= 30 um | 29.6 to 29.8 um | chip floorplan check |
| setup, hold (slow, fast) | >= 0 | partition +0.129 ns, +0.097 ns; chip +0.147 ns, +0.091 ns | sign-off slack |
| flat timing across the hierarchy | >= 0 | every mode and corner met (func setup +0.128 ns, hold +0.077 ns, shift reset +2.488 ns) | `make flat-timing` on both levels' sign-off netlists and SPEF, layouts of commit e6e8873, check of commit adf373f |
| static IR drop | 0.6% partition, 1.0% top | partition 0.034%, top 0.652%; 0.85% for both at 1.25 times the workload's power | sign-off ir |
| decap | 4% of cells, in every 100 um square | partition 5.09%, no window of 5,588 without or under 4% (lowest 4.19%); top 14.83%, none of 8,334 (lowest 4.44%) | layout check of the flow of commit 0235050 on the layouts' inputs of commit e6e8873 |
| spare cells | 1% of instances, within 200 um | partition 1.54%, 173 um; top 3.51%, 140 um | layout check of commit ae238d9 |
| DRC, LVS, antennas | clean | clean at both levels, the chip with its fill and the partitions merged (drc and lvs run again on the fill's final version) | sign-off drc, lvs, antenna |
| crossings | every one listed | both levels pass | sign-off crossings |
| equivalence of the last netlists | proved | both levels equivalent | sign-off equiv, `make eq-demod eq-chip` |

## Status

RTL freeze is declared at commit 797bf43. From there on an RTL change needs
a reason from a report, a review finding or a failing test.

Closed:
- specification, interface, design review (R1 to R17, S1 to S7) and
  verification plan in `doc/`
- RTL of both levels, the reference model with its vectors, the chip
  testbench (12 runs), unit tests (18 of 18 passed at commit 1b0d45e, run in
  CI), and gate-level scan, BIST and reset checks
- both levels synthesized, placed, routed, filled and streamed to GDS, the
  chip merged with the partitions' GDS and seal ring, with the partition's LEF,
  Liberty and SPEF per corner and the top's SPEF
- the partition's sign-off (SIGNOFF PASS at commit 60591a2), the chip's
  whole run, flat timing across the hierarchy, and CI through detailed
  routing with both last netlists proved equal to the RTL
- at the chip: timing in every mode and corner, port skew, equivalence and
  structure at the partitions' scan pins, the reset crossings into the sample
  side, the top's fill against the deck, and out_clk known after reset

Open (`signoff/pending`):
- The partition holds about 1.4 times the planned cell area, so it is laid
  out in 1335 x 640 um instead of 1335 x 570 um, and the chip needs a 260 um
  spine to route. The die is 7.78 mm2, over the 7 mm2 limit, and the starting
  utilization is 75.5% against 64%. Three passes on the RTL's area (equalizer,
  acquisition and control, the result path) did not bring it within the
  outline, so these targets stay listed with their best figures.
- The chip's mutants, 24 of 30 (80%) against 26. Two of the six survivors
  are proved equal to the RTL on their units, and the other four show no
  effect at the pins that the documents define within the bench's length.

## Using it

The project needs the machine's sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, Verilator, KLayout and Python 3 with numpy and
pytest.

The test command, which CI runs after `tools/check_tools.sh` has found
every tool on the path, is

    make ci

It runs the model's tests, the unit testbenches of both levels, the layout
and flat timing checks' own cases,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
flow of both levels through detailed routing, the routed-timing and router
gate against `signoff/pending` on extracted wires (`make timing-gate` runs
it alone on the routed databases), `signoff run --early` on each placed DEF, the
floorplan and scan checks of both levels, and the equivalence proofs of both
last netlists. It took 21 minutes on a clean checkout of commit 5b11812.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
whole sign-off of each with the project's own checks: the floorplan checks,
`make demod-check-layout` and `make chip-check-layout` (utilization, channel,
decap, spare cells and the IR-drop split), `make flat-timing` on both
levels' sign-off netlists and SPEF, the gate-level
scan, BIST and reset simulations (`make gate-demod gate-chip`) and the
equivalence proofs. `make demod-spef chip-spef` writes the SPEF views.

## Hand-off

`make handoff` gathers the views that sign-off judged into `build/handoff/`
(filled GDS, LVS netlists, LEF, Liberty, netlists, SPEF, constraints and
stitch reports), writes the spare-cell maps and the IR and decap reports, and
fails on any view that differs from what sign-off or the chip flow read. It
builds nothing, and `HANDOFF_BUILD` points it at another build folder.
`make handoff-gate` runs the scan, BIST and reset simulations and their fault
runs on those netlists. `doc/integration.rst` is written for board and
integration work, and `runs/handoff.rst` records the hand-off of the layouts
of commit e6e8873.

## Documents

- `doc/spec.rst`: the specification with its floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and access order
- `doc/design_review.rst`: the review's findings and their fixes
- `doc/verification.rst`: the test plan and the case formats
- `runs/`: run records and tables of both levels
- `tools/README.rst`: the tools and which step each runs
