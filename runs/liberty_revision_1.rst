Standard-cell Liberty revision run 1
====================================

The frozen chip of record (ECO run 10, build/simcoe_bf/results/6_final.odb with
build/simcoe_bf/results/6_final.spef) meets setup in func at the slow corner by +0.019 ns with
the flow platform's standard-cell Liberty, revision 0.1.3
($FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib), which the flow and
sign-off read. With the kit's revision 0.1.4
($PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib) it misses
by 0.243 ns. Both revisions give the same worst path, ``u_env.input_im[2]`` to
``u_env.abs_im[32]``, pin for pin, so the 0.1.4 worst path timed at 0.1.3 is the 0.1.3 worst
path. This run finds where the 0.262 ns between them comes from.

Sessions
--------

Flat timing on the database, func at slow, in a scratch work folder (27 s and 28 s)::

    scripts/flat_timing.sh --name signoff --cells signoff --work SCRATCH --modes func \
      --corners slow --jobs 2 --top-odb build/simcoe_bf/results/6_final.odb \
      --top-spef build/simcoe_bf/results/6_final.spef --lane-netlist build/bf_lane/results/6_final.v \
      --lane-spef build/bf_lane/results/6_final.spef --lane-abstract build/bf_lane/abstract
    (the same with --name kit --cells kit)

Flat timing reports paths at three digits only, so four more OpenSTA sessions (one thread each,
12 s to 15 s) read exactly what its flat session reads: the netlist it wrote from the database,
its SPEFs scaled by 1.12, the lane netlist at each lane, the pads and the 256x32 SRAM from the
kit, the 256x64 SRAM from where flat timing takes it for each revision, func.sdc with
SIGNOFF_MODE=func (5% derates) and propagated clocks. They differ in the standard-cell file
alone and report ``report_checks -path_delay max -fields {slew cap input_pins
fanout} -digits 4``, plus the same path with ``-format full_clock_expanded`` for the clock arcs.
The two test files are run-time copies in the scratch folder. One is 0.1.4 with every
``*_capacitance_range`` line deleted, and the other is 0.1.3 with each range line replaced by
0.1.4's line for the same cell and pin (394 of the 412 lines change).

Results
-------

Slack in ns, func at slow, flat:

=================================  ==========  ==========  ==============  ==========
standard cells                     setup WNS   setup TNS   setup failing   hold, slow
=================================  ==========  ==========  ==============  ==========
0.1.3, flow platform               +0.0193     0.0000      0               +0.1530
0.1.4, kit                         -0.2433     -0.4744     5               +0.1384
0.1.4 without capacitance ranges   +0.0194     0.0000      0               +0.1530
0.1.3 with 0.1.4's ranges          -0.2434     -0.4747     5               +0.1384
=================================  ==========  ==========  ==============  ==========

Removing only the ranges from 0.1.4 returns the slack to the 0.1.3 figure, and writing 0.1.4's
ranges into 0.1.3 reproduces the miss. Every other difference between the revisions moves this
path by 0.1 ps. The failing endpoints at 0.1.4 are ``u_env.abs_im[32]`` (-0.2433),
``u_env.abs_im[31]`` (-0.1411) and ``u_snap_write.partial_high[13]``, ``[19]`` and ``[21]``
(-0.0635, -0.0156, -0.0109).

Cause
-----

Both revisions carry ``rise_capacitance_range`` and ``fall_capacitance_range`` on the same 412
input pins. In 0.1.3 both ends of every range equal the pin's nominal rise or fall
capacitance, so the range changes nothing. In 0.1.4 the ranges spread around the nominal. At
the slow corner the upper end lies 8.8% above it at the median, 18.7% at the 90th percentile
and 64.6% at most, and the lower end lies 9.3% below it at the median. The rest of the file
hardly moves. Cell delay tables differ by at most 0.23%, transition tables by 0.68%, setup and
hold tables by at most 2.7 ps, and the nominal capacitance of 24 pins by at most 4.2%.

OpenSTA takes the upper end of the range for max delay and the lower end for min delay, each
for the transition at the pin. We showed it on a probe netlist in which an ``sg13g2_buf_1``
drives the A pin of an ``sg13g2_inv_1`` with no wire (0.1.4 range rise 0.0024003 to
0.00303269 pF, fall 0.00238329 to 0.00297076 pF):

============  ===============  ===============  =====================
analysis      load, rise (pF)  load, fall (pF)  buf_1 delay, rise
============  ===============  ===============  =====================
max, 0.1.4    0.003033         0.002971         0.073941 ns
min, 0.1.4    0.002400         0.002383         0.071055 ns
0.1.3         0.002759         0.002646         0.072692 ns
============  ===============  ===============  =====================

The 0.1.3 figures are the nominal rise and fall capacitance for max and min alike, as are those
of 0.1.4 with the ranges deleted. ``report_net`` prints the pin as 0.002383-0.003033, the least
lower end and the largest upper end. No OpenSTA source is installed here, so this rests on the
tool's behaviour only.

On the chip path, every net of the launch clock and of the data path therefore carries more
load at 0.1.4, and every net of the capture clock less:

==================================  ==========  ==========  ==========
part of the path (ns)               0.1.3       0.1.4       change
==================================  ==========  ==========  ==========
launch clock at input_im[2]/CLK     3.5995      3.6335      +0.0340
data path, CLK to abs_im[32]/D      6.6621      6.9049      +0.2428
capture clock at abs_im[32]/CLK     3.0817      3.0438      -0.0379
clock reconvergence pessimism       0.2952      0.3482      +0.0530
library setup time                  0.3879      0.3888      +0.0009
slack                               +0.0193     -0.2433     -0.2626
==================================  ==========  ==========  ==========

The data path has 40 cell stages, and the load on their output nets rises by 6.8% at the
median (17.2% at most). Each stage then gets slower by 2 to 11 ps, partly from its own load
and partly from the larger input slew that the stage before passes on. Wire delays add 2 ps in
all. In the clock, launch and capture share the path from the core_clk pad to
``clkbuf_0_env_clk_regs``, which is late in the launch and early in the capture, and
reconvergence pessimism removal gives 0.053 ns of that spread back. The clock costs 0.019 ns
net.

Key lines of the two reports (core_clk group, ``-digits 4``)::

    0.1.3
                                  3.5995    3.5995   clock network delay (propagated)
         2    0.0067    0.0633    0.3310    3.9305 v u_env.input_im[2]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
         3    0.0355    0.2281    0.2135    4.1444 ^ _26550_/Y (sg13g2_inv_1)
         1    0.0610    0.8056    0.6920    9.9802 ^ _26593_/Y (sg13g2_xnor2_1)
         1    0.0031    0.1787    0.2689   10.2615 v _26600_/Y (sg13g2_a21oi_1)
                                           10.2616   data arrival time
                                  3.0817   10.5997   clock network delay (propagated)
                                  0.2952   10.6688   clock reconvergence pessimism
                                 -0.3879   10.2809   library setup time
                                            0.0193   slack (MET)

    0.1.4
                                  3.6335    3.6335   clock network delay (propagated)
         2    0.0070    0.0649    0.3330    3.9665 v u_env.input_im[2]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
         3    0.0373    0.2394    0.2227    4.1896 ^ _26550_/Y (sg13g2_inv_1)
         1    0.0612    0.8081    0.6966   10.2539 ^ _26593_/Y (sg13g2_xnor2_1)
         1    0.0033    0.1806    0.2718   10.5383 v _26600_/Y (sg13g2_a21oi_1)
                                           10.5384   data arrival time
                                  3.0438   10.5618   clock network delay (propagated)
                                  0.3482   10.6839   clock reconvergence pessimism
                                 -0.3888   10.2951   library setup time
                                           -0.2433   slack (VIOLATED)

Hold takes the lower ends on the data and the upper ends on the capture clock, so it also
loses. ``scripts/flat_timing.sh --corners fast`` in every mode (55 s and 59 s) gives hold
+0.055 ns in func and +0.050 ns in shift and capture at 0.1.3, and +0.032 ns and +0.030 ns at
0.1.4. Both pass.

SRAM Liberty
------------

The platform's 256x64 files
($FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m55C}.lib)
and the kit's ($PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/, same names) carry the same
revision (1.0.4) and date. In each corner ``diff`` finds one line, the ``A_DOUT`` bus limit::

    1456c1456
    < 	   max_capacitance  : "6.4e-14" ;
    ---
    > 	   max_capacitance  : 0.064 ;

Timing tables, pin capacitance, setup and hold, and power are identical. The library unit is
1 pF, and OpenSTA reads the quoted value as 6.4e-14 pF. With the platform file every one of
the 192 history SRAM outputs then fails ``report_check_types -max_capacitance`` on the chip,
and none does with the kit's file, which gives 64 fF. The platform has no 256x32 file, so the
kit's 256x32 files are the only ones, read by the flow, sign-off and flat timing alike.

The project should read the kit's files for both SRAMs. The flow already does (SRAM_DIR in
flow/simcoe_bf/config.mk). Sign-off takes the platform's 256x64 file but reads its own copy of
it under build/signoff/simcoe_bf/liberty/, which equals the kit's file byte for byte in all three
corners. Only ``flat_timing.sh --cells signoff`` reads the platform's 256x64 file as it
stands. Its slack is unaffected, because flat timing checks no capacitance limit.

Not checked
-----------

* Sign-off was not run with revision 0.1.4. The figures
  here are flat timing and our own sessions on the same inputs.
* Only func at slow was taken arc by arc, and hold at fast by flat timing alone. The typical
  corner and setup in shift and capture were not run at 0.1.4.
* OpenSTA's use of the ranges was shown by behaviour on one probe net and on the chip path,
  not from its source.
* The lane views were not regenerated or compared at the range level. The worst path lies in
  the top, and flat and abstract agree on it at both revisions.
* Whether 0.1.4's ranges describe the silicon better than 0.1.3's collapsed ones was not
  judged. At 0.1.4 the chip needs 0.243 ns more on ``u_env.abs_im[32]``.
