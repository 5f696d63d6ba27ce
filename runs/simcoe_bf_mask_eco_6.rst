simcoe_bf mask ECO run 6: bank 7's mask mux back in its channel, setup repair on the new nets
=============================================================================================

Mask ECO run 5 (runs/simcoe_bf_mask_eco_5.rst) ended at -1.333 ns on ``g_bank[7]``'s
``access_mask`` D, with two antenna nets left. A timing report on its final database with its
own extraction (func, slow corner) gives the path::

    u_snap_write.last_b/Q        0.904   3.445
    eco_mask_tap_3 (buf_8)       0.411   3.864
    eco_mask_tap_5 (buf_4)       0.246   4.233
    eco_mask_14761 (inv_1)       0.075   4.311
    fanout15396 (buf_1)  0.128 pF 0.667  4.978
    fanout15395 (buf_1)  0.234 pF 1.319  6.300
    eco_mask_26665..26669        1.900   8.200
    eco_mask_26670 (o21ai_1) 0.146 pF 1.314  9.517
    wire15391 (buf_8)            0.501  10.063
    eco_mask_mend (dlygate4sd3)  0.726  10.842   required 9.509, slack -1.333

The mux gates stood in channel N (``eco_mask_26670`` at 807 / 1,217 um), the repeater in the
hub (1,400 / 1,115 um) and the register at the top of bank 7 (1,030 / 869 um): about 1.4 mm of
wire for one gate output. The script anchors a bank's mux in the bank's channel only when the
mask register's target lies in a channel, and a new register's target is the centroid of the
registers on its clock. Bank 7's registers in ECO run 11 stand on both sides of the SRAM (its
write port registers south of it, at y 640 to 690 um), so the centroid fell inside bank 7, the
cone was not anchored, and each gate was drawn to the centroid of its pins, towards the eight
mask bits in ctrl. Mask ECO run 4 on the release 1.1 database had the same rule and +0.015 ns,
because that placement put the centroid in the channel.

Changes to ``flow/simcoe_bf/mask_eco.tcl``:

* A bank's new register targets its SRAM's pin edge, within the SRAM's width (commit
  96e0930), so that it and its cone land in the bank's channel. A first attempt (5f2ed89)
  widened the channel region east to the lane column; it read the cause wrong and changed
  nothing (the same 48 mask bit buffers and placement), and 96e0930 replaces it.
* Setup repair on the new nets (commit 6dd45a4): ``repair_timing -setup`` with a margin of
  0.15 ns, the chip ECO stage's, with every frozen net and cell held, after ``repair_design``.
  Up to run 5 only ``repair_design`` stood between the new logic and the route.
* ``repair_design`` may not use ``sg13g2_buf_1``, as in the chip ECO stage: its buf_1 fanout
  buffers drove up to 0.234 pF of routed wire here.
* Up to five antenna rounds in place of three: the route of each round moves neighbouring
  wires as well, and run 5's third round left two frozen nets over the ratio (35, 4, 1, then 2
  nets).

Trial on ECO run 11
-------------------

``make simcoe_bf_eco-layout THREADS=4 LANE_CORES=4`` with ``SIMCOE_BF_ECO_START`` set to a
copy of ECO run 11's final database and a trial folder as ``SIMCOE_BF_ECO_LAYOUT``, at commit
96e0930. A first trial at 6dd45a4 stopped at its end with "incomplete command at end of file",
because the script was edited while it ran; a second, at 5f2ed89, was stopped once the
placement showed the region change had no effect. The third trial's own extraction
(``reports/mask_eco.txt``)::

    mode   when         setup       tns   ends      hold   ends
    func   before       0.156      0.00      0     0.050      0
    func   after        0.185      0.00      0     0.038      0
    shift  before       9.230      0.00      0     0.050      0
    shift  after        9.223      0.00      0     0.010      0

    mode   new paths                         setup slow   hold fast
    func   access_mask D                          2.277       0.579
    func   access_mask to SRAM data pins          3.494       0.366
    func   read word D                            0.932       0.268
    shift  new scan hops                         34.030       0.010

989 cells added (72 registers, 215 delay cells), 1,532 nets routed, 0 router violations, two
antenna rounds and no antenna net left. 64 mask bit buffers in place of 48: every bank's mux now
takes its mask bits from a bit buffer. The setup repair found nothing to repair on the global
routes (RSZ-0098), so the fix is the placement. The flow's mode reads -0.358 ns on four
endpoints after the change. A timing report in that mode on the trial's database names them:
the SCE pins of ``u_ctrl.u_spi.shift[20]``, ``[21]``, ``[22]`` and ``[17]``, from ``scan_en``,
a path that no sign-off mode has (runs/simcoe_bf_eco_12.rst).
