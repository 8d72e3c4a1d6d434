# Spoiled copies of revision C's layout, chains and netlist

if {[llength $argv] != 3} {
  puts "FAIL: usage: tclsh spoil.tcl changed_strap|nine_loads|long_chain|unchained_flop GOOD BAD"
  exit 1
}
lassign $argv spoil good bad

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

set handle [open $good]
set lines [split [read $handle] "\n"]
close $handle

proc load_count {head} {
  return [expr {[llength [regexp -all -inline {\(\s*\S+\s+\S+\s*\)} $head]] - 1}]
}

switch $spoil {
  changed_strap {
    # Shift the first VDD stripe via 0.2 um east
    set first [lsearch -exact $lines "SPECIALNETS 2 ;"]
    set net [lsearch -start $first -glob $lines "    - VDD *"]
    set index [lsearch -start $net -regexp $lines {^\s+NEW Metal4 .*\( \d+ \d+ \) via}]
    if {$first < 0 || $net < 0 || $index < 0} {
      stop "no VDD via in the special nets of $good"
    }
    set line [lindex $lines $index]
    regexp {^(.*\( )(\d+)( \d+ \).*)$} $line -> head x tail
    lset lines $index "$head[expr {$x + 200}]$tail"
    puts "bad case: VDD via on line [expr {$index + 1}] moved from x $x to [expr {$x + 200}]"
  }
  nine_loads {
    # Move one flip-flop clock pin from a leaf net onto a leaf net of eight
    # loads. A net's pins may run over several lines before its first "+".
    set first [lsearch -regexp $lines {^NETS \d+ ;$}]
    set target {}
    set donor {}
    for {set index $first} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      if {$line eq "END NETS"} {
        break
      }
      if {![string match "    - *" $line]} {
        continue
      }
      set last $index
      while {[string first "+" [lindex $lines $last]] < 0 && [string first ";" [lindex $lines $last]] < 0} {
        incr last
      }
      set head [lindex [split [join [lrange $lines $index $last] " "] +] 0]
      if {[string first " CLK )" $head] < 0 || [string first " X )" $head] < 0} {
        continue
      }
      set loads [load_count $head]
      if {$target eq "" && $loads == 8} {
        set target [list $index $loads [lindex $line 1]]
      } elseif {$donor eq "" && $loads >= 2} {
        set donor [list $index $last [lindex $line 1]]
      }
      if {$target ne "" && $donor ne ""} {
        break
      }
    }
    if {$target eq "" || $donor eq ""} {
      stop "no clock leaf net of 8 loads and no other of 2 or more in $good"
    }
    lassign $target target_index target_loads target_name
    lassign $donor donor_first donor_last donor_name
    set needed [expr {9 - $target_loads}]
    set moved {}
    for {set index $donor_first} {$index <= $donor_last && [llength $moved] < $needed} {incr index} {
      set line [lindex $lines $index]
      set plus [string first "+" $line]
      set pins [string range $line 0 [expr {$plus < 0 ? "end" : $plus - 1}]]
      foreach pin [regexp -all -inline {\( \S+ CLK \)} $pins] {
        if {[llength $moved] >= $needed} {
          break
        }
        set at [string first " $pin" $line]
        set line [string replace $line $at [expr {$at + [string length $pin]}] ""]
        lappend moved $pin
      }
      lset lines $index $line
    }
    if {[llength $moved] != $needed} {
      stop "found [llength $moved] of $needed clock pins on $donor_name"
    }
    set lines [linsert $lines [expr {$target_index + 1}] "      [join $moved { }]"]
    puts "bad case: $target_name given 9 loads, $needed of them from $donor_name"
  }
  long_chain {
    # Move the head of chain 1 to the tail of chain 0, 950 flip-flops long
    set header [lindex $lines 0]
    set chains [dict create]
    foreach line [lrange $lines 1 end] {
      if {$line eq ""} {
        continue
      }
      lassign [split $line "\t"] chain clock position instance
      dict lappend chains $chain [list $clock $instance]
    }
    if {![dict exists $chains 0] || ![dict exists $chains 1]} {
      stop "$good has no chains 0 and 1"
    }
    set needed [expr {950 - [llength [dict get $chains 0]]}]
    if {$needed <= 0 || $needed >= [llength [dict get $chains 1]]} {
      stop "chain 0 of $good cannot be made 950 long from chain 1"
    }
    dict set chains 0 [concat [dict get $chains 0] [lrange [dict get $chains 1] 0 [expr {$needed - 1}]]]
    dict set chains 1 [lrange [dict get $chains 1] $needed end]
    set lines [list $header]
    foreach chain [lsort -integer [dict keys $chains]] {
      set position 0
      foreach entry [dict get $chains $chain] {
        lappend lines [join [list $chain [lindex $entry 0] $position [lindex $entry 1]] "\t"]
        incr position
      }
    }
    lappend lines ""
    puts "bad case: chain 0 of 950 flip-flops, $needed of them from chain 1"
  }
  unchained_flop {
    # Add a flip-flop of the new unit on no chain
    set index [lsearch -all -exact $lines "endmodule"]
    if {[llength $index] == 0} {
      stop "no endmodule in $good"
    }
    set index [lindex $index end]
    set lines [linsert $lines $index \
      { sg13g2_sdfrbpq_1 \u_bpm_mask.disable[0][0]$_DFFE_PN0P_  (.Q(),} \
      {    .CLK(clk),} {    .D(1'b0),} {    .RESET_B(rst_n),} {    .SCD(1'b0),} {    .SCE(1'b0));}]
    puts "bad case: u_bpm_mask.disable\[0\]\[0\] added on no chain"
  }
  default {
    stop "unknown spoil $spoil"
  }
}

set handle [open $bad w]
puts -nonewline $handle [join $lines "\n"]
close $handle
