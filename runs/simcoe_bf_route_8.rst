simcoe_bf route run 8 with ECO run 15, and mask ECO run 15
=========================================================

The strict reading of the kit's antenna rules (each layer's metal counts until diffusion joins
the net at that layer or below) found one net over the limit in the GDS of route run 7 with ECO
run 14 and in that of mask ECO run 14::

    u_mf.u_history_1.u_macro/A_ADDR[4] (net9941): 234 on Metal2, against 200

check_antennas passed it, because it does not count the SRAM's own wire from a pin to its
gates, which takes up to 41% of the limit. The kit's antenna deck passed it too, because it
takes a net as protected wherever its driver joins it, even through a higher metal.

Fix (commits fbe4485 and 2c5391e):

* ``flow/simcoe_bf/macro_antennas.tcl`` (was ``lane_antennas.tcl``) puts an sg13g2_antennanp in
  front of every SRAM input, just outside the macro keep-out, before global route, besides the
  lane diodes. An input tied by a tie cell within 20 um is left to that cell. Each diode
  records the pin that it protects.
* ``flow/simcoe_bf/mask_eco.tcl``: a diode whose pin the change moves to another net goes with
  it before the route.
* ``scripts/check_antennas_gds.sh`` (``make antennas-gds``, ``antennas-gds-eco``,
  ``antennas-gds-bad``) runs a strict copy of the kit's deck, written at run time, on the chip
  GDS with the SRAMs' and lanes' own layout. Every marker over 200 is printed with its ratio.
  A metal ratio up to 220 may stand, since the copy counts a layer's metal even where the
  driver joins it a layer higher; a ratio over 220 or any other marker fails. It fails on a
  planted inverter with a 300 um unprotected Metal1 wire (ratio 373) and on a missing GDS.

Build
-----

The machine's build folder was empty, so every level was built again: ``make bf_lane-abstract``
and ``make simcoe_bf-cts`` (``THREADS=8 LANE_CORES=8``) at fbe4485, then ``make signoff
THREADS=8 LANE_CORES=8 SIGNOFF_THREADS=6`` started at fbe4485 at 20:00. The only later change,
2c5391e (the antenna check's marker listing and the specification's paragraph), was
committed at 20:03, before that check first ran at 23:41.

=======================================  =====  =======
stage                                    start  minutes
=======================================  =====  =======
lane, synthesis to timing views          19:40  15
chip, synthesis to clock tree            19:55  5
chip global route with the diodes        20:00  9
chip detailed route, 3 antenna rounds    20:09  55
chip ECO stage, four rounds              21:04  110
chip final report, GDS, seal ring, fill  22:54  47
mask ECO sources, synthesis, layout      23:41  --
=======================================  =====  =======

The placed chip takes 1,201 SRAM diodes (1,019 inputs are tied by a tie cell within 20 um)
and 370 lane diodes before global route, which ended with no overflow (Metal2 17.1%, Metal3
19.4%). The detailed route reached 0 violations at iteration 8; the flow's antenna repair then
added 76 and 11 diodes in two more routes, and ended with 0 antenna nets.

ECO run 15
----------

The ECO stage of the tree (four rounds, the fourth without clock edits), its own extraction::

    round  mode   when         setup       tns   ends      hold   ends   slew    cap
    1      func   before      -1.924    -26.59     49    -0.056      3     86    102
    1      func   after       -0.118     -0.12      1    -0.288     31     12      8
    2      func   after        0.087      0.00      0     0.045      0      1      1
    3      func   after        0.135      0.00      0     0.053      0      1      1
    4      func   after        0.127      0.00      0     0.053      0      0      0
    4      shift  after        8.124      0.00      0     0.052      0      0      0
    round 1: cells added 550 (415 buf_4, 101 delay cells, 26 buf_16), nets routed again 1,087,
             101 diodes, antenna nets 0
    round 2: cells added 101, nets routed again 202, 33 diodes
    round 3: cells added 23, nets routed again 53, 11 diodes
    round 4: cells added 4, nets routed again 7, router violations 0, antenna nets 0

Route run 7's ECO run 14 ended at +0.102 ns of setup and +0.049 ns of hold by the same report.

.. image:: simcoe_bf_route_8.png

GDS antenna check
-----------------

``make antennas-gds`` on build/simcoe_bf/results/7_chip.gds (33 min, beside the sign-off)::

    check_antennas_gds: PASS no antenna marker over 220 in .../simcoe_bf/results/7_chip.gds, 32 between 200 and 220

The 32 markers are three nets, each listed on every layer from the one where it passes 200
and on each of its two gate polygons: 204.87 (from Metal3) and 200.47 (from Metal2) on two
nets of the top, and 200.25 (from Metal3) on a net of the lane's clock gate ``_12028_``, which
the lane's own GDS shows alone as well. No SRAM input is among them, and net9941's pin now
has its diode.

Sign-off of the chip
--------------------

``signoff run signoff/simcoe_bf.toml -j 6`` inside ``make signoff`` (build/signoff/simcoe_bf,
115 min of DRC beside the mask ECO's layout)::

    OPEN  routing      5 of 6 items passed, 998 s
    OPEN  drc          3 of 4 items passed, 6908 s
            fail rule/NW.b1: 194 of '5.1.NW.b1 : Min. PWell width between NWell regions ...
    FAIL  record       21 of 22 items passed, 0 s
            fail excepted_endpoints: 11590, recorded as 11568 (within 0.02)
    SIGNOFF FAIL simcoe_bf (not signed off): 28 passed; failed: record; open: routing, drc; not applicable: frozen, rebuilt, faults

Setup +0.127 ns (func, slow), hold +0.052 ns (shift and capture, fast; func +0.053 ns), clock
slew 120.09 ps, IR 0.43%, power 42.94 mW, LVS 26 of 26, gate-level simulation 24 of 24,
36,568 cells at all levels, antenna 1 of 1. Routing and DRC fail only on their rows of
signoff/pending, with the same 48 ports and 194 markers as route run 7. The record group
failed because the diodes changed two endpoint counts (timed 39,720 to 39,731, excepted
11,568 to 11,590). They were recorded again with ``signoff run signoff/simcoe_bf.toml --only
exceptions,constrained,sdc --record -j 4``.

The whole run was then repeated against the new record, on the same build (no stage input
changed), with ``signoff run signoff/simcoe_bf.toml -j 6`` at commit fdfccb7 (build/signoff/simcoe_bf,
134 min of DRC beside the layout of mask ECO run 16)::

    OPEN  routing      5 of 6 items passed, 1170 s
            fail top_layer: 48 nets above Metal5: adc_a_data[0] on TopMetal2 at 98.000 1810.000 um, ...
    OPEN  drc          3 of 4 items passed, 8017 s
            fail rule/NW.b1: 194 of '5.1.NW.b1 : Min. PWell width between NWell regions ...
    SIGNOFF OPEN simcoe_bf (not signed off): 29 passed; open: routing, drc; not applicable: frozen, rebuilt, faults

Its figures equal the first run's: setup +0.127 ns (0.126546), hold +0.052 ns (0.051832),
clock slew 120.09 ps, IR 0.43% (5.11 mV), 42.94 mW, cell area 632,723 um2, 36,568 cells at all
levels. Routing and DRC are open only on their rows of signoff/pending (the ``tool:`` row on
the 48 bond-pad pins, retried with signoff 1.6d, same result, and the 194 NW.b1 markers).

Mask ECO run 15
---------------

``make simcoe_bf_eco-final`` inside ``make signoff``, on route run 8 with ECO run 15. The
layout script moved 300 frozen diodes with their SRAM pins to the change's new nets::

    [INFO FLW-0876] 300 antenna diodes follow their pin to another net
    cells added 1044 ..., resized 0, moved 0, removed 1 besides fill
    nets routed 1618, and 0 more after router stops, router violations 0 of the change and 0 of the frozen design
    antenna rounds 2, antenna nets left 0

``make antennas-gds-eco`` on its GDS::

    check_antennas_gds: PASS no antenna marker over 220 in .../simcoe_bf_eco/results/7_chip.gds, 30 between 200 and 220

The full sign-off of the ECO inside ``make signoff`` could not end within the session (its DRC
takes about two hours beside the other runs). A second run, ``signoff run
signoff/simcoe_bf_eco.toml --only`` every group but drc, mutants and coverage, ``--record -j
4`` (build/signoff/eco_nodrc), gave::

    FAIL  frozen       4 of 5 items passed, 283 s
            fail placement: 1 changes: place11111 (removed)
    FAIL  goals        6 of 7 items passed, 0 s
            fail cells_removed: 1 (at most 0)
    SIGNOFF FAIL simcoe_bf_eco (not signed off): 25 passed; failed: frozen, goals; open: routing; not applicable: rebuilt, record; not run: coverage, mutants, drc, faults

Setup +0.146 ns, hold +0.040 ns, clock slew 123.01 ps, power 43.07 mW, IR 0.43%, 1,044 cells
added (budget 1,100), 2,183 nets routed again (budget 2,200), LVS, gate-level simulation,
slack, clocks and electrical pass. The one frozen cell removed, ``place11111``, is a miss of
this run and stands in signoff/pending. ``place11111`` (a buf_1 of the frozen chip) carries
``g_bank[4].u_bank.access_data[29]`` to two of bank 4's ``A_DIN`` pins. The cone copy lets a
zeroing gate take such a buffered net only when the net has no other load, and it counted the
net's two new SRAM diodes as loads, so the gate took the unbuffered net; the buffered net was
left with the diodes alone and the dead-gate sweep removed its buffer. Mask ECO run 14, on a
chip without SRAM diodes, removed none. The script now leaves diodes out of that count; the
mask ECO was not laid out again with it in this session. The record was renewed from this run for the
groups that ran.

Own checks
----------

Every check of ``make signoff`` that had ended when this record was written passed, each
``-bad`` check failing its planted inputs: fourstate, clock-report, floorplan-check-top, scan-shift,
scan-en-func, flat-timing, utilization (53.0%), idle-power-final, ir-sum (0.46%),
routing-layers (445,802 signal shapes, none above Metal5), drc-wells, antennas-gds-bad,
lane-fill-test, pad-list and handoff. The ECO's own checks had not run. ``make signoff`` was
stopped by the end of the session, so it gives no final line.

Rebuilt on a new machine
------------------------

The machine that held the build was replaced, and its build folder with it. Route run 8 with
ECO run 15 was built again from an empty build folder at commit 4d12518 (no chip or lane stage
input changed since fbe4485), with the thread counts of the first build: ``make
bf_lane-abstract`` and ``make simcoe_bf-chip-gds`` (``THREADS=8 LANE_CORES=8``), the lane's
sign-off (``-j 6``) and the mask ECO's synthesis beside them. Lane 14:33 to 14:43, chip
synthesis to clock tree 14:43 to 14:49, global route to 15:00, detailed route to 16:09, ECO
stage to 18:18, final report to 18:21, GDS, seal ring and fill to 19:17 (beside the mask ECO's
layout).

Every figure read matches the first build:

* lane: ``signoff run signoff/bf_lane.toml -j 6``: SIGNOFF PASS, 28 passed, setup 0.27901,
  hold 0.058624.
* placed top: ``make simcoe_bf-timing TIMING_STAGE=3_place``: func setup +0.052 ns, the figure
  of route run 7.
* global route: 370 lane and 1,201 SRAM diodes (1,019 inputs left to tie cells), no overflow,
  Metal2 17.08%, Metal3 19.42%; detailed route 0 violations at iteration 8, antenna repair 76
  and 11 diodes.
* ECO run 15: rounds 1 to 4 add 550, 101, 23 and 4 cells and route 1,087, 202, 53 and 7 nets
  again; the fourth round ends at func setup +0.127 ns, hold +0.053 ns, shift hold +0.052 ns.
* sign-off without DRC, mutants and coverage, ``signoff run signoff/simcoe_bf.toml -j 6
  --only`` every other group (build/signoff/simcoe_bf_nodrc, 24 min)::

    SIGNOFF PARTIAL simcoe_bf (not signed off): 27 passed; open: routing; not run: coverage, mutants, frozen, drc, rebuilt, faults

  setup 0.12655, hold 0.051832, clock slew 120.086 ps, IR 0.42575% (5.109 mV), 42.938 mW,
  LVS 26 of 26, gate-level simulation 24 of 24, record 21 of 21 against runs/signoff.csv.
  Routing is open only on its ``tool:`` row. The DRC group was not run on this build.
* ``make antennas-gds`` on the new 7_chip.gds (43 min, beside the mask ECO's layout)::

    check_antennas_gds: PASS no antenna marker over 220 in .../simcoe_bf/results/7_chip.gds, 32 between 200 and 220

  the same three nets as the first build (204.87 and 200.47 in the top, 200.25 on the lane's
  clock-gate net); no SRAM input among them.

Mask ECO run 16 was being laid out again on this build (``make simcoe_bf_eco-final THREADS=8
LANE_CORES=8``, from 18:21) when this section was written; its result and the mask ECO's
sign-off are not in this record.
