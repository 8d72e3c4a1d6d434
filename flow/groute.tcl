# Global routing

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_stage repair

set report_dir $layout_dir/reports
file mkdir $report_dir

# Remove the buffers and inverters that drive nothing
# The scan stitching takes each flop's scan input off the net that synthesis
# gave it. Where a placement repair buffer drove only that pin, the buffer is
# left without a load; the later repairs remove some of them and not others.
# Such a driver has no wire, so extraction writes no parasitics for it. A
# buffer's input net is visited again, since its own driver may be left
# without a load in turn. Spare cells have open outputs and stay.
set block [ord::get_db_block]
set unloaded 0
set pending {}
foreach inst [$block getInsts] {
  lappend pending [$inst getName]
}
for {set index 0} {$index < [llength $pending]} {incr index} {
  set inst [$block findInst [lindex $pending $index]]
  if {$inst eq "NULL" || [string match spare_* [$inst getName]]
      || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    continue
  }
  set output NULL
  set input NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
    continue
  }
  puts "groute: [$inst getName] drives nothing and is removed"
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  if {$input ne "NULL"} {
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pending [[$iterm getInst] getName]
      }
    }
  }
  incr unloaded
}
puts "groute: $unloaded buffers and inverters without a load removed"

# Keep room for detailed routing
# Metal2 and Metal3 keep the most in hand, since the cell pins and the SRAM
# pin escapes crowd them. The lane rows draw slots from all three macros of
# their row, so Metal2 and Metal4 keep a little less than at 12 lanes, where
# one track on one gcell edge of the lane rows was over.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15

# The router writes its congestion report only when some gcell edge is over
# capacity, so each route starts without one, and the last route's report
# is the one read at the end.
set congestion_report $report_dir/groute_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion_report -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1

# Legalize what repair added, and route it
global_route -start_incremental
detailed_placement
file delete -force $congestion_report
global_route -end_incremental

# Repair antennas with diodes
repair_antennas sg13g2_antennanp -ratio_margin 10
global_route -start_incremental
detailed_placement
file delete -force $congestion_report
global_route -end_incremental
check_antennas -report_file $report_dir/groute_antennas.rpt
check_placement -verbose

# Route the repaired design afresh where the settings ask for it
# An incremental route stores no congestion report of its own and leaves the
# first route's in place, so a fresh route tells whether overflow is left.
# The first route's markers are destroyed too, since the router writes them into the
# new report.
if {[info exists groute_final_full] && $groute_final_full} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL" && $markers ne ""} {
    odb::dbMarkerCategory_destroy $markers
  }
  file delete -force $congestion_report
  global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
}

# Report timing and congestion
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew fanout} -format full_clock_expanded \
  > $report_dir/groute_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/groute_hold_paths.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

save_stage groute

# Stop before detailed routing on overflow or missed timing
set overflow 0
if {[file exists $congestion_report]} {
  set handle [open $congestion_report]
  set overflow [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "groute: %d gcell edges over capacity, setup %.3f ns, hold %.3f ns" $overflow $setup $hold]
if {$overflow > 0 || $setup < -0.1 || $hold < 0.0} {
  error "groute: not ready for detailed routing"
}
