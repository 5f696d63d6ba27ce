Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row gives the case
that failed, how bad it was, the fix now in the specification, and the test
or run that must show the fix. Rows R1 to R10 come from the first review of
the plan and rows C1 to C3 from a second one. A row whose covering test has
not run yet, or has failed, says so in the last column.

=====  ====================================  ===========  ====================================  ===================================
row    failing case                          severity     fix                                   covered by
=====  ====================================  ===========  ====================================  ===================================
R1     With five lanes, five results land    breaks       A round lasts max(64, 16 x N_LANES)   RTL against the model at N_LANES 3,
       every 64 cycles but the single        function at  cycles, each lane holds its result    4 and 5 (``make nlanes``); the
       filter MAC needs 16 cycles a beam, so N_LANES 5   for the round and the filter takes    workload run's ``FIGURE
       a result queue overflows in the                    lane k's result in slot k.            range_cycles``
       sixth round.
R2     Output registers that update on the   blocks a     Output registers update one core      ``signoff`` timing, output hold and
       core edge that raises ``out_clk``     target       cycle after ``out_clk`` rises, and    setup in func at slow and fast
       change a few hundred ps after it at                the divider sits in ``env_out``
       the pins and miss the -2 ns hold                   beside the east pads.
       budget by about 2.5 ns.
R3     Lanes that rotate their element       breaks       Every lane visits elements 0 to 63    ``steer_edges`` run at the largest
       order wrap the delay accumulator, so  function     in order and starts o_k cycles after  and smallest slopes; lane bench
       elements 0 and 1 get 64 slopes too                 lane 0.                               against the model
       much delay.
R4     Chirp taps written in idle go to a    breaks       Taps and every CSR live in the        ``load_idle`` run
       unit whose clock is gated, so the     function     always-clocked ``ctrl``.
       first ping uses the reset taps.
R5     A reset synchronizer in ``spi_sck``   breaks       No synchronizer in the SPI domain;    ``reset_mid`` and ``reset_min``
       releases only after two SCK edges,    function     its counter and shift register are    runs (access in the first allowed
       which run only in a transfer, so the               cleared while ``rst_n`` is low or     cycle); ``signoff`` recovery slack
       first word after reset loses bits.                 ``spi_cs_n`` is high.
R6     Root gates closed when the window     breaks       The ping sequencer keeps the gates    ``window_phase`` run
       closes stop a line midway, and        function     open until the sequencer, filter and
       ``out_valid`` can stay high.                       output FIFO are empty and
                                                          ``out_valid`` is low.
R7     Gating the capture path leaves old    breaks       Capture, FIFOs, shading and the bank  ``idle_gap`` run; gate-level runs
       samples in the banks, and the filter  function     writes always run. No line before     from random starts; idle power
       mixes in the previous ping or random               32 samples since reset. Filter taps   figure
       SRAM content after reset.                          older than the window read as zero.
R8     East of the bank tower a 2 x 2 lane   blocks a     MF SRAMs on the north edge and in a   trial placement without overflow;
       block with its crossbar does not fit. target       second row, bank tower west, hub      the floorplan check in CI
                                                          column, lanes stacked east.
R9     In a 2 x 2 lane block two lanes face  blocks a     Lanes stacked in one column, R0,      floorplan check (pin sides); global
       neither the crossbar nor the filter.  target       every pin on the west edge.           route overflow
R10    A 2,300 um die leaves a 1,655 um      blocks a     Die = core + 2 x 355 um, outline      utilization script at RTL freeze
       core no room for the 355 um ring.     target       fixed at RTL freeze from 52%.
C1     Each front decimates on its own       breaks       One frame phase and group count for   ``bus_skew`` and ``bus_skew_neg``
       frame count, so with reset released   function     both buses, taken by bus B from bus   runs (reset released between the
       between the two syncs half the array               A at each bus B sync; skew up to 15   syncs)
       is rotated 90 degrees.                             cycles either way.
C2     The delay accumulator has no start    breaks       Signed slope, and a start delay of    ``steer_edges`` run and lane bench
       value, so negative slopes saturate to function     15.5 - 31.5 s that keeps the array    (slopes of both signs)
       zero delay and defocus half the fan.               centre at 15.5 samples.
C3     A new ping during the last line of a  breaks       The window count is taken when a      ``retrigger`` run
       window restarts the filter's window   function     line starts and travels with it; a
       count, and the rest of that line                   trigger while the window is open is
       loses its history.                                 ignored and flagged.
=====  ====================================  ===========  ====================================  ===================================
