Simcoe-BF interface
===================

This is what a host, a board and a testbench see of Simcoe-BF: its pads, the
timing at those pads, the SPI protocol, the registers and the output line
format. The data path that produces the output bytes is defined in
:doc:`specification`.

Pads
----

64 pads: 18 on the west side, 19 on the south, 16 on the east and 11 on the
north, which keeps the previous part's board pinout. Each side has one
``sg13g2_IOPadVdd``, ``IOPadVss``, ``IOPadIOVdd`` and ``IOPadIOVss`` at its
middle, and the signal pads follow the table's order. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

======  ====================  =====  ====================================================
side    port                  dir    function
======  ====================  =====  ====================================================
west    ``adc_a_data[11:0]``  in     bus A sample, elements 0 to 31, two's complement
west    ``adc_clk``           in     ADC clock, 7.68 MHz
west    ``adc_a_fsync``       in     high with element 0's sample on bus A
south   ``adc_b_data[11:0]``  in     bus B sample, elements 32 to 63; bits 3:0 are the
                                     scan inputs of chains 0 to 3 in test mode
south   ``adc_b_fsync``       in     high with element 32's sample on bus B
south   ``test_mode``         in     0 in operation; 1 for scan test
south   ``scan_en``           in     scan shift enable, read only when ``test_mode`` is 1
east    ``out_data[7:0]``     out    log envelope byte; bits 3:0 are the scan outputs of
                                     chains 0 to 3 in test mode
east    ``out_clk``           out    ``core_clk`` / 4, runs while a window is open or
                                     its last line drains
east    ``out_line_start``    out    high with beam 0's byte of a line
east    ``out_valid``         out    high when ``out_data`` holds a byte
east    ``irq``               out    interrupt, active high, level
north   ``spi_sck``           in     SPI clock, at most 20 MHz, low when idle
north   ``spi_cs_n``          in     SPI select, active low
north   ``spi_mosi``          in     SPI data in
north   ``spi_miso``          out    SPI data out
north   ``core_clk``          in     core clock, 133 MHz
north   ``rst_n``             in     chip reset, active low, asynchronous
north   ``ping_trig``         in     ping trigger, rising edge, asynchronous
======  ====================  =====  ====================================================

Pad timing
----------

All budgets are at the pads, in functional mode, with 10 pF on every output.

====================================================  ================  ======  ======
ports                                                 reference         min     max
====================================================  ================  ======  ======
``adc_a_*``, ``adc_b_*``                              ``adc_clk`` rise  5 ns    55 ns
``spi_cs_n``, ``spi_mosi``                            ``spi_sck`` rise  0 ns    22 ns
``spi_miso``                                          ``spi_sck`` rise  0 ns    20 ns
``out_data``, ``out_line_start``, ``out_valid``       ``out_clk`` rise  -2 ns   12 ns
====================================================  ================  ======  ======

The chip samples ADC data and frame syncs on the rising edge of ``adc_clk``;
the input budget means the ADC changes them between 5 and 55 ns after the
previous rising edge. The host samples the output bus on the rising edge of
``out_clk``. ``out_data``, ``out_line_start`` and ``out_valid`` change about
7.5 ns after ``out_clk`` rises and stay for one ``out_clk`` period.
``rst_n`` and ``ping_trig`` are asynchronous; ``ping_trig`` must stay high and
then low for at least 2 ``core_clk`` periods each. After ``rst_n`` rises, a
rising edge of ``ping_trig`` counts from 4 ``core_clk`` periods (30.1 ns)
on. The synchronizer must first see the pin low after reset, so a pin that
is high when the core reset ends (or rises earlier than that) is not a
trigger until it has been low again. ``irq`` comes straight
from a ``core_clk`` register and is asynchronous to the host.

Output lines
------------

A range line is 96 bytes, beam 0 first. Bytes leave one per ``out_clk``
period while the output FIFO holds any. ``out_valid`` is high for each byte,
``out_line_start`` is high with beam 0's byte only, and both are low between
bytes. ``out_data`` is 0 while ``out_valid`` is low. Bytes of one line may be
separated by gaps of whole ``out_clk`` periods, and lines follow each other
in sample order. ``out_clk`` stops low when the part goes idle, after the last
byte of a window and at least one further ``out_clk`` period with
``out_valid`` low.

SPI
---

SPI mode 0: ``spi_sck`` is low while ``spi_cs_n`` is high, the chip samples
``spi_mosi`` on rising edges, and ``spi_miso`` changes right after rising
edges, so the host samples each MISO bit on the next rising edge, a whole
period later. A transfer is 56 bits, most significant first:

=========  ======  ============================================================
bits       count   content
=========  ======  ============================================================
55         1       1 for a write, 0 for a read
54:50      5       zero
49:40      10      word address
39:32      8       turnaround; MOSI ignored
31:0       32      write data on MOSI, or read data on MISO
=========  ======  ============================================================

The read word is driven on MISO from the rising edge that samples bit 32 of
MOSI, so the host samples read bit 31 on the rising edge of transfer bit 31,
and so on to bit 0 on the last rising edge. MISO is 0 outside the data
field. The turnaround gives the core 8 SCK periods to fetch the word.

The core takes the word for a read as the register stands after the second
or third ``core_clk`` rising edge that follows the 16th rising edge of
``spi_sck``, which samples the last address bit. The host may hold
``spi_sck`` low between any two rising edges of a transfer for as long as it
needs, and can so place that edge to read a status bit in a chosen core cycle.

A write takes effect within 8 ``core_clk`` cycles after the 56th rising edge.
A transfer cut short by ``spi_cs_n`` rising is dropped. ``spi_cs_n`` must stay
high at least 100 ns between transfers, and the first rising edge of
``spi_sck`` comes at least 25 ns after ``spi_cs_n`` falls.

Registers
---------

Word addresses; unlisted addresses read 0 and ignore writes. Bits outside the
listed fields read 0 and ignore writes, except in COEF (below).

=================  ============  =====  ==========  =========================================
address            name          type   reset       fields
=================  ============  =====  ==========  =========================================
0x000              ID            RO     0x5BF00001  part and revision
0x001              CONTROL       RW     0x00000004  [0] ping (write 1 opens a window,
                                                    reads 0); [1] stop (write 1 closes
                                                    the window, reads 0); [2] trig_enable
0x002              PING_RANGES   RW     0x00000040  [15:0] lines per window
0x003              STATUS        RO     0x08+N      [0] window open; [1] line in progress
                                                    or draining; [2] warm; [3] idle (root
                                                    gates closed); [6:4] ``N_LANES``
                                                    (reset value 0x08 with N = ``N_LANES``
                                                    in [6:4], 0x38 for three lanes)
0x004              IRQ_STATUS    W1C    0           [0] done; [1] overrun;
                                                    [2] frame fault A; [3] frame fault B;
                                                    [4] FIFO overflow A; [5] FIFO overflow B;
                                                    [6] trig_ignored
0x005              IRQ_ENABLE    RW     0           same bits as IRQ_STATUS
0x006              PERF_RANGE    RO     0           [15:0] cycles of the last line, from its
                                                    start to its last byte in the output FIFO
0x007              PERF_LATENCY  RO     0           [7:0] cycles from lane 0's first address
                                                    issue to its first accumulator update,
                                                    in the last line
0x008              LINE_COUNT    RO     0           [15:0] lines output since reset,
                                                    counted when the line's last byte is
                                                    put on out_data (wraps)
0x00A to 0x00B     ELEMENT_MASK  RW     0           late change only: word ``k`` at 0x00A + k,
                                                    [j] masks element 32k + j (see
                                                    "Failed-element mask" below)
0x010 to 0x01F     CHIRP_TAP     RW     0           tap ``k`` at 0x010 + k: [27:16] I,
                                                    [11:0] Q, 12-bit signed
0x100 to 0x1FF     COEF          RW     (SRAM)      coefficient SRAM word ``w`` = address
                                                    - 0x100
=================  ============  =====  ==========  =========================================

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. A write of 1 to
an ``IRQ_STATUS`` bit clears it; if the same cycle sets it again, it stays
set.

Coefficient words (bits 31:16 read back as written and are not used):

=============  ===============================================================
word           content
=============  ===============================================================
0 to 63        shading weight of element ``w``, [15:0] unsigned
64 to 159      slope of beam ``w - 64``, [15:0] signed, 2^-16 sample/element
160 to 255     not used by the data path; read and write like the others
=============  ===============================================================

The coefficient SRAM is not cleared by reset. The host loads words 0 to 159
after power-up.

Requests that meet
------------------

=======================================  =====================================
case                                     outcome
=======================================  =====================================
SPI write to a coefficient word while    The sample or beam uses the whole old
the data path reads it                   or the whole new word; which one is
                                         free. Load coefficients with the
                                         window closed for defined lines.
SPI write to a chirp tap while a line    The line's beams may use old taps and
is in the filter                         new ones, each beam one or the other
                                         per tap; which is free.
SPI write to PING_RANGES while a         The open window uses the new value
window is open                           from the next line that starts; if
                                         the window has already started as
                                         many lines, it closes.
CONTROL.ping and ``ping_trig`` in the    One trigger.
same cycle
CONTROL.ping and CONTROL.stop in one     stop wins: the window is closed after
write                                    the write. If the window was closed,
                                         the write opens none and sets no
                                         flag. If it was open, the ping is an
                                         ignored trigger and sets
                                         ``trig_ignored``.
IRQ_STATUS write-1 and a new event on    The bit stays set.
the same bit in one cycle
Trigger while the window is open         Ignored; ``trig_ignored`` set.
Trigger while the last line drains       A new window opens; the draining
                                         line is unchanged.
Capture write and a lane read on one     The lane read goes first; the write
bank in one cycle                        waits for the bank's next free cycle.
=======================================  =====================================

Failed-element mask (late change)
---------------------------------

``ELEMENT_MASK`` belongs to the late change and exists only on the ECO
netlist. On the frozen design 0x00A and 0x00B are unlisted addresses.

A set bit makes every later bank write of its element store zero for I and
Q (the data path side is in :doc:`specification`, section "Failed-element
mask (late change)"). Bank ``j`` holds the elements of bits ``j``, ``j + 8``,
``j + 16`` and ``j + 24`` of both words, so bits 0 to 7 of either word cover
the eight banks. Every bit is used and reads back as written. Both words are
0 after a reset, so no element is masked.

Timing
~~~~~~

A write changes its word on the third or fourth ``core_clk`` rising edge
after the 56th rising edge of ``spi_sck``, as the write synchronizer
resolves, which is within the 8 cycles allowed for every write. From which
bank write and which sample the new value applies is given in the
specification's section on the mask.

A read returns the word as last written. A read in the transfer after a
write returns the new value, because the write lands at most four
``core_clk`` cycles (30.1 ns) after its 56th edge and the read's address is
complete only on the 16th edge of the next transfer.

The two words are separate transfers, and between them the mask is part old
and part new. A host that wants both to apply from one group writes them
between the same two phase-3 frames.

A transfer cut short by ``spi_cs_n`` rising is dropped and changes no word.

Reset
~~~~~

The SPI side has no reset synchronizer. While ``rst_n`` is low, its bit
counter, shift register and held write request are cleared. Once ``rst_n``
has risen with ``spi_cs_n`` low, the counter counts rising ``spi_sck`` edges
from zero again, and a write is decoded only on the 56th edge counted this
way. Both words are cleared with the core reset and stay 0 until it ends.
The earliest access after a reset is a transfer whose ``spi_cs_n`` falls at
least 100 ns after ``rst_n`` rises, as the specification's section "Resets"
asks.

A mask write and a reset can overlap as follows:

==============================================  ====================================
overlap                                         outcome
==============================================  ====================================
the whole transfer within ``rst_n`` low         not decoded, both words 0
the 56th edge within ``rst_n`` low              not decoded, both words 0
the 56th edge before ``rst_n`` falls            cleared, or lost if the core had not
                                                taken it, both words 0
``rst_n`` low between two edges, the rest of    not decoded, because fewer than 56
the transfer after it                           edges follow, both words 0. With 16
                                                or more, the rest may be taken as a
                                                read, which changes no register and
                                                may drive ``spi_miso``
``spi_cs_n`` falling while ``rst_n`` is low,    decoded and written like any other
every edge at least 100 ns after ``rst_n``      transfer
rises
==============================================  ====================================

The last row breaks the 100 ns rule for ``spi_cs_n``, and its outcome holds
only with the first edge at least 100 ns after ``rst_n`` rises. A first edge
closer to the reset is outside the specification.

Mask requests that meet
~~~~~~~~~~~~~~~~~~~~~~~

=======================================  =====================================
case                                     outcome
=======================================  =====================================
ELEMENT_MASK write while a bank write    The word is stored with the old or
of an element whose bit changes          the new bit by the edge rule of the
                                         specification. For a write whose 56th
                                         edge falls inside a phase-3 frame or
                                         its guard, which one is free.
ELEMENT_MASK write while a line is in    The line is unchanged.
progress
ELEMENT_MASK write and ``rst_n``         As in the table under "Reset":
                                         the word is 0 after the reset unless
                                         every edge of the transfer comes
                                         after ``rst_n`` rises.
ELEMENT_MASK bit and a shading weight    The stored word is 0.
of 0 on one element
Masked element 31 or 63                  Its zero word still completes the
                                         sample.
=======================================  =====================================
