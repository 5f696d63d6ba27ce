simcoe_bf mask ECO run 16 on route run 8 with ECO run 15
========================================================

The failed-element mask ECO on route run 8 with ECO run 15 (runs/simcoe_bf_route_8.rst), laid
out again after mask ECO run 15, whose sign-off failed frozen placement and the cells_removed
goal on one frozen buf_1, ``place11111``. The cone copy had counted the two SRAM antenna
diodes on the net ``g_bank[4].u_bank.access_data[29]`` as other loads, so the zeroing gate took
the unbuffered net, and the dead-gate sweep then removed the buffer, whose net kept only the
diodes. Commit fdfccb7 (``flow/simcoe_bf/mask_eco.tcl``) leaves antenna diodes out of that
count; nothing else changed.

Build
-----

``make simcoe_bf_eco-final THREADS=8`` at commit fdfccb7 into build/simcoe_bf_eco (the chip
and lane of route run 8, the ECO's synthesis kept, its inputs unchanged): layout 03:43 to
05:21 (98 min, of which detailed route 39 min and three antenna rounds 44 min), final report,
GDS, seal ring and fill 05:21 to 06:14 (53 min). The layout script's summary::

    [INFO FLW-0876] 300 antenna diodes follow their pin to another net
    cells added 1044 (... sg13g2_dlygate4sd3_1 288 ...), resized 0, moved 0, removed 0 besides fill
    nets routed 1619, and 0 more after router stops, router violations 0 of the change and 0 of the frozen design
    antenna rounds 3, antenna nets left 0
    electrical misses at the slow corner 0
    scan chains 1602 1602 1601 1601 before, 1620 1620 1619 1619 after

The antenna rounds added 70, 3 and 1 diodes. Its own extraction (mode flow leaves the scan
controls free and is what the flow repairs; func and shift are sign-off's modes)::

    mode   when         setup       tns   ends      hold   ends
    func   before       0.127      0.00      0     0.053      0
    func   after        0.064      0.00      0     0.050      0
    shift  before       8.124      0.00      0     0.052      0
    shift  after        8.118      0.00      0     0.031      0
    flow   before       0.127      0.00      0     0.053      0
    flow   after        0.064      0.00      0    -0.068      1

The chip GDS passed the density, fill and seal ring rules of the fill step (Activ 37.94%,
Metal1 to Metal5 46.27% to 49.48%).

.. image:: simcoe_bf_mask_eco_16.png

GDS antenna check
-----------------

``make antennas-gds-eco`` on build/simcoe_bf_eco/results/7_chip.gds (33 min, beside the
sign-off)::

    check_antennas_gds: PASS no antenna marker over 220 in .../simcoe_bf_eco/results/7_chip.gds, 22 between 200 and 220

The 22 markers are two nets, each listed on every layer from the one where it passes 200 and
on each of its two gate polygons: 200.25 (from Metal3) on the net of the lane's clock gate that
the chip and the lane's own GDS show as well, and 200.13 (from Metal2) on a net of the top at
(1251.7, 1222.4). Mask ECO run 15 had 30 such markers.

Sign-off
--------

``signoff run signoff/simcoe_bf_eco.toml -j 8 --record --out build/signoff/simcoe_bf_eco`` at
commit 54d5e7e, started at 06:28 after the pending rows for ``place11111`` were removed. Its
log was last read at 08:24, during its DRC: every group that had ended by then had passed,
frozen placement, LVS, gate-level simulation, clocks, slack, mutants and coverage among them,
except routing, open on the frozen design's ``tool:`` row. Its record group wrote the ECO's rows
of runs/signoff.csv::

    setup_slack_ns 0.063662   hold_slack_ns 0.030588   power_mw 43.0702
    cell_area_um2 650424      wire_length_um 2.45133e+06

The machine that held the build was then replaced, and the run's report, its final line and
the whole build folder went with it. The DRC group's result, the goals (among them the nets
routed again against the budget of 2,200) and the verdict are not known, and ``make
ir-sum-eco``, which reads the sign-off's IR report, was not run. The mask ECO is not signed off.

Own checks
----------

At fdfccb7 on this build, with ``make -o eco-source TARGET THREADS=2``: ``fourstate-eco``,
``scan-shift-eco`` (6,478 flops, 4,924 cycles), ``scan-en-func-eco``, ``floorplan-check-eco``
and its bad copy, ``flat-timing-eco``, ``routing-layers-eco`` (469,926 signal shapes, none
above Metal5), ``drc-wells-eco``, ``idle-power-eco`` (11.09%, 6.6324 of 59.7966 mW) and its
bad copy, ``clock-report-eco``, ``pad-list-eco`` and ``make -o eco-source handoff`` passed, and
each bad copy failed.
