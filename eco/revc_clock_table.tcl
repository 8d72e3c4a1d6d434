# Revision C clock nets

foreach name {TABLE_DEF TABLE_SPEF TABLE_SDC TABLE_OUT PDK_ROOT FLOW_HOME} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL clock table: environment variable $name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] .. flow signoff_views.tcl]

# Load revision B at sign-off's slow corner
suppress_message STA 1212
foreach lib [signoff_libraries slow_1p08V_125C] {
  read_liberty $lib
}
read_signoff_lefs
read_def $env(TABLE_DEF)
read_spef $env(TABLE_SPEF)
set ::clock_tree_built 1
read_sdc $env(TABLE_SDC)

# Read a pin's rising clock arrival, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable report [list report_arrival -digits 6 $pin]
  if {![regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]: $report"
  }
  return [expr {($early + $late) / 2.0}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List every net of the clk tree below the root buffer
# A net counts when its driver is a clock buffer and all its loads are clock
# pins, buffer inputs or gate inputs of the tree.
set handle [open $env(TABLE_OUT)/clock_nets.tsv w]
puts $handle "net\tloads\tdriver\tdriver_x\tdriver_y\tarrival_ns"
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  set first [lindex $loads 0]
  set load_pin [get_pins -quiet "[[$first getInst] getName]/[[$first getMTerm] getName]"]
  if {$load_pin eq ""} {
    continue
  }
  if {[catch {clock_arrival $load_pin} arrival]} {
    continue
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  puts $handle [format "%s\t%d\t%s\t%.3f\t%.3f\t%.4f" [$net getName] [llength $loads] [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $arrival]
  incr nets
}
close $handle
puts "clock table: $nets clock nets"

# List the clock arrival of the registers that the mask talks to
set handle [open $env(TABLE_OUT)/register_arrivals.tsv w]
puts $handle "group\tregister\tarrival_ns"
foreach {group pattern} {
  write_data u_access_port.host_mem_wdata*
  access u_access_port.host_mem_addr*
  read_data u_access_port.held_rdata*
  word u_orbit_input.x_word_index*
  word u_orbit_input.stage_plane*
  residual u_orbit_input.residual*
} {
  set count 0
  foreach inst [get_cells $pattern] {
    set pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$pin eq ""} {
      continue
    }
    puts $handle [format "%s\t%s\t%.4f" $group [get_full_name $inst] [clock_arrival $pin]]
    incr count
  }
  if {$count == 0} {
    puts "FAIL clock table: no register matches $pattern"
    exit 1
  }
}
close $handle
puts "clock table: wrote $env(TABLE_OUT)"
