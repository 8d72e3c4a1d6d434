# Floorplan and scan check

# Misses are kept by group, so that each group can have one key of its own
set failures 0
set failed [dict create]
proc fail {message {group ""}} {
  global failures failed
  incr failures
  dict lappend failed $group $message
  puts "FAIL $message"
}
proc check {condition message {group ""}} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok   $message"
  } else {
    fail $message $group
  }
}

proc um {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc covers {box x1 y1 x2 y2} {
  return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}

# Read the place and orientation of each SRAM of a DEF, in the units of the
# design checked
proc read_macro_places {def dbu} {
  set handle [open $def]
  set text [read $handle]
  close $handle
  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $text -> units]} {
    error "no distance units in $def"
  }
  set first [string first "\nCOMPONENTS " $text]
  set last [string first "\nEND COMPONENTS" $text]
  if {$first < 0 || $last < $first} {
    error "no COMPONENTS section in $def"
  }
  set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
  set places [dict create]
  foreach statement [split [string range $text $first $last] ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+RM_IHPSG13_\w+\s} $statement -> name]} {
      continue
    }
    if {![regexp {\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)} $statement -> status x y orient]
        || ![dict exists $orients $orient]} {
      error "cannot read the place of [string trim $statement] in $def"
    }
    dict set places [string map {\\ {}} $name] [list [expr {round($x * double($dbu) / $units)}] \
      [expr {round($y * double($dbu) / $units)}] [dict get $orients $orient]]
  }
  if {[dict size $places] == 0} {
    error "no SRAM in $def"
  }
  return $places
}

proc describe_place {place} {
  lassign $place x y orient
  return [format "(%.2f, %.2f) %s" [um $x] [um $y] $orient]
}

proc run_checks {} {
  global env
  foreach name {CHECK_DEF CHECK_STAGE PDK_ROOT} {
    if {![info exists env($name)]} {
      error "environment variable $name is not set"
    }
  }
  set stage $env(CHECK_STAGE)
  if {$stage ni {floorplan place}} {
    error "CHECK_STAGE must be floorplan or place, not $stage"
  }
  set flow_dir [file join [file dirname [info script]] .. flow]
  if {[info exists env(CHECK_FLOW_DIR)]} {
    set flow_dir $env(CHECK_FLOW_DIR)
  }

  # Read the layout
  set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set lefs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
  foreach size {1024x32 512x32 256x64} {
    lappend lefs $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
  }
  foreach file [concat $lefs $env(CHECK_DEF)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $env(CHECK_DEF)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design in $env(CHECK_DEF)"
  }
  set dbu [$block getDbUnitsPerMicron]
  puts "check_floorplan: $stage stage from $env(CHECK_DEF)"

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_width [um [$core dx]]
  set core_height [um [$core dy]]
  set keepout [expr {round(180.0 * $dbu)}]
  set keepout_x1 [expr {[$core xMax] - $keepout}]
  set keepout_y1 [expr {[$core yMax] - $keepout}]
  set keepout_core [list $keepout_x1 $keepout_y1 [$core xMax] [$core yMax]]
  set keepout_die [list $keepout_x1 $keepout_y1 [$die xMax] [$die yMax]]

  # Check the outline
  set aspect [expr {$core_width / $core_height}]
  check {abs($aspect - 1.4) <= 0.02} [format "core %.2f x %.2f um, aspect %.3f (1.4)" \
    $core_width $core_height $aspect]

  # Check the utilization
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set free_area [expr {$core_width * $core_height - 180.0 * 180.0}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
  if {$stage eq "floorplan"} {
    # A part in another's outline gives its own range in CHECK_UTILIZATION
    set range {51.0 53.0}
    if {[info exists ::env(CHECK_UTILIZATION)] && $::env(CHECK_UTILIZATION) ne ""} {
      set range $::env(CHECK_UTILIZATION)
    }
    lassign $range low high
    check {$utilization >= $low && $utilization <= $high} \
      [format "utilization %.1f%% at the floorplan (%.0f to %.0f%%)" $utilization $low $high]
  } else {
    puts [format "info utilization %.1f%% after placement" $utilization]
  }

  # Check the keep-out
  set blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$keepout_core]} {
      set blocked 1
    }
  }
  check $blocked "keep-out has a hard placement blockage"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set blocked 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [covers $box {*}$keepout_core]} {
        set blocked 1
      }
    }
    check $blocked "keep-out has a routing blockage on $layer"
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] {*}$keepout_core]} {
      lappend intruders [$inst getName]
    }
  }
  check {[llength $intruders] == 0} "keep-out holds no cell [lrange $intruders 0 4]"
  set intruders {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box {*}$keepout_die]} {
          lappend intruders [$bterm getName]
        }
      }
    }
  }
  check {[llength $intruders] == 0} "keep-out holds no pin [lrange $intruders 0 4]"

  # Find the macros
  set coef_pattern {coef_memory[./]gen_macro\\?\[([0-9]+)\\?\]}
  array set coef {}
  set orbit {}
  set state {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch $master {
      RM_IHPSG13_1P_1024x32_c2_bm_bist {
        if {[regexp $coef_pattern [$inst getName] -> index]} {
          set coef($index) $inst
        } else {
          fail "no macro index in [$inst getName]"
        }
      }
      RM_IHPSG13_1P_512x32_c2_bm_bist { lappend orbit $inst }
      RM_IHPSG13_1P_256x64_c2_bm_bist { lappend state $inst }
      default { continue }
    }
    lappend macros $inst
  }
  check {[lsort [array names coef]] eq {0 1 2 3 4 5}} "six coefficient macros, 0 to 5"
  check {[llength $orbit] == 1 && [llength $state] == 1} "one orbit and one state SRAM"

  # Check the macros against a reference floorplan, when one is given
  if {[info exists env(CHECK_REFERENCE_DEF)] && $env(CHECK_REFERENCE_DEF) ne ""} {
    set reference_def $env(CHECK_REFERENCE_DEF)
    if {![file readable $reference_def]} {
      error "cannot read $reference_def"
    }
    set reference [read_macro_places $reference_def $dbu]
    set names {}
    foreach inst $macros {
      set name [string map {\\ {}} [$inst getName]]
      lappend names $name
      set place [concat [$inst getLocation] [$inst getOrient]]
      if {![dict exists $reference $name]} {
        fail "$name at [describe_place $place] is not in $reference_def" macros
        continue
      }
      set expected [dict get $reference $name]
      check {$place eq $expected} \
        "$name at [describe_place $place], $reference_def has [describe_place $expected]" macros
    }
    foreach name [dict keys $reference] {
      if {$name ni $names} {
        fail "$name of $reference_def is missing" macros
      }
    }
  }

  # Check macro orientation and position
  foreach inst $macros {
    set box [$inst getBBox]
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} \
      "[$inst getName] is fixed ([$inst getPlacementStatus])"
    check {[covers $core [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} "[$inst getName] lies in the core"
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[overlaps [[lindex $macros $i] getBBox] [$other xMin] [$other yMin] [$other xMax] [$other yMax]]} {
        fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  foreach index {0 1 2 3 4 5} {
    if {![info exists coef($index)]} {
      continue
    }
    set inst $coef($index)
    set box [$inst getBBox]
    if {$index < 3} {
      check {[$inst getOrient] eq "R0" && [$box yMax] == [$core yMax]} \
        "coefficient macro $index is R0 on the north edge ([$inst getOrient])"
      check {[$box xMax] < $keepout_x1} "coefficient macro $index ends west of the keep-out"
    } else {
      check {[$inst getOrient] eq "MX" && [$box yMin] == [$core yMin]} \
        "coefficient macro $index is MX on the south edge ([$inst getOrient])"
    }
    if {$index % 3 != 0 && [info exists coef([expr {$index - 1}])]} {
      check {[[$coef([expr {$index - 1}]) getBBox] xMax] <= [$box xMin]} \
        "coefficient macro $index lies east of macro [expr {$index - 1}]"
    }
  }
  foreach inst $orbit {
    check {[$inst getOrient] eq "R90" && [[$inst getBBox] xMin] == [$core xMin]} \
      "orbit SRAM is R90 on the west edge, pins east ([$inst getOrient])"
  }
  foreach inst $state {
    set box [$inst getBBox]
    check {[$inst getOrient] eq "R270" && [$box xMax] == [$core xMax] && [$box yMax] <= $keepout_y1} \
      "state SRAM is R270 on the east edge south of the keep-out, pins west ([$inst getOrient])"
  }

  # Check the pins
  set south_row {}
  foreach index {3 4 5} {
    if {[info exists coef($index)]} {
      lappend south_row [list [[$coef($index) getBBox] xMin] [[$coef($index) getBBox] xMax]]
    }
  }
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set misplaced {}
  set south_distance {}
  set clk_distance {}
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {!$supply && [$bpin getPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
        lappend misplaced "$name unplaced"
      }
      foreach box [$bpin getBoxes] {
        lappend boxes $box
      }
    }
    if {[llength $boxes] == 0} {
      lappend misplaced "$name has no pin shape"
      continue
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne "TopMetal1"} {
          lappend misplaced "$name on $layer, not TopMetal1"
        }
      } elseif {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        lappend misplaced "$name on $layer"
      }
    }
    if {$supply} {
      continue
    }
    incr signal_ports
    set box [lindex $boxes 0]
    set side {}
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box yMax] == [$die yMax]} { set side north }
    if {[string match bpm_* $name]} {
      if {$side ne "west"} {
        lappend misplaced "$name on the $side edge"
      }
    } elseif {[string match setpoint_* $name]} {
      if {$side ne "east" || [$box yMax] > $keepout_y1} {
        lappend misplaced "$name on the $side edge"
      }
    } else {
      if {$side ne "south"} {
        lappend misplaced "$name on the $side edge"
      }
      foreach span $south_row {
        if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
          lappend misplaced "$name under the south macro row"
        }
      }
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre)}]
      if {$name eq "clk"} {
        set clk_distance $distance
      } else {
        lappend south_distance $distance
      }
    }
  }
  check {$signal_ports > 0} "design has $signal_ports signal ports"
  check {[llength $misplaced] == 0} "pins on their edges and layers [lrange $misplaced 0 5]"
  check {$clk_distance ne {} && $clk_distance <= [tcl::mathfunc::min {*}$south_distance]} \
    "clk is the south pin nearest the middle of the block"

  # Check the routing layers that the flow sets
  set layer_settings 0
  foreach script [glob -nocomplain $flow_dir/*.tcl] {
    set handle [open $script]
    set text [read $handle]
    close $handle
    foreach {line low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)-(\S+)} $text] {
      incr layer_settings
      check {$low in {Metal1 Metal2 Metal3 Metal4 Metal5} && $high in {Metal1 Metal2 Metal3 Metal4 Metal5}} \
        "[file tail $script] routes signals on $low to $high"
    }
  }
  check {$layer_settings > 0} "the flow sets the signal routing layers"
  set high_wires {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
            lappend high_wires [$net getName]
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia] && [[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
          lappend high_wires [$net getName]
        }
      }
    }
  }
  check {[llength $high_wires] == 0} "no signal above Metal5 and no TopMetal2 supply [lsort -unique $high_wires]"

  # Check the scan flops
  if {$stage eq "place"} {
    set plain {}
    set scan 0
    set unlinked {}
    set scan_enable [$block findBTerm scan_en]
    if {$scan_enable eq "NULL"} {
      error "no port scan_en"
    }
    set scan_enable_net [$scan_enable getNet]
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_df* $master]} {
        lappend plain [$inst getName]
      } elseif {[string match sg13g2_sdf* $master]} {
        incr scan
        set net [[$inst findITerm SCE] getNet]
        set inversions 0
        for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne $scan_enable_net} {incr depth} {
          set driver [$net getFirstOutput]
          set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
          if {[string match sg13g2_inv_* $driver_master]} {
            incr inversions
          } elseif {![string match sg13g2_buf_* $driver_master]} {
            set net NULL
            break
          }
          set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net ne $scan_enable_net || $inversions % 2} {
          set net NULL
        }
        if {$net eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} {
          lappend unlinked [$inst getName]
        }
      }
    }
    check {[llength $plain] == 0 && $scan > 0} "$scan scan flops and no plain flop [lrange $plain 0 4]"
    check {[llength $unlinked] == 0} "every scan flop has SCE from scan_en and a driven SCD [lrange $unlinked 0 4]"
  }
}

# Key the misses of each group for the own checks, when a key is given
set key ""
if {[info exists env(CHECK_KEY)] && $env(CHECK_KEY) ne ""} {
  set key $env(CHECK_KEY)_$env(CHECK_STAGE)
}
if {[catch run_checks message]} {
  puts "FAIL check could not run: $message"
  if {$key ne ""} {
    puts "FAIL $key could not run: $message"
  }
  exit 1
}
if {$key ne ""} {
  dict for {group messages} $failed {
    set summary [lindex $messages 0]
    if {[llength $messages] > 1} {
      set summary "[llength $messages] misses, first $summary"
    }
    puts "FAIL [join [concat $key $group] _] $summary"
  }
}
if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
