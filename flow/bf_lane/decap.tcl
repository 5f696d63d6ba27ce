# DECAP
# The kit's Liberty gives its decap cells no capacitance, so each
# sg13g2_decap_8 counts as one unit and the target is a number of cells,
# about half of the free area. insert_decap puts them where the static drop
# is highest. They go in before detailed routing, because decap cells added
# as fill after routing can break M1.b.
analyze_power_grid -net VDD
insert_decap -target_cap 2000 -cells {sg13g2_decap_8 1}
global_connect
