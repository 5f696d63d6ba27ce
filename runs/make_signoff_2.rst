Full sign-off from a clean checkout, run 2
==========================================

``make signoff THREADS=8 LANE_CORES=8 SIGNOFF_THREADS=6`` in a fresh clone of commit 250890b,
with an empty build folder and the locked limits reachable beside the clone, on 15 cores. The
target builds the lane, the chip (route run 5's settings with the three-round ECO stage) and
the mask ECO to GDS, starts each level's sign-off once its layout is built, runs the project's
own checks once the lane's and the chip's sign-off have ended, and writes doc/figures.rst.
Beside it, ``signoff run --release`` ran on each level in the same clone, each started once
its level's layout was built.

Stage times
-----------

=======================================  =====  =======
stage                                    start  minutes
=======================================  =====  =======
lane, synthesis to timing views          01:47  5
chip, synthesis to global route          01:52  7
chip detailed route                      01:59  28
chip ECO stage, three rounds             02:27  43
chip final report and chip GDS           03:10  24
mask ECO sources, layout, final, GDS     03:34  52
lane sign-off, beside the chip flow      01:52  2
chip sign-off, beside the mask ECO       03:34  63
mask ECO sign-off                        04:26  71
own checks, beside the ECO sign-off      04:37  24
=======================================  =====  =======

The whole target took 3 h 50 min (13,821 s) and ended with
``make signoff: not signed off, failed or open: simcoe_bf simcoe_bf_eco``. Every other entry
passed. doc/figures.rst, which the target wrote again, differs from the one committed before
only in the names of the runs, and is committed as written.

Reproduction
------------

Each stage's result was compared by checksum with the build of record (the lane of commit
08a8307, route run 5 with ECO run 10, mask ECO run 4), as in run 1:

* Identical: the lane's floorplan, placed, routed and final ``.odb`` and its LEF and slow
  Liberty view; the chip's floorplan, placement, tree, detailed route, ECO rounds, filled and
  final ``.odb`` and routed netlist; the mask ECO's final ``.odb`` and netlist.
* The chip's global route database differs in its checksum, as in run 1, and the detailed
  route that reads it is identical.
* The GDS files (lane, chip with seal ring and fill, mask ECO) hold the same records, compared
  record by record (996,000, 9,666,754 and 9,971,668 records); only the creation dates in the
  library and cell headers differ. Each SPEF differs only in its date line, and the synthesized
  netlists only in the source paths of their attributes.

The layout is that of mask ECO run 4:

.. image:: simcoe_bf_mask_eco_4.png

Sign-off
--------

::

    SIGNOFF PASS bf_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF OPEN simcoe_bf (not signed off): 29 passed; open: routing, drc; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN simcoe_bf_eco (not signed off): 30 passed; open: routing, drc; not applicable: rebuilt, faults

Every level read the lock this time. The chip's figures equal the record (record group 22 of
22): setup +0.019 ns, hold +0.050 ns, power 42.77 mW, cell area 626,786 um2, mutants 29 of 30
and the control draw 19 of 20. The ECO's equal its record too: setup +0.015 ns, hold
+0.043 ns, power 42.89 mW, cell area 643,403 um2, mutants 29 of 30, control 19 of 20. The open
items are the two ``tool:`` rows of signoff/pending, unchanged::

    fail top_layer: 48 nets above Metal5: adc_a_data[0] on TopMetal2 at 98.000 1810.000 um, ...
    fail rule/NW.b1: 194 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' ...
    note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, ...

The last note is sign-off's own statement that it reads the kit's SRAMs as black boxes, which
is where the NW.b1 markers stand.

The release runs, with their own report folders (bf_lane_release, simcoe_bf_release,
simcoe_bf_eco_release)::

    SIGNOFF PASS bf_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF FAIL simcoe_bf (not signed off): 29 passed; failed: routing, drc; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL simcoe_bf_eco (not signed off): 30 passed; failed: routing, drc; not applicable: rebuilt, faults

The release bar admits no open item, so the two ``tool:`` items fail there. Every other group
passes. At the release the ECO's mutant draw counts its own bench alone (27 of 30, 90%, against
26 of 30), since the extra bench with the frozen design's runs does not count there.

Own checks
----------

==========================  ======  =================================================
check                       result  figure
==========================  ======  =================================================
fourstate                   pass    164 out_clk edges, no unknown sample
clock-report                pass    SRAM clocks within 0.1 ns of their read registers
floorplan-check-top         pass
scan-shift                  pass    four chains of 1,602, 1,602, 1,601, 1,601 flops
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

Each ``-bad`` check failed its planted inputs as it must (fourstate, clock-report,
floorplan-check-top, scan-shift, flat-timing, utilization, idle-power at 52.17%, ir-sum,
routing-layers, drc-wells, pad-list).

Result
------

The target failed only on the OPEN verdicts of the chip and the mask ECO, each open on the two
``tool:`` items alone. The idle power checks, which failed in run 1, pass. Commit 250890b is the
release commit (README); the design is not signed off.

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
