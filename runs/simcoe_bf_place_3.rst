simcoe_bf placement, run 3
==========================

Run 2 missed the placed limit by 15 ps on the 34-bit negation from
``u_mf.y_im`` to ``u_env.abs_im``, so ``env_out`` now registers the filter
result before the absolute values. Run 3 is ``make simcoe_bf-place-timing``
on that RTL, which also resynthesized the top, because ``func.sdc`` had
changed since run 2 and the stamps follow content. It used the lane's views
written from the routed lane.

.. image:: simcoe_bf_place_3.png

The magnitude path is gone from the worst list, but the shading multiply in
``u_snap_write`` now misses by 1.25 ns::

    mode func
    worst slack max -1.251
    tns max -12.116
    worst slack min -0.566
    channel S utilization 15.1% (15430 um2 of cells in 853 x 120 um)
    channel N utilization 14.8% (15163 um2 of cells in 853 x 120 um)
    u_snap_write.product[24]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.96    8.21   -1.25 (VIOLATED)

    Startpoint: u_snap_write.state[2]$_DFF_PN0_

The path starts at the shading state register, selects I or Q and runs the
14 x 16 multiply into ``product`` in one cycle. In run 1 the same RTL stage
had 0.34 ns to spare, so the placement of ``u_snap_write`` in the south band
decides it. The cause is in the RTL: the operand select and the multiply
share a cycle. The fix that follows is to register the operand before the
multiply (one more cycle in the shading loop, which has about 0.7 cycles of
margin against the rate of both buses) or to split the multiply into two
registered halves. It was not made in this session.

====================================  =============  =============
figure                                run 2          run 3
====================================  =============  =============
setup WNS, func, slow (ns)            -0.391         -1.251
setup TNS, func, slow (ns)            -1.903         -12.116
setup WNS, shift and capture (ns)     +11.44         +11.437
hold WNS, fast, ideal clocks (ns)     -0.568         -0.566
bank channel S / N utilization        13.2% / 15.6%  15.1% / 14.8%
====================================  =============  =============

Not run: clock tree, global route and sign-off of the top at three lanes.
