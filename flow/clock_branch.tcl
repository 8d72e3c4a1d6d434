# Early clock branch

set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster sg13g2_buf_16]
set stage_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set last_stage_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# List the register clock pins below a net, through buffers and clock gates
proc branch_registers {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$master eq "sg13g2_slgcp_1"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* $master]} {
        lappend pins [instance_pin $inst CLK]
      }
    }
  }
  return $pins
}

# Mean, earliest and latest arrival over clock pins at one corner
proc arrival_spread {pins scene} {
  set arrivals [lmap pin $pins {clock_arrival $pin $scene}]
  return [list [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Hang the builder's tree below delay buffers at its root
# The early branch is taken from the port, and the far coefficient SRAM lies
# 2.2 mm from it, so the builder's registers are made later by these buffers
# to leave the branch time to reach it.
set root_buffers [lmap iterm [$clock_port_net getITerms] {
  expr {[$iterm isInputSignal] && [is_buffer [$iterm getInst]] ? [$iterm getInst] : [continue]}
}]
if {[llength $root_buffers] != 1} {
  error "cts: port clk drives [llength $root_buffers] tree buffers, not the builder's one root"
}
set root [lindex $root_buffers 0]
for {set index 0} {$index < $builder_delay_stages} {incr index} {
  set root_net [[$root findITerm X] getNet]
  set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set delay [drive_through_buffer [$db findMaster sg13g2_buf_16] clock_root_delay_$index $root_net $loads]
  $delay setLocation [[$root getBBox] xMin] [[$root getBBox] yMax]
  set root $delay
}
detailed_placement
estimate_parasitics -placement

# Measure the builder's tree
# The builder has no skew bound of its own, so the stage stops here when its
# registers spread further than the stated figure, which leaves room for the
# clone taps' error and for what routing adds.
set builder_registers [branch_registers $clock_port_net]
foreach scene {slow fast} {
  lassign [arrival_spread $builder_registers $scene] mean low high
  set builder_mean($scene) $mean
  puts [format "cts: builder's tree at the %s corner, %d registers at %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $scene [llength $builder_registers] $low $high $mean [expr {$high - $low}]]
  set builder_skew($scene) [expr {$high - $low}]
}
if {$builder_skew(slow) > $builder_skew_limit} {
  error [format "cts: the builder's register skew of %.3f ns is over the stated %.3f ns" $builder_skew(slow) $builder_skew_limit]
}

# Put a cell in the placement region that holds its place
# Legalization keeps cells of no region out of every region, which would push
# a buffer meant for a register strip up to 150 um away.
proc join_region {inst} {
  set box [$inst getBBox]
  foreach region [[ord::get_db_block] getRegions] {
    foreach boundary [$region getBoundaries] {
      if {[$box xMin] >= [$boundary xMin] && [$box xMin] < [$boundary xMax] &&
          [$box yMin] >= [$boundary yMin] && [$box yMin] < [$boundary yMax]} {
        $region addInst $inst
        return
      }
    }
  }
}

# Make a clock buffer at a place, driven by a net
proc add_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $out
  $buffer setPlacementStatus PLACED
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  join_region $buffer
  return $buffer
}

proc output_net {buffer} {
  return [[$buffer findITerm X] getNet]
}

proc load_count {net} {
  return [llength [lsearch -all -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
}

# Find the macro rows
# Each coefficient macro row gets a trunk along its pin edge, inside the
# register strip, and the rows are reached in turn from the clock port.
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
foreach sram $srams {
  if {[regexp {gen_macro\\?\[([0-9]+)\\?\]} [$sram getName] -> macro]} {
    set row [expr {$macro / 3}]
    set box [$sram getBBox]
    if {[$sram getOrient] eq "R0"} {
      set edge [expr {[$box yMin] / double($dbu) - $pin_halo - $trunk_inset}]
    } else {
      set edge [expr {[$box yMax] / double($dbu) + $pin_halo + $trunk_inset}]
    }
    set row_y($row) $edge
    lappend row_x($row) [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
}
set row_order [lsort -command {apply {{a b} {
  global row_y port_y
  expr {abs($row_y($a) - $port_y) < abs($row_y($b) - $port_y) ? -1 : 1}
}}} [array names row_y]]

# Lay a chain of trunk buffers along a path
proc lay_trunk {name points input_net} {
  global trunk_master trunk_step
  set buffers {}
  set net $input_net
  set index 0
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point to_x to_y
    set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
    set steps [expr {max(1, int(ceil($length / $trunk_step)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set at_x [expr {$x + ($to_x - $x) * $step / double($steps)}]
      set at_y [expr {$y + ($to_y - $y) * $step / double($steps)}]
      set buffer [add_clock_buffer ${name}_$index $trunk_master $at_x $at_y $net]
      lappend buffers $buffer
      set net [output_net $buffer]
      incr index
    }
    set x $to_x
    set y $to_y
  }
  return $buffers
}

# Lay the trunks
# The first row's trunk rises from the port to its strip and runs along it.
# The next row's trunk rises from the first one's corner.
set trunk_buffers {}
set start_net $clock_port_net
set start_point [list $port_x $port_y]
foreach row $row_order {
  set y $row_y($row)
  set x_low [tcl::mathfunc::min {*}$row_x($row)]
  set x_high [tcl::mathfunc::max {*}$row_x($row)]
  set corner_x [lindex $start_point 0]
  set far_x [expr {abs($corner_x - $x_low) > abs($corner_x - $x_high) ? $x_low : $x_high}]
  set buffers [lay_trunk clock_trunk_$row [list $start_point [list $corner_x $y] [list $far_x $y]] $start_net]
  set rise [expr {max(1, int(ceil(abs($y - [lindex $start_point 1]) / $trunk_step)))}]
  set corner [lindex $buffers [expr {$rise - 1}]]
  set start_net [output_net $corner]
  set start_point [list $corner_x $y]
  lappend trunk_buffers {*}$buffers
  puts [format "cts: trunk of row %s, %d buffers to x %.0f um along y %.0f um" $row [llength $buffers] $far_x $y]
}
detailed_placement
estimate_parasitics -placement
foreach buffer $trunk_buffers {
  puts [format "cts: %s at (%.0f, %.0f) um, %.3f ns" [$buffer getName] {*}[location $buffer] \
    [clock_arrival [instance_pin $buffer X] slow]]
}

# Pick the trunk buffer nearest a point with a load to spare
proc nearest_trunk {x y} {
  global trunk_buffers
  set best {}
  set best_reach 1e12
  foreach buffer $trunk_buffers {
    if {[load_count [output_net $buffer]] >= 8} {
      continue
    }
    lassign [location $buffer] at_x at_y
    set reach [expr {abs($at_x - $x) + abs($at_y - $y)}]
    if {$reach < $best_reach} {
      set best_reach $reach
      set best $buffer
    }
  }
  if {$best eq {}} {
    error "cts: no trunk buffer has a load to spare near ($x, $y)"
  }
  return $best
}

proc centre {iterms} {
  set xs [lmap iterm $iterms {lindex [pin_location $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [pin_location $iterm] 1}]
  return [list [mean $xs] [mean $ys]]
}

# Build a leg of buffers from a net to its sinks
# The stages stand together at the sinks' centre, so that each stage drives a
# short wire and has a known delay, and the driver above takes the long one.
proc build_leg {name input_net sinks stages last_master} {
  global db
  lassign [centre $sinks] to_x to_y
  set net $input_net
  set buffers {}
  set count [expr {$stages + 1}]
  for {set index 0} {$index < $count} {incr index} {
    set master [expr {$index == $count - 1 ? $last_master : "sg13g2_buf_2"}]
    set buffer [add_clock_buffer ${name}_$index [$db findMaster $master] $to_x $to_y $net]
    lappend buffers $buffer
    set net [output_net $buffer]
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  return $buffers
}

# Put one more delay stage at the head of a leg
proc add_stage {leg} {
  global db legs
  set buffers [dict get $legs $leg buffers]
  set first [lindex $buffers 0]
  set input [$first findITerm A]
  set input_net [$input getNet]
  set serial [expr {[dict get $legs $leg serial] + 1}]
  dict set legs $leg serial $serial
  set buffer [add_clock_buffer ${leg}_added_$serial [$db findMaster sg13g2_buf_2] {*}[location $first] $input_net]
  $input disconnect
  $input connect [output_net $buffer]
  dict set legs $leg buffers [linsert $buffers 0 $buffer]
}

# Take the head stage off a leg
proc remove_stage {leg} {
  global legs
  set buffers [dict get $legs $leg buffers]
  if {[llength $buffers] < 2} {
    return 0
  }
  set first [lindex $buffers 0]
  set input_net [[$first findITerm A] getNet]
  set out [output_net $first]
  set next [[lindex $buffers 1] findITerm A]
  $next disconnect
  odb::dbInst_destroy $first
  odb::dbNet_destroy $out
  $next connect $input_net
  dict set legs $leg buffers [lrange $buffers 1 end]
  return 1
}

# Step the size of one stage, down for a later arrival or up for an earlier one
# The delay stages step first, and the last stage, which drives the sinks,
# only between the larger sizes.
proc step_stage {leg later} {
  global db legs stage_sizes last_stage_sizes
  set buffers [dict get $legs $leg buffers]
  set choices [lmap buffer [lrange $buffers 0 end-1] {list $buffer $stage_sizes}]
  lappend choices [list [lindex $buffers end] $last_stage_sizes]
  foreach choice $choices {
    lassign $choice buffer sizes
    set at [lsearch $sizes [[$buffer getMaster] getName]]
    set next [expr {$later ? $at - 1 : $at + 1}]
    if {$at >= 0 && $next >= 0 && $next < [llength $sizes]} {
      $buffer swapMaster [$db findMaster [lindex $sizes $next]]
      return 1
    }
  }
  return 0
}

# Find the clone gates of each macro and row
set clone_groups {}
foreach clone $clones {
  if {[regexp {gen_macro\\?\[([0-9]+)\\?\]} [$clone getName] -> macro]} {
    dict lappend clone_groups macro_$macro $clone
  } elseif {[regexp {gen_row\\?\[([0-9]+)\\?\][./]gen_clone\\?\[([0-9]+)\\?\]} [$clone getName] -> row index]} {
    dict lappend clone_groups row_${row}_$index $clone
  } else {
    error "cts: clone gate [$clone getName] belongs to no macro or row"
  }
}

# Aim each leg
# An SRAM is aimed at the builder's mean less its window's middle. A clone
# group is aimed so that its registers come at the builder's mean.
set legs {}
set hung {}
foreach sram $srams {
  set pin [$sram findITerm A_CLK]
  lassign [advance_aim $sram] advance tolerance
  lassign [pin_location $pin] x y
  set trunk [nearest_trunk $x $y]
  set target [expr {$builder_mean(slow) - $advance}]
  set driver_arrival [clock_arrival [instance_pin $trunk X] slow]
  set stages [expr {max(0, round(($target - $driver_arrival - 0.1) / $guess_stage_delay))}]
  set name sram_clock_[llength [dict keys $legs]]
  dict set legs $name [dict create kind sram sram $sram target $target tolerance [expr {$tolerance / 2.0}] \
    buffers [build_leg $name [output_net $trunk] [list $pin] $stages sg13g2_buf_8] serial 0]
  dict set hung $sram [dict create registers [dict get $around $sram]]
  if {[regexp {gen_macro\\?\[([0-9]+)\\?\]} [$sram getName] -> macro]} {
    set sram_leg($macro) $name
  }
}
dict for {group members} $clone_groups {
  set sinks [lmap clone $members {$clone findITerm CLK}]
  set registers {}
  foreach clone $members {
    lappend registers {*}[branch_registers [[$clone findITerm GCLK] getNet]]
  }
  if {[regexp {macro_([0-9]+)} $group -> macro]} {
    set sram_buffers [dict get $legs $sram_leg($macro) buffers]
    set input_net [output_net [lindex $sram_buffers end]]
    set driver_arrival [dict get $legs $sram_leg($macro) target]
  } else {
    lassign [centre $sinks] x y
    set trunk [nearest_trunk $x $y]
    set input_net [output_net $trunk]
    set driver_arrival [clock_arrival [instance_pin $trunk X] slow]
  }
  set target [expr {$builder_mean(slow) - $guess_clone_delay}]
  set stages [expr {max(0, round(($target - $driver_arrival - 0.1) / $guess_stage_delay))}]
  set name clone_clock_$group
  dict set legs $name [dict create kind clones registers $registers target $builder_mean(slow) \
    tolerance $clone_tolerance buffers [build_leg $name $input_net $sinks $stages sg13g2_buf_8] serial 0]
}
detailed_placement
estimate_parasitics -placement

# Measure how far a leg is off its aim at the slow corner
# SRAMs are aimed from the builder's mean while their clone groups are still
# being tuned, and judged below against the registers around them.
proc leg_error {leg} {
  global legs builder_mean
  if {[dict get $legs $leg kind] eq "sram"} {
    lassign [advance_aim [dict get $legs $leg sram]] advance
    set arrival [clock_arrival [instance_pin [dict get $legs $leg sram] A_CLK] slow]
    return [expr {$arrival - $builder_mean(slow) + $advance}]
  }
  set arrival [mean [lmap pin [dict get $legs $leg registers] {clock_arrival $pin slow}]]
  return [expr {$arrival - $builder_mean(slow)}]
}

# Measure the delay of a leg's stages
proc stage_delay {leg} {
  global legs
  set buffers [dict get $legs $leg buffers]
  set first [clock_arrival [instance_pin [lindex $buffers 0] A] slow]
  set last [clock_arrival [instance_pin [lindex $buffers end] X] slow]
  return [expr {max(0.03, ($last - $first) / [llength $buffers])}]
}

# Tune one kind of leg in rounds
# A leg that is off by a stage or more gains or loses whole stages, by the
# delay measured on its own stages, and one that is off by less steps a
# stage's size.
proc tune_legs {kind} {
  global legs branch_rounds builder_registers builder_mean
  for {set round 1} {$round <= $branch_rounds} {incr round} {
    lassign [arrival_spread $builder_registers slow] builder_mean(slow)
    set changed 0
    dict for {leg entry} $legs {
      if {[dict get $entry kind] ne $kind} {
        continue
      }
      set error [leg_error $leg]
      set delay [stage_delay $leg]
      puts [format "cts: %s round %d, %s %+.3f ns off its aim with %d stages of %.3f ns" $kind $round $leg $error \
        [llength [dict get $legs $leg buffers]] $delay]
      if {abs($error) <= [dict get $legs $leg tolerance]} {
        continue
      }
      set stages [expr {int(-$error / $delay)}]
      if {$stages > 0} {
        for {set count 0} {$count < $stages} {incr count} {
          add_stage $leg
        }
      } elseif {$stages < 0} {
        for {set count 0} {$count < -$stages} {incr count} {
          remove_stage $leg
        }
      } elseif {![step_stage $leg [expr {$error < 0}]]} {
        if {$error < 0} {
          add_stage $leg
        } else {
          remove_stage $leg
        }
      }
      incr changed
    }
    if {!$changed} {
      return
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Tune the SRAMs first, since each coefficient SRAM's net feeds its clones
tune_legs sram
tune_legs clones

# Judge the tree
# Every register, the clone groups' included, must lie within the skew target
# less what routing added, and every SRAM must keep the routed margin inside
# its window.
set all_registers [branch_registers $clock_port_net]
set report [open $report_dir/clock_branch.rpt w]
set missed {}
foreach scene {slow fast} {
  lassign [arrival_spread $all_registers $scene] mean low high
  puts $report [format "%s registers %d insertion %.3f to %.3f ns mean %.3f ns skew %.3f ns" $scene \
    [llength $all_registers] $low $high $mean [expr {$high - $low}]]
  set skew($scene) [expr {$high - $low}]
  set tree_mean($scene) $mean
}
if {$skew(slow) > $clock_skew_target - $routed_skew_margin} {
  lappend missed [format "skew %.3f ns over %.3f ns" $skew(slow) [expr {$clock_skew_target - $routed_skew_margin}]]
}
dict for {leg entry} $legs {
  if {[dict get $entry kind] eq "clones"} {
    lassign [arrival_spread [dict get $entry registers] slow] mean low high
    puts $report [format "%s registers %d at %.3f to %.3f ns, %+.3f ns off the mean, %d stages" $leg \
      [llength [dict get $entry registers]] $low $high [expr {$mean - $tree_mean(slow)}] [llength [dict get $entry buffers]]]
  }
}
dict for {sram entry} $hung {
  lassign [dict get $::sram_advance_windows [[$sram getMaster] getName]] low high
  set local_mean [mean [lmap pin [dict get $entry registers] {clock_arrival $pin slow}]]
  set advance [expr {$local_mean - [clock_arrival [instance_pin $sram A_CLK] slow]}]
  puts $report [format "%s advance %.3f ns, window %.2f to %.2f ns" [$sram getName] $advance $low $high]
  if {$advance < $low + $routed_advance_margin || $advance > $high - $routed_advance_margin} {
    lappend missed [format "%s advance %.3f ns not %.2f ns inside %.2f to %.2f ns" \
      [$sram getName] $advance $routed_advance_margin $low $high]
  }
}
set added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] {clock_trunk_*}]]
dict for {leg entry} $legs {
  incr added [llength [dict get $entry buffers]]
}
puts $report "early branch buffers $added"
close $report
puts [exec cat $report_dir/clock_branch.rpt]
if {[llength $missed] > 0} {
  write_db $layout_dir/cts_missed.odb
  error "cts: the tree misses its targets: [join $missed {; }]"
}
