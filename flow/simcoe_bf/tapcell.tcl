# ROWS AROUND MACROS
# The SRAMs carry NWell up to their edges, and a standard cell row holds NWell over its full
# width, so no row may start within the kit's NWell spacing (NW.b1, 1.8 um, by query) of a
# macro. In route run 3, rows cut at the macro edges left cell NWell 1.565 um above banks 6
# and 7, the coefficient SRAM and filter SRAM 2. The kit has no tap cells, so this replaces the
# platform's tap script, which only cuts the rows at the edges.
source [file join [file dirname [info script]] .. common kit_rules.tcl]
set nwell_gap [kit_rule NW_b1]
utl::info FLW 403 "rows kept [format %.2f $nwell_gap] um clear of macro edges"
cut_rows -halo_width_x $nwell_gap -halo_width_y $nwell_gap
