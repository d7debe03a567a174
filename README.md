# Horsforth-BRX

Horsforth-BRX is an eight-channel upstream burst QAM receiver in IHP SG13G2.
It takes the complex samples of eight channels at two samples per symbol,
up to 5.12 Msym/s and QPSK to 64-QAM, with burst descriptors on one sample
bus. It finds each burst, estimates its timing, carrier and gain, equalizes it
with an 8-tap LMS equalizer seeded per modem, slices and derandomizes it, and
sends the bits and a status segment on a byte-wide output bus. The core runs
at 130 MHz. The chip is four copies of the hardened demodulator partition
`brx_demod` and the top level `brx_chip` with the pad ring, 15 SRAMs in all.

![placed partition](runs/brx_demod_placed.png)

## Targets and results

Figures are not signed off. Each names the commit and run that made it.

| target | specification | measured | run |
|---|---|---|---|
| setup, slow corner, `func` | slack >= 0 | not yet measured | |
| die area | <= 7 mm2 | 6.98 mm2 (3440 x 2030 um) | floorplan |
| partition utilization at start | 64% | not yet measured | |
| channel between partitions | <= 30 um | 30 um | floorplan |
| throughput per channel | 5120 ksym/s | not yet measured | |

## Status

Open and closed items are listed in `signoff/pending` and `tb/pending`, and the
runs in `runs/`.

## Using it

The project needs the machine's sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD, Verilator, KLayout and Python 3 with numpy and pytest.

The test command, which CI runs, is

    make ci

It runs the model's tests, `signoff run --only lock,design,bench` at both
levels, the full-size flow of both levels through placement, the placed-timing
gate against `signoff/pending`, `signoff run --early` on each placed level and
the floorplan checks.

## Documents

- `doc/spec.rst`: the specification with its floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and access order
- `doc/design_review.rst`: the review's findings and their fixes
- `doc/verification.rst`: the test plan and the case formats
- `tools/README.rst`: the tools and which step each runs
