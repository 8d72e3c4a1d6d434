# Copy of a text file with one whole line replaced

if {[llength $argv] != 4} {
  puts "FAIL: usage: tclsh replace_line.tcl INPUT OUTPUT OLD_LINE NEW_LINE"
  exit 1
}
lassign $argv input output old new
set handle [open $input]
set lines [split [read $handle] "\n"]
close $handle

set found [lsearch -all -exact $lines $old]
if {[llength $found] != 1} {
  puts "FAIL: '$old' is on [llength $found] lines of $input, not one"
  exit 1
}
lset lines [lindex $found 0] $new
set handle [open $output w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "bad case: [file tail $output] has '$new' on line [expr {[lindex $found 0] + 1}]"
