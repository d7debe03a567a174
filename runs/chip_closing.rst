Chip's timing, crossings and equivalence closed
================================================

The chip's first whole sign-off failed on slack, port skew, equivalence and
structure, and stayed open on 372 crossings (chip's first whole sign-off).
Each had a cause in the constraints, the stitching or the RTL, and each was
mended as below. The figures after come from sign-off runs of the named
checks on the routed chip of commit 014ca13's flow (the last run,
``--only slack,clocks,electrical``) and of commit 48c7d50's flow
(``--only slack,clocks,crossings,equiv,rtl,sdc,constrained,exceptions``).

Causes and fixes
----------------

- Shift hold at the tester inputs (605 endpoints, -1.75 ns). The shift
  constraints had the tester change its inputs 0.3 ns after the clock edge at
  the pin, while the top's clock reaches its registers 2 to 2.7 ns after that
  edge. A tester changes its inputs in the middle of the cycle, so the inputs
  now change from 40% to 60% of the 40 ns period after the edge (interface
  document, Port timing).
- Output setup at the scan and BIST pads (-0.94 ns). These were timed as
  synchronous outputs on a core_clk edge at the pin. The path is the clock's
  2.9 ns to the register and 4.5 ns through the pad into 10 pF::

      2.8700 ^ u_bist.bist_done$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
      8.2205 ^ u_pads.u_pad_bist_done/pad (sg13g2_IOPadOut16mA)
     -0.7585   slack (VIOLATED)

  Nothing samples these pins on a clock edge in functional operation or BIST,
  so they now have no output delay there, and each is bounded to one core
  period from its register.
- Setup -0.055 ns from ``u_regs.cmd_addr`` to ``u_regs.read_data``. The
  flow now repairs with 0.1 ns of margin at placement and global routing.
- Port skew in shift (1.64 ns, limit 1.2 ns). The tree clocks the output
  clock divider early on purpose, to make up for the divided clock's own
  tree, so it is listed as an offset port register.
- Equivalence and structure at 8 partition ``scan_in`` pins. The top's
  stitching put its flops between the scan input pad and the first partition,
  so those pins no longer followed the RTL. The top's flops now follow the
  partitions' chains and end by the scan output pad.
- 372 crossings from the core reset into the sample-side FIFO words and
  ``sample_base``. These registers need no reset, since the pointers decide
  what is read, and the RTL no longer resets them (commit 797bf43).
- ``out_clk`` unknown in the four-state netlist simulation. The output clock
  divider is now held by the core reset, so ``out_clk`` stays low through a
  core reset (interface document, Resets).
- Flat timing (flat timing record) found the test-mode reset from the chip's
  pad to the partitions' flops 3.4 ns over its 7.692 ns bound, on a path that
  no timing view holds. The bound is now split, 60% inside the partition from
  its ``core_rst_n`` pin and 40% in the top up to that pin, and both flows
  repair setup on the shift constraints.
- Two nets over the 300 fF limit once extracted, the worse from
  ``u_demod0/cfg_rdata[29]`` at 322.6 fF. The repair leaves the nets of the
  partitions' output pins alone, so each such net longer than 1000 um now gets
  a buffer beside its pin (15 of them), and load and slew are repaired again
  after the timing repairs with a 25% capacitance margin.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - check
     - before (first whole sign-off)
     - after
   * - setup, func and bist
     - -0.055 ns, -0.94 ns at the test pads
     - +0.322 ns
   * - hold
     - -1.75 ns in shift, 605 endpoints
     - +0.098 ns
   * - port skew in shift
     - 1.64 ns (limit 1.2)
     - passes, the divider listed
   * - equiv, rtl
     - 8 partition inputs differ
     - pass
   * - crossings
     - 372 unlisted
     - pass
   * - electrical
     - pass
     - pass, after two nets at 313.6 and 322.6 fF were mended

::

    PASS  slack        69 of 69 items passed, 45 s
    PASS  electrical   28 of 28 items passed, 45 s
    PASS  clocks       27 of 27 items passed, 86 s
    figures: period_ns=7.692 setup_slack_ns=0.32206 hold_slack_ns=0.097927

Whole run
---------

The top's fill was then redone against the deck (metal fill over the
partitions and their gaps, poly fill across the Activ fill squares), and a
late decap pass was added after the timing repairs. The whole run of the chip
at commit c56fe72, with the partition's whole run of commit ca29c5b beside it::

    PASS  slack        69 of 69 items passed, 122 s
    PASS  crossings    19 of 19 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  lvs          26 of 26 items passed, 522 s
    PASS  drc          3 of 3 items passed, 1813 s
    OPEN  mutants      1 of 2 items passed, 1832 s
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
          fail die_area_um2: 7.7778e+06 (at most 7e+06)
    SIGNOFF OPEN brx_chip (not signed off): 27 passed; open: mutants, levels, goals

The late decap pass cost 0.175 ns of setup (+0.322 to +0.147 ns). The
project's own gate still reads -0.379 ns at ``u_demod1/scan_in[2]`` on its
placement estimate of the wires, where sign-off's extraction meets, and lists
it. The die area, the mutants at both levels and the decap windows stay open.
