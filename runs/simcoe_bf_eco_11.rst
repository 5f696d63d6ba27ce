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

Fourth try: round 1 took 12 of the flow's hold cells off (``hold12866``, ``hold12867``,
``hold14563``, ``hold14564`` and 8 more) and ended at -1.500 ns (func setup), hold -0.001 ns in
func and -0.065 ns in shift, against -2.417 ns in the second and third tries, whose round 1 is
the same run. Round 2 took 7 more off, all cells that round 1's own hold repair had put in
(``hold15087`` and on), and then stopped on the stage's own bookkeeping check (FLW-0709: 47 edited
nets, 40 found in round 1's SPEF). Why 7 of those nets were missing from the SPEF was not
looked into; the try left no database. The rule stays a trial (runs/simcoe_bf_eco_11_hold_cells.patch).

Third try: the result of record
-------------------------------

Commit 6928d0c, ``make simcoe_bf-chip-gds THREADS=4 LANE_CORES=4`` on the branch. Rounds 1 to 3
are the second try's, to the figure. By the stage's own extraction::

    round  setup after  hold func after  hold shift after  slew/cap after  cells added  nets rerouted
    1      -2.417       +0.032           -0.018            51 / 16         508          997
    2      +0.022       -0.031           -0.079            0 / 0           64           126
    3      +0.047       +0.050           +0.049            0 / 0           16           38
    4      +0.156       +0.050           +0.050            0 / 0           3            17
    5      +0.156       +0.050           +0.050            0 / 0           0            0

Round 4's setup repair, by sizing and pin swaps alone, started from +0.047 ns on
``u_env.magnitude[33]``, removed one buffer and swapped the pins of five cells, and ended at
+0.156 ns with no endpoint under the margin; hold repair then found two endpoints and put two
delay cells in. The routed and extracted result read the same +0.156 ns. Round 5 found nothing
to do and routed nothing. Every round ended with 0 router violations and 0 antenna nets.

Sign-off
--------

``signoff run signoff/simcoe_bf.toml --only slack,electrical -j 2 --out
build/signoff/simcoe_bf_timing`` on the branch at commit 6084496, on the third try's final
database (a partial run, so no verdict; it reads the kit's 0.1.4 cells and SRAM views in every
corner)::

    PASS  electrical   28 of 28 items passed
    PASS  slack        51 of 51 items passed
    figures: period_ns=7.518 setup_slack_ns=0.15591 hold_slack_ns=0.050247

Setup in func at slow is +0.156 ns, which is the repair's margin of 0.15 ns kept through the
reroute and extraction; hold +0.050 ns; no pin over its slew, capacitance or fanout limit in any
mode or corner (route run 6: ``A_DOUT[16]`` at 113.4 fF). The 20 worst setup endpoints in func
at slow, from sign-off's timing table (``timing/func/slow_1p08V_125C/sta.tsv``), in ns::

    +0.156 u_env.abs_im[33]           +0.162 u_env.abs_re[31]           +0.170 u_mf.product_3[26]
    +0.184 u_env.magnitude[32]        +0.199 u_mf.product_3[28]         +0.241 u_env.abs_im[28]
    +0.241 u_mf.product_3[27]         +0.265 u_env.abs_re[28]           +0.278 u_mf.product_2[28]
    +0.290 u_mf.operand_sum[15]       +0.295 u_env.coarse[8]            +0.319 u_snap_write.partial_high[15]
    +0.326 u_env.abs_im[31]           +0.343 u_mf.product_3[24]         +0.351 u_mf.product_1[27]
    +0.359 u_mf.product_1[28]         +0.371 u_snap_write.partial_low[20] +0.372 u_snap_write.partial_low[21]
    +0.391 u_mf.product_2[27]         +0.394 u_mf.acc_im[33]

The envelope's absolute-value and magnitude sums and the filter's products still lead, now with
+0.156 to +0.394 ns.

The full sign-off, ``signoff run signoff/simcoe_bf.toml --record -j 9`` at the same commit,
beside the mask ECO's layout at four threads. Every group that had ended when this record was
written passes (design, size, structure, bench, antenna, equiv, placement, crossings,
parasitics, electrical, slack, coverage, corners, grid, constrained, exceptions, sdc, macros,
gatesim, power, mutants, ir, rtl, lvs), routing is open on the bond pads' ``tool:`` item alone,
and one group fails::

    FAIL  clocks       18 of 21 items passed
            fail slew/func/typ_1p20V_25C: 433.04 ps (at most 150), spare_hub_flop_0/CLK; 5 of 5024 pins over

The five clock pins over 150 ps at the typical corner (the same in shift and capture) are
``spare_hub_flop_0`` and ``_1`` (433 ps), ``g_bank[7].u_bank.access_write`` and ``access``
(237 ps) and ``u_snap_write.u_fifo_b.g_sync[3].u_wr_to_rd/stage1`` (232 ps).
``g_bank[7].u_bank.access_write`` is one of the endpoints whose capture clock came 0.5 to
0.6 ns late in rounds 2 and 3 of the second try (the hold misses above), and rounds 4 and 5,
which make no clock edit, mend hold with delay cells and leave clock slew as they find it. The
late-register rule (clock slew over 170 ps at slow) runs only in rounds with clock edits, and
the buffer that it moved in rounds 2 and 3 (``eco_clock_twin_2``) left late loads behind it
each time. Which edit left the spare flops at 433 ps was not read. The next step is a rule that does
not move the same buffer back and forth (a twin for the late group rather than a move), or a
round with clock edits followed by two without. Then the rest ended::

    PASS  drc          3 of 3 items passed, 4097 s
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF FAIL simcoe_bf (not signed off): 27 passed; failed: clocks; open: routing; not applicable: lock, frozen, rebuilt, faults, record

DRC passes with no pending row: no NW.b1 marker outside the SRAMs, as in route run 6. The run
wrote the chip's figures to the branch's runs/signoff.csv (``--record``).

.. image:: simcoe_bf_eco_11.png

The picture is the final database of the third try (cells blue, SRAMs grey, lanes green, pads
orange), drawn by ``flow/simcoe_bf/picture.py`` from its DEF.
