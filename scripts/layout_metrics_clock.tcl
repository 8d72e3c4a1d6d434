# Layout metrics clock trees

source [file join [file dirname [info script]] check_report.tcl]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Read a pin's rising clock arrival, midway between early and late
# The SDC derates clock paths by 5% either way, so the midpoint is the
# arrival without derates.
proc clock_arrival {pin} {
  with_output_to_variable report [list report_arrival -digits 6 $pin]
  if {![regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]: $report"
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

# Name an SRAM for its key, such as coef_memory_0 for
# u_coef_memory.gen_macro[0].u_sram.u_macro
proc short_name {sram} {
  set name [get_full_name $sram]
  regsub {\.u_sram\.u_macro$} $name {} name
  regsub -all {\.gen_macro\[([0-9]+)\]} $name {_\1} name
  regsub -all {(^|\.)u_} $name {\1} name
  regsub -all {[^A-Za-z0-9_]+} $name _ name
  return [string trim $name _]
}

set views [file join [file dirname [info script]] .. flow signoff_views.tcl]

# Read the SRAM advance windows and the clk skew limit of a variant
# The settings are sourced in an interpreter of their own, so that they set
# nothing in this session.
proc read_limits {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set settings [interp create]
  set status [catch {
    $settings eval [list source $file]
    list [$settings eval {set sram_advance_windows}] [$settings eval {set clock_skew_target}]
  } result]
  interp delete $settings
  if {$status} {
    error "cannot take the limits from $file: $result"
  }
  lassign $result windows max_skew
  if {[catch {dict size $windows}] || [dict size $windows] == 0} {
    error "$file gives no SRAM advance windows: $windows"
  }
  dict for {master window} $windows {
    if {[llength $window] != 2 || ![string is double -strict [lindex $window 0]]
        || ![string is double -strict [lindex $window 1]] || [lindex $window 0] >= [lindex $window 1]} {
      error "$file gives $master the window '$window', not two rising figures in ns"
    }
  }
  if {![string is double -strict $max_skew] || $max_skew <= 0} {
    error "$file gives clock_skew_target '$max_skew', not a figure in ns"
  }
  return [list $windows $max_skew]
}

proc measure {} {
  global env views

  # Check the inputs
  foreach name {METRICS_DEF METRICS_SDC METRICS_DIR METRICS_CORNER PDK_ROOT FLOW_HOME} {
    if {![info exists env($name)] || $env($name) eq ""} {
      error "environment variable $name is not set"
    }
  }
  uplevel #0 [list source $views]
  set corner $env(METRICS_CORNER)
  switch $corner {
    slow {
      set libs [signoff_libraries slow_1p08V_125C]
    }
    fast {
      set libs [signoff_libraries fast_1p32V_m40C]
    }
    default {
      error "METRICS_CORNER must be slow or fast, not $corner"
    }
  }
  set spef $env(METRICS_DIR)/$corner.spef

  # Take a variant's limits, or revision A's
  set windows {}
  set max_skew {}
  if {[info exists env(METRICS_SETTINGS)] && $env(METRICS_SETTINGS) ne ""} {
    lassign [read_limits $env(METRICS_SETTINGS)] windows max_skew
    set listed {}
    dict for {master window} $windows {
      lappend listed "$master [lindex $window 0] to [lindex $window 1] ns"
    }
    puts "metrics: limits from $env(METRICS_SETTINGS), clk skew at most $max_skew ns, SRAM clock advance [join $listed {, }]"
  }
  foreach file [concat $libs $env(METRICS_DEF) $spef $env(METRICS_SDC)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # Load the corner's views, the layout and its parasitics
  # The constraints come after the parasitics, as in sign-off, because the
  # port budgets take their reference register from the propagated arrivals.
  suppress_message STA 1212
  foreach lib $libs {
    read_liberty $lib
  }
  read_signoff_lefs
  read_def $env(METRICS_DEF)
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $env(METRICS_SDC)
  foreach clock {clk hclk} {
    if {[llength [get_clocks -quiet $clock]] != 1 || ![get_property [get_clocks $clock] is_propagated]} {
      error "$env(METRICS_SDC) gives no propagated clock $clock"
    }
  }

  # Check that every loaded net has parasitics
  # A driver of no load, such as an unused input port, has no wire, so it is
  # the only kind allowed to go without.
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "cannot read report_parasitic_annotation: $report"
  }
  set lines [split $report "\n"]
  set first [lsearch -regexp $lines {unannotated drivers}]
  set last [lsearch -regexp $lines {partially unannotated drivers}]
  set block [ord::get_db_block]
  set idle 0
  foreach line [lrange $lines $first+1 $last-1] {
    set escaped [string trim $line]
    set name [string map {\\ {}} $escaped]
    if {$name eq ""} {
      continue
    }
    set driver [$block findBTerm $name]
    foreach candidate [list $escaped $name] {
      if {$driver eq "NULL"} {
        set driver [$block findITerm $candidate]
      }
    }
    if {$driver eq "NULL"} {
      error "cannot find the unannotated driver $name"
    }
    set net [$driver getNet]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      error "$name drives a net with no parasitics in $spef"
    }
    incr idle
  }
  if {$idle != $unannotated || $partial != 0} {
    error "$spef leaves $unannotated drivers unannotated and $partial in part, $idle of them without load"
  }
  puts "metrics: $corner corner, $spef read, $idle drivers of no load without parasitics"

  # Measure each clock's tree
  foreach clock {clk hclk} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      error "no register on $clock"
    }
    set arrivals {}
    foreach pin $pins {
      lassign [clock_arrival $pin] pin_clock arrival
      if {$pin_clock ne $clock} {
        error "[get_full_name $pin] is clocked by $pin_clock, not $clock"
      }
      lappend arrivals $arrival
    }
    set all_mean($clock) [mean $arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$latest - $earliest}]
    set message [format "%d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      [llength $pins] $earliest $latest $all_mean($clock) $skew]
    if {$clock eq "clk" && $corner eq "slow" && $max_skew ne ""} {
      judge {$skew <= $max_skew} metrics_clock_${clock}_$corner "$message (at most $max_skew ns)"
    } else {
      puts "info metrics_clock_${clock}_$corner $message"
    }
  }

  # Find the registers around each SRAM
  # These launch the worst hold path into each SRAM input and capture each
  # SRAM output, whatever buffers or logic lie between.
  set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
  if {[llength $srams] != 8} {
    error "found [llength $srams] SRAMs, not 8"
  }
  set around_all {}
  foreach sram $srams {
    set clock_pin [get_pins -of_objects $sram -filter "name == A_CLK"]
    set inputs [get_pins -of_objects $sram -filter "direction == input"]
    set ends {}
    foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count 10000 -endpoint_path_count 1] {
      lappend ends [get_property $path startpoint]
    }
    foreach path [find_timing_paths -from $clock_pin -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
    set names {}
    foreach end $ends {
      if {![get_property $end is_port]} {
        lappend names [get_full_name [get_cells -of_objects $end]]
      }
    }
    set pins {}
    foreach name [lsort -unique $names] {
      set pin [get_pins -quiet -of_objects [get_cells $name] -filter "name == CLK"]
      if {[llength $pin] == 1} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      error "no register around [get_full_name $sram]"
    }
    set around($sram) $pins
    lappend around_all {*}$pins
  }
  set around_all [lsort -unique $around_all]
  puts "metrics: [llength $around_all] registers launch SRAM inputs or capture SRAM outputs at the $corner corner"

  # Judge the SRAM clock advance
  # The advance is held at the slow corner, where the SRAM timing budget is
  # set. At the fast corner every delay of the tree, the advance with it,
  # shrinks by about half, so that figure is reported without a limit.
  set sram_arrivals {}
  set keys {}
  foreach sram $srams {
    lassign [clock_arrival [get_pins -of_objects $sram -filter "name == A_CLK"]] pin_clock arrival
    if {$pin_clock ne "clk"} {
      error "[get_full_name $sram] is clocked by $pin_clock, not clk"
    }
    lappend sram_arrivals $arrival
    set key metrics_sram_clock_advance_${corner}_[short_name $sram]
    if {$key in $keys} {
      error "two SRAMs share the key $key"
    }
    lappend keys $key
    set around_mean [mean [lmap pin $around($sram) {lindex [clock_arrival $pin] 1}]]
    set advance [expr {$around_mean - $arrival}]
    set message [format "%s at %.3f ns, %.3f ns ahead of its %d registers" \
      [get_full_name $sram] $arrival $advance [llength $around($sram)]]
    if {$corner eq "slow" && $windows eq ""} {
      judge {$advance >= 0.3 && $advance <= 0.5} $key "$message (0.3 to 0.5 ns)"
    } elseif {$corner eq "slow"} {
      set master [get_property $sram ref_name]
      if {![dict exists $windows $master]} {
        error "$env(METRICS_SETTINGS) gives no advance window for $master"
      }
      lassign [dict get $windows $master] low high
      judge {$advance >= $low && $advance <= $high} $key "$message ($low to $high ns for $master)"
    } else {
      puts "info $key $message"
    }
  }
  set sram_mean [mean $sram_arrivals]
  set around_mean [mean [lmap pin $around_all {lindex [clock_arrival $pin] 1}]]
  puts [format "info metrics: SRAM clock pins %.3f ns ahead of all clk registers at the %s corner" \
    [expr {$all_mean(clk) - $sram_mean}] $corner]
  set advance [expr {$around_mean - $sram_mean}]
  set message [format "SRAM clock pins %.3f ns ahead of the registers around them on average" $advance]
  if {$corner eq "slow" && $windows eq ""} {
    judge {$advance >= 0.3 && $advance <= 0.5} metrics_sram_clock_advance_$corner "$message (0.3 to 0.5 ns)"
  } else {
    puts "info metrics_sram_clock_advance_$corner $message"
  }
}

set start [clock seconds]
if {[catch measure message]} {
  puts "FAIL metrics could not run: clock timing: $message"
  exit 1
}
puts "metrics: $::env(METRICS_CORNER) corner finished with $failures misses in [expr {[clock seconds] - $start}] s"
exit 0
