# Placement

source [file join [file dirname [info script]] setup.tcl]
load_stage pdn

set report_dir $layout_dir/reports
file mkdir $report_dir

# Fence the lane rows at their macros
# Each macro row gets a strip along its pin edge for its capture, host read
# and hold registers, and below it one band for each of its four lanes, west
# to east, each sized for the lane's cells at the lane density. The regions
# are inclusive, so other cells may share them.
set lane_pattern {matrix_array[./]gen_lane\\?\[([0-9]+)\\?\]}
set capture_pattern {coef_memory[./]gen_macro\\?\[([0-9]+)\\?\]}
set hold_pattern {coef_memory[./]gen_row\\?\[([0-9]+)\\?\]}
set lane_density 0.55
set lanes_per_row 4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} [$master getName]]}]
}

# Take the logic that feeds only one band
# Synthesis may name combinational cells without their hierarchy, so a band
# also takes the fan-in of its registers back to other registers. A cell in
# the fan-in of two bands is left to the placer.
proc add_fanin {inst band} {
  global band_of
  set stack [list $inst]
  while {[llength $stack] > 0} {
    set cell [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [is_register [$driver getInst]]} {
        continue
      }
      set name [[$driver getInst] getName]
      if {![info exists band_of($name)]} {
        set band_of($name) $band
        lappend stack [$driver getInst]
      } elseif {$band_of($name) ne $band} {
        set band_of($name) shared
      }
    }
  }
}

# Name the bands
# A band is capture_H for the registers at macro row H (0 north, 1 south),
# or lane_L for lane L, which stands in row L / 4.
array set band_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    if {[regexp $capture_pattern $name -> macro]} {
      set coef_macro($macro) $inst
    }
  } elseif {[regexp $lane_pattern $name -> lane]} {
    set band_of($name) lane_$lane
  } elseif {[regexp $capture_pattern $name -> macro]} {
    set band_of($name) capture_[expr {$macro / 3}]
  } elseif {[regexp $hold_pattern $name -> row]} {
    set band_of($name) capture_$row
  }
}
foreach name [array names band_of] {
  set inst [$block findInst $name]
  if {[is_register $inst]} {
    add_fanin $inst $band_of($name)
  }
}

array set band_cells {}
array set band_area {}
foreach name [array names band_of] {
  set band $band_of($name)
  if {$band eq "shared"} {
    continue
  }
  set master [[$block findInst $name] getMaster]
  lappend band_cells($band) [$block findInst $name]
  if {![info exists band_area($band)]} {
    set band_area($band) 0.0
  }
  set band_area($band) [expr {$band_area($band) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Make a region of one band
# The box runs from depth_low to depth_high away from the row's pin edge.
proc band_region {band row x_low x_high depth_low depth_high} {
  global block dbu pin_edge pin_side band_cells band_area
  if {$pin_side($row) eq "south"} {
    set box [list $x_low [expr {$pin_edge($row) - $depth_high}] $x_high [expr {$pin_edge($row) - $depth_low}]]
  } else {
    set box [list $x_low [expr {$pin_edge($row) + $depth_low}] $x_high [expr {$pin_edge($row) + $depth_high}]]
  }
  set region [odb::dbRegion_create $block $band]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  foreach inst $band_cells($band) {
    $region addInst $inst
  }
  puts [format "place: band %s, %d cells, %.0f um2, %.1f to %.1f um from the pin edge" $band \
    [llength $band_cells($band)] $band_area($band) [expr {double($depth_low) / $dbu}] \
    [expr {double($depth_high) / $dbu}]]
}

foreach macro {0 1 2 3 4 5} {
  if {![info exists coef_macro($macro)]} {
    error "place: no coefficient macro $macro"
  }
}
set row_height_dbu [expr {round(3.78 * $dbu)}]
foreach row {0 1} {
  set macros [list $coef_macro([expr {3 * $row}]) $coef_macro([expr {3 * $row + 1}]) $coef_macro([expr {3 * $row + 2}])]
  set x_low [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
  set x_high [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
  set width [expr {double($x_high - $x_low) / $dbu}]
  if {[[lindex $macros 0] getOrient] eq "R0"} {
    set pin_side($row) south
    set pin_edge($row) [[[lindex $macros 0] getBBox] yMin]
  } else {
    set pin_side($row) north
    set pin_edge($row) [[[lindex $macros 0] getBBox] yMax]
  }

  # Lay the register strip along the pin edge
  set band capture_$row
  if {![info exists band_cells($band)] || [llength $band_cells($band)] < 200} {
    error "place: too few capture and hold cells found for macro row $row"
  }
  set depth [expr {int(ceil($band_area($band) / $lane_density / $width / 3.78)) * $row_height_dbu}]
  set strip_low [expr {round($pin_halo * $dbu)}]
  set strip_high [expr {$strip_low + $depth}]
  band_region $band $row $x_low $x_high $strip_low $strip_high

  # Lay the lanes below it, west to east
  for {set position 0} {$position < $lanes_per_row} {incr position} {
    set band lane_[expr {$lanes_per_row * $row + $position}]
    if {![info exists band_cells($band)] || [llength $band_cells($band)] < 500} {
      error "place: too few cells found for $band"
    }
    set lane_low [expr {$x_low + round(($x_high - $x_low) * $position / double($lanes_per_row))}]
    set lane_high [expr {$x_low + round(($x_high - $x_low) * ($position + 1) / double($lanes_per_row))}]
    set lane_width [expr {double($lane_high - $lane_low) / $dbu}]
    set depth [expr {int(ceil($band_area($band) / $lane_density / $lane_width / 3.78)) * $row_height_dbu}]
    band_region $band $row $lane_low $lane_high $strip_high [expr {$strip_high + $depth}]
    set band_end($row) [expr {$strip_high + $depth}]
  }

  # Keep the address columns free of band cells
  # Each macro's address, control, clock and tied test pins lie within 32 um
  # of its middle, and their wires and hold buffers cross the lane row there.
  # A soft blockage keeps global placement out of that column and still
  # lets legalization put buffers into it.
  foreach inst $macros {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set half [expr {round(24.0 * $dbu)}]
    if {$pin_side($row) eq "south"} {
      set column [list [expr {$middle - $half}] [expr {$pin_edge($row) - $band_end($row)}] \
        [expr {$middle + $half}] $pin_edge($row)]
    } else {
      set column [list [expr {$middle - $half}] $pin_edge($row) \
        [expr {$middle + $half}] [expr {$pin_edge($row) + $band_end($row)}]]
    }
    set blockage [odb::dbBlockage_create $block {*}$column]
    $blockage setSoft
  }
}

# Spread the cells
# The free core is about a third full, so a target of 0.55 keeps the lane
# rows at the density that their channels were sized for and lets the
# placer cluster the rest by connection.
set place_density 0.55
global_placement -timing_driven -density $place_density

# Tie constant inputs straight to tie cells
# Timing-driven placement buffers the tie nets of unused resets into chains
# of buffers and inverters. The router's timer gives constant nets no slew,
# so no later repair would see a slow one, while sign-off times them. Each
# input behind such a chain is tied directly instead, and repair_design below
# spreads the tie cells over their loads.
proc collect_tie_loads {net level} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output NULL
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
      lappend loads [list $iterm $level]
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set next [[$inst findITerm X] getNet]
      set loads [concat $loads [collect_tie_loads $next $level]]
      lappend ::tie_chain $inst
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set next [[$inst findITerm Y] getNet]
      set loads [concat $loads [collect_tie_loads $next [expr {1 - $level}]]]
      lappend ::tie_chain $inst
    } else {
      lappend loads [list $iterm $level]
    }
  }
  return $loads
}

set db [ord::get_db]
set tie_master(1) [$db findMaster sg13g2_tiehi]
set tie_master(0) [$db findMaster sg13g2_tielo]
set tie_pin(1) L_HI
set tie_pin(0) L_LO
set retied 0
set removed 0
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    lappend ties $inst
  }
}
foreach tie $ties {
  set master [[$tie getMaster] getName]
  set level [expr {$master eq "sg13g2_tiehi"}]
  set net [[$tie findITerm $tie_pin($level)] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set ::tie_chain {}
  set loads [collect_tie_loads $net $level]
  if {[llength $::tie_chain] == 0} {
    continue
  }
  lassign [$tie getLocation] x y
  foreach load $loads {
    lassign $load iterm load_level
    if {![info exists tie_net($tie,$load_level)]} {
      if {$load_level == $level} {
        set tie_net($tie,$load_level) $net
      } else {
        set name [$tie getName]_opposite
        set opposite [odb::dbInst_create $block $tie_master($load_level) $name]
        $opposite setLocation $x $y
        $opposite setPlacementStatus PLACED
        set tie_net($tie,$load_level) [odb::dbNet_create $block ${name}_net]
        [$opposite findITerm $tie_pin($load_level)] connect $tie_net($tie,$load_level)
      }
    }
    $iterm disconnect
    $iterm connect $tie_net($tie,$load_level)
    incr retied
  }
  foreach inst [lsort -unique $::tie_chain] {
    foreach iterm [$inst getITerms] {
      set chain_net [$iterm getNet]
      if {[$iterm isOutputSignal] && $chain_net ne "NULL" && $chain_net ne $net} {
        odb::dbNet_destroy $chain_net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "place: $retied inputs tied directly, $removed buffers and inverters of tie chains removed"

# Keep the revision bits' tie cells
# Repair merges tie cells whose loads a neighbouring tie cell could serve,
# which would take away the open cell of each revision bit that a metal
# change moves the bit to. Each bit's two cells are held untouched, and the
# open one is put beside the driving one.
set revision_ties {}
foreach inst [$block getInsts] {
  if {[string match {*gen_revision_bit*u_tie_*} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend revision_ties $inst
  }
}
foreach inst $revision_ties {
  if {[string match *u_tie_low [$inst getName]]} {
    set partner [$block findInst [regsub {u_tie_low$} [$inst getName] u_tie_high]]
    if {$partner eq "NULL"} {
      error "place: no tie-high cell beside [$inst getName]"
    }
    lassign [$partner getLocation] x y
    $inst setLocation [expr {$x + [[$partner getMaster] getWidth]}] $y
  }
}

# Buffer the ports
buffer_ports -inputs -outputs

# Buffer the inputs that buffer_ports leaves out
# The SDC holds scan_en and test_mode by case analysis, so neither gets a
# port buffer or a repaired tree by default. Both switch in test, so they get
# a buffer here and their fanout is repaired below.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name [$bterm getName]_port -net_name [$bterm getName]_buffered
  puts "place: buffered input [$bterm getName]"
}

# Repair slew, load and fanout
estimate_parasitics -placement
repair_with_test_ports

# Legalize
detailed_placement
check_placement -verbose

# Fix the revision bits' tie cells where they stand
foreach inst $revision_ties {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "place: %s at %.2f %.2f um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Report timing by unit
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew fanout} \
  -format full_clock_expanded > $report_dir/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/place_hold_paths.rpt

# Find the worst endpoint of each unit
# A unit is the top-level instance that holds the endpoint; ports and
# top-level registers count as the unit "top".
proc unit_of {pin_name} {
  set name [string map {\\ {}} $pin_name]
  if {[regexp {^([A-Za-z][A-Za-z0-9_]*)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

set worst [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -sort_by_slack] {
  set end_pin [get_full_name [get_property $path_end endpoint]]
  set unit [unit_of $end_pin]
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] $end_pin]
  }
}

set unit_report [open $report_dir/place_units.rpt w]
puts $unit_report [format "%-22s %9s  %s" unit slack_ns "startpoint -> endpoint"]
dict for {unit row} $worst {
  lassign $row slack start end
  puts $unit_report [format "%-22s %9.3f  %s -> %s" $unit $slack $start $end]
}
close $unit_report
puts [exec cat $report_dir/place_units.rpt]

dict for {unit row} $worst {
  report_checks -path_delay max -to [lindex $row 2] -format full_clock_expanded \
    -fields {slew fanout} >> $report_dir/place_unit_paths.rpt
}

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

save_stage place
write_verilog $layout_dir/place.v

# Route globally to judge congestion
# The adjustments are those of the global routing stage, so the overflow
# read here is the one that later matters.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
