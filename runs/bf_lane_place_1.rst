bf_lane placement, run 1
========================

This was the first run of the lane partition from RTL to placement, with
``make bf_lane-place`` on four cores, corners slow and fast, and the flow's
timing mode (functional clock, ``test_mode`` and ``scan_en`` left free). We
then read the placed database at the slow corner in the func and shift modes
as sign-off reads them (``make bf_lane-place-timing``) and wrote the timing
views (``make bf_lane-abstract``). Timing here has ideal clocks and
parasitics estimated from placement.

.. image:: bf_lane_place_1.png

Synthesis
---------

The lane came out at 1.6 times the specification's estimate of 3,750 logic
cells. With plain array multipliers the count was 7,271, close to the
specification's ceiling of 7,500, so we switched the shared synthesis to
Booth encoding (``-booth``), which the top will use as well.

=============================  ==============  ==============
synthesis figure               plain arrays    Booth encoded
=============================  ==============  ==============
logic cells without buffers    7,271           6,047
logic area (um2)               87,426          76,584
buffers and delay cells        440             405
flops                          468             468
inferred clock gates           5               5
=============================  ==============  ==============

From ``synth_cells.txt``::

    logic cells without buffers        6047      76583.9 um2
    flops                               468      22926.8 um2
    clock gates                           5        154.2 um2

Outline
-------

The plan's 570 x 200 um lane holds 107,900 um2 of core, and the floorplan
(after scan flops and the reset tie cells) needs 86,284 um2, which would be 80%
utilization. We kept the height, because four lanes must stack in the column
east of the hub, and widened the outline to 760.32 x 200.34 um (core 749.76 x
192.78 um), which gives the 60%::

    [INFO RSZ-0042] Inserted 398 tie sg13g2_tiehi instances.
    [INFO RSZ-0026] Removed 405 buffers.
    Design area 86284 um^2 60% utilization.

The wider lane does not fit the chip floorplan as planned. The lane column
now needs about 810 um east of the hub (the lane and its 50 um clearance to
the core edge), where the plan leaves about 620 um. Either the top's regions move or the
lane gets smaller, and that needs the same review as any other change of the
architecture.

Placement
---------

The chain was stitched by location into one chain of 468 flops, and
placement repaired fanout on 105 nets::

    scan_stitch.tcl: one chain of 468 flops in 10 bands, scan_in to scan_out
    [INFO RSZ-0038] Inserted 511 buffers in 105 nets.
    Design area 91270 um^2 63% utilization.
    tns max -1.12
    wns max -0.30

===============================  ===========  ==========
figure                           value        limit
===============================  ===========  ==========
die (um)                         760.32 x     about 570
                                 200.34       x 200
placed instances                 7,110
of which buffers, ties           665, 399
cell area (um2)                  91,270
utilization                      63%          60% at the
                                              floorplan
setup WNS, func, slow (ns)       -0.296       -0.376
setup TNS, func, slow (ns)       -1.122
setup WNS, shift, slow (ns)      +10.113
hold WNS, func, slow (ns)        +0.28
===============================  ===========  ==========

The placed lane is within the 5% allowed before routing, by 80 ps. Six
endpoints fail (bits 12 to 15, 20 and 21 of the delay accumulator), and all
of them start at ``beam_slope``::

    Startpoint: beam_slope[1] (input port clocked by core_clk)
    Endpoint: delay[14]$_DFFE_PP_
                            3.759    3.759 v input external delay
                                     7.224   data arrival time
                                     6.928   data required time
                                    -0.296   slack (VIOLATED)

This is the RTL's first-delay stage. On the cycle of ``beam_start`` it forms
D(0) = 1015808 - ((63 * s) >>> 1) straight from the input pins, which is two
dependent 22-bit subtractions after half the period has gone outside. It has
3.17 ns and needs 3.47. Registering ``beam_slope`` before the subtraction, or
taking 63 * s from the sequencer, would remove the path. The next stage in
line is the partial products (edge 5), with 0.22 ns to spare on
``product_qc[24]`` at placement.

Timing views
------------

The views come from the placed database, not the routed one, and have an
ideal clock, so they carry no insertion delay. Each Liberty file was written
in a session with only its own corner loaded, with the scan controls free so
that the arcs of both modes are present.

======================================  =====================================
view                                    path
======================================  =====================================
LEF (pins west, supplies on TopMetal1)  ``build/bf_lane/abstract/bf_lane.lef``
Liberty, slow                           ``build/bf_lane/abstract/bf_lane_slow.lib``
Liberty, fast                           ``build/bf_lane/abstract/bf_lane_fast.lib``
======================================  =====================================

At the slow corner the operand pins need 0.62 ns of setup (30% of the period
is 2.26 ns). ``addr_issue`` has about 0.57 ns of clock to output at the 10 fF
load and 1.0 ns at 108 fF, against the 3.0 ns that the lane keeps. Note that
the port buffers are ``sg13g2_buf_1``, so a long wire at the top shows up
directly in that figure.

Not checked
-----------

* Placement runs no setup repair, so the figures above are before any. A trial
  of the declared clock tree target gave +0.10 ns after its repair, on
  estimated parasitics, but that run is not a record.
* The Metal5 straps are drawn by a script after pdngen, which refuses straps
  parallel to the rails (PDN-0179). They lie over rails of their own net and
  join the TopMetal1 via stacks there, so they carry little current.
  ``check_power_grid`` and static IR drop were not run.
* The scan chain was not simulated. Read back from the placed database, it
  runs from ``scan_in`` through all 468 flops to ``scan_out``, and every
  flop's scan enable is on ``scan_en``.
* ``signoff run signoff/bf_lane.toml --early`` on the placed database passed
  exceptions (3 of 3) and constrained (19 of 19). It failed sdc, because the
  lane's sign-off configuration gives no ``[[timing.port]]`` budgets, drivers
  or loads yet, and because the limits' capture clock entry matches no mode::

      fail driver/func: beam_sample[0], beam_sample[1], beam_sample[2] and 50 more: driven by sg13g2_buf_4, and no [[timing.port]] gives its driver
      fail unmatched: 1 tighter limits bind nothing (optional = true where only some variants have it): [[timing.clock]] capture matches no mode
* Every flop without a reset has its own tie cell on ``RESET_B`` (398 cells,
  2,900 um2).

What followed
-------------

The first synthesis of the top set ``N_LANES`` to 3, so the lane went back
to the plan's width and grew in height instead, and the start delay was
rewritten in the RTL. Both are in the record of placement run 2.
