simcoe_bf route run 7 with ECO runs 13 and 14
=============================================

Route run 7 rebuilds the chip from synthesis on the lane of record (unchanged, rebuilt from its
own stamps at commit 5c0e325 with ``make bf_lane-abstract LANE_CORES=8``). Three defects and
one unmet requirement of release 1.1 go into it together:

* ``rtl/ping_seq.sv`` left ``range_start`` out of the line activity. A stop whose synchronized
  edge met a line start closed the window on the edge that raised ``range_start``, the next
  cycle looked quiet, and done and irq rose 2,141 core cycles (three lanes) before the third
  line's last byte left (f5f98fc).
* ``scan_en`` went from its pad straight to every scan flop's SCE pin and to the lanes'
  ``scan_en`` ports, so a board holding it high in operation shifted every flop. A kit AND,
  ``u_scan_enable/u_cell``, now qualifies it with ``test_mode`` beside the pads (2f1196b).
* No sign-off mode timed ``scan_en``: shift.sdc held it by case analysis. It is now a tester
  input of shift with the 0 to 20 ns port budget (2f1196b), and the flow's own mode leaves it
  out (944137c, below).
* The chip had no Metal5 straps over the rows. metal5_straps.tcl draws them after pdngen
  (aaffe69).

Built with ``make simcoe_bf-chip-gds THREADS=8 LANE_CORES=8``. The ECO stage is that of commit
7e27e7e (four rounds, below).

Synthesis to global route
-------------------------

The floorplan draws 86 Metal5 straps over the rows (a VDD and a VSS strap every 16 rows), joined
by 663 via stacks; 44 pieces east of the lanes and at the west edge meet no stack and are left
out::

    metal5_straps.tcl: 86 Metal5 straps over 441 rail heights, 663 via stacks, 44 pieces left out

``make floorplan-check-top`` passes on the placed chip, with its new item::

    check_floorplan: pass  utilization 0.544 (cells 781168 um2, macros 724938 um2, core 2766234 um2) within 0.45 0.60
    check_floorplan: pass  every scan enable pin behind u_scan_enable (5008 pins, 0 elsewhere)

On the placed chip of commit 5c0e325 (before the gate) the same item reads
``MISS  every scan enable pin behind u_scan_enable (5130 pins, 5130 elsewhere, first _28529_/SCE)``.

Placed timing in sign-off's modes (``make simcoe_bf-place-timing``): func setup +0.052 ns (the
budget is -0.376 ns), shift and capture setup +10.180 and +11.649 ns. The tree step's shift
hold repair found 3,437 endpoints short, most of them ``scan_en``'s SCE pins behind late clock
branches, and inserted 200 delay cells, to +0.050 ns on placement estimates.

The first global route read shift hold -1.177 ns on those pins (``make simcoe_bf-timing
TIMING_STAGE=5_1_grt``, both corners in one session). The flow's mode still timed ``scan_en``
against core_clk, where its SCE paths into the adc_clk and spi_sck flops read as setup misses,
and the global route's setup repair put a ``rebuffer`` cell on its trunk and took delay cells
off. The flow's mode now leaves ``scan_en`` out (944137c), and the run was started again from
synthesis. Global route then had no overflow (11.35% of the resources in use, Metal5 5.4%),
the flow's mode read -0.721 ns after its repair (a scan hop into ``u_adc_a.x2_line``) and
sign-off's func -0.326 ns on estimates. Shift hold still read -1.0 ns on estimates at the
``u_env`` SCE pins; the routed database's own extraction (ECO, below) reads -0.423 ns.

Detailed route took 30 min at eight threads and ended with 0 violations.

ECO run 13
----------

The stage's first run (commit 944137c, three rounds) ended at hold -0.180 ns in shift (10
endpoints, ``u_lane_seq.round_beam[4]`` to ``u_lane_seq.beam_start[0]/SCD``) and -0.109 ns in
func (6, bank 3's SRAM data pins), the same after rounds 2 and 3. Each round moved the leaf
twin ``eco_clock_twin_2`` among its late loads again and added a twin beside an earlier one, and
a round reads the clock nets that it edits from their placement estimates, so the registers
behind them were never repaired against their routed clock. The fourth round (7e27e7e) makes
no clock edit. Run alone on a copy of round 3's database at four threads it ended at hold
+0.052 ns in every mode; the stage was then run whole again at eight threads (rounds 1 to 3
repeat exactly), 48 min for the four rounds. The stage's own extraction::

    round  mode   when         setup       tns   ends      hold   ends   slew    cap
    1      func   before      -1.601    -36.19     57     0.024      0    103     83
    1      shift  before       7.206      0.00      0    -0.423    153    103     83
    1      func   after        0.063      0.00      0    -0.106     31      6      5
    1      shift  after        8.205      0.00      0    -0.178     48      6      5
    2      func   after        0.071      0.00      0    -0.109      6      0      0
    2      shift  after        8.206      0.00      0    -0.180     10      0      0
    3      func   after        0.075      0.00      0    -0.109      6      0      0
    3      shift  after        8.206      0.00      0    -0.180     10      0      0
    4      func   after        0.075      0.00      0     0.052      0      0      0
    4      shift  after        8.206      0.00      0     0.052      0      0      0
    round 1: cells added 541 (408 buf_4 load drivers, 115 delay cells, 9 buf_16 clock
             drivers and twins), 8 moved, nets routed again 1,079, 140 diodes, antenna nets 0
    round 2: cells added 78, nets routed again 153
    round 3: cells added 9, nets routed again 21
    round 4: clock edits off; cells added 20 (19 delay cells, 1 buf_4), nets routed again 42,
             router violations 0, antenna nets 0

The worst path before the stage, -1.601 ns from ``u_lane_seq.bank_lane[7]`` to bank 2's
address register, had 1.42 ns of slew on a 0.226 pF net from the hub to the bank; round 1's
load drivers took it.

Sign-off of ECO run 13
----------------------

``signoff run signoff/simcoe_bf.toml -j 6 --record`` at commit 7e27e7e (build/signoff/simcoe_bf,
77 min beside the mask ECO)::

    FAIL  clocks       18 of 21 items passed, 412 s
            fail slew/func/typ_1p20V_25C: 280.52 ps (at most 150), u_lane_seq.bank_lane[10]$_DFFE_PN0P_/CLK; 5 of 5024 pins over
    OPEN  routing      5 of 6 items passed, 368 s
    OPEN  drc          3 of 4 items passed, 4404 s
            fail rule/NW.b1: 194 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' ...
    SIGNOFF FAIL simcoe_bf (not signed off): 27 passed; failed: clocks; open: routing, drc; not applicable: frozen, rebuilt, faults, record

Setup +0.075 ns (func, slow), hold +0.052 ns (every mode, fast), shift setup +8.206 ns with
``scan_en`` timed, IR 0.44% on VSS and 0.26% on VDD (0.72% on ECO run 10, without the row
straps), power 42.95 mW, LVS 26 of 26, gate-level simulation 24 of 24, mutants 29 of 30 and
19 of 20, 36,568 cells at all levels. DRC reads only the 194 NW.b1 markers of release 1.1, so
the Metal5 straps add none. The routing item is the ``tool:`` row of signoff/pending, as before.

The clock slew is the fault of ECO run 11 again: the late-register rule grouped a net's late
pins in net order, and ``eco_clock_twin_2`` moved to the middle of three ``u_lane_seq``
registers near y 1,500 um and ``u_lane_seq.bank_lane[10]`` at y 724 um. Commit 1d05dc7 groups
late pins at most eight within 80 um of each group's first pin.

ECO run 14
----------

The stage of commit 1d05dc7 on the same routed database, built in a separate build folder
(``make simcoe_bf-chip-gds THREADS=8 LANE_CORES=8``, the lane and the chip stages up to the
detailed route copied, each kept by its stamp), 70 min for the four rounds beside other runs::

    round  mode   when         setup       tns   ends      hold   ends   slew    cap
    1      func   after        0.041      0.00      0    -0.141     31      3      4
    2      func   after        0.106      0.00      0     0.045      0      1      1
    3      func   after       -0.019     -0.02      1     0.049      0      1      0
    4      func   after        0.102      0.00      0     0.049      0      0      0
    4      shift  after        8.201      0.00      0     0.049      0      0      0
    round 4: clock edits off; cells added 4, resized 4, nets routed again 14, router
             violations 0, antenna nets 0

``signoff run signoff/simcoe_bf.toml --only clocks,slack,electrical -j 2`` on its final
database (not a sign-off)::

    PASS  electrical   28 of 28 items passed, 125 s
    PASS  slack        51 of 51 items passed, 125 s
    PASS  clocks       21 of 21 items passed, 209 s
    figures: period_ns=7.518 setup_slack_ns=0.10228 hold_slack_ns=0.04894

Worst clock slew 125.8 ps (limit 150 ps).

Sign-off of ECO run 14
----------------------

ECO run 14 is the chip's database of record. The three clock slew rows of ECO run 13 were
taken out of signoff/pending (commit 70bc2b1), because a first full run at d33d6b4, stopped
during its DRC, had failed the clocks group only on them ("nothing fails under the pending row
... remove the row"), and
``signoff run signoff/simcoe_bf.toml -j 6 --record`` then ran at 70bc2b1 (build/signoff/simcoe_bf,
about an hour beside the mask ECO's layout)::

    PASS  clocks       24 of 24 items passed, 280 s
    OPEN  routing      5 of 6 items passed, 300 s
            fail top_layer: 48 nets above Metal5: adc_a_data[0] on TopMetal2 at 98.000 1810.000 um, ...
    OPEN  drc          3 of 4 items passed, 3525 s
            fail rule/NW.b1: 194 of '5.1.NW.b1 : Min. PWell width between NWell regions ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN simcoe_bf (not signed off): 28 passed; open: routing, drc; not applicable: frozen, rebuilt, faults, record

Every other group passes: setup +0.102 ns (func, slow), hold +0.049 ns (every mode, fast),
worst clock slew 125.81 ps at the typical corner (``g_bank[7].u_bank.access_data[24]``), IR
0.44% on VSS and 0.27% on VDD, power 42.96 mW, LVS 26 of 26, gate-level simulation 24 of 24,
mutants 29 of 30 and 19 of 20, 36,568 cells at all levels. Both open groups are the rows of
signoff/pending that stood before the rebuild: the bond pads counted above Metal5 (a
``tool:`` row, tried again with signoff 1.6d, same result) and the same 194 NW.b1 markers.
The lane's sign-off was run again at the same commit (``signoff run signoff/bf_lane.toml -j
3``): SIGNOFF PASS, figures unchanged.

==================  ================  ================
figure              ECO run 13        ECO run 14
==================  ================  ================
verdict             FAIL (clocks)     OPEN (pending rows only)
setup, func slow    +0.075 ns         +0.102 ns
hold, fast          +0.052 ns         +0.049 ns
clock slew, typ     280.52 ps         125.81 ps
cell area           626,057 um2       626,951 um2
power               42.95 mW          42.96 mW
==================  ================  ================

Own checks on ECO run 14
------------------------

Every target of the chip's ``SIGNOFF_CHECKS`` ran on ECO run 14 (``make TARGET THREADS=8
LANE_CORES=8`` at commit 70bc2b1, one at a time, beside the sign-off runs) and passed, each
planted bad input failing as it must. ``ir-sum-bad`` was started before the chip's sign-off
had written its drop tables and failed on the missing file; run again after it, it passed.
The figures: fourstate 164 out_clk edges without an unknown sample, clock-report SRAM clocks
within 0.1 ns of their read registers, floorplan-check-top 5,008 scan enable pins behind
u_scan_enable, scan-shift 6,406 flops in 4,870 cycles, scan-en-func 31 registers and 4 lines
right with scan_en at 1, flat-timing passing in every mode, utilization 53.0%,
idle-power-final 10.91% (6.52 of 59.70 mW), ir-sum 0.46% at the lane cells, routing-layers
440,897 signal shapes none above Metal5, drc-wells no marker, pad-list 64 pads.

.. image:: simcoe_bf_eco_14.png

Chip GDS with the fill's corner check
-------------------------------------

Commit 2da0900 made ``chip_fill.py`` drop one piece of every pair of fill pieces closer than the
fill gap (runs/simcoe_bf_mask_eco_12.rst). ``make simcoe_bf-chip-gds THREADS=4 LANE_CORES=4``
wrote the frozen chip's GDS again from the same ``6_final.gds`` (every chip stage kept): no
piece dropped, a file of the same size as before (107,283,978 bytes), and the kit's density,
fill and seal ring rules pass. ``signoff run signoff/simcoe_bf.toml -j 3 --record`` at commit 66a9e08 on it::

    OPEN  routing      5 of 6 items passed, 406 s
    OPEN  drc          3 of 4 items passed, 3648 s
            fail rule/NW.b1: 194 of '5.1.NW.b1 : Min. PWell width between NWell regions ...' [open: ...]
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN simcoe_bf (not signed off): 28 passed; open: routing, drc; not applicable: frozen, rebuilt, faults, record

The figures are those of the run at 70bc2b1: setup +0.102 ns, hold +0.049 ns, IR 0.44%, power
42.96 mW, clock slew 125.81 ps. ``make drc-wells`` and ``drc-wells-bad`` pass on the new GDS
(``make TARGET THREADS=8 LANE_CORES=8`` at 66a9e08).

Own checks on ECO run 13
------------------------

Every target of the chip's ``SIGNOFF_CHECKS`` ran on this build (``make TARGET THREADS=3``,
after the chip's sign-off) and passed, each planted bad input failing as it must:

==========================  =================================================
check                       figure
==========================  =================================================
fourstate                   164 out_clk edges, no unknown sample
clock-report                SRAM clocks within 0.1 ns of their read registers
floorplan-check-top         chains 1,602, 1,602, 1,601, 1,601; 5,008 scan
                            enable pins behind u_scan_enable
scan-shift                  four chains, 6,406 flops, 4,870 shift cycles
scan-en-func                31 registers and 4 lines (384 bytes) right with
                            scan_en at 1, on the routed netlists
flat-timing                 passes in every mode at slow and fast
utilization                 53.0% of the core
idle-power-final            10.92% (6.51 of 59.62 mW)
ir-sum                      0.46% at the lane cells
routing-layers              440,456 signal shapes, none above Metal5
drc-wells                   no NWell or nBuLay marker
lane-fill-test, pad-list    pass, 64 pads
handoff                     14 views, 155 s
mutant-sram-enable-bad      steer_edges fails on the held enables
==========================  =================================================
