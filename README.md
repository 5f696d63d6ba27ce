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
its layout ECO is not done.

## Targets and results

Figures come from the runs named. The routed top of record is route run 3
(runs/simcoe_bf_route_3.rst), built by `make` with the flow settings of
commit 08a8307; its sign-off runs are in build/signoff/simcoe_bf and
build/signoff/top_drc. The lane's figures are from its sign-off on the filled
lane at the same commit.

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
| chip DRC | clean | not finished when this landed (the kit's decks were still running); route run 1 had 2,053 markers | same run |
| scan | four equal chains | 1,602, 1,602, 1,601, 1,601 flops; shift passes pad to pad | `make scan-shift` on route run 3 |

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
  (chip mutants 29 of 30 and the control draw).
- `bf_lane` routed, filled at its own level, and signed off (SIGNOFF PASS).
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

Open:
- Top sign-off of route run 3 (signoff/pending): setup -2.049 ns on the
  crossbar selects into lane 1, hold -0.45 ns on bank 3's SRAM enables (its
  clock pin slew is 0.6 ns), recovery -0.48 ns into bank 6, 161 pins over
  slew and 104 over capacitance, clock slew of 190 ps at typical on nine
  lane_seq registers, the out_clk divider 0.72 ns ahead of the output
  registers in func, one router short in the hub, `resets_min` failing on the
  netlists (gatesim), and the bond pads counted as signal wires above Metal5
  (a `tool:` row; `make routing-layers` stands in and passes).
- The ECO stage (`make simcoe_bf-eco`: repair with the routed parasitics, then
  routing again) ran only on route run 1, where it took setup from -1.279 to
  -0.242 ns and slew and capacitance from 112/103 to 33/65 pins. The final
  stage does not take its database yet; route run 3 has not been through it.
- Flat timing across the levels fails with the misses above (func slow setup -2.311 ns flat against -2.049 ns with the lane views, lane 1's inputs); the views are now written at eight clock slews (runs/simcoe_bf_route_3.rst) and agree within 0.05 ns on route run 1, but still assume the data inputs' nominal slew, which the crossbar's long nets exceed.
- The kit's DRC on route run 3's sealed and filled chip did not finish before this landed. The chip GDS stage now writes `results/7_chip.gds` itself (density, fill and seal ring decks pass), with the bank rows apart (for M2.b) and the pad exits (for Pad.fR), whose effect on the full deck is not yet read; one router short remains in the hub.
- The late change's layout ECO on the routed database, its sign-off
  configuration's physical part ([frozen]), the hand-off views and the
  release.
- Weaknesses: the filter SRAM enable mutant and `u_mf.term`'s reset survive
  (neither shows at a port); the masked-array change window compares lines
  g0-1 to g0+15 only (review row M2); the lane views are characterized at the
  data inputs' nominal slew; the scan shift simulation has no delays; the
  equivalence check compares functional mode only.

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
at commit bc45fd4, `make ci THREADS=4 LANE_CORES=4` passed in 509 s.

`make signoff` builds both levels to GDS, runs `signoff` on both and every
check of the project's own, and fails at the end if any of them failed. It
takes about two hours. Other targets: `make help`.
