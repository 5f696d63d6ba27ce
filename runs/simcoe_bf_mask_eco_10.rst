simcoe_bf mask ECO runs 10 and 11 on route run 7 with ECO run 14
=================================================================

The failed-element mask ECO on the chip's database of record, route run 7 with ECO run 14,
after runs 8 and 9 (runs/simcoe_bf_mask_eco_8.rst). Built with ``make simcoe_bf_eco-final
THREADS=8 LANE_CORES=8``, each in a layout folder of its own (``SIMCOE_BF_ECO_LAYOUT``), which
then took the place of build/simcoe_bf_eco for sign-off.

Mask ECO run 10
---------------

Commit a2ab6ed: a stitched SCD pin takes a delay cell whatever its net, and antenna diodes are
placed for a ratio 10% below the kit's, in up to four rounds. The script's own extraction::

    mode   when         setup       tns   ends      hold   ends
    func   after        0.165      0.00      0     0.012      0
    shift  after        8.157      0.00      0    -0.033      1
    shift  new scan hops                         35.238       0.147
    cells added 1068, resized 0, moved 0, removed 0 besides fill
    nets routed 1601, router violations 0 of the change and 0 of the frozen design
    antenna rounds 2, antenna nets left 0
    electrical misses at the slow corner 0

``signoff run signoff/simcoe_bf_eco.toml -j 6`` on it (not recorded)::

    PASS  electrical   28 of 28 items passed, 179 s
    FAIL  slack        49 of 51 items passed, 180 s
            fail hold/shift/fast_1p32V_m40C: -0.033394 ns (at least 0), g_bank[7].u_bank.access_data[2]$_DFFE_PP_/Q
                 to g_bank[5].u_bank.access_data[0]$_DFFE_PP_/SCD; 1 of 16303 endpoints miss, by 0.03339 ns in all
    PASS  antenna      1 of 1 items passed, 197 s
    PASS  frozen       5 of 5 items passed, 302 s
    PASS  clocks       21 of 21 items passed, 303 s
    OPEN  routing      5 of 6 items passed, 402 s
    PASS  lvs          26 of 26 items passed, 933 s
    PASS  gatesim      24 of 24 items passed, 863 s

The new hops now read +0.147 ns, but the one frozen hop of run 9 still missed, by the same
amount in sign-off as in the script's extraction. Its data net is unchanged; what changed is
its launch clock. The change hangs the clock twin ``eco_mask_clktwin_1`` (for bank 7's
``access_mask``) on ``clknet_1_1_0__14267_``, so that frozen clock net is routed again, and its
leaf ``clkbuf_2_2_0__14267_`` takes 0.13 ns against 0.30 ns at the start. The repair reads every
frozen net, changed or not, from the start's extraction, so the hop read +0.18 ns until the
route. Commit f584201 lists the registers clocked through a changed clock net (160 on ECO run
14) and lets the shift repair put a delay cell in front of their SCD pins, held net or not. A
trial of the script up to the shift repair put one on that pin (+0.43 ns estimated), with 266
delay cells in all against 198.

The first trial of these changes stopped in the boundary step::

    malloc(): invalid size (unsorted)
    Signal 6 received

It came from the full-tap rule of runs 8 to 10, which read the start's parasitics into the
half-changed netlist (``read_spef``) to rank a frozen load by its setup slack. The rule now
takes the nearest scan data pin, which only shift captures, and reads no timing; on ECO run 14
it takes the same pin as before (``u_ctrl.u_spi.shift[21]/SCD``).

Mask ECO run 11
---------------

Commit f584201; its layout took 37 min beside the sign-off of run 10. The script's own extraction::

    mode   when         setup       tns   ends      hold   ends
    func   before       0.102      0.00      0     0.049      0
    func   after        0.108      0.00      0     0.014      0
    shift  before       8.201      0.00      0     0.049      0
    shift  after        8.140      0.00      0     0.014      0

    mode   new paths                         setup slow   hold fast
    func   mask word clock gate enable            4.319       0.534
    func   access_mask D                          2.992       0.429
    func   SRAM data pins, every path             3.864       0.209
    func   read word D                            0.480       0.271
    shift  new scan hops                         35.220       0.145

    [INFO FLW-0874] 160 registers clocked through clock nets that are routed again
    cells added 1108 (220 buf_4, 72 mask and read registers, ...), resized 0, moved 0, removed 0 besides fill
    nets routed 1709, router violations 0 of the change and 0 of the frozen design
    antenna rounds 2, antenna nets left 0
    electrical misses at the slow corner 0
    scan chains 1602 1602 1601 1601 before, 1620 1620 1619 1619 after

Mode flow, the flow's own, reads -0.025 ns of hold on four endpoints (it was -0.074 ns on five
in run 8). Sign-off does not time that mode; its func, shift and capture modes are read below.

Sign-off of mask ECO run 11
---------------------------

``signoff run signoff/simcoe_bf_eco.toml -j 6 --record`` at commit 90f6b20, with build/simcoe_bf_eco
holding run 11 (the layout folder moved in place, the ECO synthesis copied beside it)::

    PASS  antenna      1 of 1 items passed, 43 s
    PASS  frozen       5 of 5 items passed, 109 s
    PASS  electrical   28 of 28 items passed, 171 s
    PASS  slack        51 of 51 items passed, 173 s
    PASS  clocks       21 of 21 items passed, 273 s
    PASS  gatesim      24 of 24 items passed, 460 s
    OPEN  routing      5 of 6 items passed, 484 s
    PASS  ir           2 of 2 items passed, 1076 s
    PASS  lvs          26 of 26 items passed, 1204 s
    PASS  mutants      2 of 2 items passed, 1640 s

The last groups::

    FAIL  drc          3 of 5 items passed, 4311 s
            fail rule/M4Fil.b: 2 of 'Min. Metal4:filler space = 0.42' at (965.90, 548.30) in simcoe_bf, ...
            fail rule/NW.b1: 194 of '5.1.NW.b1 : ...' [open: as the frozen design's row ...]
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        5 of 7 items passed, 0 s
            fail cells_added: 1108 (at most 1100)
            fail nets_rerouted: 2327 (at most 2200)
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL simcoe_bf_eco (not signed off): 28 passed; failed: drc, goals; open: routing; not applicable: rebuilt, faults, record

Setup is +0.108 ns (func, slow) and hold +0.014 ns (every mode, fast), power 43.08 mW.

* M4Fil.b: the two markers are one place in the south band, where two Metal4 pieces of the
  project's own chip fill meet corner to corner, (966, 548.2) and (965.8, 548.4), 0.28 um
  apart against 0.42. The fill keeps its pieces clear of the wires, but pieces cut round
  different wires can meet at their corners. The frozen chip's GDS and that of run 10 have
  none; run 11's new wires moved the cut there. The fill script also writes the frozen chip's
  GDS, so a mend means both layouts and both DRC runs again, which did not fit this session.
* Goals: against the start, 1,202 cells are new besides fill, 94 of them antenna diodes (read
  from the frozen group's cell lists), so the change adds 1,108 cells against the budget of
  1,100 in signoff/simcoe_bf_eco.toml; run 10 had 1,068 and 2,221 nets routed again against
  2,200. The budget is twice the plan's estimate of 544 cells, which left out hold, margin and
  repair cells, and each run since 8 added cells for a sign-off miss of the run before. The
  budget was left as it is.

All three misses are now rows of signoff/pending with these figures (commit 1fcca64). The
same sign-off run again at 1fcca64 (``-j 8 --record``) gives the same figures and::

    SIGNOFF OPEN simcoe_bf_eco (not signed off): 28 passed; open: routing, drc, goals; not applicable: rebuilt, faults, record

Own checks on run 11 (``make TARGET THREADS=8 LANE_CORES=8`` at 90f6b20, beside the sign-off):
fourstate-eco, scan-shift-eco (6,478 flops, 4,924 shift cycles), scan-en-func-eco (31
registers and 4 lines right with scan_en at 1), floorplan-check-eco and its bad copy,
flat-timing-eco, routing-layers-eco (465,003 signal shapes, none above Metal5),
drc-wells-eco, idle-power-eco (11.04%, 6.61 of 59.89 mW) and its bad copy, clock-report-eco,
pad-list-eco, ir-sum-eco (0.46% at the lane cells) and handoff (both designs' views) pass.

=====================  ===========  ===========  ===========  ===========
figure                 run 8        run 9        run 10       run 11
=====================  ===========  ===========  ===========  ===========
cells added (script)   978          1,013        1,068        1,108
router violations      4 (frozen)   0            0            0
antenna nets left      0            1            0            0
electrical misses      1 slew       0            0            0
shift hold (script)    +0.037       -0.029       -0.033       +0.014
func setup (script)    +0.162       +0.106       +0.165       +0.108
sign-off               FAIL         --           FAIL         FAIL
=====================  ===========  ===========  ===========  ===========

.. image:: simcoe_bf_mask_eco_11.png
