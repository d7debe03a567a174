Scan capture of release 1.2
===========================

Release 1.2 counts a descriptor lost at the full crossing FIFO in
``QUEUE_OVERFLOWS`` through five spare flops that no chain holds: the
lost-descriptor toggle, two synchronizer stages, ``seen`` and ``prev``. They
keep clocking in shift, so their event is held off while ``test_mode`` is
high, and capture should see the counter as release 1.1 does (design review,
E1). The capture check loads the same patterns into release 1.2's top and
release 1.1's, pulses one capture edge and compares every bit that the
chains shift out. ``make gate-capture`` runs it, and ``make
gate-capture-fault`` runs it on a copy without the hold-off, which must
fail. Both run in ``make eco-gate`` (so in ``make signoff``) and in ``make
handoff-gate``.

The runs below used the build of release 1.2 (the layouts of the release 1.2
record) on top of commit dffd053:

.. list-table::
   :header-rows: 1

   * - netlist
     - file
     - md5
   * - release 1.2 top (ECO)
     - ``build/eco/final/brx_chip.v``
     - ``7111cbe5``
   * - release 1.1 top
     - ``build/chip/final/brx_chip.v``
     - ``9adcce7d``
   * - partition, four instances in each top
     - ``build/demod/final/brx_demod.v``
     - ``5c7f3e9f``

The ECO stage copies release 1.1's stitch report, so both tops have the same
eight chains of 2,078 to 2,080 flops, 16,630 in all with the partitions'.

How a run goes
--------------

Each run starts every flop and latch of the cell models from a two-state
value that the simulator draws from the start's seed by instance path, or
from all ones. A flop with the same name in both tops therefore starts alike
in both. The 265 flops off the chains (the top's 97 spares with the five that
the ECO used, and 42 spares in each partition) are written out with their
start, and the comparison fails if one of them starts unknown or differs
between the tops. The testbench fills every word and the read register of
the 15 SRAM models from the same seed (all ones in the ``ones`` start),
because capture takes their read data into chain flops.

A run then loads three patterns at 40 ns with ``test_mode`` and ``scan_en``
high, gives each one capture edge with ``scan_en`` low, and unloads it while
the next one loads. The data inputs take new values with each pattern, and
the resets, ``bist_en`` and the other clocks stand still. The patterns are a
drawn one, its complement, and an event pattern:

- The pair loads every chain bit both ways. Before each capture the
  testbench reads every chain flop and fails on one that does not hold its
  bit, and at the end on one that was not loaded as 0 and as 1.
- The event pattern holds the flops of ``tests/gate/capture_event_holds.txt``.
  Over the last eight shift edges a descriptor is pushed while the core is
  alive and finds the FIFO full, so the toggle flips on each edge and
  ``seen`` and ``prev`` differ at capture whatever their start. At the
  capture edge ``smp_alive`` is high and an SPI write of ``QUEUE_OVERFLOWS``
  waits in the register block's command register.

The write is needed because test mode opens the counter's clock gate. Every
capture then loads value + 1 whatever the count input, and only a clear
loads the count input, into bit 0 (``value <= {15'd0, count_event[n]}`` in
the register block). In the
netlist the count input reaches bit 0's next state through cell
``_14214_``, and the clock gate's enable, which test mode overrides, through
``_08638_``.

The testbench also fails on an unloaded bit that is unknown or that differs
from what its flop captured, and, where the toggle is clocked (release 1.2),
on an event pattern whose ``seen`` and ``prev`` are equal at capture.
``tests/gate/compare_capture.py`` then compares the two tops' unloaded bits
and names each one that differs by chain, position and flop.

Results
-------

``make eco-gate`` passed in 9 min 15 s, of which the capture check took
345 s and the copy without the hold-off 82 s. The pattern seed moves on with
each start, so the four starts loaded twelve different patterns.

.. list-table::
   :header-rows: 1

   * - start
     - bits compared
     - differ
     - unknown
     - time, release 1.1 and 1.2 (s)
   * - ``random:1``
     - 49,890
     - 0
     - 0
     - 76, 76
   * - ``random:2``
     - 49,890
     - 0
     - 0
     - 82, 74
   * - ``random:3``
     - 49,890
     - 0
     - 0
     - 90, 92
   * - ``ones``
     - 49,890
     - 0
     - 0
     - 79, 87

Every chain flop held its loaded bit and was loaded both ways, and every
unloaded bit was known and equal to its flop's capture, in all eight runs.
The lines of the ``random:1`` start:

::

    tb_gate_capture_chip: start of 265 flops off the chains, 139 at 1, 0 unknown; lost-descriptor toggle 1 meta 1 sync 1 seen 1 prev 0
    tb_gate_capture_chip: pattern 0 (drawn) QUEUE_OVERFLOWS loaded 5071 captured 5072, clear 0 count 0 (queue overflow 0); lost-descriptor seen 0 prev 0 enable 0 event 0
    tb_gate_capture_chip: pattern 1 (complement) QUEUE_OVERFLOWS loaded af8e captured af8f, clear 0 count 0 (queue overflow 0); lost-descriptor seen 0 prev 0 enable 0 event 0
    tb_gate_capture_chip: pattern 2 (event) QUEUE_OVERFLOWS loaded 8927 captured 0000, clear 1 count 0 (queue overflow 0); lost-descriptor seen 0 prev 1 enable 0 event 0
    tb_gate_capture_chip: chain 5 of 2078 flops, 2078 loaded as 0 and as 1, 0 load errors, 0 unload errors, 0 unknown bits out
      random:1 reference: tb_gate_capture_chip: QUEUE_OVERFLOWS lost-descriptor logic idle, its toggle never clocked
      random:1 reference: PASS capture-chip-netlist: 35 passed, 0 failed in 76 s
      random:1 netlist: tb_gate_capture_chip: QUEUE_OVERFLOWS changed in 3 of 3 captures, cleared in 1 (1 event patterns), count input high in 0
      random:1 netlist: tb_gate_capture_chip: QUEUE_OVERFLOWS lost-descriptor event pending (seen != prev) in 1 captures, 1 of 1 event patterns, passed to the counter in 0; toggle clocked 8324 times
      random:1 netlist: PASS capture-chip-netlist: 36 passed, 0 failed in 76 s
    capture random:1: 265 flops off the chains in both netlists, 0 start unlike, 0 unknown; 0 in the reference alone, 0 in the netlist alone
    capture random:1: 3 patterns, 49890 bits compared, 0 differ, 0 unknown
    capture random:1: PASS
    PASS capture-compare: 4 of 4 starts in 345 s

``make handoff-gate`` then ran on this build's hand-off folder, whose
``netlist/brx_chip.v`` is the ECO's netlist (same md5), with release 1.1's
top taken from ``build/chip`` and with the files as they stand here. The
``eco-gate`` run above had the testbench before its long lines were
rewrapped and an unused argument removed. The hand-off run passed in 13 min
43 s with the scan, BIST and reset checks, 11 of 11 faults caught, the same
four starts with 49,890 bits each and none differing (``PASS
capture-compare: 4 of 4 starts in 352 s``), and the copy without the
hold-off caught on the same bit (``PASS capture-fault: 1 of 1 starts in
107 s``).

In release 1.2, ``seen`` and ``prev`` differed at all four event captures and
at two of the eight drawn ones (``ones`` pattern 0, ``random:3`` pattern 1),
and the hold-off kept the event from the counter each time. The queue's own
overflow was low at all twelve captures, so the count input was never high.

Without the hold-off
--------------------

``make gate-capture-fault`` ties the test-mode input (``B``) of
``spare_58_0_nor2_2``, the hold-off gate, low in a copy of the ECO's netlist
and runs the ``random:1`` start on it. The event then passes at the event
pattern's capture, and the clear loads it into bit 0:

::

    tb_gate_capture_chip: pattern 2 (event) QUEUE_OVERFLOWS loaded 8927 captured 0001, clear 1 count 1 (queue overflow 0); lost-descriptor seen 0 prev 1 enable 1 event 1
    capture random:1: 3 patterns, 49890 bits compared, 1 differ, 0 unknown
      pattern 2 chain 5 position 1847 u_regs.g_counter\[2\].value\[0\]$_DFF_PN0_: reference 0, netlist 1
    capture random:1: FAIL
    CAUGHT capture-fault: the copy without the hold-off unloads other bits
    PASS capture-fault: 1 of 1 starts in 82 s

The one bit that differs is ``QUEUE_OVERFLOWS`` bit 0, chain 5 position
1847 from ``scan_in[5]``. The drawn patterns of that start had ``seen`` equal
to ``prev`` at capture and unloaded the same bits.

Checks seen to fail
-------------------

Each of these was run once on a scratch copy in the build folder, which was
not kept in the project:

.. list-table::
   :header-rows: 1

   * - input
     - seen as
   * - ECO netlist with the scan input of chain 5's 100th top flop
       (``u_sched.elapsed[0]``) tied low
     - chain 5: 322 load errors, 214 flops not loaded both ways, 2,537
       unload errors, and no event pending at the event capture
   * - ECO netlist with bit 0's next state (``_06864_``) replaced by X
     - chain 5 unloads 3 unknown bits, and the comparison with release 1.1
       reports ``0 differ, 3 unknown`` and fails
   * - testbench without the memory fill, on the ECO netlist
     - 755 unknown bits out over the three patterns (133, 70, 69, 10, 199,
       41, 170 and 63 on chains 0 to 7)

``tests/gate/test_compare_capture.py``, which CI runs with the other cases
of ``tests/gate``, holds the comparison to a differing bit, an unknown bit,
a start that differs, a missing or cut run, an unparsed line and stitch
reports that differ. ``tests/gate/test_make_capture_probes.py`` holds the
probe writer to a held flop that is not a top chain flop, an unparsed hold
and an empty list. All 25 cases of ``tests/gate`` passed.

What the capture does not show
------------------------------

- Release 1.1's capture patterns can mispredict bit 0 only when they also
  load a write of ``QUEUE_OVERFLOWS`` into the command register. The review
  gave 40 of 2,000 capture cycles from a cell-level model of the cone. That
  figure was not run again here, and the netlist's logic above suggests a far
  lower rate for random patterns.
- Twelve captures a top, three a start, are a check of the ECO's unscanned
  flops and not a test-pattern set. The two netlists differ only in the 16
  spare cells and in the two counter cells whose input the ECO moved, so the
  rest of the logic is the same in both tops.
- Only the chains are compared. The output pins are not compared at capture.
- The simulation has no delays and no timing checks, so it says nothing of
  capture timing.
- The testbench names cells and nets of these netlists (``_14214_``,
  ``_01267_`` and the spare cells). A new synthesis or ECO needs them named
  again, and a name that is missing stops the run at elaboration.
- The queue's own overflow into the counter was never high at a capture.

On a clean checkout
-------------------

``make signoff`` on a clean checkout of commit 34321e6, with an empty build
folder and the locked files beside it, took 66 minutes and ended with exit 2
from the partition's two listed layout targets alone. ``brx_demod`` signed
off (SIGNOFF PASS, 30 checks) and ``brx_chip_eco`` was open on its mutants
alone (31 checks passed). Its ``eco-gate`` printed:

::

    capture random:1: 3 patterns, 49890 bits compared, 0 differ, 0 unknown
    capture random:2: 3 patterns, 49890 bits compared, 0 differ, 0 unknown
    capture random:3: 3 patterns, 49890 bits compared, 0 differ, 0 unknown
    capture ones: 3 patterns, 49890 bits compared, 0 differ, 0 unknown
    PASS capture-compare: 4 of 4 starts in 340 s
    capture random:1: 3 patterns, 49890 bits compared, 1 differ, 0 unknown
      pattern 2 chain 5 position 1847 u_regs.g_counter\[2\].value\[0\]$_DFF_PN0_: reference 0, netlist 1
    CAUGHT capture-fault: the copy without the hold-off unloads other bits
    PASS capture-fault: 1 of 1 starts in 75 s

On the same build, ``make demod-spef chip-spef handoff`` found no hand-off
item wrong or missing, and ``make handoff-gate`` passed with 11 of 11 faults
caught, 15 minutes for the two together, ``PASS capture-compare: 4 of 4 starts in 435 s`` and
``PASS capture-fault: 1 of 1 starts in 106 s``.
