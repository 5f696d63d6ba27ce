simcoe_bf ECO run 7
===================

ECO run 7 starts again from route run 5's routed database (5_route.odb, flow settings of
commit 0f904fb) with the ECO stage of commit a5a8dbb. Up to ECO run 6 the stage destroyed every
signal wire and routed the chip again, and sign-off then read 24,487 minimum-area markers
(bare Via1 to Via2 stacks at cell pins) that the flow's own route of the same database does not
have. ECO run 7 keeps every wire that the stage does not change.

Experiment
----------

On a copy of 5_route.odb, every 40th signal net (763 nets) lost its wire and was routed again
from its old guide, with the stage's detailed route arguments, at four threads. The route took
562 s and ended with 0 violations, and a scratch sign-off of its routing group read no
minimum-area shape (rules: 0 violations; top_layer fails as in the tool row).

Three tries
-----------

1. Incremental global route and a detailed route in the session that had extracted the start:
   the router stopped three times with DRT-1010 ("Unsupported non-orthogonal wire") on about
   50 new nets each time, all with an end at an SRAM or lane pin::

       [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(415.2, 855.75) end=(413.76, 861),
         layer Metal2 on net net481

   The experiment, which did not extract, met none. The start is now extracted in a session of
   its own (``SIMCOE_BF_ECO_STEP=extract``), and the repair session reads its SPEF. The routed
   result is written before its own extraction for the same reason.

2. Incremental global route (``-start_incremental`` / ``-end_incremental``): it rerouted 898
   nets to 793,000 um with 1,144 overflow, and the detailed route stalled at 2,651 violations
   after seven passes, nearly all shorts with IOVSS and IOVDD over the west pads. The guides of
   nets such as a reset net of banks 2, 4 and 6 and bank 3's clock leaf ran from x = 0. The
   incremental router counts the old guides as demand and found no room across the bank rows.
   Closing the pad ring to it by region adjustments did not help (2,247 overflow, guides still
   from x = 0, 2,691 violations after five passes). Both runs were stopped.

3. Full global route with the wires in place: the global router routes only the nets without
   wires (898 nets, 398,433 um, no overflow, 15 s), and the detailed router keeps every other
   wire. This is what commit a5a8dbb runs.

Result
------

The stage at eight threads: extraction 1.5 min, repair session 27 min. Thirteen clock drivers,
three clock buffer twins for buffers over the fanout limit of 8 (``clkbuf_0__14110_`` with 16
loads, and two core_clk leaf buffers with 12 and 11), and 328 load drivers. The detailed route
took 349 s to 0 violations from 10,520 after its first pass; three antenna rounds took 898 s
and left no antenna net. Total wire length 2,180,244 um against 2,140,612 um in the flow's
route. The stage's own extraction (reports/5_4_eco.txt)::

    mode   when         setup       tns   ends      hold   ends   slew    cap
    func   before      -0.706     -2.58      8     0.006      0     85     69
    func   after       -0.002     -0.00      1    -0.017      1      7      3
    shift  before       8.599      0.00      0    -0.117      5     85     68
    shift  after        8.597      0.00      0    -0.020      2      7      3
    cells added 467, resized 0, moved 0, removed 0
    nets routed again 900, and 0 more after router stops, router violations 0
    antenna rounds 3, diodes added 104, antenna nets left 0

==============================  ======================  ======================
item (stage's extraction)       ECO run 6               ECO run 7
==============================  ======================  ======================
func setup, slow                -0.336 ns, 2 endpoints  -0.002 ns, 1 endpoint
func hold, fast                 +0.001 ns               -0.017 ns, 1 endpoint
shift hold, fast                +0.001 ns               -0.020 ns, 2 endpoints
slew / capacitance pins         5 / 15                  7 / 3
nets routed again               every signal net        900
stage run time                  57 min                  29 min
==============================  ======================  ======================

What is left by the stage's extraction: setup -0.002 ns into ``u_env.abs_im[32]``, hold
-0.017 ns on the snap_write data into bank 7's ``access_data[15]`` and -0.020 ns on a scan hop
from bank 5 to bank 7, the synchroniser output ``u_ctrl.g_adc_sync[2].u_sync/q`` at 3.23 ns of
slew on 0.51 pF (its rerouted wire is longer), two SRAM data inputs of bank 5 (0.68 ns), and
two SRAM data outputs just over 64 fF.

.. image:: simcoe_bf_eco_7.png

Sign-off
--------

``signoff run signoff/simcoe_bf.toml -j 10 --record`` on the final database and chip GDS
(``make simcoe_bf-chip-gds``, build/signoff/simcoe_bf, 67 min)::

    SIGNOFF FAIL simcoe_bf (not signed off): 25 passed; failed: routing, slack;
    open: drc, clocks, electrical; not applicable: frozen, rebuilt, faults, record

==========================  ==============================  ==============================
item                        ECO run 6                       ECO run 7
==========================  ==============================  ==============================
setup, func, slow           -0.336 ns, 2 endpoints          -0.002 ns, 1 endpoint
hold, every mode, fast      +0.001 ns                       -0.017 ns func, -0.020 ns shift
slew / capacitance, slow    5 / 15, one fanout of 16        7 / 3, fanout passes
clock slew, typical         176 ps on 4 pins                401 ps on 4 pins
routing rules               9,761 min. area, 9 spacing      pass
chip DRC (kit deck)         194 NW.b1, 24,487 min. area,    194 NW.b1
                            3 M2.b
LVS, equiv, gatesim, power  pass (42.66 mW)                 pass (42.78 mW)
IR drop                     pass                            0.72%, pass
==========================  ==============================  ==============================

The routing group failed only on its pending row for the minimum-area shapes, which now has
nothing under it, and on the bond pads' tool row. The slack group failed on hold, which had no
pending row. The DRC left is the 194 NW.b1 markers along the SRAM edges in sign-off's
black-box view. The kit deck's nwell and nbulay tables with the same switches on the flow's own
7_chip.gds, which holds the kit's SRAM layout, read none on ECO runs 6 and 7 (``make
drc-wells``), so they stand as a ``tool:`` row.

* The clock slew miss is new: ``eco_clock_driver_8`` went beside one far register of
  ``clknet_2_1_0__14129_`` (350 um from the driver, across two bank rows), so the long wire
  stayed on the net of six of bank 7's access registers, and four of them read 401 ps. The same
  late clock is the cause of the shift hold miss on their scan hop.
* ``u_ctrl.g_adc_sync[2].u_sync/q`` drives 512 fF at 3.44 ns: the ECO's hold repair put a
  delay cell on it 500 um from the driver.

``make flat-timing`` on this database fails with setup -0.265 ns on the setup row's path and
hold -0.041 ns. Sign-off's timing script reads the flow platform's standard-cell Liberty
(revision 0.1.3, June 2025); the flat check reads the kit's (revision 0.1.4, November 2025).
One flat session with the platform's copy in place of the kit's read -0.002 ns on the same path,
as sign-off does, and the clock latencies of the two agree within 0.04 ns. ``make
routing-layers`` passes.

Second round (trial)
--------------------

A second round of the same stage, started from ECO run 7's routed and extracted result in a
scratch folder at four threads, with the root gates' drivers kept from the first round and far
late-register groups buffered at the driver, added 44 cells and rerouted 86 nets to
0 violations. By its own extraction: func setup +0.098 ns, hold +0.028 ns, shift hold
+0.029 ns, 3 slew and 4 capacitance pins (three buf_1 fanout buffers that its repair_design
added, and one SRAM output at 70 fF). The stage now runs two rounds, and buf_1 is kept from
its repair_design.

ECO run 8 (two rounds, stage only)
----------------------------------

The two-round stage at eight threads (both rounds 38 min) on route run 5::

    round  mode   when         setup       tns   ends      hold   ends   slew    cap
    1      func   after        0.049      0.00      0    -0.050      1      3      3
    2      func   after        0.051      0.00      0    -0.080      7      0      0
    2      shift  after        8.581      0.00      0    -0.080      8      0      0
    round 2: cells added 58, nets routed again 111, router violations 0, antenna nets left 0

Setup and every slew and capacitance limit pass by the stage's extraction, but the second round
gave nine more ``buf_8`` clock drivers to late register groups on the first round's clock
driver nets. Each adds a level to its registers' clock, and the hold paths into them from
their unbuffered neighbours in ``u_lane_seq`` (``round_cycle`` to ``mf_lane``, ``round_beam``
to ``beam_start``, 1.316 ns launch against 1.706 ns capture) miss by up to 0.080 ns. The first
round also differs from ECO run 7's (hold -0.050 ns), because buf_1 is now kept from its
repair_design. A late group needs a driver at its own level, a twin of the net's driver as for
the fanout limit, not a buffer below it. ECO run 8 was not taken to GDS or sign-off, and the
database of record stays ECO run 7's (its final database and chip GDS are the ones signed off
above).

ECO run 9
---------

A late register group now gets a twin of its leaf buffer on the same input net, placed among
its registers, so its registers keep their depth in the tree; a leaf keeps its nearest load,
since a buffer left without loads has a pin that no guide visits (DRT-0222, which stopped the
first try after its global route). The root gates' drivers stay from the first round. Both
rounds at eight threads took 36 min in their repair sessions::

    round  mode   when         setup       tns   ends      hold   ends   slew    cap
    1      func   after        0.061      0.00      0    -0.067      1      2      5
    2      func   after        0.053      0.00      0     0.051      0      1      0
    2      shift  after        8.610      0.00      0    -0.007      1      1      0
    round 1: cells added 471 (14 clock twins, 2 clock drivers at the root gates, 328 load
             drivers, 123 hold cells), nets routed again 914, antenna nets left 0
    round 2: cells added 50 (1 clock twin), nets routed again 94, router violations 0

By the stage's extraction what is left is one shift hold path (-0.007 ns, from
``u_snap_write.u_fifo_b.store[0][36]`` into ``u_lane_seq.beam_sample[4]``) and bank 5's
SRAM ``A_MEN`` at 0.60 ns of slew against 0.595 ns.

.. image:: simcoe_bf_eco_9.png

``signoff run signoff/simcoe_bf.toml -j 10 --record`` on ECO run 9's final database and chip
GDS at commit 724e5d9 (build/signoff/simcoe_bf, 77 min)::

    SIGNOFF FAIL simcoe_bf (not signed off): 25 passed; failed: slack; open: routing, drc,
    clocks, electrical; not applicable: frozen, rebuilt, faults, record

==========================  ==========================  ==========================
item                        ECO run 7                   ECO run 9
==========================  ==========================  ==========================
setup, func, slow           -0.002 ns, 1 endpoint       +0.053 ns, passes
hold, fast                  -0.017 func, -0.020 shift   passes in func, -0.007 shift
slew / capacitance, slow    7 / 3                       1 (A_MEN, 5 ps over) / 0
clock slew, typical         401 ps on 4 pins            276 ps on 2 pins
routing rules               pass                        pass
chip DRC                    194 NW.b1                   194 NW.b1
LVS, equiv, gatesim         pass                        pass
power, IR drop              42.78 mW, 0.72%             42.79 mW, 0.72%
==========================  ==========================  ==========================

The slack group failed only on the setup row of the pending list, which had nothing left
under it; the hold miss stood under its row. ``make drc-wells``, ``make routing-layers`` and
``make pad-list`` pass on this database; ``make flat-timing`` fails with -0.210 ns of setup
and -0.064 ns of shift hold by the kit's Liberty revision, and the same sessions with the flow
platform's copy read +0.053 ns and -0.007 ns, as sign-off does.

Correction
----------

The NW.b1 markers are not where this record puts them. A later reading of sign-off's wells
report (``make signoff`` at commit 250890b), marker by marker against the macro outlines of
the final database, found all 194 that sign-off counts outside the SRAMs: PWell strips
narrower than 1.8 um between the standard-cell rows' NWell and an SRAM's edge NWell (172 strips
1.68 um wide beside the side edges, where the rows end 1.92 um from the SRAM and the cells'
NWell reaches 0.24 um past their boundary, 4 strips 1.565 um tall above the MX SRAMs, and 18
pieces at the corners). The 520 inside banks 2 to 5 are the ones that sign-off leaves out. The
keep-out was measured from the SRAM outline, while the rule runs from NWell to NWell, so the
item is the floorplan's and no longer a ``tool:`` row.
