Mask ECO run 3
==============

The failed-element mask ECO built again on the frozen design's database of record, route run 5
with ECO run 10 (runs/simcoe_bf_eco_10.rst), with flow/simcoe_bf/mask_eco.tcl of commit
102f896: ``make simcoe_bf_eco-final THREADS=8`` (build/simcoe_bf_eco; the folder is kept as
/var/cache/simcoe-bf/mask_eco3_results on this machine, since mask ECO run 4 rebuilt it).

Script changes since run 2
--------------------------

* The trial of run 2 (runs/simcoe_bf_mask_eco_3_trial.patch): a new register with no compact
  clock leaf with a free slot within 200 um gets a twin of the nearest leaf's driver beside it,
  and a frozen net that gains a load and drives an SRAM pin gets a ``buf_4`` beside that pin.
* Margin buffers, listed in the start step from the start's own extraction at the slow corner in
  mode func: a weak driver (size 1 or 2) over 40 fF on a path under 0.1 ns of setup slack
  (one: ``_26593_``, 61 fF, on ``u_env.input_im[2]`` to ``u_env.abs_im[32]`` at +0.019 ns),
  and a bank SRAM output over 56 fF (13 pins, bank 5's ``A_DOUT[20]`` at 62.5 fF); each gets a
  ``buf_4`` beside its pin, which then drives the frozen net.

Result
------

Layout at eight threads 31 min (detailed route 9 min, three antenna rounds 16 min), final
report and chip GDS 26 min. By the script's own extraction::

    mode   when         setup       tns   ends      hold   ends
    func   before       0.019      0.00      0     0.055      0
    func   after        0.021      0.00      0     0.057      0
    shift  before       8.602      0.00      0     0.050      0
    shift  after        8.591      0.00      0     0.050      0

    mode   new paths                         setup slow   hold fast
    func   mask word reset                        1.958       1.170
    func   mask word clock gate enable            3.213       0.601
    func   access_mask D                          1.199       0.512
    func   access_mask to SRAM data pins          3.448       0.369
    func   SRAM data pins, every path             3.138       0.280
    func   read word D                            0.574       0.254
    shift  new scan hops                         34.154       0.112

925 cells added (two clock twins, 13 SRAM input buffers, 14 margin buffers among them), none
removed, resized or moved, 1,368 nets routed, 0 router violations, 0 antenna nets after three
rounds, chains 1,620, 1,620, 1,619 and 1,619 flops. ``make handoff-eco`` passes (14 views,
130 s) and ``make drc-wells WELLS_GDS=build/simcoe_bf_eco/results/7_chip.gds`` passes.

.. image:: simcoe_bf_mask_eco_3.png

Sign-off
--------

``signoff run signoff/simcoe_bf_eco.toml -j 8 --record`` started at commit 7deea2c
(build/signoff/simcoe_bf_eco) and ``--release -j 5`` beside it
(build/signoff/simcoe_bf_eco_release). By both, every timing group passes:

* setup +0.021 ns (func, slow; worst ``u_snap_write.partial_high[17]`` from
  ``u_snap_write.factor[10]``), ``u_env.abs_im[32]`` now +0.420 ns (+0.019 ns on the frozen
  chip);
* hold +0.050 ns (shift, fast), +0.057 ns in func;
* clock slew 127 ps at typical (limit 150 ps);
* one capacitance pin over: bank 1's ``A_DOUT[17]`` at 66.5 fF against 64 fF, at slow, in
  every mode; no slew pin over;
* cells added 925 (at most 1,100), nets rerouted 1,939 by sign-off's count (at most 2,200),
  none removed or moved; [frozen], equivalence against the patched RTL, bench with the
  masked-array runs, mutants, coverage, gate-level simulation, LVS, power 42.88 mW and IR 0.72%
  pass.

The slack and clocks groups fail only because their pending rows (the misses of run 2) now
match nothing, which sign-off reports as a row to remove. ``--release``: SIGNOFF FAIL, those
two groups, electrical (``A_DOUT[17]``), and routing and drc on the frozen design's ``tool:``
items. The recorded run ended (80 min)::

    SIGNOFF FAIL simcoe_bf_eco (not signed off): 26 passed; failed: slack, clocks; open: routing,
    drc, electrical; not applicable: rebuilt, faults, record

and wrote its figures to runs/signoff.csv (committed with this record; mask ECO run 4's
sign-off replaces them).

Causes read from the script's extractions (objects/mask_eco/before.spef and after.spef):

* ``g_bank[1].u_bank.sram_rdata[17]``, the net of bank 1's ``A_DOUT[17]``, was not changed by
  the ECO, but the incremental router rerouted it: coupling from 16 to 35 fF, total from 44.5 to
  57.0 fF at nominal. It started at 52.5 fF by the script's count at slow, under the 56 fF that
  the rule buffered. Other SRAM output nets gained up to 11 fF the same way.
* ``u_snap_write.partial_high[17]`` lost 0.30 ns: ``net10487``, the frozen net of the buffer
  after ``u_snap_write.factor[10]``, went from 129 to 165 fF, a path that was not the start's
  worst to that endpoint and so not on the margin list.

Mask ECO run 4 answers both: every SRAM output over 48 fF is buffered, and the margin list takes
paths under 0.35 ns.
