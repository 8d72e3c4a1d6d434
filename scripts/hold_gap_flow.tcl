# Hold gap, layout timing

# Check the inputs
foreach name {LAYOUT_DIR LAYOUT_SDC HOLD_GAP_STAGE HOLD_GAP_FROM HOLD_GAP_TO HOLD_GAP_REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL hold_gap: environment variable $name is not set"
    exit 1
  }
}
set stage_db $env(LAYOUT_DIR)/$env(HOLD_GAP_STAGE).odb
if {![file readable $stage_db]} {
  puts "FAIL hold_gap: cannot read $stage_db"
  exit 1
}
set order [expr {[info exists env(HOLD_GAP_ORDER)] ? $env(HOLD_GAP_ORDER) : "before"}]
if {$order ni {before after}} {
  puts "FAIL hold_gap: HOLD_GAP_ORDER must be before or after, not $order"
  exit 1
}
set watched [expr {[info exists env(HOLD_GAP_PINS)] ? $env(HOLD_GAP_PINS) : {}}]

# Reference pins of the port budgets, as the timer holds them
proc reference_pins {} {
  global layout_dir
  write_sdc -no_timestamp $layout_dir/hold_gap.sdc
  set handle [open $layout_dir/hold_gap.sdc]
  set constraints [read $handle]
  close $handle
  set found {}
  foreach line [split $constraints \n] {
    if {[regexp {get_clocks \{?(\w+)\}?\].*-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\]\s]+))\]} $line -> clock braced bare]} {
      dict set found $braced$bare $clock
    }
  }
  if {![dict size $found]} {
    puts "FAIL hold_gap: no -reference_pin in $layout_dir/hold_gap.sdc"
    exit 1
  }
  return $found
}

# Clock arrivals of a clock's registers, {corner {pin ns}}
# The SDC's helper defines sinks in a session without OpenSTA's inner
# commands, and measure (in seconds) in one with them, so take whichever
# this session has.
proc register_arrivals {clock} {
  if {[llength [info commands ::clock_arrival::sinks]]} {
    return [::clock_arrival::sinks $clock]
  }
  if {![llength [info commands ::clock_arrival::measure]]} {
    puts "FAIL hold_gap: the SDC's helper gave no clock arrivals"
    exit 1
  }
  set found {}
  dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
    dict for {corner seconds} $corners {
      dict set found $corner $pin [sta::time_sta_ui $seconds]
    }
  }
  return $found
}

# Print the mean clock arrival and that of each pin, as the SDC's helper sees them
proc report_arrivals {label pins} {
  foreach clock [lsort -unique [dict values $pins]] {
    dict for {corner latencies} [register_arrivals $clock] {
      set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
      puts [format "hold_gap: %s %s %s mean %.4f ns over %d registers" $label $clock $corner $mean [dict size $latencies]]
      dict for {pin latency} $latencies {
        set pin_name [get_full_name $pin]
        if {[dict exists $pins $pin_name] && [dict get $pins $pin_name] eq $clock} {
          puts [format "hold_gap: %s %s %s %.4f ns, %+.4f ns off the mean" $label $corner $pin_name $latency [expr {$latency - $mean}]]
        }
      }
    }
  }
}

# Load the stage as the routed-design ECO loads it
# With HOLD_GAP_ORDER=after the constraints are read once the extraction is
# in, so that the port budgets pick their reference pins on extracted wires.
set ::clock_tree_built 1
source [file join [pwd] flow setup.tcl]
load_stage $env(HOLD_GAP_STAGE) [expr {$order eq "before"}]
puts "hold_gap: $stage_db with $sdc_file read $order the extraction"
if {![info exists timing_views] || $timing_views ne "signoff"} {
  puts "FAIL hold_gap: the settings do not time with sign-off's views"
  exit 1
}
if {$order eq "before"} {
  set pins [reference_pins]
  foreach pin $watched {
    dict set pins $pin clk
  }
  report_arrivals "no wires" $pins
}

# Read each corner's extraction as the ECO does
set name hold_gap
write_signoff_spef $layout_dir/$name.spef $layout_dir/${name}_slow.spef $layout_dir/${name}_fast.spef
read_spef -corner slow $layout_dir/${name}_slow.spef
read_spef -corner fast $layout_dir/${name}_fast.spef
if {$order eq "after"} {
  read_sdc $sdc_file
  apply_layout_settings
}
set pins [reference_pins]
dict for {pin clock} $pins {
  puts "hold_gap: reference $clock,$pin"
}
foreach pin $watched {
  dict set pins $pin clk
}
report_arrivals extracted $pins

# Report the path
# Keep the slack apart, because the path object is freed by the report.
set_cmd_units -time ns -capacitance fF
set path [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $env(HOLD_GAP_TO)]] 0]
if {$path eq "" || [get_full_name [get_property $path startpoint]] ne $env(HOLD_GAP_FROM)} {
  puts "FAIL hold_gap: no hold path from $env(HOLD_GAP_FROM) to $env(HOLD_GAP_TO)"
  exit 1
}
set slack [get_property $path slack]
report_checks -path_delay min -scenes fast -to [get_pins $env(HOLD_GAP_TO)] \
  -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 4 > $env(HOLD_GAP_REPORT)
puts [format "hold_gap: slack %.4f ns from %s to %s" $slack $env(HOLD_GAP_FROM) $env(HOLD_GAP_TO)]
puts [format "hold_gap: worst hold %.4f ns" [sta::worst_slack -min]]

# Compare every port path with sign-off's facts of the same corner
if {![info exists env(HOLD_GAP_FACTS)] || $env(HOLD_GAP_FACTS) eq ""} {
  exit 0
}
if {![file readable $env(HOLD_GAP_FACTS)]} {
  puts "FAIL hold_gap: cannot read $env(HOLD_GAP_FACTS)"
  exit 1
}
set handle [open $env(HOLD_GAP_FACTS)]
set gaps {input {} output {}}
while {[gets $handle line] >= 0} {
  lassign [split $line \t] kind side role port signoff_slack end start
  if {$kind ne "slack" || $side ne "min" || $role ni {hold {output hold}}} {
    continue
  }
  if {!$port && [string first / $start] >= 0} {
    continue
  }
  set target [expr {$port ? [get_ports -quiet $end] : [get_pins -quiet $end]}]
  if {[llength $target] != 1} {
    puts "FAIL hold_gap: $end of the facts is not in the layout"
    exit 1
  }
  set path [lindex [find_timing_paths -path_delay min -scenes fast -to $target] 0]
  if {$path eq ""} {
    puts "FAIL hold_gap: no hold path to $end"
    exit 1
  }
  set gap [expr {[get_property $path slack] - $signoff_slack}]
  dict lappend gaps [expr {$port ? "output" : "input"}] [list $gap "$start to $end"]
}
close $handle

# Sum up the gaps, the flow's slack less sign-off's
foreach class {input output} {
  set found [lsort -real -index 0 [dict get $gaps $class]]
  if {![llength $found]} {
    puts "FAIL hold_gap: no $class port path in $env(HOLD_GAP_FACTS)"
    exit 1
  }
  set sum [tcl::mathop::+ {*}[lmap item $found { lindex $item 0 }]]
  puts [format "hold_gap: %d %s port paths, mean gap %+.4f ns" [llength $found] $class [expr {$sum / [llength $found]}]]
  puts [format "hold_gap: %s least %+.4f ns, %s" $class {*}[lindex $found 0]]
  puts [format "hold_gap: %s most %+.4f ns, %s" $class {*}[lindex $found end]]
}
