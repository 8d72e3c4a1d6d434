# Revision B constraints against revision A's

source [file join [file dirname [info script]] check_revb_def.tcl]

proc same_value {value target} {
  return [expr {[string is double -strict $value] && abs($value - $target) < 1e-6}]
}

# Read the constraint lines of an SDC, without comments and blank lines
proc sdc_lines {file} {
  set handle [open $file]
  set number 0
  set lines {}
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend lines [list $number [regsub -all {\s+} $line " "]]
  }
  close $handle
  return $lines
}

# Find the value that a line sets, as {hold_CLOCK value} or {transition value}
proc value_of {line} {
  if {[regexp {^set_clock_uncertainty -hold (\S+) \[get_clocks \{?(\w+)\}?\]$} $line -> value clock]} {
    return [list hold_$clock $value]
  }
  if {[regexp {^set_max_transition (\S+) \[current_design\]$} $line -> value]} {
    return [list transition $value]
  }
  return {}
}

# Mask the value of a line that revision B changes
proc masked {line} {
  set value [value_of $line]
  return [expr {[llength $value] ? [lindex $value 0] : $line}]
}

# Compare one mode's text with revision A's
proc compare_text {mode base_file revb_file} {
  set base [sdc_lines $base_file]
  set revb [sdc_lines $revb_file]

  # Judge the three values that revision B changes
  set found [dict create]
  foreach entry $revb {
    lassign $entry number line
    set value [value_of $line]
    if {[llength $value] == 2} {
      dict lappend found [lindex $value 0] "[lindex $value 1] (line $number)"
    }
  }
  set wrong {}
  foreach {item target} {hold_clk 0.06 hold_hclk 0.06 transition 0.9} {
    set values [expr {[dict exists $found $item] ? [dict get $found $item] : {}}]
    if {[llength $values] != 1 || ![same_value [lindex [lindex $values 0] 0] $target]} {
      lappend wrong "$item [expr {[llength $values] ? [join $values {, }] : {not set}}], not $target"
    }
  }
  judge {[llength $wrong] == 0} check_revb_sdc_${mode}_text \
    [expr {[llength $wrong] ? "[file tail $revb_file]: [join $wrong {; }]" : "[file tail $revb_file] sets hold uncertainty 0.06 on clk and hclk and max transition 0.9"}]

  # Compare the other lines, with the values masked
  set drift {}
  set count [expr {max([llength $base], [llength $revb])}]
  for {set index 0} {$index < $count && [llength $drift] < 3} {incr index} {
    lassign [lindex $base $index] was_number was
    lassign [lindex $revb $index] number now
    if {[masked $was] eq [masked $now]} {
      continue
    }
    if {$now eq ""} {
      lappend drift "it ends where revision A has '$was' (line $was_number)"
    } elseif {$was eq ""} {
      lappend drift "line $number '$now' follows the end of revision A's"
    } else {
      lappend drift "line $number '$now' where revision A has '$was'"
    }
  }
  judge {[llength $drift] == 0} check_revb_sdc_${mode}_drift \
    [expr {[llength $drift] ? "[file tail $revb_file] differs from [file tail $base_file]: [join $drift {; }]" : "[llength $revb] constraint lines equal to [file tail $base_file] but for those values"}]
}

# Read each mode into the timer
# Each SDC goes into a mode and scene of its own, so nothing of the other
# mode's constraints can linger in what is read back. Every SDC is read before
# the first scene is defined, since a scene defined in between hid the later
# mode's clocks from the timer.
proc read_modes {sdcs library_names} {
  foreach {mode file base} $sdcs {
    read_sdc -mode revb_$mode $file
    foreach clock {clk hclk} {
      if {[llength [get_clocks -quiet $clock]] != 1} {
        error "$file defines no clock $clock"
      }
    }
  }
  foreach {mode file base} $sdcs {
    define_scene $mode -mode revb_$mode -liberty $library_names
  }
}

# Read the values back from the timer
proc time_read {mode} {
  set scene [get_scenes $mode]
  set wrong {}
  set seen {}
  foreach clock {clk hclk} {
    with_output_to_variable report [list report_checks -scenes $scene -path_delay min -path_group $clock \
      -format full_clock -digits 4 -group_path_count 1]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty$} $report -> uncertainty]} {
      error "no hold path on $clock in mode $mode shows a clock uncertainty"
    }
    lappend seen "$clock $uncertainty"
    if {![same_value $uncertainty 0.06]} {
      lappend wrong "hold uncertainty on $clock is $uncertainty"
    }
  }
  judge {[llength $wrong] == 0} check_revb_sdc_${mode}_timer_hold \
    "the timer's hold paths in mode $mode carry [join $seen { and }] ns of clock uncertainty (0.06)"

  # Read the limit on a port net, where no cell has a lower one
  with_output_to_variable report [list report_check_types -scenes $scene -max_slew -verbose -net bpm_ready]
  if {![regexp -line {^max slew\s+([0-9.]+)$} $report -> limit]} {
    error "the timer reports no max slew limit on bpm_ready in mode $mode"
  }
  judge {[same_value $limit 0.9]} check_revb_sdc_${mode}_timer_transition \
    "the timer's max transition on bpm_ready in mode $mode is $limit ns (0.9)"
}

proc check_constraints {} {
  global env
  foreach name {CHECK_DEF REVB_FUNC_SDC REVB_SHIFT_SDC BASE_FUNC_SDC BASE_SHIFT_SDC PDK_ROOT FLOW_HOME} {
    if {![info exists env($name)] || $env($name) eq ""} {
      error "environment variable $name is not set"
    }
  }
  set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform_dir $env(FLOW_HOME)/platforms/ihp-sg13g2
  set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
  set libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  foreach master {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    lappend lefs $kit/sg13g2_sram/lef/$master.lef
    lappend libs $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  }
  set sdcs [list func $env(REVB_FUNC_SDC) $env(BASE_FUNC_SDC) shift $env(REVB_SHIFT_SDC) $env(BASE_SHIFT_SDC)]
  set files [concat $env(CHECK_DEF) $lefs $libs]
  foreach {mode revb base} $sdcs {
    lappend files $revb $base
  }
  foreach file $files {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # Compare the text of each mode
  foreach {mode revb base} $sdcs {
    compare_text $mode $base $revb
  }

  # Read the routed design
  foreach lib $libs {
    read_liberty $lib
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $env(CHECK_DEF)
  if {[ord::get_db_block] eq "NULL"} {
    error "no design in $env(CHECK_DEF)"
  }
  set ::clock_tree_built 1
  puts "revb sdc: timing $env(CHECK_DEF)"

  # Time each mode
  read_modes $sdcs [lmap lib $libs {file rootname [file tail $lib]}]
  foreach {mode revb base} $sdcs {
    time_read $mode
  }
}

set start_time [clock seconds]
if {[catch check_constraints message]} {
  puts "FAIL check_revb_sdc could not run: $message"
  exit 1
}
if {$failures > 0} {
  puts "revb sdc: $failures misses in [expr {[clock seconds] - $start_time}] s"
  exit 1
}
puts "PASS check_revb_sdc both modes at 0.06 ns hold uncertainty and 0.9 ns max transition, read back from the timer, in [expr {[clock seconds] - $start_time}] s"
exit 0
