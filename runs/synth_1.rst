First synthesis and the choice of N_LANES
=========================================

The first synthesis of both levels gave the cell counts that size the chip.
Both were made by the project's flow (``make bf_lane-synth`` and the top's
synthesis of placement run 1), with Booth multipliers and logic cells counted
without buffers and tie cells, from ``synth_cells.txt`` of each level::

    bf_lane    logic cells without buffers        6077      76440.6 um2
    simcoe_bf  logic cells without buffers       17817     (four lanes as black boxes)

The lane count is after the carry-save rewrite of the lane's start delay; the
first lane synthesis gave 6,047. The top's count was taken with four lanes,
and the sequencer, crossbar and filter grow by a few hundred cells a lane.

==========  ==================  ==============  ======================
N_LANES     lanes               total           off 32,000
==========  ==================  ==============  ======================
3           18,231              36,048          +4,048
4           24,308              42,125          +10,125
5           30,385              48,202          +16,202
==========  ==================  ==============  ======================

Three lanes come nearest the planned 32,000, so ``N_LANES`` is 3. The
estimates of the plan were low for the lane (3,750, now 6,077) and about
right for the top (17,000, now 17,817), so the planned sizes are corrected to
these counts. Both levels stay under their ceilings (7,500 and 34,000). With
three lanes a line takes 32 rounds of 64 cycles, and the testbench's workload
run reads ``FIGURE range_cycles 2138`` against the 2,216 available (``make
nlanes`` reads 1645 at four lanes and 1648 at five).

What the larger lane changes:

* The lane outline keeps the plan's 570 um width, facing the hub, and grows to
  279.72 um for about 57% utilization at the floorplan.
* Three lanes stack to 839 um, which fits the lane column of the 52% outline.

Not checked here: the counts of the three sizes come from one synthesis of
the top at four lanes, not from a synthesis at each size.
