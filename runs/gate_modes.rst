Routed gate in every mode, with hold and counted rows
=====================================================

Until commit a63b2e9 the routed gate timed the functional mode alone and
wrote setup slack and TNS only, so a hold miss after routing was never read.
The partition was timed at the slow corner alone. A gate row of the pending
list was matched by its key, so ``gate-brx_chip-route-unconstrained`` and
``gate-brx_chip-route-unclocked`` passed whatever count the log gave.

Change
------

``make timing-gate`` now runs one session for each mode of a level's
constraints (func, shift and bist), and each writes the worst setup and hold
slack over both corners with their TNS. The partition is timed at both
corners too. ``flow/check_gate.py`` takes the modes that must be there and
the log and report of each. A gate row opens with the figures that it stands
for, a clause for each group of modes, and its reason follows the first
colon::

   gate-brx_chip-route-unconstrained  1 endpoint out_clk in func, shift and bist: ...

A count with its unit and the names (``*`` the only wildcard) or a slack in ns
make a clause, and several clauses are joined by semicolons. Every count,
slack, name and mode must be the one measured. The script fails on any other
figure, name or mode, on a finding without a row, on a row without figures or
with nothing found, and on a missing mode, log, report or figure, on a
constraints check cut short and on an unparsed line of a report or of that
check.

Results
-------

Both levels were built from commit 59871c3 in an empty build folder with the
targets that CI runs (``make demod-route demod-final demod-views``, then
``make chip-route``, eight threads). The partition's flow took 1 min 35 s
and the top's 44 s. The router left no violation at either level. The gate
of commit a63b2e9 read, in ns:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup
     - hold
     - findings
   * - partition
     - func
     - +0.053
     - +0.117
     - none
   * - partition
     - shift
     - +0.453
     - +0.117
     - none
   * - partition
     - bist
     - +0.053
     - +0.117
     - none
   * - top
     - func
     - +0.409
     - +0.096
     - ``out_clk`` unconstrained, 94 spare flop clocks unclocked
   * - top
     - shift
     - +0.181
     - +0.096
     - the same, and ``smp_clk``, ``spi_sclk`` without input delay
   * - top
     - bist
     - +0.409
     - +0.096
     - the same as func

TNS was zero everywhere. The worst hold at the top is into the descriptor
queue's SRAM data pins in every mode, and in the partition into a scan flop's
scan input. The top holds 94 spare clusters on this layout, one spare flop in
each, against 97 at commit 81252da, so ``gate-brx_chip-route-unclocked`` now
lists 94 pins ``spare_*_sdfrbpq_1/CLK``. In shift the test clock muxes pass
``core_clk``, and ``smp_clk`` and ``spi_sclk`` reach only their unselected
``A0`` inputs and the bond pads, so the new row
``gate-brx_chip-route-input_delay`` lists them.

``make timing-gate`` took 20 s. The partition's three sessions took 12.5 to
14.9 s and the top's 9.0 to 9.4 s, with eight threads each on a loaded
machine, where the gate of commit 59871c3 took 5.8 s for both levels.

Checks
------

The two cases of the old gate are kept as ``tests/cases/gate_counts_func.*``
and ``gate_hold_func.txt``. With the top's shift and bist sessions of this
run and ``signoff/pending``, each now fails (exit 1):

- 40 unconstrained endpoints and 350 unclocked pins at +0.120 ns setup:
  ``FAIL gate-brx_chip-route-unconstrained: 40 endpoints in func, where the
  row lists 1 endpoint`` and ``FAIL gate-brx_chip-route-unclocked: 350 pins
  in func, where the row lists 94 pins``. The script of commit 59871c3 passed
  the same log (exit 0) with both rows printed as pending.
- A func report with hold at -0.052 ns: ``FAIL gate-brx_chip-route-hold:
  -0.052 ns in func``. The old script reads no hold.

A real session of the top's func mode with a hold uncertainty of 0.25 ns in
a copy of its constraints read -0.104 ns (TNS -25.760 ns) and failed the
same way. ``make timing-gate`` with ``CHIP`` naming a folder without a
database failed (exit 2) on the three missing reports of the top. The tests
in ``tests/gate/test_check_gate.py`` run each case above and the other
failures, and pass on the listed counts.

Not run
-------

The typical corner. Each mode's slack is the worse of the two corners, so
neither corner's own figure is written. Sign-off was not run on these layouts, so the new hold and
test mode figures are not compared with its own. Tool messages inside the
constraints check are passed over, not judged.
