simcoe_bf route run 4 and ECO runs 4 and 5
===========================================

Route run 4 takes the frozen netlist through a new floorplan, and the ECO stage then runs on
its routed database. Every stage ran at eight threads with the flow settings of commit
60b654c (floorplan), fe8f209 (ECO run 4) and the load drivers of the ECO stage added after it
(ECO run 5). The final database of record is ECO run 5's.

Floorplan changes
-----------------

Route run 3's chip DRC read 902 NW.b1 markers and its detailed route, ECO run 3 and the mask
ECO all stalled at bank 7's north-east corner, where channel S opens into the crossbar hub.

* Bank rows 4,5 and 2,3 stood 0.21 um apart (the largest metal spacing of the SRAM's
  obstructions). Both SRAMs have NWell at their facing edges, so the gap is now the larger of
  that and NW.b1 (1.8 um), read by query from the kit's rule table in macro_place.tcl.
* Cell rows began where the SRAMs end, and cell NWell stood 1.565 um above banks 6 and 7, the
  coefficient SRAM and filter SRAM 2. The rows are now cut 1.8 um (NW.b1) clear of every macro
  (tapcell.tcl, ``cut_rows -halo_width_x/-halo_width_y``).
* The floorplan check holds both, and its bad copy now also carries a row against bank 6
  (``make floorplan-check-top floorplan-check-top-bad``: pass, and 7 misses on the bad copy).
* The lanes stand 25 um from the east core edge instead of 50, which widens the hub from
  150.68 to 175.68 um, and the bank channels' bands along the SRAM pins take 30% of the
  channel height each instead of 20% (the reserved middle is 40%, about 40,900 um2 a channel).

Logic cells in the hub beside channel S (x 1,250 to 1,390 um, y 760 to 980 um, decap and fill
cells left out), as a share of that area:

==========================  ============  ============
database                    route run 3   route run 4
==========================  ============  ============
after the clock tree        55.2%         49.9%
routed (5_route.odb)        57.0%         51.5%
==========================  ============  ============

Place, tree and route
---------------------

Placement took 1 min 14 s, the tree 38 s, global route with its repair 8 min 41 s with no
overflow (Metal2 16.7%, Metal3 18.6% used) and setup -0.349 ns at the flow's estimate, hold
+0.050 ns. The detailed route took 31 min 48 s and ended with 0 violations, and the flow's
antenna round left none (route run 3: 1 h 43 min and one short that never cleared).

ECO run 4
---------

The ECO stage (``make simcoe_bf-eco``) as committed at fe8f209: clock drivers, repair_design
and repair_timing with the extracted wires of unchanged nets, whole-chip global route, detailed
route, three antenna rounds. It took 45 min and routed clean (reports/5_4_eco.txt)::

    mode   when         setup       tns   ends      hold   ends   slew    cap
    func   before      -0.902     -4.64     15     0.012      0     90     62
    func   after       -0.204     -1.12     10     0.016      0     80     56
    shift  before       8.485      0.00      0    -0.106      4     90     61
    shift  after        8.717      0.00      0     0.016      0     80     55
    cells added 105, resized 6, moved 0, removed 0; nets routed again 230; router violations 0
    antenna rounds 3, diodes added 249, antenna nets left 0

repair_design found 55 slew and 64 capacitance misses and inserted 20 buffers, but 80 and 56
remained. It judges a net by its placement estimate, and the routed nets that miss run around
the bank tower or through the hub: an ``sg13g2_a22oi_1`` in the hub drove 306 fF to bank 3's
address register with 3.9 ns of slew, the worst setup path (-0.204 ns).

ECO run 5
---------

The stage now reads its own extracted electrical report and gives every signal net over a
slew or capacitance limit a buffer beside its driver for each group of up to eight loads
(``sg13g2_buf_4`` under 0.6 pF, ``buf_8`` under 1.2 pF): 119 load drivers on 117 nets. It took
47 min::

    mode   when         setup       tns   ends      hold   ends   slew    cap
    func   before      -0.902     -4.64     15     0.012      0     90     62
    func   after       -0.214     -0.53      4     0.006      0     21     21
    shift  after        8.712      0.00      0     0.006      0     21     21
    cells added 232, resized 3, moved 0, removed 0; nets routed again 468; router violations 0
    antenna rounds 3, diodes added 227, antenna nets left 0

Sign-off
--------

``signoff run signoff/simcoe_bf.toml -j 10`` on ECO run 5's final database and chip GDS
(build/signoff/simcoe_bf, 71 min, flow settings of commit 7c5c31e)::

    SIGNOFF FAIL simcoe_bf (not signed off): 21 passed; failed: gatesim, equiv, rtl, routing,
    power, ir, record; open: drc, slack, electrical

==========================  ==========================  ==============================
item                        route run 3                 route run 4, ECO run 5
==========================  ==========================  ==============================
setup, func, slow           -2.049 ns, 21 endpoints     -0.214 ns, 4 endpoints
hold, every mode            -0.449 ns                   +0.006 ns (passes)
recovery                    -0.479 ns                   passes
slew / capacitance, slow    161 / 104                   21 / 21, one fanout of 16
clock slew, port skew       190 ps, 0.72 ns (miss)      pass
chip DRC                    902 NW.b1                   194 NW.b1, 24,346 min. area, 1 M2.b
LVS                         passes                      passes
gatesim, equiv, rtl         pass                        fail (out_clk divider)
==========================  ==========================  ==============================

The logic checks failed on the routed netlist: equivalence named ``u_env.phase[0:1]``, the RTL
comparison out_clk, and gate-level simulation saw no line in 9 of 12 runs. The cause is in
post_cts.tcl, not in the ECO stage (route run 4's own 5_route.odb and ECO run 4 fail alike in
scratch gate-level runs). It moves the out_clk divider onto a buffer fed from above the output
registers' clock gate, but looked only three cells up the tree; route run 4's tree put the gate
four up, so the divider took the gated branch and stopped with the output registers' enable.
The search now climbs to the gate at any depth (commit 0f904fb), and route run 5 rebuilds from
the clock tree.

The minimum-area markers (Metal2 0.21 x 0.29 um, bare Via1-Via2 stacks at cell pins) are new.
The ECO stage destroys every signal wire and routes the chip again, and its detailed route,
with the flow's own arguments, leaves such stacks where the flow's route of the same database
(5_route.odb) draws a Metal2 segment. The router's own count ended at 0 in both. The cause was
not found.

The NW.b1 markers left are whole PWell strips between one SRAM's own NWell strips in banks 3
and 5 (scratch sign-off of ECO run 4: 520; ECO run 5: 194). Sign-off's black boxes keep the
SRAM's NWell without its taps, so the strips read as different nets. The real SRAM layout was
not checked at those places in this run.

Left open
---------

* Setup -0.214 ns on four snap_write endpoints: ``_14640_`` (``sg13g2_nand2_1``) drives
  169 fF at 1.57 ns of slew, inside the 2.507 ns limit, so neither repair nor the load drivers
  took it. The ECO stage now also buffers nets with more than 1.2 ns of slew at their driver
  (commit 0f904fb), which route run 5 uses.
* 21 pins over slew and 21 over capacitance at the slow corner: ``u_mf.current`` registers'
  inputs (3.1 ns), bank 0's read registers (397 fF on ``rd_data[12]``), SRAM data outputs over
  their 64 fF. These nets were under the limits before the ECO's reroute, or were buffered and
  rerouted longer.
* ``clkbuf_0__14110_`` drives 16 buffers of its tree (fanout limit 8).
* Recovery paths from the core reset synchronizer carry four ``sg13g2_dlygate4sd3_1`` that the
  flow's hold repair put on the reset tree (2.5 ns); recovery still passes with 0.21 ns.
* ``make flat-timing`` fails: func slow setup -0.444 ns flat and by the lane views alike on the
  same snap_write path (the check scales wire capacitance by 1.12 itself), hold -0.019 to
  -0.023 ns at fast on ``u_ctrl.u_ping.range_sample[3]``.

Route run 5 and ECO run 6
-------------------------

Route run 5 rebuilds route run 4 from the clock tree with the divider fix (commit 0f904fb, the
tree step now logs ``2 divider flops on their own buffer from clknet_1_0__leaf_env_clk,
beside _28609_``, as route run 3 did) and the ECO stage's slow-net drivers. Global route took
5 min with no overflow, the detailed route 32 min 47 s with 0 violations. ECO run 6 added 328
load drivers (207 of them for nets inside the limits with more than 1.2 ns of slew) and took
57 min::

    mode   when         setup       tns   ends      hold   ends   slew    cap
    func   before      -0.706     -2.58      8     0.006      0     85     69
    func   after       -0.336     -0.62      2     0.001      0      5     15
    shift  after        8.557      0.00      0     0.001      0      5     15
    cells added 463, resized 0, moved 0, removed 0; nets routed again 889; router violations 0
    antenna rounds 2, diodes added 280, antenna nets left 0

.. image:: simcoe_bf_route_5.png

``signoff run signoff/simcoe_bf.toml -j 10 --record`` on its final database and chip GDS
(build/signoff/simcoe_bf)::

    SIGNOFF FAIL simcoe_bf (not signed off): 25 passed; failed: clocks; open: routing, drc,
    slack, electrical; not applicable: frozen, rebuilt, faults, record

The clocks group failed on a miss that had no pending row when the run started (the row was
written after it). The kit deck read 194 NW.b1, 21,228 M2.d, 2,563 M3.d, 696 M4.d and 3 M2.b.
Chip power in the workload is 42.66 mW, and the run recorded its figures in runs/signoff.csv.

Equivalence, the RTL comparison, gate-level simulation from every start, power and IR now
pass. What is left:

* Setup -0.336 ns on the same snap_write path: ``_14640_`` drives 185 fF at 1.72 ns. The ECO
  stage chooses its slow nets from its extraction before the whole-chip reroute, and the
  reroute made this net longer, so it was not buffered.
* 5 slew misses at SRAM address and data inputs (up to 0.715 ns against 0.595 ns), 15
  capacitance misses at SRAM data outputs (up to 170.7 fF against 64 fF), and
  ``clkbuf_0__14110_`` with a fanout of 16.
* Clock slew of 176 ps at typical on four of bank 3's read registers.
* Minimum-area shapes: sign-off's routing rules read 8,432 on Metal2, 1,011 on Metal3 and 318
  on Metal4, and 9 Metal2 spacings. Route run 5's own flow route (5_route.odb) passes every
  routing rule in a scratch sign-off (build/signoff/scratch_r5), so they come from the ECO
  stage's whole-chip reroute. A scratch ECO on route run 4 with ``pin_access`` ahead of that
  reroute read the same counts (build/signoff/scratch_pa). The next step is to keep the flow's
  routes and route only the nets that the ECO changed, which the first ECO runs did before
  DRT-1010 pushed the stage to a whole-chip reroute; that also stops the reroute from
  lengthening nets that the stage judged before it.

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
