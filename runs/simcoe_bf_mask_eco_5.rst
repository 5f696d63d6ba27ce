simcoe_bf mask ECO run 5: the mask change on ECO run 11, first try
==================================================================

The failed-element mask (``eco/``) was laid out by the unchanged mask ECO script on the third
try of ECO run 11 (branch ``release-1.2``, commit 6928d0c's database), with ``make
simcoe_bf_eco-final THREADS=4 LANE_CORES=4`` on the branch, beside ECO run 11's sign-off. The
script is release 1.1's; nothing was changed for the new database. Its own extraction,
``reports/mask_eco.txt``::

    mode   when         setup       tns   ends      hold   ends
    func   before       0.156      0.00      0     0.050      0
    func   after       -1.333     -1.33      1     0.051      0
    shift  before       9.230      0.00      0     0.050      0
    shift  after        9.223      0.00      0     0.008      0
    flow   before       0.156      0.00      0     0.050      0
    flow   after       -1.333     -2.27      5     0.009      0

    mode   new paths                         setup slow   hold fast
    func   mask word D                            5.881 unconstrained
    func   mask word reset                        1.729       1.202
    func   mask word clock gate enable            1.323       0.684
    func   access_mask D                         -1.333       0.595
    func   access_mask to SRAM data pins          3.389       0.418
    func   SRAM data pins, every path             2.995       0.269
    func   read word D                            0.762       0.258
    shift  new scan hops                         34.051       0.008
    shift  access_mask to SRAM data pins         34.897       0.418
    
    cells added 990 (sg13g2_buf_4 212 sg13g2_buf_16 3 sg13g2_buf_8 17 sg13g2_a21o_1 32 sg13g2_mux2_1 40 sg13g2_and3_1 1 sg13g2_and2_1 1 sg13g2_nor3_1 2 sg13g2_nor4_1 2 sg13g2_nor2b_1 208 sg13g2_nor2b_2 16 sg13g2_nand2_1 13 sg13g2_nor2_1 8 sg13g2_slgcp_1 2 sg13g2_inv_1 28 sg13g2_nand2b_1 1 sg13g2_a21oi_1 27 sg13g2_nand3_1 1 sg13g2_tiehi 8 sg13g2_o21ai_1 36 sg13g2_a22oi_1 2 sg13g2_sdfrbpq_1 72 sg13g2_dlygate4sd3_1 213 sg13g2_buf_1 45), resized 0, moved 146, removed 2 besides fill

The script added 990 cells (72 mask flops, 213 delay cells), rerouted 1,520 nets, and ended
with 0 router violations but 2 antenna nets left after three antenna rounds (FLW-0854), and
with "hold on new nets still short after three rounds of delay cells" (FLW-0852), although the
new nets' hold figures above are positive at the fast corner. Setup fails on one new path,
``access_mask`` D, at -1.333 ns (mask ECO run 4 on the release 1.1 database: +0.015 ns). That
path was not read in this session.

Not run: the final report and GDS had not finished when this was written; no sign-off, no own
check on it. The mask ECO needs its next run on this database: the ``access_mask`` path read
and mended, and the antenna nets.
