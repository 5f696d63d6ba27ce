# Simcoe-BF

Simcoe-BF is a 64-element receive beamformer for forward-looking imaging
sonar in IHP SG13G2 at 133 MHz. Two 12-bit ADC buses bring in the array,
eight snapshot SRAM banks hold the last 32 complex samples of every element,
three hardened beam lanes (`bf_lane`, `N_LANES` = 3) form 96 fan beams, one
complex multiply-accumulate correlates each beam with a 16-tap chirp
replica, and the 8-bit log envelope leaves on a bus with a forwarded clock.
The host sets it up over SPI. The chip has 64 pads, twelve SRAMs and two
levels: the pad-ring top `simcoe_bf` and the lane partition `bf_lane`.

![Routed chip top, three lanes](runs/simcoe_bf_route_1.png)

The lane partition is signed off (`signoff run signoff/bf_lane.toml`: SIGNOFF
PASS). The chip top is routed, with GDS, seal ring and fill, and is **not
signed off**: its misses stand in `signoff/pending` (see Status). The RTL is
frozen.

## Targets and results

Figures come from the runs named. The routed top of record is route run 1
(runs/simcoe_bf_route_1.rst), whose flow settings are those of commit 224a091;
its sign-off runs are in build/signoff/simcoe_bf and build/signoff/top_drc.

| target | specification | measured | run |
|---|---|---|---|
| range line of 96 beams | at most 2,216 cycles | 2,139 cycles (`FIGURE range_cycles`) | testbench workload run (signoff bench) |
| lane address issue to accumulator update | at most 8 cycles | 7 cycles | workload run and lane bench |
| lane setup and hold with 5% OCV | no violation | +0.279 ns slow, +0.059 ns hold fast | runs/bf_lane_route_1.rst, SIGNOFF PASS (rerun on the rebuilt lane with the same figures) |
| lane static IR drop | at most 1.0% | 0.19% | same run |
| lane DRC and LVS | clean | clean | same run |
| top placed setup, slow corner | WNS no worse than -0.376 ns | +0.320 ns | runs/simcoe_bf_place_4.rst |
| top setup, func, slow corner, OCV | no violation | -0.855 ns, 41 endpoints (**missed**) | runs/simcoe_bf_route_1.rst |
| top hold, every mode and corner | no violation | -0.014 ns on one scan hop (**missed**) | same run |
| top static IR drop | at most 2.0% | 0.42% (top); 0.47% at the lane cells with the lane's own | same run, `make ir-sum` |
| idle standard-cell power | at most 15% of full load | 10.71% (6.51 of 60.79 mW, routed netlists with SPEF, typical) | `make idle-power-final` on route run 1 |
| starting utilization | 52% | 52.6% on a 1,663.20 um core (die 2,373.60 um) | `make utilization`, runs/simcoe_bf_place_4.rst |
| cells, all levels | about 32,000 (estimate) | 36,423 logic cells at three lanes, the nearest to 32,000 within 3 to 5 (signoff all_levels_cells) | route run 1 |
| chip power | (reported) | 43.2 mW, func workload | route run 1 |
| chip LVS | clean | passes (26 items) | route run 1, build/signoff/top_drc |
| chip DRC | clean | 2,053 markers and more in the front-end decks (**missed**, see Status) | same run |
| scan | four equal chains | 1,602, 1,602, 1,601, 1,601 flops; shift passes pad to pad | `make scan-shift` on route run 1 |

## Status

RTL freeze: the RTL was frozen at commit 1698042 (the last RTL change, the
envelope's magnitude sum). From then on an RTL change needs a reason from a
report, a review row or a failing test. The outline that 52% starting
utilization gives at that netlist is a 1,663.20 um core and a 2,373.60 um die
(`make utilization`, runs/simcoe_bf_place_4.rst).

Closed:
- Specification, interface and integration notes (`doc/`), with the review
  table `doc/design_review.rst`.
- Bit-exact reference model (`model/`) and generated cases (`tests/cases/`,
  from `tests/gen_cases.py`).
- Full RTL of both levels (`rtl/`) at `N_LANES` = 3, chosen from the first
  synthesis (runs/synth_1.rst).
- Self-checking chip testbench (12 runs) and lane testbench (`tb/`), which
  pass `signoff run --only lock,design,bench,mutants,coverage` at both levels
  (chip mutants 26 of 30 and the control draw). `make nlanes` passes at
  `N_LANES` 3, 4 and 5.
- `bf_lane` routed, with GDS, and signed off (SIGNOFF PASS).
- The top placed within the placed-timing limit (+0.320 ns), clock tree,
  routed with no router violations and no antenna violations, merged GDS,
  seal ring and fill.
- The project's own checks, each with a planted bad input that must fail:
  four-state simulation (`make fourstate`), scan shift through the four chip
  chains on the routed netlist (`make scan-shift`), floorplan and scan targets
  of the placed lane and chip (`make floorplan-check-lane`,
  `floorplan-check-top`), clock branches and SRAM clocks (`make clock-report`),
  flat timing across the levels (`make flat-timing`), starting utilization
  (`make utilization`), idle power on the routed netlists (`make
  idle-power-final`) and the drop at the lane cells (`make ir-sum`).

Open:
- Top sign-off (signoff/pending): setup -0.855 ns on lane-to-bank address
  paths across the bank tower, one scan hop 14 ps short of hold, 112 pins
  over slew and 103 over capacitance, clock slew of 223 ps at the typical
  corner on env_out's leaves against 150 ps, out_clk divider 1.48 ns from the
  mean of the port registers in the test modes (1.2 ns allowed), the lanes'
  scan inputs differing from the RTL's tie-low in equivalence, and the bond
  pads counted as signal wires above Metal5 (a `tool:` row). The next step is
  a scripted ECO on the routed database, which has not been written.
- The RTL-to-layout comparison (signoff `rtl`) leaves 108 registers
  undecided while the lanes' scan inputs differ from the RTL's tie-low (see
  above); adc_front's line buffers, which synthesis keeps as 384-bit
  registers, are listed as renamed.
- The chip GDS stage (`make simcoe_bf-chip-gds`) in its earlier version
  reported five fill coverage markers (M2Fil.h, M3Fil.h) on route run 1 and
  wrote no `results/7_chip.gds`; sign-off's DRC and LVS ran on that filled
  layout, copied by hand. The committed fill, which also metal-fills inside
  the I/O cells, passed the kit's density, fill and seal ring decks with no
  marker on the same routed layout in a scratch run, but the stage and
  sign-off's DRC have not been rerun with it.
- Flat timing across the levels fails with the misses above and reads 0.37 ns
  worse than the top's own timing on the kit's newer Liberty revision.
- The kit's DRC on the sealed and filled chip: 1,297 Metal2 spacing markers
  where bank rows 4,5 and 2,3 abut (the rows need a gap), 751 markers of the
  recommended 7 um metal exit at the pads' inner edge, and the five fill
  coverage markers. LVS of the chip passes (`signoff --only drc,lvs`,
  build/signoff/top_drc).
- The late change (failed-element mask ECO) has not been started.
- Weaknesses: surviving mutants (the gate-closing quiet count, extra filter
  SRAM enables while idle, two registers without reset whose value no output
  shows, one start-delay bit below the log byte's resolution at the chip);
  the lane's own drop analysis at default activity reads 4.08% against its
  east edge; the scan shift simulation has no delays, so shift timing rests
  on sign-off's shift mode; the equivalence check compares functional mode
  only.

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/`
holds every result; a clean checkout creates it.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the lane flow, `signoff
run --early` on the placed lane and on the synthesized top, and the floorplan
and scan checks of the placed lane and the placed chip, each with a planted
bad input that must fail. The top's synthesis reads the routed lane's timing
views, so CI takes the lane through routing and the top through placement; a
run takes about an hour on eight threads, more than the 20 minutes aimed at.

`make signoff` builds both levels to GDS, runs `signoff` on both and every
check of the project's own, and fails at the end if any of them failed. It
takes about two hours. Other targets: `make help`.
