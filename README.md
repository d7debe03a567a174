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
release is 1.2: release 1.1's layouts, with one change made as a metal-only
ECO on the routed top, which counts in `QUEUE_OVERFLOWS` the descriptors
lost at the full crossing FIFO while BIST holds the queues (record
`runs/eco_descriptor_count.rst`). The figures below come from `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 21cec91 with the locked
files beside it (record `runs/release_1.2.rst`):

- `brx_demod`: **SIGNOFF PASS** (29 checks passed, and 30 with `--release`
  at release 1.1).
- `brx_chip_eco`, the chip's top of release 1.2: **not signed off**, SIGNOFF
  OPEN. Every check passes, drc and the frozen comparison with release 1.1
  included, but the chip's mutants (24 of 30 caught), a row of
  `signoff/pending` whose reason starts with `tool:`, as for release 1.1's
  `brx_chip`.

Releases are named by the commit of their record, since no tag travels with
a clone of main. Release 1.2 is commit 0456f1f (record
`runs/release_1.2.rst`). Release 1.1 (commit 69180fe, record
`runs/release_1.1.rst`) is the 7 mm2 die with the deck's recommended 25 um
from each bond pad to the seal ring, with `rtl/` locked as released, and its
patches for 1.2 in `eco/`. Release 1.0 (commit 1708230, record
`runs/release_1.0.rst`) is the earlier 3388 x 2063 um die, whose bond pads
kept only the deck's 7.5 um rule.

## Targets and results

Figures come from the whole sign-off runs and the project's checks of
`make signoff` on a clean checkout of commit 21cec91 (release 1.2: RTL
frozen at 797bf43 with the patches in `eco/`, layouts of release 1.1 with the
ECO), recorded in `runs/signoff.csv`, unless the last column names another
source. Release 1.1's own figures are in its record.

| target | specification | measured | source |
|---|---|---|---|
| throughput per channel (bench) | 5120 ksym/s | 5120 ksym/s, workload run | sign-off bench, both levels |
| bench runs on RTL and netlists | all pass | every run on the RTL, the synthesized and the final netlists | sign-off bench and gatesim |
| coverage, lines and branches | 90% | partition 96.9% and 95.4%, chip 97.4% and 96.2% | sign-off coverage |
| mutants caught | 85% of 30 | partition 86.7% (26), chip 80% (24; 2 more proved equal on their units) | sign-off mutants; chip open (`tool:` row, runs/chip_mutants.rst) |
| die area | <= 7 mm2 | 6,993,189 um2 (3423 x 2043 um) | chip sign-off goals |
| bond pad to seal ring | 25 um (deck's Pad.dR) | 25.1 um | chip sign-off drc |
| partition outline | 1335 x 570 um | 1364.64 x 574.56 um | listed; specification, Floorplan |
| partition utilization at start | 64% | 83.9% (97.5% of the rows at the end) | layout check, listed |
| channel between partitions | <= 30 um | 29.76 um; side corridors 1.92 and 2.40 um; pad gaps 9.80 um south, 4.04 um north | layout check |
| setup, hold (slow, fast) | >= 0 | partition +0.189 ns, +0.108 ns; chip +1.461 ns, +0.093 ns | sign-off slack, every mode |
| flat timing across the hierarchy | >= 0 | every mode and corner met: func setup +0.189 ns, hold +0.036 ns (the `scan_in[3]` pad into a partition flop's scan data pin) | `make eco-flat-timing` on both levels' sign-off netlists and SPEF, commit 324add3 on the same build |
| static IR drop | 0.6% partition, 1.0% top | partition 0.027%, top 0.426%; 0.565% for both at 1.25 times the workload's power | sign-off ir, layout check's split |
| decap | 4% of cells, in every 100 um square | partition 4.81%, no window without decap, 764 of 5,269 under 4% (lowest 2.61%, listed); top 10.86%, none under 4% (lowest 5.31%) | layout check |
| spare cells | 1% of instances, within 200 um | partition 1.24%, 194 um; top 3.86% free after the ECO took 16, 122 um | layout check |
| DRC, LVS, antennas | clean | clean; global poly density 18.29% | sign-off drc, lvs, antenna |
| crossings | every one listed | both levels pass | sign-off crossings |
| metal-only ECO (release 1.2) | no cell added, removed or moved; base layers kept | 0, 0, 0; base layers, placement and clock tree kept; 44 nets rerouted (42 changed, 2 over used pins) | sign-off frozen and goals |
| equivalence of the last netlists | proved | both levels equivalent, the ECO's top against the patched RTL | sign-off equiv, `make eq-demod eq-eco` |

## Status

Closed:
- specification, interface, design review (R1 to R17, S1 to S7, F1 to F5,
  G1 to G3, E1 to E4) and verification plan in `doc/`
- RTL of both levels, the reference model with its vectors, the chip
  testbench, unit tests, and gate-level scan, BIST and reset checks on the
  final netlists
- both levels laid out on the 7 mm2 die with 25 um from bond pad to seal
  ring, filled, streamed and merged with the seal ring; the partition signed
  off; the chip passing every check but its mutants
- the hand-off (`make handoff`, every item passing) and the integration notes
- every core supply pad strapped to the core ring, the north ones by
  TopMetal2 straps across the 4 um gap (design review, G1)
- releases 1.1 and 1.2 recorded from clean checkouts, the RTL locked as
  released, and release 1.2's change made as a metal-only ECO of 16 spare
  cells on release 1.1's routed top (`flow/eco/`, patches in `eco/`, sign-off
  configuration `signoff/brx_chip_eco.toml` with its frozen table)
- release 1.2's scan capture: the same patterns through the ECO's netlist and
  release 1.1's top unload 49,890 equal bits from each of four starts, and a
  copy without the test-mode hold-off differs in bit 0 of `QUEUE_OVERFLOWS`
  (`make gate-capture`, in `make signoff` and `make handoff-gate`; record
  `runs/scan_capture.rst`)
- the counter's saturation through the new event, in a unit test of the
  patched top (`make ci-unit`; record `runs/eco_unit_checks.rst`)

Open (`signoff/pending`, each row with its figure and cause):
- The chip's mutants, 24 of 30 (80%) against 26, at release 1.1 and in the
  ECO's run of release 1.2, with the same six survivors: two are proved
  equal to the RTL on their units, where sign-off's own proof does not end at
  the chip's size (tried again with sign-off 1.6d at commits 8551931,
  32eb863 and 540c458, and with `patience = 10` at 02f170f, same result); four act only on order the interface leaves free, on internal
  timing or across the timestamp's wrap.
- The partition's outline and starting utilization (83.9% against 64%): its
  RTL holds about 1.4 times the planned cell area.
- The partition's decap by window: 764 windows under 4%, none without decap.
  A re-implementation of the partition for setup margin and decap did not
  close: copies of the equalizer's operand selects gained 0.19 to 0.25 ns on
  the lane products in synthesis and none after layout, where some 26 groups
  of paths end within 0.4 ns of the worst in rows 97 to 99% full, and an
  array that gives every window 4% left the partition 0.54 ns short of setup
  (record `runs/partition_release_1_3.rst`). Release 1.2's partition stays.
- A release 1.2 fault found by the unit test of design review E2: a
  descriptor lost as `smp_rst_n` falls, whose toggle is in the first
  synchronizer stage alone, is not counted, against the interface's rule
  (52 of 1,152 cases, row `unit-eco_reset_loss`; design review E4). The RTL
  is released, so the interface states the difference and the test stays a
  listed miss.
- The router's timing gate at the top, in every mode: `out_clk`
  unconstrained (it carries the forwarded clock) and 94 spare flops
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

It runs the model's tests, the unit testbenches of both levels, the layout,
flat timing, hand-off, unchained-flop and routed gate checks' own cases,
`signoff run --only lock,design,bench,coverage,mutants` at both levels and
`--only lock,design,bench,coverage` on the ECO's patched RTL, the flow of
both levels through detailed routing and the ECO on the top, the
routed-timing and router gate against `signoff/pending` on extracted wires,
setup and hold in every mode,
`signoff run --early` on each placed DEF, the floorplan and scan checks of
both levels, and the equivalence proofs of both last netlists and of the
ECO's. The unit testbenches include those of release 1.2's patched copy, one
of which stays a listed miss (`unit-eco_reset_loss`). It took 23 minutes on a
clean checkout of commit 540c458.

`make signoff` rebuilds release 1.1's levels from a clean checkout to GDS,
applies the ECO of release 1.2 and runs the whole sign-off of the partition
and of the ECO's top with the project's own checks: the floorplan checks,
`make demod-check-layout` and `make eco-check-layout` (utilization, channel,
decap, spare cells and the IR-drop split), `make eco-flat-timing` on both
levels' sign-off netlists and SPEF, the gate-level scan, BIST and reset
simulations on the final netlists, the scan capture of the ECO's netlist
against release 1.1's top, and the equivalence proofs. `make
signoff-chip` signs off release 1.1's top alone. `SIGNOFF_FLAGS=--record`
records the whole runs' figures. It fails while any listed miss stands.

## Hand-off

`make handoff` gathers the views that sign-off judged into `build/handoff/`
(filled GDS, LVS netlists, LEF, Liberty per corner, netlists, SPEF,
constraints and stitch reports), writes the spare-cell maps, with the spares
that the ECO used marked, and the IR and decap reports, and fails on any view
that differs from what sign-off or the chip flow read. It takes release
1.2's top; `doc/integration.rst` gives the variables for release 1.1's. `make
handoff-gate` runs the scan, BIST and reset simulations and their fault runs
on those netlists, and the scan capture of the hand-off's top against release
1.1's top from the build folder. `doc/integration.rst` is written for board and
integration work; the release records hold the hand-offs of releases 1.0,
1.1 and 1.2, and `runs/floorplan_pad_spacing.rst` those of commits 54e2c24
and 81252da.

## Documents

- `doc/spec.rst`: the specification with its floorplan and clocking
- `doc/interface.rst`: ports, formats, registers and access order
- `doc/integration.rst`: pinout, power-up, test, board timing and reuse
- `doc/design_review.rst`: the review's findings and their fixes
- `doc/verification.rst`: the test plan and the case formats
- `runs/`: run records and tables of both levels
- `tools/README.rst`: the tools and which step each runs
