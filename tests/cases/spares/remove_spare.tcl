# Spare removed from a DEF

if {[llength $argv] != 3} {
  puts "usage: tclsh remove_spare.tcl DEF_IN DEF_OUT INSTANCE"
  exit 1
}
lassign $argv def_in def_out instance

set handle [open $def_in]
set text [read $handle]
close $handle

# Drop the component and lower the count
set pattern "\n    - [string map {[ \\[ ] \\]} $instance] \[^;\]*;"
if {[regexp -all -- $pattern $text] != 1} {
  puts "remove_spare: $instance is not a single component of $def_in"
  exit 1
}
regsub -- $pattern $text "" text
if {![regexp {\nCOMPONENTS (\d+) ;} $text -> count]} {
  puts "remove_spare: no COMPONENTS count in $def_in"
  exit 1
}
regsub {\nCOMPONENTS \d+ ;} $text "\nCOMPONENTS [expr {$count - 1}] ;" text

# Take its pins off their nets
set pins [regsub -all -- "\\( $instance \[A-Za-z0-9_\]+ \\) ?" $text "" text]
puts "remove_spare: $instance and $pins net connections removed"

set handle [open $def_out w]
puts -nonewline $handle $text
close $handle
