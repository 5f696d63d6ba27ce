simcoe_bf mask ECO run 7 on route run 7 with ECO run 13
========================================================

The failed-element mask ECO on the rebuilt frozen chip (route run 7 with ECO run 13,
runs/simcoe_bf_route_7.rst), with the mask ECO script of release 1.1 and the patches of eco/
applied to the rebuilt RTL (``make eco-source`` applies every hunk, with offsets). Built with
``make simcoe_bf_eco-final THREADS=6 LANE_CORES=6``.

First start
-----------

The script stopped in its start's margin list::

    [ERROR FLW-0861] no capacitance for place10213/X: Net net10212
     Total capacitance: 0.05369

It parsed report_net's total capacitance only as a min-max range, which the timer prints only
where a load pin has a range in the Liberty; this net has six bank reset pins and none.
Commit f4be9c2 reads a single value too.

Layout
------

The second start (commit f4be9c2) ran through in 52 min. The script's own extraction::

    mode   when         setup       tns   ends      hold   ends
    func   before       0.075      0.00      0     0.052      0
    func   after        0.166      0.00      0     0.051      0
    shift  after        8.183      0.00      0     0.047      0
    cells added 948 (72 mask and read registers, 205 delay cells, 180 buf_4, ...), moved 133
    nets routed 1451, router violations 0 of the change and 0 of the frozen design
    antenna rounds 3, antenna nets left 0
    scan chains 1602 1602 1601 1601 before, 1620 1620 1619 1619 after

The new paths' worst slack is +0.260 ns at slow (the read word D) and +0.088 ns of hold on the
new scan hops at fast. ``moved 133`` counts frozen cells whose place changed, which mask ECO
run 4 had at none.

Sign-off
--------

``signoff run signoff/simcoe_bf_eco.toml -j 6 --record`` at commit f4be9c2
(build/signoff/simcoe_bf_eco), beside the chip's other runs::

    FAIL  frozen       4 of 5 items passed, 197 s
            fail placement: 91 changes: _14414_ (was 514.08 1538.46 MX, is 510.24 1542.24 R0), ...
    FAIL  electrical   16 of 28 items passed, 379 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst eco_mask_gate_29545/GATE 3.498 ns (at most 2.507), eco_mask_26515/Y 3.497 ns (at most 2.507)
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_ctrl.u_spi.write_data[21]$_DFFE_PN0P_/Q 9 (at most 8)
    PASS  slack        51 of 51 items passed, 398 s

It also fails clocks on the frozen design's five pins (280.81 ps at the typical corner on
``u_lane_seq.bank_lane[10]`` and four more, the ECO run 13 fault, runs/simcoe_bf_route_7.rst).
Setup is +0.166 ns (func, slow) and hold +0.047 ns (shift and capture, fast), IR 0.44% on VSS.
Lock, design, size, structure, equivalence, antenna, crossings, placement, bench, parasitics,
slack, grid, corners, power, coverage, constrained, exceptions, sdc, macros, LVS (26 items),
gate-level simulation (24 items), ir and rtl pass, and routing is open on the frozen design's
``tool:`` row. Mutants pass. Its DRC, levels, goals and record groups had not ended when
this record was written.

Causes read on the database:

* Frozen placement. The script locks the frozen cells only around its own legalizations, and
  repair_timing -hold legalized its 39 hold buffers with the whole detailed placer
  (``Total cells: 52498`` in its log) while the frozen cells were only placed. 91 frozen cells
  in ctrl moved by up to 22 um. Commit 9847a97 keeps them locked until the database is
  written.
* Slew. A new ``sg13g2_nor4_1`` in the SPI decode (``eco_mask_26515`` at 548.6 / 1,591.4 um)
  drives the enable of the mask word clock gate ``eco_mask_gate_29545`` 145 um away, which
  stands at its registers; repair_design judged the net on its placement estimate. Not mended
  here.
* Fanout. ``FLW-0855 no copy of u_ctrl.u_coef.wdata[21] has a free slot``: every copy of the
  frozen net had its eight loads, so the new load went onto the full net and
  ``u_ctrl.u_spi.write_data[21]`` drives nine. Not mended here.

Own checks on the ECO (same build): ``fourstate-eco``, ``scan-shift-eco`` (6,478 flops, 4,924
shift cycles), ``scan-en-func-eco``, ``floorplan-check-eco`` and its bad copy,
``flat-timing-eco``, ``routing-layers-eco``, ``drc-wells-eco``, ``idle-power-eco`` (11.05%, 6.61 of
59.81 mW) and its bad copy, ``clock-report-eco``, ``pad-list-eco`` and ``handoff`` (14 views) pass.

On ECO run 14
-------------

The script of commit 9847a97 on ECO run 14's final database (``make simcoe_bf_eco-layout
THREADS=4`` in the separate build folder): ``cells added 946 ..., resized 0, moved 0, removed
0 besides fill``, so the frozen cells stay in place. Its route had not ended when this record
was written, and it has no sign-off yet.
