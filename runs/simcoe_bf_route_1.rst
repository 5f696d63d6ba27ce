simcoe_bf routing, runs 1 and 2
===============================

Route run 1 took the frozen netlist (RTL commit 1698042) from the clock tree of
runs/simcoe_bf_cts_1.rst run 6 through ``make simcoe_bf-route simcoe_bf-final
simcoe_bf-chip-gds`` at eight threads: global route with no overflow, detailed route to
zero violations in about 35 minutes, two rounds of antenna repair (61, then 11 nets) to
zero, the merged GDS with the routed lane, then the kit's seal ring and the project's fill.
It is the routed database of record.

.. image:: simcoe_bf_route_1.png

``signoff run signoff/simcoe_bf.toml`` on the layout and timing groups (``--out
build/signoff/top_layout``)::

    PASS  placement, grid, parasitics, corners, macros, power, constrained, sdc, exceptions,
          gatesim, ir, levels, structure, crossings, antenna, size
    FAIL  slack        setup/func/slow_1p08V_125C: -0.85524 ns, u_lane_1/addr_issue[7] to
                       g_bank[1].u_bank.access_addr[7]$_DFFE_PP_/D; 41 of 11095 endpoints miss
                       hold/shift/fast_1p32V_m40C: -0.014043 ns, g_bank[4].u_bank.rd_data[15] to
                       g_bank[2].u_bank.rd_data[14]/SCD; 1 endpoint
    FAIL  electrical   slew/func/slow: 112 pins over; capacitance/func/slow: 103 pins over
    FAIL  clocks       slew/func/typ: 223.49 ps (at most 150), 37 of 5024 pins
                       port_skew/shift/slow/core_clk: 1.4808 ns (at most 1.2)
    FAIL  equiv        3 of 2415 macro inputs differ: u_lane_*/scan_in
    FAIL  routing      top_layer: 48 nets above Metal5 (the bond pads' pins on TopMetal2)
    figures: power_mw=43.18 ir_drop_pct=0.42 wire_length_um=2.48e+06 placed_cells=31369
             utilisation_pct=66.1 router_violations=0

The project's own checks on the same database: scan shift through the four chains passes
(1,602, 1,602, 1,601 and 1,601 flops), the clock report passes (every SRAM clock ahead of its
read registers), idle power is 10.71% of full load (6.51 mW against 60.79 mW, typical
corner, with the SPEF), the drop at the lane cells is 0.47% at worst (0.28% of it at the
top), and flat timing reads func slow setup -1.297 ns flat against -0.923 ns with the lane
abstracts, on the kit's newer Liberty revision.

The chip GDS stage met every density figure (Activ 38.9%, GatPoly 18.7%, Metal1 to Metal5
42.8% to 47.9%, TopMetal1 46.1%, TopMetal2 41.8%) but reported five fill coverage markers
(M2Fil.h 3, M3Fil.h 2), so it wrote no ``7_chip.gds``. Its filled layout was copied there by
hand for ``signoff run --only drc,lvs --out build/signoff/top_drc``. LVS passes (26 items,
the lanes and SRAMs as black boxes). The back-end deck found 1,297 M2.b markers along
y = 1,094.7 um, where bank rows 4,5 and 2,3 are stacked edge to edge and their edge Metal2
stands 0.05 um apart, and 751 Pad.fR markers at the pads' inner edge. The front-end and well
decks had not finished when this record was written.

Route run 2 tried to close setup, capacitance and clock slew in the flow: repair after global
route kept 0.3 ns of setup margin and 20% on slew and capacitance, and the tree's leaf
clusters were held to 40 um. It came out worse on every count and was set aside; its
settings were taken back out of the flow::

    FAIL  slack        setup/func/slow: -1.37 ns (61 endpoints), u_snap_write.factor to partial_high
                       recovery/func/slow: -0.50392 ns (31 endpoints)
                       hold/func/slow: -0.78323 ns, g_bank[7] access_data to its A_DIN (32 endpoints)
                       hold/shift/fast: -0.74484 ns (144 endpoints)
    FAIL  clocks       slew/func/typ: 445.81 ps (at most 150), 46 pins

=================================  ============  ============
figure                             run 1         run 2
=================================  ============  ============
setup WNS func, slow (ns)          -0.855        -1.37
setup endpoints missed             41            61
hold WNS, worst mode (ns)          -0.014        -0.807
pins over slew / capacitance       112 / 103     49 / 42
clock slew at typical (ps)         223           446
router violations                  0             0
=================================  ============  ============

What is left on run 1 stands in signoff/pending. The next step is a scripted ECO on the
routed database: repair_design and repair_timing with the extracted parasitics, an AND with
scan_en at each lane's scan_in, and incremental routing. It was not run.
