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
# a violation names off and routes them again from their global routes. The
# same two nets alone can tie the same knot again, so the signal nets of the
# cells and SRAM pins within 30 um of each violation are taken off too. A
# spacing knot between two state SRAM pins stayed through two rounds with a
# reach of 3 and of 10 um, and cleared at 30 um (36 nets).
proc box_overlaps {rect box} {
  lassign $box x_low y_low x_high y_high
  return [expr {[$rect xMax] >= $x_low && [$rect xMin] <= $x_high && [$rect yMax] >= $y_low && [$rect yMin] <= $y_high}]
}

proc violation_nets {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(30.0 * $dbu)}]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  foreach {match x_low y_low x_high y_high} [regexp -all -inline -line \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set box [list [expr {round($x_low * $dbu) - $reach}] [expr {round($y_low * $dbu) - $reach}] \
      [expr {round($x_high * $dbu) + $reach}] [expr {round($y_high * $dbu) + $reach}]]
    foreach inst [$block getInsts] {
      if {![box_overlaps [$inst getBBox] $box]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $nets} {
          continue
        }
        if {[[$inst getMaster] isBlock] && ![box_overlaps [$iterm getBBox] $box]} {
          continue
        }
        lappend nets $net
      }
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
