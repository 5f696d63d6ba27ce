Full sign-off from a clean checkout, run 1
==========================================

``make signoff THREADS=8 LANE_CORES=8 SIGNOFF_THREADS=6`` in a fresh clone of commit ae8d6b5,
with an empty build folder, on 15 cores. The target builds the lane, the chip (route run 5's
settings with the three-round ECO stage) and the mask ECO to GDS, starts each level's sign-off
once its layout is built, runs the project's own checks once the lane's and the chip's sign-off
have ended, and writes doc/figures.rst.

Stage times
-----------

=======================================  =====  =======
stage                                    start  minutes
=======================================  =====  =======
lane, synthesis to timing views          21:36  5
chip, synthesis to global route          21:41  7
chip detailed route                      21:48  26
chip ECO stage, three rounds             22:14  40
chip final report and chip GDS           22:54  25
mask ECO sources, layout, final, GDS     23:19  60
lane sign-off, beside the chip flow      21:41  12
chip sign-off, beside the mask ECO       23:19  71
own checks, beside the ECO sign-off      00:30  28
mask ECO sign-off                        00:19  69
=======================================  =====  =======

The whole target took 3 h 52 min (13,932 s) and ended with
``make signoff: not signed off, failed or open: simcoe_bf idle-power-final idle-power-bad
simcoe_bf_eco``. doc/figures.rst, which the target wrote again, differs from the committed one
only in the names of the runs.

Reproduction
------------

Each stage's result was compared by checksum with the build of record (the lane of commit
08a8307, route run 5 with ECO run 10, mask ECO run 4):

* Every database is identical: the lane's floorplan, placed, routed and final ``.odb`` and its
  LEF and Liberty views; the chip's floorplan, placement, tree, detailed route, each ECO round
  and final ``.odb``; the mask ECO's final ``.odb`` and netlist.
* The chip's global route database differs in its checksum, while the stage's log is the same
  line for line apart from run times, and the detailed route that reads it gives an identical
  database.
* The GDS files (lane, chip with seal ring and fill, mask ECO) hold the same records, compared
  record by record; only the creation dates in the library and cell headers differ. The SPEF
  differs only in its date line, the synthesized netlists only in the source paths of their
  attributes.

The verdicts of record therefore apply to a clean build of this commit. The layout is that of
mask ECO run 4:

.. image:: simcoe_bf_mask_eco_4.png

Sign-off
--------

::

    SIGNOFF PASS bf_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF OPEN simcoe_bf (not signed off): 29 passed; open: routing, drc; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN simcoe_bf_eco (not signed off): 30 passed; open: routing, drc; not applicable: rebuilt, faults

The lane's sign-off was run twice. The first, started by the target, read the lock as not
applicable, because the clone stood where the locked limits are not found beside it; it passed
27 groups. With the locked limits reachable it was run again by hand in the same folder and
passed 28, the lock included. The chip's and the ECO's runs read the lock.

Chip figures equal the record (runs/signoff.csv, record group 22 of 22): setup +0.019 ns, hold
+0.050 ns, power 42.77 mW, cell area 626,786 um2. The open items are the two ``tool:`` rows,
routing top_layer (48 bond-pad ports on TopMetal2) and drc NW.b1 (194 markers), the same as in
every run since signoff 1.6d.
The ECO's figures equal its record as well (record group 22 of 22): setup +0.015 ns, hold
+0.043 ns, power 42.89 mW, cell area 643,403 um2, with mutants 29 of 30 and the control draw 19
of 20, on the same two open items.

Own checks
----------

==========================  ======  =================================================
check                       result  figure
==========================  ======  =================================================
fourstate and its bad copy  pass    no control output unknown after reset
clock-report                pass    SRAM clocks within 0.1 ns of their read registers
floorplan-check-top         pass
scan-shift                  pass    four chains, pad to pad
flat-timing                 pass    func slow setup +0.019 ns, hold +0.050 ns fast
utilization                 pass    52.9% of the core
idle-power-final            fail    the gate-level bench does not build
idle-power-bad              fail    the same build error
ir-sum                      pass    0.45% at the lane cells
routing-layers              pass    430,853 signal shapes, none above Metal5
drc-wells                   pass    no NWell or nBuLay marker
lane-fill-test              pass
pad-list                    pass    64 pads
handoff                     pass    14 views for each design
mutant-sram-enable-bad      pass
==========================  ======  =================================================

Each ``-bad`` check failed its planted input as it must.

Idle power
----------

The idle power bench had not been run since the testbench gained its filter SRAM enable count.
Its file list lacked the package that the count uses::

    %Error: tb/simcoe_bf_tb.sv:198:27: Package/class for ':: reference' not found: 'filter_sram'

With the package added, the workload run failed, since the bench read the kit's 256x64 SRAM
model and not the testbench's, which reports to the count (``0 filter SRAM models seen after
the window, expected 3``), and the timer rejected the activity file, in which Verilator writes
the package's variables as a top-level instance of their own (``Error: 169 ... idle.saif line
141``). Commit 88f4267 takes the testbench's model with its package, in the N_LANES bench as
well, and keeps only the bench top in the activity file (a file without it fails the filter).
On the same routed netlists, in the build of record:

::

    idle_power: test=idle, ... sequential 1.6025 mW, combinational 4.8313 mW
    idle_power: test=workload, ... sequential 18.6411 mW, combinational 40.3607 mW
    idle_ratio_pct 10.90
    idle_power: PASS (at most 15%)

``make idle-power-bad`` then fails its planted input (root gates held open: 52.17%) as it must,
and ``make nlanes`` builds again: workload, retrigger and steer_edges pass at N_LANES 3, 4
and 5 (range_cycles 2,139, 1,646 and 1,649).

Result
------

The target failed, on the idle power checks and on the OPEN verdicts of the chip and the ECO.
It was not run again at commit 88f4267: with the same databases only the two idle power checks
change, and the OPEN verdicts stand until the ``tool:`` items are answered.
