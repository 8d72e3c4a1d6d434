# Shift one arc of a timing model

lassign $argv source target port timing_type shift

set handle [open $source]
set lines [split [read $handle] \n]
close $handle

# Find the port's timing group of that type and add the shift to its tables
set in_port 0
set in_group 0
set in_values 0
set changed 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set in_port [expr {$name eq $port}]
    set in_group 0
  }
  if {$in_port && [regexp {^\s*timing_type : (\S+);} $line -> type]} {
    set in_group [expr {$type eq $timing_type}]
  }
  if {$in_port && $in_group && [regexp {values\(} $line]} {
    set in_values 1
  }
  if {$in_values} {
    set shifted [regsub -all {\-?[0-9]+\.?[0-9]*(?:e-?[0-9]+)?} [string map {values( "values( "} $line] {[format %.5f [expr {\0 + $shift}]]}]
    set line [string map {"values( " values(} [subst -nobackslashes -novariables $shifted]]
    incr changed
    if {[regexp {\);\s*$} $line]} {
      set in_values 0
    }
  }
  lappend out $line
}
if {$changed == 0} {
  puts "FAIL: no $timing_type table of $port in $source"
  exit 1
}

set handle [open $target w]
puts -nonewline $handle [join $out \n]
close $handle
puts "shift_arc: added $shift ns to $changed table lines of $port $timing_type in [file tail $target]"
