# Revision B check helpers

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

# Report each finding
source [file join [file dirname [info script]] check_report.tcl]
