# Move one pin of an abstract

lassign $argv source target pin dx dy

set handle [open $source]
set lines [split [read $handle] \n]
close $handle

# Shift every rectangle of the pin's ports
set in_pin 0
set moved 0
set out {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set in_pin [expr {$name eq $pin}]
  } elseif {$in_pin && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set in_pin 0
  }
  if {$in_pin && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
    set line [format "%s%.3f %.3f %.3f %.3f%s" $head [expr {$x1 + $dx}] [expr {$y1 + $dy}] \
      [expr {$x2 + $dx}] [expr {$y2 + $dy}] $tail]
    incr moved
  }
  lappend out $line
}
if {$moved == 0} {
  puts stderr "move_pin: no rectangle of pin $pin in $source"
  exit 1
}

set handle [open $target w]
puts -nonewline $handle [join $out \n]
close $handle
puts "move_pin: moved $moved rectangles of $pin by ($dx, $dy) um into $target"
