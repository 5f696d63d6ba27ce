simcoe_bf clock tree, trial 3: hold repair that keeps the global route's setup loss in hand
===========================================================================================

Route run 6 (branch ``release-1.2``, cells 0.1.4) reached global route at -0.632 ns of setup,
and the ECO stage then had to take 1.021 ns on its own extraction. The worst endpoint,
``u_env.magnitude[33]``, sits behind two ``sg13g2_dlygate4sd3_1`` (0.65 ns each) that hold
repair after the clock tree put on a branch that the 40-stage magnitude sum shares with a short
path. At the tree, on placement estimates, the endpoint kept +0.24 ns, which the flow's setup
margin of 0.05 ns allowed; the global route's parasitics took 0.87 ns of it.

The trial splits the tree's repair in ``post_cts.tcl``: setup first with the flow's margin
(``repair_timing_helper -setup``), then ``repair_timing -hold`` with a setup margin that hold
repair may not spend, so that delay cells go only where the global route cannot take the path
below zero. The change is in runs/simcoe_bf_cts_3_trial.patch (margin 0.9 ns, the loss that
the magnitude endpoint showed). A second trial used 0.6 ns. Both were built from the placement
of route run 6 at four threads, in folders of their own, with the stage's own scripts
(``make simcoe_bf-groute THREADS=4``), beside ECO run 11.

========================================  ================  ================  ================
figure                                    route run 6       trial, 0.9 ns     trial, 0.6 ns
========================================  ================  ================  ================
hold endpoints at the tree                986               986               986
hold cells inserted at the tree           1,228             1,401             1,394
repair at global route, setup start (ns)  -0.828            -1.095            -1.243
endpoints under the margin there          114               109               121
repair at global route, setup end (ns)    -0.632            +0.051            +0.028
worst endpoint after that repair          u_env.magnitude   u_mf.product_3    u_snap_write.
                                          [33]              [27]              sample_done
hold at global route, start (ns)          -0.490            -0.371            -0.619
buffers / resized in that repair          114 / 125         158 / 121         112 / 123
incremental global route after repair     0 overflow        GRT-0116          GRT-0116
========================================  ================  ================  ================

The split works for setup where it counts: the repair at global route, which reads the global
route's parasitics, starts lower (-1.095 and -1.243 ns, on ``u_snap_write`` paths that sizing
mends) but ends at +0.051 ns (0.9 ns) and +0.028 ns (0.6 ns) instead of -0.632 ns, and the
magnitude sum, which sizing could not mend behind its delay cells, is no longer the worst path. The stage then fails in the flow's own global route
script: after that repair, ``global_route -end_incremental`` stops with GRT-0116 (global routing
finished with congestion) in both trials, and writes no congestion report. A full global route
of the same repaired database, written by a copy of the flow's script that adds
``-allow_congestion`` at that one call and stops there, ended with no overflow on any layer
(Metal2 16.77%, Metal3 18.77% used), so the congestion is the incremental router's, not the
placement's.

Not adopted for release 1.2. The flow's stage cannot pass the incremental route, and the fix
that the figures point to, the global route repair in a hook of the project's own
(``SKIP_INCREMENTAL_REPAIR`` with repair and a full global route in ``POST_GLOBAL_ROUTE_TCL``),
means a new detailed route and ECO stage for the chip and the mask ECO, which did not fit
beside the release's rebuild in the same session. Release 1.2 keeps route run 6's tree and
route and gives the ECO stage a setup margin instead (runs/simcoe_bf_eco_11.rst).

Not run: detailed route, extraction or sign-off on either trial; the hook named above.
