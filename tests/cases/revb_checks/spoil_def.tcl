# Spoiled copies of a routed DEF for the revision B checks

if {[llength $argv] != 3} {
  puts "FAIL: usage: tclsh spoil_def.tcl moved_macro|extra_buffers|resized_clock_buffer GOOD_DEF BAD_DEF"
  exit 1
}
lassign $argv spoil good bad
set handle [open $good]
set lines [split [read $handle] "\n"]
close $handle

proc component_line {lines name} {
  set index [lsearch -glob $lines "    - $name *"]
  if {$index < 0} {
    puts "FAIL: no component $name"
    exit 1
  }
  return $index
}

switch $spoil {
  moved_macro {
    # Move the state SRAM 9.6 um south
    set index [component_line $lines u_state_arbiter.u_sram.u_macro]
    set line [lindex $lines $index]
    if {![regexp {^(.*\( )(-?\d+) (-?\d+)( \).*)$} $line -> head x y tail]} {
      puts "FAIL: cannot read the place in '$line'"
      exit 1
    }
    lset lines $index "$head$x [expr {$y - 9600}]$tail"
    puts "bad case: u_state_arbiter.u_sram.u_macro moved from ($x, $y) to ($x, [expr {$y - 9600}])"
  }
  extra_buffers {
    # Add 1,200 buffers along the bottom row
    set index [lsearch -regexp $lines {^COMPONENTS \d+ ;$}]
    regexp {(\d+)} [lindex $lines $index] -> count
    lset lines $index "COMPONENTS [expr {$count + 1200}] ;"
    set added {}
    for {set number 0} {$number < 1200} {incr number} {
      lappend added "    - revb_test_buffer_$number sg13g2_buf_1 + PLACED ( [expr {4800 + 1440 * $number}] 3780 ) N ;"
    }
    set lines [linsert $lines [expr {$index + 1}] {*}$added]
    puts "bad case: 1200 buffers added to $count components"
  }
  resized_clock_buffer {
    # Resize the root buffer of clk
    set index [component_line $lines clkbuf_0_clk]
    set line [lindex $lines $index]
    if {![regsub { sg13g2_buf_16 } $line { sg13g2_buf_8 } line]} {
      puts "FAIL: clkbuf_0_clk is not an sg13g2_buf_16: '$line'"
      exit 1
    }
    lset lines $index $line
    puts "bad case: clkbuf_0_clk resized from sg13g2_buf_16 to sg13g2_buf_8"
  }
  default {
    puts "FAIL: unknown spoil $spoil"
    exit 1
  }
}

set handle [open $bad w]
puts -nonewline $handle [join $lines "\n"]
close $handle
