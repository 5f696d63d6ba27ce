Failed-element mask ECO
=======================

The failed-element mask goes into the routed chip with the die, the pads
and the twelve SRAMs where they are. The frozen RTL, scripts and database
stay as they are, so make still rebuilds the frozen design. The RTL, model
and testbench change is a patch in ``eco/`` that make applies to a copy, and
the layout change is a script on a copy of the routed database, signed off
under its own configuration. What the mask does is specified in the
specification's section "Failed-element mask (late change)" and the
registers in the interface's section of the same name. The figures below
come from route run 1, the routed chip of record.

Design
------

Two 32-bit words in ``ctrl`` hold the mask. Their 64 outputs run as static
nets to the bank tower, eight to each bank. At each bank an 8:1 mux picks the
bit of the element being written with ``wr_addr[7:5]``, a one-bit register
takes it at the write's address register edge, and one gate per data net
zeroes the word between that register and the SRAM's data pins.

We keep the words in ``ctrl`` with the other CSRs, on the always-clocked
branch that design review row R4 asks for. Read-back then stays inside
``ctrl``, and the only long new nets are the 64 static mask bits. Words
placed in the bank channels instead would need the SPI word and two strobes
brought down (34 nets) and the read-back brought up (64 nets).

The selection uses the element index that the write port already has, and
the zeroing sits after the address register stage. The path of the write
word into that stage, which synthesis and repair have closed, is not
touched.

RTL patch
---------

====================  ==========================================================
module                change
====================  ==========================================================
``ctrl``              new output ``element_mask[63:0]``. Registers of the same
                      name, reset to 0, load ``write_data`` on ``csr_write`` at
                      0x00A (bits 31:0) and 0x00B (bits 63:32). ``csr_value``
                      returns them at the same addresses.
``snap_bank``         new input ``element_mask[7:0]``, bit ``k`` for element
                      ``8k + j``. Register ``access_mask`` loads
                      ``element_mask[wr_addr[7:5]]`` with ``access_data``.
                      ``sram_wdata`` is 0 when ``access_mask`` is set and
                      ``access_data`` otherwise, and drives the SRAM's
                      ``wdata``.
``simcoe_bf``         net ``element_mask[63:0]`` from ``u_ctrl``. Bank ``j``
                      takes ``{element_mask[56 + j], element_mask[48 + j], ...,
                      element_mask[j]}``.
everything else       unchanged, ``snap_write`` and ``spi_slave`` included
====================  ==========================================================

The integration notes' tables for ``ctrl`` and ``snap_bank`` get the two new
ports with the patch. New instances in the layout carry the names that
synthesis of the patched RTL gives its registers (for example
``u_ctrl.element_mask[5]$_DFFE_PN0P_`` and
``g_bank[3].u_bank.access_mask$_DFFE_PP_``), so that equivalence pairs them
by name.

Cells
-----

The count is an estimate. The zeroing gate is ``sg13g2_nor2b_1``
(``Y = !A & B_N``), with ``access_mask`` on ``A`` and the data on ``B_N``,
so it needs no inverter. Each bank has 28 data nets, not 32, because
synthesis merged the flops of the sign copies (bits 15:13 and 31:29 each
come from one flop), and the gate goes on the net, so one gate serves all
pins of a merged flop.

===================================  ======  ========  =========  ======
kind                                 ctrl    per bank  mask nets  total
===================================  ======  ========  =========  ======
``sg13g2_sdfrbpq_1`` (scan flop)     64      1                    72
``sg13g2_tiehi`` (reset pin)                 1                    8
``sg13g2_slgcp_1`` (enable gate)     2                            2
``sg13g2_buf_8`` (gated clock)       2                            2
``sg13g2_mux4_1``                            2                    16
``sg13g2_mux2_1``                    32      1                    40
``sg13g2_nor2b_1``                           28                   224
``sg13g2_dlygate4sd3_1`` (hold)              1                    8
``sg13g2_a21o_1`` (read-back)        32                           32
decode gates                         10                           10
buffers and repeaters                6       3         100        130
total                                148     37        100        544
===================================  ======  ========  =========  ======

That is about 10,300 um2, 0.37% of the 1,663.20 um core. Each channel takes
about 2,000 um2 of its 61,400 um2 of reserved room, which brings the channel
from 21.7% (channel N) and 22.8% (channel S) to about 24% and 25%, under the
40% that the floorplan allows. The 100 repeaters on the mask nets are a
guess for nets of 300 to 1,300 um and depend on the routes. Hold repair of
the new scan hops can add delay cells that the table does not count.

Placement
---------

Both channels are 120 um high and 853 um wide (the tower's width). Their
middle 60%, 72 um high, is blocked for placement as the reserved room, and
in route run 1 it holds no cell, not even fill. It does carry routes: 224
nets in channel N and 325 in channel S, on about a tenth of the Metal2 and
Metal3 tracks (Metal3 in channel S 18%) and nothing on Metal1.

The rows and the supply rails run on under the blockage. In the routed
database of route run 7 each middle is crossed by 20 rows (18 whole and one
cut at either edge) over the tower's full width, and by 19 Metal1 rails, VDD
and VSS in turn, which via stacks tie through Metal5 to the TopMetal1 straps
(219 stacks in channel S, 218 in channel N). One VDD and one VSS Metal5 strap
of the grid over the rows run along each middle. Removing the blockage
therefore leaves sites and supply in place, and the ECO adds neither rows nor
rails.

=====================================  ==============================================
cells                                  place
=====================================  ==============================================
zeroing gates of banks 0, 1            channel N, top rows of the middle
zeroing gates of banks 2, 3            channel N, bottom rows of the middle
zeroing gates of banks 4, 5            channel S, top rows of the middle
zeroing gates of banks 6, 7            channel S, bottom rows of the middle
``access_mask``, its 8:1 mux and       the same rows, at the middle of the bank's
fan-out buffers                        pin span
mask words, enable gates, decode       ``ctrl``, next to the SPI word registers and
and read-back                          the read word (die x 450 to 750 um, y 1,470
                                       to 1,780 um), in rows now taken by fill and
                                       decap
repeaters of the mask nets             the west corridor and the channel middles
=====================================  ==============================================

Each zeroing gate stands opposite the data pins that it drives, so that the
net from the gate to the pins stays short.

Fill and decap cover 43% of the area above the tower and 61% of the north
channel's west part, where ``ctrl``'s registers are. The ECO removes fill
and decap only in the rows that it uses and fills again afterwards.

Every region, both channels and ``ctrl`` included, keeps its spare group
(two flops, two NAND2, two NOR2, two inverters and a mux, inputs tied). The
channel groups sit in the band at the lower row of SRAM pins, beside the
write port. The ECO does not use them, because it needs scan flops and one
group holds a quarter of what one bank needs. They stay for metal-only fixes
after the ECO.

Nets with new loads
-------------------

==========================================  =============================================
net                                         new load
==========================================  =============================================
``u_ctrl.u_spi.write_data[31:0]``           two flop D pins per bit (both words)
``write_addr[9:0]``, ``write_sync``,        write decode (about six gates)
``write_seen`` in ``ctrl``
``read_addr[9:0]``                          read decode, and ``read_addr[0]`` to the 32
                                            read-back muxes through a buffer
D nets of ``read_data[31:0]``               cut: the old driver now feeds an ``a21o``
                                            that drives D
a free ``core_clk`` leaf in ``ctrl``        two enable gates
``test_mode``                               test enable of the two gates
``core_rst_n`` in ``ctrl``                  64 reset pins, through a ``buf_8`` of their
                                            own at the root of ``ctrl``'s branch
``scan_en``                                 72 scan enable pins
``bank_wr_addr[7:5]`` at each bank          five select pins per bank (``[5]`` and
                                            ``[6]`` two each, ``[7]`` one)
gated clock of each bank's write word       one flop (``access_mask``)
the 224 data nets into the SRAM data pins   cut at the pins: the gate takes the net and
                                            drives the pins
78 scan hops                                72 cut to insert the new flops, six to move
                                            two runs of flops between chains
==========================================  =============================================

The lane read addresses (``bank_rd_addr``), which carry the failing
lane-to-bank paths, get no new load.

Buffers beside frozen pins
--------------------------

The layout script adds ``buf_4`` cells on frozen nets in four cases, each
beside the pin it serves, with the pin on a short net of its own (the
buffers are in the cell count; mask ECO run 4 added 80):

* a frozen net that gains a load and drives an SRAM input pin (mask ECO
  run 2: the coefficient SRAM's ``A_DIN[27]`` over its slew limit);
* an SRAM output whose net carries over 48 fF at the start, three quarters
  of the pin's 64 fF, since the incremental router reroutes frozen nets
  that it passes (mask ECO run 3: bank 1's ``A_DOUT[17]`` from 52.5 to
  66.5 fF); the read paths from the SRAMs have over 1.2 ns of setup slack;
* a weak driver (size 1 or 2) over 40 fF on the worst path to a frozen
  endpoint with under 0.35 ns of setup slack at the start (mask ECO run 3:
  ``u_snap_write.partial_high[17]`` lost 0.30 ns);
* an SRAM input whose slew at the start is over 0.45 ns, three quarters of
  the pins' 0.595 ns, with over 0.3 ns of setup slack, where its net is not
  otherwise changed (mask ECO run 8: bank 4's ``A_ADDR[5]`` went from 0.544
  to 0.62 ns once the change's wires passed its net). The buffer then stands
  between the frozen net and the pin.

The last three lists come from the start's own extraction at the slow
corner in mode func, in the script's first step. A pin on them gets its
buffer only where its net passes within 150 um of a new cell's target,
because the incremental router routes frozen nets again only near the
change (mask ECO run 11: 99% of the 624 frozen nets that it routed again
with their pins unchanged had a new cell within 148 um of their pins).

Two more rules cover the new cells. A new gate of the smallest drive whose
loads stand more than 100 um from it once placed drives them through a
``buf_4`` beside it, because its routed wire can be much longer than its
placement suggests (mask ECO run 7: a ``nor4_1`` below the coefficient SRAM
drove a mask word gate's enable above it over 119 fF of wire, 3.5 ns of
slew against 2.507 ns). Where every buffered copy of a frozen source already
has eight loads, the new tap takes over one frozen load, the nearest to the
new loads of those with at least 1 ns of setup slack at the start, so that
the source keeps eight (mask ECO run 7: ``u_ctrl.u_spi.write_data[21]``
drove nine).

The start routes clean, so a router violation on a frozen net after the
incremental route is on a net that the router took up and routed again on
its own. Such nets lose their wires and are routed once more, at most twice
(mask ECO run 8: bank 7's ``A_ADDR[7]`` net left on the SRAM's Metal4
supply pins, four shorts). A new register with no compact clock leaf
within 200 um hangs on a ``buf_8`` that the nearest compact leaf with a
free slot drives from beside its sink nearest the register (mask ECO run 2:
350 ps of clock slew on ``g_bank[5].u_bank.access_mask`` on a long leaf).
Where the register is more than 200 um from that buffer, a second ``buf_8``
beside the register drives its clock pin (mask ECO run 13: 229 ps at the
typical corner at the end of a 345 um wire from the tap).
Only leaves are routed again, because a clock net above the leaves that is
routed again moves the clock of every register below it (mask ECO run 11:
a twin of a leaf driver brought bank 7's ``access_data`` registers 0.145 ns
earlier at the fast corner). A twin of the nearest leaf's driver is left for
a register with no such leaf.

Timing at the bank write port
-----------------------------

We read the func-mode sign-off timing of route run 1 at the slow corner
(setup) and the fast corner (hold). Its setup report lists the worst paths
of each path group, and none ends in a bank's write word. The per-endpoint
table that the same run writes beside it gives every endpoint's worst slack,
and the figures below come from there. Slacks are in ns.

====  ==============  ==================  ================  ===================
bank  write word D    write word to SRAM  SRAM data pins,   write gate enable
      (setup)         data pins (setup)   hold, fast        (setup)
====  ==============  ==================  ================  ===================
0     3.402           4.359               0.037             -0.433
1     2.662           6.127               0.034             -0.256
2     3.339           4.429               0.050             0.013
3     2.683           6.031               0.021             0.870
4     3.489           4.474               0.047             0.738
5     2.556           4.412               0.022             0.540
6     3.342           4.386               0.057             1.185
7     2.564           4.270               0.037             1.016
====  ==============  ==================  ================  ===================

The write word's worst path (bank 5, bit 10) starts at ``shaded_q[10]`` in
``snap_write``. Its hold at the fast corner is 0.191 ns at worst. The SRAM
data pins are short of hold without help: of the 224 data nets, 171 pass a
hold delay cell (``sg13g2_dlygate4sd3_1``), 15 a buffer and 38 go straight
from the flop. The write gate enable comes from ``bank_busy`` in
``lane_seq``, and banks 0 and 1 already miss it by 0.433 and 0.256 ns.

In ``ctrl`` the read word has 0.672 ns (from ``read_addr`` through the read
mux, one-period bound), reset recovery 0.320 ns and the CSR data inputs
4.767 ns.

The new paths, estimated from these figures, not timed:

==========================================  =========  ==================================
path                                        estimate   basis
==========================================  =========  ==================================
mask word to ``access_mask`` D              over 3     up to 1.3 mm of buffered wire and
                                                       two mux levels
``bank_wr_addr[7:5]`` to ``access_mask`` D  about 1.7  arrives with the write word (2.556
                                                       at bank 5), plus about 0.8 for the
                                                       muxes
``access_mask`` to SRAM data pins           over 2.7   4.270 less a hold cell, a buffer
                                                       and a gate
``access_mask`` to SRAM data pins, hold,    positive   about -0.1 through a buffer and
fast corner                                            the gate alone (0.07 to 0.14), so
                                                       one ``dlygate4sd3`` (0.24 to 0.30)
                                                       follows the flop
write word to SRAM data pins, hold          improves   the gate adds delay before the pins
read word in ``ctrl``                       about 0.4  0.672 less one ``a21o``
reset recovery in ``ctrl``                  0.3 or     the new ``buf_8`` (0.15 to 0.25)
                                            more       replaces four ``buf_1`` levels
==========================================  =========  ==================================

``access_mask`` adds one sink behind each bank's write gate and changes
neither the gate enable nor its timing. The zeroing gate goes at the pin end
of each data net, behind any hold cell, so the hold cells stay and the scan
hop from the flop's Q is not moved. ``access_mask`` itself reaches the same
pins from the same gated clock as the write word, but through only a buffer
and the gate, which leaves it about 0.1 ns short of hold at the fast corner.
Its output therefore goes through one ``sg13g2_dlygate4sd3_1`` before the
fan-out buffer, as 171 of the 224 data nets already do, and the script
repairs hold on every new and cut net before routing. No constraint is
added. The mask words' data come from the SPI word registers, whose bound to
``core_clk`` already covers every core endpoint, and all other new paths are
``core_clk`` to ``core_clk``.

Decode and read-back in ctrl
----------------------------

After synthesis ``csr_write`` is not one net, so the ECO builds the write
strobe from flop outputs that exist. For a CSR address the request is served
in the cycle it is pending, so ``csr_write`` at 0x00A equals
``write_sync != write_seen`` with ``write_addr == 0x00A``. The strobes for
0x00A and 0x00B drive the ``GATE`` inputs of the two enable gates.

A read at 0x00A or 0x00B selects nothing in the frozen read mux, so its
``read_data`` D is 0 there. ``read_data`` loads through its own enable gate,
so D matters only in a read cycle. The ECO adds the mask word to D bit by
bit. A ``mux2`` picks bit ``k`` of either word with ``read_addr[0]``, and an
``a21o`` forms ``(select & mux) | D_old`` with
``select = (read_addr[9:1] == 0x005)``. The gate adds one level to the read
path, whose 0.672 ns is the slack to watch. Where the last gate before D is
an ``a21oi`` or ``a22oi``, the ECO may widen it instead.

Clocks, reset and scan
----------------------

Each mask word has its own enable gate (``sg13g2_slgcp_1``, test enable on
``test_mode``) on a free ``core_clk`` leaf in ``ctrl``, with one
``sg13g2_buf_8`` for its 32 flops, as synthesis and the clock tree build the
other CSR groups. The words are therefore clocked in idle and only when
written. The clock checks of the new branch are the design's: slew at most
150 ps at the typical corner, and skew against the read word's flops.
``access_mask`` hangs on the gated clock of its bank's write word, which
runs in idle too, because capture never stops.

The words reset with ``core_rst_n``. Their 64 reset pins get one
``sg13g2_buf_8`` of their own, tapped at the ``sg13g2_buf_8`` that feeds
``ctrl``'s branch of the reset tree. In route run 1 four levels of
``sg13g2_buf_1`` follow that buffer before the registers whose recovery
slack is 0.320 ns, so the new buffer takes the place of those levels instead
of adding to them. A tap at a leaf beside those registers would leave about
0.1 ns. ``access_mask`` has a reset pin tied high like ``access_data``,
because it is loaded with every write.

All 72 new flops are scan flops, and the chains stay four of equal length
within one flop, which is the design's own target. We traced the chains of
route run 1 from the ``adc_b_data`` pads. Chain 2 crosses both bank channels
(133 of its flops lie in channel S and 146 in channel N) and ``ctrl``'s rows,
chain 3 runs through ``ctrl`` (197 flops there), and chains 0 and 1 reach
neither. The new flops therefore go into chains 2 and 3, each between two
neighbouring flops of that chain, and two runs of existing flops move to
chains 0 and 1 where two chains pass side by side:

* Chain 2 takes the eight ``access_mask`` flops, each in its own channel,
  and 46 of the mask word flops. Chain 3 takes the other 18.
* 36 consecutive ``env_out`` flops of chain 2 (``u_env.abs_re[3]`` to
  ``u_env.abs_re[5]``) move into chain 1 beside chain 1's own ``env_out``
  flops.
* 18 consecutive bus B capture flops of chain 1 (``u_adc_b.x2_line[1][88]``
  to ``u_adc_b.x2_line[1][123]``) move into chain 0 in the south band.

A moved run costs three new hops: one closes the gap in the old chain and
two splice the run into the new one. The longest of them is 69 um in route
run 1, where the median hop is 16 to 18 um and nine hops in ten are under
36 um. The script picks the runs by query from the traced chains and the
flops' places, so the names above only show where they lie.

=====  ===========  ===  ========  =========  =====
chain  route run 1  new  moved in  moved out  ECO
=====  ===========  ===  ========  =========  =====
0      1,602             18                   1,620
1      1,602             36        18         1,620
2      1,601        54             36         1,619
3      1,601        18                        1,619
=====  ===========  ===  ========  =========  =====

ECO script
----------

The script works on a copy of the routed database of record, which is route
run 1 until the top's own closing ECO replaces it. It finds every object by
query and runs in this order:

1. Remove the two channel blockages and the fill and decap in the rows to
   be used. The rows and rails under the blockages stay.
2. Create the cells under their synthesis names, connect them and cut the
   nets of the table above.
3. Place the cells by the bank SRAMs' outlines and data pins, and legalize
   only the new cells.
4. Stitch the new flops into chains 2 and 3 and move the two runs, then
   check that the four chains are equal within one flop.
5. Repair slew, capacitance, fanout and antennas on new and cut nets, and
   hold at the fast corner in func and shift mode on the same nets.
6. Route the changed nets incrementally, fill again, extract and write the
   hand-off views.

Sign-off then runs on the ECO's own configuration, with the limits of the
top, a ``[frozen]`` table for the database it started from, and the design's
scan target of four chains equal within one flop. The idle power figure is
taken again from an idle testbench run on the ECO netlist.

Model and testbench
-------------------

The model takes a list of mask writes, each with the bus A cycle of its
56th ``spi_sck`` edge (the time base of the triggers), its address and its
word. It needs these changes:

* ``capture()`` records for each group the cycle of its first phase-3 sample
  on either bus, beside the completion, which is the cycle of the last one.
* Writes from 4 cycles before a group's first phase-3 sample to 8 cycles
  after its completion, both ends included, are refused, as triggers are.
  The specification counts its guards from the same two cycles.
* Each group takes the mask as written before its first phase-3 sample, and
  ``shade_group()`` gives masked elements ``(0, 0)``.
* The self-checks add three properties. A mask set before capture equals
  shading weights of 0 on the same elements. A full mask gives only zero
  bytes. After a change that applies from group ``g0``, lines from
  ``g0 + 45`` on equal those of a run with the new mask from the start.

Cases carry a new file, ``mask.hex``, with three lines per write: the bus A
cycle in which the 56th ``spi_sck`` edge falls (frame x 32 + element, or
``FFFFFFFF`` for a write after the coefficient load and before the first
frame sync), the address and the word. Existing cases have none and must
pass unchanged on the ECO netlist. The testbench places the 56th edge in
that cycle as it places an SPI trigger's, reads both words back in the next
frame, during traffic, and compares them with what it wrote.

=================  ==========================================================
case               content
=================  ==========================================================
``mask_static``    ``workload`` input with the mask written before capture:
                   elements 0, 9, 18, 27, 31, 32, 36, 45, 46 and 63 (0x00A
                   0x88040201, 0x00B 0x80006011). That is every bank, both
                   array ends, and both buses' last and first element. The set
                   is not symmetric under ``e`` to ``63 - e``.
``mask_change``    the same start, then both words rewritten between the
                   phase-3 frames of groups ``g0 - 1`` and ``g0`` during an
                   open window, no bus skew. 0x00A has its 56th edge in the
                   first cycle that the guard allows after group ``g0 - 1``
                   (its completion + 9), and 0x00B in the last cycle before
                   group ``g0``'s guard (its first phase-3 sample - 5). The new
                   mask is elements 0, 3, 12, 16, 21, 31, 38, 39, 49 and 58
                   (0x00A 0x80211009, 0x00B 0x040200C0). In every bank one
                   element becomes masked and one unmasked, element 0 stays
                   masked and element 63 is unmasked. The window spans from 2
                   lines before ``g0`` to 56 after it, so it holds the whole
                   transition and 12 lines from ``g0 + 45`` on.
``mask_skew``      ``mask_change`` on the ``bus_skew`` input (bus B 15 cycles
                   late), with the guards counted from the skewed frames.
``mask_skew_neg``  the same on the ``bus_skew_neg`` input (bus B 15 cycles
                   early).
``mask_all``       both words 0xFFFFFFFF before capture, every byte 0.
=================  ==========================================================

New runs in the run list are ``masked`` on each of the five cases and
``mask_reset`` on ``mask_static``. ``mask_reset`` follows the reset rules of
the specification and the interface, and reads both words back after each
step:

* ``rst_n`` held low through a whole mask write, from before ``spi_cs_n``
  falls to after it rises (over 2.8 us), then both words read 0,
* a 261 ns pulse of ``rst_n`` that contains the 56th edge of a mask write,
  then both words read 0,
* a 261 ns pulse between two edges of a mask write (after edges 1, 10, 20,
  40 and 50), the rest of the transfer running on, then both words read 0,
* ``spi_cs_n`` falling while ``rst_n`` is low for 261 ns, with the first
  ``spi_sck`` edge 100 ns after ``rst_n`` rises, then the word reads back as
  written,
* ``rst_n`` at minimum length in mid-traffic with the mask set, then a write
  of 0x00B as the first access (``spi_cs_n`` falling 100 ns after ``rst_n``
  rises), a read of 0x00A that must give 0 and of 0x00B that must give the
  new word, a write of 0x00A, and with the ADC stream started again as in
  the existing reset runs the lines after warm match ``mask_static``,
* ``rst_n`` falling in each ``core_clk`` cycle from a mask write's 56th edge
  to five cycles after it, each time followed by a check for 0 and a fresh
  write that must read back,
* a mask write cut short by ``spi_cs_n`` at several bits, leaving the word
  unchanged.

In RTL runs the testbench also probes each bank's SRAM write and checks that
every write of an element whose bit was set before the write's address
register edge carries 0. This points at the bank when the bytes fail, and
it cannot run on the netlists. The runs are chosen so that the likely
mutants of the new code fail: a reversed bit order, whether at ``ctrl``'s
output, in the top's bank connection or in both bank and select order
(``mask_static`` then masks 17 and 54 in place of 46 and 9, and
``mask_change`` unmasks 63 but not 0), one part zeroed (``mask_static``), a
wrong word or address decode (read-back), a wrong reset value
(``mask_reset``) and a select on the wrong address bits (one element in
every bank).

Risks
-----

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - risk
     - effect
     - check or fall-back
   * - The 32 mask nets of channel S cross three bank rows, and those of
       channel N one, through the 20 um gaps between the banks of a row or
       the 39 um west corridor.
     - Routing overflow, or detours that need many repeaters.
     - Global route of the ECO with no overflow. Fall-back: select in
       ``ctrl`` with ``bank_wr_addr[7:5]``, which sends one bit to each bank
       (8 nets down, 3 up) but puts two long wires in one cycle.
   * - New cells in the channel middles sit under the 224 and 325 routes
       that cross them. The nets of the worst lane-to-bank path (-0.855 ns)
       do not, but other bank nets do.
     - Rerouted nets get slower.
     - Route only the changed nets where the router allows, and compare the
       bank paths' slack before and after.
   * - Banks 0 and 1 miss their write gate enable by 0.433 and 0.256 ns, and
       ``access_mask`` shares that gate.
     - The ECO can pass only once the top's own timing is closed.
     - The mask adds no load on that path. The top's closing ECO goes first,
       and the mask ECO takes its database.
   * - The read word in ``ctrl`` has 0.672 ns and gets one more level.
     - Setup miss on the SPI read bound.
     - Time it after the ECO. Fall-back: widen the last gate before D.
   * - 64 new reset pins in ``ctrl``, where recovery has 0.320 ns.
     - Recovery miss on the CSRs.
     - Their own ``buf_8`` at the root of ``ctrl``'s reset branch, recovery
       and removal timed after the ECO. Fall-back: two ``buf_4`` of 32 pins.
   * - ``access_mask`` reaches the SRAM data pins through a buffer and a gate
       only.
     - Hold miss of about 0.1 ns at the fast corner.
     - A ``dlygate4sd3`` on each ``access_mask``, hold repair on new nets, and
       hold at the fast corner in func and shift mode in the ECO's sign-off.
   * - Two new gated clock branches in ``ctrl``.
     - Slew over 150 ps or skew against the read word.
     - Clock report of the ECO database.
   * - Gating the data net at a flop instead of at the pins, or per pin.
     - The scan hop on Q gets the gate, or 32 gates where 28 do.
     - The script cuts only the SRAM pin connections of each net.
   * - The new flops sit where only chains 2 and 3 pass.
     - Chains of unequal length, or long hops in shift mode.
     - Two runs of existing flops move to chains 0 and 1 (hops of at most
       69 um in route run 1). The floorplan check's chain items and the scan
       shift simulation run on the ECO database and netlist.

What was read and not run
-------------------------

The figures come from route run 1: its sign-off timing in func mode at the
slow and fast corners, its routed DEF (cell places, the empty channel
middles, the routes in them) and its netlist (merged flops, hold cells,
enable gates and scan order). The rows and rails under the channel middles,
the four chains and the reset buffers in front of ``ctrl``'s registers were
read from the routed database with OpenROAD queries. The delay from a sample
to its bank write comes from seven runs of the chip testbench on the frozen
RTL with a probe at the bank write port (figures in the specification's
section on the mask). For these notes we ran no timing, placement or
routing. Every figure for the new cells is an estimate.
