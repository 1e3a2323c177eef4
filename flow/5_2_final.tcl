# ----------------------------------------------------------------------
# 5_2_final.tcl
# Final database, DEF, netlist and reports
# ----------------------------------------------------------------------

set input_db   5_1_fill
set clocks_built 1
source [file join [file dirname [info script]] open.tcl]

check_placement
check_power_grid -net VDD
check_power_grid -net VSS
drt::check_drc -output_file $reports/5_2_drc.rpt

hook_extract
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_2_electrical.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/5_2_setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $reports/5_2_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/5_2_hold.rpt

save_stage 5_2_final
