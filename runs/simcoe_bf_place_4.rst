simcoe_bf placement, run 4
==========================

Run 3 missed the placed limit by 1.25 ns on the shading multiply in ``u_snap_write``. Its
operand is now a register of its own and the 14 x 16 multiply is split into two 14 x 9
partial products that are summed with the rounding constant in the next cycle. The shading
loop keeps its seven cycles. After the clock tree runs (runs/simcoe_bf_cts_1.rst) the
envelope's magnitude was also rewritten as ``max + floor(3*min/8)``. The other changes in
this run are in the flow: the lane's ``scan_in`` hop is bounded in func like the other scan
hops, the root clock gates are fixed at the top centre of the north channel, spares get
their supplies before they are made dont_touch, and a ``scan_tail_mux`` is put in front of
each of ``out_data[3:0]`` whatever synthesis made of the tied scan tail.

The core is 1,663.20 um (die 2,373.60 um), which ``make utilization`` gives for 52% from
both levels' synthesized cells (472,800 um2 at the top, 3 x 86,100 um2 in the lanes) and
the SRAMs.

.. image:: simcoe_bf_place_4.png

``make simcoe_bf-timing TIMING_STAGE=3_place``, slow corner, ideal clocks::

    mode func, stage 3_place
    worst slack max 0.320
    tns max 0.000
    worst slack min -0.573
    Design area 1714196 um^2 62% utilization.
    channel S utilization 13.7% (14023 um2 of cells in 853 x 120 um)
    channel N utilization 14.5% (14876 um2 of cells in 853 x 120 um)
    [INFO FLW-0409] scan chains from adc_b_data[3:0] to scan_tail_mux_0..3, chain 0: 1602 flops,
      chain 1: 1602 flops with u_lane_2, chain 2: 1601 flops with u_lane_1, chain 3: 1601 flops with u_lane_0

``make floorplan-check-top`` passes every item (pads on their sides, 15 macros fixed in their
planned orientation, no cell in the channel middles, four chains of 1,601 and 1,602 flops
that end on the output muxes).

====================================  =============  =============
figure                                run 3          run 4
====================================  =============  =============
setup WNS, func, slow (ns)            -1.251         +0.320
setup TNS, func, slow (ns)            -12.116        0.000
hold WNS, fast, ideal clocks (ns)     -0.566         -0.573
bank channel S / N utilization        15.1% / 14.8%  13.7% / 14.5%
====================================  =============  =============

The hold figure is before the clock tree and with both corners in one session.
