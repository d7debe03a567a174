Routed timing gate on extracted wires
=====================================

The routed gate times each level's routed database (``10_route.odb``) in the
functional mode and fails on negative setup slack, unconstrained endpoints,
unclocked registers and router violations that the pending list does not
name. At the top it read -0.379 ns at ``u_demod1/scan_in[2]``, where the
chip's whole sign-off run of commit d7d7606 meets by +0.147 ns, so the miss
stood in the pending list as ``gate-brx_chip-route-setup``.

Cause
-----

The gate did not read the routed layout as sign-off does, in four ways:

- It timed the wires by the placement estimate, not by extraction.
- It left the clocks ideal. The top's constraints propagate them only where
  ``::clock_tree_built`` is set, and the partition's never do, so the scan
  input path was timed against an ideal capture clock.
- The top's flow loads the kit's later revision of the cells' Liberty.
  Sign-off reads the platform's copy, whose paths are about 1% faster.
- The partition's routed database keeps the router's sign-off aim, whose
  factors foretell sign-off from estimated wires. On extracted wires they
  count a second time and read the partition 0.7 ns under sign-off.

The pad nets need care too. The router's extraction counts the bond pad's
pin shapes on every metal as 1.5 pF to ground, while sign-off leaves the pad
nets out and loads them with their pins alone. The router estimates a net
that a SPEF file lacks, so leaving the pad nets out of the file is not
enough to drop that load.

Fix
---

``make timing-gate`` now runs ``flow/timing_gate.tcl`` on the routed
databases in ``DEMOD`` and ``CHIP`` without starting a flow stage, and
``ci-gate`` calls it after the flow. Each session sets
``::clock_tree_built`` before the constraints and propagates every clock,
ends the aim through the hook ``FLOW_HOOK_TIMING``, extracts the routed
wires once with the kit's rules and writes a SPEF of each corner from it.
The slow corner's capacitance is 1.12 times nominal and the fast corner's
0.88 (``GATE_RC_SCALES``), as sign-off's SPEF units give them. Each pad net,
which joins a port to its pad and a bond pad (``GATE_BOND_CELLS``), keeps its
connections and no capacitance or resistance. The top's session reads the
platform's cell Liberty. ``flow/check_gate.py`` also fails on a
``gate-<level>-route-`` row of the pending list under which nothing is
found, so that such a row is removed.

Results
-------

All figures are worst functional setup slack on the layouts of commit
e6e8873, in ns. Sign-off's are from the whole runs of the chip at commit
d7d7606 and of the partition at commit 60591a2, on the final databases. The
gate reads the routed ones, and at the top the extraction of the final
database gave the same +0.070 ns as the routed one in the experiments below.

.. list-table::
   :header-rows: 1

   * - reading
     - chip
     - partition
   * - gate of commit e6e8873 (placement estimate, ideal clocks)
     - -0.379
     - +0.101
   * - propagated clocks, extracted wires at nominal RC, kit's Liberty
     - +0.612
     -
   * - the same with each corner's RC
     - +0.070
     -
   * - gate of commit 5fa3b48
     - +0.163
     - +0.034
   * - sign-off
     - +0.147
     - +0.129

The middle rows were experiments with the same session and no aim, and were
not committed. With the aim left on, the partition read -0.668 ns. The pad
nets do not change either level's worst path, which lies between registers
and sees the clock pad's delay on both sides, but with the bond pad's 1.5 pF
the top's clock reached the launching register about 1.8 ns later. The gate's
worst path at the top is sign-off's, ``u_regs.cmd_addr[0]`` to
``u_regs.read_data[8]``::

   brx_demod route setup slack 0.034 ns, 0 findings
   pending gate-brx_chip-route-unconstrained: There is 1 unconstrained endpoint
   pending gate-brx_chip-route-unclocked: There are 97 unclocked register
   brx_chip route setup slack 0.163 ns, 2 findings

The two sessions took 9 s together with three threads. The top now agrees
with sign-off within 16 ps, and ``gate-brx_chip-route-setup`` was removed.
The other two rows still hold on these layouts: ``out_clk``, the forwarded
clock's port, is the one unconstrained endpoint, and the 97 unclocked
registers are the spare flops.

The partition reads 95 ps under sign-off, on its own worst path
(``u_eq.turn[1]`` to ``u_eq.g_lane[0].u_lane.re[17]``). With sign-off's SPEF
in place of the router's extraction, the same session gives +0.128 ns, so
the gap lies in the extraction. The router's extraction gives the
partition's nets 4.0% more capacitance in total than sign-off's (2.4% at the
top). The gate stays on the pessimistic side there.

Checks
------

``flow/check_gate.py`` failed (exit 1) on the gate report of commit e6e8873
(``FAIL gate-brx_chip-route-setup: worst setup slack -0.379 ns``) once the
row was gone, and on the new report while the row was still listed
(``nothing found, so its pending row must go``). ``make timing-gate`` with
``CHIP`` naming a folder without a database stopped with exit 2 when the
top's session could not read it.

Not run
-------

Hold, the shift and BIST modes and the typical corner, which the gate has
never timed. The chip flow was not run again, so the figures are those of
the snapshot's routed databases.
