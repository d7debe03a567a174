# Horsforth-BRX

Horsforth-BRX is an eight-channel upstream burst QAM receiver in IHP SG13G2.
It takes the complex samples of eight channels at two samples per symbol,
up to 5.12 Msym/s and QPSK to 64-QAM, with burst descriptors on one sample
bus. It finds each burst, estimates its timing, carrier and gain, equalizes it
with an 8-tap LMS equalizer seeded per modem, slices and derandomizes it, and
sends the bits and a status segment on a byte-wide output bus. The core runs
at 130 MHz. The chip is four copies of the hardened demodulator partition
`brx_demod` and the top level `brx_chip` with the pad ring, 15 SRAMs in all.

![routed chip trial](runs/brx_chip_routed.png)

The picture is the chip trial routed with a 230 um spine and empty partition
cells (Chip congestion record), not the planned floorplan.

The design is not signed off. No whole sign-off run has been made yet.

## Targets and results

Figures come from commit 7c6a554 and the CI flow run on it (`make ci` on a
clean checkout), unless the run record named in the last column says
otherwise.

| target | specification | measured | source |
|---|---|---|---|
| throughput per channel (bench) | 5120 ksym/s | 5120 ksym/s, RTL, workload run | `signoff run --only bench`, both levels |
| bench runs on the RTL | all pass | 10 of 10 pass, 13 to 16 s in all (343deaf) | same |
| mutants caught | 85% of 30, 70% of 20 in control | partition 80% of 30 (24), top 80% of 30 (24), control passes at both levels (343deaf) | `signoff run --only mutants` |
| die area | <= 7 mm2 | 6.98 mm2 (3440 x 2030 um) | chip floorplan |
| channel between partitions | <= 30 um | 29.6 to 29.8 um | chip floorplan check |
| partition cells at synthesis | about 270,000 um2 with scan | 419,000 um2 before scan, 3,901 flops | runs/demod_synth.rst, CI synthesis |
| partition utilization at start | 64% | does not place: 101% of the rows | runs/demod_runs.rst |
| partition setup, placed, slow corner | within 5% of the period | not measured at the real outline; +0.05 ns after routing in a 1335 x 695 um trial | runs/demod_runs.rst |
| top cells at synthesis | planned 30,000 cells | 9,365 cells, 182,000 um2 of standard cells | CI synthesis |
| top placed utilization | 64% | 49.5% of all rows, 78% of the spine's rows | CI placement |
| top setup, placed, slow corner | within 5% of the period | +1.33 ns against estimate partition views | CI gate |
| top global route | no overflow | 8% of the die over capacity with the 170 um spine | runs/chip_congestion.rst |

## Status

Closed:
- specification, interface, design review and verification plan in `doc/`
- RTL of both levels, the reference model with its vectors, and the chip
  testbench, which passes all ten runs on the RTL at both levels
- synthesis of both levels, the chip floorplan with its pad ring and its
  placement, the partition floorplan at its real outline

Open (see `signoff/pending`):
- The partition holds about 1.6 times the planned cell area and does not
  place in its 1335 x 570 um outline. Its flow has been carried to a routed and
  filled layout only in a taller trial outline.
- The chip's spine overflows in global routing at its planned 170 um.
- Placed-timing gate: 9 unconstrained endpoints at the top in func.
- Mutants run in CI: 24 of 30 caught at the partition and 24 of 30 at the
  top, against a bar of 85% (control mutants pass). The survivors left show
  nothing at the pins that the documents define (verification plan, Mutants).
- Gate-level simulation: the scan shift, BIST and four-state reset checks
  pass on the placed netlists of both levels, except that `out_clk` stays
  unknown after reset in the chip's netlist (`doc/verification.rst`,
  Gate-level checks). The flow's final chip netlist is still the synthesized
  one, so these checks are not yet on a final netlist.
- Coverage, equivalence and every layout, timing and deck check of sign-off
  have not been run yet.

## Using it

The project needs the machine's sign-off command `signoff`, the synthesis,
place-and-route, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, Verilator, KLayout and Python 3 with numpy and
pytest.

The test command, which CI runs, is

    make ci

It runs the model's tests, the layout check's own cases,
`signoff run --only lock,design,bench,mutants` at
both levels, the flow of each level as far as it goes today (the partition to its
floorplan, the top through placement against estimate views of the
partition), the placed-timing gate against `signoff/pending`,
`signoff run --early` on each level and the chip's floorplan check.

`make demod-check-layout` and `make chip-check-layout` hold each level's final
DEF to the utilization, channel, decap and spare-cell targets, and sum both
levels' static drop from their sign-off reports (verification plan, Layout
targets).

The gate-level checks run outside CI, since CI makes no netlist after scan
stitching: `make gate-demod gate-chip` on the final netlists, or with
`GATE_DEMOD_NETLIST`, `GATE_CHIP_NETLIST` and the stitch reports given, and
`make gate-faults` to see each check fail on a fault (`tools/README.rst`).

## Documents

- `doc/spec.rst`: the specification with its floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and access order
- `doc/design_review.rst`: the review's findings and their fixes
- `doc/verification.rst`: the test plan and the case formats
- `runs/`: run records and tables of both levels
- `tools/README.rst`: the tools and which step each runs
