ECO of release 1.2: descriptors lost at the crossing FIFO
=========================================================

Release 1.1 drops a descriptor that arrives while BIST holds the queue
memories and finds the descriptor crossing FIFO full, and no counter shows
it. Release 1.2 counts it in ``QUEUE_OVERFLOWS`` (interface, Descriptors and
memory BIST). We made the change the way a released chip is changed: the RTL
and bench changes are patches in ``eco/`` that the build applies to a copy,
and the layout change is ``flow/eco/descriptor_count.tcl``, a metal-only stage
on release 1.1's final top database that rewires spare cells.

The change
----------

The descriptor FIFO's full flag was already there, unused. In the RTL a
fourth event toggle flips when a pushed descriptor finds the FIFO full, and
crosses to ``core_clk`` through a two-stage synchronizer and the ``seen`` and
``prev`` registers, as the CRC, malformed and framing toggles do. The event
joins the queue's overflow pulse into counter 2 (``QUEUE_OVERFLOWS``). The
used spare flops are on no scan chain, so the event is held off while
``test_mode`` is high (design review, E1), and capture sees the counter as in
release 1.1.

In the released netlist the FIFO's accept gate gives ``NOT(push while the
core is alive and the FIFO has room)`` (``_00860_``) and its input ``push
while alive`` (``_00859_``). The loss is ``NAND`` of the two, inverted, and
the toggle's next state is ``core_alive AND (Q XOR lost)``, with a mux for
the XOR. The queue's overflow reaches counter 2 only as ``NOT overflow``
(``_01267_``), which feeds two cells beside the counter. The ECO inverts that
net there and feeds an ``a21oi`` that gives ``NOT(overflow OR event)`` to those
two cells, so the long net from the queue keeps its driver. The script checks
each tapped net's driver and the register behind it before it changes
anything.

Spare cells used
----------------

Each cell is the nearest free spare of its kind, found by query from the
start database. Distances are from the cell to the farthest pin of its
signal nets (the clock and reset trees aside), in the layout of this ECO.

.. list-table::
   :header-rows: 1

   * - cell
     - role
     - place (um)
     - farthest pin
   * - ``spare_37_0_sdfrbpq_1``
     - lost toggle, ``smp_clk``
     - 1129.0, 1081.1
     - 747 um, the first synchronizer stage
   * - ``spare_37_0_nand2_2``, ``inv_2``, ``mux2_1``, ``nor2_2``
     - loss, toggle XOR and clear
     - 1117 to 1126, 1085 to 1092
     - 149 um (``_00859_``), 396 um (``NOT core_alive``)
   * - ``spare_60_0_sdfrbpq_1``
     - first synchronizer stage, ``core_clk``
     - 1823.0, 1028.2
     - 754 um, the toggle
   * - ``spare_59_0_sdfrbpq_1``
     - second stage
     - 1781.8, 1130.2
     - 143 um
   * - ``spare_52_0_sdfrbpq_1``, ``spare_62_0_sdfrbpq_1``
     - ``seen``, ``prev``
     - 1704.5, 1103.8 and 1817.8, 1107.5
     - 168 um, 117 um
   * - ``spare_60_0_inv_2``, ``nand2_2``, ``mux2_1``, ``nor2_2``, ``a21oi_1``
     - event XOR, enable and OR into the counter
     - 1787 to 1812, 1032 to 1043
     - 58 um to the counter's cells; 740 um along ``_01267_`` from the queue
   * - ``spare_58_0_nor2_2``, ``inv_2``
     - ``smp_alive AND NOT test_mode``
     - 1726.1, 994.1 and 1720.8, 986.6
     - 584 um along the ``test_mode`` net of a clock gate

The toggle joins the ``smp_clk`` leaf ``clknet_leaf_15__00543_`` (6 to 7
sinks), the two synchronizer stages the ``core_clk`` leaf
``clknet_leaf_32__00540_`` (2 to 4) and ``seen`` and ``prev``
``clknet_leaf_13__00540_`` (6 to 8), each within the fanout limit of 8. Each
flop's ``RESET_B`` leaves its tie for the nearest reset net of its domain
with room. No cell was added, removed, moved or resized.

Nets rerouted
-------------

42 nets change their pins: 16 new ones, the six tapped nets (``_00858_``,
``_00859_``, ``_00860_``, ``_01267_``, ``net3145`` and the ``test_mode`` net
``net5098``), three clock leaves, four reset nets and 13 spare tie nets. Their
wires are destroyed and routed again. Every other net is held as special
wiring of its own shapes while they route, and gets its wire back after.
Two held nets, ``net3441`` and ``u_regs.g_counter\[0\].value\[5\]``, run
over a used spare's input pin on Metal2, so a first quick pass finds them in
its violations and lets them go with the rest. The route ends with 0
violations and 0 antenna violations, and 44 nets differ from release 1.1's
DEF, the figure ``nets_rerouted`` of sign-off's frozen check.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - cause and fix
   * - all nets free in the incremental route
     - 0 violations, but 48 nets rerouted
     - the router moved nine nets that the change does not touch, dont_touch
       on them too. Every unchanged net is now held as special wiring.
   * - every unchanged net held
     - 5 violations left after 30 rounds
     - ``net3441`` and ``u_regs.g_counter\[0\].value\[5\]`` cover the
       ``A0`` pin of ``spare_37_0_mux2_1`` and the ``D`` pin of
       ``spare_60_0_sdfrbpq_1``. A quick first pass now names the held nets
       in its violations, and only those go.
   * - synchronizer stages on two leaves
     - hold -0.037 ns from ``spare_60_0`` to ``spare_59_0`` in every mode and
       corner
     - the capture leaf came later than the launch leaf. The two stages now
       share a leaf.
   * - all four core flops on one leaf
     - clock slew 160.09 ps against 150 at the typical corner on
       ``spare_60_0_sdfrbpq_1/CLK``, 6 pins over
     - four far sinks on one ``buf`` leaf. The stages now go in pairs, each
       pair on the leaf nearest to it.
   * - the released ``NAND2`` replaced by the ``a21oi`` at the queue
     - set aside before routing: the ``a21oi_1`` would drive the 0.101 pF,
       675 um net to the counter about 0.5 ns slower than the ``NAND2``
       (Liberty tables, slow corner)
     - the OR stands beside the counter's two cells instead
   * - no test-mode term
     - review E1: capture could see the unscanned flops
     - a spare ``nor2`` and ``inv`` hold the event off in test mode
   * - flat timing in ``make signoff``
     - FAIL, 6 drivers on a net without full parasitics in every mode and
       corner
     - six spare ties lost their last input to the ECO, and their nets, with
       no load, have no wire and no parasitics. Flat timing now passes such a
       driver, as one on no net, and still failed on a SPEF copy missing one
       loaded net (``eco_dsc_lost``)
   * - the first whole run on the release 1.1 build
     - bench, coverage and gatesim failed: ``cannot open
       build/eco/src/tests/cases/bist/script.txt``
     - a second make in the same build folder wrote the patched copy again
       while the run read it. The clean checkout's run, with nothing beside
       it, passed them

Frozen figures, timing and IR
-----------------------------

Sign-off's frozen check compares the ECO's DEF with release 1.1's final DEF
and keeps base layers, placement, clock tree (the five flops excepted as new
sinks), ports, pins, pin order and outline::

    PASS  frozen       8 of 8 items passed
    PASS  goals        6 of 6 items passed
          cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 44 (at most 44)

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.1
     - release 1.2
   * - setup, slow corner
     - +1.462 ns
     - +1.461 ns (same path, ``u_regs.cmd_addr[1]`` to ``read_data[6]``)
   * - hold, fast corner
     - +0.100 ns
     - +0.093 ns (same path, the queue's write data into its SRAM)
   * - clock slew, worst (typical corner)
     - 82 ps
     - 104 ps against 150, at ``spare_60_0_sdfrbpq_1/CLK``
   * - IR drop, VDD and VSS
     - 0.426%, 0.322%
     - 0.426%, 0.323%
   * - power at the workload
     - 130.01 mW
     - 130.05 mW
   * - DRC, LVS, antennas
     - clean
     - clean
   * - standard-cell area
     - 287,401 um2
     - 287,401 um2

The figures of release 1.2 are those of the ECO's whole run on the release
1.1 build (commit 72b99b1) and of ``make signoff`` on a clean checkout
(release 1.2 record), which gave the same layout.

Checks of the ECO
-----------------

- Equivalence: sign-off's ``equiv`` and ``rtl`` prove the ECO's netlist equal
  to the patched RTL and its own synthesis, with ``test_mode`` free, and
  ``make eq-eco`` proves it again (EQUIVALENT).
- Crossings: the toggle into ``spare_60_0`` is listed with the scheme
  ``synchroniser`` in the ECO's configuration, and the check finds its
  structure.
- Scan: the five used flops stay off the chains (``eco/unchained_chip.txt``
  gives each its reason), and the scan check counts 97 unchained flops, the
  five and 92 unused spares.
- Bench: the patched ``bist`` run loses three descriptors during BIST and
  reads ``QUEUE_OVERFLOWS`` at 1, 2 and 3. On the released RTL it reads 0
  each time and fails, and the released bench fails on the patched RTL at its
  end read.

Not checked: a scan capture simulation of the ECO's netlist (design review,
E1), a reset of the sample domain with a loss in flight (E2), and the
counter's saturation through this event. The scan check lets a row of
spares with a wildcard cover only idle spares, whose data input is on a tie
cell's net, so release 1.1's list fails on the ECO's netlist with the five
used flops named as wired, and the ECO's own list names them one by one.
