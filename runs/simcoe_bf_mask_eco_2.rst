Mask ECO run 2
==============

The failed-element mask ECO built again on the frozen design's database of record, route run 5
with ECO run 10 (runs/simcoe_bf_eco_10.rst), with flow/simcoe_bf/mask_eco.tcl of commit
5278a0e: ``make simcoe_bf_eco-final THREADS=6`` (build/simcoe_bf_eco).

Script changes since run 1
--------------------------

Each answers a miss of mask ECO run 1 (runs/simcoe_bf_mask_eco_1.rst) or of the tries below:

* A new load joins no net that drives an SRAM or lane pin (run 1: the mask words' data pins on
  ``write_data`` put the coefficient SRAM's ``A_DIN[0]`` and ``A_DIN[21:27]`` over their slew
  limit); it goes through a tap instead.
* A tap falls back to its source only if the source has a free slot, else to the nearest copy
  with one (run 1: a fanout of 9 on ``u_snap_write.word_element[3]``).
* The mask words' clock leaves are grouped again by where their registers stand once placed
  (their registers all took one target point, and in a trial on ECO run 9 the leaves reached
  170 ps of clock slew at typical).
* A mask register's load more than 150 um from it once placed moves to the bit's buffer beside
  the register (run 1: ``u_ctrl.element_mask[21]`` drove 340 fF to a mux 620 um away).
* A new register's clock avoids leaves whose sinks reach more than 250 um from their driver.
* Hold mending reads every endpoint, not the first 1,000 paths.

Trial and first try
-------------------

A trial of the first two changes on ECO run 9's database (scratch folder, four threads, the
start step from ``make simcoe_bf_eco-layout``; its first attempt stopped with STA-0341 because
the script was edited while the run read it, and the change step ran again from a copy) read,
by ``signoff run --only slack,electrical,clocks`` on its 6_1_fill.odb: no SRAM slew or fanout
miss, ``element_mask[21]`` and ``[53]`` at 350 and 325 fF, the mask leaves at up to 170 ps,
and ECO run 9's own misses (shift hold -0.019 ns, A_MEN slew, bank 5's late clock pins).

The first try of run 2 (all changes, the far-load rule applied to targets before placement)
routed clean, but the same scratch sign-off read setup -0.728 ns into
``g_bank[5].u_bank.access_mask`` (the rule pulled the bank select muxes towards ctrl, and
``a21oi_1`` gates drove up to 250 um at 3.2 ns of slew), 176 ps of clock slew on three
registers of ``clknet_2_0_0__14135_`` (``access_mask`` joined that leaf, whose sinks reach 460
um) and -0.016 ns of shift hold on a new hop that the first 1,000 paths did not reach. It was
stopped in its final step, and the last three changes above were made.

Result
------

Layout at six threads 42 min, final report and chip GDS after it::

    mode   when         setup       tns   ends      hold   ends
    func   before       0.019      0.00      0     0.055      0
    func   after       -0.002     -0.00      1     0.060      0
    shift  after        8.589      0.00      0     0.059      0

    mode   new paths                         setup slow   hold fast
    func   mask word reset                        2.008       1.162
    func   mask word clock gate enable            3.322       0.585
    func   access_mask D                          1.735       0.405
    func   access_mask to SRAM data pins          3.366       0.392
    func   SRAM data pins, every path             3.141       0.281
    func   read word D                            0.683       0.255
    shift  new scan hops                         34.172       0.113

894 cells added (and the antenna diodes, which the count leaves out), none removed, resized or
moved, 1,324 nets routed, 0 router violations of the change and of the frozen design, 0
antenna nets after three rounds; 35 far mask-bit loads moved to bit buffers (8 of them new);
chains 1,620, 1,620, 1,619 and 1,619 flops.

.. image:: simcoe_bf_mask_eco_2.png

``make handoff-eco`` passes on it (14 views, 128 s).

The scratch sign-off of its 6_1_fill.odb (``--only slack,electrical,clocks``) read: setup
-0.002 ns on the frozen design's own endpoint ``u_env.abs_im[32]`` (+0.019 ns on the frozen
chip; the launch clock arrives 10 ps later, since the new clock gates load ``core_clk``'s pad,
and the path's last nets carry more coupling), hold passes, clock slew 350 ps at typical on
``g_bank[5].u_bank.access_mask`` (the leaf rule left it on a compact leaf far from it), the
coefficient SRAM's ``A_DIN[27]`` at 0.629 ns against 0.595 ns (a tap beside the ``write_data[27]``
register joins that register's net, which drives the SRAM pin 360 um away), and bank 5's
``A_DOUT[20]`` and ``A_DOUT[22]`` at 72.5 and 66.8 fF against 64 fF (frozen nets, not rerouted,
whose coupling rose with the ECO's wires in channel S).

Sign-off
--------

``signoff run signoff/simcoe_bf_eco.toml -j 5 --record`` on the final database and chip GDS,
started at commit f6093df (build/signoff/simcoe_bf_eco, 80 min)::

    SIGNOFF OPEN simcoe_bf_eco (not signed off): 26 passed; open: routing, drc, slack, clocks,
    electrical; not applicable: rebuilt, faults, record

Goals pass: cells added 894 (at most 1,100), none removed or moved, 1,864 nets rerouted by
sign-off's count (at most 2,200), range_cycles 2,139, lane_latency 7, die area. [frozen]
passes: ports, pins, pin order, outline and placement unchanged. Equivalence against the
patched RTL, bench (with the masked-array runs), mutants, coverage, gate-level simulation, LVS,
power 42.85 mW and IR 0.72% pass. Open, each on its pending row: setup -0.002 ns on
``u_env.abs_im[32]``, clock slew 350 ps on ``g_bank[5].u_bank.access_mask``, ``A_DIN[27]``
of the coefficient SRAM at 0.629 ns, bank 5's ``A_DOUT[20]`` and ``A_DOUT[22]`` at 72.5 and
66.8 fF, and the frozen design's two ``tool:`` items. Hold passes (+0.059 ns). ``make
drc-wells WELLS_GDS=build/simcoe_bf_eco/results/7_chip.gds`` passes on its GDS.

``signoff run signoff/simcoe_bf_eco.toml -j 4 --release`` beside it
(build/signoff/simcoe_bf_eco_release): SIGNOFF FAIL, 26 passed; routing, drc, slack, clocks
and electrical fail on the open items, and record because the recorded run had not yet
written its row.

Trial of the named fixes, after the record
------------------------------------------

Two changes, kept as runs/simcoe_bf_mask_eco_3_trial.patch against the script of commit
5278a0e and not applied to it: a new register with no compact leaf with a free slot within
200 um gets a twin of the nearest leaf's driver beside it, on that driver's input net; and a
frozen net that gains a load and drives an SRAM pin gets a ``buf_4`` beside that pin. The
change step ran from a copy of the patched script in a scratch folder at eight threads (26
min), from this run's start step, on the same start and netlist. It added two clock twins
(``g_bank[5].u_bank.access_mask`` and one mask word clock gate) and 13 SRAM pin buffers: 911
cells, 1,340 nets routed, 0 router violations, 0 antenna nets. By ``signoff run --only
slack,electrical,clocks`` on its 6_1_fill.odb:

==========================================  ==========================  ==========================
item (sign-off)                             mask ECO run 2              trial
==========================================  ==========================  ==========================
setup, func, slow, u_env.abs_im[32]         -0.002 ns                   -0.006 ns
hold, fast, every mode                      +0.059 ns                   +0.039 ns
clock slew, typical                         350 ps, access_mask         128 ps, passes
slew, slow                                  A_DIN[27] 0.629 ns          passes
capacitance, slow                           A_DOUT[20] 72.5, [22] 66.8  A_DOUT[20] 71.0 fF
==========================================  ==========================  ==========================

The trial was not taken to GDS or to a full sign-off, and its database is not the ECO's of
record. What it leaves is the frozen endpoint's setup, 6 ps short, and bank 5's A_DOUT[20]
over capacitance by coupling.
