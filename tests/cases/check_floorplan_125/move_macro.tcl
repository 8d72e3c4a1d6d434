# Placed grade layout with one SRAM moved

if {[llength $argv] != 4} {
  puts "FAIL: usage: tclsh move_macro.tcl DEF OUT_DEF INSTANCE NORTH_UM"
  exit 1
}
lassign $argv good_def bad_def instance north
set handle [open $good_def]
set text [read $handle]
close $handle
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $text -> units]} {
  puts "FAIL: no distance units in $good_def"
  exit 1
}

# Find the instance's place, as the DEF writes its name
set start [string first "- $instance " $text]
if {$start < 0 || ![regexp -indices -start $start {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x_range y_range]} {
  puts "FAIL: no placed instance $instance in $good_def"
  exit 1
}

# Move it north, along the edge it stands on
set y [string range $text {*}$y_range]
set moved [expr {$y + round($north * $units)}]
set text [string replace $text {*}$y_range $moved]
set handle [open $bad_def w]
puts -nonewline $handle $text
close $handle
puts "bad case: $instance moved $north um north, y from $y to $moved, in $bad_def"
