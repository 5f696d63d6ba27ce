simcoe_bf placement, run 1
==========================

This was the first run of the chip top from RTL through global placement,
on eight cores with the slow and fast corners, ``N_LANES`` = 4 and the lane
abstract in ``build/bf_lane/abstract`` (570.24 x 279.72 um). After placement
we also ran the clock tree and global route once to see what lies ahead.
Timing at placement has ideal clocks and parasitics estimated from placement,
and every figure rests on the lane's abstract, so they are estimates.

.. image:: simcoe_bf_place_1.png

The run did not go through ``make simcoe_bf-place``. The shared synthesis
script stops in its cell count (``stat -top`` with a selection that leaves
out the top, which throws an uncaught exception in this Yosys), so we ran
the same ORFS steps by hand with a build-time copy of the script that drops
``-top`` from that one line. The netlist is unaffected, but the cell counts
in ``synth_cells.txt`` then mix the kept wrapper modules into the total, and
the counts below were taken from the database instead.

Synthesis
---------

=============================  ==============
figure                         top, 4 lanes
=============================  ==============
logic cells without buffers    17,817
logic area with scan (um2)     437,762
buffers                        1,418
flops                          4,936
clock gates                    132 (7 root)
=============================  ==============

The top without lanes is 4.8% over the specification's estimate of 17,000
and far under the locked ceiling of 34,000. Flops are 55% of the logic area.

Outline
-------

At the 52% starting utilization the outline would follow from the cells of
both levels and the SRAMs: 437,762 um2 at the top, 4 x 76,441 um2 in the
lanes and 724,937 um2 of SRAM, 1,468,463 um2 in all, which needs a core of
2.82 mm2 (1,680 um square). That core can't hold the floorplan with the
present lane. Four lanes of 279.72 um stack to 1,134 um, and with the two
north SRAM rows, their 180 um channel and a south band of at least 250 um the
core must be 1,815 um tall. We took the next whole step of 30.24 um,
1,844.64 um, so the die is 2,555.04 um square and the start is 43% by the
specification's count::

    [INFO FLW-0206] south band 275.94 um, crossbar hub 311.12 um
    Design area 1854741 um^2 55% utilization.

The 55% is the flow's own figure, with the lanes counted as whole blocks. At
three lanes the stack would be 854 um and the 52% outline would hold it.

Channel blockages
-----------------

The first placement held each bank channel to 40% with a partial blockage
(``create_blockage -max_density 40``). The placer took that as a hard
blockage and left both channels empty, so the address and read registers
sat outside the tower. We replaced it with a hard blockage over the middle
60% of each channel, which keeps a band at each row of SRAM pins and leaves
the middle as reserved room for the failed-element mask. Unit region guides
by instance prefix were tried on the throwaway netlist and dropped, because
the global placer subtracts the area of every blockage from each region::

    [INFO GPL-0015] Region area:                142791.050 um^2
    [INFO GPL-0017] Fixed instances area:       139124.563 um^2
    [ERROR GPL-0301] Utilization 122.923 % exceeds 100%.

Output bus timing
-----------------

The first timing read missed by 10.7 ns on every output of the bus::

    out_data[3] (output)                   17.17   27.90  -10.73 (VIOLATED)

The timer launched the output registers on the core_clk edge just before
the out_clk rise that samples them. ``u_env`` loads them only while its
phase count is 2, one core_clk edge after the edge that raises out_clk, so
the launch is three core_clk periods ahead of the capture. ``func.sdc`` now
says so with a setup multicycle of 3 and a hold multicycle of 3 (both
``-start``), which gives 2.2 ns of setup and 7.4 ns of hold slack before the
tree. No testbench assertion checks that phase rule yet.

Results
-------

Run 1d is the one recorded here and in the picture. It differs from 1c only
in the constraints: board drivers (``sg13g2_buf_4`` on every input) and the
shift mode's port bounds.

======================================  =========  =========  ==========  ==========
figure                                  run 1a     run 1b     run 1c      run 1d
======================================  =========  =========  ==========  ==========
channel limit                           partial    partial    edge bands  edge bands
out bus multicycle                      no         yes        yes         yes
board drivers                           no         no         no          yes
setup WNS, func, slow (ns)              -10.728    +0.380     +0.340      +0.541
setup TNS, func, slow (ns)              -104.91    0.000      0.000       0.000
hold WNS, fast, ideal clocks (ns)       -0.62      -0.61      -0.621      -0.617
placed standard cells                                         24,848      24,860
standard cell area (um2)                                      491,849     491,773
======================================  =========  =========  ==========  ==========

Run 1d meets the specification's placed limit of -0.376 ns with 0.54 ns to
spare::

    worst slack max 0.541
    tns max 0.000
    Design area 1854741 um^2 55% utilization.

Its worst path is the shading multiply in ``u_snap_write``, from the state
register through the operand select into the 16-bit product, 31 cells in
one cycle. The tap products in ``u_mf`` follow at 0.65 ns. The crossbar is
not close. Its worst path starts at the ``u_lane_seq`` select register and
reaches a lane operand pin at 4.47 ns, inside the 5.26 ns that the
specification gives the crossbar::

    u_snap_write.product[28]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.93    6.39    0.54 (MET)
    0.201    0.020    4.467 ^ u_lane_0/operand[4] (bf_lane)

Of the 24,860 placed cells, 4,938 are tie cells, almost all for the reset
pins of flops that have no reset, and 2,105 are buffers. The hold misses
before the tree are at SRAM data inputs (``A_DIN``), at the fast corner.

After the tree and global route of run 1d, with the flow's own repair and
parasitics estimated from the global routes::

    Metal2          283124         57106           20.17%             0 /  0 /  0
    Total          2386436        260339           10.91%             0 /  0 /  0
    worst slack max -0.025
    tns max -0.045
    worst slack min -0.979
    tns min -8.612

Global route has no overflow on any layer. Setup misses by 25 ps at a clock
gate enable and in ``u_snap_write``. The hold misses of up to 0.98 ns are on
the output bus, whose capture clock is the forwarded out_clk at its pin, and
0.19 ns at the ADC B input registers. With both corners in one session the
generated clock's latency mixes them, so the bus has to be read again with
one corner loaded before it is repaired.

Open
----

- The shared synthesis script stops at its cell count at the top, so
  ``make simcoe_bf-synth`` fails until that line is changed.
- Scan chains are not stitched. The flops are scan flops, but their scan
  inputs and enables float (``[WARNING RSZ-0095] found 9872 floating pins``).
- The rows have no Metal5 straps. pdngen could not stack vias from TopMetal1
  to the rails near a Metal5 strap over the rows (PDN-0179). The SRAMs have
  their own Metal5 grid, and ``check_power_grid`` finds VDD and VSS connected.
- The outline is 43% by the specification's count, against 52%.
- ``test_mode`` is held by case analysis, so repair leaves its net alone. It
  fans out to every clock gate and reaches a slew of 4.86 ns against 2.51 ns.
- The output pads drive 10 pF and read 3.75 ns of slew against their Liberty
  limit of 1.2 ns, as expected for the board load.
- Unit region guides are not applied, and spare cells are not placed yet.
- ``signoff run --early`` on the placed database stops at once, because the
  top's sign-off configuration has no ``[[macro]]`` for ``bf_lane``. With a
  build-time copy that adds it, constrained and exceptions pass in both
  modes. sdc fails on the board drivers, which no port limit names yet, on
  the lane's derate, which takes the lane's views for typical-only ones, and
  on the capture-mode clock limit, which matches no mode.
- The output bus multicycle rests on the phase rule of ``u_env``, which no
  testbench assertion checks yet.
