simcoe_bf route run 6: NWell rows and cells 0.1.4, first rebuild
================================================================

Release 1.2 moves two things at once, so both levels were rebuilt from synthesis on the branch
``release-1.2`` at commit b2512cf, at four threads (``make bf_lane-abstract``, ``make
simcoe_bf-eco`` and ``make simcoe_bf-chip-gds`` with ``THREADS=4 LANE_CORES=4``), beside the
release 1.1 run:

* rows cut from NWell to NWell at the SRAMs (runs/simcoe_bf_place_5.rst);
* the kit's standard cells, revision 0.1.4, in every reader: the flow of both levels, each
  sign-off corner, the SRAM views in sign-off, flat timing and the clock report. At 0.1.4 the
  input pins' capacitance ranges cost the chip of record 0.243 ns of setup
  (runs/liberty_revision_1.rst).

The flow settings and the ECO stage are those of release 1.1. Nothing was tuned for 0.1.4 yet.

Lane
----

The lane routes with +0.09 ns of setup in the flow's own report (record +0.33 ns). Its sign-off
at 0.1.4 passes every group but the record group, whose figures are those of the lane of
record: setup +0.031 ns (record +0.279 ns), hold +0.048 ns (+0.059 ns), power 9.76 mW
(9.32 mW), cell area 97,471 um2 (95,913 um2).

Chip
----

Global route, func at slow, by ``make simcoe_bf-timing TIMING_STAGE=5_1_grt``:

======================================  ===============  ===============
figure                                  record (0.1.3)   run 6 (0.1.4)
======================================  ===============  ===============
setup WNS / TNS (ns)                    -0.018 / -0.022  -0.632 / -1.222
worst endpoint                          u_mf.product_2   u_env.magnitude[33]
GRT overflow                            0                0
======================================  ===============  ===============

The worst path runs through two ``sg13g2_dlygate4sd3_1`` (0.65 ns each) that hold repair after
the clock tree put on a branch that the 40-stage magnitude sum shares with a short path. At the
tree, on placement parasitics, the endpoint kept +0.24 ns; the global route's parasitics took
0.87 ns of it, and repair at global route started from -0.828 ns (``u_env.abs_re[32]``). The
record went through the same step from -1.586 ns.

ECO stage, by its own extraction (``eco before`` and ``eco after`` lines, func)::

    round 1 before: setup -1.021 tns -2.94  hold +0.017  slew 78 cap 73
    round 2 before: setup -0.751 tns -3.23  hold +0.017  slew 49 cap 14
    round 3 before: setup +0.022            hold +0.019  slew 0 cap 1
    round 3 after:  setup +0.053            hold +0.053  (shift hold -0.030 on 2 endpoints)

Round 1 added 504 cells (162 delay cells, 317 ``buf_4``). The record's stage started from
-0.706 ns.

Sign-off
--------

``signoff run signoff/simcoe_bf.toml -j 5`` on the branch (build/signoff/simcoe_bf there), which
reads the kit's 0.1.4 cells and SRAM views in every corner:

* setup in func at slow +0.053 ns, with no endpoint below it in any mode; recovery
  +0.950 ns; hold in func at fast +0.053 ns (``g_bank[6]`` SRAM data pin);
* hold in shift and capture at fast -0.030 ns on two endpoints,
  ``u_snap_write.b_last_group[3]`` to ``u_snap_write.b_last_seen`` (SCD), 0.051 ns in all;
* capacitance: one pin over in every mode and corner, ``g_bank[0]`` ``A_DOUT[16]`` at
  113.4 fF against 64 fF at slow;
* routing: the bond pads' ``tool:`` item alone;
* DRC: no NW.b1 marker outside the SRAMs. The wells deck reads 520 NW.b1 markers, all inside
  banks 2 to 5, which sign-off leaves out, against 714 (194 counted) at release 1.1, and the
  drc group fails only because the NW.b1 row of signoff/pending has nothing left under it::

      fail pending/rule/NW.b1: nothing fails under the pending row simcoe_bf:drc:rule/NW.b1: remove the row

* design, structure, crossings, placement, equivalence, grid, antenna, bench, parasitics,
  corners, power, constraints, clocks, SDC, exceptions, LVS, coverage, IR, macros, gate-level
  simulation, RTL and mutants pass. Power is 44.07 mW (release 1.1: 42.77 mW). The record
  group fails on power and the count of excepted endpoints, and the levels group on the lane's
  record group, as they must on new databases. Verdict::

      SIGNOFF FAIL simcoe_bf (not signed off): 24 passed; failed: drc, slack, electrical, levels, record; open: routing; not applicable: lock, frozen, rebuilt, faults

The 20 worst setup endpoints in func at slow (ns)::

    +0.053 u_env.abs_im[33]      +0.072 u_env.magnitude[33]   +0.088 u_env.abs_re[31]
    +0.140 u_env.abs_im[29]      +0.163 u_env.abs_im[28]      +0.190 u_mf.product_3[28]
    +0.213 u_mf.product_3[26]    +0.219 u_env.magnitude[32]   +0.253 u_mf.product_3[27]
    +0.261 u_env.abs_im[31]      +0.264 u_env.abs_re[28]      +0.273 u_mf.product_2[28]
    +0.284 u_mf.operand_sum[15]  +0.284 u_env.coarse[8]       +0.305 u_mf.acc_im[33]
    +0.329 u_env.abs_im[32]      +0.339 u_mf.product_1[24]    +0.363 u_snap_write.partial_high[18]
    +0.374 u_mf.product_1[27]    +0.378 u_mf.product_1[28]

.. image:: simcoe_bf_route_6.png

What is left
------------

* Setup passes at 0.1.4 with +0.053 ns, which is no room: the repair needs a margin, and the
  envelope's magnitude and absolute-value sums hold 9 of the 20 worst endpoints, the 5 worst
  among them.
* The hold delay cells on the magnitude sum came from repair after the clock tree, which
  cannot see the global route's parasitics. Repair there with the setup margin of the routed
  result, or on a branch that the long path does not share, is the next step.
* The two shift hold misses and the ``A_DOUT[16]`` load are for the ECO stage's rules.
* The NW.b1 rows leave signoff/pending with the branch, and the records and figures of
  release 1.1 are replaced by the branch's once its ``make signoff`` has run.
* The mask ECO has not been built on this database.

Not run: ``make signoff`` and the project's own checks on this database, ``make drc-wells``,
the lane's own checks at 0.1.4 beyond its sign-off.
