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
