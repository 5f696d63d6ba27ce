Mask ECO run 1
==============

The failed-element mask ECO (``make simcoe_bf_eco-final THREADS=4``, flow/simcoe_bf/mask_eco.tcl
of commit 2fe1574) on the frozen design's route run 5 with ECO run 7 (its 6_final.odb, the
database signed off in runs/simcoe_bf_eco_7.rst). Until this run the script had only run on
a copy of route run 3.

Trials
------

On route run 5 with ECO run 6 (a scratch start) the script met, in order:

* the chain balance step failed (FLW-0831): all 64 mask words went beside chain 3 (chains
  1602, 1602, 1609, 1665), and no single run could carry the move within 100 um; a move is now
  split into two to four shorter runs;
* the dead-gate sweep removed a frozen buffer (``place10899``), through which bank 4's merged
  flop reaches two SRAM data pins; the zeroing gate now takes the buffered net;
* ``mend_hold`` crashed on path objects that the first insertion made invalid; it now reads
  the paths first, and hold is read again after legalization (up to three rounds, margin
  0.1 ns, 0.25 ns in shift, frozen nets held);
* EST-0005, cured by taking the parasitic estimate before the incremental global route;
* DRT-1010 on 215 nets in five stops: nets whose path ends jog at an SRAM or pad pin now lose
  their wires before the route (1,197 on that start, none on the route run 5 start);
* 323,037 violations after the first pass, from that start's own wiring (ECO run 6's
  whole-chip reroute); stopped after 17 min.

A first run on the new frozen database (record A) routed clean but rerouted 20,509 nets by
sign-off's count and drew 8,219, 1,185 and 472 minimum-area shapes: the results were written
after the extraction, which rewrites the wires. The mask words' recovery missed by 0.175 ns,
because repair_design made the reset tap a chain of five buf_1. The script now writes its
results before the extraction, and a tap over eight loads feeds buf_4 leaf buffers.

Result
------

Record B, 71 min at four threads (build/simcoe_bf_eco): 772 cells added (and 79 antenna
diodes, which the count leaves out), none removed, resized or moved, 1,876 nets rerouted
(goal 2,200), 0 router violations, 0 antenna nets after three rounds (44, 5 and 1 nets). The
chains go from 1602/1602/1601/1601 to 1620/1620/1619/1619 flops. No new cell stands in the
keep-out at bank 7's corner.

==========================================  ============  ==========  ==========
item (sign-off, slow unless noted)          frozen alone  record A    record B
==========================================  ============  ==========  ==========
nets rerouted (goal 2,200)                  --            20,509      1,876
mask word recovery                          --            -0.175 ns   +2.050 ns
bank select path into access_mask           --            +0.386 ns   +1.743 ns
new scan hops, shift hold (fast)            --            -0.033 ns   +0.058 ns
func setup, u_env.abs_im[32]                -0.002 ns     -0.011 ns   -0.016 ns
hold, fast, bank 7 access_data[15]          -0.017 ns     -0.017 ns   -0.013 ns
clock slew, typical, bank 7 leaf            401 ps, 4     403 ps, 8   403 ps, 8
routing rules                               pass          min. area   pass
==========================================  ============  ==========  ==========

Misses that the ECO adds to the frozen design's own: setup 14 ps worse on the same endpoint,
four more clock pins over slew on bank 7's late leaf (the mask registers joined it), slew on
the coefficient SRAM's A_DIN[0] and [21:27] (the mask words load ``write_data``), capacitance
on bank 5's A_DOUT[20] and [22] and on ``u_ctrl.element_mask[21]`` (340 fF), and a fanout of
9 on five nets where a tap joined a full net (``clkbuf_5_25_0_core_clk_in_regs``,
``eco_mask_tap_2``, ``eco_load_driver_15214398``, ``place9320``,
``u_snap_write.word_element[3]``).

Weaknesses: the router's hotspot on this floorplan is at channel S's north-east opening beside
bank 5 (x 1,225 to 1,275 um, y 950 to 1,000 um), not at bank 7's corner where the keep-out
stands, and four new cells stand there; the layout step warns (FLW-0854) instead of stopping
on router or antenna misses and leaves the verdict to sign-off.

Sign-off
--------

``signoff run signoff/simcoe_bf_eco.toml -j 6`` on record B (build/signoff/simcoe_bf_eco,
77 min, without ``--record``)::

    SIGNOFF FAIL simcoe_bf_eco (not signed off): 26 passed; failed: routing, drc, slack,
    clocks, electrical, record; not applicable: rebuilt, faults

Goals pass (cells added 772 of at most 1,100, none removed or moved, nets rerouted 1,876 of at
most 2,200, range_cycles 2,139, lane_latency 7, die area), as do structure, [frozen],
equivalence against the patched RTL, bench with the masked-array runs, mutants, coverage,
gate-level simulation, LVS, power (42.84 mW) and IR (0.73%). Routing failed on the bond pads'
top_layer item and DRC on the 194 NW.b1 markers, the frozen design's two ``tool:`` items, for
which the pending list had no ECO rows then; record failed because the run was made without
``--record``.
