# Revision B ECO round

source eco/eco_common.tcl
require_environment round {ROUND_DB ROUND_MISSES ROUND_OUT ROUND_NUMBER PDK_ROOT FLOW_HOME}
set out $env(ROUND_OUT)
set round $env(ROUND_NUMBER)
file mkdir $out/reports

# Read the views and the last round's database
set platform_dir $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
read_db $env(ROUND_DB)
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Read the misses
# Each line is hold, an endpoint pin and the slack it needs, or transition,
# a driver pin whose net is too slow.
set hold_pins {}
set slow_drivers {}
set handle [open $env(ROUND_MISSES)]
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] kind pin need
  switch $kind {
    hold {
      dict set hold_pins $pin $need
    }
    transition {
      if {$pin ni $slow_drivers} {
        lappend slow_drivers $pin
      }
    }
    default {
      puts "FAIL round: cannot read the miss '$line'"
      exit 1
    }
  }
}
close $handle
puts [format "round %d: %d hold endpoints and %d slow nets to repair" $round [dict size $hold_pins] [llength $slow_drivers]]

# Remember how every cell stands
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getPlacementStatus] [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# Repair the slow nets
# A driver moves to the next stronger cell of its family. One that has no
# stronger cell gets a buffer beside it, which then drives the whole net.
set resized {}
set added {}
set touched_nets {}
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach pin_name $slow_drivers {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    puts "FAIL round: no driver pin $pin_name"
    exit 1
  }
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set master [[$inst getMaster] getName]
  if {[$inst getName] in $resized} {
    continue
  }
  if {[$inst isBlock] || [string match clkbuf* [$inst getName]] || [$net getSigType] ne "SIGNAL"} {
    puts "FAIL round: [$inst getName] ($master) drives a frozen net"
    exit 1
  }
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master all family drive]} {
    puts "FAIL round: cannot read the drive of [$inst getName] ($master)"
    exit 1
  }
  set stronger ""
  foreach size {2 4 8 16} {
    if {$size > $drive && [get_lib_cells -quiet ${family}_$size] ne ""} {
      set stronger ${family}_$size
      break
    }
  }
  lappend touched_nets [$net getName]
  if {$stronger ne ""} {
    replace_cell [$inst getName] $stronger
    lappend resized [$inst getName]
    foreach term [$inst getITerms] {
      set other [$term getNet]
      if {$other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
        lappend touched_nets [$other getName]
      }
    }
    puts "round $round: resized [$inst getName] from $master to $stronger"
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set name slew_revb_${round}_$index
  incr index
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net]
  lappend added [get_full_name $buffer]
  foreach term [[$block findInst [get_full_name $buffer]] getITerms] {
    set other [$term getNet]
    if {$other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
      lappend touched_nets [$other getName]
    }
  }
  puts "round $round: buffered the net of $pin_name ($master) with [get_full_name $buffer]"
}

# Add delay on the data side of each hold endpoint
# The cell is chosen by the slack needed at the fast corner, and stands next
# to the endpoint. Clock pins are refused, since the tree is frozen.
set index 0
dict for {pin_name need} $hold_pins {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    puts "FAIL round: no endpoint pin $pin_name"
    exit 1
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [get_property [get_pins $pin_name] is_clock]} {
    puts "FAIL round: $pin_name is not a data pin on a signal net"
    exit 1
  }
  if {$need < 0.030} {
    set cell sg13g2_buf_1
  } elseif {$need < 0.150} {
    set cell sg13g2_dlygate4sd1_1
  } else {
    set cell sg13g2_dlygate4sd3_1
  }
  lassign [$iterm getAvgXY] found x y
  set name hold_revb_${round}_$index
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net]
  incr index
  lappend added [get_full_name $buffer]
  lappend touched_nets [$net getName]
  foreach term [[$block findInst [get_full_name $buffer]] getITerms] {
    set buffer_net [$term getNet]
    if {$buffer_net ne "NULL" && [$buffer_net getSigType] eq "SIGNAL"} {
      lappend touched_nets [$buffer_net getName]
    }
  }
}

# Legalize the new and resized cells alone
# Every cell that this round leaves alone is locked, so the placer moves only
# the cells that it adds or resizes, and then gets its own status back.
set changed [concat $added $resized]
foreach inst [$block getInsts] {
  if {[$inst getName] ni $changed && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && $name ni $changed} {
    $inst setPlacementStatus [lindex [dict get $start_places $name] 0]
  }
}

# Route only the nets whose pins changed or moved
set touched_nets [lsort -unique $touched_nets]
if {[catch {route_changed_nets $block $touched_nets $out} message]} {
  puts "FAIL round: $message"
  exit 1
}

# Count what the round touched
# A cell counts as moved when it stands elsewhere or is turned, and fill
# cells are not counted, since they are taken out and laid again each round.
set moved 0
set removed 0
set now [dict create]
foreach inst [$block getInsts] {
  dict set now [$inst getName] 1
}
dict for {name status} $start_places {
  if {[[lindex $status 1] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $now $name]} {
    incr removed
    continue
  }
  set inst [$block findInst $name]
  if {$name ni $changed && ([$inst getLocation] ne [lindex $status 2] || [$inst getOrient] ne [lindex $status 3])} {
    incr moved
  }
}
puts [format "round %d: %d added, %d resized, %d moved, %d removed, %d nets rerouted" $round [llength $added] \
  [llength $resized] $moved $removed [llength $touched_nets]]
if {$moved > 0 || $removed > 0} {
  puts "FAIL round: $moved unchanged cells moved and $removed removed"
  exit 1
}

# Save the round
write_db $out/round.odb
write_def $out/round.def
write_verilog $out/round.v
set handle [open $out/touched.tsv w]
foreach name $added {
  puts $handle "added\t$name"
}
foreach name $resized {
  puts $handle "resized\t$name"
}
close $handle
puts "round $round: saved $out/round.odb"
