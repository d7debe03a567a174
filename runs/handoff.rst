Hand-off views and final-netlist simulations
============================================

The hand-off is the filled GDS, the LVS netlists, the spare-cell maps and the
IR and decap reports, with the partition's abstract and timing views, the
netlists, SPEF and constraints. ``make handoff`` gathers them into
``build/handoff/`` from the layouts that ``make signoff`` judged and from the
two whole sign-off runs' folders, writes the reports, and checks every view.
We ran it with the scripts of commit 155ed9b on a copy of the build folder of
commit e6e8873, whose layouts the chip's whole run at commit d7d7606 and the
partition's at commit 60591a2 judged:

::

    make handoff HANDOFF_BUILD=<copy of the build folder> HANDOFF_COMMIT=e6e8873 \
        HANDOFF_DEMOD_RUN_COMMIT=60591a2 HANDOFF_CHIP_RUN_COMMIT=d7d7606

Every figure below is from those layouts. The lead's rebuild with the new
floorplan will give new ones, by the same command on the new build folder.
The paths in the excerpts are shortened to ``<build>``.

Check
-----

The check passed with 63 items and none wrong or missing. The whole target
took 11 s for 675 MB, the check alone 5 s:

::

    hand-off of the layouts of commit e6e8873: sign-off brx_demod PASS (commit 60591a2), brx_chip OPEN (commit d7d7606)
    PASS the chip's run read the partition's report 7841a1faca898333
    PASS gds/brx_chip.gds e880afa20a8f0118 is the build/chip/final/brx_chip.gds that brx_chip's sign-off read
    PASS lvs/brx_chip.pg.v holds the partition as the cell brx_demod in 4 instances, each on VDD and VSS
    PASS partition/brx_demod.lef md5 4a6a7b547934 is the view that the chip flow used (<build>/chip/stamps/views/brx_demod.lef)
    PASS partition/brx_demod_fast.lib is characterized at (1.32, -40.0), its corner (1.32, -40.0) (V, C)
    PASS netlist/brx_chip.v: 18141 instances as in the netlist that sign-off exported from the DEF, 36985 more without signal pins; 0 missing or of another master, 0 other extra
    PASS scan/brx_demod_scan_chains.txt: 4 chains, 3529 flops of this level, 0 of them not in the final netlist
    PASS: 0 hand-off items wrong or missing

To see it fail, we pointed ``HANDOFF_DEMOD_VIEWS`` at a copy of the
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
for each pin of each spare and tie cell, 1,400 rows in the partition and
1,843 at the top):

::

    spare cells of brx_demod
    layouts of commit e6e8873, sign-off run <build>/signoff/brx_demod/report.json (sha256 7841a1faca898333) of commit 60591a2
    PASS spare share: 1.54% (504 spare cells in 28 clusters, of 32714 instances without ties, fill, decap or diodes), target at least 1%
    PASS spare reach: the largest distance is 173 um, from input6881 at (759, 633) to cluster 3_3 at (665, 554); 0 of 32210 logic cells lie farther than 200 um, target none

    spare cells of brx_chip
    PASS spare share: 3.51% (582 spare cells in 97 clusters, of 16601 instances without ties, fill, decap or diodes), target at least 1%
    PASS spare reach: the largest distance is 140 um, from u_out_fifo.u_sram.u_macro_2580 at (2901, 1140) to cluster 86 at (2842, 1058); 0 of 16019 logic cells lie farther than 200 um, target none

IR drop, from each sign-off run's ``ir`` check and its voltage maps, and the
layout check's split:

::

    static drop of brx_chip
    layouts of commit e6e8873, sign-off run <build>/signoff/brx_chip/report.json (sha256 68333131735278d9) of commit d7d7606
    VDD: 0.652% (7.82 mV) at the workload's power, 0.815% (9.78 mV) at 1.25 times, the level's share 1%; worst at u_smp_rx.sample_i[7]$_DFF_PN0_ (898.132, 358.608) um
    VSS: 0.364% (4.37 mV) at the workload's power, 0.455% (5.46 mV) at 1.25 times, the level's share 1%; worst at clkbuf_leaf_0__00543_ (1145.16, 1051.22) um

    static drop of brx_demod
    VDD: 0.027% (0.32 mV) at the workload's power, 0.033% (0.40 mV) at 1.25 times, the level's share 0.6%; worst at _22251_ (878.158, 302.066) um
    VSS: 0.034% (0.40 mV) at the workload's power, 0.042% (0.51 mV) at 1.25 times, the level's share 0.6%; worst at _22193_ (763.252, 306) um

    static drop of both levels
    PASS ir drop VDD: 0.848% at 1.25 times the workload's power (0.027% in the partition and 0.652% at the top), target at most 2%
    PASS ir drop VSS: 0.497% at 1.25 times the workload's power (0.034% in the partition and 0.364% at the top), target at most 2%

Decap, from the layout check's windows, with a picture of each level:

::

    decap of brx_chip
    PASS decap share: 7.29% (2224 cells, 22270 um2 against 305315 um2 of other standard cells), target at least 4%
    FAIL decap in every window: 16 of 8667 windows of 100 um on a 10 um step hold logic and no decap, target none; the worst at (2490, 910) um holds 318 um2 in 5 logic cells and 0 decap cells
    FAIL decap share by window: 91 of 8667 windows with logic hold under 4% of its area in decap, target none; the lowest, 0.00%, at (2490, 910) um

    decap of brx_demod
    PASS decap share: 4.98% (3452 cells, 25053 um2 against 503191 um2 of other standard cells), target at least 4%
    FAIL decap in every window: 5 of 5590 windows of 100 um on a 10 um step hold logic and no decap, target none; the worst at (273, 114) um holds 33 um2 in 3 logic cells and 0 decap cells
    FAIL decap share by window: 878 of 5590 windows with logic hold under 4% of its area in decap, target none; the lowest, 0.00%, at (273, 114) um

The decap misses are the listed ones of the pending list, with the same
figures as the layout check of commit ae238d9. The pinout has 79 pads (south
35, east 16, north 13, west 15), and the order of every edge in the layout
matched the ring script's.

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

On the final netlists of commit e6e8873, at two simulator threads, with the
testbenches of commit 3151b16 from the build folder's copy, then by ``make
handoff-gate`` on the hand-off's own netlists and stitch reports, and again
by ``make handoff-gate`` with the testbenches of commit efe067a, which add
each chip reset alone. The results were the same each time:

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - chip
   * - scan shift
     - chains of 882, 882, 883, 882 flops, every flop in its place, 12 of 12
       checks, 2 s
     - chains of 2,079 (six) and 2,078 (two) flops, every flop in its place,
       24 of 24 checks, 109 to 120 s
   * - BIST at 130 MHz
     - done, no fail, 20,512 cycles (157.8 us), 8 of 8, 1 s
     - done, no fail, 20,516 cycles (157.8 us), 15 macros' enables clean,
       8 of 8, 18 to 21 s
   * - reset, RTL and netlist
     - 8 of 8 each
     - 6 of 6 each, and 18 of 18 with each reset alone added
   * - faults
     - 11 caught, 0 missed (both levels)
     -

Before the change the same netlists passed the length and shift checks (8 of 8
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
