# Simcoe-BF

Simcoe-BF is a 64-element receive beamformer for forward-looking imaging
sonar in IHP SG13G2 at 133 MHz. Two 12-bit ADC buses bring in the array,
eight snapshot SRAM banks hold the last 32 complex samples of every element,
three hardened beam lanes (`bf_lane`, `N_LANES` = 3) form 96 fan beams, one
complex multiply-accumulate correlates each beam with a 16-tap chirp
replica, and the 8-bit log envelope leaves on a bus with a forwarded clock.
The host sets it up over SPI. The chip has 64 pads, twelve SRAMs and two
levels: the pad-ring top `simcoe_bf` and the lane partition `bf_lane`.

![Routed chip top, three lanes, route run 5 with ECO run 9](runs/simcoe_bf_eco_9.png)

The lane partition is signed off (`signoff run signoff/bf_lane.toml`: SIGNOFF
PASS, with its own metal fill). The chip top is routed, with GDS, seal ring
and fill, and is **not signed off**: its misses stand in `signoff/pending`
(see Status). The latest routed top, route run 5 with ECO run 9, passes
setup, func hold, recovery, equivalence, gate-level simulation, power, IR,
LVS and the routing rules, and the kit's DRC deck reads only NW.b1 markers
that come from sign-off's black-box SRAMs. It misses hold by 0.007 ns on one
scan hop in shift, one SRAM input's slew limit by 5 ps and clock slew on two
registers. The RTL is frozen. The late change, a failed-element mask, is
specified, reviewed and written as RTL, model and testbench patches in
`eco/`. Its layout on the previous frozen database (ECO run 7) routes clean
with GDS, seal ring and fill, passes its goals, [frozen] and equivalence, and
is not signed off either.

## Targets and results

Figures come from the runs named. The latest routed top is route run 5 with
ECO run 9 (runs/simcoe_bf_eco_7.rst), built by `make simcoe_bf-chip-gds`
with the flow settings of commit 0f904fb and the ECO stage of commit df3c0ea,
and signed off in full at commit 724e5d9 (`signoff run signoff/simcoe_bf.toml
--record`, build/signoff/simcoe_bf; verdict in Status). ECO run 7, the
previous routed top, was signed off at commit a5a8dbb and is the start of the
mask ECO (runs/simcoe_bf_mask_eco_1.rst). Figures marked route run 3 come from the previous routed top
(runs/simcoe_bf_route_3.rst, flow settings of commit 08a8307). The lane's figures are from its sign-off on
the filled lane at commit 08a8307.

| target | specification | measured | run |
|---|---|---|---|
| range line of 96 beams | at most 2,216 cycles | 2,139 cycles (`FIGURE range_cycles`) | testbench workload run (signoff bench) |
| lane address issue to accumulator update | at most 8 cycles | 7 cycles | workload run and lane bench |
| lane setup and hold with 5% OCV | no violation | +0.279 ns slow, +0.059 ns hold fast | lane sign-off, SIGNOFF PASS |
| lane static IR drop | at most 1.0% | 0.19% | same run |
| lane DRC and LVS | clean | clean, with the lane's own metal fill | same run |
| top placed setup, slow corner | WNS no worse than -0.376 ns | -0.016 ns after the clock tree of route run 3 (+0.320 ns at placement in runs/simcoe_bf_place_4.rst) | runs/simcoe_bf_route_3.rst |
| top setup, func, slow corner, OCV | no violation | passes (ECO run 7: -0.002 ns; ECO run 6: -0.336 ns) | ECO run 9 sign-off |
| top hold, every mode and corner | no violation | -0.007 ns at fast on one scan hop in shift and capture (**missed**); func passes (ECO run 7: -0.020 ns) | ECO run 9 sign-off |
| top static IR drop | at most 2.0% | 0.72%, passes; 0.45% at the lane cells with the lane's own (`make ir-sum` on route run 5) | ECO run 9 sign-off |
| idle standard-cell power | at most 15% of full load | 10.83% (6.50 of 59.99 mW, routed netlists with SPEF, typical) | `make idle-power-final` on route run 3 |
| starting utilization | 52% | 52.6% on a 1,663.20 um core (die 2,373.60 um, die_area_um2 goal passes) | `make utilization`, runs/simcoe_bf_place_4.rst |
| cells, all levels | about 32,000 (estimate) | 36,423 logic cells at three lanes, the nearest to 32,000 within 3 to 5 (signoff all_levels_cells) | route run 3 |
| chip power | (reported) | 42.8 mW, func workload (runs/signoff.csv) | ECO run 9 sign-off |
| chip LVS | clean | passes (26 items) | ECO run 9 sign-off |
| chip DRC | clean | 194 NW.b1 along the SRAM edges in sign-off's black-box view (**open**, `tool:` row); the kit's well rules on the chip GDS with the SRAMs' own layout read none (`make drc-wells`); ECO run 6's 24,487 minimum-area and 3 M2.b markers are gone | ECO run 9 sign-off |
| scan | four equal chains | 1,602, 1,602, 1,601, 1,601 flops (placed route run 4, `make floorplan-check-top`); shift passes pad to pad on route run 3 | `make scan-shift` on route run 3 |
| pad list | every pad, side and order as in the interface | 64 pads, matches `doc/interface.rst` (`doc/pad_list.rst`) | `make pad-list` on route run 5 with ECO run 9 |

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
  (chip mutants 29 of 30 and the control draw in route run 5's sign-off; the
  filter SRAM enable mutant is now caught by a count of the SRAMs' enabled
  edges, `make mutant-sram-enable-bad`).
- `bf_lane` routed, filled at its own level, and signed off (SIGNOFF PASS);
  `signoff run signoff/bf_lane.toml --release` also gives SIGNOFF PASS at
  commit 08151b5. The chip's and the ECO's release runs were not made, since
  their open items fail the release bar.
- Floorplan for the kit's NWell rule: bank rows 4,5 and 2,3 and every cell
  row stand at least NW.b1 (1.8 um, read from the kit's rule table) from an
  SRAM, held by the floorplan check; the crossbar hub is 175.68 um wide.
  Route run 4's detailed route took 32 min and ended clean (route run 3:
  1 h 43 min, one short left).
- ECO stage on the routed database (`make simcoe_bf-eco`), in two rounds,
  the second from the first's routed and extracted result: clock drivers at
  the root gates, twins of clock buffers for late register groups and for
  the fanout limit, a driver beside every routed net over a slew or
  capacitance limit, repair with the extracted wires, and a route of only
  the nets it changed, with antenna rounds. On route run 5 (ECO run 9) it
  rerouted 914 and then 94 nets to 0 violations; setup went from -0.706 ns to
  passing and slew and capacitance misses from 85/69 to one pin by sign-off,
  and the routing rules pass (ECO run 6's whole-chip reroute had left 24,487
  minimum-area shapes).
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
  ir-sum`), routing layers of the routed chip (`make routing-layers`), the
  kit's well rules on the chip GDS with the SRAMs' own layout (`make
  drc-wells`) and the lane's fill (`make lane-fill-test`).
- Gate-level simulation passes from every start on the synthesized netlist
  (and passed on route run 3's routed netlist). `resets_min` failed there
  because the testbench read registers after core_clk edges with
  `test_mode` high, which are scan capture; the specification now says so,
  and the run reads them after an operation-mode reset.
- Hand-off views of the frozen chip (`make handoff-frozen`: GDS with seal
  ring and fill, LEF, Liberty at three corners, netlists, SPEF per corner,
  SDC of every mode, read back into a fresh timing session) and the pad list
  (`make pad-list`, `doc/pad_list.rst`). The views were made from route run 5
  with ECO run 6 (`make handoff-frozen` passed in 123 s) and have not been
  made again since; the pad list passes on ECO run 9.

Open:
- Top sign-off of route run 5 with ECO run 9 at commit 724e5d9 (`signoff run
  signoff/simcoe_bf.toml -j 10 --record`): SIGNOFF FAIL, 25 groups passed;
  slack failed only because its setup row had nothing left under it (the row
  is removed now); hold, routing, DRC, clocks and electrical open on their
  pending rows. What is left (signoff/pending): hold
  -0.007 ns at fast on one scan hop in shift and capture
  (`u_snap_write.u_fifo_b.store[0][36]` to `u_lane_seq.beam_sample[4]`),
  bank 5's SRAM `A_MEN` at 0.6005 ns of slew against 0.5952 ns, and clock
  slew of 276 ps at typical on two of bank 5's access registers.
- Two `tool:` rows: the bond pads counted as signal wires above Metal5
  (`make routing-layers` stands in and passes), and NW.b1 markers that
  sign-off's black-box SRAMs give along the SRAM edges (`make drc-wells`
  stands in and passes on the chip GDS with the kit's SRAM layout).
- Flat timing across the levels fails (setup -0.210 ns, hold -0.064 ns on
  route run 5 with ECO run 9). It reads the kit's standard-cell Liberty
  (revision 0.1.4), and the flow and sign-off read the flow platform's copy
  (revision 0.1.3); with that copy the same flat sessions read +0.053 ns and
  -0.007 ns, as sign-off does. The flow, sign-off and the lane views have to read one
  revision, and the kit's is about 4% slower on the worst path. The lane's
  views are written from the kit's revision, and the comment in
  flow/bf_lane/abstract.tcl that sign-off reads it too is wrong (sign-off's
  own timing script reads the platform's copy).
- The mask ECO (`make simcoe_bf_eco-final`, runs/simcoe_bf_mask_eco_1.rst)
  runs on route run 5 with ECO run 7: 772 cells added, none moved, resized or
  removed, 1,876 nets rerouted (goal 2,200), routed clean with GDS, seal ring
  and fill. Its sign-off (`signoff run signoff/simcoe_bf_eco.toml -j 6`,
  build/signoff/simcoe_bf_eco: SIGNOFF FAIL, 26 groups passed) passes its
  goals, structure, [frozen], equivalence against the patched RTL, bench,
  mutants, gate-level simulation, LVS, power (42.84 mW) and IR (0.73%); its
  own paths pass (mask word recovery +2.050 ns, bank select path +1.743 ns,
  new scan hops +0.058 ns). Routing and DRC failed on the frozen design's two
  `tool:` items, which had no rows for the ECO then, and record because the
  run was made without `--record`.
  It carries the frozen design's misses and adds a few: setup 14 ps worse on
  the same endpoint, four more clock pins on bank 7's late leaf, slew on eight
  coefficient SRAM data inputs, capacitance on two SRAM outputs and one mask
  register, and a fanout of 9 on five nets. It was built on ECO run 7's
  database and has to be built again on any later frozen database.
  `signoff run --release` has not been run for the chip or the ECO.
- Weaknesses: `u_mf.term`'s reset survives in the control draw (it shows at
  no port), and `u_ctrl.u_ping.overrun_event`'s reset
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
at commit 4d89d0b, `make ci THREADS=3 LANE_CORES=3` with an empty HOME passed
in 654 s.

`make signoff` builds both levels and the mask ECO to GDS, runs `signoff` on
the lane, the chip and the ECO, then every check of the project's own with
the pad list and the hand-off views, and fails at the end if any of them
failed. It takes several hours and has not been run from a clean checkout at
this commit. Other targets: `make help`.
