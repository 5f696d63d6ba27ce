# DECAP
# The kit's Liberty gives its decap cells no capacitance, so the target counts sg13g2_decap_8
# cells as one unit each. insert_decap puts them where the static drop is highest, and before
# detailed routing, because decap added as fill after routing can break M1.b.
analyze_power_grid -net VDD
insert_decap -target_cap 20000 -cells {sg13g2_decap_8 1}
global_connect
