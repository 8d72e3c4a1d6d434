# Revision C macros and supply straps against revision B

source [file join [file dirname [info script]] check_revb_def.tcl]

proc read_text {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc section {text file name} {
  set first [string first "\n$name " $text]
  set last [string first "\nEND $name" $text]
  if {$first < 0 || $last < $first} {
    error "$file has no $name section"
  }
  return [string range $text [string first ";" $text $first]+1 $last]
}

# Read the wires and vias of each supply net
# Returns, for VDD and VSS, the net's connections and its sorted list of
# segments, one for each ROUTED or NEW, with the white space made single.
proc read_straps {file} {
  set text [read_text $file]
  set straps [dict create]
  foreach statement [split [section $text $file SPECIALNETS] ";"] {
    set words [lsearch -all -inline -not -exact [split $statement " \t\n\r"] {}]
    if {[llength $words] < 2} {
      continue
    }
    lassign $words dash name
    if {$dash ne "-"} {
      error "$file: cannot read the special net '[string range [string trim $statement] 0 80]'"
    }
    if {$name ni {VDD VSS}} {
      continue
    }
    set head {}
    set segments {}
    set segment {}
    set in_wires 0
    foreach word [lrange $words 2 end] {
      if {$word eq "ROUTED" || $word eq "NEW"} {
        if {$in_wires} {
          lappend segments [join $segment]
        }
        set in_wires 1
        set segment [list $word]
        continue
      }
      if {$in_wires} {
        lappend segment $word
      } else {
        lappend head $word
      }
    }
    if {$in_wires} {
      lappend segments [join $segment]
    }

    # Keep a wire as one segment whether it opens the net or follows NEW
    set segments [lmap segment $segments {regsub {^(ROUTED|NEW) } $segment {}}]
    dict set straps $name [list [join $head] [lsort $segments]]
  }
  foreach name {VDD VSS} {
    if {![dict exists $straps $name]} {
      error "$file has no special net $name"
    }
  }

  # Read the via definitions
  set vias [dict create]
  foreach statement [split [section $text $file VIAS] ";"] {
    set words [lsearch -all -inline -not -exact [split $statement " \t\n\r"] {}]
    if {[llength $words] >= 2 && [lindex $words 0] eq "-"} {
      dict set vias [lindex $words 1] [join [lrange $words 2 end]]
    }
  }
  return [list $straps $vias]
}

proc compare_straps {start_file final_file} {
  lassign [read_straps $start_file] before before_vias
  lassign [read_straps $final_file] after after_vias
  set total 0
  foreach name {VDD VSS} {
    set key check_revc_macros_straps_[string tolower $name]
    lassign [dict get $before $name] head segments
    lassign [dict get $after $name] new_head new_segments
    if {[llength $segments] == 0} {
      error "$start_file gives $name no wire"
    }

    # Compare the sorted segments in one pass
    set missing {}
    set extra {}
    set index 0
    set new_index 0
    while {$index < [llength $segments] || $new_index < [llength $new_segments]} {
      set old [lindex $segments $index]
      set new [lindex $new_segments $new_index]
      if {$index < [llength $segments] && $new_index < [llength $new_segments] && $old eq $new} {
        incr index
        incr new_index
      } elseif {$new_index >= [llength $new_segments] || ($index < [llength $segments] && [string compare $old $new] < 0)} {
        lappend missing $old
        incr index
      } else {
        lappend extra $new
        incr new_index
      }
    }

    # Compare the vias that the net uses
    set via_changes {}
    set checked [dict create]
    foreach segment $segments {
      set via [lindex $segment end]
      if {[dict exists $before_vias $via] && ![dict exists $checked $via]} {
        dict set checked $via 1
        if {![dict exists $after_vias $via]} {
          lappend via_changes "$via missing"
        } elseif {[dict get $after_vias $via] ne [dict get $before_vias $via]} {
          lappend via_changes "$via redefined"
        }
      }
    }

    set message "[llength $new_segments] wires and vias, [llength $segments] in revision B"
    if {$new_head ne $head} {
      append message ", connections '$new_head', were '$head'"
    }
    if {[llength $missing] > 0} {
      append message ", [llength $missing] missing: [some_names $missing 2]"
    }
    if {[llength $extra] > 0} {
      append message ", [llength $extra] new: [some_names $extra 2]"
    }
    if {[llength $via_changes] > 0} {
      append message ", vias: [some_names $via_changes]"
    }
    judge {$new_head eq $head && [llength $missing] == 0 && [llength $extra] == 0 && [llength $via_changes] == 0} \
      $key $message
    incr total [llength $segments]
  }
  return $total
}

run_check check_revc_macros {revc macros} {START_DEF FINAL_DEF} 2 {
  set macros [compare_macros {*}$argv check_revc_macros "revc macros" "revision B"]
  set straps [compare_straps {*}$argv]
  return "$macros macros at revision B's places and orientations, $straps supply wires and vias as in revision B"
}
