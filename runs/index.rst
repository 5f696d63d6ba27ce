Run table
=========

One row per run that decided something. Timing is at the slow corner in
func mode (hold at the fast corner), in ns; area is the placed
standard-cell area in um2. A dash means the stage did not produce the
figure.

=====================  =========  ============  ========  =======  ========  ========  =====  =========  =======================================
run                    level      stage         WNS       TNS      hold      overflow  DRC    area       record
=====================  =========  ============  ========  =======  ========  ========  =====  =========  =======================================
synth_1                both       synthesis     --        --       --        --        --     --         N_LANES 3 from the counts
bf_lane_place_1        bf_lane    placement     -0.296    -1.122   +0.28     --        --     91,270     760 um outline, start-delay path
bf_lane_place_2        bf_lane    placement     +0.151    0.000    --        --        --     90,495     570 x 280 um, carry-save start delay
bf_lane_route_1        bf_lane    sign-off      +0.279    0.000    +0.059    0         0      95,913     routed, GDS, signoff OPEN (record only)
simcoe_bf_place_1      simcoe_bf  global route  +0.541    0.000    -0.617    0         --     491,773    four lanes, 1,845 um core
simcoe_bf_place_2      simcoe_bf  placement     -0.391    -1.903   -0.568    --        --     496,097    three lanes, 52% outline, scan, spares
simcoe_bf_place_3      simcoe_bf  placement     -1.251    -12.116  -0.566    --        --     --         env_out input stage; shading multiply
simcoe_bf_place_4      simcoe_bf  placement     +0.320    0.000    -0.573    --        --     --         split shading multiply, 1,663.20 um core
simcoe_bf_cts_1        simcoe_bf  clock tree    +0.108    0.000    +0.042    --        --     --         run 6 of six; env_out off inferred gates
simcoe_bf_groute_1     simcoe_bf  global route  --        --       --        0         --     --         Metal2 and Metal3 at 0.2
simcoe_bf_route_1      simcoe_bf  sign-off      -0.855    -12.05   -0.014    0         0      625,569    routed, GDS, seal ring, fill; misses pending
simcoe_bf_route_1 (2)  simcoe_bf  sign-off      -1.37     -24.24   -0.807    0         0      --         repair margins at global route; set aside
eco_1                  simcoe_bf  ECO           -0.242    -1.57    +0.022    --        0      --         ECO stage on route run 1, full reroute
route_3 place (1-4)    simcoe_bf  placement     -6.083    -426.98  -0.580    --        --     --         env_out region and gathering; set aside
route_3 gather         simcoe_bf  global route  -0.864    -10.59   +0.050    9,821     --     --         WNS at the tree; GRT did not converge
simcoe_bf_cts_2        simcoe_bf  clock tree    -0.016    -0.016   +0.050    --        --     --         lane clocks, leaf and divider buffers
simcoe_bf_route_3      simcoe_bf  sign-off      -2.049    -16.72   -0.449    0         1      617,722    bank gap, pad exits; no ECO yet
eco_2                  simcoe_bf  ECO           -3.541    -11.06   -0.105    --        0      --         clock drivers; hub detour, one net unrouted
eco_3                  simcoe_bf  ECO           --        --       --        0         13     --         whole-chip global route; hotspot at bank 7, stopped
route_4 groute         simcoe_bf  global route  -0.349    -1.4     +0.050    0         --     --         NW.b1 gaps, hub 175.68 um, bands 30%
route_4 route          simcoe_bf  routed        --        --       --        0         0      --         detailed route 32 min, clean
eco_4                  simcoe_bf  ECO           -0.204    -1.12    +0.016    --        0      --         ECO stage on route run 4
simcoe_bf_route_4      simcoe_bf  sign-off      -0.214    -0.53    +0.006    0         0      --         ECO run 5 (load drivers); divider on a gated clock, gatesim fails
route_5 route          simcoe_bf  routed        --        --       --        0         0      --         divider fix, rebuilt from the tree
simcoe_bf_route_5      simcoe_bf  sign-off      -0.336    -0.62    +0.001    0         0      --         ECO run 6 (slow-net drivers); min. area from the ECO reroute
eco_7                  simcoe_bf  sign-off      -0.002    -0.002   -0.020    0         0      625,480    ECO keeps the flow's wires; routing rules pass
eco_8                  simcoe_bf  ECO           +0.051    0.000    -0.080    --        0      --         two rounds; clock drivers below drivers, hold
eco_9                  simcoe_bf  sign-off      +0.053    0.000    -0.007    0         0      626,660    two rounds; late registers get leaf twins
eco_10                 simcoe_bf  sign-off      +0.019    0.000    +0.050    0         0      626,786    three rounds, moved leaves; signoff OPEN
mask_eco_2             mask ECO   sign-off      -0.002    -0.002   +0.059    0         0      642,129    on ECO run 10; 894 cells; signoff OPEN
mask_eco_3             mask ECO   sign-off      +0.021    0.000    +0.050    0         0      642,651    margin buffers; A_DOUT[17] cap; FAIL
mask_eco_4             mask ECO   sign-off      +0.015    0.000    +0.043    0         0      643,403    980 cells; signoff OPEN, tool rows only
make_signoff_1         all        sign-off      +0.015    0.000    +0.043    0         0      643,403    clean clone of ae8d6b5; the ECO's figures, as recorded
make_signoff_2         all        sign-off      +0.015    0.000    +0.043    0         0      643,403    clean clone of 250890b (release); own checks pass
make_signoff_3         all        sign-off      +0.015    0.000    +0.043    0         0      643,403    clean clone of 26a2f04 (release 1.1); ECO checks pass
liberty_revision_1     simcoe_bf  flat timing   -0.243    -0.474   +0.032    --        --     --         ECO run 10 at cells 0.1.4; pin capacitance ranges
simcoe_bf_place_5      simcoe_bf  placement     -0.007    -0.007   -0.576    --        --     --         branch release-1.2: rows cut NWell to NWell
simcoe_bf_route_6      simcoe_bf  sign-off      +0.053    0.000    -0.030    0         0      628,250    branch release-1.2: cells 0.1.4; no NW.b1; cap 1 pin
simcoe_bf_cts_3        simcoe_bf  global route  +0.051    0.000    --        --        --     --         hold repair above 0.9 ns setup; GRT-0116
eco_11 (try 2)         simcoe_bf  ECO           +0.033    0.000    +0.050    --        0      --         margin 0.15 ns; round 5 signal 11
eco_11                 simcoe_bf  sign-off      +0.156    0.000    +0.050    --        0      --         try 3; FAIL on clock slew, 5 pins; DRC passes
mask_eco_5             mask ECO   ECO           -1.333    -1.33    +0.051    --        0      --         on ECO run 11; access_mask D; 2 antenna nets
eco_12 (try 1)         simcoe_bf  ECO           -1.154    -1.15    +0.051    --        0      --         twins by place: clock slew 132 ps
eco_12 (try 2)         simcoe_bf  ECO           --        --       --        --        --     --         repair in func; stopped, signal 11
eco_12                 simcoe_bf  ECO           +0.035    0.000    +0.053    --        0      --         try 3, round 4; round 5 signal 11
eco_12 (try 4)         simcoe_bf  ECO           --        --       --        --        --     --         incremental router; GRT-0703 round 1
mask_eco_6 (trial)     mask ECO   ECO           +0.185    0.000    +0.010    --        0      --         on ECO run 11; access_mask +2.277
simcoe_bf_place_6      simcoe_bf  placement     +0.052    0.000    --        --        --     --         scan_en gate, Metal5 row straps; 54.4%
route_7 groute (1)     simcoe_bf  global route  -0.326    -1.29    -1.713    0         --     --         shift hold -1.177 on scan_en; set aside
route_7 groute         simcoe_bf  global route  -0.326    -1.74    -1.711    0         --     --         flow mode leaves scan_en out
route_7 route          simcoe_bf  routed        --        --       --        0         0      --         detailed route 30 min, clean
eco_13 (try 1)         simcoe_bf  ECO           +0.075    0.000    -0.109    --        0      --         three rounds; shift hold -0.180
eco_13                 simcoe_bf  ECO           +0.075    0.000    +0.052    --        0      --         fourth round without clock edits
eco_13 sign-off        simcoe_bf  sign-off      +0.075    0.000    +0.052    0         0      626,057    FAIL clocks 281 ps (5 pins); IR 0.44%
eco_14                 simcoe_bf  ECO           +0.102    0.000    +0.049    --        0      --         twins by place; clocks group 126 ps
eco_14 sign-off        simcoe_bf  sign-off      +0.102    0.000    +0.049    0         0      626,951    OPEN, pending rows only; replaced by route_8
mask_eco_7             mask ECO   sign-off      +0.166    0.000    +0.047    0         0      --         on eco_13; FAIL frozen (91), electrical
mask_eco_8             mask ECO   sign-off      +0.162    0.000    +0.037    0         4      --         on eco_14; FAIL routing, LVS (short), A_ADDR[5] slew
mask_eco_9             mask ECO   ECO           +0.106    0.000    -0.029    --        0      --         SRAM input buffers; shift hold, 1 antenna net
mask_eco_10            mask ECO   sign-off      +0.165    0.000    -0.033    0         0      --         FAIL slack: frozen hop behind a rerouted clock
mask_eco_11            mask ECO   sign-off      +0.108    0.000    +0.014    0         0      645,803    FAIL drc (M4Fil.b), goals; OPEN on pending rows
mask_eco_12            mask ECO   ECO           --        --       --        --        0      --         leaf taps, 1,048 cells; stopped, script rewritten
mask_eco_13            mask ECO   sign-off      +0.127    0.000    +0.039    0         0      643,811    near margins, 991 cells; FAIL clocks, 1 pin
mask_eco_14            mask ECO   sign-off      +0.128    0.000    +0.044    0         0      643,925    far clock buffers, 1,000 cells; OPEN, old rows only
route_8 eco_15         simcoe_bf  ECO           +0.127    0.000    +0.053    0         0      --         SRAM input diodes; GDS antennas 204.87 worst
route_8 sign-off       simcoe_bf  sign-off      +0.127    0.000    +0.052    0         0      632,723    OPEN, pending rows only; database of record
mask_eco_15            mask ECO   sign-off      +0.146    0.000    +0.040    0         0      650,401    FAIL frozen: diode count swept place11111
mask_eco_16            mask ECO   ECO           +0.064    0.000    +0.050    --        0      --         diodes not loads in cone copy; keeps place11111
mask_eco_16 sign-off   mask ECO   sign-off      +0.064    0.000    +0.031    --        --     650,424    record written; verdict lost with the build
route_8 again          simcoe_bf  sign-off      +0.127    0.000    +0.052    0         --     632,723    built again on a new machine, same; no DRC run
=====================  =========  ============  ========  =======  ========  ========  =====  =========  =======================================

Records: eco_1 in runs/simcoe_bf_route_3.rst (ECO stage), the route_3 rows in the same record,
eco_2 and eco_3 in runs/simcoe_bf_eco_2.rst, the route_4 and route_5 rows, eco_4, simcoe_bf_route_4 and
simcoe_bf_route_5 in runs/simcoe_bf_route_4.rst, eco_7, eco_8 and eco_9 in runs/simcoe_bf_eco_7.rst, eco_10 in runs/simcoe_bf_eco_10.rst, mask_eco_2 in runs/simcoe_bf_mask_eco_2.rst, make_signoff_1 in runs/make_signoff_1.rst, make_signoff_2 in runs/make_signoff_2.rst, make_signoff_3 in runs/make_signoff_3.rst, liberty_revision_1 in runs/liberty_revision_1.rst, simcoe_bf_place_5, simcoe_bf_route_6, simcoe_bf_cts_3, eco_11, mask_eco_5, eco_12 and mask_eco_6 in their own records, simcoe_bf_place_6, the route_7 rows, eco_13 and eco_14 in runs/simcoe_bf_route_7.rst, mask_eco_7 in runs/simcoe_bf_mask_eco_7.rst, mask_eco_8 and mask_eco_9 in runs/simcoe_bf_mask_eco_8.rst, mask_eco_10 and mask_eco_11 in runs/simcoe_bf_mask_eco_10.rst, mask_eco_12 to mask_eco_14 in runs/simcoe_bf_mask_eco_12.rst, the route_8 rows and mask_eco_15 in runs/simcoe_bf_route_8.rst, mask_eco_16 in runs/simcoe_bf_mask_eco_16.rst, mask_eco_3 and mask_eco_4 in runs/simcoe_bf_mask_eco_3.rst and runs/simcoe_bf_mask_eco_4.rst (mask ECO run 1 in
runs/simcoe_bf_mask_eco_1.rst). The ECO rows' figures,
eco_7, eco_9 and eco_10 aside, are the stage's own extraction (reports/5_4_eco.txt to 5_6_eco.txt), not
sign-off's; the eco_7, eco_9 and eco_10 rows are sign-off's.
The clock tree row simcoe_bf_cts_2 is the tree of route run 3, read with both corners in one
session.

For simcoe_bf_place_1 the slack is at placement and the hold figure is
before the clock tree; after the tree and global route the flow's own report
read -0.025 ns of setup and -0.979 ns of hold on the output bus, with both
corners in one session.

For the routed runs the DRC column is the router's own checker as sign-off runs it; the kit's
DRC deck is reported in runs/simcoe_bf_route_1.rst.
