Simcoe-BF integration notes
===========================

These notes give the units of ``simcoe_bf``, their instance names and the
signals between them. Each unit is one module in one file under ``rtl/``.
Clocks and resets are in :doc:`specification`; only the boundaries are here.

Hierarchy
---------

====================  ===============================  ===========================
instance              module                           clock
====================  ===============================  ===========================
``u_clocks``          ``bf_clocks``                    root
``u_adc_a``           ``adc_front`` (bus A, primary)   adc
``u_adc_b``           ``adc_front`` (bus B)            adc
``u_snap_write``      ``snap_write`` (two FIFOs)       adc / core free
``g_bank[j].u_bank``  ``snap_bank``, j = 0..7          core free / seq branch
``u_lane_seq``        ``lane_seq``                     seq branch
``u_xbar``            ``bank_xbar`` (no registers)     --
``u_lane_<k>``        ``bf_lane``, k = 0..N_LANES-1    lane k branch
``u_mf``              ``mf_core``                      mf branch
``u_env``             ``env_out``                      env branch
``u_ctrl``            ``ctrl``                         core free, spi
====================  ===============================  ===========================

Lanes are instantiated in ``if`` generate blocks ``g_lane_<k>``, one per
possible lane, and synthesis names the instances ``u_lane_0`` to
``u_lane_<N_LANES-1>``. ``N_LANES`` is 3 (see the run table).

Cell wrappers (kit cells and macros are used only through these):

====================  ============================================================
module                wraps
====================  ============================================================
``cell_clock_gate``   ``sg13g2_slgcp_1`` (root gates; dont_use for the tools, so
                      it is instantiated)
``cell_clock_mux``    ``sg13g2_mux2_2`` (test clock selection)
``cell_sync``         two flip-flops, first stage feeding only the second
``cell_reset_sync``   asynchronous assert, synchronous release, bypassed by
                      ``test_mode``
``cell_scan_enable``  ``sg13g2_and2_2``: ``scan_en`` qualified by ``test_mode``,
                      the only scan enable of every scan flop and lane
``sram_256x32``       ``RM_IHPSG13_1P_256x32_c2_bm_bist``, ``A_DLY`` = 1, BIST off
``sram_256x64``       ``RM_IHPSG13_1P_256x64_c2_bm_bist``, ``A_DLY`` = 1, BIST off
``pad_in``            ``sg13g2_IOPadIn``
``pad_out``           ``sg13g2_IOPadOut16mA``
====================  ============================================================

Unit boundaries
---------------

All signals are active high unless named ``_n``. "core" means a
``core_clk`` branch; all branches are one clock, so these paths are
synchronous.

bf_clocks
~~~~~~~~~

==========================  =====  =============================================
signal                      dir    meaning
==========================  =====  =============================================
``core_clk_in``             in     from the ``core_clk`` pad
``adc_clk_in``              in     from the ``adc_clk`` pad
``spi_sck_in``              in     from the ``spi_sck`` pad
``rst_pad_n``               in     from the ``rst_n`` pad
``test_mode``               in     from the pad
``scan_en``                 in     ``scan_en`` pad AND ``test_mode``
``lane_clk_en[N-1:0]``      in     root gate enables from ``ctrl``
``seq_clk_en``              in     root gate enable
``mf_clk_en``               in     root gate enable
``env_clk_en``              in     root gate enable
``core_clk``                out    free-running core clock
``lane_clk[N-1:0]``         out    gated lane clocks
``seq_clk``                 out    gated: ``lane_seq``, bank read registers
``mf_clk``                  out    gated: ``mf_core``
``env_clk``                 out    gated: ``env_out``
``adc_clk``                 out    ``adc_clk_in``, or ``core_clk`` in test mode
``spi_sck``                 out    ``spi_sck_in``, or ``core_clk`` in test mode
``core_rst_n``              out    core reset, synchronized
``adc_rst_n``               out    adc reset, synchronized
==========================  =====  =============================================

adc_front
~~~~~~~~~

Parameter ``PRIMARY`` (1 for bus A). Bus A drives its frame state on the
``frame_*`` outputs, and bus B reads it on its ``frame_*_in`` inputs (bus A's
are tied low and bus B's outputs are not used).

=============================  =====  ============================================
signal                         dir    meaning
=============================  =====  ============================================
``adc_clk``, ``adc_rst_n``     in
``data[11:0]``, ``fsync``      in     from pads
``frame_started``              out    primary has seen its first frame sync
``frame_phase[1:0]``           out    primary's current frame phase
``frame_group[4:0]``           out    primary's current group (mod 32)
``frame_element[4:0]``         out    primary's element count
``frame_*_in``                 in     the same four, read by bus B
``sample_valid``               out    one complex sample this edge
``sample_word[37:0]``          out    {group[4:0], element[4:0], I[13:0], Q[13:0]}
                                      (element within the bus, 0..31)
``fault_toggle``               out    toggles on each frame fault
=============================  =====  ============================================

snap_write
~~~~~~~~~~

Holds the two adc to core FIFOs (``async_fifo``, Gray pointers, depth 8), the
shading multiply and the bank write port.

============================  =====  ===============================================
signal                        dir    meaning
============================  =====  ===============================================
``adc_clk``, ``adc_rst_n``    in     FIFO write side
``core_clk``, ``core_rst_n``  in     free core clock
``a_valid``, ``a_word``       in     from ``u_adc_a``
``b_valid``, ``b_word``       in     from ``u_adc_b``
``overflow_toggle[1:0]``      out    adc domain; toggles when a FIFO drops a word
``coef_req``                  out    shading read request, held until ack
``coef_addr[7:0]``            out    element number
``coef_ack``                  in     one cycle; ``coef_rdata`` valid with it
``coef_rdata[31:0]``          in
``bank_busy[7:0]``            in     from ``lane_seq``: bank j takes a lane read at
                                     the next edge
``bank_wr_en[7:0]``           out    one-hot, never with ``bank_busy``
``bank_wr_addr[7:0]``         out
``bank_wr_data[31:0]``        out
``sample_done``               out    one cycle: sample ``sample_index`` complete
``sample_index[4:0]``         out
============================  =====  ===============================================

snap_bank
~~~~~~~~~

============================  =====  ===============================================
signal                        dir    meaning
============================  =====  ===============================================
``core_clk``                  in     free clock: address register and SRAM
``seq_clk``                   in     gated clock: bank read register
``core_rst_n``                in
``rd_en``, ``rd_addr[7:0]``   in     lane read for the next edge (from xbar)
``wr_en``, ``wr_addr[7:0]``,  in     capture write for the next edge
``wr_data[31:0]``
``element_mask[7:0]``         in     late change only: bit ``k`` masks element
                                     ``8k + j`` of bank ``j``
``rd_data[31:0]``             out    bank read register (edge 3 of the pipeline)
============================  =====  ===============================================

The bank address register is edge 1, the SRAM samples it at edge 2, and the
read register captures DOUT at edge 3 when the read was issued two edges
before.

lane_seq and bank_xbar
~~~~~~~~~~~~~~~~~~~~~~

=================================  ======  =========================================
signal                             dir     meaning
=================================  ======  =========================================
``range_start``                    in      one cycle, from ``ctrl``: compute sample
                                           ``range_sample``
``range_sample[4:0]``              in
``range_count[3:0]``               in      window line count ``n``, held at 15
``seq_busy``                       out     a line is in the lanes or not yet
                                           handed to the filter
``coef_req``, ``coef_addr[7:0]``,  out/in  slope fetch, same protocol as
``coef_ack``, ``coef_rdata``               ``snap_write``'s
``beam_start[N-1:0]``              out     to each lane
``beam_slope[15:0]``               out     shared, valid with a lane's start
``beam_sample[4:0]``               out     shared, valid with a lane's start
``bank_busy[7:0]``                 out     read enables of the bank address
                                           registers for the next edge
``bank_lane[8][2:0]``              out     which lane's address each bank takes
``lane_bank[N][2:0]``              out     which bank each lane's operand takes
``mf_slot``                        out     one cycle at the start of a filter slot
``mf_lane[2:0]``                   out     lane whose result the slot takes; the
                                           result is stable at the end of that cycle
``mf_beam[6:0]``                   out     beam of the slot
``mf_first``, ``mf_last``          out     slot holds beam 0 / beam 95
``mf_count[3:0]``                  out     the line's ``n``, valid with ``mf_first``
``mf_sample[4:0]``                 out     the line's ``m``, valid with ``mf_first``
=================================  ======  =========================================

``lane_seq`` runs on ``seq_clk`` and resets on ``core_rst_n``.
``bank_xbar`` is combinational: bank ``j`` reads when ``bank_busy[j]`` is set
(``bank_rd_en``) at the address ``lane_addr`` of lane ``bank_lane[j]``
(``bank_rd_addr``), and lane ``k``'s ``lane_operand`` is ``bank_data`` of
bank ``lane_bank[k]``.

bf_lane
~~~~~~~

Every pin is on the west edge of the hardened block.

===========================  ======  ===============================================
signal                       dir     meaning
===========================  ======  ===============================================
``core_clk``, ``rst_n``      in      lane branch clock, core reset
``test_mode``, ``scan_en``,  in/out  scan, stitched after synthesis
``scan_in``, ``scan_out``
``beam_start``               in      sampled at edge S: load ``D(0)``
``beam_slope[15:0]``         in      valid with ``beam_start``
``beam_sample[4:0]``         in      ``m``, valid with ``beam_start``
``addr_issue[7:0]``          out     {e[5:3], (m-d)[4:0]} of element e, issued at
                                     edge S+1+e (edge 0 of its pipeline)
``issue_valid``              out     high while ``addr_issue`` holds an element
``operand[31:0]``            in      bank word of element e, registered at edge
                                     S+5+e
``acc_valid``                out     high in the cycle after the accumulator took
                                     an element
``result_re[15:0]``,         out     beam result, loaded at edge S+72 and held
``result_im[15:0]``                  until the next beam's S+72
===========================  ======  ===============================================

mf_core
~~~~~~~

==============================  =====  ============================================
signal                          dir    meaning
==============================  =====  ============================================
``mf_clk``, ``core_rst_n``      in
``lane_re[N*16]``,              in     all lanes' results
``lane_im[N*16]``
slot signals of ``lane_seq``    in
``tap_index[3:0]``              out    tap to read
``tap_value[23:0]``             in     {I[11:0], Q[11:0]} of ``tap_index`` one
                                       cycle earlier
``y_valid``                     out    one cycle per beam
``y_re[33:0]``, ``y_im[33:0]``  out    filter output of the beam
``y_first``, ``y_last``         out    beam 0 / beam 95
``mf_busy``                     out    a beam in the filter
==============================  =====  ============================================

The three ``sram_256x64`` history SRAMs are inside ``mf_core``.

env_out
~~~~~~~

===================================  =====  ==========================================
signal                               dir    meaning
===================================  =====  ==========================================
``env_clk``, ``core_rst_n``          in
``y_valid``, ``y_re``, ``y_im``,     in     from ``mf_core``
``y_first``, ``y_last``
``out_clk_o``, ``out_data_o[7:0]``,  out    to the output pads (through the scan
``out_line_start_o``,                       mux in the top)
``out_valid_o``
``env_busy``                         out    FIFO not empty or ``out_valid_o`` high
``line_written``                     out    one cycle: beam 95's byte entered the FIFO
``line_sent``                        out    one cycle: beam 95's byte put on the bus
===================================  =====  ==========================================

ctrl
~~~~

==================================  ======  ============================================
signal                              dir     meaning
==================================  ======  ============================================
``core_clk``, ``core_rst_n``        in
``spi_sck``, ``rst_pad_n``,         in      SPI domain clock and its clears
``test_mode``
``spi_cs_n``, ``spi_mosi``          in      from pads
``spi_miso``                        out
``ping_trig``                       in      raw pad, synchronized here
``irq``                             out
``lane_clk_en``, ``seq_clk_en``,    out     root gate enables
``mf_clk_en``, ``env_clk_en``
``sample_done``, ``sample_index``   in      from ``snap_write``
``range_start``, ``range_sample``,  out     to ``lane_seq``
``range_count``
``seq_busy``, ``mf_busy``,          in
``env_busy``
``line_written``, ``line_sent``     in      from ``env_out``
``lane0_issue``, ``lane0_acc``      in      ``issue_valid`` and ``acc_valid`` of lane 0
``fault_toggle[1:0]``               in      adc domain, from the fronts
``overflow_toggle[1:0]``            in      adc domain, from ``snap_write``
two coefficient ports               in/out  shading (``snap_write``) and slope
                                            (``lane_seq``) reads; the coefficient SRAM
                                            is inside ``ctrl``
``tap_index``, ``tap_value``        in/out  chirp taps for ``mf_core``
``element_mask[63:0]``              out     late change only: the ``ELEMENT_MASK``
                                            words, bit ``e`` for element ``e``. Bank
                                            ``j`` takes bits ``j``, ``j + 8`` to
                                            ``j + 56``
==================================  ======  ============================================

Coefficient port protocol: the requester holds ``coef_req`` and
``coef_addr`` until ``coef_ack`` is high for one cycle, with ``coef_rdata``
valid in that cycle. On ``ctrl`` the two ports are ``slope_coef_*`` and
``shade_coef_*`` with one shared ``coef_rdata``. ``ctrl`` serves the slope
port first, then the shading port, then SPI. An access takes three cycles,
because the SRAM's output is registered beside the macro before the
acknowledge.

Chip integration
----------------

This section is for the board and test integrator of the packaged chip. The
specification (sections "Clocks", "Clock gating", "Test" and "Resets") and
the interface (sections "Pads", "Pad timing", "SPI" and "Registers") hold
the rules; only what the hand-off views assume is repeated here.

Clocks
~~~~~~

``core_clk`` (7.518 ns), ``adc_clk`` (130.2 ns, asynchronous to
``core_clk``) and ``spi_sck`` (at most 20 MHz, only during a transfer) come
in on pads. ``out_clk`` is ``core_clk`` divided by four inside ``env_out``
and leaves with ``out_data``, ``out_valid`` and ``out_line_start``; the host
samples those on ``out_clk``. The func SDC defines ``out_clk`` as a clock
generated from ``core_clk`` (divide by 4) on its port, and times the output
bus against it with a multicycle of three ``core_clk`` periods (setup). The root clock gates
close the lanes', sequencer's, filter's and output branches when the chip is
idle, so ``out_clk`` stops low between pings; a host must not use it as a
free-running clock.

Resets
~~~~~~

``rst_n`` is the only reset, asserted asynchronously in every domain and
released by two-flop synchronizers in the ``core_clk`` and ``adc_clk``
domains. Hold it low for at least two ``adc_clk`` periods and start the first
SPI transfer at least 100 ns after it rises. A reset leaves the SRAM contents
as they were, so the coefficient SRAM is loaded again after power-up.

Scan and test modes
~~~~~~~~~~~~~~~~~~~

Three timing modes come with the views, each with its own SDC:

=========  ==========================================================================
mode       what it times
=========  ==========================================================================
func       operation: ``test_mode`` and ``scan_en`` at 0, every clock from its pad
shift      ``test_mode`` at 1: ``core_clk`` clocks every domain, the four chains
           shift from ``adc_b_data[3:0]`` to ``out_data[3:0]`` at 25 MHz, and
           ``scan_en`` is a timed input, so its arrival at every SCE pin is checked
           against the test period together with the shift and capture paths
capture    ``test_mode`` at 1 and ``scan_en`` at 0: one capture edge on ``core_clk``
=========  ==========================================================================

The frozen chip's chains hold 1,602, 1,602, 1,601 and 1,601 flops (chains 0
to 3), with the lanes' own chains stitched in; the mask ECO adds 18 to each.
``test_mode`` opens every clock gate and makes the reset synchronizers
transparent, so capture leaves an undefined state: reset the part with
``test_mode`` at 0 after any scan test. No on-chip test controller, memory
BIST port or boundary scan is provided; the SRAMs' BIST pins are tied off.

Failed-element mask (ECO netlist only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO adds ``ELEMENT_MASK`` at SPI addresses 0x00A and 0x00B (word ``k``
holds elements ``32k`` to ``32k + 31``), read back at the same addresses and
cleared by ``rst_n`` (no element masked). A masked element's samples are
written as zero, I and Q, at its bank's write port, from the next sample
group on; a line in progress is not affected, and a change is fully in force
30 lines later (the matched filter's output 45 lines later). The rules are in
the specification, section "Failed-element mask (late change)", and
doc/eco_mask.rst. On the frozen chip these addresses read 0 and ignore
writes.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes, for the frozen chip (build/handoff/simcoe_bf) and
for the mask ECO (build/handoff/simcoe_bf_eco): the chip GDS with seal ring
and fill, an abstract LEF, Liberty at the slow, typical and fast corners, the
logical and the physical netlist, SPEF at each corner and the SDC of each
mode, with a MANIFEST of their checksums and the database they came from.
The pad list is doc/pad_list.rst (``make pad-list``), and the sign-off
figures of each design by mode and corner are in doc/figures.rst (``make
doc-figures``).
