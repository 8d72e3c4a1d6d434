# Clock tree

source [file join [file dirname [info script]] setup.tcl]
load_stage chains

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $layout_dir/reports
file mkdir $report_dir

proc instance_pin {inst pin} {
  return [get_pins -of_objects [get_cells [get_full_name [sta::find_instance [$inst getName]]]] -filter "name == $pin"]
}

# Put a clock buffer between a net and some of its loads
# The buffer and its output net take the given name; the caller places it.
proc drive_through_buffer {master name input_net loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $out
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Find the registers around each SRAM
# They launch the worst hold path into each SRAM input or capture a path
# from its clock pin, whatever logic lies between. They are found while the
# SRAM is still clocked, and the clock pins of the registers are kept.
proc registers_around {sram} {
  set clock_pin [instance_pin $sram A_CLK]
  set inputs [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"]
  set ends {}
  foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count 10000 -endpoint_path_count 1] {
    lappend ends [get_property $path startpoint]
  }
  foreach path [find_timing_paths -from $clock_pin -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  set names {}
  foreach end $ends {
    if {![get_property $end is_port]} {
      lappend names [get_full_name [get_cells -of_objects $end]]
    }
  }
  set pins {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet -of_objects [get_cells $name] -filter "name == CLK"]
    if {[llength $pin] == 1} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "cts: no register around [$sram getName]"
  }
  return $pins
}

# Take the SRAM clock pins off the tree
# The tree is balanced over the registers alone. Each SRAM is hung on an
# upper level of it afterwards, so that it is clocked ahead of the registers
# around it, which gives its read path time and shortens its input hold.
set clock_port_net [[$block findBTerm clk] getNet]
set srams {}
set around [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set around $inst [registers_around $inst]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  if {[$clock_pin getNet] ne $clock_port_net} {
    error "cts: [$inst getName] is not clocked straight from port clk"
  }
  $clock_pin disconnect
  lappend srams $inst
}
puts "cts: [llength $srams] SRAM clock pins taken off clk"

# Take the clone gates off too, where an early branch will feed them
if {[info exists clock_branch_clones]} {
  source [file join [file dirname [info script]] clock_clones.tcl]
}

# Build the trees
# The leaves drive eight pins at most, the fanout limit of the kit's Liberty
# files, which holds for clock nets too.
if {![info exists clock_tree_options]} {
  set clock_tree_options {-sink_clustering_size 8}
}
estimate_parasitics -placement
clock_tree_synthesis {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read a clock arrival at one corner, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable report [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "cts: no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# List the buffered nets of the clk tree, above the clock gates
proc tree_nets {port_net} {
  set nets [list $port_net]
  set found {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL"} {
          continue
        }
        lappend found [list $inst $out]
        lappend nets $out
      }
    }
  }
  return $found
}

proc location {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Aim each SRAM clock ahead of its registers at the slow corner
# A dedicated buffer beside the chosen tree buffer drives the SRAM pin, so the
# tree net takes only a buffer input. The first pick assumes a delay for that
# buffer and its wire. The delay measured on the legal placement then
# replaces the guess for a second pick wherever the advance missed.
# The aim is 0.4 ns within 0.08 ns. A variant's settings give a window for
# each SRAM type instead, and the aim is its middle, within its inner half.
proc advance_aim {sram} {
  if {![info exists ::sram_advance_windows]} {
    return {0.4 0.08}
  }
  lassign [dict get $::sram_advance_windows [[$sram getMaster] getName]] low high
  return [list [expr {($low + $high) / 2.0}] [expr {($high - $low) / 4.0}]]
}

# A variant feeds its SRAMs and clone gates from an early branch of its own
if {[info exists clock_branch_clones]} {
  source [file join [file dirname [info script]] clock_branch.tcl]
} else {

  set candidates [tree_nets $clock_port_net]
  puts "cts: [llength $candidates] buffered nets in the clk tree"

  set arrivals {}
  foreach entry $candidates {
    lassign $entry inst net
    lappend arrivals [list $inst $net [clock_arrival [instance_pin $inst X] slow]]
  }

  # A tree net takes one more load only below the fanout limit of eight
  proc has_room {net buffer} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
        incr loads
      }
    }
    return [expr {$loads < 8}]
  }

  # Pick the tree buffer whose arrival, with the hung buffer and its wire, comes
  # nearest the target. The wire is taken at 0.08 ns a millimetre, and a
  # millimetre of reach weighs as much as 0.1 ns off the target.
  proc pick_tree_net {arrivals target sram_x sram_y hung_delay buffer} {
    set best {}
    set best_cost 1e9
    foreach entry $arrivals {
      lassign $entry inst net arrival
      if {![has_room $net $buffer]} {
        continue
      }
      lassign [location $inst] x y
      set reach [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
      if {$reach > $::hung_reach} {
        continue
      }
      set cost [expr {abs($arrival + $hung_delay + $reach * 0.00008 - $target) + $reach * 0.0001}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $inst $net $arrival $reach]
      }
    }
    return $best
  }

  proc hang {buffer inst net} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    $buffer setPlacementStatus PLACED
    $buffer setLocation [[$inst getBBox] xMax] [[$inst getBBox] yMin]
  }

  if {![info exists hung_rounds]} {
    set hung_rounds 3
  }
  if {![info exists hung_reach]} {
    set hung_reach 600.0
  }

  set buffer_master [$db findMaster sg13g2_buf_8]
  set hung {}
  set index 0
  foreach sram $srams {
    set registers [dict get $around $sram]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_$index]
    set out [odb::dbNet_create $block sram_clock_${index}_net]
    $out setSigType CLOCK
    [$buffer findITerm X] connect $out
    [$sram findITerm A_CLK] connect $out
    dict set hung $sram [dict create buffer $buffer registers $registers hung_delay 0.17 tree {}]
    incr index
  }

  # Hang each SRAM on the tree net that brings it nearest its aim, in rounds
  proc hang_srams {} {
    global hung arrivals hung_rounds
    for {set round 1} {$round <= $hung_rounds} {incr round} {
      set moved 0
      dict for {sram entry} $hung {
        lassign [advance_aim $sram] advance_aim advance_tolerance
        set register_mean [mean [lmap pin [dict get $entry registers] {clock_arrival $pin slow}]]
        if {[dict get $entry tree] ne {}} {
          lassign [dict get $entry tree] inst net arrival
          set sram_arrival [clock_arrival [instance_pin $sram A_CLK] slow]
          set advance [expr {$register_mean - $sram_arrival}]
          if {abs($advance - $advance_aim) <= $advance_tolerance} {
            continue
          }
          dict set hung $sram hung_delay [expr {$sram_arrival - $arrival}]
        }
        lassign [pin_location [$sram findITerm A_CLK]] sram_x sram_y
        set target [expr {$register_mean - $advance_aim}]
        set best [pick_tree_net $arrivals $target $sram_x $sram_y [dict get $hung $sram hung_delay] [dict get $entry buffer]]
        if {$best eq {}} {
          error "cts: no tree buffer within reach of [$sram getName]"
        }
        lassign $best inst net arrival reach
        hang [dict get $entry buffer] $inst $net
        dict set hung $sram tree [list $inst $net $arrival]
        puts [format "cts: round %d, %s on %s (%.3f ns, %.0f um away), registers at %.3f ns" $round \
          [$sram getName] [$net getName] $arrival $reach $register_mean]
        incr moved
      }
      if {!$moved} {
        break
      }
      detailed_placement
      estimate_parasitics -placement
    }
  }

  hang_srams
}

# Record the advance at both corners
set record [open $report_dir/sram_clock_advance.rpt w]
puts $record [format "%-44s %10s %10s %10s %10s" sram slow_regs slow_ahead fast_regs fast_ahead]
dict for {sram entry} $hung {
  set row [list [$sram getName]]
  foreach scene {slow fast} {
    set register_mean [mean [lmap pin [dict get $entry registers] {clock_arrival $pin $scene}]]
    set sram_arrival [clock_arrival [instance_pin $sram A_CLK] $scene]
    lappend row $register_mean [expr {$register_mean - $sram_arrival}]
  }
  puts $record [format "%-44s %10.3f %10.3f %10.3f %10.3f" {*}$row]
}
close $record
puts [exec cat $report_dir/sram_clock_advance.rpt]

# Report the trees
report_clock_skew
report_clock_latency -clocks clk
report_clock_latency -clocks hclk

save_stage cts
