# Simcoe-BF

Simcoe-BF is a 64-element receive beamformer for forward-looking imaging
sonar in IHP SG13G2 at 133 MHz. Two 12-bit ADC buses bring in the array,
eight snapshot SRAM banks hold the last 32 complex samples of every element,
three hardened beam lanes (`bf_lane`, `N_LANES` = 3) form 96 fan beams, one
complex multiply-accumulate correlates each beam with a 16-tap chirp
replica, and the 8-bit log envelope leaves on a bus with a forwarded clock.
The host sets it up over SPI. The chip has 64 pads, twelve SRAMs and two
levels: the pad-ring top `simcoe_bf` and the lane partition `bf_lane`.

![Routed chip top, three lanes, route run 8 with ECO run 15](runs/simcoe_bf_route_8.png)

The chip is **not signed off**: its sign-off gives SIGNOFF OPEN, with two
rows of `signoff/pending` still open. The lane partition is signed off
(`signoff run signoff/bf_lane.toml`: SIGNOFF PASS, with its own metal fill).
The chip top was rebuilt from synthesis after release 1.1 (route run 7,
runs/simcoe_bf_route_7.rst) for four faults of that release: done and irq
raised a line early after a stop at a line start, `scan_en` not qualified by
`test_mode`, `scan_en` timed in no sign-off mode, and no Metal5 straps over
the standard-cell rows. A strict reading of the kit's antenna rules on the
GDS then found the filter SRAM pin `u_mf.u_history_1.u_macro/A_ADDR[4]` at
234 against 200 in route run 7 and in its mask ECO, which sign-off's antenna
check does not see, since it leaves out an SRAM's own wire from its pin to
its gates. Route run 8 (runs/simcoe_bf_route_8.rst) is route run 7 built
again from an empty build folder with an antenna diode in front of every
SRAM input (flow/simcoe_bf/macro_antennas.tcl). Its database of record is
route run 8 with ECO run 15, routed with GDS, seal ring and fill. Its
sign-off (`signoff run signoff/simcoe_bf.toml -j 6` at commit fdfccb7)
passes 29 groups, among them setup (+0.127 ns), hold in every mode
(+0.052 ns), clock slew (120.09 ps), slew, capacitance, antennas, IR
(0.43%), LVS, equivalence and gate-level simulation, and leaves routing and
DRC open on their rows of `signoff/pending`: sign-off counts the bond pads'
pins on TopMetal2 as signal nets above Metal5 (a `tool:` row), and 194
NW.b1 markers of the release 1.1 floorplan remain. Every check of the
project's own that ran on it passes (its run record lists them; the RTL
check `mutant-sram-enable-bad`, which reads no layout, passed on its own at
commit 4d12518), the
strict GDS antenna check (`make
antennas-gds`) among them: no marker over 220, three nets between 200 and
220 (worst 204.87).

The late change, a failed-element mask, is laid out as mask ECO run 16 on
route run 8 with ECO run 15 (runs/simcoe_bf_mask_eco_16.rst, `make
simcoe_bf_eco-final THREADS=8` at commit fdfccb7): 1,044 cells added and
none of the frozen design's removed or moved, setup +0.064 ns and hold
+0.031 ns by its own extraction, and the strict GDS antenna check passes
(`make antennas-gds-eco`: no marker over 220, two nets between 200 and 220,
worst 200.25). It is **not signed off**. Its full sign-off (`signoff run
signoff/simcoe_bf_eco.toml -j 8 --record` at commit 54d5e7e) wrote its
record (runs/signoff.csv: setup +0.064 ns, hold +0.031 ns, 43.07 mW), but
the machine that held its build was replaced before the run's final line
was read; when last read, during its DRC, every group that had ended had
passed (frozen placement among them) except routing, open on the frozen
design's `tool:` row. Every check of the project's own that was run on it
passes.
Release 1.1 (commit 26a2f04) stays the last release.

## Targets and results

Figures come from the runs named. The chip of record is route run 8 with
ECO run 15 (runs/simcoe_bf_route_8.rst), built by `make signoff THREADS=8
LANE_CORES=8 SIGNOFF_THREADS=6` from an empty build folder, started at
commit fbe4485 (no chip stage input has changed since), and signed off with
`signoff run signoff/simcoe_bf.toml -j 6` at commit fdfccb7. The project's own checks on it ran inside that
`make signoff` (each target of `SIGNOFF_CHECKS`). The lane's figures are
from `signoff run signoff/bf_lane.toml -j 6` inside the same `make signoff`,
on the lane of that build. The mask ECO's figures are from mask ECO run 16
(runs/simcoe_bf_mask_eco_16.rst) and its own checks (`make -o eco-source
TARGET THREADS=2` at commit fdfccb7), and from the record of its sign-off
at 54d5e7e, whose verdict was not read.
`make signoff` has not run to its end from a clean checkout since release
1.1 (runs/make_signoff_3.rst). The build folder that held route run 8 and
mask ECO run 16 was lost with its machine; route run 8 was built again at
4d12518 with the same figures and signed off again without its DRC group,
and mask ECO run 16 was being laid out again when these figures were
written.

| target | specification | measured | run |
|---|---|---|---|
| range line of 96 beams | at most 2,216 cycles | 2,139 cycles (`FIGURE range_cycles`) | testbench workload run, chip sign-off bench |
| lane address issue to accumulator update | at most 8 cycles | 7 cycles | workload run and lane bench |
| lane setup and hold with 5% OCV | no violation | +0.279 ns slow, +0.059 ns hold fast | lane sign-off, SIGNOFF PASS |
| lane static IR drop | at most 1.0% | 0.19% | same run |
| lane DRC and LVS | clean | clean, with the lane's own metal fill | same run |
| top placed setup, slow corner | WNS no worse than -0.376 ns | +0.052 ns in func (`make simcoe_bf-timing TIMING_STAGE=3_place`) | route run 7, and route run 8 built again at 4d12518 |
| top setup, func, slow corner, OCV | no violation | +0.127 ns, passes | route run 8 with ECO run 15 sign-off |
| top hold, every mode and corner | no violation | +0.052 ns, passes (func +0.053 ns); `scan_en` is timed in shift | same run |
| top static IR drop | at most 2.0% | 0.43% (5.11 mV) with the Metal5 straps over the rows; 0.46% at the lane cells with the lane's own (`make ir-sum`) | same run |
| idle standard-cell power | at most 15% of full load | 10.94% (6.52 of 59.58 mW, routed netlists with SPEF, typical) | `make idle-power-final` on route run 8 with ECO run 15 |
| starting utilization | 52% | 53.0% on the 1,663.20 um core (die 2,373.60 um, die_area_um2 goal passes) | `make utilization`, route run 8 |
| cells, all levels | about 32,000 (estimate) | 36,568 at three lanes, the nearest to 32,000 within 3 to 5 (all_levels_cells) | route run 8 with ECO run 15 sign-off |
| top slew, capacitance, fanout | within the Liberty limits | no pin over | same run |
| top clock slew | at most 150 ps | 120.09 ps at the typical corner, passes | same run |
| chip power | (reported) | 42.94 mW, func workload | same run |
| chip LVS | clean | passes (26 items) | same run |
| chip DRC | clean | 194 NW.b1 (**open**, the floorplan's, below); no other marker | same run |
| chip antennas | no net over the limit | sign-off's check passes; strict GDS check with the SRAMs' and lanes' own layout: worst 204.87 against 200 (a metal ratio up to 220 may stand, since the strict reading counts a layer's metal even where the driver joins the net a layer higher), no SRAM input among the nets over 200 | same run and `make antennas-gds` |
| gate-level simulation | every run passes | 24 items pass on the synthesized and routed netlists | same run |
| scan | four equal chains, `scan_en` read only in test mode | 1,602, 1,602, 1,601, 1,601 flops; shift passes pad to pad (6,406 flops, 4,870 cycles); `make scan-en-func` passes with `scan_en` held at 1 in operation | own checks on route run 8 with ECO run 15 |
| late change (mask ECO) | sign-off of the change on the frozen database | **not signed off**: the full sign-off's verdict was not read; its record gives setup +0.064 ns, hold +0.031 ns, 43.07 mW; 1,044 cells added of 1,100, none of the frozen design's removed; strict GDS antennas worst 200.25; idle power 11.09% | mask ECO run 16, signoff run at 54d5e7e |
| pad list | every pad, side and order as in the interface | 64 pads, matches `doc/interface.rst` (`doc/pad_list.rst`) | `make pad-list` on route run 8 with ECO run 15 |

## Status

RTL freeze: the RTL was frozen at commit 1698042. Since then it has changed
only for the two design bugs of route run 7, each with a test that failed
before its fix (doc/design_review.rst, rows E1 and E2): `range_start` counts
as line activity in `rtl/ping_seq.sv` (f5f98fc), and `scan_en` reaches the
scan flops and the lanes only through `cell_scan_enable`, an AND with
`test_mode` beside the pads (2f1196b). The outline that 52% starting
utilization gave at the frozen netlist is a 1,663.20 um core and a
2,373.60 um die; it is a locked goal and did not change.

Route run 7 (runs/simcoe_bf_route_7.rst) is the frozen chip rebuilt from
synthesis with those two fixes, `scan_en` timed in shift (shift.sdc) and left
out of the flow's own mode, and Metal5 straps over the rows
(flow/simcoe_bf/metal5_straps.tcl: 86 straps, a VDD and a VSS strap every 16
rows, on rails of their own net). Route run 8 (runs/simcoe_bf_route_8.rst)
is route run 7 built again from an empty build folder with an antenna diode
in front of every SRAM input (flow/simcoe_bf/macro_antennas.tcl: 1,201 SRAM
diodes, 1,019 inputs left to a tie cell within 20 um, and 370 lane diodes),
by `make signoff THREADS=8 LANE_CORES=8 SIGNOFF_THREADS=6` started at commit
fbe4485; no chip stage input has changed since. After the machine that held
that build was replaced, route run 8 with ECO run 15 was built again from an
empty build folder at 4d12518 with the same thread counts, and every figure
read matched the first build, from the diode counts to the sign-off's setup,
hold, clock slew, IR and power (runs/simcoe_bf_route_8.rst, section on the
new machine). Every stage and ECO script in the tree runs on it; none of the earlier layouts' scripts is kept outside
the build.

Closed:
- Specification, interface and integration notes (`doc/`), with the review
  table `doc/design_review.rst`, which also holds the late change's review
  and the four faults of route run 7 (rows E1 to E4).
- Bit-exact reference model (`model/`) and generated cases (`tests/cases/`,
  from `tests/gen_cases.py`).
- Full RTL of both levels (`rtl/`) at `N_LANES` = 3 (runs/synth_1.rst).
- Self-checking chip testbench (12 runs; `window_phase` now also sweeps a stop
  across a line start, and `faults` resets around an overrun) and lane
  testbench (`tb/`). `signoff run --only lock,design,bench,mutants,coverage`
  passes at both levels (chip mutants 29 of 30, control draw 19 of 20).
- `bf_lane` routed, filled at its own level, and signed off (SIGNOFF PASS,
  setup +0.279 ns, hold +0.059 ns, `signoff run signoff/bf_lane.toml -j 6`
  inside `make signoff` at fbe4485, on the lane of this build).
- `scan_en` in operation: `make scan-en-func` runs the chip's netlists in
  functional mode with `scan_en` held at 1 (31 register reads and four lines
  against the model). It failed on the placed netlists of commit 5c0e325 (31
  of 31 reads wrong, no line) and passes since the gate (on the routed
  netlists of route run 7 with ECO runs 13 and 14, of route run 8 with ECO
  run 15 and of mask ECO runs 7 and 16). The
  floorplan check fails any scan flop SCE pin, lane `scan_en` pin or lane
  `scan_in` gate that does not hang on the gate, and its bad copy plants one.
- The project's own checks on the frozen chip, each with a planted bad input
  that must fail: four-state simulation (`make fourstate`), scan
  shift through the four chains (`make scan-shift`, 6,406 flops, 4,870
  cycles), the floorplan, pad, macro, pin, chain and scan-enable targets
  (`make floorplan-check-top`), the SRAM clocks (`make clock-report`), flat
  timing across the levels (`make flat-timing`), starting utilization (`make
  utilization`, 53.0%), idle power on the routed netlists (`make
  idle-power-final`, 10.94%), the drop at the lane cells (`make ir-sum`,
  0.46%), routing layers (`make routing-layers`, 445,802 signal shapes, none
  above Metal5), the kit's well rules on the chip GDS with the SRAMs' own
  layout (`make drc-wells`), the kit's antenna rules read strictly on the
  chip GDS (`make antennas-gds`, worst 204.87 against 200 with 220 allowed;
  its bad copy fails a planted 300 um unprotected Metal1 wire at 373 and a
  missing GDS), the lane's fill and the pad list, all passing on route run 8
  with ECO run 15 inside `make signoff` at fbe4485 (the antenna check's
  listing at 2c5391e), with every planted bad input failing. The hand-off
  views (`make handoff`: GDS, LEF, Liberty, netlists, SPEF and SDC of the
  frozen chip and of the mask ECO) are written from route run 8 with ECO run
  15 and mask ECO run 16 (`make -o eco-source handoff THREADS=2` at fdfccb7)
  and read back.
  On mask ECO run 16, at fdfccb7 (`make -o eco-source TARGET THREADS=2`),
  `fourstate-eco`, `scan-shift-eco` (6,478 flops, 4,924 cycles),
  `scan-en-func-eco`, `floorplan-check-eco` and its bad copy,
  `flat-timing-eco`, `routing-layers-eco` (469,926 signal shapes),
  `drc-wells-eco`, `antennas-gds-eco` (worst 200.25), `idle-power-eco`
  (11.09%, 6.63 of 59.80 mW) and its bad copy, `clock-report-eco` and
  `pad-list-eco` pass. `ir-sum-eco` reads the ECO's sign-off report and was
  not run on mask ECO run 16, whose sign-off report was lost with the build.
- ECO stage on the routed database (`make simcoe_bf-eco`), now in four
  rounds; the fourth makes no clock edit, so hold is repaired against the
  routed clock nets (ECO run 13: three rounds had left -0.180 ns in shift).
- The late change's specification, plan and review (`doc/eco_mask.rst`), and
  its RTL, model and testbench patches (`eco/`, applied by `make
  eco-source`).

Open:
- The chip is not signed off. Route run 8 with ECO run 15 (`signoff run
  signoff/simcoe_bf.toml -j 6` at commit fdfccb7)
  gives SIGNOFF OPEN: 29 groups pass, and routing and DRC fail only on the
  two rows below.
- Routing top_layer, a `tool:` row: sign-off counts the 48 bond pads' pins on
  TopMetal2 as signal nets above Metal5. `make routing-layers` stands in and
  passes. Retried with signoff 1.6d on route run 7 with ECO runs 13 and 14
  and on route run 8 with ECO run 15 and mask ECO run 16, same result.
- 194 NW.b1 markers (drc): PWell strips 1.0 to 1.68 um wide between the
  rows' NWell and the SRAMs' edge NWell, all outside the SRAMs, which
  sign-off reads as black boxes. The rows' keep-out is measured from the
  SRAM outline, not from its NWell, and route runs 7 and 8 kept the release
  1.1 floorplan. `make drc-wells` (the kit deck's well rules with the SRAMs' own
  layout) reads none. The fix is a floorplan that measures the keep-out from
  NWell to NWell, which needs another rebuild of the chip.
- The mask ECO is not signed off. Mask ECO run 16's full sign-off
  (`signoff run signoff/simcoe_bf_eco.toml -j 8 --record` at commit
  54d5e7e) wrote its record, but its final line and report were lost with
  the machine that held the build; when last read, during its DRC, routing
  was open on the frozen design's `tool:` row and every other group that had
  ended had passed. Its DRC, goals and verdict are not known. The frozen
  design's two rows (routing top_layer and NW.b1) each have a row of their
  own for the ECO in signoff/pending; mask ECO run 14, on route run 7,
  gave SIGNOFF OPEN on those two rows alone (at commit db840c3).
- `make signoff` from a new checkout and an empty build folder ran at
  fbe4485 until the session's end stopped it during the mask ECO's sign-off,
  so it gave no final line; it last ran to its end from a clean checkout at
  release 1.1, and `signoff run --release` not since release 1.0.
  doc/figures.rst (`make doc-figures`) still holds the sign-off figures of
  route run 7 with ECO run 14 and of mask ECO run 14, from the runs named in
  it: the reports of route run 8's and mask ECO run 16's sign-offs were lost
  with the build before it was written again.
- Standard-cell Liberty revision: the flow and sign-off read the flow
  platform's copy of the standard cells (revision 0.1.3). At the kit's 0.1.4
  the chip of release 1.1 missed setup by 0.243 ns, all of it from that
  revision's input-pin capacitance ranges (runs/liberty_revision_1.rst); it
  has not been measured on route run 7 or 8.
- `scan_en` is timed only in sign-off's shift mode. The flow's own mode
  leaves it out, so nothing in the flow repairs its setup, which sign-off
  reads at +8.2 ns in shift.
- Weaknesses: the mutants `u_ctrl.u_ping.overrun_event` (all draw) and
  `u_mf.term` (control draw) survive their resets' loss. By reasoning both
  are equivalent in operation: `overrun_event` takes 0 on every edge while
  reset holds the window closed, and every reader of it stays in reset for
  the first two core_clk edges after a release; a stale `term[4].last` leaves
  the pipeline beside a low valid bit. The `faults` run now resets around an
  overrun and checks IRQ_STATUS, which catches a flag held through reset but
  not this mutant. The masked-array change window compares lines g0-1 to
  g0+15 only (review row M2); the lane views are characterized at the data
  inputs' nominal slew; the scan shift and `scan_en` simulations have no
  delays; the equivalence check compares functional mode only; the pad list
  check relies on the wording of the interface's pad section; a round of the
  ECO stage reads the clock nets that it edits from their placement
  estimates, so the last round makes no clock edit; the mask ECO's
  incremental route reroutes frozen nets that the change does not touch (659
  on run 14, by a comparison of the start's DEF with the ECO's), and its repair reads every frozen net, changed or not, from
  the start's extraction, so a changed clock net has its new latency only
  after the route (the new registers hang on leaf taps, so only leaves
  change, and the scan hops behind the 37 registers of changed nets above
  the leaves get delay cells at the shift margin); the margin buffers go
  only where a listed net passes within 150 um of a new cell's target, not
  of the delay cells that hold repair adds later; the script does not check
  the clock slew limit of 150 ps at the typical corner, which only
  sign-off reads (mask ECO run 13 missed it on one pin; mask ECO run 15's
  sign-off read 123.01 ps); the flow's own mode, which sign-off does not
  time, reads -0.068 ns of hold on one endpoint of mask ECO run 16 by the
  layout script's own extraction; the strict GDS antenna check lets a metal
  ratio up to 220 stand, and a net of the lane's clock gate reads 200.25 in
  the lane, the chip and the mask ECO.

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/`
holds every result; a clean checkout creates it.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the lane flow through
placement, `signoff run --early` on the placed lane and on the synthesized
top, and the floorplan and scan checks of the placed lane and the placed chip,
each with a planted bad input that must fail. CI synthesizes and places the
top against views of the placed lane, so it routes nothing. In a clean clone
at commit fdfccb7, `make ci THREADS=3 LANE_CORES=3` with an empty HOME ran to
its end with no error in 1,388 s, beside the mask ECO's sign-off and layout.

`make signoff` builds both levels and the mask ECO to GDS, runs `signoff` on
each level as soon as its layout is built (beside the next level's flow),
then every check of the project's own with the pad list and the hand-off
views, on the frozen chip and again on the mask ECO (the `*-eco` targets),
writes doc/figures.rst from the three sign-off reports (`make
doc-figures`), and fails at the end if any check failed or any verdict is
other than SIGNOFF PASS. From a clean clone of the release commit 26a2f04
it took 4 h 1 min (14,475 s) on 15 cores, beside other runs
(runs/make_signoff_3.rst). From a new checkout and an empty build folder at
fbe4485 it rebuilt every level (runs/simcoe_bf_route_8.rst) and was stopped
by the session's end during the mask ECO's sign-off. doc/figures.rst comes
from the sign-off runs named in it (route run 7 and mask ECO run 14). Other
targets: `make help`.
