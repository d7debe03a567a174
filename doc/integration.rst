Horsforth-BRX integration notes
===============================

Horsforth-BRX is delivered as the chip ``brx_chip``, four copies of the
hardened demodulator partition ``brx_demod`` inside a pad ring of 79 pads,
and as the partition on its own for reuse in another top. These notes are for
the engineer who puts the chip on the board and the one who places the
partition in a new top. Ports, formats and registers are in the interface
document, which these notes do not repeat.

Unless a figure names another source, it comes from the layouts of release
1.4, which ``make signoff`` built from a clean checkout of commit 8bb89b6
(the floorplan for 25 um bond pad spacing, with the north supply pads
strapped), judged by the partition's whole sign-off run and the chip's (both
SIGNOFF OPEN, not signed off; see Known limitations). The die is 3423 x 2043 um, and the bond pads stand 25.1 um from
the seal ring, as the deck recommends for wedge bonding. The pad and pin tables are generated, and ``make pinout`` writes
them again from the layouts.

Hand-off views
--------------

``make handoff`` gathers the views into ``build/handoff/`` from the layouts
that the whole sign-off runs judged and from those runs' output folders. The
top is laid out from its RTL in ``build/chip`` and judged by its run in
``build/signoff/brx_chip`` (``make signoff-chip``). It starts no flow stage.
A missing input stops it with the input's name. The input folders are make
variables (``HANDOFF_BUILD`` sets them all), so the same target can be
pointed at another build folder.

``make handoff-gate`` runs the gate-level checks on the hand-off's netlists.
Scan capture is not simulated.

``HANDOFF_CHIP_KEY`` is the top's folder as its sign-off configuration names
it, because the report keys its inputs by those paths. The MD5 stamps of the
partition views that the top's flow used are read from
``build/chip/stamps/views`` (``HANDOFF_CHIP_STAMPS``).

.. list-table::
   :header-rows: 1

   * - folder
     - contents
     - source
   * - ``gds/``
     - ``brx_chip.gds`` (filled, with the seal ring and the partitions
       merged), ``brx_demod.gds``
     - the final folders of both levels
   * - ``lvs/``
     - ``brx_chip.pg.v`` and ``brx_demod.pg.v``, the power-aware Verilog
       that sign-off's LVS compared, with the partition as the cell
       ``brx_demod`` in the chip's
     - each sign-off run's ``layout/`` folder
   * - ``partition/``
     - ``brx_demod.lef`` with its antenna data, ``brx_demod_slow.lib``,
       ``brx_demod_typ.lib``, ``brx_demod_fast.lib``
     - the partition's views, each Liberty file written in a session with only
       its own corner loaded
   * - ``netlist/``, ``def/``
     - the final netlist and DEF of each level
     - the final folders
   * - ``spef/``
     - each level's SPEF at the slow, typical and fast corners, and in
       ``spef/signoff/`` those that sign-off timed
     - the project's extraction (``make demod-spef chip-spef``) and each
       sign-off run's ``parasitics/`` folder
   * - ``sdc/``
     - the ``func``, ``shift`` and ``bist`` constraints of each level
     - ``constraints/``
   * - ``scan/``
     - the stitch report of each level, every chain's flops from
       ``scan_in`` on
     - the flows' reports
   * - ``reports/``
     - spare-cell maps (CSV) with their summaries, IR and decap reports with
       a picture of the decap windows, the pinout (CSV)
     - written from the final DEFs and the sign-off runs

The check at the end of ``make handoff`` (also ``make handoff-check``) fails
on any missing or wrong view. It compares each view with its source and with
the SHA-256 that the sign-off report recorded for the same file (GDS, DEF,
LEF, Liberty, constraints), and the LEF and slow and fast Liberty with the
MD5 stamps of the views that the chip flow read. It also requires sign-off's
DRC and LVS to have passed at both levels and the chip's run to have read the
partition's report. Each Liberty file must be characterized at its own
corner, each final netlist must hold exactly the instances of the netlist
that sign-off exported from the same DEF (plus cells without signal pins),
each SPEF must name only instances, nets and ports of its final netlist,
and every flop of a stitch report must be in the final netlist. ``make handoff-gate``
runs the scan, BIST and reset simulations and their fault runs on the
hand-off's own netlists.

Chip on the board
-----------------

Pinout
~~~~~~

The south row keeps the previous board's order, with the sample and output
buses and one I/O supply pair. The core supplies come in on the other three
edges. Sites are counted from the west end of the north and south rows and
from the south end of the east and west rows. The bond pads are 70 um
squares, and the coordinates are their centres in the die's frame.

.. include:: pinout.rst

Inputs use ``sg13g2_IOPadIn``. The output bus and ``out_clk`` use
``sg13g2_IOPadOut30mA``, and ``spi_miso``, ``scan_out``, ``bist_done`` and
``bist_fail`` use ``sg13g2_IOPadOut16mA``. Every output is timed into a
10 pF board load.

Supplies
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - nominal
     - range timed
   * - ``VDD``, ``VSS``
     - 5 each: 3 on the north edge, 1 on the east, 1 on the west
     - 1.2 V
     - 1.08 V (slow, 125 C) to 1.32 V (fast, -40 C)
   * - ``IOVDD``, ``IOVSS``
     - 4 each: 2 on the north edge, 1 on the south, 1 on the east
     - 3.3 V
     - 3.0 V (slow) to 3.6 V (fast), the I/O cells' Liberty corners

Static IR drop was analysed by sign-off with ideal supplies at the pads and
the workload's power, and scaled by 1.25 for the specification's limit:

.. list-table::
   :header-rows: 1

   * - rail
     - partition
     - top
     - both at 1.25 times (limit 2%)
   * - ``VDD``
     - 0.027% (0.32 mV)
     - 0.426% (5.1 mV)
     - 0.565%
   * - ``VSS``
     - 0.021% (0.25 mV)
     - 0.322% (3.9 mV)
     - 0.429%

The top's worst points lie on the lower partitions' supply pins, ``VDD`` at
about (1018, 609) um on ``u_demod0`` and ``VSS`` at about (2412, 609) um on
``u_demod1``, the farthest from the pads. The pads' own current is not in these figures, and the
I/O supplies were not analysed, since they feed no logic cell.

Power-up and reset
~~~~~~~~~~~~~~~~~~

The design sets no order between ``VDD`` and ``IOVDD``, and no power-up
sequence has been simulated or analysed. Both resets must be held low until
both supplies and both clocks are stable, and then for at least the
interface's minimum with the clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - condition
   * - ``core_rst_n``
     - 200 ns
     - ``core_clk`` and ``smp_clk`` running
   * - ``smp_rst_n``
     - 200 ns
     - ``core_clk`` and ``smp_clk`` running
   * - ``spi_cs_n`` high
     - 40 ns
     - between transactions

``out_clk`` stays low in a core reset and first rises two to four
``core_clk`` cycles after the release. The front end must hold ``smp_frame``
low from before the release of ``smp_rst_n`` until at least 16 ``smp_clk``
cycles after it, and the descriptor lane low for 65 cycles after its first
``smp_frame`` pulse, as the interface's Timestamp zero and Descriptor lane
sections require.

Board timing
~~~~~~~~~~~~

The three buses are timed against their own clocks at the pins, as the
functional constraints give them. Each figure is at the chip's pin, so board
skew between a clock and its data must fit inside it.

.. list-table::
   :header-rows: 1

   * - bus
     - clock at the pin
     - the chip needs or gives
   * - ``smp_i``, ``smp_q``, ``smp_frame``, ``smp_desc``
     - ``smp_clk`` in, 81.92 MHz (12.207 ns)
     - data held at least 1.0 ns after each rising edge and settled no
       later than 5.5 ns after it
   * - ``out_data``, ``out_frame``
     - ``out_clk`` out, ``core_clk`` / 2 (15.384 ns)
     - launched on a rising edge, valid 6.2 ns before the next rising edge
       and held past it (0 ns), for a receiver that samples on the next
       rising edge
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk`` in, 25 MHz at most (40 ns), mode 0
     - data changes after a rising edge and settles within 18 ns of it, and
       the chip samples it on the next rising edge
   * - ``spi_miso``
     - ``spi_sclk``
     - changes after a rising edge, valid 18 ns before the next rising edge,
       so the master samples it there

The input figures are the external delays of the constraints (sample bus
1.0 ns min, 5.5 ns max; SPI 0 ns min, 18 ns max), and the output figures
their output delays (output bus 6.2 ns max, 0 ns min; ``spi_miso`` 18 ns max,
0 ns min). ``core_clk`` (130 MHz, 7.692 ns) has no bus of its own in
functional operation. The resets are asynchronous and are timed only to
their synchronizers.

Test mode and BIST
~~~~~~~~~~~~~~~~~~

Scan runs with ``test_mode`` high, which sends every clock through the test
clock muxes to ``core_clk`` and hands every reset to its pad. With
``scan_en`` high the eight chains shift from ``scan_in`` to ``scan_out`` on
rising ``core_clk`` at the 40 ns test period, and with ``scan_en`` low they
capture. The tester changes inputs between 40% and 60% of the period after
the rising edge and samples outputs 60% of the period before the next one.
Each chain holds 2,078 or 2,079 flops (the top's own and two partition
chains), and ``build/handoff/scan/`` lists them in order. To leave test mode,
``test_mode`` and ``scan_en`` go low, and then ``core_rst_n`` and
``smp_rst_n`` must both be pulsed in functional operation before the chip is
used, because gated registers take their inputs on every edge in test mode.

Memory BIST runs at speed on ``core_clk`` in functional mode. With the
result traffic idle (no descriptor on the lane, queued or in progress, and no
segment waiting), ``bist_en`` is raised and held high. ``bist_done`` rises
when all five engines have finished, with ``bist_fail`` high if any memory
failed. Both hold while ``bist_en`` is high and clear after it falls. The
final netlists took 20,516 ``core_clk`` cycles (157.8 us) from ``bist_en``,
in the simulation of the next section. The same results are in the
``STATUS`` register and each partition's ``DEMOD_STATUS``. BIST overwrites
the descriptor queues, the output memory, the ring buffers and the tap
tables, so the tap tables must be loaded again afterwards.

SPI access
~~~~~~~~~~

A transaction is 48 bits, most significant first, with ``spi_cs_n`` low:
bit 47 is 1 for a write, bits 46:32 the register address and bits 31:0 the
write data. The interface's Registers section gives the map. A bring-up
follows this order:

1. Release both resets as above.
2. Send one dummy read, because the first transaction after a core reset is
   always ignored.
3. Read ``ID`` (address 0x0000): the data, 0x42525801, comes out on
   ``spi_miso`` during bits 31:0 of the next transaction.
4. Load the tap table of every modem in use in each partition (addresses
   0x4000 + 0x1000 x N onwards), then the rate steps, thresholds and
   equalizer steps.
5. Start the sample stream and the descriptor lane.

A write takes effect within 40 ``core_clk`` cycles of its last bit. After a
read, the next transaction must start no earlier than 1 us later.

Gate-level checks of the final netlists
---------------------------------------

The scan, BIST and reset testbenches of the verification plan were run on the
final netlists of both levels, the chip's with the partition's final netlist
in its four instances, from the layouts of commit 81252da.
Cells, pads and SRAMs run from the kit's Verilog models, in four states and
without timing.

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - chip
   * - scan shift, length and order
     - 4 chains of 882, 882, 883, 882 flops, every flop in its place
     - 8 chains of 2,079 or 2,078 flops, every flop in its place
   * - BIST at 130 MHz
     - done, no fail, after 20,512 cycles
     - done, no fail, after 20,516 cycles, no memory operation next to a
       change of any of the 15 macros' BIST enables
   * - four-state reset
     - every control output known after 200 ns
     - every control output known after both resets for 200 ns, and during
       and after each reset alone

The fault runs (``make gate-faults``) showed each check failing on a copy
with one fault: a broken chain, a swapped pair in a stitch report, a memory
output stuck at the partition and at the top, a BIST enable moving with the
memory's operations and a control register without its reset. The run
records list the results.

Partition in another top
------------------------

``brx_demod`` is a hard macro of 1364.64 x 574.56 um with two channels, signed off
on its own. It is synchronous to ``core_clk`` at 130 MHz, and every port is
registered inside it except the ``pk_`` ports to and from its result packer.
The interface's Partition ports and Handshakes sections give the protocol.

The result packer is not part of the macro. The top must place one
``brx_pack`` beside each partition and wire it as ``brx_chip`` does
(``g_pack[p].u_pack``):

- the packer's bit, burst, tag and status ports to the partition's ``pk_``
  ports of the same name (``bit_valid`` to ``pk_bit_valid`` and so on),
- its clock from ``core_clk`` and its reset from the synchronized core reset
  that the partition also receives, and its test mode from the top's,
- the collector's take into its ``res_ready`` through a register, and its
  result port to the collector (specification, Output path).

The packer's stall, status answer and busy flag reach the partition's logic
without a register, so the top must time the paths between the two against
the budgets of the interface's Handshakes section.

Views
~~~~~

The top reads ``partition/brx_demod.lef`` for placement and routing, and the
Liberty file of each corner for timing. The Liberty files carry the
partition's own clock latency and extracted wires, and were written from a
constraint file without ``set_driving_cell``, which would otherwise put the
slow library's driver into every arc. A top that is timed with them leaves
out paths inside the partition. The chip was also timed flat with the final
netlists and SPEF of both levels (``make flat-timing``, layouts of release
1.0), and met in every mode and corner with sign-off's extraction. The
partition's GDS is merged into the top's at streaming, and its LVS netlist is
a cell of the top's.

Pins and power
~~~~~~~~~~~~~~

Every signal pin is a Metal2 pin of 0.2 x 0.72 um on the north edge, within
x 439.58 to 919.78 um of the partition's frame, so that a partition mirrored
about x (``FS``) faces south with the same order. Power and ground are
TopMetal1 straps of 4 um across the whole height, ``VDD`` and ``VSS`` each on
a 30 um pitch. The top must join them with TopMetal2 straps across the
partition, as the chip's grid does.

.. include:: partition_pins.rst

Keep-outs
~~~~~~~~~

The abstract blocks Metal1 to TopMetal1 over the whole outline, so the top
may route across the partition only on TopMetal2. The partition brings no
metal fill, and the top's fill covers it. In the chip the partitions stand
29.76 um apart, 1.92 and 2.40 um from the core's side edges, and the channels
between them carry the top's wires.
The test-mode reset from ``core_rst_n`` reaches the partition's pin within
3.077 ns of the pad in the chip's shift constraints, and a new top needs a
bound of its own for that path.

Spare cells and ECOs
--------------------

Spare cells stand in clusters at both levels. Each partition holds 21
clusters (378 cells, 1.18% of its instances), and the top 107 clusters
(642 cells, 2.72%). The farthest logic cell is 204 um from a cluster's
centre in the partition, 5 cells lie beyond the specification's 200 um
there (the pending list), and 131 um at the top. A partition cluster holds two each of ``a21oi_1``, ``buf_2``,
``inv_2``, ``mux2_1``, ``nand2_2``, ``nor2_2``, ``o21ai_1``, ``sdfrbpq_1``
and ``xor2_1``, and a top cluster one each of ``a21oi_1``, ``inv_2``,
``mux2_1``, ``nand2_2``, ``nor2_2`` and ``sdfrbpq_1``.

``build/handoff/reports/brx_<level>_spares.csv`` has a row for every pin of
every spare and tie cell: the cluster and its centre, the cell, its master,
its kind (``spare``, ``used`` or ``tie``), its lower-left corner and
orientation, the pin, its net, the tie cell that drives the net and the tie
value. The top's coordinates are in the die's frame, the partition's in its
own, and the summary beside the map gives each partition's placement in the
chip. Every free input is tied low, except the spare flops' ``RESET_B``,
which is tied high. The partition's spare flops are clocked by a leaf net of
the clock tree, and the top's have their clocks tied low, because on the
tree's leaves they slowed 47 clock pins past the 150 ps limit.

A spare is marked ``used`` when an input other than ``CLK`` is on a net that
no spare tie drives, or when an output is connected. Every pin of a used
spare has its row, and the summary names each used spare with its input and
output nets. A used spare may keep inputs on its ties (a used flop keeps
``SCD`` and ``SCE`` low). The spare share and reach in the summary count
only the unused spares, and the used ones count as logic in the share. The hand-off stops with an error when a spare has an
input on a signal net but its output reaches no input pin or output port,
or when a spare drives a net with every input on its ties.

An ECO with spare cells goes this way. Release 1.2's change (ECO record)
was made so, and corrected the earlier form of these steps where it showed
them wrong.

1. Keep the frozen RTL and scripts as they are, so that make still rebuilds
   the released database, and put the RTL and bench changes in patches that
   the ECO's make include applies to a copy in the build folder. Synthesize
   the copy for the equivalence proof of the rewired netlist.
2. Write the ECO as a script on the level's final database. Find the nets to
   tap by query and check each one's driver before anything changes, since
   synthesis named them. Take each gate from the nearest cluster whose
   needed gates are all free, and each flop from the nearest free spare, as
   a top cluster holds one flop.
3. Clear a used spare's dont_touch, disconnect each used input from its tie
   net and connect it to the net it needs. A flop's ``RESET_B`` leaves its
   tie for a reset net of its domain, or equivalence fails on the resets.
4. Connect a spare flop's ``CLK`` to a leaf net of its own domain's tree
   (``smp_clk`` or ``core_clk``) that stays within the fanout limit of 8. Put
   flops with short paths between them on one leaf: two synchronizer stages
   on two leaves missed hold by 0.037 ns. Four far sinks on one leaf took its
   clock slew to 160 ps against 150, so two a leaf served.
5. A used spare flop joins no scan chain. Hold any event that it drives off
   in test mode, so that capture sees the rest of the chip as before, and
   list it with its reason among the flops left off the chains.
6. Route only the nets whose pins changed. The router moves other nets'
   wires to make room, whatever their dont_touch, so hold every other net as
   special wiring of its own shapes while the changed nets route, and give
   it its wire back after. Where a held wire covers a used pin, let that net
   go and route it with the rest.
7. Extract again and run sign-off with the ECO's own configuration: the same
   limits, a frozen table that keeps at least the base layers and excepts
   the used spare flops as new clock sinks, and goals of no cell added,
   removed or moved and the nets rerouted.
8. Run ``make handoff`` on the new layouts, with ``HANDOFF_CHIP``,
   ``HANDOFF_CHIP_SIGNOFF`` and ``HANDOFF_CHIP_KEY`` set to the ECO's
   folders.

Tie cells stay in place when their last load goes, since a tie cell with no
load is harmless.

Decap
-----

Decap is 2.13% of the partition's standard-cell area, short of 4% (the
pending list), and 7.40% of the top's. The specification also asks for 4% in
every 100 um window. The top meets it in every window (the lowest 4.88%); the
partition has decap in every window with logic, but 5,065 windows hold under
4% (the lowest 0.99%), since its rows end 99.7% full. The
decap report of each level has a picture of the windows on the layout
check's 10 um step.

.. list-table::
   :header-rows: 1

   * - level
     - windows with logic
     - without decap
     - under 4%
   * - partition
     - 5,269
     - 0
     - 5,065
   * - top
     - 9,184
     - 0
     - 0

Known limitations
-----------------

Neither level is signed off. These misses are listed in
``signoff/pending`` with their figures and causes:

- The partition's mutants: 24 of 30 caught (80%) against 85% in the draw
  over release 1.6's RTL. One survivor, bit 9 of the correlator's finished
  value stuck at 0 where it does not saturate, is new and no test catches it
  yet; one is proved equal to the RTL on its unit, and four act only in test
  mode, below the bench's symbol bound or on a read capture that nothing
  uses.
- The chip's mutants: 25 of 30 caught (83.3%) against 85%. One survivor is
  proved equal to the RTL on its unit, and four act only on the order
  across channels that the interface leaves free, on internal timing or
  across the timestamp's wrap after 1.64 s.
- The partition is laid out in 1364.64 x 574.56 um instead of 1335 x 570 um,
  and its starting utilization is 87.0% against 64%.
- The partition's decap is 2.13% of its cells' area against 4%, with 5,065
  of 5,269 windows under 4% but none without decap, and 5 of its cells lie
  up to 204 um from a spare cluster against 200 um: its rows end 99.7% full.
- The top's routed rows are 82.3% full, over the chip floorplan check's
  80%, since the four result packers stand in the top.
- The top's 107 spare flops are unclocked registers in the router's timing
  check, because their clocks are tied low, and ``out_clk`` is an
  unconstrained endpoint there, since it carries the forwarded clock.

The acquisition takes its estimates at each burst's own symbol instants,
wherever they fall between samples: a timing discriminator over symbols 16 to
31 corrects the parabola's timing before C1 and C2 are taken (design review
A1). The interface's Status segment gives where the estimates hold their
tolerances, from the tolerance survey of the reference model (runs,
Tolerance survey). Three limits matter on a plant:

- Weak bursts. Below 128 LSB the samples' rounding widens the frequency's
  fixed part to 12,500 / A x 2^-20, 780 x 2^-20 at the default
  ``DETECT_THRESHOLD`` of 16 LSB.
- Echoes. An echo one symbol late moves the frequency, and about one in ten
  16-QAM and QPSK bursts with an echo of 0.05 to 0.2 decodes with wrong bits
  (design review A6). A modem's tap-table entry does not help here, since
  the estimates are taken before the equalizer.
- Patterns. A preamble pattern should give the discriminator at least six
  terms among symbols 16 to 31 (interface, Status segment), which about 98%
  of random patterns do. Patterns whose symbols 16 to 31 turn by quarters
  give it none (design review A7).

A weak burst right after a loud one of its channel is found, since the
search leaves symbols 0 to 2 out (design review A4). On the other sample
phase the loud burst's tails still reach its sums, and after a burst of 400
to 470 LSB about 3% of such bursts read the frequency outside its tolerance
(design review A8). With 20 symbols between the bursts, none did in the
survey. The survey and these figures are the reference model's. The RTL
follows the model within the unit tests' few units, and on the listed bursts
read the model's timing and frequency within 12 units but on one pattern
with a single pair (runs, Acquisition misses). The survey was not run on the
RTL.

Every core supply pad is strapped to the core ring: the west and east pads
by the ring's own pad connections, the north pads by TopMetal2 straps across
the 4 um gap to the upper partitions, with a window in the ring's outer side
for each VSS strap (design review, G1). The south side has no core supply
pad. The ring's TopMetal1 sides are 6 um lines 2 um apart, and its TopMetal2
sides 4.5 um lines 5 um apart, so that no TopMetal2 line wider than 5 um runs
within 5 um of another over more than 50 um (TM2.bR). A new top that runs its
own TopMetal2 over the partitions must keep that space too.

The gate-level checks leave these untested:

- Scan capture (``scan_en`` low) is not simulated, and neither is any
  pattern set for a tester.
- The simulations run without timing, so at-speed BIST rests on static timing
  for its margins.
- The reset check keeps SPI idle and checks only the control outputs.
- No power-up sequence, I/O supply drop or pad current was analysed.
