simcoe_bf ECO runs 2 and 3
==========================

ECO run 2 is the first run of the ECO stage (``make simcoe_bf-eco``, flow/simcoe_bf/eco.tcl)
on route run 3's routed database. It ran at eight threads and took 2 h 27 min. It failed, and
its database was not taken into the final stage, so route run 3 stays the database of record.

Changes to the stage before the run
-----------------------------------

* The first attempt stopped at once in ``estimate_parasitics -global_routing``:

  ::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_snap_write.u_fifo_b.rd_bin\[2\]$_DFFE_PN0P_/Q' ... found route to 4 pins, expected 5

  A fresh global route of the chip stopped on the same net. Changed nets now fall back to
  their placement estimate, and every other net keeps its extracted parasitics, in mode flow
  and in mode shift.
* Clock drivers, from the paths of route run 3's sign-off. The sequencer's and env_out's root
  gates (``sg13g2_slgcp_1``) sit with bf_clocks at the top of the core and drove their
  branches' first buffers across it: 1.17 and 1.56 ns of slew at the gate output, 1.3 and
  1.6 ns with the next buffer. That put env_out's port registers 0.72 ns after the mean clock
  arrival, and it cost the crossbar stage of the lane-bank loop (-2.049 ns) what the SRAM read
  stage into the same branch did not need (+1.95 ns). Bank 3's SRAM clock pin hung at the end
  of a 557 fF leaf with 0.87 ns of slew, which raised the SRAM's hold time to 0.99 ns (hold
  -0.41 ns). Nine lane_seq registers had 190 ps of clock slew at typical. Each gate output,
  each SRAM clock pin over 0.3 ns and each group of registers over 0.17 ns (slow corner) now
  gets a buffer of its own beside it, 11 in all. The edited nets' SPEF entries are dropped, so
  they are read from their placement estimates.

A scratch timing session on route run 3 (sign-off's parasitics, the clock drivers with
placement estimates on the edited nets) read:

==============================================  ======  =====
slow corner, func                               before  after
==============================================  ======  =====
mean clock arrival of core_clk (ns)             3.149   2.828
u_env.out_data_o[0] clock arrival (ns)          4.090   2.736
u_lane_seq.mf_slot clock slew (ns)              0.228   0.030
u_lane_1/operand[6] setup slack (ns)            -2.05   -1.06
==============================================  ======  =====

Result
------

Repair with the estimates read clean: 31 buffers and 17 resizes from repair_design (64 slew,
91 capacitance violations), then setup +0.079 ns after 5 resizes, 2 buffers removed and
3 pin swaps, and 38 hold cells. The detailed router then met DRT-1010 and routed all 30,349
nets again (41 min, 0 violations), and three antenna rounds took 76 min and left two nets.
The stage's own extraction afterwards (reports/5_4_eco.txt):

======  ======  =======  ======  ====  ======  ====  =====  ====
mode    when    setup    TNS     ends  hold    ends  slew   cap
======  ======  =======  ======  ====  ======  ====  =====  ====
func    before  -2.049   -19.77  28    -0.429  29    161    104
func    after   -3.541   -11.06  18    -0.105  16    102    89
shift   before  7.348    0.00    0     -0.429  33    161    103
shift   after   8.065    0.00    0     -0.114  19    102    89
======  ======  =======  ======  ====  ======  ====  =====  ====

Recovery into bank 6 went from -0.479 to +0.598 ns, and lane 1's selects from the sequencer
came 0.78 ns earlier (launch 3.174 ns). But the stage stopped on its routed check: one new
clock net, ``eco_clock_driver_net_714290``, had no wire. And the worst path got worse:

::

    g_bank[3].u_bank.rd_data[5]$_DFFE_PP_/Q   0.345 pF  slew 1.787   5.680
    _23084_/Y (sg13g2_a21oi_2)                0.835 pF  slew 5.398   9.756
    u_lane_0/operand[5] (bf_lane)                                    13.927   slack -3.541

Repair had upsized ``_23084_`` from ``a21oi_1`` on its routed 288 fF, and the net of a
resized cell is routed again. Its new guide from the incremental global route went around the
hub, and the wire came out at 835 fF. The remaining hold misses are bank 7's SRAM data pins
(-0.105 ns), whose clock the new driver made later after hold repair had read the estimate.

ECO run 3
---------

Since DRT-1010 reroutes every net anyway, the stage now destroys every signal wire after the
incremental global route and routes the whole chip globally afresh, so the detailed router
works from guides that see the whole demand and every new net has one.

The run at eight threads: global route of the chip 65 s with no overflow, then the detailed
router took 6,626 s to its last iteration (20) and stopped at 13 violations. Every one of the
hundreds left after iteration 5 sat in one box at bank 7's north-east corner, where channel S
meets the hub (x 1,200 to 1,300 um, y 850 to 900 um), 325 of 380 within 50 um of (1,250, 850):

::

    violation type: Short
        srcs: net:_04719_ net:net13728
        bbox = (1246.9400, 875.1350) - (1247.1400, 875.4250) on Layer Metal2

The same box holds route run 3's own Metal2 short to VSS, and the mask ECO's antenna reroute
stalled there too. The check then found 141 antenna nets, and the first antenna round started
at 8,471 violations. We stopped the run there, since it could not end clean within the
session. Its database was not kept.

.. image:: simcoe_bf_eco_2.png

The picture is ECO run 2's routed database over x 1,150 to 1,350 um and y 800 to 950 um:
bank 7 at the bottom left, channel S above it, the hub to the right.

What follows
------------

The hotspot belongs to the floorplan, not to the ECO: bank 7's and bank 5's pins, channel S's
mouth and the hub's crossbar wiring all meet in that corner. The next floorplan must give it
room (a wider channel mouth or a routing blockage on the SRAM corner), and it must move the
back-to-back bank rows at least 1.8 um apart for the kit's NWell rules (route run 3's chip DRC,
902 NW.b1). The clock drivers and the whole-chip global route stay in the stage. Not run:
sign-off on either ECO database, and the final stage on them.
