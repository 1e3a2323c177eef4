# ----------------------------------------------------------------------
# 5_1_fill.tcl
# Filler and decap cells in the free sites
# ----------------------------------------------------------------------

set input_db   4_2_detail_route
set clocks_built 1
source [file join [file dirname [info script]] open.tcl]

filler_placement $fill_cells
global_connect
check_placement

save_stage 5_1_fill
