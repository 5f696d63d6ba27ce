Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row gives the case
that failed, how bad it was, the fix now in the specification, and the test
or run that shows the fix, with its state at the release. Rows R1 to R10
come from the first review of the plan, rows C1 to C3 from a second one, and
row D1 from the change of the lane count after the first synthesis, which was
worked through the floorplan in the same way.

The release is ``make signoff`` from a clean checkout of commit ``26a2f04``
(runs/make_signoff_3.rst). It rebuilds every level, runs ``signoff`` on the
lane, the chip and the mask ECO, and runs every check of the project's own on
the frozen chip and on the mask ECO. Its databases equal by checksum those of
the run at commit ``250890b`` (runs/make_signoff_2.rst) and of record, and its
record groups pass 22 of 22. The sign-off figures below were read from the
reports of the run at ``250890b``. Rows R, C and D read the chip's and the lane's reports, rows M
the mask ECO's. In the last column "bench" is sign-off's bench group on the
RTL, and "gate level" is its gatesim group on the synthesized and the routed
netlist, where every run starts from three random states and from all ones.
Where a test is not part of the release run, the row says so. The release is
release 1.1, so the last column of rows R, C, D and M gives the state of that
release's databases. The chip has since been rebuilt (route run 7, rows E1 to
E4). Its database of record, route run 7 with ECO run 14, gives SIGNOFF OPEN, open only on
the rows of signoff/pending that stood before it (runs/simcoe_bf_route_7.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With five lanes, five results land every 64 cycles but the single filter MAC needs 16 cycles a beam, so a result queue overflows in the sixth round.
     - breaks function at N_LANES 5
     - A round lasts max(64, 16 x N_LANES) cycles, each lane holds its result for the round and the filter takes lane k's result in slot k.
     - ``make nlanes`` passes at N_LANES 3, 4 and 5 (range_cycles 2,139, 1,646 and 1,649). It is not part of the release run and last ran at commit ``88f4267``, on the RTL frozen since ``1698042``. At the release, the workload run reads range_cycles 2,139 (goal at most 2,216).
   * - R2
     - Output registers that update on the core edge that raises ``out_clk`` change a few hundred ps after it at the pins and miss the -2 ns hold budget by about 2.5 ns.
     - blocks a target
     - Output registers update one core cycle after ``out_clk`` rises, and the divider sits in ``env_out`` beside the east pads.
     - At the release, the testbench's phase check at the pins passes in the chip bench. The chip's ``output_setup/func/slow_1p08V_125C`` is +1.837 ns and ``output_setup/func/fast_1p32V_m40C`` +5.140 ns (``irq``), ``output_hold/func/slow_1p08V_125C`` +4.397 ns (``out_line_start``) and ``output_hold/func/fast_1p32V_m40C`` +2.313 ns (``spi_miso``). The ``out_clk`` bus alone has +8.173 and +9.039 ns of setup and +4.397 and +4.875 ns of hold.
   * - R3
     - Lanes that rotate their element order wrap the delay accumulator, so elements 0 and 1 get 64 slopes too much delay.
     - breaks function
     - Every lane visits elements 0 to 63 in order and starts o_k cycles after lane 0.
     - At the release, ``steer_edges`` passes in the chip bench and at gate level, and the lane bench passes on the RTL and on both lane netlists.
   * - R4
     - Chirp taps written in idle go to a unit whose clock is gated, so the first ping uses the reset taps.
     - breaks function
     - Taps and every CSR live in the always-clocked ``ctrl``.
     - At the release, ``load_idle`` passes in the chip bench and at gate level.
   * - R5
     - A reset synchronizer in ``spi_sck`` releases only after two SCK edges, which run only in a transfer, so the first word after reset loses bits.
     - breaks function
     - No synchronizer in the SPI domain; its counter and shift register are cleared while ``rst_n`` is low or ``spi_cs_n`` is high.
     - At the release, ``resets_traffic`` and ``resets_min`` (SPI access at the first allowed time) pass in the chip bench and at gate level. The chip's ``recovery/func/slow_1p08V_125C`` is +0.468 ns and ``removal/func/fast_1p32V_m40C`` +0.303 ns, neither in the SPI domain. The SPI registers have +2.626 ns of recovery from ``rst_n`` at slow and +0.432 ns of removal from ``spi_cs_n`` at fast.
   * - R6
     - Root gates closed when the window closes stop a line midway, and ``out_valid`` can stay high.
     - breaks function
     - The ping sequencer keeps the gates open until the sequencer, filter and output FIFO are empty and ``out_valid`` is low.
     - At the release, ``window_phase`` passes in the chip bench and at gate level.
   * - R7
     - Gating the capture path leaves old samples in the banks, and the filter mixes in the previous ping or random SRAM content after reset.
     - breaks function
     - Capture, FIFOs, shading and the bank writes always run. No line before 32 samples since reset. Filter taps older than the window read as zero.
     - At the release, ``idle_gap`` passes in the chip bench. The chip's gatesim group passes all 12 runs on each netlist from every start. ``make idle-power-final`` reads 10.90% (6.43 of 59.00 mW, limit 15%), and ``make idle-power-eco`` reads 11.05% (6.54 of 59.20 mW) on the mask ECO.
   * - R8
     - East of the bank tower a 2 x 2 lane block with its crossbar does not fit.
     - blocks a target
     - MF SRAMs on the north edge and in a second row, bank tower west, hub column, lanes stacked east.
     - At the release, the chip is routed, and its sign-off routing group finds 0 of 31,139 signal nets open, 0 rule violations and 0 shorts.
   * - R9
     - In a 2 x 2 lane block two lanes face neither the crossbar nor the filter.
     - blocks a target
     - Lanes stacked in one column, R0, every pin on the west edge.
     - At the release, ``make floorplan-check-top`` finds 15 macros fixed in their planned orientation, the lanes in R0 among them, and none wrong. The lane's pins are held to the west edge by ``make floorplan-check-lane``, which runs in CI and not in the release run (``make ci`` passed at commit ``1b4bb9b``). Routing: see R8.
   * - R10
     - A 2,300 um die leaves a 1,655 um core no room for the 355 um ring.
     - blocks a target
     - Die = core + 2 x 355 um, outline fixed at RTL freeze from 52%.
     - At the release, ``make utilization`` on both levels' floorplan databases reads 52.9% on the 1,663.20 um core with a 2,373.60 um die, within 3 points of 52%, and passes. The chip's die_area_um2 goal passes (5.634e+06 um2, at most 5.634e+06).
   * - C1
     - Each front decimates on its own frame count, so with reset released between the two syncs half the array is rotated 90 degrees.
     - breaks function
     - One frame phase and group count for both buses, taken by bus B from bus A at each bus B sync; skew up to 15 cycles either way.
     - At the release, ``bus_skew`` (+15) and ``bus_skew_neg`` (-15, reset released between the syncs) pass in the chip bench and at gate level.
   * - C2
     - The delay accumulator has no start value, so negative slopes saturate to zero delay and defocus half the fan.
     - breaks function
     - Signed slope, and a start delay of 15.5 - 31.5 s that keeps the array centre at 15.5 samples.
     - At the release, ``steer_edges`` and the lane bench (slopes of both signs) pass on the RTL and at gate level.
   * - C3
     - A new ping during the last line of a window restarts the filter's window count, and the rest of that line loses its history.
     - breaks function
     - The window count is taken when a line starts and travels with it; a trigger while the window is open is ignored and flagged.
     - At the release, ``retrigger`` passes in the chip bench and at gate level.
   * - D1
     - The lane came out at 6,077 cells against 3,750, and a 570 x 200 um outline would run at 80%; the 760 um wide lane then tried leaves no room east of the hub.
     - blocks a target
     - N_LANES 3 (nearest 32,000 cells), lane 570 x 280 um with pins west, three lanes in the column.
     - At the release, the lane is 570.24 x 279.72 um and gives SIGNOFF PASS (setup +0.279 ns). The chip at three lanes passes ``make floorplan-check-top`` (placed utilization 0.544) and holds 36,423 cells at all levels (all_levels_cells). Its sign-off reads setup +0.019 ns and gives SIGNOFF OPEN, open only on routing top_layer and drc NW.b1.

Faults found in the laid-out design
-----------------------------------

Rows E1 to E4 are faults of release 1.1 found by working cases through the specification, the
RTL and the layout scripts, in the same way. All four went into one rebuild of the chip from
synthesis, route run 7, whose database of record is ECO run 14 (runs/simcoe_bf_route_7.rst).
Each design bug has a test that failed before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A stop whose synchronized edge meets a line start closes the window on the edge that raises ``range_start``. ``launch`` and ``in_flight`` load only on the next edge, so the next cycle is quiet and done and irq rise 2,141 core cycles (N_LANES 3) or 1,653 (N_LANES 5) before the line's last byte leaves.
     - breaks function
     - ``range_start`` counts as line activity (``computing``), so quiet, ``env_run``, ``STATUS.line`` and the overrun test include it.
     - ``window_phase`` in the chip bench sweeps a stop across a line start in thirds of a core cycle at every ``out_clk`` phase (76 windows) and checks irq against the last byte. It failed on the RTL of ``5c0e325`` (irq 2,141 cycles early at steps 12 to 14) and passes since ``f5f98fc``, at N_LANES 3 and 5.
   * - E2
     - With ``test_mode`` at 0 and ``scan_en`` at 1, every scan flop takes its chain neighbour, because stitching joined every SCE pin and the lanes' ``scan_en`` to the pad's net.
     - breaks function
     - ``cell_scan_enable`` (a kit AND) qualifies ``scan_en`` with ``test_mode`` beside the pads, and every SCE pin, lane ``scan_en`` and lane ``scan_in`` gate takes its output.
     - ``make scan-en-func`` (a gate-level functional run with ``scan_en`` held at 1: 31 register reads and 4 lines against the model) failed on the placed netlists of ``5c0e325`` (31 of 31 reads wrong, no line) and passes on the routed netlists of route run 7 with ECO run 14. The floorplan check fails any scan enable pin not behind the gate (5,130 of 5,130 on ``5c0e325``).
   * - E3
     - ``scan_en`` was timed in no sign-off mode, though it switches between shift and capture within the 40 ns test period.
     - blocks a target
     - shift.sdc times ``scan_en`` with the 0 to 20 ns port budget, and the tree step and the ECO stage repair its hold. The flow's own mode leaves it out, because there its SCE paths into the adc_clk and spi_sck flops read against the wrong clocks and setup repair undid the hold cells.
     - Sign-off's shift mode on route run 7 with ECO run 14 times ``scan_en`` at every SCE pin: hold +0.049 ns at fast, setup +8.201 ns at slow, and the slack group passes.
   * - E4
     - The core grid had Metal5 only over the SRAMs, against the requirement of a core grid on Metal5, TopMetal1 and TopMetal2.
     - blocks a target
     - Metal5 straps over the rows, drawn after pdngen over rails of their own net (86 straps, 663 stacks).
     - On route run 7 with ECO run 14 sign-off's grid (11 of 11) and lvs (26 of 26) groups pass, and the static drop is 0.44% on VSS and 0.27% on VDD (0.72% without the straps, ECO run 10).

Failed-element mask
-------------------

The plan of the late change, the failed-element mask ECO, was reviewed once
in the same way, given only the requirements and the plan. Rows M1 to M10
are what that review found. The fixes are in the plan and in the mask
sections of the specification and the interface. The last column gives each
fix's state at the release, from the mask ECO's sign-off and the ECO's own
checks in make signoff at the release (runs/make_signoff_3.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The static mask set maps onto itself under e to 63 - e, so a mutant that reverses the 64-bit order passes every case.
     - minor
     - ``mask_static`` masks 46 in place of 54 (0x00B = 0x80006011), and ``mask_change`` unmasks element 63 while 0 stays masked.
     - At the release, ``masked`` on ``mask_static`` and ``mask_change`` passes in the ECO bench and at gate level. The ECO's mutants are 29 of 30 (27 of 30 by its own bench alone, which binds at a release), none drawn in the mask logic. The copy with the 64-bit order reversed at the banks, which both runs fail (992 bytes differ on ``mask_static``), is not part of the release run. The RTL write probe was not written, because the bench may not reach inside the design.
   * - M2
     - The window of ``mask_change`` ends 34 lines after the change, so the check from line g0 + 45 has nothing to compare.
     - minor
     - The window runs from 2 lines before g0 to 56 after it.
     - At the release, ``masked`` on ``mask_change`` passes in the ECO bench and at gate level, but compares lines g0 - 1 to g0 + 15 only, since the full window needs a run of about 1.7 ms. The transition to g0 + 45 is checked only by the model's own checks (``test_mask_model.py``), which the release run does not include. The fix is still not met in the bench.
   * - M3
     - A whole mask write (2.8 us) cannot fit in a 261 ns reset, and a read and a write cannot both be the first access after a reset.
     - minor
     - ``rst_n`` is held low through a whole write, and a 261 ns pulse covers a write's 56th edge. After a mid-traffic reset the first access writes 0x00B, and both words are read after it.
     - At the release, ``mask_reset`` passes in the ECO bench and at gate level. The copy without the mask's reset, which fails it, is not part of the release run.
   * - M4
     - A transfer that ``rst_n`` overlaps (``spi_cs_n`` falling in reset, or a pulse between edges 20 and 25) has no stated outcome, and "0 after the reset, whatever the order" is wrong if the first is decoded.
     - minor
     - The interface gives the SPI side's reset and the outcome of each overlap. Only a transfer whose every edge comes at least 100 ns after ``rst_n`` rises is decoded. The earliest access stays at ``spi_cs_n`` falling 100 ns after ``rst_n`` rises.
     - At the release, ``mask_reset``, with every overlap row of the interface's reset table read back, passes in the ECO bench and at gate level.
   * - M5
     - ``access_mask`` reaches the SRAM data pins through a buffer and a gate only, about 0.1 ns short of hold at the fast corner, and no step repairs hold on new nets or the new scan hops.
     - blocks a target
     - One ``dlygate4sd3`` after each ``access_mask`` (8 cells), and hold repair at the fast corner in func and shift mode on new and cut nets.
     - At the release, the ECO's ``hold/func/fast_1p32V_m40C`` is +0.058 ns and ``hold/shift/fast_1p32V_m40C`` +0.043 ns, both passing. Every SRAM data pin keeps at least +0.281 ns at fast in both modes, and +0.369 ns where the path from ``access_mask`` is its worst. ``make flat-timing-eco`` agrees (+0.058 ns in func and +0.043 ns in shift and capture at fast).
   * - M6
     - The new flops made the chains 1,602, 1,626, 1,625 and 1,625 long, and the plan relaxed the four-equal-chains target.
     - blocks a target
     - New flops go into chains 2 and 3 where they pass, and runs of 36 and 18 existing flops move to chains 1 and 0 (new hops at most 69 um). The chains become 1,620, 1,620, 1,619 and 1,619, and the target stays.
     - At the release, ``make floorplan-check-eco`` passes with chains of 1,620, 1,620, 1,619 and 1,619 flops from pad to ``scan_tail_mux`` and all 6,478 scan flops in them once. ``make scan-shift-eco`` passes (4 chains, 6,478 flops, 4,924 shift cycles from each of three power-on states).
   * - M7
     - The guard's start and the delay from a sample to its bank write were not stated, so element 63 of group g - 1 could take a bit meant from g. The last elements of a frame are written in the next frame, not in their own.
     - minor
     - Both guards count from the model's cycles (completion is the last phase-3 sample). The delay is 2.52 to 3.56 cycles in seven testbench runs on the frozen RTL and at most 6.8 by a bound read from the RTL, inside the 8-cycle guard. The frame sentence is corrected.
     - At the release, ``masked`` on ``mask_change``, ``mask_skew`` and ``mask_skew_neg``, with writes in the first and last cycles that the guards allow, passes in the ECO bench and at gate level. The copy with a write moved one group late, which fails all three, is not part of the release run.
   * - M8
     - The plan did not show that rows and Metal1 rails lie under the channel middles, without which the new cells would have no supply.
     - blocks a target
     - No change to the script. In route run 7 each middle is crossed by 19 Metal1 rails, tied to the TopMetal1 straps through Metal5 by 219 and 218 via stacks, and by one VDD and one VSS Metal5 strap over the rows, and the plan says so.
     - At the release, the ECO's grid group passes (VDD and VSS fed, 0 pins and shapes cut off, 0 supply pins on no net of their kind) and so does its lvs group (224,679 instances, 32,526 nets and 52 ports compared, 0 opens, 0 shorts). Its ir group reads 0.72% (drop/VSS), and ``make ir-sum-eco`` reads 0.45% at worst at the lane cells. The rows and rails under the middles were not counted again, because ``make floorplan-check-eco`` does not apply the channel middles to the routed ECO database.
   * - M9
     - The 224 zeroing gates drive only SRAM data pins, so scan capture cannot observe them, against the plan's claim.
     - minor
     - The specification states that scan does not test them and that they count as untestable.
     - At the release, the ECO's gatesim group includes ``masked`` on all five cases and ``mask_reset``, on the synthesized and the routed ECO netlist from every start, and all pass. There is no fault coverage run (sign-off's faults group does not apply, since no fault is listed).
   * - M10
     - The recovery estimate in ``ctrl`` left out the new ``buf_8`` (0.15 to 0.25 ns). Tapped at the 0.320 ns endpoints, the new pins keep about 0.1 ns.
     - minor
     - The buffer is tapped at the ``buf_8`` that feeds ``ctrl``'s reset branch, ahead of four ``buf_1`` levels, and the estimate carries it (0.3 ns or more).
     - At the release, the ECO's ``recovery/func/slow_1p08V_125C`` is +0.448 ns and ``removal/func/fast_1p32V_m40C`` +0.310 ns, both outside ``ctrl``. In ``ctrl`` the worst recovery at slow is +1.065 ns, and the 64 new mask reset pins have +2.010 ns of recovery at slow and +1.157 ns of removal at fast.
