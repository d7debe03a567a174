Hand-off views and final-netlist simulations
============================================

The hand-off is the filled GDS, the LVS netlists, the spare-cell maps and the
IR and decap reports, with the partition's abstract and timing views, the
netlists, SPEF and constraints. ``make handoff`` gathers them into
``build/handoff/`` from the layouts that ``make signoff`` judged and from the
two whole sign-off runs' folders, writes the reports, and checks every view.
For release 1.0 it ran on a clean clone of commit 784e9d7, after ``make
signoff SIGNOFF_FLAGS=--record`` and ``make demod-spef chip-spef`` had built
and judged the layouts there (Release 1.0 record):

::

    make handoff
    make handoff-gate

Every figure below is from those layouts. The excerpts of the first
hand-off, on the layouts of commit e6e8873 (3440 x 2261 um die), are in the
history of this file. The paths in the excerpts are shortened to
``<build>``.

Check
-----

The check collected 32 views (626 MB) and passed every item but one, the
chip's drc, which is open on the listed Pad.dR markers; the target then
exits 2, as written:

::

    PASS the chip's run read the partition's report a41c467e8b578fae
    PASS sign-off lvs of brx_chip: pass
    FAIL sign-off drc of brx_chip: open
    PASS gds/brx_chip.gds 483a659f71df9e25 is the build/chip/final/brx_chip.gds that brx_chip's sign-off read
    PASS lvs/brx_chip.pg.v holds the partition as the cell brx_demod in 4 instances, each on VDD and VSS
    PASS partition/brx_demod.lef holds antenna data (277 gate and diffusion areas)
    PASS partition/brx_demod.lef md5 968b4b2a412e is the view that the chip flow used (<build>/chip/stamps/views/brx_demod.lef)
    PASS partition/brx_demod_fast.lib is characterized at (1.32, -40.0), its corner (1.32, -40.0) (V, C)
    PASS netlist/brx_chip.v: 16464 instances as in the netlist that sign-off exported from the DEF, 30667 more without signal pins; 0 missing or of another master, 0 other extra
    PASS scan/brx_demod_scan_chains.txt: 4 chains, 3529 flops of this level, 0 of them not in the final netlist
    FAIL: 1 hand-off items wrong or missing

On the first hand-off, to see the check fail, we pointed ``HANDOFF_DEMOD_VIEWS`` at a copy of the
partition's views in which only the LEF's ``SIZE`` line was changed (640 to
641 um). The target stopped with exit 2:

::

    FAIL partition/brx_demod.lef 4b03824f646eb0b8 is the build/demod/views/brx_demod.lef that brx_chip's sign-off read (32f213f3fe215483)
    FAIL partition/brx_demod.lef md5 f26bc276774e is the view that the chip flow used (<build>/chip/stamps/views/brx_demod.lef)
    FAIL: 2 hand-off items wrong or missing

With the typical Liberty file removed from that copy, it stopped before
copying anything: ``FAIL hand-off: inputs missing, and the hand-off builds
none of them: <views>/brx_demod_typ.lib``. ``make handoff-cases`` holds eight
small cases of the check, each with one wrong, missing or changed view
except the first, and all eight behaved as written.

Reports
-------

Spare cells, from the final DEF and netlist of each level (the map has a row
for each pin of each spare and tie cell):

::

    spare cells of brx_demod
    layouts of commit 784e9d7, sign-off run <build>/signoff/brx_demod/report.json (sha256 a41c467e8b578fae) of commit 784e9d7
    PASS spare share: 1.23% (378 spare cells in 21 clusters, of 30685 instances without ties, fill, decap or diodes), target at least 1%
    PASS spare reach: the largest distance is 193 um, from output6097 at (779, 584) to cluster 4_2 at (870, 482); 0 of 30307 logic cells lie farther than 200 um, target none

    spare cells of brx_chip
    PASS spare share: 3.94% (588 spare cells in 98 clusters, of 14925 instances without ties, fill, decap or diodes), target at least 1%
    PASS spare reach: the largest distance is 120 um, from hold7460 at (3075, 316) to cluster 10 at (3072, 433); 0 of 14337 logic cells lie farther than 200 um, target none

IR drop, from each sign-off run's ``ir`` check and its voltage maps, and the
layout check's split:

::

    static drop of brx_chip
    VDD: 0.525% (6.30 mV) at the workload's power, 0.656% (7.88 mV) at 1.25 times, the level's share 1%; worst at clkbuf_3_1_0__00540_ (1298.36, 944.547) um
    VSS: 0.382% (4.58 mV) at the workload's power, 0.477% (5.72 mV) at 1.25 times, the level's share 1%; worst at u_demod1 (2379.18, 608.58) um

    static drop of brx_demod
    VDD: 0.022% (0.26 mV) at the workload's power, 0.027% (0.33 mV) at 1.25 times, the level's share 0.6%; worst at rebuffer492 (1061.35, 302.677) um
    VSS: 0.038% (0.45 mV) at the workload's power, 0.047% (0.57 mV) at 1.25 times, the level's share 0.6%; worst at rebuffer4852 (1354.26, 283.194) um

    static drop of both levels
    PASS ir drop VDD: 0.684% at 1.25 times the workload's power (0.022% in the partition and 0.525% at the top), target at most 2%
    PASS ir drop VSS: 0.524% at 1.25 times the workload's power (0.038% in the partition and 0.382% at the top), target at most 2%

Decap, from the layout check's windows, with a picture of each level:

::

    decap of brx_chip
    PASS decap share: 11.66% (4637 cells, 34143 um2 against 292812 um2 of other standard cells), target at least 4%
    PASS decap in every window: 0 of 8934 windows of 100 um on a 10 um step hold logic and no decap, target none
    PASS decap share by window: 0 of 8934 windows with logic hold under 4% of its area in decap, target none; the lowest, 5.42%, at (2692, 1034) um

    decap of brx_demod
    PASS decap share: 5.03% (3363 cells, 24407 um2 against 484913 um2 of other standard cells), target at least 4%
    PASS decap in every window: 0 of 5386 windows of 100 um on a 10 um step hold logic and no decap, target none
    FAIL decap share by window: 309 of 5386 windows with logic hold under 4% of its area in decap, target none; the lowest, 3.18%, at (323, 144) um

The partition's decap miss is the listed one of the pending list. The pinout
has 79 pads on the die of 3388 x 2063 um (south 35, east 16, north 13, west
15), and the order of every edge in the layout matched the ring script's.

Final-netlist simulations
-------------------------

The project's gate-level checks run the kit's cell, pad and SRAM models in
four states without timing, on the final netlists, the chip's with the
partition's final netlist in its four instances. Before this run they proved
scan chain lengths and a clean shift of every chain, but not where each flop
stands, and two of the nine fault cases no longer applied to the RTL and
netlist (the packer's sender registers had been replaced by a port register),
so they ended as ``MISSED ... no scratch netlist`` and ``no scratch RTL``.
We added a flop order check to the scan testbenches, which reads the output
of every flop named in the stitch reports on 24 edges of the random stream,
two fault cases with two neighbouring flops swapped in a copy of a stitch
report, and aimed the partition's reset faults at ``res_valid_q``.

For release 1.0, ``make handoff-gate`` ran on the hand-off's own netlists
and stitch reports from the layouts of commit 784e9d7, with the testbenches
of that commit (the same checks ran in ``make signoff`` on the build
folder's netlists, with the same results). The first hand-off, on the
layouts of commit e6e8873, gave the same chain lengths and verdicts.

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - chip
   * - scan shift
     - chains of 882, 882, 883, 882 flops, every flop in its place, 12 of 12
       checks, 2 s
     - chains of 2,079 (six) and 2,078 (two) flops, 16,630 in all, every flop
       in its place, 24 of 24 checks, 120 s
   * - BIST at 130 MHz
     - done, no fail, 20,512 cycles (157.8 us), 8 of 8, 1 s
     - done, no fail, 20,516 cycles (157.8 us), 15 macros' enables clean,
       8 of 8, 15 s
   * - reset, RTL and netlist
     - 8 of 8 each
     - 18 of 18 each, each reset alone included
   * - faults
     - 11 caught, 0 missed (both levels)
     -

On the first hand-off, before the flop order check was added, the netlists of commit e6e8873 passed the length and shift checks (8 of 8
and 16 of 16) and the fault run caught 7 and missed the 2 above. We also added each chip reset alone, pulsed for 200 ns from the known state,
to the chip's reset check. On a scratch RTL in which the serializer's reset
loads an unknown ``out_frame``, it failed with ``out_frame unknown on 31
samples after core_rst_n alone``, beside the first reset's 11 of 512. The
order faults were seen as intended:

::

    tb_gate_scan_demod: chain 1 has 2 flops out of their place or unknown, the first at position 99 from scan_in
    tb_gate_scan_chip: chain 3 has 2 flops out of their place or unknown, the first at position 1814 from scan_in

Still unchecked at gate level: scan capture (``scan_en`` low) and any tester
pattern set, timing in simulation (the BIST runs at 130 MHz without delays,
so its margins rest on static timing), resets with SPI active, and internal
state after reset beyond the control outputs. The BIST
fault cases are part of ``make gate-faults`` and ``make handoff-gate``, not of
``make signoff``, which runs only the passing checks.
