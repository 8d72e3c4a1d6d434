# Revision B macros at revision A's places

source [file join [file dirname [info script]] check_revb_def.tcl]

proc macros_of {design} {
  set found [dict create]
  dict for {name fields} [dict get $design insts] {
    if {[is_macro [lindex $fields 0]]} {
      dict set found $name $fields
    }
  }
  return $found
}

proc compare_macros {start_file final_file} {
  set before [macros_of [read_def_components $start_file]]
  set after [macros_of [read_def_components $final_file]]
  if {[dict size $before] == 0} {
    error "$start_file holds no macro"
  }
  puts "revb macros: [dict size $before] in $start_file, [dict size $after] in $final_file"

  # Compare each of revision A's macros
  set missing {}
  set other_master {}
  set away {}
  dict for {name fields} $before {
    lassign $fields master status x y orient
    if {![dict exists $after $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $after $name] new_master new_status new_x new_y new_orient
    if {$new_master ne $master} {
      lappend other_master "$name is $new_master, was $master"
      continue
    }
    if {$new_x ne $x || $new_y ne $y || $new_orient ne $orient} {
      lappend away "$name at ($new_x, $new_y) $new_orient, was ($x, $y) $orient"
      continue
    }
    puts "ok   check_revb_macros_place $name $master at ($x, $y) $orient, $new_status"
  }
  set added {}
  dict for {name fields} $after {
    if {![dict exists $before $name]} {
      lappend added "$name ([lindex $fields 0])"
    }
  }

  # Judge the count and each kind of change
  if {[dict size $after] != [dict size $before] || [llength $added] > 0} {
    set message "[dict size $after] macros, not [dict size $before]"
    if {[llength $added] > 0} {
      append message ", new: [some_names $added]"
    }
    fail check_revb_macros_count $message
  } else {
    puts "ok   check_revb_macros_count [dict size $after] macros, as in revision A"
  }
  if {[llength $missing] > 0} {
    fail check_revb_macros_missing "[llength $missing] of revision A's [dict size $before] macros missing: [some_names $missing]"
  }
  if {[llength $other_master] > 0} {
    fail check_revb_macros_master "[llength $other_master] of [dict size $before] macros of another master: [some_names $other_master]"
  }
  if {[llength $away] > 0} {
    fail check_revb_macros_place "[llength $away] of [dict size $before] macros away from revision A's place or orientation: [some_names $away]"
  }
  return [dict size $after]
}

set start_time [clock seconds]
if {[llength $argv] != 2} {
  puts "FAIL check_revb_macros usage: tclsh check_revb_macros.tcl START_DEF FINAL_DEF"
  exit 1
}
if {[catch {compare_macros {*}$argv} result]} {
  puts "FAIL check_revb_macros could not run: $result"
  exit 1
}
if {$failures > 0} {
  puts "revb macros: $failures misses in [expr {[clock seconds] - $start_time}] s"
  exit 1
}
puts "PASS check_revb_macros $result macros with revision A's masters, places and orientations, in [expr {[clock seconds] - $start_time}] s"
exit 0
