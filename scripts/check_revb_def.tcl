# Layout check helpers of the ECO revisions

# Read the components of a DEF and the cells that carry its clocks
# Returns a dict with the design name, the component count and, for each
# instance, its master, status, x, y and orientation. An instance joined to a
# clock net by a pin other than a register's or an SRAM's clock pin carries the
# clock, and so does every clock gate and every clkbuf cell.
proc read_def_components {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle

  if {![regexp -line {^\s*DESIGN\s+(\S+)\s*;} $text -> design]} {
    error "$file names no design"
  }
  set first [string first "\nCOMPONENTS " $text]
  set last [string first "\nEND COMPONENTS" $text]
  if {$first < 0 || $last < $first} {
    error "$file has no COMPONENTS section"
  }
  set section [string range $text $first $last]
  if {![regexp {^\s*COMPONENTS\s+(\d+)\s*;(.*)$} $section -> count body]} {
    error "$file has no component count"
  }

  # Read each component
  # Words are split on white space, since Tcl's regexp is too slow for a
  # section of 370,000 components.
  set insts [dict create]
  foreach statement [split $body ";"] {
    set words [lsearch -all -inline -not -exact [split $statement " \t\n\r"] {}]
    if {[llength $words] == 0} {
      continue
    }
    lassign $words dash name master
    if {$dash ne "-" || $master eq ""} {
      error "$file: cannot read the component '[string range [string trim $statement] 0 80]'"
    }
    set at [lsearch -regexp $words {^(PLACED|FIXED|COVER)$}]
    if {$at >= 0} {
      lassign [lrange $words $at [expr {$at + 5}]] status open x y close orient
      if {$open ne "(" || $close ne ")" || ![string is integer -strict $x] || ![string is integer -strict $y] || $orient eq ""} {
        error "$file: cannot read the place of $name"
      }
      dict set insts $name [list $master $status $x $y $orient]
    } elseif {[lsearch -exact $words UNPLACED] >= 0} {
      dict set insts $name [list $master UNPLACED {} {} {}]
    } else {
      error "$file: $name has no place"
    }
  }
  if {[dict size $insts] != $count} {
    error "$file: read [dict size $insts] components where the section gives $count"
  }

  # Find the cells on clock nets
  set clock_cells [dict create]
  dict for {name fields} $insts {
    set master [lindex $fields 0]
    if {[string match clkbuf* $name] || [string match *lgcp* $master]} {
      dict set clock_cells $name 1
    }
  }
  set first [string first "\nNETS " $text]
  set last [string first "\nEND NETS" $text]
  if {$first < 0 || $last < $first} {
    error "$file has no NETS section"
  }
  set clock_nets 0
  foreach statement [split [string range $text $first $last] ";"] {
    if {[string first "+ USE CLOCK" $statement] < 0} {
      continue
    }
    incr clock_nets
    set plus [string first "+" $statement]
    foreach {all inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} [string range $statement 0 $plus]] {
      if {$inst ne "PIN" && $pin ni {CLK A_CLK}} {
        dict set clock_cells $inst 1
      }
    }
  }
  if {$clock_nets == 0} {
    error "$file has no clock net"
  }

  return [dict create design $design count $count insts $insts clock_cells $clock_cells clock_nets $clock_nets]
}

proc is_fill {master} {
  return [string match sg13g2_fill_* $master]
}

proc is_macro {master} {
  return [string match RM_IHPSG13_* $master]
}

# Count things in words, as 1 macro or 2 macros
proc count_of {number word} {
  return "$number [expr {$number == 1 ? $word : "${word}s"}]"
}

# List at most a few names after a count
proc some_names {names {most 4}} {
  set shown [lrange $names 0 [expr {$most - 1}]]
  if {[llength $names] > $most} {
    lappend shown "and [expr {[llength $names] - $most}] more"
  }
  return [join $shown ", "]
}

# Count the instances of a start layout, fill aside
# Returns the instances counted, the fill cells left out and the macros among
# the counted, and stops on a layout with no instance or no macro besides fill.
proc start_counts {file before} {
  set counted 0
  set fill 0
  set macros 0
  dict for {name fields} $before {
    set master [lindex $fields 0]
    if {[is_fill $master]} {
      incr fill
      continue
    }
    incr counted
    if {[is_macro $master]} {
      incr macros
    }
  }
  if {$counted == 0 || $macros == 0} {
    error "$file holds $counted instances besides fill and $macros macros"
  }
  return [list $counted $fill $macros]
}

# Sort every changed instance into one class
# Returns a dict of the names added, resized, moved and removed. Fill is left
# out, and an instance that stands where the start has only a fill cell of its
# name counts as added. A resized instance counts as resized even if it also
# moved, so that each instance is counted once.
proc sort_touched {before after} {
  set touched [dict create added {} resized {} moved {} removed {}]
  dict for {name fields} $before {
    lassign $fields master status x y orient
    if {[is_fill $master]} {
      continue
    }
    if {![dict exists $after $name]} {
      dict lappend touched removed $name
      continue
    }
    lassign [dict get $after $name] new_master new_status new_x new_y new_orient
    if {$new_master ne $master} {
      dict lappend touched resized $name
    } elseif {$new_x ne $x || $new_y ne $y || $new_orient ne $orient} {
      dict lappend touched moved $name
    }
  }
  dict for {name fields} $after {
    if {[is_fill [lindex $fields 0]]} {
      continue
    }
    if {![dict exists $before $name] || [is_fill [lindex [dict get $before $name] 0]]} {
      dict lappend touched added $name
    }
  }
  return $touched
}

# Report each class of touched instances and the masters of the added ones
# Each line's key starts with $key. Returns the number touched in all.
proc report_touched {key touched after} {
  set total 0
  foreach class {added resized moved removed} {
    set names [dict get $touched $class]
    incr total [llength $names]
    set message [count_of [llength $names] instance]
    if {[llength $names] > 0} {
      append message " ([some_names [lsort $names]])"
    }
    puts "info ${key}_$class $message"
  }
  set added_masters [dict create]
  foreach name [dict get $touched added] {
    dict incr added_masters [lindex [dict get $after $name] 0]
  }
  if {[dict size $added_masters] > 0} {
    set counts {}
    dict for {master number} $added_masters {
      lappend counts "$number $master"
    }
    puts "info ${key}_added_masters [join [lsort -dictionary $counts] {, }]"
  }
  return $total
}

# List the touched instances of the given classes that any of the given
# dicts holds, each with its class
proc touched_in {touched classes args} {
  set hits {}
  foreach class $classes {
    foreach name [dict get $touched $class] {
      foreach cells $args {
        if {[dict exists $cells $name]} {
          lappend hits "$name $class"
          break
        }
      }
    }
  }
  return $hits
}

# List the touched macros, each with its class
proc touched_macros {touched before after} {
  set hits {}
  foreach class {added resized moved removed} {
    set side [expr {$class eq "added" ? $after : $before}]
    foreach name [dict get $touched $class] {
      if {[is_macro [lindex [dict get $side $name] 0]]} {
        lappend hits "$name $class"
      }
    }
  }
  return $hits
}

# The macros of a layout read by read_def_components
proc macros_of {design} {
  set found [dict create]
  dict for {name fields} [dict get $design insts] {
    if {[is_macro [lindex $fields 0]]} {
      dict set found $name $fields
    }
  }
  return $found
}

# Compare the macros of a final layout with those of its start
# Each finding's key starts with $key, progress lines with $label, and
# $reference names the start's revision. Returns the number of macros.
proc compare_macros {start_file final_file key label reference} {
  set before [macros_of [read_def_components $start_file]]
  set after [macros_of [read_def_components $final_file]]
  if {[dict size $before] == 0} {
    error "$start_file holds no macro"
  }
  puts "$label: [dict size $before] in $start_file, [dict size $after] in $final_file"

  # Compare each of the start's macros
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
    puts "ok   ${key}_place $name $master at ($x, $y) $orient, $new_status"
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
    fail ${key}_count $message
  } else {
    puts "ok   ${key}_count [dict size $after] macros, as in $reference"
  }
  if {[llength $missing] > 0} {
    fail ${key}_missing "[llength $missing] of $reference's [dict size $before] macros missing: [some_names $missing]"
  }
  if {[llength $other_master] > 0} {
    fail ${key}_master "[llength $other_master] of [dict size $before] macros of another master: [some_names $other_master]"
  }
  if {[llength $away] > 0} {
    fail ${key}_place "[llength $away] of [dict size $before] macros away from $reference's place or orientation: [some_names $away]"
  }
  return [dict size $after]
}

# Report each finding
source [file join [file dirname [info script]] check_report.tcl]
