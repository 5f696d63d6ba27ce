simcoe_bf route run 3
=====================

Route run 3 takes the frozen netlist through the flow again with the fixes that route run 1's
sign-off asked for: a gap between the back-to-back bank rows, the pad metal exits, buffered and
balanced lane clocks, leaf buffers for registers that the tree hung on its branch nets, a
buffer of its own for the out_clk divider, and an AND with scan_en at each lane's scan_in.
The flow settings are those of commit cd06b7f. Every stage ran at eight threads.

Placement: four attempts at env_out
-----------------------------------

Route run 1 failed the clock slew limit on env_out's registers (223 ps at typical) and the
port skew limit on the out_clk divider (1.48 ns in shift), and its record blamed env_out's
spread along the whole east side. Three ways of holding env_out together failed:

* A placement region for ``u_env.*``. The global placer counts every placement blockage of the
  core as fixed area inside a region (142,374 um2, with the bank channels' middles), so a
  350 um wide region read -238% utilization and diverged (GPL-0305). At 500 um it started, but
  its timing-driven pass that keeps buffers crashed twice at eight threads (signal 6 in
  ``Rebuffer::fullyRebuffer``). With that pass virtual (``GPL_KEEP_OVERFLOW = 0``) detailed
  placement failed its region check on three flops at the region's edge, and once the region
  was released before detailed placement the placed design read -6.08 ns (no kept
  timing-driven buffers); after the tree and repair it read -0.638 ns, on mf_core,
  snap_write and env_out.
* Gathering env_out's placed cells into the south-east corner after global placement. Only
  cells named ``u_env.*`` moved; the envelope's unnamed logic stayed behind. After the tree
  setup read -0.864 ns on env_out's adders, and global route did not converge: 9,821
  congestion markers at iteration 25, on horizontal layers between y 600 and 1,000 um and in
  the pad ring.

We kept route run 1's placement of env_out and fixed the two clock items after the tree
instead, where the cause was found:

* The slew. The tree builder had hung five env_out registers, ``u_env.magnitude[16]`` among
  them, straight on an upper net of its H-tree (``clknet_4_1_0_env_clk_regs``, 460 x 330 um).
  ``post_cts.tcl`` now gives such registers leaf buffers of their own, one for each group of
  up to eight within 60 um: 12 buffers in this run.
* The skew. The divider's flops sat on an env_out leaf 1.4 ns after the output registers,
  which hang behind a clock gate of their own. They now get a buffer fed from that gate's
  clock input, placed beside it.

Lane-bank loop
--------------

Route run 1's worst paths were lane 1's address issue into bank 1's address registers. Read
at the slow corner in a scratch timing session on route run 1's 6_final.odb with its SPEF (the
flow's extraction, not sign-off's), the four stages of the loop were:

=====  ===========================  ======  =======  ======================================
stage  path                         launch  capture  slack, what dominated
=====  ===========================  ======  =======  ======================================
1      lane issue to address reg    2.90    2.13     -0.270: lane pin slew 1.49 ns, clock to
                                                     addr_issue 2.04 ns, an a22oi_1 into
                                                     229 fF (2.26 ns)
2      address reg to SRAM          2.27    1.88     +1.991
3      SRAM to read register        1.79    4.36     +2.207
4      read register to lane        4.36    2.57     +0.280: read register into 509 fF
                                                     (2.39 ns)
=====  ===========================  ======  =======  ======================================

Latencies in ns at the clock pins (lanes: at the lane's clock pin, before its own 0.8 to
0.9 ns of insertion). The root gate drove each lane's clock pin alone, since the tree builder
skips a net with one sink (CTS-0041), so the lanes were clocked late and slowly. After
buffering the lane clock nets their pins sit at 2.6 to 2.8 ns with 0.1 ns of slew, and
``post_cts.tcl`` adds delay cells behind a lane's root gate until stages 1 and 4 have even
slack at the tree:

::

    [INFO FLW-0603] u_lane_0: issue slack 2.077 ns, operand slack 0.655 ns, 0 delay cells
    [INFO FLW-0603] u_lane_0: issue slack 1.466 ns, operand slack 1.208 ns, 1 delay cells
    [INFO FLW-0603] u_lane_1: issue slack 2.106 ns, operand slack 1.779 ns, 0 delay cells
    [INFO FLW-0603] u_lane_2: issue slack 2.463 ns, operand slack 2.198 ns, 0 delay cells

The electrical parts of stages 1 and 4 (gates and registers driving long nets) are left to the
ECO stage, which repairs them with the routed parasitics.

Clock tree
----------

``make simcoe_bf-timing TIMING_STAGE=4_cts`` (both corners in one session, sign-off's modes)::

    mode func, stage 4_cts
    worst slack max -0.016
    mode shift, stage 4_cts
    worst slack min 0.050

The func hold figure of that session (-0.759 ns) is the output bus, which the fast corner alone
passes (runs/simcoe_bf_cts_1.rst, run 3).

Global and detailed route
-------------------------

Global route ended with no overflow. The first detailed route reached 19,609 violations after
the first pass, 15 at iteration 15 and one at iteration 18, a Metal2 short between net
``_04291_`` and a VSS via in the crossbar hub at (1274.3, 877.0) um::

    violation type: Short
        srcs: net:_04291_ net:VSS
        bbox = (1274.2500, 876.8150) - (1274.4500, 877.1050) on Layer Metal2

It then spent about three minutes an iteration in stubborn-tile passes without removing it, and
was stopped at iteration 21, since the flow's default end is iteration 64. The route now ends
at iteration 20 (``DETAILED_ROUTE_END_ITERATION``), and the ECO stage, which routes again,
takes up what is left.

The second route ended at iteration 20 with the same single short, and the flow's antenna round
after it left no antenna violation.

.. image:: simcoe_bf_route_3.png

Sign-off
--------

``signoff run signoff/simcoe_bf.toml`` without the drc and lvs groups, ``--out
build/signoff/simcoe_bf``, on the routed database with no ECO stage::

    FAIL  slack        setup/func/slow: -2.0494 ns, u_lane_seq.lane_bank[3] to u_lane_1/operand[6];
                       21 of 11083 endpoints miss
                       hold/*/*: -0.411 to -0.449 ns, g_bank[3].u_bank.access_write to the SRAM's
                       A_WEN and A_REN; 22 to 33 endpoints at every corner and mode
                       recovery/func/slow: -0.47903 ns, core reset to g_bank[6].u_bank.access
    OPEN  electrical   slew/func/slow: 161 pins over; capacitance/func/slow: 104 pins over
    FAIL  clocks       port_skew/func/slow/core_clk: 0.72057 ns (at most 0.5), u_env.out_data_o[0]
                       slew/func/typ: 189.63 ps (at most 150), u_lane_seq.mf_slot; 9 pins
    OPEN  routing      top_layer: 48 nets above Metal5 (bond pad pins, the tool row)
    FAIL  gatesim      resets_min on the synthesized and routed netlists, every start
    PASS  equiv, rtl   (their pending rows for the lanes' scan_in pins now fail as unused)
    figures: power_mw=43.006 ir_drop_pct=0.425 cell_area_um2=617722 placed_cells=30923
             wire_length_um=2.33e+06 clock_slew_ps=189.63

=================================  ============  ============
figure                             route run 1   route run 3
=================================  ============  ============
setup WNS func, slow (ns)          -0.855        -2.049
setup endpoints missed             41            21
hold WNS, worst mode (ns)          -0.014        -0.449
pins over slew / capacitance       112 / 103     161 / 104
clock slew at typical (ps)         223           190
port skew, worst                   1.48 (shift)  0.72 (func)
equivalence, RTL comparison        fail          pass
router violations                  0             1
=================================  ============  ============

What got better: the lanes' scan inputs now equal the RTL's tie-low in functional mode (equiv
and rtl pass, with no undecided register), env_out's clock slew and the divider's port skew in
the test modes pass, the lane clock pins have 0.1 ns of slew instead of up to 2.2 ns. What got
worse is mostly electrical, as in route run 1: the crossbar selects reach the lanes through
chains of sg13g2_buf_1 fanout buffers (-2.05 ns), and bank 3's SRAM clock pin is driven through
557 fF at 0.60 ns of slew, which raises the SRAM's hold time past its enables (-0.41 ns). The
divider's buffer now clocks it 0.7 ns ahead of the output registers in func, since it skips
their clock gate; its feed must be one level lower.

ECO stage on route run 1
------------------------

The ECO stage (``flow/simcoe_bf/eco.tcl``, ``make simcoe_bf-eco``) was run on route run 1's
database at three threads. The router cannot read back its own extended path ends at SRAM and
pad pins (DRT-1010, "Unsupported non-orthogonal wire"), so the stage routes every signal net
again from the guides, which took 66 minutes and two antenna rounds another 80::

    eco before, mode func: setup -1.279 tns -14.82 setup_ends 41 hold 0.013 slew 112 cap 103
    eco after,  mode func: setup -0.242 tns -1.57  setup_ends 10 hold 0.022 slew 33  cap 65
    cells added 197 (76 sg13g2_dlygate4sd3_1, 65 buf_1, 45 buf_8, 6 buf_4, 4 buf_2, 1 buf_16)

Sign-off's slack and electrical groups read the same figures on that database. Route run 3 has
not been through the ECO stage: at eight threads it would take about an hour more before its
final stage, and the final stage still reads the route stage's database.

Not run or unchecked
--------------------

* The ECO stage on route run 3, and the final stage from the ECO's database.
* The chip DRC of route run 3: the kit's decks had not finished when this was written. Chip LVS
  passes (26 items); the chip GDS stage passed its density, fill and seal ring decks.
* Own checks on route run 3: scan shift, clock report, routing layers, idle power (10.83%),
  the drop at the lane cells (0.47%), utilization (52.9%) and four-state pass; flat timing
  fails with the sign-off misses (func slow setup -2.311 ns flat, -2.049 ns with the views).
* The lane clock delay rule was judged at the tree with placement parasitics only.
