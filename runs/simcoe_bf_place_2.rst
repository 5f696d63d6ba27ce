simcoe_bf placement, run 2
==========================

This run placed the chip top with ``N_LANES`` = 3 on the outline derived from
52% starting utilization, through ``make simcoe_bf-place`` and
``make simcoe_bf-place-timing`` on eight cores. It is the first run with
stitched scan chains and spare cells. Timing has ideal clocks and parasitics
estimated from placement, and it rests on the lane's abstract
(``build/bf_lane/abstract``, 570.24 x 279.72 um), so every figure is an
estimate.

.. image:: simcoe_bf_place_2.png

Outline and floorplan
---------------------

The core is 54 steps of 30.24 um (1,632.96 um), and the die 2,343.36 um. We
count cells as synthesized logic cells without buffers or ties, with scan
flops: 430,300 um2 at the top, 3 x 83,200 um2 in the lanes and 724,900 um2 of
SRAM, which start at 52.7%. Two changes were needed to fit it:

- The west corridor beside the bank tower is 39 um instead of 60 um. At the
  smaller width the crossbar hub would otherwise be 99 um, and the macro
  script now stops below the plan's 120 um. The hub is 120.44 um::

    [INFO FLW-0206] south band 351.54 um, crossbar hub 120.44 um

- The south side's eight pads east of the supply group need an 83.3 um pitch
  on the smaller die, so the pad ring now allows 2 um between pads (filled by
  an I/O filler) instead of 5 um::

    [ERROR FLW-0103] IO_SOUTH: 8 pads do not fit in 666.6800000000001 um

``make simcoe_bf-synth`` runs now. The shared script's cell count on a
flattened copy no longer throws, and no change to it was needed.

Scan, spares and the flow's mode
--------------------------------

The chains are stitched by ``scan_stitch.tcl`` after global placement. One
snake in 30 um bands orders every top flop, the order is cut into four
chains, and lanes 2, 1 and 0 are spliced into chains 1 to 3 beside their
``scan_in`` pins. Each synchronizer's first stage is followed at once by its
second stage. Each chain starts on an adc_clk flop and ends on a core_clk
flop, and the output gate of ``out_data[k]`` (synthesis folded the tied
``scan_tail`` into a ``nor2b``) becomes ``scan_tail_mux_<k>``, whose ``A1``
takes the chain's end::

    [INFO FLW-0409] scan chains from adc_b_data[3:0] to scan_tail_mux_0..3, chain 0: 1579 flops,
      chain 1: 1579 flops with u_lane_2, chain 2: 1578 flops with u_lane_1, chain 3: 1578 flops with u_lane_0

The 6,314 flops do not divide by four, so two chains are one flop longer.
``spare_cells.tcl`` adds 132 spares after global placement in eleven regions
(north channel west, centre and east, above the tower, both bank channels,
hub, west corridor, south band west, centre and east), each two flops, two
NAND2, two NOR2, two inverters and a mux with tied inputs::

    [INFO FLW-0502] 132 spare cells in 11 regions

The flow now times ``func.sdc`` in a mode of its own (``SIMCOE_BF_MODE`` =
flow) with ``test_mode`` and ``scan_en`` free as core_clk inputs, so repair
buffers both nets. Only the test clock muxes are held on the functional
clocks. adc_clk and spi_sck get 17 and 6 core_clk periods there, so the
chain's hops between domains are timed as one core cycle instead of against
clocks with no common period. Neither SCE tree nor the clock gates' test
enables show up in the slew checks any more, where run 1 read 4.86 ns.

The first timing read after stitching missed by 6.1 ns at SCD pins in func,
because the kit's Liberty gives the SCD checks no SCE condition, so holding
``scan_en`` low does not remove them. ``func.sdc`` now bounds hops from
registers to SCD pins by one core_clk period and leaves their hold to the
shift mode. A false path there was refused by sign-off, which wants every
crossing bounded::

    fail crossings/func: core_clk to adc_clk: no bound on the paths to u_adc_a.x1_line[0][101]$_DFFE_PP_/SCD ...

Results
-------

======================================  ============  ============  ============
figure                                  run 1d        run 2         run 2b
======================================  ============  ============  ============
lanes, core side (um)                   4, 1,844.64   3, 1,632.96   3, 1,632.96
start by the specification's count      43%           52.7%         52.7%
flow's utilization (lanes as blocks)    55%           64%           64%
scan chains, spare cells                none, 0       4, 132        4, 132
placed standard cells                   24,860        25,473        about the same
standard cell area (um2)                491,773       496,097       about the same
setup WNS, func, slow (ns)              +0.541        -0.391        -1.161
setup TNS, func, slow (ns)              0.000         -1.903        -10.612
setup WNS, shift and capture (ns)       not read      +11.440       +11.264
hold WNS, ideal clocks (ns)             -0.617        -0.568        -0.574
bank channel S, N utilization           not read      13.2%, 15.6%  15.4%, 13.3%
======================================  ============  ============  ============

Run 2b added a hard blockage over the 50 um strip east of the lanes and was
dropped. Run 2 is the database in the picture and the one the make targets
rebuild. Its lines from ``make simcoe_bf-place-timing``::

    mode func
    worst slack max -0.391
    tns max -1.903
    worst slack min -0.568
    channel S utilization 13.2% (13497 um2 of cells in 853 x 120 um)
    channel N utilization 15.6% (16001 um2 of cells in 853 x 120 um)

The channels stay far below the 40% limit because the hard blockage over the
middle 60% of each channel leaves only the bands at the SRAM pins.

Run 2 misses the specification's placed limit of -0.376 ns by 15 ps on nine
endpoints. The worst path is the magnitude of ``u_mf.y_im`` into
``u_env.abs_im``, a 34-bit carry chain of 6.2 ns at slow. The placer put
``u_env`` into the 50 um strip between the lanes and the east core edge, and
the chain runs from the hub around the lane column to the north channel::

    u_env.abs_im[32]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.94    7.33   -0.39 (VIOLATED)
    u_mf.sum_im[28]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    6.91    7.24   -0.33 (VIOLATED)

Blocking the strip (run 2b) made it worse, since ``u_env`` then split between
the south-east band and the north channel. The fix is in the logic or the
unit placement (the magnitude chain pipelined, or ``u_env`` held beside
``u_mf`` in the north-east), not in the strip. The placed hold misses are at
SRAM data inputs (``A_DIN``, -0.24 ns at fast) before the tree.

Sign-off configuration
----------------------

``signoff/simcoe_bf.toml`` now has the lane's ``[[macro]]`` with its slow,
typical and fast views, board drivers for every input group, the 16 mA pads'
pad pins under ``[[timing.macro_pin]]``, a capture mode, port bounds for the
test modes, every crossing of the RTL and the scan ``[[inserted]]`` entry.
``signoff run --early`` gives SIGNOFF PARTIAL with no fail on the
synthesized netlist and on the run 2 database (lock, constrained, exceptions
and sdc pass). The shift and capture ports are now bounded by input and
output delays against core_clk instead of maximum delays, because sign-off
takes an input with a maximum delay as asynchronous.

Open
----

- Placed WNS is -0.391 ns against -0.376 ns (above).
- The lane's views were rewritten during this run, with distinct slow, fast
  and typical timing. Earlier the slow and fast views were equal, which
  sign-off takes as a typical-only view.
- The crossings are listed but not yet judged, since only the whole run
  checks them. The output bus multicycle still rests on no testbench
  assertion, and the SCD bound and its hold exception rest on the constant
  ``scan_en`` alone.
- No shift simulation has run through the chains. The chain check of the
  floorplan script has no top-level chain table yet, and it does not step
  through a lane from ``scan_in`` to ``scan_out``.
- Spare flops are plain flops on the free core clock, outside the chains.
- The four lane outputs that nothing reads (``issue_valid`` and ``acc_valid``
  of lanes 1 and 2) are floating nets (RSZ-0020).
- Global route was not judged. ``make simcoe_bf-groute`` on this placement
  (after the tree and the flow's repair) still had overflow after its first
  pass and was stopped during its 30 extra iterations::

    [INFO GRT-0101] Running extra iterations to remove overflow.

  Metal2 keeps 33% and Metal3 48% of their tracks after the layer
  adjustments, so the congestion map is the next thing to read.
