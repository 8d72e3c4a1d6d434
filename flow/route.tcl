# Detailed routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage groute

set report_dir $layout_dir/reports
file mkdir $report_dir

# Fill the rows before routing
# Fill cells only: the kit's decap cells break rule M1.b beside some cells.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Route in detail
set violations [route_in_detail $report_dir/route_drc.rpt]
check_antennas -report_file $report_dir/route_antennas.rpt

# Reroute the nets of the violations that the router left
# Where the settings allow rounds, each round takes the wires of the nets that
# a violation names off and routes them again from their global routes.
proc violation_nets {report} {
  set handle [open $report]
  set names [regexp -all -inline -line {net:(\S+)} [read $handle]]
  close $handle
  set nets {}
  foreach {match name} $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

if {[info exists route_repair_rounds]} {
  for {set round 1} {$round <= $route_repair_rounds && $violations > 0} {incr round} {
    set nets [violation_nets $report_dir/route_drc.rpt]
    puts "route: round $round, rerouting [llength $nets] nets of $violations violations"
    global_route -start_incremental
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    set violations [route_in_detail $report_dir/route_drc.rpt]
  }
  check_antennas -report_file $report_dir/route_antennas.rpt
}

# Stop on violations that the router left
puts "route: $violations violations left"
if {$violations > 0} {
  error "route: detailed routing left $violations violations, see $report_dir/route_drc.rpt"
}

# Save the design before extraction, which would lose the router's patches
save_stage route

# Report timing on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/route.spef
read_spef $layout_dir/route.spef
report_checks -path_delay max -group_path_count 10 -fields {slew fanout} -format full_clock_expanded \
  > $report_dir/route_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/route_hold_paths.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
