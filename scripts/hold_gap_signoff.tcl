# Hold gap, sign-off timing

# Check the inputs
foreach name {HOLD_GAP_DEF HOLD_GAP_SPEF HOLD_GAP_SDC HOLD_GAP_LIBS HOLD_GAP_CORNER HOLD_GAP_MODE HOLD_GAP_FROM HOLD_GAP_TO HOLD_GAP_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL hold_gap: environment variable $name is not set"
    exit 1
  }
}
foreach file [concat $env(HOLD_GAP_DEF) $env(HOLD_GAP_SPEF) $env(HOLD_GAP_SDC) $env(HOLD_GAP_LIBS)] {
  if {![file readable $file]} {
    puts "FAIL hold_gap: cannot read $file"
    exit 1
  }
}
set root [pwd]
source $root/flow/signoff_views.tcl

# Load one corner of the routed design
foreach lib $env(HOLD_GAP_LIBS) {
  read_liberty $lib
}
read_signoff_lefs
read_def $env(HOLD_GAP_DEF)
puts "hold_gap: $env(HOLD_GAP_CORNER) corner of $env(HOLD_GAP_DEF)"

# Read parasitics and constraints as sign-off does
# The SDC asks for clock arrivals, so the parasitics come first, and again
# after it so that the port loads reach every reduced net model.
read_spef $env(HOLD_GAP_SPEF)
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $env(HOLD_GAP_CORNER) SIGNOFF_ROLE fast SIGNOFF_MODE $env(HOLD_GAP_MODE)] {
  set ::$name $value
  set ::env($name) $value
}
foreach sdc $env(HOLD_GAP_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $env(HOLD_GAP_SPEF)

# Report the path and its port reference
set_cmd_units -time ns -capacitance fF
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "hold_gap: reference $key"
}

# Keep the slack apart, because the path object is freed by the report
set path [lindex [find_timing_paths -path_delay min -to [get_pins $env(HOLD_GAP_TO)]] 0]
if {$path eq "" || [get_full_name [get_property $path startpoint]] ne $env(HOLD_GAP_FROM)} {
  puts "FAIL hold_gap: no hold path from $env(HOLD_GAP_FROM) to $env(HOLD_GAP_TO)"
  exit 1
}
set slack [get_property $path slack]
report_checks -path_delay min -to [get_pins $env(HOLD_GAP_TO)] \
  -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 4 > $env(HOLD_GAP_REPORT)
puts [format "hold_gap: slack %.4f ns from %s to %s" $slack $env(HOLD_GAP_FROM) $env(HOLD_GAP_TO)]
puts [format "hold_gap: worst hold %.4f ns" [sta::worst_slack -min]]
