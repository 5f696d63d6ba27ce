Simcoe-BF specification
=======================

Simcoe-BF is a 64-element receive beamformer for forward-looking imaging sonar,
built in IHP SG13G2 and clocked at 133 MHz. Two 12-bit ADC buses bring in the
whole array, eight snapshot banks hold the last 32 complex samples of every
element, ``N_LANES`` hardened beam lanes form 96 fan beams, one complex
multiply-accumulate correlates each beam with a 16-tap chirp replica, and the
log envelope leaves on an 8-bit bus with a forwarded clock. The host sets up
the part over SPI. The ports, registers and host protocol are in
:doc:`interface`, and the unit boundaries in :doc:`integration`.

The chip has two levels. ``simcoe_bf`` is the pad-ring top and holds the twelve
SRAMs and all logic but the lanes. ``bf_lane`` is hardened once and placed
``N_LANES`` times as ``u_lane_0`` to ``u_lane_<N_LANES-1>``. ``N_LANES`` is a
parameter of ``simcoe_bf`` (3, 4 or 5; the default is set from the first
synthesis and recorded in the run table).

Data path
---------

Every number below is bit-exact. The reference model follows this section and
the RTL must agree with it on every output byte.

Notation: ``>>>`` is an arithmetic shift right (floor division by a power of
two), ``sat16(x)`` clamps to -32768..32767, and ``mod`` gives a result in
0..n-1.

Capture
~~~~~~~

Each bus carries 32 elements in time order, one 12-bit two's complement sample
per ``adc_clk`` rising edge. Bus A carries elements 0 to 31 and bus B elements
32 to 63. The ADCs hold all elements of a frame at one instant and convert
them in turn, so the order on the bus adds no phase between elements. The frame sync of a bus is high with the sample of the bus's first
element. A frame is 32 edges, so each element is sampled at 240 kS/s.

The carrier is 180 kHz and the element rate 240 kS/s, so the carrier advances
by 270 degrees between samples of one element. Four frames form one
decimation group, with frame phases 0 to 3. For one element, with samples x0
to x3 in the frames of phases 0 to 3, the complex sample of the group is

* ``I = -2 * x2``
* ``Q = x1 - x3``

Both are taken at the instant of x2. Q is the mean of the two quadrature
samples on either side of x2, which removes the skew of a quarter carrier
cycle between I and Q. x0 is not used. I and Q are 14-bit signed (I reaches
+4096). The group rate is 60 kS/s complex, one third of the carrier, so a
delay of a whole complex sample adds no carrier phase.

Both buses share one frame phase and one group count, so that all 64 elements
of a group are sampled in the same four frames:

* After reset, the first bus A frame sync starts frame phase 0 of group 0.
  Bus A then counts phases and groups on its own frame syncs.
* Bus B takes its phase and group at each of its own frame syncs from bus A.
  If bus A's element count before that edge (31 at the end of a regular
  frame) is below 16, bus B's frame belongs to the bus A frame of that count;
  otherwise it belongs to the bus A frame after it.
* Bus B frames that start before bus A's first frame sync after reset are
  dropped.
* The two frame syncs may be skewed by up to 15 ``adc_clk`` cycles either
  way. A larger skew is outside the specification.

A frame sync that arrives when the bus's element count is not 31 (a short or
long frame) sets that bus's frame fault flag. The first frame sync after a
reset sets no flag. The element count restarts at 0 on every frame sync, and
samples beyond element 31 (a missing sync) are dropped. A group touched by a
fault is written from whatever samples arrived, so lines that use it are not
defined.

Shading and the snapshot banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each complex sample is shaded by its element's 16-bit unsigned weight ``w``
(coefficient word ``e``, bits 15:0):

* ``I' = (I * w + 32768) >>> 16``, and ``Q'`` alike.

The result fits 14 bits signed. Element ``e`` of group ``g`` is written to
bank ``e mod 8`` at address ``{e[5:3], m}``, with ``m = g mod 32``, as the
word ``{sext16(I'), sext16(Q')}``. Each bank therefore holds the last 32
samples of its eight elements.

Sample ``m`` is complete when elements 31 and 63 of its group have been
written, which are the last of each bus. The part is *warm* once 32 samples
have been completed since reset. No range computation starts before that.

Capture, shading and the bank writes run whenever ``adc_clk`` runs, in and out
of a ping window, so the banks always hold the latest 32 samples. A shading
weight written by the host takes effect for samples shaded after the write,
so lines within 32 samples of a change mix old and new weights.

Beam steering
~~~~~~~~~~~~~

Beam ``b`` (0 to 95) has a signed 16-bit slope ``s`` (coefficient word
``64 + b``, bits 15:0) in units of 2^-16 samples per element, so slopes range
from -0.5 to just under +0.5 sample per element. The delay of element ``e`` is

* ``D(e) = 15.5 + s * (e - 31.5)`` samples,

which keeps the array centre at 15.5 samples for every beam, so beams of both
signs and the broadside beam share one range reference. In fixed point with
16 fraction bits:

* ``D(0) = 1015808 - ((63 * s) >>> 1)``
* ``D(e + 1) = D(e) + s``

The lane splits ``D(e)`` into a coarse delay ``d`` and a fraction ``f``:

* ``q = D(e) >>> 16`` and ``f = D(e) mod 65536``.
* If ``q < 0`` then ``d = 0`` and ``f = 0``. If ``q > 30`` then ``d = 30`` and
  ``f = 0``. Otherwise ``d = q``.

With the slope range above, ``D`` stays within -0.25 to 31.25, so only the
outermost elements of the steepest beams saturate. The coarse delay picks the
snapshot word ``{e[5:3], (m - d) mod 32}`` of bank ``e mod 8``. Delays of 0
to 30 never reach the slot of sample ``m + 1``, which is written while sample
``m`` is computed.

The fraction becomes a 9-bit phase:

* ``phi = ((((3 * f) mod 65536) + 64) >>> 7) mod 512``

that is, the rounding of frac(3f) to 1/512 of a turn. The weight is
``c - j*sn`` with ``c = T_cos[phi]`` and ``sn = T_sin[phi]``, where each table
entry is ``2047 * cos(2*pi*phi/512)`` (``sin`` for ``T_sin``) rounded to the
nearest integer, halves away from zero. Entries are 12-bit signed.

With the snapshot word ``{I', Q'}`` as operand, the lane forms

* ``re = I' * c + Q' * sn``
* ``im = Q' * c - I' * sn``

and accumulates both over elements 0 to 63 in order (32-bit signed; they
cannot overflow). The beam result is ``X = sat16(acc_re >>> 15) + j*sat16(acc_im >>> 15)``.

Matched filter
~~~~~~~~~~~~~~

The host loads a 16-tap chirp replica ``r[0..15]`` (12-bit signed I and Q).
Let ``X_b(m)`` be beam ``b``'s result for sample ``m`` and ``n`` the number of
range lines already computed in the current ping window (0 for the window's
first line). The filter output is

* ``Y_b(m) = sum over j = 0..15 of conj(r[15 - j]) * X_b(m - j)``,

where ``X_b(m - j)`` is taken as zero when ``j > n``. ``conj(r) * X`` is
``(rI*Xre + rQ*Xim) + j*(rI*Xim - rQ*Xre)``, accumulated in 34-bit signed.
No output therefore depends on an earlier ping or on the filter SRAMs' state
after reset. The count ``n`` is taken when a line's computation starts and
travels with that line, so a new window that opens while a line is still in
the filter does not change that line.

Envelope and line
~~~~~~~~~~~~~~~~~

With ``a = |Re Y|`` and ``b = |Im Y|``:

* ``mag = max(a, b) + ((3 * min(a, b)) >>> 3)``
* For ``mag = 0`` the byte is 0. Otherwise ``p = floor(log2(mag))``,
  ``t`` is the three bits of ``mag`` just below its leading one (zeros fill
  below bit 0 when ``p < 3``), and the byte is ``min(255, 8 * p + t)``.

One byte per beam, beams 0 to 95 in order, makes one range line. The line of
sample ``m`` leaves on the output bus as 96 bytes, with ``out_line_start``
high on beam 0 (framing in :doc:`interface`).

Ping window and range lines
---------------------------

A ping window opens on a trigger: a rising edge of ``ping_trig`` (when
``CONTROL.trig_enable`` is 1) or a write of 1 to ``CONTROL.ping``. While the
window is open, each completed sample ``m`` starts one range computation if
the part is warm and no computation is in progress. A window computes
``PING_RANGES`` lines and then closes. ``CONTROL.stop`` closes it at once.

Rules where events meet:

* A trigger while the window is open is ignored and sets
  ``IRQ_STATUS.trig_ignored``.
* A trigger while the window is closed but its last line is still in progress
  opens a new window at once. The line in progress finishes with its own
  count ``n``. The new window's first line is the next completed sample.
* A sample completed while a computation is in progress is skipped and sets
  ``IRQ_STATUS.overrun``. It does not count toward ``PING_RANGES``. With 3 to
  5 lanes a computation ends before the next sample, so this flags a fault
  only.
* ``PING_RANGES = 0`` opens and closes the window at once, with no line.
* The last line of a window is always completed and output. When the window
  is closed and that line has left the output registers, ``IRQ_STATUS.done``
  is set. A window that a trigger supersedes while its last line drains has
  no done of its own. The later window's done follows both. Every other
  window ends with done, also one closed by ``stop`` or by
  ``PING_RANGES = 0`` before any line, where it is set once the part is idle.

The first line of a window is the first sample completed at least 4 core
cycles after the trigger is seen in the core clock (after the ``ping_trig``
synchronizer, or the SPI write's handshake). Sample completion times follow
``adc_clk``, so a host that needs a given first sample triggers away from a
group's last frame.

Lanes, rounds and throughput
----------------------------

The lanes work in rounds. A round lasts ``R = max(64, 16 * N_LANES)`` cycles.
In round ``r`` of a line, lane ``k`` forms beam ``r * N_LANES + k`` (if below
96). Lane ``k`` starts ``o_k`` cycles after lane 0, with ``o = 0, 2, 4, 6`` and
a fifth lane at 1, and visits elements 0 to 63 in order, one per cycle. In
round cycle ``t`` it therefore reads bank ``(t - o_k) mod 8``, so no two lanes
meet on a bank: the even offsets read banks of the cycle's parity, and the
fifth lane the other parity.

A write of the capture path waits for a cycle in which its bank is not read:
at most one cycle with three or four lanes and three with five.

Lane pipeline (edges counted from the lane's address issue, no multicycle
path):

======  =========================================  ============================
edge    register                                   place
======  =========================================  ============================
0       coarse address and phase issue             ``bf_lane``
1       bank address register                      bank channel, at SRAM pins
2       SRAM samples the address                   SRAM (5.19 ns at slow)
3       bank read register                         bank channel, at DOUT pins
4       lane operand register (through crossbar)   ``bf_lane`` input pins
5       partial products                           ``bf_lane``
6       complex sums                               ``bf_lane``
7       accumulator update                         ``bf_lane``
======  =========================================  ============================

Address issue to accumulator update is 7 cycles against the 8 that the bank
slot schedule allows. The phase passes the cos/sin table at edges 1 and 2 and
is delayed to meet the operand at edge 4.

Each lane holds its result for a round. The filter takes lane ``k``'s result
in the ``k``-th 16-cycle slot of a filter round, and slot 0 of the results of
round ``r`` starts 80 cycles after lane 0 starts round ``r``. A lane's result
is loaded 72 cycles after its start, so slot ``k`` comes at least 8 cycles
after lane ``k`` has loaded the result and at least 8 cycles before it loads
the next one, for every ``N_LANES`` from 3 to 5. With 64-cycle rounds the
filter round trails the lane round by 16 cycles. A line takes ``ceil(96 / N_LANES)`` rounds plus the filter's last
round and the envelope pipeline:

=========  ======  =====================  ===================================
N_LANES    R       rounds x R             PERF_RANGE
=========  ======  =====================  ===================================
3          64      32 x 64 = 2,048        2,139
4          64      24 x 64 = 1,536        1,646
5          80      20 x 80 = 1,600        1,649 (the last round has one beam)
=========  ======  =====================  ===================================

All fit the 2,216.7 core cycles between samples (133 MHz / 60 kS/s).
``PERF_RANGE`` counts from a line's start to its last byte entering the
output FIFO. The schedule fixes it: the slopes of round 0 take 3 cycles
each to fetch, the filter's last slot starts ``80 + R * (rounds - 1) + 16 *
k`` cycles after lane 0's start (``k`` is the lane of beam 95), the filter
output follows 24 cycles after its slot starts, and the start and the
envelope add 10 cycles. So

* ``PERF_RANGE = 3 * N_LANES + 10 + 80 + R * (rounds - 1) + 16 * k + 24``,

which gives the right-hand column. A shading read that holds the
coefficient SRAM when the line starts can add up to 6 cycles.

Clocks
------

=============  ==========  ==============================================
clock          period      source
=============  ==========  ==============================================
``core_clk``   7.518 ns    pad, north centre
``out_clk``    30.072 ns   ``core_clk`` / 4 in ``env_out``, forwarded
``adc_clk``    130.2 ns    pad, west; asynchronous to ``core_clk``
``spi_sck``    50.0 ns     pad, north; at most 20 MHz, runs only in a transfer
=============  ==========  ==============================================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Timing is
closed at the slow corner (1.08 V, 125 C) with maximum RC and 5% derates,
and hold also at the fast corner with minimum RC.

Clock gating
~~~~~~~~~~~~

Most registers sit in the lanes and the matched filter, so those branches are
gated at the clock root. Root gates (``sg13g2_slgcp_1`` behind a wrapper,
placed together at the top centre) drive one branch each:

* each lane,
* ``lane_seq``, ``bank_xbar`` and the bank read registers,
* ``mf_core``,
* ``env_out``, with the ``out_clk`` divider (``out_clk`` stays low while
  its branch is closed).

The ping sequencer in ``ctrl`` opens all root gates when a window opens and
closes them when the window is closed and the last line has left: the
sequencer, the filter and the output FIFO are empty and ``out_valid`` is low.
``ctrl``, ``bf_clocks``, the capture path (``adc_front``, the FIFOs,
``snap_write``) and the bank write port and address registers are always
clocked. Every other register group uses a clock gate that synthesis infers
from its enable, with the gate's test enable tied to ``test_mode``.

The sequencer closes the root gates at the end of the eighth consecutive
quiet ``core_clk`` cycle. Quiet means that the window is closed, the
sequencer, the filter and the output FIFO are empty and ``out_clk`` is parked
low. Done is raised in the first of these cycles, so ``IRQ_STATUS.done`` is
set 6 cycles and ``irq`` (with done enabled) rises 5 cycles before
``STATUS.idle`` reads 1. A trigger during these cycles keeps the gates open.

Each filter SRAM is enabled only in the cycles in which the filter reads or
writes it: per beam the eight history reads and the one write, all in the
beam's own SRAM. Between beams and between lines all three enables are low.

Idle is a closed window with ``adc_clk`` running and SPI quiet. Idle
standard-cell power must be at most 15% of full load.

Test
~~~~

``test_mode`` high makes ``core_clk`` clock the ``adc_clk`` and ``spi_sck``
domains, opens every clock gate's test enable, and holds the reset
synchronizers transparent to ``rst_n``. ``scan_en`` high selects shift while
``test_mode`` is 1. It reaches the scan flops and the lanes only through an
AND with ``test_mode``, so with ``test_mode`` at 0 its level has no effect. Four
scan chains of equal length enter on ``adc_b_data[3:0]`` and leave on
``out_data[3:0]`` while ``test_mode`` is 1. Each lane has one chain on its
ports ``scan_in`` and ``scan_out``, stitched into the chip chains. Shift runs
at 25 MHz.

Resets
------

``rst_n`` is the only chip reset. Its effect per domain:

=============  ==============================================================
domain         reset
=============  ==============================================================
``core_clk``   asserted at once, released on the second ``core_clk`` edge
               after ``rst_n`` rises (two-flop synchronizer)
``adc_clk``    asserted at once, released on the second ``adc_clk`` edge
               after ``rst_n`` rises
``spi_sck``    bit counter and shift register cleared at once while
               ``rst_n`` is low or ``spi_cs_n`` is high, with no synchronizer
=============  ==============================================================

A reset clears every control register, both FIFOs' pointers, the ping
window, the warm count, the CSRs (to their reset values) and the output
registers (``out_valid``, ``out_line_start``, ``out_data`` and ``out_clk`` low,
``irq`` low). It does not clear SRAM contents. The coefficient SRAM must be
loaded again after power-up; the snapshot and filter SRAMs need no clearing
because of the warm rule and the filter's window count.

Minimum lengths:

* ``rst_n`` low for at least 2 ``adc_clk`` periods (261 ns). Assertion is
  asynchronous in every domain, so the length only has to cover the adc_clk
  synchronizer's two stages; no handshake needs clearing clocks.
* ``spi_cs_n`` falls no earlier than 100 ns after ``rst_n`` rises, so that
  the core side of the SPI handshake is out of reset.
* ``spi_cs_n`` high for at least 100 ns between transfers. That high time is
  the SPI domain's own reset, and a transfer that it cuts short is dropped.

A reset needs no clock edge. Every register that it clears is cleared when
``rst_n`` falls, and no reset value depends on a clock running while
``rst_n`` is low. In test mode, where the reset synchronizers pass ``rst_n``
through, the first ``core_clk`` edge after ``rst_n`` rises already starts from
the reset values. A reset also ends a line in progress. Afterwards ``STATUS``
reads window 0, line 0, warm 0 and idle 1, with ``N_LANES`` in bits 6:4.

Edges of ``core_clk`` while ``test_mode`` is 1 are scan capture, not
operation. Every clock gate is open then, including the ones that synthesis
inserts for register enables, so each register behind such a gate loads on
every edge whatever its enable. The state that capture leaves is therefore
not defined (the SPI request and acknowledge toggles can be left out of step,
after which every read returns 0), and the part must be reset with
``test_mode`` at 0 before it is used.

While a domain is in reset, its ports accept nothing: ADC samples are not
captured, SPI transfers are not decoded and ``ping_trig`` is ignored. The
first ``adc_clk`` edge after the adc domain's release may carry a frame sync.

Floorplan
---------

The outline is derived from 52% starting utilization: the standard cells of
both levels plus the twelve SRAMs over the core area. The SRAMs take
0.725 mm2 (nine 256x32 at 416.6 x 118.8 um, three 256x64 at 784.5 x
118.8 um). With the first estimate of 0.70 mm2 of cells the core is about
2.74 mm2, 1,655 um square. From the die edge inward the ring takes 70 um of
seal-ring offset, 70 um of bond pad, the 180 um pad cell and a 35 um core
ring, 355 um a side, so the die is about 2,365 um square. The outline is
fixed from the synthesized areas at RTL freeze: 0.473 mm2 of cells at the top
and 3 x 0.086 mm2 in the lanes give 1.456 mm2, which at 52% is a 1,673 um
square. The core is rounded to 55 steps of 30.24 um (the site and row pitch
together), 1,663.20 um square at 52.6%, and the die is 2,373.60 um square.

=================  =========================================================
region             place and contents
=================  =========================================================
north SRAM row     on the north core edge: filter SRAM 0 (west) and 1 (east),
                   R0, pins down, 40 um gap at the centre for the north
                   pads' signals and ``core_clk``
north channel      about 180 um below that row: ``ctrl`` (west),
                   ``bf_clocks`` and the ping sequencer (centre), ``mf_core``
                   datapath (east)
second SRAM row    below the channel: coefficient SRAM (west) and filter
                   SRAM 2 (east), MX, pins up into the north channel, the
                   middle open as a corridor
bank tower         west: banks 6,7 (MX) / channel S / banks 4,5 (R0), then
                   banks 2,3 (MX) / channel N / banks 0,1 (R0); each 120 um
                   channel holds its banks' address and read registers, the
                   bank write port and reserved room
crossbar hub       a column of about 175 um east of the tower: ``bank_xbar``
                   and ``lane_seq``
lane column        east of the hub, 25 um clear of the east core edge: the
                   lanes stacked, each 570 x 280 um, R0, pins west
south band         about 400 um: ``adc_front`` A (south-west), ``adc_front``
                   B and ``snap_write`` (south), ``env_out`` (south-east)
=================  =========================================================

SRAMs block Metal1 to Metal4 and are never turned by 90 degrees, because their
supply pins run upright on Metal4. Channels between facing SRAMs are at least
100 um. Both bank channels stay at or below 40% utilization and every region
has spare cells, for the failed-element mask that is planned as a late change
at the bank write port.

Every SRAM input, every lane input and every gate that a lane output drives
gets an antenna diode (``sg13g2_antennanp``) beside it before global routing.
The router's antenna check sees neither the lane's wires nor the SRAM's own
wire from a pin to its gates, which takes up to 41% of the kit's ratio of 200,
so a routed Metal2 stub at such a pin could break the rule in the GDS. An SRAM
input tied by a tie cell within 20 um is protected by that cell's diffusion.
The GDS antenna check (``make antennas-gds``) counts each layer's metal until
diffusion joins the net at that layer or below.

Power grid and IR drop
----------------------

The core ring is on TopMetal1 and TopMetal2 and joins every core supply pad.
Standard cells have Metal1 rails, Metal5 straps (horizontal) cross the
SRAMs' Metal4 supply pins and the rows, TopMetal1 straps run vertical and
TopMetal2 horizontal. Over the rows a 1.6 um Metal5 strap lies on a rail of
its own net, a VDD and a VSS strap side by side every 16 rows (60.48 um), and
joins the rail and the TopMetal1 straps through the via stacks under them. Each lane has Metal1 rails, Metal5 straps and TopMetal1
straps as its supply pins, joined from the top's TopMetal2. The 3% static
drop is shared because the drops of the two levels add: 2.0% for
``simcoe_bf`` (pads to every cell and to the lane pins) and 1.0% for
``bf_lane`` (its pins to its cells).

Timing budget
-------------

* SRAM clock to DOUT is 5.19 ns (256x32) and 5.22 ns (256x64) at the slow
  corner. Of the 7.518 ns period, 0.226 ns is uncertainty, so a read register
  at the DOUT pins has about 1.5 ns for setup, wire and skew. The SRAM clock
  pins must not be late against their read registers.
* Bank read register to a ``bf_lane`` input pin: at most 70% of the period
  (5.26 ns). The lane's input buffer and operand register get the other 30%.
* Placed timing at the slow corner, with scan flops, clock gates, derates and
  uncertainty, must be within 5% of the period (WNS no worse than -0.376 ns)
  before routing starts.

The lane-bank loop has four one-cycle stages, each launched and captured on a
different clock branch:

=====  =================================  ==================  ==================
stage  path                               launch              capture
=====  =================================  ==================  ==================
1      lane address issue to bank         lane registers      free branch
       address register                   (lane branch)
2      bank address register to SRAM      free branch         SRAM clock pin
                                                              (free branch)
3      SRAM to bank read register         SRAM clock pin      sequencer branch
4      bank read register to lane         sequencer branch    lane registers
       operand register
=====  =================================  ==================  ==================

Around the loop the four clock skews add up to zero, so the branch latencies
only move slack from one stage to the next. Stage 3 needs the most time (the
SRAM's 5.19 ns access), so the SRAM clock is early and the read registers
late: in the clock tree of route run 1 the SRAMs were clocked at 1.7 to
2.0 ns and the read registers at 4.2 to 4.9 ns, which left stage 3 about
2.2 ns of slack. Stages 1 and 4 both cross the hub and pay the difference.
We set the lanes' clock so that stages 1 and 4 have even slack: each lane's
clock net is buffered along its wire, and delay cells behind its root gate
move its registers (lane pin plus the lane's own 0.8 to 0.9 ns of insertion)
to the middle between the address and the read registers. Stage 2 keeps its
2 ns of slack because the SRAM clock must stay ahead of the read registers.

* ``out_data``, ``out_line_start`` and ``out_valid`` change one core cycle
  after the edge that raises ``out_clk``. At the pins the data then changes
  about 7.5 ns after ``out_clk`` rises, against 2 ns of hold (the -2 ns
  budget) and about 10 ns of setup margin against the 12 ns budget.

Two timing exceptions of functional mode lie inside one clock, and each rests
on a check of its own:

* The output bus is timed with a multicycle of three ``core_clk`` periods for
  setup, and hold goes back to the edge before. The chip testbench's output
  monitor checks in every run that the bus changes exactly one core period
  after ``out_clk`` rises, never with it.
* Hold is not checked at the scan data pins (every SCD pin and each lane's
  ``scan_in``). With ``test_mode`` at 0 the scan enable AND gives 0 at every
  SCE pin, so no scan data pin is captured. The floorplan check fails any SCE
  pin, lane ``scan_en`` pin or lane ``scan_in`` gate that does not hang on
  that gate, and ``make scan-en-func`` runs the routed netlist with
  ``scan_en`` at 1 against the model. Shift times these hops with hold.

Size
----

First estimates in logic cells without buffers: ``bf_lane`` 3,750; the top
without lanes 17,000 (``adc_front`` 4,500, ``snap_write`` 1,000, banks 800,
crossbar 1,200, sequencer 600, ``mf_core`` 4,000, ``env_out`` 1,500, ``ctrl``
3,000, clocks 400). With four lanes the chip is about 32,000 cells.
``N_LANES`` is set from the first synthesis to come nearest 32,000 within 3
to 5.

The first synthesis gave about 6,000 logic cells a lane (Booth multipliers)
and about 21,000 for the top without lanes, both well over the estimates.
Three lanes give the total nearest 32,000, so ``N_LANES`` is 3 and the
planned sizes are corrected to these counts (figures and runs in the run
table). A lane's cells then need 570 x 280 um at about 57%, and three such
lanes fill the lane column. A line takes 2,048 cycles of rounds, which still
fits the 2,216.7 available.

Failed-element mask (late change)
---------------------------------

The failed-element mask is the late change of the requirements and comes as
an ECO on the routed chip. The frozen design does not have it.

The host marks a dead element by setting its bit in the 64-bit mask
(``ELEMENT_MASK`` in :doc:`interface`). Every later bank write of that
element then stores zero for both ``I'`` and ``Q'``. The mask acts after
shading, at the bank write port beside the snapshot SRAMs, and changes
nothing before it. A masked element is still captured, shaded and written in
its own slot, and elements 31 and 63 still complete their sample, so the warm
count, the ping window and the line timing are the same as without a mask.
A shading weight of 0 stores the same zero word, which is the nearest a host
can get on the frozen design.

Write port stage
~~~~~~~~~~~~~~~~

Bank ``j`` holds elements ``j``, ``j + 8`` and so on to ``j + 56``, element
``e`` in address rows ``{e[5:3], m}``. The write port therefore knows the
element of every write from its bank and the top three address bits:
``e = 8 * wr_addr[7:5] + j``. The mask is applied in three steps:

* At edge 1 of the write, where the bank address register takes the write
  address and word, a one-bit register beside it takes the mask bit of
  element ``8 * wr_addr[7:5] + j``.
* Between that register stage and the SRAM's data pins, the word is forced to
  0 while that bit is set.
* The SRAM stores the word at edge 2, as before.

The stored word is ``{sext16(I'), sext16(Q')}`` for an element whose bit is
clear and 0 for one whose bit is set.

================  ==================  ====  ==========================  =====
register          place               bits  clock                       reset
================  ==================  ====  ==========================  =====
``element_mask``  ``ctrl``            64    free ``core_clk``, one      0
                                            enable gate a word
``access_mask``   each ``snap_bank``  1     gate of the bank's write    none
                                            word
================  ==================  ====  ==========================  =====

``access_mask`` needs no reset because it is loaded with every write and the
SRAM is written with nothing else.

When a write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~

``element_mask`` changes once the SPI write has passed its synchronizer, on
the ``core_clk`` edge that :doc:`interface` gives. A bank write uses the new
bit if its edge 1 comes after the edge that changed the register, and the
old bit if its edge 1 is that edge or an earlier one.

Cycles below are ``adc_clk`` cycles counted on bus A as the reference model
counts them: the sample of cycle ``c`` is on the bus during that cycle and is
taken at the edge that ends it. A group's completion is the cycle of its
last phase-3 sample on either bus (element 31 or 63).

Element ``e``'s word of group ``g`` is written some cycles after the edge
that takes its ``x3`` sample. The sample passes two ``adc_clk`` registers,
the clock-crossing FIFO and the shading pipeline. There it waits for the
other bus's word, and for the coefficient SRAM while the lanes fetch their
slopes or SPI uses it, and it may wait one cycle for a bank that a lane
reads. The delay from that edge to edge 1 of the bank write, in cycles:

=============================  =====  ==================================================
case                           delay  source
=============================  =====  ==================================================
shortest                       2.52   two ``adc_clk`` periods and about nine
                                      ``core_clk`` periods
longest in the testbench runs  3.56   seven runs of the chip testbench on the RTL,
                                      21,946 writes, lines running, bus skew 0, +15
                                      and -15
bound at ``N_LANES`` = 3       6.8    the 64 words of both phase-3 frames at 8
                                      ``core_clk`` cycles each (one of them a bank
                                      wait), every slope fetch (9 of every 64 cycles)
                                      and two SPI accesses, all added
=============================  =====  ==================================================

The words of the last elements of a frame are therefore written in the
first cycles of the next frame, which is phase 0 of group ``g + 1``, and the
others during the phase-3 frame itself. For whole groups this gives the
following rule:

* A mask write whose 56th rising ``spi_sck`` edge falls more than 8 cycles
  after group ``g - 1``'s completion and more than 4 cycles before the first
  phase-3 sample of group ``g`` on either bus applies to every element from
  group ``g`` on and to no group before it. The register then changes at
  least 8 cycles after the edge that took the last sample of ``g - 1``,
  which is after that sample's bank write, and at least 7 cycles before the
  first word of ``g`` is written.
* A write that comes closer to a phase-3 frame, or inside one, splits that
  group. Elements whose bank write comes after the register change take the
  new bit and the others the old one. Which elements fall on which side is
  not specified.

The guards are the 4 and 8 cycles that the reference model already keeps
between a trigger and a group's completion, and the model refuses mask
writes inside them. A write transfer at 20 MHz lasts about 22 ``adc_clk``
cycles, so the two words of the mask can both be written between two
phase-3 frames, for example with their 56th edges on element 16 of frame
phases 1 and 2 when the buses are not skewed.

What the lines see
~~~~~~~~~~~~~~~~~~

The banks keep the last 32 samples, and a mask change alters only the words
written after it. Let a change take effect from group ``g0``. Line ``m``
reads element ``e``'s word of sample ``m - d``, where ``d`` is the coarse
delay of ``e`` in that beam (0 to 30). Then:

* A line in progress when the register changes is not affected. It reads
  samples up to ``m``, and the first write after the change is of sample
  ``m + 1`` or later.
* A newly masked element drops out beam by beam. Line ``m`` reads zero for it
  in every beam with ``m - d >= g0`` and the old word in the others, so lines
  ``g0`` to ``g0 + 29`` mix both, and from line ``g0 + 30`` on every beam
  reads zero for it.
* A newly unmasked element comes back the same way. Its zero words stay in
  the bank until they are overwritten, and from line ``g0 + 30`` on no beam
  reads one.
* The matched filter sums the last 16 lines of a window, so the output bytes
  depend on the new mask alone from line ``g0 + 45`` on.

Reset, clocks and test
~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` clears ``element_mask`` at once with the core reset, so no element
is masked after a reset and the host writes the mask again. A write whose
56th edge came before ``rst_n`` fell is cleared or lost, whether or not its
core update had happened, and a transfer that ``rst_n`` overlaps writes
nothing unless every edge of it comes after ``rst_n`` rises. The SPI side's
reset and each overlap are given in :doc:`interface`, section
"Failed-element mask (late change)".

Words written as zero before a reset stay in the banks like every other
word, and the warm rule keeps lines from reading them. The first line after
a reset reads samples 1 to 31 at the earliest, so a mask that takes effect
from group 1 or earlier is in force for every line after the reset.

Both registers sit on always-running branches, the free core clock and the
gate of the bank write port, so the mask can be written in idle with the
window closed, and it applies to the captured samples in and out of a
window. Neither adds an idle load worth counting, because the words are
clocked only when written and ``access_mask`` only with a bank write.

In test mode the 72 new registers (64 in ``ctrl`` and one per bank) are scan
flops on the chip chains, so shift loads and unloads them like every other
register. The enable gates of ``element_mask`` have their test enable on
``test_mode`` like the gates that synthesis infers. The four chains stay
equal within one flop, at 1,620, 1,620, 1,619 and 1,619 flops (chains 0 to
3), each 18 longer than on the frozen design.

Capture tests the 8:1 selection into ``access_mask``. The 224 zeroing gates
drive only SRAM data pins, which no scan flop observes, so scan does not
test them. They count as untestable in scan fault coverage, and the masked
testbench runs on the RTL and the ECO netlist are their test. A scan test
leaves an arbitrary mask, so the part is reset after it.
