Flat timing across the hierarchy
================================

Sign-off times each level alone and reads the partitions at the top by their
timing views. Flat timing reads the top's routed netlist and the partition's
final netlist together, with each level's own SPEF, so that the views can be
checked. We ran ``make flat-timing`` with the flow of commit a9a2980 on the
layouts of commit 58ee032. A ``signoff run --only slack`` of each level on
these layouts gave the figures of the last whole runs (chip -0.941 ns setup
and -1.749 ns shift hold, partition +0.285 ns and +0.107 ns), so they are the
same layouts.

Each session reads the cells', pads' and SRAMs' Liberty of one corner, links
``brx_chip`` with the four ``u_demodN`` from the partition's netlist, reads
the top's SPEF and the partition's for each copy (``read_spef -path``), the
mode's constraints with their 5% derates and locked uncertainties, and
propagates the clocks. The same sessions with the partition's timing view in
place of its netlist give the views' reading beside it. The twelve sessions
took 16 s with four single-thread sessions at a time (7 s a flat session,
1 s a view session), and each SPEF took under 2 s to extract.

Parasitics
----------

The kit's extraction rules hold a single nominal model, so each level's SPEF
of every corner comes from that one model. The top's three files are
identical. The partition's differ on about 1,700 of 1.8 million lines, in
the values or the node order of a few hundred nets, because the extraction
takes the corner's Liberty loaded beside it into account. With the fast
corner's file in place of the slow one, the func slow session gave the same
figures to the picosecond.

Sign-off extracts the layouts again, at maximum RC for the slow corner and
minimum RC for the fast one. To tell the hierarchy's effect from the
extraction's, we ran the same target again with sign-off's SPEF of both
levels (``FLAT_TOP_SPEF_slow`` and the like, from the two ``--only slack``
runs).

Results
-------

With the project's SPEF, on commit a9a2980:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - setup TNS (ns)
     - failing
     - hold (ns)
     - hold TNS (ns)
     - failing
   * - func, bist
     - slow
     - -3.946
     - -34.118
     - 10
     - +0.268
     - 0
     - 0
   * - func, bist
     - fast
     - +2.640
     - 0
     - 0
     - +0.105
     - 0
     - 0
   * - shift
     - slow
     - -4.939
     - -18,382.281
     - 11,038
     - -1.845
     - -316.200
     - 878
   * - shift
     - fast
     - +2.519
     - 0
     - 0
     - -0.649
     - -52.273
     - 440

The second table sets the four readings side by side. With sign-off's
extraction, the views' reading matched sign-off's own figures within 2 ps at
every mode and corner.

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - flat, project SPEF
     - views, project SPEF
     - flat, sign-off's SPEF
     - views, sign-off's SPEF
     - sign-off
   * - setup, func slow
     - -3.946
     - -2.947
     - -2.084
     - -0.943
     - -0.941
   * - setup, shift slow
     - -4.939
     - -1.044
     - -3.377
     - +1.202
     - +1.202
   * - hold, shift slow
     - -1.845
     - -1.845
     - -1.749
     - -1.749
     - -1.749
   * - hold, shift fast
     - -0.649
     - -0.649
     - -0.590
     - -0.590
     - -0.590
   * - register to register across a partition's pins, setup, func slow
     - +1.455
     - +1.807
     - +0.995
     - +1.402
     -
   * - the same, hold, func fast
     - +0.135
     - +0.206
     - +0.105
     - +0.221
     -
   * - inside a partition, setup, func slow
     - +0.286
     -
     - +0.282
     -
     - +0.285 alone
   * - inside a partition, hold, func fast
     - +0.105
     -
     - +0.106
     -
     - +0.107 alone

Worst paths
-----------

With sign-off's SPEF:

- Output setup, func slow, -2.084 ns:
  ``u_demod2/u_eq.table_word[31]`` to ``scan_out[4]``, the views' -0.943 ns.
  The partition's scan outputs and the BIST flags make the 10 pad endpoints,
  and the register file's read path (-0.057 ns) the eleventh.
- Register to register out of a partition, func slow, +0.995 ns:
  ``u_demod0/u_pack.res_data_q[0]`` to ``u_out_fifo.number[1][7]``, +1.402 ns
  with the views.
- Hold into a partition, func fast, +0.105 ns:
  ``u_regs.prm_sym[2]`` to ``u_demod1/prm_sym_q[0]``, +0.221 ns with the views.
- Reset bound in shift, slow, -3.377 ns on 5,489 endpoints: ``core_rst_n`` to
  ``u_demod1/u_eq.g_line[0].delay_i[5][8]`` and the other flops of the
  partitions, through the top's reset multiplexer and the partition's
  ``u_rst_mux``. The reset arrives at 10.77 ns against 7.39 ns, the bound
  less the recovery time. It reaches the partition's ``u_rst_mux`` at
  5.94 ns, and the partition's buffers take the rest.

Comparison with the views
-------------------------

The flat reading differs from the views' in three ways.

- A partition's clock-to-output arcs leave out all or part of the
  partition's own clock tree, which flat timing puts about 1.2 ns between the
  partition's ``core_clk`` pin and its registers. At ``scan_out`` the arc
  (1.2 to 1.5 ns) holds only the register and its output buffers, so the
  flat path arrives 1.05 ns later. At ``res_data[0]``, whose register sits
  behind the packer's clock gate, the flat path arrives 0.40 ns later. The
  views carry the tree as clock-tree latency (``max_clock_tree_path``, 0.87
  to 0.93 ns), which does not enter the data arcs. Hold into a partition
  reads about 0.1 ns worse flat.
- The views are written from the functional constraints, with ``test_mode``
  held low, so the test-mode reset path through each partition is absent
  from them, and the shift mode's reset bound fails only flat.
- Inside a partition, flat timing reads what the partition alone does, within
  3 ps, because the partition's paths share its clock root.

The project's SPEF also differs from sign-off's extraction. The router's
extraction gives each bond pad's node 1.52 pF, because the pad's pin shapes on
Metal2 to TopMetal2 are each counted to ground, while sign-off's leaves the
61 pad nets to their pin loads. Behind the board's ``sg13g2_buf_4``,
``core_clk`` then reaches its pad cell at 2.15 ns instead of 0.30 ns, and an
output pad takes 0.28 ns more. Top wires read faster with the project's
nominal SPEF, and the register file's read path passes by +0.492 ns, against
-0.057 ns with sign-off's.

The cells' Liberty is the platform's copy, as sign-off and the partition's
flow read it. The kit's later revision, which the top's flow reads, put the
partition's worst inner path 0.15 ns lower in a run of commit 639abcf.

Checks
------

``flow/check_flat_timing.py`` failed (exit 1) on a copy of the report with the
shift fast section cut out, on a pending list without
``flat-timing-shift-fast-hold``, on a report cut short after 20,000
characters, on a missing report, and on the run with sign-off's SPEF, whose 61
pad nets carry no parasitics. The session stopped with exit 1 when the
partition's netlist held no ``brx_demod``. ``tests/flat`` holds 13 cases of
the check, which passed. On the run with the project's SPEF the check ended
OPEN, with each of its five negative slacks in the pending list under its own
``flat-timing-`` key.

After the fixes
---------------

The top's stitching order, the test pins' budgets, the split of the
test-mode reset bound (60% in the partition, 40% in the top) and the repair
of both flows on the shift constraints followed from these findings (chip's
closing record). Flat timing of the layouts of commit 014ca13, with the
partition's flow of commit d957f8f:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, project's SPEF
     - hold, project's SPEF
     - setup, sign-off's SPEF
     - hold, sign-off's SPEF
   * - func and bist, slow
     - +0.243
     - +0.281
     - +0.128
     - +0.282
   * - func and bist, fast
     - +4.465
     - +0.100
     - +4.561
     - +0.080
   * - shift, slow
     - -0.090 (4 endpoints)
     - +0.281
     - +2.476
     - +0.282
   * - shift, fast
     - +4.464
     - +0.107
     - +5.522
     - +0.080

The one miss is the test-mode reset from the ``core_rst_n`` pad through a
partition, with the project's own extraction, whose 1.5 pF on each bond pad
slows the pad's input net. With sign-off's extraction every mode and corner
meets. The check ends OPEN with that row in the pending list. On the
layouts of the whole sign-off runs (commit c56fe72) the figures moved by
0.03 ns at most: shift slow -0.085 ns with the project's SPEF, and func setup
+0.128 ns, hold +0.077 ns and the shift reset +2.488 ns with sign-off's. The views still
read paths launched in a partition earlier than flat timing does (func slow
+0.791 ns with the views against +0.243 ns flat on the project's SPEF).

After the decap by window, ``make flat-timing`` on the final layouts of
commit 9208008, with the project's SPEF extracted again, gave the same
figures (func slow +0.243 ns setup and +0.293 ns hold, fast hold +0.107 ns,
shift slow -0.085 ns on 4 endpoints) in 31 s, and ended OPEN on the same
pending row.

Sign-off's parasitics
---------------------

The one miss above came from the project's own extraction and not from the
layout. Its SPEF gives each bond pad's node 1.52 pF (the pad's pin shapes on
every metal, each counted to ground), which the pad's input net then drives
at the board driver's slew. Sign-off's extraction leaves the 61 pad nets out,
so their pins alone load them, and it reads the slow corner at maximum RC and
the fast one at minimum RC (capacitance 1.12 and 0.88 times nominal). Flat
timing is meant to check the views that sign-off judges, so it now reads
sign-off's parasitics. ``make flat-timing`` takes each level's netlist
(``layout/final.v``) and each corner's SPEF (``parasitics/CORNER.spef``) from
the sign-off output folders that ``FLAT_SIGNOFF_TOP`` and
``FLAT_SIGNOFF_PARTITION`` name (``build/signoff/brx_chip`` and
``build/signoff/brx_demod`` by default), and stops before any session when one
of the eight files is absent or empty. The pad nets are counted on their own
line of the report and are not faults; any other driver on a net without
parasitics still fails. The check now fails on every negative setup or hold
figure of the flat reading, whether or not the pending list names it, and on
a pending ``flat-timing-`` row whose figure meets. The views' reading is
printed beside it and is not judged.

We ran it on the layouts of commit e6e8873, with the whole sign-off runs of
the chip at commit d7d7606 and of the partition at commit 60591a2, the check
of commit adf373f and three sessions at a time (13 s):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, project's SPEF
     - hold, project's SPEF
     - setup, sign-off's SPEF
     - hold, sign-off's SPEF
   * - func and bist, slow
     - +0.243
     - +0.293
     - +0.128
     - +0.297
   * - func and bist, fast
     - +4.465
     - +0.107
     - +4.561
     - +0.077
   * - shift, slow
     - -0.085 (4 endpoints)
     - +0.293
     - +2.488
     - +0.297
   * - shift, fast
     - +4.467
     - +0.107
     - +5.529
     - +0.077

Every mode and corner meets with sign-off's parasitics, so the
``flat-timing-shift-slow-setup`` row was removed and the check passes
(``flat timing: PASS``). The worst setup is inside a partition
(``u_demod0/u_eq.turn[1]`` to ``u_eq.g_lane[0].u_lane.re[17]``, +0.128 ns,
the partition's own sign-off figure), the worst hold runs into a partition
(``u_regs.prm_sym[2]`` to ``u_demod1/prm_sym_q[0]``, +0.077 ns at the fast
corner), and the test-mode reset through the partitions meets by +2.488 ns::

   func slow   Found 2659 unannotated drivers.
               pad nets without parasitics: 61
               unannotated drivers on a net: 0

The check was seen to fail on two bad inputs. With ``FLAT_SIGNOFF_TOP``
naming a folder without a run, the target stopped with ``flat timing: FAIL,
no build/exp/absent/layout/final.v from a sign-off run``. With folders that
held the project's own netlists and SPEF in place of sign-off's, the sessions
gave the left-hand columns above and the check failed on ``FAIL
flat-timing-shift-slow-setup: -0.085 ns on 4 endpoints, listed``, with the row
still in the pending list. The first run on sign-off's files failed on that
row (``met, so its pending row must go``) until it was removed.
``tests/flat`` holds 16 cases, which passed.

The views' reading with sign-off's parasitics matches sign-off's own figures
in func and bist at both corners (+0.147 and +4.948 ns setup). In shift it
reads the test-mode reset into a partition's ``core_rst_n`` pin lower
(+0.104 ns slow and +1.850 ns fast, against sign-off's +0.926 and +2.215 ns).
The router reports that path falling, with 0.25 ns of external delay and
0.82 ns through the input pad, where sign-off's worst is rising from zero
external delay. We have not traced the difference. It lies in the views'
reading alone, which is shown and not judged, and on the safe side.

Not run
-------

The typical corner and crosstalk. Flat timing is not part of CI, and
``tests/flat`` runs there with the layout check's cases.
