# Scan chains

source [file join [file dirname [info script]] setup.tcl]

# Start from the stage that the settings name, so that a variant's spare
# flops are stitched with the others
if {![info exists chains_input]} {
  set chains_input place
}
load_stage $chains_input

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Chains of each clock, with their port indices
set chain_ports [dict create clk {0 1 2 3 4 5 6} hclk {7}]

# Find the clock port behind a flop
# The walk goes back through buffers, inverters and clock gates. A flop that
# sees its clock inverted would shift on the other edge, so it stops the run.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      if {$inversions % 2} {
        error "chains: [$inst getName] is clocked on the falling edge"
      }
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$cell findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(buf|clkbuf|dlygate)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      error "chains: the clock of [$inst getName] comes from $master [$cell getName]"
    }
  }
  error "chains: no clock port found for [$inst getName]"
}

# Index a point on a Hilbert curve of side n
proc hilbert_index {n x y} {
  set index 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc bterm_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock, along a Hilbert curve
# The curve visits the die in small squares, so consecutive flops are
# neighbours and a cut into equal pieces gives compact chains.
set die [$block getDieArea]
set side [expr {max([$die dx], [$die dy])}]
set grid 1024
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port $inst]
  if {![dict exists $chain_ports $clock]} {
    error "chains: [$inst getName] is clocked from port $clock, which has no chain"
  }
  lassign [centre $inst] x y
  set hx [expr {min($grid - 1, ($x - [$die xMin]) * $grid / $side)}]
  set hy [expr {min($grid - 1, ($y - [$die yMin]) * $grid / $side)}]
  dict lappend flops $clock [list [hilbert_index $grid $hx $hy] $inst]
}

# Cut each clock's flops into chains of equal length
set chains [dict create]
dict for {clock ports} $chain_ports {
  if {![dict exists $flops $clock]} {
    error "chains: no scan flop on $clock"
  }
  set ordered [lmap entry [lsort -integer -index 0 [dict get $flops $clock]] {lindex $entry 1}]
  set count [llength $ordered]
  set pieces [llength $ports]
  set start 0
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set end [expr {($piece + 1) * $count / $pieces}]
    dict set chains [lindex $ports $piece] [list $clock [lrange $ordered $start [expr {$end - 1}]]]
    set start $end
  }
}

# Shorten each chain by reversing pieces of it
# Each pass swaps two links for two shorter ones within a window of nearby
# positions, with both ends of the chain kept.
proc shorten {members window} {
  set points [lmap inst $members {centre $inst}]
  set count [llength $members]
  for {set pass 0} {$pass < 4} {incr pass} {
    set gained 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set a [lindex $points $i]
      set b [lindex $points [expr {$i + 1}]]
      set last [expr {min($count - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set c [lindex $points $j]
        set d [lindex $points [expr {$j + 1}]]
        set change [expr {[distance $a $c] + [distance $b $d] - [distance $a $b] - [distance $c $d]}]
        if {$change < 0} {
          set from [expr {$i + 1}]
          set points [lreplace $points $from $j {*}[lreverse [lrange $points $from $j]]]
          set members [lreplace $members $from $j {*}[lreverse [lrange $members $from $j]]]
          set b [lindex $points $from]
          incr gained
        }
      }
    }
    if {!$gained} {
      break
    }
  }
  return $members
}

proc chain_wire {members} {
  set length 0
  for {set i 1} {$i < [llength $members]} {incr i} {
    incr length [distance [centre [lindex $members [expr {$i - 1}]]] [centre [lindex $members $i]]]
  }
  return $length
}

set curve_wire 0
set short_wire 0
dict for {index entry} $chains {
  lassign $entry clock members
  incr curve_wire [chain_wire $members]
  set members [shorten $members 40]
  incr short_wire [chain_wire $members]
  dict set chains $index [list $clock $members]
}
puts [format "chains: %.0f um between flops along the curve, %.0f um shortened" \
  [expr {double($curve_wire) / $dbu}] [expr {double($short_wire) / $dbu}]]

# Tell whether a flop has a reset
# A flop without one has RESET_B on a tie cell, through buffers and
# inverters that repair may have added.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 1
    }
    set net [[$cell findITerm A] getNet]
  }
  return 1
}

# Order each chain from its scan input
# The last flop of a chain must have a reset, so that scan_out is known once
# the block is reset, and must not be the first stage of a synchronizer,
# since the scan output would then load a stage that may only feed the
# second one. The chain is turned so that such a flop lies nearest its end,
# or else so that it starts nearer its scan_in pin, and that flop is moved
# to the end.
proc last_allowed {members} {
  for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
    set inst [lindex $members $position]
    if {[has_reset $inst] && ![string match *sync_stage1* [$inst getName]]} {
      return $position
    }
  }
  error "chains: a chain has no flop with a reset to end on"
}

# Lend a chain with no such flop the nearest one of another chain on its clock
# A chain that holds only flops without a reset, as a lane's data registers
# can be, takes it from a chain that keeps another.
proc allowed_flops {members} {
  set allowed {}
  foreach inst $members {
    if {[has_reset $inst] && ![string match *sync_stage1* [$inst getName]]} {
      lappend allowed $inst
    }
  }
  return $allowed
}

dict for {index entry} $chains {
  lassign $entry clock members
  if {[llength [allowed_flops $members]] > 0} {
    continue
  }
  set end_at [centre [lindex $members end]]
  set best {}
  set best_distance 1e12
  dict for {donor donor_entry} $chains {
    lassign $donor_entry donor_clock donor_members
    set allowed [allowed_flops $donor_members]
    if {$donor == $index || $donor_clock ne $clock || [llength $allowed] < 2} {
      continue
    }
    foreach inst $allowed {
      set gap [distance $end_at [centre $inst]]
      if {$gap < $best_distance} {
        set best_distance $gap
        set best [list $donor $inst]
      }
    }
  }
  if {$best eq {}} {
    error "chains: chain $index has no flop with a reset to end on, and no chain can lend one"
  }
  lassign $best donor inst
  lassign [dict get $chains $donor] donor_clock donor_members
  set at [lsearch -exact $donor_members $inst]
  dict set chains $donor [list $donor_clock [lreplace $donor_members $at $at]]
  dict set chains $index [list $clock [concat $members [list $inst]]]
  puts [format "chains: chain %d takes %s from chain %d, %.0f um from its end" $index [$inst getName] $donor \
    [expr {double($best_distance) / $dbu}]]
}

dict for {index entry} $chains {
  lassign $entry clock members
  set input_at [bterm_centre [$block findBTerm "scan_in\[$index\]"]]
  set reversed [lreverse $members]
  set forward_gap [expr {[llength $members] - 1 - [last_allowed $members]}]
  set reverse_gap [expr {[llength $members] - 1 - [last_allowed $reversed]}]
  set forward_start [distance $input_at [centre [lindex $members 0]]]
  set reverse_start [distance $input_at [centre [lindex $reversed 0]]]
  if {$reverse_gap < $forward_gap || ($reverse_gap == $forward_gap && $reverse_start < $forward_start)} {
    set members $reversed
  }
  set position [last_allowed $members]
  set last [lindex $members $position]
  set members [concat [lreplace $members $position $position] [list $last]]
  puts [format "chains: chain %d ends on %s, moved from %d flops before the end" $index [$last getName] \
    [expr {[llength $members] - 1 - $position}]]
  dict set chains $index [list $clock $members]
}

# Find the cell that drives a scan output
# Synthesis ties scan_out low, and placement put a port buffer on each. The
# buffer stays and takes the chain's last flop in place of the tie.
proc port_driver {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

set ties_touched {}
set buffer_master [$db findMaster sg13g2_buf_4]

# Stitch each chain
set chain_file [open $layout_dir/scan_chains.tsv w]
puts $chain_file "chain\tclock\tposition\tinstance"
dict for {index entry} $chains {
  lassign $entry clock members

  # Connect the scan input port
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set previous $in_net
  set position 0
  foreach inst $members {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
    puts $chain_file "$index\t$clock\t$position\t[$inst getName]"
    incr position
  }

  # Drive the scan output port from the last flop
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set driver [port_driver $scan_out]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    lappend ties_touched [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set out_net [$scan_out getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
      $scan_out connect $out_net
    } elseif {$driver ne "NULL"} {
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties_touched $out_net
          $iterm disconnect
        }
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out${index}_port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [bterm_centre $scan_out] x y
    $buffer setLocation $x [expr {$y + 4 * round(3.78 * $dbu)}]
    $buffer setPlacementStatus PLACED
  }
  puts [format "chains: chain %d on %s, %d flops, %s to %s" $index $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $chain_file

# Remove the tie cells and buffers that drive nothing now
set removed 0
while {[llength $ties_touched] > 0} {
  set net [lindex $ties_touched 0]
  set ties_touched [lrange $ties_touched 1 end]
  if {[catch {$net getName}] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL" || ![regexp {^sg13g2_(tie|buf_|inv_)} [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ties_touched [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}
puts "chains: $removed tie cells and buffers removed"

# Buffer the scan inputs
dict for {index entry} $chains {
  insert_buffer -net [[[$block findBTerm "scan_in\[$index\]"] getNet] getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name scan_in${index}_port -net_name scan_in${index}_buffered
}

# Legalize and repair the new nets
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

save_stage chains
write_verilog $layout_dir/chains.v
