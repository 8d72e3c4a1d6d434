# Timing repair after the clock tree

# Read the constraints with the tree in place, so that clocks are propagated
# and port budgets count from the mean clock arrival at the registers
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage cts

set report_dir $layout_dir/reports
file mkdir $report_dir
estimate_parasitics -placement

# Repair slew, load and fanout
# The test ports leave case analysis for this repair, because the router's
# timer gives constant nets no slew and sign-off times them all the same.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup at the slow corner and hold at the fast one
# Hold keeps 0.1 ns in hand, which the SRAM inputs need at sign-off.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew fanout} -format full_clock_expanded \
  > $report_dir/repair_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/repair_hold_paths.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

save_stage repair
