# Routed-design ECO

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Read the constraints after the extraction where the settings ask for it
# The port budgets take their reference register from the clock arrivals at
# the moment the SDC is read. Before the extraction the timer sees no wires,
# and the register it then picks arrives later on the routed design than the
# one sign-off picks, which makes hold at the input ports look better.
set late_constraints [expr {[info exists eco_constraints_after_extraction] && $eco_constraints_after_extraction}]
load_stage route [expr {!$late_constraints}]

set report_dir $layout_dir/reports
file mkdir $report_dir
set rules $platform_dir/rcx_patterns.rules

# Margins to keep on extracted wires
# Sign-off extracts the slow corner with maximum and the fast corner with
# minimum RC, 12% off the nominal rules read here, so hold keeps 0.05 ns in
# hand.
set setup_target 0.0
set hold_target 0.05

# Extract the routed design and read its parasitics
# With sign-off's views, each corner gets sign-off's own extraction, so that
# hold needs only the target that the variant's settings give.
proc read_extracted {name} {
  global layout_dir rules timing_views
  if {[info exists timing_views] && $timing_views eq "signoff"} {
    write_signoff_spef $layout_dir/$name.spef $layout_dir/${name}_slow.spef $layout_dir/${name}_fast.spef
    read_spef -corner slow $layout_dir/${name}_slow.spef
    read_spef -corner fast $layout_dir/${name}_fast.spef
  } else {
    extract_parasitics -ext_model_file $rules
    write_spef $layout_dir/$name.spef
    read_spef $layout_dir/$name.spef
  }
}

if {[info exists eco_hold_target]} {
  set hold_target $eco_hold_target
}

# Count limit violations with the test ports out of case analysis, since
# the router's timer gives constant nets no slew and sign-off times them
proc limit_violations {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  with_output_to_variable report {report_check_types -violators -max_slew -max_capacitance -max_fanout}
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return [llength [regexp -all -inline -line {VIOLATED} $report]]
}

read_extracted eco
if {$late_constraints} {
  read_sdc $sdc_file
  apply_layout_settings
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set limits_before [limit_violations]
puts [format "eco: before, setup %.3f ns, hold %.3f ns, %d limit violations" $setup_before $hold_before $limits_before]

# Repair what the extracted wires show, and route the changes
# Fill cells come out so that new buffers find room, and go back after.
if {$setup_before < $setup_target || $hold_before < $hold_target || $limits_before > 0} {
  remove_fillers
  global_route -start_incremental
  if {$limits_before > 0} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  if {$setup_before < $setup_target} {
    repair_timing -setup -setup_margin [expr {$setup_target + 0.02}]
  }
  if {$hold_before < $hold_target} {
    repair_timing -hold -hold_margin [expr {$hold_target + 0.02}]
  }
  detailed_placement
  global_route -end_incremental
  set violations [route_in_detail $report_dir/eco_drc.rpt]
  if {$violations > 0} {
    error "eco: detailed routing left $violations violations, see $report_dir/eco_drc.rpt"
  }
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement -verbose
  check_antennas -report_file $report_dir/eco_antennas.rpt
} else {
  puts "eco: nothing to repair"
}

# Save the final design
save_stage final
write_verilog $layout_dir/final.v

# Report timing on extracted parasitics
read_extracted final
report_checks -path_delay max -group_path_count 10 -fields {slew fanout} -format full_clock_expanded \
  > $report_dir/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/final_hold_paths.rpt
puts [format "eco: after, setup %.3f ns, hold %.3f ns, %d limit violations" \
  [sta::worst_slack -max] [sta::worst_slack -min] [limit_violations]]
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

# Report the share of hold cells
# Hold repair names its buffers hold*, and resizes others to delay cells,
# which nothing else uses.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
puts [format "eco: %d hold cells, %.0f um2, %.2f%% of %.0f um2 of cells" $hold_cells $hold_area \
  [expr {100.0 * $hold_area / $cell_area}] $cell_area]
