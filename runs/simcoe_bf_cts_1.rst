simcoe_bf clock tree, runs 1 to 6
=================================

These runs took the three-lane top from placement through ``make simcoe_bf-cts`` and read
each result with ``make simcoe_bf-timing TIMING_STAGE=4_cts``, which times the database in
sign-off's modes with both corners loaded, and with ``scripts/clock_report.tcl`` at the slow
corner. Each run changed what the one before showed.

Run 1: the flow's own hold checks
---------------------------------

The first tree was repaired against the flow's mode, in which ``test_mode`` and ``scan_en``
are core_clk inputs so that their nets are buffered. Their hold checks against clock gates
deep in the tree read 3.4 ns short, and repair spent 870 hold buffers on them::

    final |       0 |     870 |            0 |    +1.3% |  -3.442 | -231.819 | _26546_/SCE

Neither port changes within a sign-off mode, so the flow's mode now drops their hold checks.
Setup ended at -0.629 ns on ``u_env.magnitude``.

Run 2: a chain of rebuffers, and shift
--------------------------------------

``u_env.magnitude[4]`` missed by 0.68 ns behind 42 ``rebuffer`` cells in series (4.5 ns) that
setup repair had left on the path. ``post_cts.tcl`` now removes chains of six or more and
repairs again without new buffers. In shift mode hold missed by 3.1 ns on chain hops from
core_clk flops into the adc_clk domain, which runs on core_clk through the test mux only in
test mode, and on the ADC and ``rst_n`` inputs, which the tester drives with no minimum
delay. ``shift_hold.tcl`` now repairs hold in a session that reads ``shift.sdc`` alone.

Run 3: recovery paid for shift
------------------------------

The shift repair delayed the reset tree, which func then missed in recovery by 1.60 ns
(TNS -612 ns). The tester holds ``rst_n`` high through shift and capture, so both test modes
now hold it by case analysis, and func met recovery again.

The output bus read -0.94 ns of hold in func. With the fast corner loaded alone the same
path has +4.66 ns: with both corners in one session ``out_clk`` takes the slow latency up to
its divider. Sign-off times one corner at a time, and the flow's mode leaves the bus hold out.

Runs 4 and 5: skew inside env_out
---------------------------------

What was left were the envelope's adders, 0.65 ns short, with 1.7 ns of skew between two
env_out registers. The clock report gave the branches::

    branch                       sinks      count    min ns   mean ns    max ns   skew ns
    free                         register    1158     2.242     2.423     2.728     0.486
    u_env_gate                   register     327     4.275     5.529     6.650     2.375
    u_mf_gate                    register     721     3.340     3.800     3.964     0.624
    u_seq_gate                   register     436     4.030     4.478     4.946     0.916

Level balancing (``-balance_levels``, run 5) did not change the env_out branch. Its
registers sit behind a dozen inferred gates, each with a tree of its own. The magnitude is
now formed from two-operand sums (``max + floor(3*min/8)``), and env_out's registers hang
straight on their root branch, so synthesis keeps them off inferred gates.

Run 6: the frozen netlist
-------------------------

With both changes the tree meets setup in every mode. The env_out branch spreads over
1.08 ns instead of 2.38, and every SRAM clock arrives ahead of its read registers::

    mode func, stage 4_cts
    worst slack max 0.108
    mode shift, stage 4_cts
    worst slack min 0.042

    branch                       sinks      count    min ns   mean ns    max ns   skew ns
    free                         register    1158     2.255     2.438     2.604     0.349
    free                         sram           9     1.848     1.879     1.926     0.078
    u_env_gate                   register     327     3.931     4.681     5.011     1.080
    u_mf_gate                    register     721     3.770     4.068     4.239     0.469
    u_mf_gate                    sram           3     3.319     3.329     3.340     0.021
    u_seq_gate                   register     436     4.145     4.559     4.878     0.733
    clock_report: ok   g_bank\[0\].u_bank.u_sram.u_macro clock 1.893 ns, read registers 4.684 to 4.756 ns (32)

The only hold misses that the two-corner session reads in func are the output bus (-2.04 ns),
which the fast corner alone passes (run 3).

===================================  ========  ========  ========  ========  ========  ========
figure                               run 1     run 2     run 3     run 4     run 5     run 6
===================================  ========  ========  ========  ========  ========  ========
setup WNS func, slow (ns)            -0.629    -0.679    -1.598    -0.805    -0.646    +0.108
hold WNS shift, fast (ns)            --        -3.104    +0.045    +0.051    --        +0.042
hold buffers inserted                870       927       927+216   1318+242  143+207   1130+185
===================================  ========  ========  ========  ========  ========  ========

Runs 1 to 3 are on the 1,632.96 um core, runs 4 to 6 on the 1,663.20 um core. Run 1's setup
figure is the flow's own, the others are from ``make simcoe_bf-timing``. The first
hold count is the func repair, the second the shift repair.
