# Simcoe-BF

Simcoe-BF is a 64-element receive beamformer for forward-looking imaging
sonar in IHP SG13G2 at 133 MHz. Two 12-bit ADC buses bring in the array,
eight snapshot SRAM banks hold the last 32 complex samples of every element,
three hardened beam lanes (`bf_lane`, `N_LANES` = 3) form 96 fan beams, one
complex multiply-accumulate correlates each beam with a 16-tap chirp
replica, and the 8-bit log envelope leaves on a bus with a forwarded clock.
The host sets it up over SPI. The chip has 64 pads, twelve SRAMs and two
levels: the pad-ring top `simcoe_bf` and the lane partition `bf_lane`.

![Placed chip top](runs/simcoe_bf_place_1.png)

The design is not signed off. It is at the trial-netlist stage: the RTL,
reference model and testbench are complete and pass, both levels are placed,
and routing and sign-off are the next work (see Status).

## Targets and results

Figures are from commit `129b44b` unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| range line of 96 beams | at most 2,216 cycles | 2,138 cycles (`FIGURE range_cycles`) | testbench workload run |
| lane address issue to accumulator update | at most 8 cycles | 7 cycles | testbench workload run and lane bench |
| lane placed setup, slow corner | WNS no worse than -0.376 ns | +0.151 ns | runs/bf_lane_place_2.rst |
| top placed setup, slow corner | WNS no worse than -0.376 ns | +0.541 ns (four lanes) | runs/simcoe_bf_place_1.rst |
| cells, top without lanes | ceiling 34,000 | 17,817 logic cells | runs/synth_1.rst |
| cells, one lane | ceiling 7,500 | 6,077 logic cells | runs/synth_1.rst |
| starting utilization | 52% | 52.2% outline set; not yet placed at three lanes | flow/simcoe_bf/config.mk |
| setup and hold with OCV, slow and fast | no violation | not yet measured (no routed database) | |
| static IR drop | 2.0% top, 1.0% lane | not yet measured | |
| idle standard-cell power | at most 15% of full load | not yet measured | |

## Status

Closed:
- Specification, interface and integration notes (`doc/`), with the review
  table `doc/design_review.rst`.
- Bit-exact reference model (`model/`) and generated test cases
  (`tests/cases/`, from `tests/gen_cases.py`).
- Full RTL of both levels (`rtl/`), at full size.
- Self-checking chip testbench (12 runs) and lane testbench (`tb/`); both pass
  `signoff run --only lock,design,bench`. The RTL also passes the chip bench at
  `N_LANES` 3, 4 and 5 (`make nlanes`).
- The lane placed at 570.24 x 279.72 um within the placed timing limit.

Open:
- The top at three lanes on the 52% outline through placement and global
  route (run 1 placed four lanes on a larger core).
- Mutants at the top: 25 of 30 caught in the last full draw, against 26;
  the bench has since been extended and the draw is being repeated.
- Clock trees, routing, GDS, sign-off in every mode, scan chains at the top,
  power, IR drop, RTL freeze and the late change.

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
the placed lane (with a planted bad pin that must fail).

Other targets: `make help`.
