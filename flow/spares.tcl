# Spare cells

source [file join [file dirname [info script]] setup.tcl]
load_stage place

foreach name {spare_pitch spare_mix spare_tie_fanout} {
  if {![info exists $name]} {
    error "spares: the layout settings give no $name"
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Collect the areas that take no cluster
# These are the hard placement blockages (the keep-out and the macro halos),
# the macros themselves and the regions of the register strips, where the
# clone gates and the early clock branch need room.
set excluded {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [$block getRegions] {
  if {![string match capture_* [$region getName]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend excluded [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc is_excluded {x y} {
  global excluded
  foreach box $excluded {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# Lay the grid over the core
# The grid keeps the stated pitch and is centred on the core, so that the
# outer points stand half a pitch or more inside its edges.
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {max(1, [$core dx] / $pitch)}]
set grid_rows [expr {max(1, [$core dy] / $pitch)}]
set origin_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set origin_y [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch) / 2}]
set points {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set x [expr {$origin_x + $column * $pitch}]
    set y [expr {$origin_y + $row * $pitch}]
    if {![is_excluded $x $y]} {
      lappend points [list $column $row $x $y]
    }
  }
}
puts [format "spares: grid of %d x %d at %.1f um, %d points kept" $columns $grid_rows $spare_pitch [llength $points]]

# Map the placement rows and what stands on them
# Each row height holds its row pieces and the spans taken by cells and hard
# blockages, in database units.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_pieces([$box yMin]) [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_base [$core yMin]
array set taken {}
proc take {x1 y1 x2 y2} {
  global taken row_pieces row_height row_base
  set first [expr {int(floor(double($y1 - $row_base) / $row_height))}]
  set last [expr {int(ceil(double($y2 - $row_base) / $row_height)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {$row_base + $index * $row_height}]
    if {[info exists row_pieces($y)]} {
      lappend taken($y) [list $x1 $x2]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach box $excluded {
  take {*}$box
}

# Find the free span nearest a point for a cell of a given width
# Rows are searched outward from the point until a row's own distance
# exceeds the best found.
proc nearest_free {x y width rows_by_distance} {
  global row_pieces taken row_height
  set best {}
  set best_cost 1e18
  set centre_y [expr {$y - $row_height / 2}]
  foreach row_y $rows_by_distance {
    set row_cost [expr {abs($row_y - $centre_y)}]
    if {$row_cost >= $best_cost} {
      break
    }
    set spans [expr {[info exists taken($row_y)] ? [lsort -integer -index 0 $taken($row_y)] : {}}]
    foreach piece $row_pieces($row_y) {
      lassign $piece low high site orient
      set start $low
      foreach span [concat $spans [list [list $high $high]]] {
        lassign $span taken_low taken_high
        set gap_high [expr {min($taken_low, $high)}]
        set first [expr {$low + int(ceil(double($start - $low) / $site)) * $site}]
        set last [expr {$low + int(floor(double($gap_high - $width - $low) / $site)) * $site}]
        if {$last >= $first} {
          set want [expr {$low + round(double($x - $width / 2 - $low) / $site) * $site}]
          set at [expr {min(max($want, $first), $last)}]
          set cost [expr {$row_cost + abs($at + $width / 2 - $x)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $at $row_y $orient]
          }
        }
        set start [expr {max($start, $taken_high)}]
        if {$start >= $high} {
          break
        }
      }
    }
  }
  return $best
}


# Name a spare cell type by its function, without the drive strength
proc spare_kind {master_name} {
  regsub {^sg13g2_} $master_name {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

# Find the nearest scan flop's scan enable net
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $x $y [[$inst findITerm SCE] getNet]]
  }
}
proc nearest_scan_enable {x y} {
  global scan_flops
  set best_cost 1e18
  foreach flop $scan_flops {
    lassign $flop flop_x flop_y net
    set cost [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  error "spares: port clk has no net"
}
set flop_pins {CLK SCD SCE RESET_B}

# Place and wire each cluster
# Larger cells go first, so that the small ones fill the gaps nearest the
# grid point. Every data and select input is tied low, the flop's reset is
# tied high, and outputs stay open. The flop's scan input sits on its own Q
# until the chains are stitched, as scan_swap leaves every other flop.
set cell_total 0
set area_total 0.0
set spare_names {}
foreach point $points {
  lassign $point column row x y
  set prefix spare_${column}_${row}
  set masters {}
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    for {set n 0} {$n < $count} {incr n} {
      lappend masters $master
    }
  }
  set low_inputs 0
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
          && ![string match sg13g2_antenna* [$master getName]]
          && !([string match sg13g2_sdf* [$master getName]] && [$mterm getName] in $flop_pins)} {
        incr low_inputs
      }
    }
  }
  set tie_count [expr {($low_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set n 0} {$n < $tie_count} {incr n} {
    lappend masters [$db findMaster sg13g2_tielo]
  }
  lappend masters [$db findMaster sg13g2_tiehi]
  set masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters]

  set centre_y [expr {$y - $row_height / 2}]
  set rows_by_distance [lmap entry [lsort -integer -index 0 [lmap row_y [array names row_pieces] {
    list [expr {abs($row_y - $centre_y)}] $row_y}]] {lindex $entry 1}]
  array unset kind_count
  set cells {}
  foreach master $masters {
    set kind [spare_kind [$master getName]]
    set n [expr {[info exists kind_count($kind)] ? $kind_count($kind) : 0}]
    set kind_count($kind) [expr {$n + 1}]
    set spot [nearest_free $x $y [$master getWidth] $rows_by_distance]
    if {$spot eq {}} {
      error "spares: no free site for $prefix near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
    }
    lassign $spot at row_y orient
    set inst [odb::dbInst_create $block $master ${prefix}_$kind$n]
    $inst setOrient $orient
    $inst setLocation $at $row_y
    $inst setPlacementStatus FIRM
    lappend taken($row_y) [list $at [expr {$at + [$master getWidth]}]]
    lappend cells $inst
    incr cell_total
    set area_total [expr {$area_total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # Tie the inputs, at most spare_tie_fanout to a tie cell
  set low_nets {}
  set high_net NULL
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "sg13g2_tielo"} {
      set net [odb::dbNet_create $block [$inst getName]_net]
      [$inst findITerm L_LO] connect $net
      lappend low_nets $net
    } elseif {$master_name eq "sg13g2_tiehi"} {
      set high_net [odb::dbNet_create $block [$inst getName]_net]
      [$inst findITerm L_HI] connect $high_net
    }
  }
  set tied 0
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_antenna* $master_name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$mterm getName]
      if {[string match sg13g2_sdf* $master_name]} {
        switch $pin {
          CLK { $iterm connect $clock_net; continue }
          SCE { $iterm connect [nearest_scan_enable $x $y]; continue }
          RESET_B { $iterm connect $high_net; continue }
          SCD {
            set q_net [odb::dbNet_create $block [$inst getName]_q]
            [$inst findITerm Q] connect $q_net
            $iterm connect $q_net
            continue
          }
        }
      }
      $iterm connect [lindex $low_nets [expr {$tied / $spare_tie_fanout}]]
      incr tied
    }
  }

  foreach inst $cells {
    lappend spare_names [$inst getName]
  }
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Keep the spares through later repairs
# The router's steps may remove or rebuild cells put in by hand, and
# dont_touch keeps them once they are wired. The flops are left out, since
# the chains and the clock tree must still connect their scan and clock pins.
set_dont_touch [lsearch -all -inline -not -glob $spare_names *_sdfrbp*]

puts [format "spares: %d clusters, %d cells, %.0f um2" [llength $points] $cell_total $area_total]
check_placement -verbose

save_stage spares
