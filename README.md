# Simcoe-BF

Simcoe-BF is a 64-element receive beamformer for forward-looking imaging
sonar in IHP SG13G2 at 133 MHz. Two 12-bit ADC buses bring in the array,
eight snapshot SRAM banks hold the last 32 complex samples of every element,
three hardened beam lanes (`bf_lane`, `N_LANES` = 3) form 96 fan beams, one
complex multiply-accumulate correlates each beam with a 16-tap chirp
replica, and the 8-bit log envelope leaves on a bus with a forwarded clock.
The host sets it up over SPI. The chip has 64 pads, twelve SRAMs and two
levels: the pad-ring top `simcoe_bf` and the lane partition `bf_lane`.

![Routed chip top, three lanes, route run 3](runs/simcoe_bf_route_3.png)

The lane partition is signed off (`signoff run signoff/bf_lane.toml`: SIGNOFF
PASS, with its own metal fill). The chip top is routed, with GDS, seal ring
and fill, and is **not signed off**: its misses stand in `signoff/pending`
(see Status). The RTL is frozen. The late change, a failed-element mask, is
specified, reviewed and written as RTL, model and testbench patches in `eco/`;
its layout script is written and its logic checks pass on the routed chip, but
the layout run has not finished.

## Targets and results

Figures come from the runs named. The routed top of record is route run 3
(runs/simcoe_bf_route_3.rst), built by `make` with the flow settings of
commit 08a8307. Its sign-off without DRC and LVS was run again at commit
0056d17, after the testbench change (build/signoff/simcoe_bf: SIGNOFF FAIL only
on a pending row that no longer failed, since removed; everything else passes
or stands in signoff/pending). DRC and LVS are from build/signoff/top_drc on
the same layout. The lane's figures are from its sign-off on the filled lane at
commit 08a8307.

| target | specification | measured | run |
|---|---|---|---|
| range line of 96 beams | at most 2,216 cycles | 2,139 cycles (`FIGURE range_cycles`) | testbench workload run (signoff bench) |
| lane address issue to accumulator update | at most 8 cycles | 7 cycles | workload run and lane bench |
| lane setup and hold with 5% OCV | no violation | +0.279 ns slow, +0.059 ns hold fast | lane sign-off, SIGNOFF PASS |
| lane static IR drop | at most 1.0% | 0.19% | same run |
| lane DRC and LVS | clean | clean, with the lane's own metal fill | same run |
| top placed setup, slow corner | WNS no worse than -0.376 ns | -0.016 ns after the clock tree of route run 3 (+0.320 ns at placement in runs/simcoe_bf_place_4.rst) | runs/simcoe_bf_route_3.rst |
| top setup, func, slow corner, OCV | no violation | -2.049 ns, 21 endpoints (**missed**) | route run 3 sign-off |
| top hold, every mode and corner | no violation | -0.449 ns, 22 to 33 endpoints on bank 3's SRAM enables (**missed**) | same run |
| top static IR drop | at most 2.0% | 0.43% (top); 0.47% at the lane cells with the lane's own | same run, `make ir-sum` |
| idle standard-cell power | at most 15% of full load | 10.83% (6.50 of 59.99 mW, routed netlists with SPEF, typical) | `make idle-power-final` on route run 3 |
| starting utilization | 52% | 52.6% on a 1,663.20 um core (die 2,373.60 um, die_area_um2 goal passes) | `make utilization`, runs/simcoe_bf_place_4.rst |
| cells, all levels | about 32,000 (estimate) | 36,423 logic cells at three lanes, the nearest to 32,000 within 3 to 5 (signoff all_levels_cells) | route run 3 |
| chip power | (reported) | 43.0 mW, func workload | route run 3 |
| chip LVS | clean | passes (26 items) | route run 3, build/signoff/top_drc |
| chip DRC | clean | 902 NW.b1 markers, nothing else (**missed**): 898 where bank rows 4,5 and 2,3 stand 0.21 um apart, 4 at SRAM edges in sign-off's black boxes only | same run, build/signoff/top_drc |
| scan | four equal chains | 1,602, 1,602, 1,601, 1,601 flops; shift passes pad to pad | `make scan-shift` on route run 3 |
| pad list | every pad, side and order as in the interface | 64 pads, matches `doc/interface.rst` (`doc/pad_list.rst`) | `make pad-list` on route run 3 |

## Status

RTL freeze: the RTL was frozen at commit 1698042 (the last RTL change, the
envelope's magnitude sum). From then on an RTL change needs a reason from a
report, a review row or a failing test. The outline that 52% starting
utilization gives at that netlist is a 1,663.20 um core and a 2,373.60 um die
(`make utilization`, runs/simcoe_bf_place_4.rst); it is a locked goal.

Closed:
- Specification, interface and integration notes (`doc/`), with the review
  table `doc/design_review.rst`, which also holds the late change's review.
- Bit-exact reference model (`model/`) and generated cases (`tests/cases/`,
  from `tests/gen_cases.py`).
- Full RTL of both levels (`rtl/`) at `N_LANES` = 3 (runs/synth_1.rst).
- Self-checking chip testbench (12 runs) and lane testbench (`tb/`), which
  pass `signoff run --only lock,design,bench,mutants,coverage` at both levels
  (chip mutants 28 of 30 and the control draw, at commit 0056d17).
- `bf_lane` routed, filled at its own level, and signed off (SIGNOFF PASS);
  `signoff run signoff/bf_lane.toml --release` also gives SIGNOFF PASS at
  commit 08151b5. The chip's and the ECO's release runs were not made, since
  their open items fail the release bar.
- The top routed with the bank rows apart, a metal exit at every pad, buffered
  and balanced lane clocks, and each lane's scan input gated with `scan_en`:
  equivalence and the RTL comparison pass.
- The late change's specification, plan and review (`doc/eco_mask.rst`), and
  its RTL, model and testbench patches (`eco/`, applied by `make
  eco-source`): `signoff run signoff/simcoe_bf_eco.toml --only
  lock,design,bench,coverage` passes on the patched design (12 runs with the
  masked-array runs, range_cycles 2,139, lane_latency 7).
- The project's own checks, each with a planted bad input that must fail:
  four-state simulation (`make fourstate`), scan shift through the four chip
  chains (`make scan-shift`), floorplan and scan targets of the placed lane
  and chip, macro spacing included (`make floorplan-check-lane`,
  `floorplan-check-top`), clock branches and SRAM clocks (`make
  clock-report`), flat timing across the levels (`make flat-timing`),
  starting utilization (`make utilization`), idle power on the routed
  netlists (`make idle-power-final`), the drop at the lane cells (`make
  ir-sum`), routing layers of the routed chip (`make routing-layers`) and the
  lane's fill (`make lane-fill-test`).
- Gate-level simulation passes from every start on the synthesized and
  routed netlists. `resets_min` failed there because the testbench read
  registers after core_clk edges with `test_mode` high, which are scan
  capture; the specification now says so, and the run reads them after an
  operation-mode reset.
- Hand-off views of the frozen chip (`make handoff-frozen`: GDS with seal
  ring and fill, LEF, Liberty at three corners, netlists, SPEF per corner,
  SDC of every mode, read back into a fresh timing session) and the pad list
  (`make pad-list`, `doc/pad_list.rst`), both from route run 3.

Open:
- Top sign-off of route run 3 (signoff/pending): setup -2.049 ns on the
  crossbar selects into lane 1, hold -0.45 ns on bank 3's SRAM enables (its
  clock pin slew is 0.6 ns), recovery -0.48 ns into bank 6, 161 pins over
  slew and 104 over capacitance, clock slew of 190 ps at typical on nine
  lane_seq registers, env_out's port registers 0.72 ns after the mean clock
  arrival in func, and the bond pads counted as signal wires above Metal5 (a
  `tool:` row; `make routing-layers` stands in and passes).
- Chip DRC: 902 NW.b1 markers. Bank rows 4,5 and 2,3 stand 0.21 um apart,
  where both SRAMs have NWell at their facing edges, which breaks NW.b
  (0.62 um) in the real layout and NW.b1 (1.8 um) in sign-off's black boxes.
  An NWell bridge across the gap cleared NW.b but broke NW.d in the kit's
  extra rules, so it was not taken. The rows need a gap of at least 1.8 um,
  which means a new floorplan and route.
- The ECO stage (`make simcoe_bf-eco`) now adds clock drivers behind the
  sequencer's and env_out's root gates, at slow SRAM clock pins and for
  registers over the clock slew limit, and routes the whole chip again. On
  route run 3 it has not given a clean database (runs/simcoe_bf_eco_2.rst):
  run 2 fixed hold to -0.105 ns, recovery and most slew and capacitance
  misses, and moved env_out's port registers to the mean, but an upsized
  crossbar gate's net was rerouted around the hub (-3.541 ns) and one new
  clock net had no route; run 3 routed the chip globally afresh and the
  detailed router could not clear the hotspot at bank 7's north-east corner
  (x 1,200 to 1,300 um, y 850 to 900 um). The final stage therefore still
  takes route run 3's routed database.
- Flat timing across the levels fails with the misses above (func slow setup
  -2.311 ns flat against -2.049 ns with the lane views, lane 1's inputs); the
  views assume the data inputs' nominal slew, which the crossbar's long nets
  exceed.
- The mask ECO's layout (`make simcoe_bf_eco-layout`, flow/simcoe_bf/mask_eco.tcl)
  has not finished: on a copy of route run 3 it adds 763 cells and passes
  structure, [frozen] and equivalence in sign-off, but its antenna reroute
  meets the same hotspot and was stopped, the new bank 7 mask mux misses
  setup by 3.2 ns (no setup repair on the new nets yet), and 2,583 nets were
  rerouted against the goal of 2,200. No ECO GDS, hand-off views or sign-off
  of the ECO exist yet, and `signoff run --release` has not been run.
- Weaknesses: the filter SRAM enable mutant and `u_mf.term`'s reset survive
  (neither shows at a port), and `u_ctrl.u_ping.overrun_event`'s reset
  survives again, because only scan capture edges showed it and the
  testbench no longer treats those as operation (by reasoning it is
  equivalent in operation: every reader of it is held in reset for the first
  two core_clk edges after a release, and it takes its next value on the
  first); the masked-array change window compares lines g0-1 to g0+15 only
  (review row M2); the lane views are characterized at the data inputs'
  nominal slew; the scan shift simulation has no delays; the equivalence
  check compares functional mode only; the pad list check relies on the
  wording of the interface's pad section.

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
at commit d5e2b17, `make ci THREADS=4 LANE_CORES=4` passed in 485 s.

`make signoff` builds both levels and the mask ECO to GDS, runs `signoff` on
the lane, the chip and the ECO, then every check of the project's own with
the pad list and the hand-off views, and fails at the end if any of them
failed. It takes several hours and has not been run from a clean checkout at
this commit. Other targets: `make help`.
