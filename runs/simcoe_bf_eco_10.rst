simcoe_bf ECO run 10
====================

ECO run 10 starts from route run 5's routed database (5_route.odb, flow settings of commit
0f904fb) with the ECO stage of commit fcdf22f, built by ``make simcoe_bf-chip-gds THREADS=8``.
It is the frozen chip's database of record from here on (build/simcoe_bf/results/6_final.odb
and 7_chip.gds).

What ECO run 9 left, and why
----------------------------

ECO run 9's sign-off (runs/simcoe_bf_eco_7.rst) left three misses, each read here on its
database:

* Clock slew of 276 ps at typical on ``g_bank[5].u_bank.access_data[9]``: the register stood
  alone on ``clkbuf_2_2_0__14135_``, 280 um from it. Every load of that buffer was late, so
  the first round gave twins to all but the load nearest the buffer, and the nearest was
  still 280 um away. The rule kept a load on every buffer because a buffer left without
  loads stopped the router (DRT-0222).
* Hold -0.007 ns in shift on the hop ``u_snap_write.u_fifo_b.store[0][36]`` to
  ``u_lane_seq.beam_sample[4]/SCD``: the capture register's clock comes through a twin on
  ``clknet_1_0_0__14112_``, which the second round gave one more twin. That net was read from
  its placement estimate, and the routed net made the capture 57 ps later than the repair
  saw (repair ended at +0.050 ns, the route read -0.007 ns).
* Bank 5's SRAM ``A_MEN`` at 0.6005 ns of slew against 0.5952 ns, on a net that the second
  round had changed.

Changes (commit fcdf22f)
------------------------

* A leaf buffer whose loads are all late keeps its first group of up to eight and moves to the
  middle of that group; other groups get twins as before. Moved buffers are left unlocked, so
  detailed placement legalizes them (the first try stopped on DPL-0006 site alignment, since
  the lock loop compared only the master).
* A third round starts from the second's routed and extracted result, so that what the second
  changed is timed once more on routed wires.

Stage
-----

Three rounds at eight threads took 56 min, final report and chip GDS 36 min more::

    round  mode   when         setup       tns   ends      hold   ends   slew    cap
    1      func   before      -0.706     -2.58      8     0.006      0     85     69
    1      func   after        0.002      0.00      0     0.037      0      2      4
    1      shift  after        8.606      0.00      0     0.030      0      2      4
    2      func   after       -0.066     -0.07      1     0.055      0      0      0
    2      shift  after        8.603      0.00      0     0.050      0      0      0
    3      func   after        0.019      0.00      0     0.055      0      0      0
    3      shift  after        8.602      0.00      0     0.050      0      0      0
    round 1: cells added 465 (10 clock buffers, 328 load drivers, 123 hold cells), 6 clock
             buffers moved, nets routed again 908, antenna nets left 0
    round 2: cells added 62, nets routed again 113
    round 3: cells added 5 (buf_2 1, buf_4 4; two pin swaps in repair_timing took the
             second round's -0.066 ns on u_env.abs_im[32] back), nets routed again 14,
             router violations 0

Moved buffers: ``clkbuf_3_2__f__14142_`` and ``clkbuf_3_3__f__14142_`` (4 loads each),
``clkbuf_2_3_0__14135_`` and ``clkbuf_2_2_0__14135_`` (7 each), ``clkbuf_1_0_1__14112_`` (5),
``clkbuf_4_11__f_g_bank[0].u_bank.seq_clk_regs`` (4).

.. image:: simcoe_bf_eco_10.png

Own checks on this database: ``make routing-layers`` PASS (430,853 signal shapes, none above
Metal5 outside the pad cells), ``make pad-list`` PASS (64 pads), ``make handoff-frozen`` PASS
(14 views, 136 s). ``make flat-timing`` FAIL: setup -0.243 ns on ``u_env.input_im[2]`` to
``u_env.abs_im[32]`` flat and by the lane views alike, hold passes; that check reads the kit's
standard-cell Liberty (revision 0.1.4). The same flat and abstract sessions with the flow
platform's copy (revision 0.1.3), which the flow and sign-off read, give setup +0.019 ns in
both views and shift hold +0.050 ns (scratch sessions, not a project check).

Sign-off
--------

``signoff run signoff/simcoe_bf.toml -j 8 --record`` on ECO run 10's final database and chip
GDS, started at commit 65f83d0 (build/signoff/simcoe_bf, 80 min), after the pending rows of
the hold, electrical and clock slew misses were removed (a first run, stopped once its slack,
electrical and clocks groups had passed, read nothing under them)::

    SIGNOFF OPEN simcoe_bf (not signed off): 28 passed; open: routing, drc; not applicable:
    frozen, rebuilt, faults, record

==========================  ==========================  ==========================
item                        ECO run 9                   ECO run 10
==========================  ==========================  ==========================
setup, func, slow           +0.053 ns                   +0.019 ns
hold, fast, every mode      -0.007 ns shift             +0.050 ns, passes
slew / capacitance, slow    1 (A_MEN, 5 ps over) / 0    0 / 0
clock slew, typical         276 ps on 2 pins            131 ps, passes (limit 150)
routing rules               pass                        pass
chip DRC                    194 NW.b1                   194 NW.b1 (tool row)
routing top_layer           48 bond pads (tool row)     48 bond pads (tool row)
LVS, equiv, gatesim         pass                        pass
power, IR drop              42.79 mW, 0.72%             42.77 mW, 0.72%
standard-cell area          626,660 um2                 626,786 um2
==========================  ==========================  ==========================

Every check passes but the two items on ``tool:`` rows: the bond pads counted as signal nets
above Metal5 (``make routing-layers`` stands in and passes) and the NW.b1 markers of
sign-off's black-box SRAMs (``make drc-wells`` stands in and passes on this GDS, 8.5 min). The
verdict is therefore OPEN, not PASS, and the chip is not signed off.

Correction
----------

The NW.b1 markers are not where this record puts them. A later reading of sign-off's wells
report (``make signoff`` at commit 250890b), marker by marker against the macro outlines of
the final database, found all 194 that sign-off counts outside the SRAMs: PWell strips
narrower than 1.8 um between the standard-cell rows' NWell and an SRAM's edge NWell (172 strips
1.68 um wide beside the side edges, where the rows end 1.92 um from the SRAM and the cells'
NWell reaches 0.24 um past their boundary, 4 strips 1.565 um tall above the MX SRAMs, and 18
pieces at the corners). The 520 inside banks 2 to 5 are the ones that sign-off leaves out. The
keep-out was measured from the SRAM outline, while the rule runs from NWell to NWell, so the
item is the floorplan's and no longer a ``tool:`` row.
