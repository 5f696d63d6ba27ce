Full sign-off from a clean checkout, run 3
==========================================

``make signoff THREADS=8 LANE_CORES=8 SIGNOFF_THREADS=6`` in a fresh clone of commit 26a2f04,
with an empty build folder and the locked limits reachable beside the clone, on 15 cores. This
is release 1.1. Beside run 2 it runs every check of the project's own again on the mask ECO's
database, netlist and GDS: the four-state simulation of the patched RTL, scan shift, the
floorplan check's pad, macro, pin and chain items, flat timing in every mode at slow and fast,
routing layers, the well rules with the SRAMs' own layout, idle power on the ECO's routed
netlist, the drop sum at the lane cells, the clock report and the pad list. The floorplan
check passes hold delay cells on a routed chain and names each item that it leaves out, and
the idle power check takes its bench from the patched sources; each of the two has a bad input
on the ECO. ``floorplan-check-lane`` and ``floorplan-check-top`` now fail on a miss (the pipe
into ``grep`` had hidden the check's exit status; the placed chip and lane have no miss, in
this run or in run 2). An earlier start of this run at commit b139b0d was stopped after
25 minutes for that fix. ``signoff run --release`` was not run again.

Other work ran beside it for part of the time (CI in a clean clone at 3 threads, and a trial
rebuild at 4 threads), so stage times are a few minutes longer than in run 2.

Stage times
-----------

=======================================  =====  =======
stage                                    start  minutes
=======================================  =====  =======
lane, synthesis to timing views          11:22  6
chip, synthesis to global route          11:28  8
chip detailed route                      11:36  30
chip ECO stage, three rounds             12:06  47
chip final report and chip GDS           12:53  26
mask ECO sources, layout, final, GDS     13:19  52
lane sign-off, beside the chip flow      11:28  2
chip sign-off, beside the mask ECO       13:19  64
mask ECO sign-off                        14:11  72
own checks on the frozen chip            14:24  25
own checks on the mask ECO               14:49  19
=======================================  =====  =======

The whole target took 4 h 1 min (14,475 s) and ended with
``make signoff: not signed off, failed or open: simcoe_bf simcoe_bf_eco``. Every other entry
passed. The ECO's checks ran beside its sign-off and added no time to the target's end, which
the ECO's sign-off sets, and its drop sum ran once that sign-off had ended. doc/figures.rst,
which the target wrote again, differs from run 2's only in the names of the runs, and is
committed as written.

Reproduction
------------

Each stage's result was compared by checksum with the build of record (the lane of commit
08a8307, route run 5 with ECO run 10, mask ECO run 4), as in runs 1 and 2:

* Identical: the lane's floorplan, placed, routed and final ``.odb`` and its LEF and slow
  Liberty view; the chip's floorplan, placement, tree, detailed route, the three ECO rounds,
  filled and final ``.odb`` and routed netlist; the mask ECO's final ``.odb`` and netlist.
* The chip's global route database differs in its checksum, as in runs 1 and 2, and the
  detailed route that reads it is identical. The synthesized netlists differ only in the
  source paths of their attributes.
* The GDS files (lane, chip with seal ring and fill, mask ECO) hold the same records, compared
  record by record (996,000, 9,666,754 and 9,971,668 records); only the creation dates in the
  library and cell headers differ.

The layout is that of mask ECO run 4:

.. image:: simcoe_bf_mask_eco_4.png

Sign-off
--------

::

    SIGNOFF PASS bf_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF OPEN simcoe_bf (not signed off): 29 passed; open: routing, drc; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN simcoe_bf_eco (not signed off): 30 passed; open: routing, drc; not applicable: rebuilt, faults

The chip's and the ECO's record groups pass 22 of 22, so their figures equal the record: chip
setup +0.019 ns, hold +0.050 ns, power 42.77 mW, mutants 29 of 30 and the control draw 19 of
20; ECO setup +0.015 ns, hold +0.043 ns, power 42.89 mW, mutants 29 of 30 (90% by its own bench
alone), control 19 of 20. The open items are the two rows of signoff/pending, with the same
48 ports and 194 markers::

    fail top_layer: 48 nets above Metal5: adc_a_data[0] on TopMetal2 at 98.000 1810.000 um, ...
    fail rule/NW.b1: 194 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' ...

The routing row is a ``tool:`` row. The NW.b1 row is the floorplan's: the 194 markers lie
outside the SRAMs, between the rows' NWell and the SRAMs' edge NWell, since the rows' keep-out
is measured from the SRAM outline (signoff/pending gives the count by kind). Its fix, rows cut
from NWell to NWell, waits for the rebuild of release 1.2.

Own checks
----------

On the frozen chip, as in run 2:

==========================  ======  =================================================
check                       result  figure
==========================  ======  =================================================
fourstate                   pass    164 out_clk edges, no unknown sample
clock-report                pass    SRAM clocks within 0.1 ns of their read registers
floorplan-check-top         pass    chains 1,602, 1,602, 1,601, 1,601
scan-shift                  pass    four chains, 6,406 flops, 4,870 shift cycles
flat-timing                 pass    func slow setup +0.019 ns, hold +0.050 ns fast
utilization                 pass    52.9% of the core
idle-power-final            pass    10.90% (6.43 of 59.00 mW)
ir-sum                      pass    0.45% at the lane cells
routing-layers              pass    430,853 signal shapes, none above Metal5
drc-wells                   pass    no NWell or nBuLay marker
lane-fill-test              pass
pad-list                    pass    64 pads
handoff                     pass    14 views for each design
mutant-sram-enable-bad      pass
==========================  ======  =================================================

On the mask ECO:

==========================  ======  =================================================
check                       result  figure
==========================  ======  =================================================
fourstate-eco               pass    164 out_clk edges, no unknown sample
scan-shift-eco              pass    chains 1,620, 1,620, 1,619, 1,619; 6,478 flops
floorplan-check-eco         pass    the same chains; pads, macros and pins pass
flat-timing-eco             pass    func slow setup +0.015 ns, hold +0.043 ns fast
routing-layers-eco          pass    454,393 signal shapes, none above Metal5
drc-wells-eco               pass    no NWell or nBuLay marker
idle-power-eco              pass    11.05% (6.54 of 59.20 mW)
ir-sum-eco                  pass    0.45% at the lane cells
clock-report-eco            pass    SRAM clocks within 0.1 ns of their read registers
pad-list-eco                pass    64 pads, equal to the document's list
==========================  ======  =================================================

The ECO's floorplan check leaves out two items with their reasons, as it prints them:
starting utilization (0.685 on the routed database; ``make utilization`` holds it at the
floorplan) and the free channel middles (201 cells inside, the ECO's bank write port cells in
the room that the frozen floorplan kept for a late change). Chains 1,620, 1,620, 1,619 and
1,619 are those that review row M6 expects. Flat timing on the ECO equals its sign-off figures
(+0.015 ns setup in func at slow; +0.058 ns hold in func and +0.043 ns in shift and capture at
fast). Idle power rises from 10.90% to 11.05%, since the 64 mask registers and their SPI write
path run on the ungated core clock.

Each ``-bad`` check failed its planted inputs as it must: on the frozen chip as in run 2
(fourstate, clock-report, floorplan-check-top, scan-shift, flat-timing, utilization,
idle-power at 52.17%, ir-sum, routing-layers, drc-wells, pad-list), and on the ECO
``floorplan-check-eco-bad`` (seven misses: chain 2 cut after one flop behind its hold delay
cells, with the two chain-length items; the turned bank; the banks that touch; 31 rows too
close to a macro; 1,197 cells under the moved bank) and ``idle-power-eco-bad`` (52.16% with every root gate held open).

Result
------

The target failed only on the OPEN verdicts of the chip and the mask ECO, each open on the same
two items. Every check of the project's own passed on the frozen chip and on the mask ECO, and
each planted bad input failed. Commit 26a2f04 is release 1.1 (README); the design is not
signed off. Not run here: ``signoff run --release`` (run 2 gave FAIL on the same two items at
the chip and the ECO), ``make nlanes`` and the model's own checks.
