# Simcoe-BF

Simcoe-BF is a 64-element receive beamformer for forward-looking imaging
sonar in IHP SG13G2 at 133 MHz. Two 12-bit ADC buses bring in the array,
eight snapshot SRAM banks hold the last 32 complex samples of every element,
three hardened beam lanes (`bf_lane`, `N_LANES` = 3) form 96 fan beams, one
complex multiply-accumulate correlates each beam with a 16-tap chirp
replica, and the 8-bit log envelope leaves on a bus with a forwarded clock.
The host sets it up over SPI. The chip has 64 pads, twelve SRAMs and two
levels: the pad-ring top `simcoe_bf` and the lane partition `bf_lane`.

![Placed chip top, three lanes](runs/simcoe_bf_place_3.png)

The lane partition is signed off (`signoff run signoff/bf_lane.toml`: SIGNOFF
PASS). The chip top is not: it is placed at three lanes on the 52% outline
but misses the placed timing limit, and it has not been routed (see Status).

## Targets and results

Figures come from the runs named, at the commit that carries this README
unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| range line of 96 beams | at most 2,216 cycles | 2,139 cycles (`FIGURE range_cycles`) | testbench workload run (signoff bench) |
| lane address issue to accumulator update | at most 8 cycles | 7 cycles | workload run and lane bench |
| lane setup and hold with 5% OCV | no violation | +0.279 ns slow, +0.059 ns hold fast | runs/bf_lane_route_1.rst, signoff PASS |
| lane static IR drop | at most 1.0% | 0.19% (VDD) | same run |
| lane DRC and LVS | clean | clean | same run |
| top placed setup, slow corner | WNS no worse than -0.376 ns | -1.251 ns (not met) | runs/simcoe_bf_place_3.rst |
| cells, top without lanes | ceiling 34,000 | 17,817 logic cells | runs/synth_1.rst |
| cells, one lane | ceiling 7,500 | 6,077 logic cells | runs/synth_1.rst |
| starting utilization | 52% | 52.7% on a 1,632.96 um core (die 2,343.36 um) | runs/simcoe_bf_place_2.rst |
| idle standard-cell power | at most 15% of full load | 5.94% (estimate: synthesized netlist, no parasitics) | `make idle-power` |
| top setup and hold, slow and fast; top IR drop 2.0% | no violation | not measured (top not routed) | |

## Status

Closed:
- Specification, interface and integration notes (`doc/`), with the review
  table `doc/design_review.rst`.
- Bit-exact reference model (`model/`) and generated cases (`tests/cases/`,
  from `tests/gen_cases.py`).
- Full RTL of both levels (`rtl/`) at `N_LANES` = 3, chosen from the first
  synthesis (runs/synth_1.rst).
- Self-checking chip testbench (12 runs) and lane testbench (`tb/`), which
  pass `signoff run --only lock,design,bench` with mutants (26 of 30 and the
  control draw) and coverage at both levels. `make nlanes` passes at
  `N_LANES` 3, 4 and 5.
- `bf_lane` routed, with GDS, and signed off (SIGNOFF PASS).
- `make fourstate` (no unknown control output after reset) passes.

Open:
- Top placed timing: the shading multiply in `u_snap_write` misses by
  1.25 ns (runs/simcoe_bf_place_3.rst); an RTL pipeline stage is the fix.
- Top clock tree, routing, GDS with seal ring and fill, sign-off in every mode,
  IR drop, flat timing across the levels, and the scan shift simulation.
- The floorplan check of the top's scan chains (`scripts/check_floorplan.tcl`
  checks the lane only).
- RTL freeze and the late change (failed-element mask ECO).
- Mutants that survive and are listed as weaknesses: the gate-closing quiet
  count, extra filter SRAM enables while idle, two registers without reset
  whose value no output shows, and one start-delay bit whose phase effect is
  below the log byte's resolution at the chip level.

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. `build/`
holds every result; a clean checkout creates it.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, `signoff run --only lock,design,bench,mutants`
at both levels, the lane flow through placement, `signoff run --early` on the
placed lane and on the synthesized top, and the floorplan and scan check of
the placed lane (with a planted bad pin that must fail). The top's synthesis
reads the routed lane's timing views, so CI takes the lane through routing,
and a run takes about 50 minutes on four threads, more than the 20 aimed at.

Other targets: `make help`.
