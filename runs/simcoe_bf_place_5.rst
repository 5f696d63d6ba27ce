simcoe_bf placement, run 5
==========================

Sign-off reads 194 NW.b1 markers outside the SRAMs on the chip of record (route run 5 with
ECO run 10), 191 once touching markers are merged. It reads the kit's SRAMs as black boxes
without their taps, so an SRAM's edge NWell is a net of its own, and NW.b1 (1.8 um) then
holds between it and the NWell of the cell rows. Release 1.0 cut the rows 1.8 um from the
macro outlines, but the rule runs from NWell to NWell:

* Beside an SRAM the rows ended 1.92 um from the outline (1.8 um on the 0.48 um site grid),
  and the cells' NWell reaches 0.24 um past their sides, which left 1.68 um.
* Above banks 6 and 7, the coefficient SRAM and filter SRAM 2 (all MX) an MX row started
  2.18 um above the outline. Its NWell reaches 0.39 um below the row and the SRAM's 0.225 um
  above the outline, which left 1.565 um.

The reach was read from the kit's GDS (NWell, 31/0) by ``flow/common/nwell_extent.py``. The
standard cells' NWell runs from 1.595 um (``sg13g2_dlhq_1``, 1.75 um for most cells) to
4.17 um on a 3.78 um row, and up to 0.30 um past the cell's side (``sg13g2_slgcp_1``; 0.29 um
``sg13g2_o21ai_1``, 0.27 um ``sg13g2_nor2b_1``, 0.24 um for the rest, fill and decap cells
included). Both SRAMs (256x32 and 256x64) reach 0.225 um past their R0 bottom edge and stop at
the other three edges.

The fix is in the floorplan. ``tapcell.tcl`` keeps the 1.8 um outline cut and then cuts each row
where the NWell that any cell can draw in it, placed by the row's orientation, comes within
NW.b1 of an SRAM's NWell. The macros did not move; in ``macro_place.tcl`` the back-to-back gap
of banks 4,5 and 2,3 now adds the reach of the facing edges, which is 0, so it stays 1.8 um.
``scripts/check_floorplan.tcl`` measures the same distance for every row and SRAM, and the bad
copy carries a row cut 1.92 um from bank 1. The rows lose 4,889 sites (8,871 um2, 0.6% of the
row area): one site at each row end beside an SRAM (621) and the MX row above each of the two
MX SRAM rows (4,268)::

    [INFO FLW-0416] cell NWell 0.300 um past the sides, 0.390 um past the row's far edge; 12 SRAMs
    [INFO FLW-0417] rows cut for SRAM NWell: 492, 4889 sites removed
    check_floorplan: pass  row NWell at least NW.b1 (1.80 um) from SRAM NWell, cell NWell 0.300 um
      past the sides and 0.390 um past the row (0 too close, closest 1.940 um)
    check_floorplan: MISS  row NWell at least NW.b1 ... (32 too close: ...; g_bank\[1\]...
      1 row(s), closest check_release_row 1.620 um, closest 0.000 um)

The same item on the placement of record reads 621 rows too close, closest 1.565 um.

Kit rule near the SRAMs
-----------------------

The placed database was filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` in a scratch
session, and every cell within 8 um of an SRAM was written to a GDS with the kit's cell
layouts. Each SRAM was drawn as its NWell alone, without taps, as sign-off sees it. The kit
deck's nwell table ran on it (flat, 9 s). Markers inside the SRAM outlines are the SRAMs' own
column strips in that reduced view and are left out. On the placement of record this gives
191 markers, the same shapes as sign-off's report (the two marker sets differ by 0.001 um2).

==========================================  =================  ==============  ==============
figure                                      record             release 1.0     run 5
                                                               row cut
==========================================  =================  ==============  ==============
row sites after the cut                     832,633            832,633         827,744
row area (um2)                              1,510,739          1,510,739       1,501,869
utilization (``make floorplan-check-top``)  0.544              0.544           0.544
NW.b1 markers outside the SRAMs (trial)     191                191             0
closest cell NWell to SRAM NWell (um)       1.565              1.565           2.000
setup WNS, func, slow (ns)                  -0.265             -0.027          -0.007
setup TNS, func, slow (ns)                  -0.996             -0.027          -0.007
hold WNS, fast, ideal clocks (ns)           -0.574             -0.576          -0.576
bank channel S / N utilization              20.9% / 26.6%      19.9% / 24.8%   18.5% / 26.4%
==========================================  =================  ==============  ==============

Timing is ``place_timing.tcl`` on 3_place.odb in func mode. The record was placed at eight
threads with the flow platform's standard-cell Liberty (revision 0.1.3). Both other columns
were placed at four threads with the flow settings of the branch release-1.2, on which both levels read
the kit's revision 0.1.4, from the same synthesized netlist, and differ only in the row cut.
The lane views were those of the lane of record, equal to it by checksum. We draw no
conclusion on timing from the 0.02 ns between the last two columns.

Not run: clock tree, routing, the chip GDS, ``make drc-wells`` and sign-off on this floorplan,
so the NW.b1 row of signoff/pending stands. The trial used fill cells at the row ends, whose NWell
reaches 0.24 um; a row end with ``sg13g2_slgcp_1`` would stand at 2.10 um, which the
floorplan check allows for.
