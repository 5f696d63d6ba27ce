simcoe_bf mask ECO runs 8 and 9 on route run 7 with ECO run 14
===============================================================

The failed-element mask ECO on the chip's database of record, route run 7 with ECO run 14
(runs/simcoe_bf_route_7.rst), after the two electrical misses of mask ECO run 7
(runs/simcoe_bf_mask_eco_7.rst). Both runs were built with ``make simcoe_bf_eco-final
THREADS=8 LANE_CORES=8``, run 9 in a separate layout folder (``SIMCOE_BF_ECO_LAYOUT``).

Mask ECO run 8
--------------

The script of run 8 was not committed as it ran: it is that of commit 0938b22 without the SRAM
input buffers and the second routing of frozen nets, and with a fanout count that took antenna
diodes as loads. Two rules were new:

* A new gate of the smallest drive whose loads stand more than 100 um from it once placed
  drives them through a ``buf_4`` beside it. Seven gates took one, among them the two the run 7
  sign-off named::

      [INFO FLW-0869] eco_mask_26515 (sg13g2_nor4_1) drives 1 far loads through eco_mask_drive_3
      [INFO FLW-0869] eco_mask_26541 (sg13g2_nor3_1) drives 1 far loads through eco_mask_drive_4
      [INFO FLW-0869] eco_mask_read_select (sg13g2_and3_1) drives 20 far loads through eco_mask_drive_6

  ``eco_mask_26515`` stands below the coefficient SRAM and the mask word clock gate above it.
  On run 7's routed database their net carried 119 fF with coupling, about four times its
  placement estimate, because the wire goes round the SRAM.
* Where every buffered copy of a frozen source has its eight loads, the new tap takes over the
  nearest frozen load with at least 1 ns of setup slack at the start::

      [INFO FLW-0868] u_ctrl.u_spi.shift[21]$_DFF_PN0_/SCD moves from u_ctrl.u_coef.wdata[21] to eco_mask_tap_34, which takes its slot

The layout ran through (detailed route 49 min beside the chip's sign-off). The script's own
extraction::

    mode   when         setup       tns   ends      hold   ends
    func   after        0.162      0.00      0     0.049      0
    shift  after        8.156      0.00      0     0.037      0
    cells added 978, resized 0, moved 0, removed 0 besides fill
    nets routed 1485, router violations 0 of the change and 4 of the frozen design
    frozen design: Short, net:VDD net:net13865, (1140.8600, 850.3550) - (1141.0600, 855.8800) on Layer Metal4

``signoff run signoff/simcoe_bf_eco.toml -j 4`` on it (not recorded, stopped once the groups
below had ended)::

    PASS  frozen       5 of 5 items passed, 482 s
    FAIL  routing      3 of 6 items passed, 609 s
            fail rules/Short/Metal4: 2 in .../routing/violations.txt: VSS and net13865 at 1057.920 850.500 um, ...
            fail shorts: 1 shorts: VSS to net13865 on Via4 at 1057.920 850.500 um
    FAIL  lvs          25 of 26 items passed, 956 s
            fail shorts: 1 shorts: VSS [place11154/VSS (729.60, 1581.93)] with net13865 [g_bank[7].u_bank.u_sram.u_macro/A_ADDR[7] ...]
    FAIL  electrical   25 of 28 items passed, 1553 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst g_bank[4].u_bank.u_sram.u_macro/A_ADDR[5] 0.6222 ns (at most 0.5952)
    PASS  slack        51 of 51 items passed, 1554 s
    PASS  clocks       21 of 21 items passed, 1694 s

The frozen placement holds (commit 9847a97), the clock slew of the frozen chip is gone (ECO run
14), and the two electrical misses of run 7 are mended. Two new faults:

* ``net13865`` runs from ``wire13866`` east of bank 7 to bank 7's ``A_ADDR[7]``. Its pins did
  not change, but the incremental router took it up and routed it again across the SRAM's
  Metal4 supply pins at its top edge. The start's own router report has no violation, so the
  script's split into violations "of the change" and "of the frozen design" let it through.
* Bank 4's ``A_ADDR[5]``, a frozen net of 103 fF from a ``buf_2`` below bank 6, had 0.544 ns
  of slew at the start and 0.62 ns after the change (120 fF), as new wires in channel S passed
  it. The start has 40 SRAM input pins above 0.45 ns, the highest at 0.589 ns.

The script's new summary line also listed ``eco_load_driver_27714440/X`` at a fanout of 10; that
count took six antenna diodes as loads, and sign-off's fanout check does not. The line now
counts loads without diodes.

Mask ECO run 9
--------------

Commit 0938b22 in full: SRAM inputs above 0.45 ns at the start with 0.3 ns of setup slack get a
``buf_4`` beside the pin where their net is not otherwise changed (26 of 40), a frozen net with
a router violation loses its wires and is routed again (at most twice), and the summary lists
the electrical misses of the script's own extraction::

    [INFO FLW-0873] 26 of 40 SRAM inputs near their slew limit get a buffer
    mode   when         setup       tns   ends      hold   ends
    func   after        0.106      0.00      0     0.018      0
    shift  after        8.149      0.00      0    -0.029      1
    cells added 1013, resized 0, moved 0, removed 0 besides fill
    nets routed 1546, router violations 0 of the change and 0 of the frozen design
    antenna rounds 3, antenna nets left 1
    electrical misses at the slow corner 0

Run 9 had no router violation left, so the reroute rule did not act, and no electrical miss.
Two misses remained, read on its database with the script's extraction:

* Hold -0.029 ns in shift at ``g_bank[5].u_bank.access_data[0]/SCD``, from
  ``g_bank[7].u_bank.access_data[2]``, a frozen hop straight from Q to SCD that read +0.18 ns
  at the start. The launching leaf ``clkbuf_2_2_0__14267_`` now takes 0.13 ns against 0.30 ns
  at the start: the change hung the clock twin ``eco_mask_clktwin_1`` (for bank 7's
  ``access_mask``) on its input net ``clknet_1_1_0__14267_``, so that frozen clock net was
  routed again and its latency changed. In shift the script holds every frozen net, and its
  last hold pass skipped the pin. Commit a2ab6ed let a delay cell in front of an SCD pin whose
  net the change stitched; that did not cover this hop, whose data net is unchanged (mask ECO
  run 10, runs/simcoe_bf_mask_eco_10.rst).
* One antenna net: test_mode's net to the clock gates' SCE pins, ratio 205.41 on Metal3
  against 200, after the third round had put five diodes on it. Diodes are now placed for a
  ratio 10% below the kit's, and up to four rounds run (commit a2ab6ed).

Run 9 got no sign-off and no chip GDS (its final stage was stopped); its figures are the
script's own.
