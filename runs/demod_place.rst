Partition placement
===================

Placement in the partition's outline
------------------------------------

``make demod-place`` on the RTL of the working tree after commit 7ee5050,
with ``u_pack`` being edited, stops in global placement. The floorplan,
macros, pins and grid are built, and the scan swap turns all 4,077 flops into
scan flops, but the 571,418 um2 of movable cells fill the rows to 135%: the
rows outside the macro halos hold 422,294 um2. The log lines stand in
``tools/logs/demod_place.txt``. The RTL must lose about
half of its area before the partition can be placed at the starting
utilization of 64%, as the synthesis record shows unit by unit. No flow
setting closes a gap of this size: a synthesis at high effort came out 0.3%
larger than at medium effort.

Diagnostic placement in an enlarged outline
-------------------------------------------

To time the RTL while it does not fit, the same flow ran in a 1335 x 880 um
outline, with the macros, pins and grid placed by the same scripts
(``make demod-route DEMOD=build/demod/trial DIE_AREA="0 0 1335 880"``). This
outline is no candidate for the design, and the floorplan check fails it on
the outline. The RTL was that of the working tree after commit 0d94314, with
the unit ``u_pack`` being edited, so area figures differ a little between
the two runs below.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - with the tool hooks
   * - flops
     - 4,012
     - 4,022
   * - free core area used at the start
     - 60.4%
     - 60.3%
   * - setup WNS at placement, flow estimate (ns)
     - 0.31
     - 0.22
   * - setup WNS after routing, flow estimate (ns)
     - 0.25
     - 0.03
   * - setup WNS after routing, sign-off, slow corner (ns)
     - -0.263
     - 0.119
   * - hold WNS after routing, sign-off (ns)
     - 0.021
     - 0.135
   * - router DRC violations
     - 0
     - 0

Placement took under 10 s a stage and detailed routing under a minute.

In the first run the flow's estimates read 0.51 ns better than sign-off's
extraction. The three failing endpoints were the BIST engine's capture of
the west ring buffer's read data, ``u_acq.u_ring0.u_sram.u_macro/A_DOUT[4]``
to ``u_bist.ring_rdata_q[4]``. The read data leaves the macro 5.44 ns after
its clock, and a ``sg13g2_buf_1`` then drove 238 fF across the partition
with a slew of 1.5 ns, because the engine selects between both ring buffers
and sits between them. The fix was to let the router's estimates follow the
extraction rules that sign-off reads and aim its repairs at sign-off
(``tools/hooks``). In the second run all setup and hold items of sign-off's
slack check passed.

Long paths for the RTL
----------------------

These paths are the closest at sign-off in the second run, or were late in
the first. Each gets shorter in the RTL than in the layout.

- ``u_eq.seq_chan`` to ``u_eq.u_table.u_macro/A_DIN[8]``: 0.12 ns of slack.
  About 20 levels of logic (5.2 ns) lie in front of the tap table's data
  input, and the macro's input hold time (up to 0.85 ns at the slow corner)
  then needs a chain of 17 hold buffers (2.2 ns) on the same path. A register in front of the table's
  write data and address would leave the logic a whole cycle and the hold
  buffers a path of their own.
- The ring buffers' read data to ``u_bist.ring_rdata_q``: the BIST engine
  compares the raw macro outputs of both ring buffers in one register, which
  the placer puts between them, 450 to 560 um from each macro's data pins. Comparing the rings' own read capture registers
  one cycle later would keep the macro outputs local.
- ``u_acq.u_est.work1`` to ``u_acq.u_est.work0``: 40 cells and 8.3 ns in
  synthesis without wires, met only after placement repair.
- ``u_acq.u_interp.slot_q`` to ``u_acq.u_interp.y_q``: 1.0 ns late in
  synthesis without wires, met after placement repair.

Not run
-------

No placement of the design in its own outline exists, so the placed
utilization, WNS and TNS that the flow should report for ``brx_demod`` are
missing, and the floorplan check on ``7_placed.def`` cannot run. The
partition's timing views in ``build/demod/views`` come from the enlarged
outline until then and are estimates; its abstract comes from the real
floorplan.
