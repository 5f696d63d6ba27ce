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
