simcoe_bf ECO run 12: clock twins grouped by place, setup repaired in mode func
==============================================================================

ECO run 11's third try (runs/simcoe_bf_eco_11.rst) failed sign-off on clock slew alone: 433 ps
at the typical corner on ``spare_hub_flop_0`` and ``_1`` and 232 to 237 ps on three more
registers, against 150 ps. All five pins hang on ``eco_clock_twin_2``. Reading the databases
of each round showed the cause. Route run 6's ``clkbuf_5_7_0_core_clk_in_regs`` (a
``sg13g2_buf_16`` at 1,002 / 1,221 um) drives registers of the ungated tree up to 600 um away.
The late-register rule took the next eight late pins of the net as one group, wherever they
stood, and put the twin at the middle of their box (1,226 / 885 um): 324 um from the spare
flops in the hub, 200 to 300 um from ``u_snap_write``'s FIFO sync flop and bank 7's access
registers. Rounds 2 and 3 found the same pins late and moved the twin back to the same
middle::

    [INFO FLW-0714] eco_clock_twin_2 (sg13g2_buf_16) beside clkbuf_5_7_0_core_clk_in_regs for 5 loads
    [INFO FLW-0716] eco_clock_twin_2 moved among 5 late loads      (rounds 2 and 3)

The rule now groups late pins by place: a group holds the late pins within 80 um of its first
one, at most eight, and a buffer whose loads are all late moves among the largest group
(commit 0afddba). On ECO run 11's final database the five pins fall into three groups (bank 7's
two access registers, the two spare flops, the FIFO flop). The tree builder's long leaf wires
on the ungated tree are the deeper cause; they are left to the next rebuild of the tree.

First try
---------

Commit 0afddba, ``make simcoe_bf-chip-gds THREADS=4 LANE_CORES=4`` on the branch
``release-1.2``, the stage's five rounds from route run 6. Round 1 put 18 twins in, against 7
in ECO run 11, each beside its own group. By the stage's own extraction (func at the slow
corner for setup, the fast corner for hold)::

    round  setup after  hold func after  hold shift after  cells added  nets rerouted
    1      -2.201       -0.104           -0.228            516          1,002
    2      +0.024       +0.051           +0.051            96           183
    3      -3.177       +0.052           +0.052            65           94
    4      -1.638       +0.046           +0.046            3            77
    5      -1.154       +0.051           +0.051            2            33

Sign-off's clocks group on its final database (``signoff run signoff/simcoe_bf.toml --only
clocks -j 3`` on the branch at commit 96e0930, a partial run) passes: the worst clock slew is 132 ps at the typical corner
(``g_bank[6].u_bank.access_write``), 0 of 5,024 pins over. The grouping fixed what it was for.

Two other faults showed in this try:

* Round 3's setup repair put 46 ``sg13g2_buf_1`` in series on a carry net of
  ``u_env.magnitude[9]`` (``rebuffer15413`` to ``rebuffer15456``), and read +0.146 ns on its
  estimates; routed and extracted the path read -3.177 ns. Rounds 4 and 5, which may only
  size and swap pins, sized 41 of them up and reached -1.154 ns. Together with the signal 11
  in ECO run 11's second try, that is the second failure of ``repair_timing``'s buffer move
  here.
* The repair ran in the flow's mode, in which ``scan_en`` is a core_clk input that must reach
  the SCE pins of the adc_clk and spi_sck registers within one core_clk cycle less those
  clocks' setup uncertainty. No sign-off mode has that path (func and capture hold
  ``scan_en`` at 0, shift at 1). Those SCE pins led the setup repair of every round (round 2:
  593 endpoints, -0.859 ns, on ``u_snap_write.u_fifo_b.store[3][33]``), and round 3's worst
  before its repair was ``u_ctrl.u_spi.shift[20]`` SCE at -0.567 ns. The stage's "flow" rows
  show them (round 2: flow -0.478 ns where func reads +0.024 ns).

The try was not signed off further; its database stays in the first try's build folder.

Second try
----------

Commit af25fd5: the whole repair in mode func, and setup repair with ``-skip_buffering`` in
every round (long nets still get buffers from ``repair_design`` and the stage's load drivers).
Round 1's setup repair found 9 endpoints in func (``u_env.magnitude[33]``, -0.011 ns) and
ended at +0.188 ns by sizing and pin swaps. Hold repair in func then read the output bus short
(``out_data[5]``, -0.220 ns), which is the two-corner session's out_clk latency that the flow's
mode leaves out (see the func.sdc comment on the bus), and the stage's leftover hold step
stopped with signal 11 in ``sta::Properties::getProperty``: it read a path after its first
delay-cell insertion had invalidated it. Earlier rounds had never left two endpoints to it.

Third try
---------

Commit 23f810b: setup repair alone reads mode func, between a reload of the flow's mode
before and after it (nets that repair changed fall back to their estimates at each reload, as
the shift step already did); hold repair stays in the flow's mode; the leftover hold step
reads every endpoint before it inserts anything.
By the stage's own extraction (``make simcoe_bf-chip-gds THREADS=4 LANE_CORES=4`` on the
branch ``eco12b``, from route run 6)::

    round  setup after  hold func after  hold shift after  slew/cap after  cells added  nets rerouted
    1      -0.823       -0.043           -0.185            47 / 14         507          1,004
    2      -0.029       +0.053           +0.039            1 / 3           84           155
    3      +0.072       +0.053           +0.053            0 / 2           18           36
    4      +0.035       +0.053           +0.053            0 / 0           4            11
    5      (stopped)

* Setup repair in func saw 9 endpoints in round 1 (flow's mode: 102) and 1 in each later
  round. Round 1 ended at -0.823 ns against -2.201 ns in the first try, and no round added a
  clock twin or moved a leaf buffer after round 1.
* The one endpoint left is ``u_env.abs_re[31]``: the flow's hold cell ``hold12845`` (0.648 ns)
  and an ``sg13g2_xnor2_1`` driving 60 fF at 0.79 ns of slew sit on its path. Rounds 3 and 4
  repaired it by pin swaps to +0.168 ns on estimates, and the routed, extracted result read
  +0.072 and +0.035 ns. Without buffer insertion the repair has no move that mends the xnor's
  load, and the 0.15 ns margin was not reached.
* Every round ended with 0 router violations and 0 antenna nets.
* Round 5 stopped with signal 11 in ``repair_timing``'s pin swap::

      2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
      3# odb::dbITerm::disconnect()
      4# rsz::SwapPinsMove::swapPins(...)

  Round 5 inserted no load driver before its repair (0 nets over a limit); every round that
  did not stop, in this run and in the first try, had inserted at least one before its
  setup repair made its moves. The stage failed, so no final database was written; round 4's
  database (``results/5_7_eco.odb``, +0.035 ns, hold +0.053 ns, no slew or load pin over) is
  not one that make rebuilds, and it was not signed off. The layout picture
  (runs/simcoe_bf_eco_12.png) is of that database.

Round 5 in a scratch folder
---------------------------

Round 5 was run alone on copies of round 4's database and extraction, four ways (the stage's
own ORFS ``run`` call, two or four threads):

* as committed: signal 11 at the same place, so the stop repeats;
* with ``global_route -start_incremental`` before the repair (the ORFS flow's own pattern
  around post-route repair): the repair ran, swapped two pins and read +0.168 ns on estimates;
* the same, run to the end of the round, once with the incremental router left open and once
  closed with ``global_route -end_incremental`` before the stage's full global route: both
  ended with 0 cells added, setup +0.015 ns and hold +0.053 ns in func by the stage's own
  extraction, and the same flow's-mode figures.

The scratch round's +0.015 ns also shows that pin swaps on ``u_env.abs_re[31]`` read better
on estimates than once routed: +0.072, +0.035 and +0.015 ns in rounds 3 to 5. Commit 68595df
opened the incremental router before each round's repair; it did not hold (fourth try, below).

A fifth scratch round, with the router open and one more rule in the stage's load drivers,
mended ``u_env.abs_re[31]``. The rule: every net on a path under the setup margin (paths from
the test inputs left out) whose driver shows more than 0.5 ns of slew gets a load driver, as a
net over 1.2 ns already did. On round 4's database it found one net, the xnor's output
(``_08812_``), put an ``sg13g2_buf_4`` beside the xnor, and the round ended with setup repair
finding nothing under the margin::

    [INFO FLW-0720] 1 nets on paths under the setup margin with more than 0.5 ns of slew at their driver
    [INFO FLW-0708] eco5_load_driver_0 (sg13g2_buf_4) on _08812_ for 1 loads
    [INFO RSZ-0098] No setup violations found
    [INFO FLW-0702] eco after, mode func: setup 0.168 tns 0.00 setup_ends 0 hold 0.053 hold_ends 0 slew 0 cap 0

The worst endpoints are then ``u_env.abs_im[33]`` +0.168, ``u_env.abs_im[28]`` +0.209,
``u_mf.product_3[28]`` +0.219 and ``u_env.abs_re[28]`` +0.224 ns. Commit d86d173 adds the
rule.

Fourth and fifth tries
----------------------

The fourth try (d86d173: the rule, and the incremental router open during repair) stopped in
round 1, inside setup repair, the first time a move touched a net::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Two more scratch rounds, four threads each, settled it. Round 1 from route run 6 with the
router opened before the clock edits stopped on the same GRT-0703. Round 5 from round 4's
database with the rule and no incremental router put its load driver on ``_08812_`` and ran
through its repair (nothing under the margin, so no move). Commit 8e7a658 takes the
incremental router out again and keeps the rule. A round whose repair has moves to make and
that inserted no load driver may still stop as round 5 of the third try did; the rule makes
that rarer but does not rule it out, and the cause in the router is not known.

The fifth try (8e7a658) was started from route run 6 at four threads. Its first two rounds,
by the stage's own extraction, before the session ended::

    round  setup after  hold func after  hold shift after  slew/cap after  cells added  nets rerouted
    1      -1.745       -0.038           -0.089            49 / 16         520          1,015
    2      +0.243       -0.088           -0.119            0 / 3           77           140

The rule found 12 nets in round 1 and 5 in round 2. Round 1's worst path is again hold
repair's delay cell on the lanes' ``beam_slope[6]`` broadcast net (``hold15112``, 0.516 pF),
which round 2's load drivers mended, as in ECO run 11. Round 2 added two clock twins and moved
one leaf buffer, and its hold misses sit on those clocks; rounds 3 to 5 had not run.

Still open
----------

* The ECO stage run to its end at 8e7a658 or later, then the chip's sign-off with --record.
* The flow's hold cell ``hold12845`` still sits on ``u_env.abs_re[31]``'s path; the clock
  tree trial (runs/simcoe_bf_cts_3.rst) would keep such cells off the envelope's sums.
* The flow's mode reads -1.079 ns on 492 ``scan_en`` SCE endpoints after round 4, which the
  repair no longer looks at; no sign-off mode times those paths.
