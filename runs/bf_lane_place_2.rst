bf_lane placement, run 2
========================

Run 1 left the lane 760 um wide, which the lane column east of the hub could
not hold, and missed by 0.296 ns on the start delay. With ``N_LANES`` set to
3 (see the record of the first synthesis) the lane keeps the plan's 570 um
width and takes 279.72 um of height, and three lanes fill the column. The
start delay D(0) = 1015808 - ((63 s) >>> 1) came straight from the
``beam_slope`` pins through two carry chains. The RTL now forms it as
1015840 + (~s << 5) + (s >>> 1) + s[0] through one carry-save stage and a
single adder; a script compared the two forms for all 65,536 slopes and found
no difference, and the lane bench passes.

Run 2 was made with ``make bf_lane-place`` on four cores, corners slow and
fast, and then read with ``make bf_lane-place-timing``::

    Design area 86142 um^2 57% utilization.
    scan_stitch.tcl: one chain of 468 flops in 14 bands, scan_in to scan_out
    Design area 90495 um^2 59% utilization.
    place_timing.tcl: mode func, worst setup slack 0.151 ns, total 0.000 ns
    place_timing.tcl: mode shift, worst setup slack 10.027 ns, total 0.000 ns

.. image:: bf_lane_place_2.png

The first floorplan check of this database (``make floorplan-check-lane``)
found 1,142 supply pins loose on the buffers that placement repair adds after
the grid. Placement now ends with ``global_connect``
(``POST_DETAIL_PLACE_TCL``), and the check passes::

    check_floorplan: pass  utilization 0.594 (cells 90495 um2, macros 0 um2, core 152323 um2) within 0.45 0.65
    check_floorplan: pass  every supply pin on a supply net (0 loose)
    check_floorplan: pass  every signal pin on the west edge (0 elsewhere)
    check_floorplan: pass  1 chain(s) hold all 468 scan flops once (lengths 468)

============================  ===============  ===============
figure                        run 1            run 2
============================  ===============  ===============
outline (um)                  760.32 x 200.34  570.24 x 279.72
logic cells without buffers   6,047            6,077
placed cell area (um2)        91,270           90,495
utilization after placement   63%              59%
setup WNS, func, slow (ns)    -0.296           +0.151
setup TNS, func, slow (ns)    -1.122           0.000
setup WNS, shift, slow (ns)   +10.113          +10.027
============================  ===============  ===============

Not checked in this run: hold was not read at placement (ideal clocks), the
grid's drop was not computed, and the timing views written from this
database have an ideal clock.
