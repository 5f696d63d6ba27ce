Mask ECO run 4
==============

The failed-element mask ECO built again on the frozen design's database of record, route run 5
with ECO run 10 (runs/simcoe_bf_eco_10.rst), with flow/simcoe_bf/mask_eco.tcl of commit
0e9466b: ``make simcoe_bf_eco-final THREADS=8`` (build/simcoe_bf_eco).

Script changes since run 3
--------------------------

Each answers a miss of mask ECO run 3 (runs/simcoe_bf_mask_eco_3.rst), where the incremental
router lengthened frozen nets that the change did not touch:

* Every SRAM's outputs (banks, coefficient and history SRAMs) whose net carries over 48 fF at the
  start, three quarters of the pins' 64 fF, get a ``buf_4`` beside the pin (61 pins; run 3 took
  bank outputs over 56 fF, and bank 1's ``A_DOUT[17]`` went from 52.5 to 66.5 fF).
* The margin list takes frozen paths under 0.35 ns of setup slack, not 0.1 ns: six weak drivers
  over 40 fF (run 3 lost 0.30 ns on ``u_snap_write.partial_high[17]``).

Result
------

Layout at eight threads 28 min (detailed route 12 min, two antenna rounds 9 min), final report
and chip GDS 25 min. By the script's own extraction::

    mode   when         setup       tns   ends      hold   ends
    func   before       0.019      0.00      0     0.055      0
    func   after        0.015      0.00      0     0.058      0
    shift  before       8.602      0.00      0     0.050      0
    shift  after        8.591      0.00      0     0.043      0

    mode   new paths                         setup slow   hold fast
    func   mask word reset                        2.010       1.157
    func   mask word clock gate enable            3.165       0.609
    func   access_mask D                          1.297       0.526
    func   access_mask to SRAM data pins          3.342       0.369
    func   SRAM data pins, every path             3.130       0.281
    func   read word D                            0.624       0.252
    shift  new scan hops                         34.152       0.112

980 cells added (2 clock twins, 13 SRAM input buffers and 67 margin buffers among them), none
removed, resized or moved, 1,476 nets routed, 0 router violations, 0 antenna nets after two
rounds, chains 1,620, 1,620, 1,619 and 1,619 flops. Mode flow, which leaves the scan controls
free and which sign-off does not time, reads one hold endpoint at -0.023 ns (as in run 3); func
and shift, sign-off's modes, pass.

.. image:: simcoe_bf_mask_eco_4.png

Checks on it: ``make handoff-eco THREADS=2`` passes (14 views, 117 s); ``make drc-wells
WELLS_GDS=build/simcoe_bf_eco/results/7_chip.gds`` passes on its GDS; flat timing across the
levels (``scripts/flat_timing.sh --name eco`` on its final database and SPEF, sign-off's cells)
passes: func slow setup +0.015 ns, hold +0.058 ns func and +0.043 ns shift and capture at fast,
flat and by the lane views alike.

Before the recorded run, ``signoff run --only slack,electrical,clocks`` on a copy of its final
database (scratch configuration, 2 min) passed all three groups: setup +0.015 ns
(``u_snap_write.partial_high[19]`` from ``u_snap_write.factor[10]``), hold +0.043 ns (shift,
fast), clock slew 132 ps at typical, no slew or capacitance pin over. The ECO's slack, clocks
and electrical pending rows were then removed (commit af62c0a).

Sign-off
--------

``signoff run signoff/simcoe_bf_eco.toml -j 8 --record`` on the final database and chip GDS,
started at commit af62c0a (build/signoff/simcoe_bf_eco, 70 min, the kit's DRC deck most of
it)::

    SIGNOFF OPEN simcoe_bf_eco (not signed off): 29 passed; open: routing, drc; not applicable:
    rebuilt, faults, record

Open only on the frozen design's two ``tool:`` items: routing top_layer (the 48 bond-pad ports
on TopMetal2) and drc NW.b1 (194 markers along the SRAM edges in sign-off's black-box view of
the kit's SRAMs), for which ``make routing-layers`` and ``make drc-wells`` stand in. Every
other group passes:

* goals: cells added 980 (at most 1,100), none removed or moved, nets rerouted 2,024 by
  sign-off's count (at most 2,200), range_cycles 2,139, lane_latency 7, die area;
* [frozen]: ports, pins, pin order, outline and placement unchanged;
* equivalence against the patched RTL, bench with the masked-array runs, mutants (written
  here as 27 of 30, which is the --release run's count; the same configuration on this
  database read 29 of 30 in a later session, runs/make_signoff_1.rst; control 19 of 20), coverage (lines 99.2%, branches 99.2%), gate-level simulation, LVS;
* setup +0.015 ns (func, slow), hold +0.043 ns (shift and capture, fast; +0.058 ns in func),
  no slew, capacitance or fanout pin over, clock slew 132 ps at typical;
* power 42.89 mW (typical, workload), IR 0.72%.

The record group wrote 20 figures to runs/signoff.csv. Only SIGNOFF PASS is signed off, so the
ECO is not signed off. Figures by mode and corner are in doc/figures.rst.

``signoff run signoff/simcoe_bf_eco.toml -j 5 --release`` beside it
(build/signoff/simcoe_bf_eco_release; its first start stopped at once, since both runs named
the same folder, and it ran again with its own ``--out``): SIGNOFF FAIL, 30 groups passed;
routing and drc fail on the ``tool:`` items, which the release bar does not admit.

What it leaves
--------------

* Setup +0.015 ns: the start's +0.319 ns to ``u_snap_write.partial_high[19]`` fell by 0.30 ns,
  as in run 3, through ``u_snap_write.factor[10]``, whose buffered net the router lengthens. It
  is not the start's worst path to that endpoint, so the margin list, which walks each
  endpoint's worst path, does not reach it.
* The router reroutes frozen nets that no change touches; the script's rules guard the SRAM
  outputs and the listed paths, not every frozen net.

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
