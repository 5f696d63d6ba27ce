bf_lane routing, run 1
======================

This run took the placed lane of run 2 (570.24 x 279.72 um, setup +0.151 ns
at placement) through the clock tree, routing and the final stage to GDS, on
four cores with corners slow and fast. It was made with ``make bf_lane-cts``,
``bf_lane-route``, ``bf_lane-final`` and ``bf_lane-abstract``. Because
``flow/common/synth.tcl`` changed after the lane was synthesized, each call
named the earlier stages with ``make -o`` so that the placed database was
kept and not rebuilt from a new synthesis. We then ran the whole sign-off,
``signoff run signoff/bf_lane.toml -j 4``. Routing and the final stage were
made a second time from the same tree once the settings file had its last
edit, and the database, DEF and netlist came out byte for byte the same. The
third sign-off run, on that database, gave the same figures.

.. image:: bf_lane_route_1.png

Clock tree
----------

The tree was built with clusters of eight sinks (the kit's fanout limit) and
a buffer every 100 um. It has 106 buffers, with one tree below each clock
gate and one for the free registers. Repair is left out of the tree step, and
``post_cts.tcl`` reads the lane's SDC again after ``set ::clock_tree_built
1``, so that the port budgets count from the mean clock arrival, and then
repairs with 50 ps of setup and hold margin.

The tree step's own report comes from before that hook, while the input
delays still counted from the ideal clock edge. It read 0.847 ns of hold
violation on the input paths, which is the insertion delay of the tree::

    "cts__timing__hold__ws": -0.847044,
    "cts__clock__skew__setup": 0.959435,

With the budgets read against the built tree, only two endpoints were left
to repair::

    [INFO RSZ-0046] Found 2 endpoints with hold violations.
        final |       0 |       2 |            0 |    +0.0% |   0.069 |   0.000 | operand_i[9]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 2 hold buffers.

Note that the flow's 0.96 ns of skew is not the spread at the registers.
Sign-off reads 0.109 ns of clock skew and 0.080 ns at the 142 port
registers.

Routing
-------

Global routing used adjustments of 0.65 on Metal2 and 0.15 on Metal3 and
Metal4 (``global_route.tcl``), because Metal2 carries most of the pin access
and there are no signals on Metal5. It finished without overflow::

    Metal2           13355          9182           68.75%             0 /  0 /  0
    Metal3           42165         17546           41.61%             0 /  0 /  0
    Metal4           33260          3047            9.16%             0 /  0 /  0

Repair at global route left setup 66 ps short in the flow's report, with
both corners in one session, and one antenna diode was added. We took that as
nearly met, because extraction reads setup better than the global route
estimate, and started detailed routing.

The first attempt stopped before detailed routing. ``decap.tcl`` filled the
gaps with ``sg13g2_decap_8`` alone, which cannot fill a gap that is not a
multiple of eight sites::

    [ERROR DPL-0002] Could not fill gap of 331 sites (158.88x3.78 um) at (5.28, 3.78) um between core_left and u_trig.quarter\[6\]$_DFF_P_

The script now uses ``insert_decap``, which places cells where the static
drop is highest and leaves the other gaps free for antenna diodes. The kit's
Liberty gives its decap cells no capacitance, so each cell counts as one
unit and the target is 2,000 cells, about half of the free area. The decap
cells go in before detailed routing, and the fill after routing has none,
because decap cells added as fill can break M1.b. Detailed routing then
converged in five passes and eight minutes::

    [INFO DPL-0056] Placed 2000 decap cells. Total capacitance: 0.002000
    [INFO DRT-0199]   Number of violations = 1593.
    [INFO DRT-0199]   Number of violations = 489.
    [INFO DRT-0199]   Number of violations = 424.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Sign-off
--------

The first whole run failed two checks. ``structure`` found four unread
inputs, which are the sign-extension bits of the bank word::

    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": operand[14], operand[15], operand[30], operand[31]

The lane registers ``operand[29:16]`` and ``operand[13:0]``, whose top bits
are the signs, so the copies above them are never needed. They are listed
under ``[[allow]]`` with that reason. ``record`` failed because
``runs/signoff.csv`` has no row for the lane yet. That row stands in
``signoff/pending`` until the figures are recorded with ``--record``. The
second and third runs ended::

    SIGNOFF OPEN bf_lane (not signed off): 27 passed; open: record; not applicable: frozen, macros, rebuilt, levels, goals, faults

The configuration now has the port budgets that the SDC sets, a ``capture``
mode (40 ns, ``test_mode`` 1, ``scan_en`` 0) for the limits' test clock
entry, and power from the lane bench's own run (``case=lane``).

The worst setup path is still the start delay from ``beam_slope``, and the
worst hold path is an operand input at the fast corner::

    slack setup/func/slow_1p08V_125C | 0.27901 ns (at least 0), beam_slope[3] to delay[20]$_DFFE_PP_/D
    slack hold/func/fast_1p32V_m40C | 0.058624 ns (at least 0), operand[25] to operand_i[9]$_DFF_P_/D
    ir drop/VDD | 0.19258 % (at most 1), 2.31 mV at clkbuf_leaf_19_core_clk_regs (558.48, 226.292)

Figures
-------

Timing is in ns. The flow's figures have both corners in one session, and
sign-off's are one corner at a time on extracted parasitics.

=============================  ==========  ==========  ==========  ==========  ==========
figure                         placement   tree        global      final       sign-off
                               (run 2)     (repaired)  route       (flow)
=============================  ==========  ==========  ==========  ==========  ==========
setup WNS, func, slow          +0.151      +0.056      -0.066      +0.325      +0.279
setup TNS, func, slow          0.000       0.000       -0.085      0.000       0.000
hold WNS, func, both corners   --          +0.069      +0.073      +0.063      +0.059
hold WNS, func, slow           --          --          --          --          +0.243
setup WNS, func, fast          --          --          --          --          +1.554
setup WNS, shift, slow         +10.027     --          --          --          +9.646
global route overflow          --          --          0           --          --
router violations              --          --          --          0           0
DRC markers (kit deck)         --          --          --          --          0
cell area (um2)                90,495      95,376      95,913      95,913      95,913
utilization                    59%         63%         63%         63%         63%
=============================  ==========  ==========  ==========  ==========  ==========

Sign-off also gives 9.317 mW at the typical corner on the lane bench, 0.19%
static drop on VDD and 0.11% on VSS, port skew 0.080 ns at slow, clock slew
28 ps, and 215,679 um of signal wire (Metal2 72,704, Metal3 121,897, Metal4
21,078). Every timing view below was written from the routed database.

======================================  ======================================
view                                    path
======================================  ======================================
LEF (pins west, supplies on TopMetal1)  ``build/bf_lane/abstract/bf_lane.lef``
Liberty, slow                           ``build/bf_lane/abstract/bf_lane_slow.lib``
Liberty, fast                           ``build/bf_lane/abstract/bf_lane_fast.lib``
Liberty, typical                        ``build/bf_lane/abstract/bf_lane_typ.lib``
======================================  ======================================

Each view was written in a session with one corner loaded, on the extracted
layout with the clock propagated. The arcs now carry the tree's insertion
delay. ``addr_issue[0]`` has 1.43 ns of clock to output at slow and 0.60 ns
at fast, where the placed views gave 0.58 and 0.22 ns. The operand inputs
need 0.43 ns of hold at slow and 0.22 ns at fast, which the top's crossbar
path must give.

Weak points and what was not checked
------------------------------------

* The drop limit is met at the bench's activity only. The flow's own
  analysis, with the timer's default activity (75.9 mW at slow), reads 4.08%
  on VDD and 3.57% on VSS. The worst cells lie east of the last TopMetal1
  straps (VDD at x = 516 um, VSS at 504 um, against a core edge at 565 um),
  and the current reaches the rails only through the via stacks under those
  straps, since the Metal5 straps join the rails nowhere else. A denser
  grid or a strap at the east edge belongs to the floorplan.
* A stricter copy of the kit's antenna deck, in which a diffusion of under
  0.16 um2 on the net protects nothing, was run apart from sign-off on
  ``6_final.gds``. It marks one net, ``delaynet_0_core_clk`` into the clock
  gate ``_12028_``, at a ratio of 200.25 against 200, which is inside the
  ratio of 220 that may stand for this count. The kit's deck and ``check_antennas`` pass.
  Antennas on nets that cross the lane's edge can only be judged at the top.
* ``runs/signoff.csv`` holds no row for the lane, so the ``record`` check is
  open.
* The scan chain was not simulated through the routed netlist. Sign-off
  compares the netlist with ``scan_en`` and ``test_mode`` at 0 only.
* Density rules were not run on the lane. Metal fill is left to the top.
* The rtl check rests on 20,000 random cycles for 80 of 1,446 compare points
  in the multipliers. Two mutants survive (``result_im`` without reset, and
  ``running`` stuck at 1 in the address issue), within the bars.
