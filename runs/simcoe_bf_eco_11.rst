simcoe_bf ECO run 11: the ECO stage on route run 6 with a setup margin
======================================================================

Route run 6 (branch ``release-1.2``, rows cut from NWell to NWell, cells 0.1.4 throughout,
runs/simcoe_bf_route_6.rst) was signed off with setup +0.053 ns, hold in shift and capture
-0.030 ns on two endpoints and ``g_bank[0]`` ``A_DOUT[16]`` at 113.4 fF against 64 fF. ECO
run 11 keeps route run 6's placement, tree and route (the clock tree trial that would have
kept the magnitude sum free of hold cells, runs/simcoe_bf_cts_3.rst, stops in the flow's
incremental global route) and changes only the ECO stage (commit f6321b4), each change at the
cause that route run 6 showed:

* **Setup margin.** The stage's setup repair runs with a margin of 0.15 ns
  (``SIMCOE_BF_ECO_SETUP_MARGIN`` in ``flow/simcoe_bf/eco.mk``) in place of the flow's
  0.05 ns. Route run 6 closed at +0.053 ns; the mask ECO reroutes nets around its change and
  took 4 ps from the chip at release 1.1; and a round's own reroute can take back what its
  repair read on estimates (route run 6's second round repaired to +0.051 ns and read
  +0.022 ns routed). Hold repair keeps the flow's 0.05 ns of setup for itself.
* **Hold after clock edits.** The late-register rule moves leaf buffers and adds twins, and
  repair then reads those clock nets from placement estimates. In route run 6's third round
  the moved ``clkbuf_5_4_0_core_clk_in_regs`` read short, hold repair in shift found nothing,
  and the routed wire left ``u_snap_write.b_last_seen`` 0.030 ns short. The last rounds
  (``SIMCOE_BF_ECO_CLOCK_EDITS`` = 0) make no clock edit, so their hold repair reads every
  clock net extracted.
* **SRAM output load.** The load driver for an SRAM output went beside the pin, but the rows
  in front of the bank pins are full (70% logic and most of the rest decap cells, 60 x 30 um
  beside bank 0's ``A_DOUT[16]``), and the legalizer put it 168 um away above the SRAM. The
  buffer now takes the place of the nearest decap cell within 40 um whose place, with the free
  fill sites beside it, holds the buffer (decap_8 is 3.36 um wide, buf_4 3.84 um). Checked on
  the first try's third-round database in a scratch session: the buffer went 13.9 um from the
  pin, and detailed placement moved it 0.0 um.

First try
---------

The first try (four rounds, the fourth without clock edits) put a buffer on a decap's place
without checking for room. Its figures, by the stage's own extraction (func and shift at the
slow corner for setup, the fast corner for hold)::

    round  setup before  setup after  hold func after  hold shift after  cap after
    1      -1.021        -2.783       -0.231           -0.356            15
    2      -2.783        +0.016       -0.219           -0.356            2
    3      +0.016        +0.041       -0.224           -0.362            1
    4      +0.041        -0.199       +0.051           +0.047            1

* Round 1 ended 1.8 ns worse than route run 6's round 1 (-0.751 ns): hold repair put a
  ``sg13g2_dlygate4sd3_1`` on ``beam_slope[6]`` and ``[7]``, which the lane sequencer's flops
  broadcast to all three lanes over 700 um, and the delay cell drove 0.68 pF (4.2 ns). Its
  placement estimate did not show the wire. Round 2's load drivers mended it.
* Rounds 2 and 3 moved ``eco_clock_twin_2`` among its late loads each time, and each time the
  routed clock put ``g_bank[7].u_bank.access_write``, ``g_bank[5].u_bank.access`` and
  ``u_snap_write.b_last_seen`` 0.5 to 0.6 ns after their launch flops; neither round's hold
  repair saw it. Round 4, without clock edits, saw and mended all ten endpoints (19 delay
  cells in func, the shift misses with them).
* Round 4's reroute took ``u_env.abs_re[31]`` to -0.199 ns (an ``sg13g2_xnor2_1`` driving
  77 fF at 1.0 ns of slew), with no round after it. The buffers for ``A_DOUT[16]`` went 170 um
  away in rounds 3 and 4, as in route run 6, so the pin stayed over its limit.
* The fourth round's script was edited while the round ran, and it stopped at the end on a
  broken line after writing its figures, so that try left no database of record.

The stage therefore has a fifth round, also without clock edits, to take up what the fourth
round's reroute leaves, and the SRAM output buffer needs room beside its decap place.

Second try
----------

Commit f6321b4: five rounds, the fourth and fifth without clock edits, and the decap place
checked for room. By the stage's own extraction::

    round  setup before  setup after  hold func after  hold shift after  cap after
    1      -1.021        -2.417       +0.032           -0.018            16
    2      -2.417        +0.022       -0.031           -0.079            0
    3      +0.022        +0.047       +0.050           +0.049            0
    4      +0.047        +0.033       +0.050           +0.050            0
    5      (stopped)

* The SRAM output buffers went in place of 24 decap cells over the five rounds, and from the
  second round on no SRAM output pin is over its load limit (``A_DOUT[16]`` included); 23
  times no decap with room lay within 40 um (the filter SRAM ``u_history_0`` and the
  coefficient SRAM among them), and the buffer then went beside the pin as before.
* Hold closed by the third round in both modes, with no miss left to the fourth.
* Setup: the repair's margin of 0.15 ns was not reached. In rounds 3 and 4 the repair ended at
  +0.102 and +0.090 ns on its estimates, one endpoint short each time, and the routed result
  read +0.047 and +0.033 ns. That endpoint is ``u_env.magnitude[33]``, behind the two delay
  cells that hold repair after the tree put on its branch (runs/simcoe_bf_route_6.rst); sizing
  alone cannot buy it back.
* The fifth round stopped with signal 11 inside ``repair_timing -setup``, in its buffer move
  (``Rebuffer`` to ``GlobalRouter::getPinGridPositions``), on that endpoint. The stage failed
  and wrote no result.

Third and fourth tries
----------------------

Two runs went on side by side from route run 6, four threads each, in folders of their own:

* third try (``release-1.2``): the rounds without clock edits repair setup by sizing and pin
  swaps only (``-skip_buffering``), which keeps the fifth round out of the buffer move;
* fourth try (a trial folder, script in runs/simcoe_bf_eco_11_hold_cells.patch): the same,
  and each round takes the flow's hold cells (``hold*``, ``sg13g2_dlygate4sd3_1``) off the
  worst path of every endpoint under the setup margin, recovery paths left out, and lets hold
  repair spend only setup slack above that margin, so that the delay goes back on the short
  path's own branch. A scratch session on route run 6's database with placement estimates
  found 27 such cells on the 151 worst endpoints under 0.8 ns.
