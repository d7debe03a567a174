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

The design is not signed off. Both levels have been taken to a filled GDS and
through a whole run of the sign-off command `signoff`, which the project
needs: the partition gives SIGNOFF OPEN (only its mutants are open), and the
chip SIGNOFF FAIL, with every miss listed in `signoff/pending`.

## Targets and results

Figures come from the whole sign-off runs on the RTL of commit 9d01dfc with
the flow of commits d88d610 (partition) and ccda83e (chip), recorded in
`runs/signoff.csv`, unless the last column names another source. CI (`make
ci`) passed on a clean checkout of commit ccda83e.

| target | specification | measured | source |
|---|---|---|---|
| throughput per channel (bench) | 5120 ksym/s | 5120 ksym/s, workload run | sign-off bench, both levels |
| bench runs on RTL and netlists | all pass | 11 of 11 runs on the RTL (commit 420254c); gate-level runs pass at both levels | sign-off bench and gatesim |
| coverage, lines and branches | 90% | partition 96.7% and 95.0%, chip passes | sign-off coverage |
| mutants caught | 85% of 30 | partition 83% (25, commit 420254c), chip 77% (23) | sign-off mutants, open |
| die area | <= 7 mm2 | 7.78 mm2 (3440 x 2261 um) | chip sign-off goals, open |
| partition cells at synthesis | about 270,000 um2 with scan | 380,000 um2 before scan, 431,000 with scan, 3,529 flops | runs/partition_outline.rst |
| partition utilization at start | 64% | 75.5% in 1335 x 640 um; 92% of the planned 570 um outline | layout check, open |
| channel between partitions | <= 30 um | 29.6 to 29.8 um | chip floorplan check |
| partition setup, hold (slow, fast) | >= 0 | +0.285 ns, +0.107 ns | partition sign-off |
| chip setup, hold | >= 0 | -0.055 ns func, -0.94 ns at the test pads, hold -1.75 ns in shift | chip sign-off, open |
| static IR drop | 0.6% partition, 1.0% top | partition 0.024%, top passes | sign-off ir |
| decap | 4% of cells, in every 100 um square | partition 4.50%, 504 of 5,590 windows without | layout check, open |
| spare cells | 1% of instances, within 200 um | partition 1.57%, 172 um | layout check |
| DRC, LVS, antennas | clean | partition clean; chip LVS and antennas clean, 3,469 DRC markers in the top's fill | sign-off drc, lvs, antenna |
| crossings | every one listed | partition passes; chip open on 372 reset crossings | sign-off crossings |
| equivalence of the routed netlists | proved | both levels equivalent | `make eq-demod eq-chip` |

## Status

Closed:
- specification, interface, design review (R1 to R17, S1 to S7) and
  verification plan in `doc/`
- RTL of both levels, the reference model with its vectors, the chip
  testbench (11 runs), unit tests, and gate-level scan, BIST and reset checks
- both levels synthesized, placed, routed, filled and streamed to GDS, the
  chip merged with the partitions' GDS and seal ring, with the partition's LEF
  and Liberty views per corner
- whole sign-off runs of both levels; CI takes both levels through detailed
  routing and proves both routed netlists equal to the RTL

Open (`signoff/pending`):
- The partition holds about 1.4 times the planned cell area, so it is laid
  out in 1335 x 640 um instead of 1335 x 570 um, and the chip needs a 260 um
  spine to route. The die is 7.78 mm2, over the 7 mm2 limit. This is the main
  open item, which needs another cut of about 110,000 um2 per partition.
- Chip timing at the test pins and in shift, the output divider's port skew,
  the partitions' scan_in pins in the equivalence checks, the top's fill
  against the deck, and 372 reset crossings into the sample side.
- Mutants at both levels, decap in the partition's pin fronts, and out_clk
  unknown after reset in the chip's netlist.
- Not run: flat timing across the hierarchy. RTL freeze is not declared.

## Using it

The project needs the machine's sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, Verilator, KLayout and Python 3 with numpy and
pytest.

The test command, which CI runs, is

    make ci

It runs the model's tests, the layout check's own cases, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the flow of both levels
through detailed routing, the routed-timing and router gate against
`signoff/pending`, `signoff run --early` on each placed DEF, the floorplan and
scan checks of both levels, and the equivalence proofs of both routed
netlists. It takes about 35 minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
whole sign-off of each with the project's own checks: the floorplan checks,
`make demod-check-layout` and `make chip-check-layout` (utilization, channel,
decap, spare cells and the IR-drop split, verification plan, Layout targets),
the gate-level scan, BIST and reset simulations (`make gate-demod gate-chip`)
and the equivalence proofs.

## Documents

- `doc/spec.rst`: the specification with its floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and access order
- `doc/design_review.rst`: the review's findings and their fixes
- `doc/verification.rst`: the test plan and the case formats
- `runs/`: run records and tables of both levels
- `tools/README.rst`: the tools and which step each runs
