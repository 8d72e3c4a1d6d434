# Floorplan

source [file join [file dirname [info script]] setup.tcl]
load_stage netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core
# The keep-out holds nothing, so it is added on top of the area that the
# utilization asks for.
set utilization 0.52
set aspect 1.4
set keepout 180.0
set site_width 0.48
set row_height 3.78
set core_area [expr {($cell_area + $macro_area) / $utilization + $keepout * $keepout}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin_x [expr {10 * $site_width}]
set margin_y $row_height

# Read the outline and pins of a reference floorplan
# A part that takes another's place on the chip keeps its die and pins, so
# its core is the reference's die less the same margins.
proc reference_floorplan {def_file} {
  set handle [open $def_file]
  set text [read $handle]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    error "floorplan: no units in $def_file"
  }
  if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> die_x die_y]} {
    error "floorplan: no rectangular die in $def_file"
  }
  if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count section]} {
    error "floorplan: no pins in $def_file"
  }
  set pins {}
  set pattern {\n\s+- (\S+) \+ NET [^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
  foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline $pattern $section] {
    lappend pins [list $name $layer [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}] \
      [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
  }
  if {[llength $pins] != $count} {
    error "floorplan: read [llength $pins] of the $count pins of $def_file"
  }
  return [list [expr {double($die_x) / $units}] [expr {double($die_y) / $units}] $pins]
}

if {[info exists floorplan_reference]} {
  lassign [reference_floorplan $floorplan_reference] reference_die_x reference_die_y reference_pins
  set core_width [expr {$reference_die_x - 2 * $margin_x}]
  set core_height [expr {$reference_die_y - 2 * $margin_y}]
  puts "floorplan: outline and [llength $reference_pins] pins from $floorplan_reference"
}
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $margin_x}]
set die_ury [expr {$core_ury + $margin_y}]
set free_area [expr {$core_width * $core_height - $keepout * $keepout}]

puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] $die_urx $die_ury]
puts [format "floorplan: utilization %.1f%% of the core less the keep-out" \
  [expr {100.0 * ($cell_area + $macro_area) / $free_area}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Lay tracks on the cell grid
# The technology LEF gives one pitch a layer, which misses the cells' grid
# in the other direction, so both pitches are set on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Find the macros
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Number the coefficient macros
# The macro index is the generate index inside the coefficient memory.
# Macros 0 to 2 serve lanes 0 to 3 and macros 3 to 5 lanes 4 to 7. Netlist
# names may escape the brackets.
set coef_pattern {coef_memory[./]gen_macro\\?\[([0-9]+)\\?\]}
set coef_insts [instances_of $coef_master]
if {[llength $coef_insts] != 6} {
  error "floorplan: expected 6 instances of $coef_master, found [llength $coef_insts]"
}
foreach inst $coef_insts {
  if {![regexp $coef_pattern [$inst getName] -> index]} {
    error "floorplan: no macro index in [$inst getName]"
  }
  set coef_by_index($index) $inst
}
foreach index {0 1 2 3 4 5} {
  if {![info exists coef_by_index($index)]} {
    error "floorplan: no coefficient macro $index"
  }
}
set orbit_insts [instances_of $orbit_master]
set state_insts [instances_of $state_master]
if {[llength $orbit_insts] != 1 || [llength $state_insts] != 1} {
  error "floorplan: expected one orbit and one state SRAM"
}
set orbit_inst [lindex $orbit_insts 0]
set state_inst [lindex $state_insts 0]

lassign [master_size $coef_master] coef_w coef_h
lassign [master_size $orbit_master] orbit_w orbit_h
lassign [master_size $state_master] state_w state_h

# Place the coefficient rows
# Both rows are centred on the block and end well west of the keep-out. The
# north row is R0 and the south row MX, so that both pin edges face the lanes
# between them.
set macro_gap 4.8
set row_width [expr {3 * $coef_w + 2 * $macro_gap}]
set row_llx [expr {$core_llx + round(($core_width - $row_width) / 2 / $site_width) * $site_width}]
set row_urx [expr {$row_llx + $row_width}]
set keepout_llx [expr {$core_urx - $keepout}]
set keepout_lly [expr {$core_ury - $keepout}]
if {$row_urx + 40.0 > $keepout_llx} {
  error "floorplan: the north row reaches the keep-out"
}
foreach index {0 1 2} {
  set x [expr {$row_llx + $index * ($coef_w + $macro_gap)}]
  place_macro -macro_name [$coef_by_index($index) getName] \
    -location [list $x [expr {$core_ury - $coef_h}]] -orientation R0 -exact
  set x [expr {$row_llx + $index * ($coef_w + $macro_gap)}]
  place_macro -macro_name [$coef_by_index([expr {$index + 3}]) getName] \
    -location [list $x $core_lly] -orientation MX -exact
}

# Place the orbit SRAM
# R90 turns its pin edge east, towards the orbit input and the middle of the
# block, and leaves the BPM pins room on the west edge south of it.
set orbit_llx $core_llx
set orbit_lly [expr {$core_lly + round(($core_height - $orbit_w) / 2 / $row_height) * $row_height}]
$orbit_inst setOrient R90
$orbit_inst setLocation [um $orbit_llx] [um $orbit_lly]

# Place the state SRAM
# R270 turns its pin edge west, towards the corrector unit and the operand
# register in the middle. Upright it would not fit beside the coefficient rows.
set state_llx [expr {$core_urx - $state_h}]
set state_lly [expr {$core_lly + round(($core_height - $state_w) / 2 / $row_height) * $row_height}]
if {$state_lly + $state_w + 40.0 > $keepout_lly} {
  error "floorplan: the state SRAM reaches the keep-out"
}
$state_inst setOrient R270
$state_inst setLocation [um $state_llx] [um $state_lly]

foreach inst [concat $coef_insts $orbit_inst $state_inst] {
  $inst setPlacementStatus FIRM
}

# Keep cells off the macro edges
# The pin edge gets room for the escape of about 190 pins on Metal2 and their
# turn onto Metal3. Other edges keep a narrow gap, which also fills the slots
# between macros of a row.
proc halo_box {inst pin_side pin_halo side_halo} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set halo [dict create west $side_halo south $side_halo east $side_halo north $side_halo]
  dict set halo $pin_side $pin_halo
  return [list \
    [expr {[$box xMin] - round([dict get $halo west] * $dbu)}] \
    [expr {[$box yMin] - round([dict get $halo south] * $dbu)}] \
    [expr {[$box xMax] + round([dict get $halo east] * $dbu)}] \
    [expr {[$box yMax] + round([dict get $halo north] * $dbu)}]]
}

proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 { return south }
    MX { return north }
    R90 { return east }
    R270 { return west }
  }
  error "floorplan: no pin side for orientation [$inst getOrient]"
}

set core_box [list [um $core_llx] [um $core_lly] [um $core_urx] [um $core_ury]]
foreach inst [concat $coef_insts $orbit_inst $state_inst] {
  lassign [halo_box $inst [pin_side $inst] $pin_halo $side_halo] x1 y1 x2 y2
  set x1 [expr {max($x1, [lindex $core_box 0])}]
  set y1 [expr {max($y1, [lindex $core_box 1])}]
  set x2 [expr {min($x2, [lindex $core_box 2])}]
  set y2 [expr {min($y2, [lindex $core_box 3])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

# Block the keep-out
# Placement and every layer up to TopMetal1 are blocked, from the core
# corner out to the die edge, so that neither cells, rails, straps nor pins
# enter it.
set keepout_box [list [um $keepout_llx] [um $keepout_lly] [um $die_urx] [um $die_ury]]
odb::dbBlockage_create $block {*}$keepout_box
set tech [[ord::get_db] getTech]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_box
}

# Cut the rows at the macros and the keep-out
# Rows beside a macro would carry rails that no via can reach, so they end
# at the narrow halo. Rows that reach into the keep-out are shortened by hand.
cut_rows -halo_width_x $side_halo -halo_width_y $side_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout_box 1] || [$box xMax] <= [lindex $keepout_box 0]} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {([lindex $keepout_box 0] - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Constrain the pins by edge
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq {}} {
    error "floorplan: no port matches $patterns"
  }
  return $names
}

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

set bpm_high [expr {$orbit_lly - 20.0}]
set_io_pin_constraint -region left:[span [expr {$bpm_high - 140.0}] $bpm_high] \
  -pin_names [ports_matching {bpm_*}]

set setpoint_high [expr {$state_lly - 20.0}]
set_io_pin_constraint -region right:[span [expr {$setpoint_high - 140.0}] $setpoint_high] \
  -pin_names [ports_matching {setpoint_*}]

# End the AHB pins short of the south row so that clk is the nearest to the middle
set south_west_high [expr {$row_llx - $side_halo - 30.0}]
set_io_pin_constraint -region bottom:[span [expr {$core_llx + 10.0}] $south_west_high] \
  -pin_names [ports_matching {h*}]

# Put clk at the end of the free south edge nearest the middle
set south_east_low [expr {$row_urx + $side_halo + 10.0}]
set_io_pin_constraint -region bottom:[span $south_east_low [expr {$south_east_low + 10.0}]] \
  -pin_names clk
set_io_pin_constraint -region bottom:[span [expr {$south_east_low + 20.0}] [expr {$core_urx - 10.0}]] \
  -pin_names [ports_matching {rst_n sample_tick scan_* test_mode}]

if {[info exists floorplan_reference]} {
  foreach pin $reference_pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  }

  # Leave the pins placed, not fixed, as the reference has them
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus PLACED
    }
  }
} else {
  place_pins -hor_layers Metal3 -ver_layers Metal4 \
    -exclude top:[span $keepout_llx $die_urx] -exclude right:[span $keepout_lly $die_ury]
}

# Report the macros
foreach inst [concat $coef_insts $orbit_inst $state_inst] {
  set box [$inst getBBox]
  puts [format "floorplan: %-44s %-5s (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

save_stage floorplan
