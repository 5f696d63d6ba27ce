# Simcoe-BF

Simcoe-BF is a 64-element receive beamformer for forward-looking imaging
sonar in IHP SG13G2 at 133 MHz. Two 12-bit ADC buses bring in the array,
eight snapshot SRAM banks hold the last 32 complex samples of every element,
three hardened beam lanes (`bf_lane`, `N_LANES` = 3) form 96 fan beams, one
complex multiply-accumulate correlates each beam with a 16-tap chirp
replica, and the 8-bit log envelope leaves on a bus with a forwarded clock.
The host sets it up over SPI. The chip has 64 pads, twelve SRAMs and two
levels: the pad-ring top `simcoe_bf` and the lane partition `bf_lane`.

![Routed chip top, three lanes, route run 5 with ECO run 10](runs/simcoe_bf_eco_10.png)

The lane partition is signed off (`signoff run signoff/bf_lane.toml`: SIGNOFF
PASS, with its own metal fill). The chip top, route run 5 with ECO run 10,
is routed with GDS, seal ring and fill, and its sign-off gives **SIGNOFF
OPEN**: every check passes (setup, hold in every mode, slew, capacitance,
clock slew, equivalence, gate-level simulation, power, IR, LVS, the routing
rules) except two items in `signoff/pending`. One is a `tool:` row, where
the command counts the bond pads as signal nets above Metal5. The other is
the floorplan's: 194 NW.b1 markers, PWell strips narrower than 1.8 um
between the standard-cell rows' NWell and the SRAMs' edge NWell, because the
rows' keep-out is measured from the SRAM outline and not from its NWell
(release 1.2 measures it from NWell to NWell). The project's own checks
stand in for both and pass. Only SIGNOFF PASS is signed off, so the chip is
**not signed off**. The project's flat timing check
passes, reading the cells that sign-off reads; at the kit's newer
standard-cell revision (0.1.4) the same path misses setup by 0.243 ns, all
of it from that revision's input-pin capacitance ranges (Open).
The RTL is frozen. The late change, a failed-element mask, is specified,
reviewed and written as RTL, model and testbench patches in `eco/`, and laid
out as an ECO on ECO run 10's routed database (mask ECO run 4); its sign-off
gives SIGNOFF OPEN on the same two items and nothing else (Status), so it
is not signed off either. Release 1.1 is commit 26a2f04. `make signoff`
from a clean clone of it rebuilt every level, reproduced each database of
record, and ran every check of the project's own on the frozen chip and
again on the mask ECO; every check passed, and the target failed only on
the chip's and the ECO's OPEN verdicts (runs/make_signoff_3.rst).

## Targets and results

Figures come from the runs named. The routed top of record is route run 5
with ECO run 10 (runs/simcoe_bf_eco_10.rst), built by `make
simcoe_bf-chip-gds THREADS=8` with the flow settings of commit 0f904fb and the
ECO stage of commit fcdf22f, and signed off in full with `signoff run
signoff/simcoe_bf.toml -j 8 --record` started at commit 65f83d0
(build/signoff/simcoe_bf, figures in runs/signoff.csv, committed in 300c663).
Figures marked route run 3 come from an earlier routed top
(runs/simcoe_bf_route_3.rst, flow settings of commit 08a8307). The lane's
figures are from its sign-off on the filled lane at commit 08a8307. The
sign-off figures of every level by mode and corner are in doc/figures.rst
(`make doc-figures`). The mask ECO's figures are from mask ECO run 4
(runs/simcoe_bf_mask_eco_4.rst, script of commit 0e9466b), signed off with
`signoff run signoff/simcoe_bf_eco.toml -j 8 --record` started at commit
af62c0a. `make signoff` from clean clones of commit 250890b (release 1.0)
and of commit 26a2f04 (release 1.1) rebuilt every level to the same
databases and gave the same sign-off figures at every level
(runs/make_signoff_2.rst, runs/make_signoff_3.rst).

| target | specification | measured | run |
|---|---|---|---|
| range line of 96 beams | at most 2,216 cycles | 2,139 cycles (`FIGURE range_cycles`) | testbench workload run (signoff bench) |
| lane address issue to accumulator update | at most 8 cycles | 7 cycles | workload run and lane bench |
| lane setup and hold with 5% OCV | no violation | +0.279 ns slow, +0.059 ns hold fast | lane sign-off, SIGNOFF PASS |
| lane static IR drop | at most 1.0% | 0.19% | same run |
| lane DRC and LVS | clean | clean, with the lane's own metal fill | same run |
| top placed setup, slow corner | WNS no worse than -0.376 ns | -0.016 ns after the clock tree of route run 3 (+0.320 ns at placement in runs/simcoe_bf_place_4.rst) | runs/simcoe_bf_route_3.rst |
| top setup, func, slow corner, OCV | no violation | +0.019 ns, passes (ECO run 9: +0.053 ns; ECO run 7: -0.002 ns) | ECO run 10 sign-off |
| top hold, every mode and corner | no violation | +0.050 ns, passes (ECO run 9: -0.007 ns on one scan hop in shift) | ECO run 10 sign-off |
| top static IR drop | at most 2.0% | 0.72%, passes; 0.45% at the lane cells with the lane's own (`make ir-sum` on route run 5) | ECO run 10 sign-off |
| idle standard-cell power | at most 15% of full load | 10.90% (6.43 of 59.00 mW, routed netlists with SPEF, typical); mask ECO 11.05% (6.54 of 59.20 mW) | `make idle-power-final` and `make idle-power-eco` in `make signoff` at the release commit 26a2f04 |
| starting utilization | 52% | 52.6% on a 1,663.20 um core (die 2,373.60 um, die_area_um2 goal passes) | `make utilization`, runs/simcoe_bf_place_4.rst |
| cells, all levels | about 32,000 (estimate) | 36,423 logic cells at three lanes, the nearest to 32,000 within 3 to 5 (signoff all_levels_cells) | route run 3 |
| top slew, capacitance, fanout, clock slew | within the Liberty and sign-off limits | no pin over; clock slew 131 ps at typical (limit 150 ps) | ECO run 10 sign-off |
| chip power | (reported) | 42.77 mW, func workload (runs/signoff.csv) | ECO run 10 sign-off |
| chip LVS | clean | passes (26 items) | ECO run 10 sign-off |
| chip DRC | clean | 194 NW.b1 (**open**): PWell strips 1.0 to 1.68 um wide between the rows' NWell and the SRAMs' edge NWell, all outside the SRAMs, which sign-off reads as black boxes; the kit's well rules on the chip GDS with the SRAMs' own layout read none (`make drc-wells`, 8.5 min) | ECO run 10 sign-off |
| scan | four equal chains | 1,602, 1,602, 1,601, 1,601 flops; mask ECO 1,620, 1,620, 1,619, 1,619; shift passes pad to pad on both routed netlists | `make floorplan-check-top`, `scan-shift`, `floorplan-check-eco` and `scan-shift-eco` in `make signoff` at 26a2f04 |
| late change (mask ECO) | sign-off of the change on the frozen database | SIGNOFF OPEN on the frozen design's two items only: setup +0.015 ns, hold +0.043 ns, no slew or capacitance pin over, clock slew 132 ps, 980 cells added, 2,024 nets rerouted, [frozen] and equivalence pass; every own check passes on it | mask ECO run 4 sign-off; own checks in `make signoff` at 26a2f04 |
| pad list | every pad, side and order as in the interface | 64 pads, matches `doc/interface.rst` (`doc/pad_list.rst`) | `make pad-list` on route run 5 with ECO run 10 |

## Status

RTL freeze: the RTL was frozen at commit 1698042 (the last RTL change, the
envelope's magnitude sum). From then on an RTL change needs a reason from a
report, a review row or a failing test. The outline that 52% starting
utilization gives at that netlist is a 1,663.20 um core and a 2,373.60 um die
(`make utilization`, runs/simcoe_bf_place_4.rst); it is a locked goal.

Release 1.1 is commit 26a2f04. `make signoff THREADS=8 LANE_CORES=8
SIGNOFF_THREADS=6` from a clean clone of it, with an empty build folder,
took 4 h 1 min (14,475 s) on 15 cores (runs/make_signoff_3.rst). Every
database it built equals the one of record by checksum (the lane's, each
chip stage from floorplan to the final database apart from the global route
database, whose detailed route is identical, each ECO round, the mask
ECO's), and the GDS files hold the same records, with only their creation
dates changed. Its verdicts: lane SIGNOFF PASS, chip SIGNOFF OPEN, mask ECO
SIGNOFF OPEN, the last two on the same two items (routing top_layer, a
`tool:` row, and drc NW.b1, the floorplan's). Every check of the project's
own passed on the frozen chip and again on the mask ECO, and each planted
bad input failed. The release is therefore **not signed off**. The commits
after it change only the README, runs/, doc/figures.rst, which that run
wrote, doc/design_review.rst and the reasons in signoff/pending.

Release 1.0 (commit 250890b, runs/make_signoff_2.rst) gave the same
databases and verdicts, with the project's own checks on the frozen chip
only. `signoff run --release` there gave SIGNOFF PASS for the lane and
SIGNOFF FAIL for the chip (29 groups passed) and the mask ECO (30 passed),
failing only routing and drc, which the release bar does not admit; it was
not run again at release 1.1.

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
  commit 08151b5 and in the clean clone of the release commit. The chip's
  and the ECO's release runs are in Open.
- Floorplan for the kit's NWell rule between macros: bank rows 4,5 and 2,3
  stand at least NW.b1 (1.8 um, read from the kit's rule table) apart, held
  by the floorplan check; the crossbar hub is 175.68 um wide. Every cell row
  stands 1.8 um from an SRAM's outline, which is not enough from NWell to
  NWell (Open).
  Route run 4's detailed route took 32 min and ended clean (route run 3:
  1 h 43 min, one short left).
- ECO stage on the routed database (`make simcoe_bf-eco`), in three rounds,
  each from the round before's routed and extracted result: clock drivers at
  the root gates, twins of clock buffers for late register groups and for
  the fanout limit (a leaf buffer whose loads are all late moves among
  them), a driver beside every routed net over a slew or capacitance limit,
  repair with the extracted wires, and a route of only the nets it changed,
  with antenna rounds. On route run 5 (ECO run 10) it rerouted 908, 113 and
  14 nets to 0 violations; setup went from -0.706 ns to +0.019 ns and slew
  and capacitance misses from 85/69 to none by sign-off, and the routing
  rules pass.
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
  drc-wells`) and the lane's fill (`make lane-fill-test`). The same checks
  run on the mask ECO's database, netlist and GDS (`make fourstate-eco`,
  `scan-shift-eco`, `floorplan-check-eco`, `flat-timing-eco`,
  `routing-layers-eco`, `drc-wells-eco`, `idle-power-eco`, `ir-sum-eco`,
  `clock-report-eco`, `pad-list-eco`, and `handoff-eco`). The floorplan check
  and the idle power check were changed for them (hold delay cells passed
  through on a routed chain, items that do not apply named with their
  reason, the bench taken from the patched sources), and each has a bad
  input on the ECO (`floorplan-check-eco-bad`, `idle-power-eco-bad`).
- Gate-level simulation passes from every start on the synthesized netlist
  and, in sign-off's gatesim group, on ECO run 10's routed netlist (24
  items). `resets_min` failed there
  because the testbench read registers after core_clk edges with
  `test_mode` high, which are scan capture; the specification now says so,
  and the run reads them after an operation-mode reset.
- Hand-off views of the frozen chip (`make handoff-frozen`: GDS with seal
  ring and fill, LEF, Liberty at three corners, netlists, SPEF per corner,
  SDC of every mode, read back into a fresh timing session) and the pad list
  (`make pad-list`, `doc/pad_list.rst`), both made from ECO run 10
  (`make handoff-frozen` passed in 136 s). Integration notes for the chip
  (clocks, resets, scan, test modes, the mask, the views) are in
  doc/integration.rst, section "Chip integration".

Open:
- The chip top is not signed off: its sign-off verdict is SIGNOFF OPEN, on
  two rows of `signoff/pending` (see Targets). The bond pads' pins on
  TopMetal2 are counted as signal nets above Metal5, a `tool:` row (`make
  routing-layers` stands in: it reads the routed database and passes, no
  signal wire or via above Metal5 outside the pad cells). The 194 NW.b1
  markers are the floorplan's. Read marker by marker against the macro
  outlines (sign-off's wells report of `make signoff` at 250890b), every one
  lies outside the SRAMs: 172 PWell strips 1.68 um wide beside the SRAMs'
  side edges, where the rows end 1.92 um from the SRAM and the cells' NWell
  reaches 0.24 um past their boundary, 4 strips 1.565 um tall above the MX
  SRAMs, whose NWell reaches 0.225 um past the outline there, and 18 short
  pieces at the corners. Sign-off reads the SRAMs as black boxes without
  their taps and takes their edge NWell as a net of its own. In the full
  layout both NWells are on VDD, and `make drc-wells` (the kit deck's NWell
  and nBuLay rules on the chip GDS with the SRAMs' own layout) reads none.
  The layout can meet the black-box reading too, since only the row ends
  move, so release 1.2 measures the keep-out from NWell to NWell. The 520
  markers inside banks 2 to 5 are inside the black boxes and are not
  counted. Earlier records (route run 4, ECO runs 7 and 10, mask ECO run 4,
  make signoff run 2) gave the markers as lying inside the SRAMs' black-box
  view; each has a correction. Both items stand again, with signoff 1.6d, in
  the three clean-checkout runs of `make signoff`.
- `signoff run signoff/simcoe_bf.toml -j 4 --release` in the clean clone of
  release 1.0 (runs/make_signoff_2.rst; before that on ECO run 10 at
  commit 65f83d0, the same): SIGNOFF FAIL, 29 groups passed (the record
  group compares the figures with runs/signoff.csv); routing and DRC fail,
  since the release bar admits no open item, `tool:` rows included. It was
  not run again at release 1.1, whose databases are the same.
- Standard-cell Liberty revision. Sign-off's timing scripts read the
  standard cells from the flow platform's copy (revision 0.1.3), the 256x64
  SRAM from its own copy of the platform's file (equal to the kit's), and
  the pads and the 256x32 SRAM from the kit; the flow reads the platform's
  standard cells too. `make flat-timing` reads the files that sign-off reads
  and passes on ECO run 10 (func slow setup +0.019 ns, hold +0.055 ns in
  func and +0.050 ns in shift and capture at fast, flat and by the lane
  views alike, equal to sign-off). With the kit's revision 0.1.4
  (`scripts/flat_timing.sh --cells kit`) the same sessions read setup
  -0.243 ns on `u_env.input_im[2]` to `u_env.abs_im[32]`. Liberty revision
  run 1 (runs/liberty_revision_1.rst) traced the whole 0.262 ns to the input
  pins' capacitance ranges: 0.1.4 without them gives +0.019 ns, and 0.1.3
  with 0.1.4's ranges gives -0.243 ns. OpenSTA takes the upper end for max
  delay and the lower end for min delay, and the other table changes move
  the path by 0.1 ps. The lane's timing views are written from 0.1.4; flat
  (0.1.3 lane cells) and abstract (0.1.4 views) agree on every mode's worst
  slack, and differ by up to 0.28 ns at the lane boundaries. The comment in
  flow/bf_lane/abstract.tcl that sign-off reads the kit's revision is wrong
  at this commit; it stays, since editing the script would rebuild every
  stage after the lane's views.
- Release 1.2 is in progress on the branch `release-1.2`, not yet on main:
  rows cut from NWell to NWell at the SRAMs (runs/simcoe_bf_place_5.rst)
  and the kit's 0.1.4 standard cells in every reader (the flow of both
  levels, each sign-off corner, the SRAM views, flat timing, the clock
  report). At 0.1.4 the lane signs off (`signoff run signoff/bf_lane.toml
  --record -j 4` on the branch: SIGNOFF PASS, setup +0.031 ns, hold
  +0.048 ns); it was not rebuilt with a setup margin, since every chip stage
  reads its views. The chip is route run 6 (runs/simcoe_bf_route_6.rst)
  with the ECO stage. With ECO run 11 (runs/simcoe_bf_eco_11.rst, repair
  margin 0.15 ns) its full sign-off gave setup +0.156 ns and hold
  +0.050 ns and failed only the clocks group: 433 ps of clock slew at the
  typical corner on five registers of one leaf twin that stood between
  late registers up to 600 um apart. DRC passed with no NW.b1 marker
  outside the SRAMs, so the NW.b1 rows are out of the branch's
  `signoff/pending`, and routing stayed open on its `tool:` item.
- ECO run 12 (runs/simcoe_bf_eco_12.rst) groups late registers by place
  before it adds a twin, and sign-off's clocks group passes on its first
  try (worst clock slew 132 ps). That try also showed the repair chasing
  `scan_en` paths that only the flow's mode times, and `repair_timing`'s
  buffer move putting 46 buffers in series on one carry net (-3.177 ns).
  The stage now repairs setup in sign-off's mode func, without buffer
  insertion. Its third try closed round 4 at setup +0.035 ns and hold
  +0.053 ns by its own extraction, short of the 0.15 ns margin on
  `u_env.abs_re[31]`, and round 5 stopped with signal 11 in the repair's
  pin swap, inside the global router's net callback. The stage wrote no
  final database, so nothing of ECO run 12 is signed off. Runs of single
  rounds in scratch folders then gave the stage one more load-driver rule,
  for a net on a path under the setup margin with more than 0.5 ns of slew
  at its driver: round 5 from round 4's database put a buffer on the
  xnor's net and ended at setup +0.168 ns and hold +0.053 ns. Opening the
  incremental global router during repair, which also kept round 5 from
  stopping, made round 1 stop on GRT-0703, so the stage at commit 8e7a658
  has the rule without it. Its fifth try reached setup +0.243 ns after
  round 2, with hold misses of up to 0.119 ns on that round's clock edits
  left to rounds 3 to 5, which had not run when this was written.
- The mask ECO script now places each bank's new register and its mux in
  the bank's channel, repairs setup on the new nets, and runs up to five
  antenna rounds. Its trial on ECO run 11 (runs/simcoe_bf_mask_eco_6.rst)
  took `access_mask` D from -1.333 to +2.277 ns with no antenna net left;
  it has not been run on ECO run 12. CI on a clean clone of the branch at
  commit 23f810b (empty HOME, `make ci THREADS=3 LANE_CORES=3`) passed in
  11 min 15 s beside the ECO run. Still to come on the branch: the ECO
  stage run to its end, the chip's and the mask ECO's sign-off with
  --record, and a clean `make signoff`.
- The mask ECO, mask ECO run 4 on ECO run 10 (`make simcoe_bf_eco-final
  THREADS=8`, runs/simcoe_bf_mask_eco_4.rst), is not signed off: its
  sign-off (`signoff run signoff/simcoe_bf_eco.toml -j 8 --record`,
  build/signoff/simcoe_bf_eco, started at commit af62c0a) gives SIGNOFF OPEN,
  open only on the frozen design's two items (routing top_layer, a `tool:`
  row, and drc NW.b1, the frozen floorplan's), for which `make
  routing-layers-eco` and `make drc-wells-eco` stand in and pass. Every other group passes: goals (980 cells added of at
  most 1,100, none removed or moved, 2,024 nets rerouted of at most 2,200,
  range_cycles 2,139, lane_latency 7), [frozen] (ports, pins, pin order,
  outline, placement), equivalence against the patched RTL, bench with the
  masked-array runs, mutants (29 of 30, control 19 of 20, read in this
  configuration's runs on the same database in a later session and in
  `make signoff`; the 27 of 30 given here before is the --release run's
  count, where the extra bench with the frozen design's six runs does not
  count), coverage,
  gate-level simulation, LVS, setup +0.015 ns, hold +0.043 ns, no slew or
  capacitance pin over, clock slew 132 ps, power 42.89 mW, IR 0.72%. `make
  handoff-eco` passes (117 s), and flat timing on its database passes
  (+0.015 ns, +0.043 ns). `signoff run signoff/simcoe_bf_eco.toml -j 5
  --release` beside it (build/signoff/simcoe_bf_eco_release), and again with
  `-j 4` in the clean clone of release 1.0: SIGNOFF FAIL, 30 groups
  passed, routing and drc fail on the two open items, which the release bar
  does not admit. Runs 2 and 3 (runs/simcoe_bf_mask_eco_2.rst,
  runs/simcoe_bf_mask_eco_3.rst) each left misses that the next run's
  script answers: clock slew on a new register, SRAM pin slew, and SRAM
  output capacitance and setup on frozen paths from nets that the
  incremental router lengthened.
- `make signoff` fails at the release commit 26a2f04, on the chip's and the
  mask ECO's OPEN verdicts alone (runs/make_signoff_3.rst), as it did at
  release 1.0 (runs/make_signoff_2.rst). The run at commit ae8d6b5
  (runs/make_signoff_1.rst) also failed the idle power checks, whose bench
  lacked the testbench's filter SRAM package; fixed in 88f4267. Until
  commit 26a2f04 the targets `floorplan-check-lane` and `floorplan-check-top`
  piped the check into `grep`, which hid its exit status, so a miss would
  not have failed them; their logs in runs 1 and 2 hold no miss.
- Weaknesses: `u_mf.term`'s reset survives in the control draw. The
  mutant netlist that sign-off wrote (its mutants folder of the chip run)
  shows that the mutant takes the reset off one flop only, `term[4].last`:
  the mutant's select is ORed into that flop's reset, and the flop sits on
  the chain from `term[0].last` to `term[6].last`, which is read only in
  `term[6].valid && term[6].last`. The valid bits keep their reset, so a
  stale `last` leaves the pipeline beside a low valid bit and changes
  nothing that is read. By this reasoning the mutant is equivalent in
  operation; sign-off's proof of it ended undecided, so it stays a
  survivor. `u_ctrl.u_ping.overrun_event`'s reset survives again, because
  only scan capture edges showed it and the testbench no longer treats
  those as operation (by reasoning it is equivalent
  in operation: every reader of it is held in reset for the first
  two core_clk edges after a release, and it takes its next value on the
  first); the masked-array change window compares lines g0-1 to g0+15 only
  (review row M2); the lane views are characterized at the data inputs'
  nominal slew; the scan shift simulation has no delays; the equivalence
  check compares functional mode only; the pad list check relies on the
  wording of the interface's pad section; the ECO stage repairs edited nets
  (clock twins' input nets among them) on their placement estimates, which
  in ECO run 9 put one capture clock 57 ps earlier than its routed net did,
  and only the next round's extraction catches such a miss; the mask ECO's
  clock pin rule put a new register on a compact leaf far from it (mask
  ECO run 2; since run 3 such a register gets a clock twin beside it); the mask ECO's incremental
  route reroutes frozen nets that the change does not touch, and its rules
  guard only the SRAM outputs over 48 fF and the frozen paths under 0.35 ns
  of setup slack, and of those only each endpoint's worst path: `u_snap_write.partial_high[19]`
  lost 0.30 ns this way and keeps +0.015 ns (mask ECO run 4); its repair
  touches only new nets.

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
at commit 26a2f04, `make ci THREADS=3 LANE_CORES=3` with an empty HOME passed
in 630 s, beside other runs (566 s at commit 1b4bb9b on an idle machine).

`make signoff` builds both levels and the mask ECO to GDS, runs `signoff` on
each level as soon as its layout is built (beside the next level's flow),
then every check of the project's own with the pad list and the hand-off
views, on the frozen chip and again on the mask ECO (the `*-eco` targets), writes doc/figures.rst from the three sign-off reports (`make
doc-figures`), and fails at the end if any check failed or any verdict is
other than SIGNOFF PASS. From a clean clone of the release commit 26a2f04
it took 4 h 1 min (14,475 s) on 15 cores, beside other runs
(runs/make_signoff_3.rst). Other
targets: `make help`.
