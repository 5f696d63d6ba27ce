Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row gives the case
that failed, how bad it was, the fix now in the specification, and the test
or run that must show the fix, with its state at commit ``129b44b``. Rows R1
to R10 come from the first review of the plan, rows C1 to C3 from a second
one, and row D1 from the change of the lane count after the first synthesis,
which was worked through the floorplan in the same way.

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
     - RTL against the model at N_LANES 3, 4 and 5 (``make nlanes``): passes. Workload run ``FIGURE range_cycles``: 2,138.
   * - R2
     - Output registers that update on the core edge that raises ``out_clk`` change a few hundred ps after it at the pins and miss the -2 ns hold budget by about 2.5 ns.
     - blocks a target
     - Output registers update one core cycle after ``out_clk`` rises, and the divider sits in ``env_out`` beside the east pads.
     - The testbench checks the one-cycle phase at the pins: passes. ``signoff`` output hold and setup in func at slow and fast: not run yet (no routed database).
   * - R3
     - Lanes that rotate their element order wrap the delay accumulator, so elements 0 and 1 get 64 slopes too much delay.
     - breaks function
     - Every lane visits elements 0 to 63 in order and starts o_k cycles after lane 0.
     - ``steer_edges`` run at the largest and smallest slopes, and the lane bench: pass.
   * - R4
     - Chirp taps written in idle go to a unit whose clock is gated, so the first ping uses the reset taps.
     - breaks function
     - Taps and every CSR live in the always-clocked ``ctrl``.
     - ``load_idle`` run: passes.
   * - R5
     - A reset synchronizer in ``spi_sck`` releases only after two SCK edges, which run only in a transfer, so the first word after reset loses bits.
     - breaks function
     - No synchronizer in the SPI domain; its counter and shift register are cleared while ``rst_n`` is low or ``spi_cs_n`` is high.
     - ``resets_traffic`` and ``resets_min`` runs (SPI access at the first allowed time): pass. ``signoff`` recovery slack: not run yet.
   * - R6
     - Root gates closed when the window closes stop a line midway, and ``out_valid`` can stay high.
     - breaks function
     - The ping sequencer keeps the gates open until the sequencer, filter and output FIFO are empty and ``out_valid`` is low.
     - ``window_phase`` run: passes.
   * - R7
     - Gating the capture path leaves old samples in the banks, and the filter mixes in the previous ping or random SRAM content after reset.
     - breaks function
     - Capture, FIFOs, shading and the bank writes always run. No line before 32 samples since reset. Filter taps older than the window read as zero.
     - ``idle_gap`` run: passes. Gate-level runs from random starts and the idle power figure: not run yet.
   * - R8
     - East of the bank tower a 2 x 2 lane block with its crossbar does not fit.
     - blocks a target
     - MF SRAMs on the north edge and in a second row, bank tower west, hub column, lanes stacked east.
     - Global route of the three-lane outline: no overflow once Metal2 and Metal3 keep 80% of their tracks (runs/simcoe_bf_groute_1.rst).
   * - R9
     - In a 2 x 2 lane block two lanes face neither the crossbar nor the filter.
     - blocks a target
     - Lanes stacked in one column, R0, every pin on the west edge.
     - Floorplan check of the placed lane (pins west): passes. Global route: see R8.
   * - R10
     - A 2,300 um die leaves a 1,655 um core no room for the 355 um ring.
     - blocks a target
     - Die = core + 2 x 355 um, outline fixed at RTL freeze from 52%.
     - ``make utilization`` on both levels' floorplan databases at RTL freeze: 52% gives a 1,663.20 um core and a 2,373.60 um die (runs/simcoe_bf_place_4.rst).
   * - C1
     - Each front decimates on its own frame count, so with reset released between the two syncs half the array is rotated 90 degrees.
     - breaks function
     - One frame phase and group count for both buses, taken by bus B from bus A at each bus B sync; skew up to 15 cycles either way.
     - ``bus_skew`` (+15) and ``bus_skew_neg`` (-15, reset released between the syncs) runs: pass.
   * - C2
     - The delay accumulator has no start value, so negative slopes saturate to zero delay and defocus half the fan.
     - breaks function
     - Signed slope, and a start delay of 15.5 - 31.5 s that keeps the array centre at 15.5 samples.
     - ``steer_edges`` run and lane bench (slopes of both signs): pass.
   * - C3
     - A new ping during the last line of a window restarts the filter's window count, and the rest of that line loses its history.
     - breaks function
     - The window count is taken when a line starts and travels with it; a trigger while the window is open is ignored and flagged.
     - ``retrigger`` run: passes.
   * - D1
     - The lane came out at 6,077 cells against 3,750, and a 570 x 200 um outline would run at 80%; the 760 um wide lane then tried leaves no room east of the hub.
     - blocks a target
     - N_LANES 3 (nearest 32,000 cells), lane 570 x 280 um with pins west, three lanes in the column.
     - Lane placement run 2 within the timing limit and the floorplan check: pass. Top placement at three lanes: being run.

Failed-element mask
-------------------

The plan of the late change, the failed-element mask ECO, was reviewed once
in the same way, given only the requirements and the plan. Rows M1 to M10
are what that review found. The fixes are in the plan and in the mask
sections of the specification and the interface. The last column names the
run that must show each fix, and none of them has been run on the ECO yet.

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
     - ``masked`` on ``mask_static`` and ``mask_change``: pass on the patched RTL, and both fail on a copy with the 64-bit order reversed at the banks (992 bytes differ on ``mask_static``). The RTL write probe was not written, because the bench may not reach inside the design. Mutants of the ECO's configuration: 29 of 30 (27 of 30 at a release run, where the extra bench does not count), none drawn in the mask logic.
   * - M2
     - The window of ``mask_change`` ends 34 lines after the change, so the check from line g0 + 45 has nothing to compare.
     - minor
     - The window runs from 2 lines before g0 to 56 after it.
     - ``masked`` on ``mask_change``: passes, with lines g0 - 1 to g0 + 15 only, since the full window needs a run of about 1.7 ms. The transition to g0 + 45 is checked in the model's own checks (``test_mask_model.py``), not in the bench, so this fix is not met in the bench.
   * - M3
     - A whole mask write (2.8 us) cannot fit in a 261 ns reset, and a read and a write cannot both be the first access after a reset.
     - minor
     - ``rst_n`` is held low through a whole write, and a 261 ns pulse covers a write's 56th edge. After a mid-traffic reset the first access writes 0x00B, and both words are read after it.
     - ``mask_reset``: passes on the patched RTL and fails on a copy without the mask's reset.
   * - M4
     - A transfer that ``rst_n`` overlaps (``spi_cs_n`` falling in reset, or a pulse between edges 20 and 25) has no stated outcome, and "0 after the reset, whatever the order" is wrong if the first is decoded.
     - minor
     - The interface gives the SPI side's reset and the outcome of each overlap. Only a transfer whose every edge comes at least 100 ns after ``rst_n`` rises is decoded. The earliest access stays at ``spi_cs_n`` falling 100 ns after ``rst_n`` rises.
     - ``mask_reset`` with every overlap row of the interface's reset table, each read back: passes on the patched RTL.
   * - M5
     - ``access_mask`` reaches the SRAM data pins through a buffer and a gate only, about 0.1 ns short of hold at the fast corner, and no step repairs hold on new nets or the new scan hops.
     - blocks a target
     - One ``dlygate4sd3`` after each ``access_mask`` (8 cells), and hold repair at the fast corner in func and shift mode on new and cut nets.
     - ECO sign-off, hold at the fast corner in func and shift: not run yet.
   * - M6
     - The new flops made the chains 1,602, 1,626, 1,625 and 1,625 long, and the plan relaxed the four-equal-chains target.
     - blocks a target
     - New flops go into chains 2 and 3 where they pass, and runs of 36 and 18 existing flops move to chains 1 and 0 (new hops at most 69 um). The chains become 1,620, 1,620, 1,619 and 1,619, and the target stays.
     - Floorplan check's chain items and the scan shift simulation on the ECO database and netlist: not run yet.
   * - M7
     - The guard's start and the delay from a sample to its bank write were not stated, so element 63 of group g - 1 could take a bit meant from g. The last elements of a frame are written in the next frame, not in their own.
     - minor
     - Both guards count from the model's cycles (completion is the last phase-3 sample). The delay is 2.52 to 3.56 cycles in seven testbench runs on the frozen RTL and at most 6.8 by a bound read from the RTL, inside the 8-cycle guard. The frame sentence is corrected.
     - ``masked`` on ``mask_change``, ``mask_skew`` and ``mask_skew_neg``, with writes in the first and last cycles that the guards allow: pass on the patched RTL; a write moved one group late fails all three.
   * - M8
     - The plan did not show that rows and Metal1 rails lie under the channel middles, without which the new cells would have no supply.
     - blocks a target
     - No change to the script. The routed database has 20 rows and 19 Metal1 rails across each middle, tied to Metal5 by 219 and 218 via stacks, and the plan now says so.
     - Power grid and LVS of the ECO's sign-off: not run yet.
   * - M9
     - The 224 zeroing gates drive only SRAM data pins, so scan capture cannot observe them, against the plan's claim.
     - minor
     - The specification states that scan does not test them and that they count as untestable.
     - ``masked`` runs on the ECO netlist: not run yet. The project has no fault coverage run.
   * - M10
     - The recovery estimate in ``ctrl`` left out the new ``buf_8`` (0.15 to 0.25 ns). Tapped at the 0.320 ns endpoints, the new pins keep about 0.1 ns.
     - minor
     - The buffer is tapped at the ``buf_8`` that feeds ``ctrl``'s reset branch, ahead of four ``buf_1`` levels, and the estimate carries it (0.3 ns or more).
     - ECO sign-off, recovery and removal in ``ctrl``: not run yet.
