# Metal revision 1 procedures

proc fail {message} {
  puts "FAIL m1: $message"
  exit 1
}

proc require_environment {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "environment variable $name is not set"
    }
  }
}

# Name without the escapes that the database keeps before brackets
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Cells that end a cone: registers, latches, clock gates and macros
proc is_endpoint_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# Index the registers by their RTL name, without the synthesis suffix
proc index_registers {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    set at [string first "\$" $name]
    if {$at > 0 && [[$inst getMaster] isSequential]} {
      dict set found [string range $name 0 $at-1] $inst
    }
  }
  return $found
}

# A register that resets to 1 is built from a reset-to-0 flop that holds the
# complement, since the kit's flops have no set pin
proc holds_complement {inst} {
  if {![regexp {\$_S?DFFE?_[PN][PN]([01])} [plain_name [$inst getName]] all value] || $value == 0} {
    return 0
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[regexp -nocase {^SET} [$mterm getName]]} {
      return 0
    }
  }
  return 1
}

proc register {registers base} {
  if {![dict exists $registers $base]} {
    fail "no register $base in the start database"
  }
  return [dict get $registers $base]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_count {net} {
  set count [llength [loads_of $net]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_label {iterm} {
  return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Centre of a cell, in microns
proc location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Endpoints of the fan-out cone of one load pin
# The walk goes through combinational cells and stops at registers, macros
# and ports. It gives up past the limit, so that a pin feeding wide logic is
# never taken for a local one.
proc cone_endpoints {iterm {limit 400}} {
  set endpoints {}
  set seen [dict create]
  set queue [list $iterm]
  while {[llength $queue] > 0} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$pin getInst]
    if {[is_endpoint_cell $inst]} {
      lappend endpoints [pin_label $pin]
      continue
    }
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[dict size $seen] > $limit} {
      return [list {*}$endpoints "more than $limit cells"]
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      foreach bterm [$net getBTerms] {
        lappend endpoints "port [$bterm getName]"
      }
      lappend queue {*}[loads_of $net]
    }
  }
  return [lsort -unique $endpoints]
}

# Nets that carry the same signal as a net: the net and those that buffers
# drive from it
proc equal_nets {net} {
  set found [list $net]
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {[is_buffer $inst]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[equal_nets [$output getNet]]
      }
    }
  }
  return $found
}

# Nets that carry a signal or its complement: a list of net and polarity,
# 1 where the net is inverted, through buffers and inverters
proc signal_nets {net {inverted 0}} {
  set found [list [list $net $inverted]]
  foreach load [loads_of $net] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set output [$inst findITerm X]
      set polarity $inverted
    } elseif {[string match sg13g2_inv_* $master]} {
      set output [$inst findITerm Y]
      set polarity [expr {!$inverted}]
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} {
      lappend found {*}[signal_nets [$output getNet] $polarity]
    }
  }
  return $found
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# Net of a signal with room for more loads, nearest to a point
proc tap_near {net point max_fanout extra} {
  set best ""
  set best_distance 1e12
  foreach candidate [equal_nets $net] {
    if {[load_count $candidate] + $extra > $max_fanout} {
      continue
    }
    set driver [driver_of $candidate]
    if {$driver eq ""} {
      continue
    }
    set far [distance [location [$driver getInst]] $point]
    if {$far < $best_distance} {
      set best $candidate
      set best_distance $far
    }
  }
  if {$best eq ""} {
    fail "no copy of [$net getName] has room for $extra more loads"
  }
  return $best
}

# Start a session on a database
# Every cell is remembered as it stands, and the spares whose outputs drive
# nothing and whose inputs sit on tie cells are listed as free.
proc open_round {path} {
  read_db $path
  set ::block [ord::get_db_block]
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_thread_count $::env(ECO_THREADS)
  set ::start_cells [dict create]
  set ::free_spares {}
  set ::used {}
  set ::touched {}
  foreach inst [$::block getInsts] {
    dict set ::start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[string match spare_* [$inst getName]] && ![is_tie $inst] && [is_free $inst]} {
      lappend ::free_spares $inst
    }
  }
  puts "m1: [llength $::free_spares] free spares in $path"
  if {[llength $::free_spares] == 0} {
    fail "$path has no free spare_* cell"
  }
}

proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [is_tie [$driver getInst]]}]
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [load_count $net] > 0} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && ![on_tie $iterm]} {
      return 0
    }
  }
  return 1
}

# Mark a spare as used and record it
proc use_spare {inst far purpose} {
  set index [lsearch -exact $::free_spares $inst]
  if {$index < 0} {
    fail "[$inst getName] is not a free spare"
  }
  set ::free_spares [lreplace $::free_spares $index $index]
  lappend ::used [list [plain_name [$inst getName]] [[$inst getMaster] getName] [format %.1f $far] $purpose]
  puts [format "m1: spare %s (%s) for %s, %.1f um from its loads" [plain_name [$inst getName]] \
    [[$inst getMaster] getName] $purpose $far]
}

# Take the nearest free spare of the given cell patterns
proc take_spare {patterns point purpose} {
  set best ""
  set best_distance 1e12
  foreach inst $::free_spares {
    set master [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        set far [distance [location $inst] $point]
        if {$far < $best_distance} {
          set best $inst
          set best_distance $far
        }
      }
    }
  }
  if {$best eq ""} {
    fail "no free spare of [join $patterns {, }] is left for $purpose"
  }
  use_spare $best $best_distance $purpose
  return $best
}

proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched [$net getName]] < 0} {
    lappend ::touched [$net getName]
  }
}

# Move a pin from its net to another, or off its net where the other is NULL
# The spares and their tie nets are dont_touch, so that no repair removes
# them. The mark is lifted for the move alone and set again after it.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    touch $net
  }
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    fail "cannot make the net $name"
  }
  touch $net
  return $net
}

proc points_of {iterms} {
  set points {}
  foreach iterm $iterms {
    lappend points [location [$iterm getInst]]
  }
  return $points
}

# Route the named nets again
# Their wires are taken out and the incremental global route that the caller
# started is ended, so that only those nets are routed again. Returns the
# router's violations.
proc route_touched {names report} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_routing_layers -signal Metal1-Metal5
  detailed_route -output_drc $report -verbose 1
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set text ""
  if {[file exists $report]} {
    set handle [open $report]
    set text [read $handle]
    close $handle
  }
  set count [regexp -all -line {^violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    fail "cannot read the violations in $report"
  }
  return $count
}

# Nets of the list that break the antenna rule
# The grade has none, so a violation on a net outside the list stops the
# stage.
proc violating_nets {names report} {
  set total [check_antennas -report_file $report]
  set found {}
  foreach name $names {
    if {[$::block findNet $name] ne "NULL" && [ant::check_net_violation $name]} {
      lappend found $name
    }
  }
  if {$total > 0 && [llength $found] == 0} {
    fail "$total antenna violations on nets that the change left alone, see $report"
  }
  return $found
}

proc far_load {net} {
  set driver [driver_of $net]
  set start [expr {$driver eq "" ? [list 0 0] : [location [$driver getInst]]}]
  set best ""
  set best_distance -1
  foreach load [loads_of $net] {
    set far [distance $start [location [$load getInst]]]
    if {$far > $best_distance} {
      set best $load
      set best_distance $far
    }
  }
  return $best
}

# Route the touched nets and mend antenna violations with spare diodes
# A metal-only change cannot add a diode, so the nearest free spare diode
# joins each violating net beside its load farthest from the driver, and the
# net is routed again.
proc route_round {out} {
  puts "m1: [llength $::touched] nets to route again"
  set violations [route_touched $::touched $out/reports/drc.rpt]
  puts "m1: detailed routing left $violations violations"
  if {$violations > 0} {
    fail "detailed routing left $violations violations, see $out/reports/drc.rpt"
  }
  set ::diodes 0
  for {set round 1} {1} {incr round} {
    set violating [violating_nets $::touched $out/reports/antennas_$round.rpt]
    puts "m1: antenna check $round, [llength $violating] violating nets"
    if {[llength $violating] == 0} {
      break
    }
    if {$round > $::env(ECO_ANTENNA_ROUNDS)} {
      fail "[llength $violating] nets still break the antenna rule, see $out/reports/antennas_$round.rpt"
    }
    global_route -start_incremental
    foreach name $violating {
      set net [$::block findNet $name]
      set diode [take_spare {sg13g2_antennanp} [location [[far_load $net] getInst]] "antenna of [plain_name $name]"]
      move_pin [$diode findITerm A] $net
      incr ::diodes
    }
    set violations [route_touched $violating $out/reports/drc_antenna_$round.rpt]
    if {$violations > 0} {
      fail "detailed routing left $violations violations after the diodes, see $out/reports/drc_antenna_$round.rpt"
    }
  }
}

# Hold every cell where it stood, then save the round and its records
proc close_round {out} {
  set added 0
  set removed 0
  set moved 0
  set resized 0
  set now [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $::start_cells $name]} {
      incr added
      puts "m1: added [plain_name $name]"
      continue
    }
    lassign [dict get $::start_cells $name] master place orient
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
      puts "m1: resized [plain_name $name]"
    }
    if {[$inst getLocation] ne $place || [$inst getOrient] ne $orient} {
      incr moved
      puts "m1: moved [plain_name $name]"
    }
  }
  foreach name [dict keys $::start_cells] {
    if {![dict exists $now $name]} {
      incr removed
      puts "m1: removed [plain_name $name]"
    }
  }
  puts "m1: $added cells added, $removed removed, $moved moved, $resized resized"
  if {$added + $removed + $moved + $resized > 0} {
    fail "the change added, removed, moved or resized cells"
  }

  write_db $out/round.odb
  write_def $out/round.def
  write_verilog $out/round.v
  set handle [open $out/spares.tsv w]
  puts $handle "spare\tcell\tdistance_um\tuse"
  foreach row $::used {
    puts $handle [join $row \t]
  }
  close $handle
  set handle [open $out/nets.txt w]
  foreach name [lsort $::touched] {
    puts $handle [plain_name $name]
  }
  close $handle
  puts "m1: [llength $::used] spares used, $::diodes of them diodes, [llength $::touched] nets routed again"
  puts "m1: saved $out/round.odb"
}
