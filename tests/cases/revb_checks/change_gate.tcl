# Netlist with one gate of another function

if {[llength $argv] != 4} {
  puts "FAIL: usage: tclsh change_gate.tcl NETLIST OUTPUT FROM_CELL TO_CELL"
  exit 1
}
lassign $argv netlist output from to
set handle [open $netlist]
set lines [split [read $handle] "\n"]
close $handle

# Change the first instance of the cell
set index [lsearch -regexp $lines "^\\s*$from\\s"]
if {$index < 0} {
  puts "FAIL: no $from in $netlist"
  exit 1
}
set line [lindex $lines $index]
regsub "^(\\s*)$from\\s" $line "\\1$to " line
lset lines $index $line
set handle [open $output w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "bad case: [lindex [string trim $line] 1] changed from $from to $to on line [expr {$index + 1}]"
