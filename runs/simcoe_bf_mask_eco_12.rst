simcoe_bf mask ECO runs 12 to 14 on route run 7 with ECO run 14
================================================================

The failed-element mask ECO on the chip's database of record, route run 7 with ECO run 14,
after run 11 (runs/simcoe_bf_mask_eco_10.rst), whose sign-off failed DRC on two M4Fil.b
markers in the project's own fill and the change's own budget (1,108 cells added against
1,100, 2,327 nets routed again against 2,200). Each run was built with ``make
simcoe_bf_eco-final`` in a layout folder of its own (``SIMCOE_BF_ECO_LAYOUT``).

Diagnosis on run 11
-------------------

Three reads of run 11's databases and of the SPEFs that its sign-off and the frozen chip's
sign-off extracted, with scratch scripts outside the tree:

* Fill. The two Metal4 pieces at (965.8, 548.4) and (966.0, 547.2) come from two passes of the
  narrowest pieces in the same tile, 0.2 um apart in x and in y. ``fill_region`` keeps its
  margin between the pieces that it places in one polygon of the room, and the room there is
  cut into several polygons by the wire ends around ``(965.18, 547.8)``. A Euclidean space check
  of every metal layer's fill at 0.42 um (Metal) and 3.0 um (TopMetal) finds this pair and no
  other in run 11's GDS, and none in the frozen chip's or the lane's.
* Delay cells. Of run 11's 329 ``dlygate4sd3_1`` cells, 190 stand in front of SCD pins. The
  clock arrival of every register in shift at the fast corner, start against run 11, moves
  by +16 to +18 ps on the gated core branches and +33 ps on the adc_clk branch (whole domains
  alike), by -145 ps on bank 7's ``access_data`` registers and +55 ps on bank 5's, and by -24
  to +24 ps inside ``core_clk_in_regs``: the three branches whose net above the leaves got a
  clock twin (``clknet_1_1_0__14267_``, ``clknet_1_1_0__14273_``,
  ``clknet_4_13_0_core_clk_in_regs``). The 48 registers of leaves that only gained a register
  moved 6 to 19 ps, with their domain. The moved-clock rule of run 11 (FLW-0874) took 160
  registers, and about 70 of the SCD delay cells sit at hops whose launch or capture register
  hangs below a twin.
* Nets routed again. Against the start's DEF, 1,108 nets are new, 608 have changed pins and
  624 have the same pins but other wires. Of those 624, 90% have a new cell within 41 um of
  their pins and 99% within 148 um; 22 of the 106 margin and SRAM-input buffers of run 11 sit
  on nets farther than 150 um from every other new cell.

Changes
-------

* Commit 2da0900, ``chip_fill.py``: after each metal layer's fill, a Euclidean space check at
  the fill gap drops one piece of every close pair (splitting arrays where needed) and fails
  the script if a pair is left. On run 11's ``6_final.gds`` it drops one Metal4 piece.
* Commit 2da0900, ``mask_eco.tcl``: a new register with no compact free leaf within 200 um
  hangs on a ``buf_8`` (``eco_mask_clktap_*``) that the nearest compact free leaf drives from
  beside its sink nearest the register, so only leaves are routed again; the twin stays only
  for a register with no such leaf. The moved-clock rule starts only from changed clock nets
  that fed clock buffers or gates at the start.
* Commit 66a9e08, ``mask_eco.tcl``: the margin and SRAM-input buffers are placed after the
  placement targets, only where the listed net's pins lie within 150 um of a new cell's target.

Mask ECO run 12
---------------

Commit 2da0900, ``THREADS=8``. Before the route it read 1,048 cells added (269 delay cells
against 329) and 1,585 nets to route, with the three registers on leaf taps (345, 270 and
261 um from the nearest free leaf) and 37 registers under changed clock nets above the leaves.
The run then stopped after its detailed route (1,312 s, 0 violations)::

    [ERROR STA-0341] incomplete command at end of file.

Commit 66a9e08 was written into ``mask_eco.tcl`` while run 12 was still reading it, and the
timer's ``source`` reads a script command by command, so the rest of the file no longer
matched. Run 12 has no result; its pre-route figures only guided run 13.

Mask ECO run 13
---------------

Commit 66a9e08, ``THREADS=6``, beside run 12 and the frozen chip's sign-off. Layout 38 min
(detailed route 867 s, three antenna rounds 948 s), final stage and chip GDS 24 min. The
script's own extraction::

    mode   when         setup       tns   ends      hold   ends
    func   before       0.102      0.00      0     0.049      0
    func   after        0.127      0.00      0     0.048      0
    shift  before       8.201      0.00      0     0.049      0
    shift  after        8.191      0.00      0     0.039      0
    flow   after       -0.740     -4.21      6    -0.027      2

    mode   new paths                         setup slow   hold fast
    func   mask word clock gate enable            4.298       0.469
    func   access_mask D                          2.547       0.410
    func   SRAM data pins, every path             3.367       0.272
    func   read word D                            0.460       0.279
    shift  new scan hops                         35.291       0.124

    [INFO FLW-0873] 13 of 40 SRAM inputs near their slew limit get a buffer
    [INFO FLW-0866] 54 of 80 drivers get a margin buffer (25 setup, 55 SRAM output listed)
    [INFO FLW-0874] 37 registers clocked through clock nets above the leaves that are routed again
    cells added 991 (181 buf_4, 251 dlygate4sd3_1, 72 mask and read registers, ...)
    nets routed 1489, router violations 0 of the change and 0 of the frozen design
    antenna rounds 3, antenna nets left 0
    electrical misses at the slow corner 0
    scan chains 1602 1602 1601 1601 before, 1620 1620 1619 1619 after

Mode flow, the flow's own, reads -0.027 ns of hold on two endpoints; sign-off does not time
that mode. The chip GDS fill dropped no piece here, and the space check finds no pair on any
metal layer.

=====================  ===========  ===========  ===========
figure                 run 11       run 12       run 13
=====================  ===========  ===========  ===========
cells added (script)   1,108        1,048        991
delay cells            329          269          251
margin and input bufs  106          106          67
nets to route          1,709        1,585        1,489
shift hold (script)    +0.014       --           +0.039
func setup (script)    +0.108       --           +0.127
sign-off               FAIL         --           FAIL (clocks)
=====================  ===========  ===========  ===========

Sign-off of mask ECO run 13
---------------------------

``signoff run signoff/simcoe_bf_eco.toml -j 6 --record`` at commit 54bf0af (the three rows of
run 11 taken out of signoff/pending), with build/simcoe_bf_eco holding run 13::

    PASS  frozen       5 of 5 items passed, 88 s
    PASS  electrical   28 of 28 items passed, 321 s
    PASS  slack        51 of 51 items passed, 328 s
    FAIL  clocks       18 of 21 items passed, 401 s
            fail slew/func/typ_1p20V_25C: 229.09 ps (at most 150), g_bank[5].u_bank.access_mask$_DFFE_PP_/CLK; 1 of 5096 pins over
            (the same pin in shift and capture)
    PASS  lvs          26 of 26 items passed, 912 s
    PASS  gatesim      24 of 24 items passed, 976 s
    OPEN  drc          3 of 4 items passed, 4067 s
            fail rule/NW.b1: 194 of '5.1.NW.b1 : ...' [open: as the frozen design's row ...]
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL simcoe_bf_eco (not signed off): 28 passed; failed: clocks; open: routing, drc; not applicable: rebuilt, faults, record

The goals pass: 991 cells added (at most 1,100), 2,128 nets routed again (at most 2,200), no
frozen cell moved or removed. DRC has no M4Fil.b marker, only the frozen design's NW.b1 row.
Setup +0.127 ns, hold +0.039 ns, power 43.08 mW, IR 0.44%. The clock arrival of every register
in shift at the fast corner, start against run 13 on the two sign-off SPEFs, moves by -7 to
+21 ps (bank 7's ``access_data`` +2 to +11 ps, bank 5's -7 to +4 ps).

The one miss is the leaf tap of bank 5's ``access_mask``: its ``buf_8`` stands beside the
nearest free leaf's sink, 345 um from the register, and the wire to the clock pin leaves that
pin at 229 ps of slew at the typical corner against 150 ps. Commit 7856fc1 adds a second
``buf_8`` beside a register more than 200 um from its tap.

Mask ECO run 14
---------------

Commit 7856fc1, ``THREADS=8``, in a layout folder of its own beside run 13's sign-off
(``make -o eco-source``, so that the patched sources that sign-off was reading stayed in
place). Layout 40 min (detailed route 924 s, three antenna rounds 1,082 s with 61, 3 and 4
diodes), final stage and chip GDS 24 min. The three leaf taps are those of run 13, and each
register or gate, 261 to 345 um from its tap, now has a second ``buf_8`` beside it. The
script's own extraction::

    mode   when         setup       tns   ends      hold   ends
    func   after        0.128      0.00      0     0.049      0
    shift  after        8.183      0.00      0     0.044      0
    flow   after       -0.799     -4.61      7    -0.029      2

    mode   new paths                         setup slow   hold fast
    func   mask word clock gate enable            4.172       0.411
    func   access_mask D                          2.848       0.371
    func   SRAM data pins, every path             3.343       0.279
    func   read word D                            0.489       0.285
    shift  new scan hops                         35.172       0.129

    cells added 1000 (181 buf_4, 22 buf_8, 257 dlygate4sd3_1, 72 mask and read registers, ...)
    nets routed 1498, router violations 0 of the change and 0 of the frozen design
    antenna rounds 3, antenna nets left 0
    electrical misses at the slow corner 0
    scan chains 1602 1602 1601 1601 before, 1620 1620 1619 1619 after

The chip GDS fill dropped no piece, and the space check finds no pair on any metal layer.

Sign-off of mask ECO run 14
---------------------------

``signoff run signoff/simcoe_bf_eco.toml -j 8 --record`` at commit db840c3, with
build/simcoe_bf_eco holding run 14::

    PASS  antenna      1 of 1 items passed, 98 s
    PASS  frozen       5 of 5 items passed, 121 s
    PASS  electrical   28 of 28 items passed, 204 s
    PASS  slack        51 of 51 items passed, 207 s
    PASS  clocks       21 of 21 items passed, 320 s
    PASS  gatesim      24 of 24 items passed, 341 s
    OPEN  routing      5 of 6 items passed, 369 s
    PASS  ir           2 of 2 items passed, 445 s
    PASS  lvs          26 of 26 items passed, 922 s
    OPEN  drc          3 of 4 items passed, 3771 s
            fail rule/NW.b1: 194 of '5.1.NW.b1 : ...' [open: as the frozen design's row ...]
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN simcoe_bf_eco (not signed off): 29 passed; open: routing, drc; not applicable: rebuilt, faults, record

Only the frozen design's two rows stay open (routing top_layer, a ``tool:`` row, and the 194
NW.b1 markers of the floorplan). Setup +0.128 ns (func, slow), hold +0.044 ns (every mode,
fast), clock slew 146.47 ps against 150 ps, power 43.08 mW, IR 0.44%, 1,000 cells added
against 1,100 and 2,150 nets routed again against 2,200, no frozen cell moved or removed.

The worst clock pin is ``g_bank[7].u_bank.access_data[24]`` on ``clknet_2_3_0__14267_``, a
frozen leaf whose pins the change leaves alone and which the incremental router routed again
on its own; the frozen chip's worst is 125.81 ps. Bank 5's ``access_mask`` behind its second
buffer is no longer the worst.

Own checks on run 14 (``make -o eco-source TARGET THREADS=4 LANE_CORES=4`` at db840c3,
beside the sign-off; ``ir-sum-eco`` after its IR group): fourstate-eco (164 out_clk edges,
no unknown sample), scan-shift-eco (6,478 flops, 4,924 shift cycles), scan-en-func-eco (31
registers and 4 lines right with scan_en at 1), floorplan-check-eco and its bad copy,
flat-timing-eco, routing-layers-eco (464,742 signal shapes, none above Metal5),
drc-wells-eco, idle-power-eco (11.05%, 6.62 of 59.89 mW) and its bad copy, clock-report-eco,
pad-list-eco, ir-sum-eco (0.46% at the lane cells) and handoff (both designs' views) pass.

=====================  ===========  ===========  ===========
figure                 run 11       run 13       run 14
=====================  ===========  ===========  ===========
cells added            1,108        991          1,000
nets routed again      2,327        2,128        2,150
setup (sign-off)       +0.108       +0.127       +0.128
hold (sign-off)        +0.014       +0.039       +0.044
clock slew (typical)   passed       229.09       146.47
M4Fil.b markers        2            0            0
sign-off               FAIL         FAIL         OPEN
=====================  ===========  ===========  ===========

Not run: ``make signoff`` from a clean checkout on these databases.

.. image:: simcoe_bf_mask_eco_14.png
