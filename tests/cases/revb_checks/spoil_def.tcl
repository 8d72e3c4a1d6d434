# Spoiled copies of a routed DEF for the checks of revisions B and C

if {[llength $argv] != 3} {
  puts "FAIL: usage: tclsh spoil_def.tcl moved_macro|extra_buffers|added_clock_gates|resized_clock_buffer GOOD_DEF BAD_DEF"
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

# Add cells along the bottom row: $number of $master named $prefix$number,
# $pitch database units apart
proc add_cells {lines number master prefix pitch} {
  set index [lsearch -regexp $lines {^COMPONENTS \d+ ;$}]
  regexp {(\d+)} [lindex $lines $index] -> count
  lset lines $index "COMPONENTS [expr {$count + $number}] ;"
  set added {}
  for {set cell 0} {$cell < $number} {incr cell} {
    lappend added "    - $prefix$cell $master + PLACED ( [expr {4800 + $pitch * $cell}] 3780 ) N ;"
  }
  puts "bad case: $number $master cells added to $count components"
  return [linsert $lines [expr {$index + 1}] {*}$added]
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
    # Add 1,200 buffers, over the budget of 1,096
    set lines [add_cells $lines 1200 sg13g2_buf_1 revb_test_buffer_ 1440]
  }
  added_clock_gates {
    # Add 18 clock gates of revision C's unit, which its budget allows
    set lines [add_cells $lines 18 sg13g2_slgcp_1 u_bpm_mask.gate_ 11520]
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
