# Procedures shared by revision B's rounds and revision C's ECO

# Stop unless every named environment variable is set
proc require_environment {label names} {
  global env
  foreach name $names {
    if {![info exists env($name)] || $env($name) eq ""} {
      puts "FAIL $label: environment variable $name is not set"
      exit 1
    }
  }
}

# Route again the nets whose pins changed or moved, then fill
# The wires of the named nets are taken out and the incremental global route
# that the caller started is ended, so that only those nets are routed again.
# Stops with an error that gives the reason when detailed routing leaves a
# violation or its report cannot be read. The reports go to $out/reports.
proc route_changed_nets {block net_names out} {
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_thread_count 8
  set_routing_layers -signal Metal1-Metal5
  detailed_route -output_drc $out/reports/drc.rpt -verbose 1
  set_thread_count 4
  set violations 0
  if {[file exists $out/reports/drc.rpt]} {
    set handle [open $out/reports/drc.rpt]
    set text [read $handle]
    close $handle
    set violations [regexp -all -line {^violation type:} $text]
    if {$violations == 0 && [string trim $text] ne ""} {
      error "cannot read the violations in $out/reports/drc.rpt"
    }
  }
  if {$violations > 0} {
    error "detailed routing left $violations violations, see $out/reports/drc.rpt"
  }
  check_antennas -report_file $out/reports/antennas.rpt

  # Fill and join the supplies
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement -verbose
}
