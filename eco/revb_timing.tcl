# Revision B timing at one corner

foreach name {TIMING_DEF TIMING_SPEF TIMING_SDC TIMING_CORNER TIMING_OUT HOLD_MARGIN SLEW_TARGET SLEW_LIMIT PDK_ROOT FLOW_HOME} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL timing: environment variable $name is not set"
    exit 1
  }
}
set corner $env(TIMING_CORNER)
set out $env(TIMING_OUT)
set hold_margin $env(HOLD_MARGIN)
set slew_target $env(SLEW_TARGET)
set limit $env(SLEW_LIMIT)

# Pick the corner's views
source [file join [file dirname [info script]] .. flow signoff_views.tcl]
switch $corner {
  slow {
    set libs [signoff_libraries slow_1p08V_125C]
  }
  fast {
    set libs [signoff_libraries fast_1p32V_m40C]
  }
  default {
    puts "FAIL timing: TIMING_CORNER must be slow or fast, not $corner"
    exit 1
  }
}
foreach file [concat $libs $env(TIMING_DEF) $env(TIMING_SPEF) $env(TIMING_SDC)] {
  if {![file readable $file]} {
    puts "FAIL timing: cannot read $file"
    exit 1
  }
}

# Load the design and its parasitics
# The constraints come after the parasitics, as in sign-off, because the port
# budgets take their reference register from the propagated clock arrivals.
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_signoff_lefs
read_def $env(TIMING_DEF)
read_spef $env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $env(TIMING_SDC)
report_parasitic_annotation

# Report the worst paths
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 4 \
  > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 4 \
  > $out/hold.rpt

# List the hold endpoints under the margin
# Each line gives the endpoint pin, its slack and the startpoint, so that the
# ECO can put delay on the data side of exactly that pin.
set handle [open $out/hold_misses.tsv w]
set hold_misses 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max [expr {$hold_margin - 1e-6}]] {
  set end_pin [get_full_name [get_property $path_end endpoint]]
  set start_pin [get_full_name [get_property $path_end startpoint]]
  puts $handle [format "%s\t%.4f\t%s" $end_pin [get_property $path_end slack] $start_pin]
  incr hold_misses
}
close $handle

# List the pins over the transition target
set handle [open $out/slew_misses.tsv w]
set slew_misses 0
set over_limit 0
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew == 0.0} {
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over_limit
  }
  if {$slew > $slew_target} {
    set driver [get_full_name [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
    puts $handle [format "%s\t%.4f\t%s" [get_full_name $pin] $slew $driver]
    incr slew_misses
  }
}
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

# Read the worst slew against each pin's own limit
# The SDC's limit is read above. A library limit below it (0.595 ns on the
# SRAM inputs at the slow corner) is left to the timer, and a pin that comes
# within the margin of one stops the ECO, since the round repairs only the
# nets over the SDC's target. A pin held to the SDC's own limit is such a net.
with_output_to_variable text {report_check_types -max_slew -digits 4}
if {![regexp -line {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)} $text all slew_pin pin_limit pin_slew pin_slack]} {
  puts "FAIL timing: cannot read the worst slew of report_check_types"
  exit 1
}
puts [format "timing: worst slew against its pin's limit on %s, %.4f ns of %.4f ns" $slew_pin $pin_slew $pin_limit]
if {$pin_limit < $limit - 0.0001 && $pin_slack < $limit - $slew_target} {
  puts "FAIL timing: $slew_pin is within the margin of its own slew limit"
  exit 1
}

puts [format "timing: %s corner, setup %.4f ns, hold %.4f ns, worst transition %.4f ns on %s" \
  $corner $setup $hold $worst_slew $worst_pin]
puts [format "timing: %d hold endpoints under %.3f ns, %d pins over %.3f ns, %d over the %.2f ns limit" \
  $hold_misses $hold_margin $slew_misses $slew_target $over_limit $limit]
set handle [open $out/summary.tsv w]
puts $handle [join [list $corner $setup $hold $worst_slew $over_limit $hold_misses $slew_misses] \t]
close $handle
