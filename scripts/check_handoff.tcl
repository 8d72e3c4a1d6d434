# Hand-off views check

set design fofb_engine
set step $::env(CHECK_STEP)
set revision $::env(HANDOFF_REVISION)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)

source [file join [file dirname [info script]] .. flow signoff_views.tcl]
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set modes {func shift}

# Tolerances
# Slack against sign-off: the views hold the same netlist and parasitics as
# sign-off, so a difference can come only from the port budgets' reference
# pin. The standalone SDC holds one pin for all corners, while sign-off picks
# one at each corner, and both pins lie within a few picoseconds of the mean
# arrival. 5 ps covers that and no real change of a constraint or a cell.
set slack_tolerance 0.005

# Model against flat timing: the model sees each port as one lumped load and
# reads its tables between their points, where flat timing has the port's
# wire and exact slews. 10 ps is about half the delay of one buffer at the
# fast corner, so a wrong or missing stage still shows. The same bound holds
# on both sides, since the models are written with each gate input timed on
# its own, as sign-off's timer times it.
set model_optimism 0.010
set model_pessimism 0.010

set_thread_count 4
set failures 0

proc fail {key message} {
  global failures revision
  puts "FAIL handoff_${revision}_$key $message"
  incr failures
}

proc pass {key message} {
  global revision
  puts "PASS handoff_${revision}_$key $message"
}

# Timing model of a mode and corner
# The functional models keep the names of release 1.0.
proc model_library {mode corner} {
  global design
  if {$mode eq "func"} {
    return ${design}_$corner
  }
  return ${design}_${mode}_$corner
}

proc finish {} {
  global failures step
  if {$failures > 0} {
    puts "check: $step, $failures findings"
    exit 1
  }
  puts "check: $step, no findings"
  exit 0
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc need_file {key path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail $key "$path is missing or empty"
    finish
  }
}

proc corner_spef {corner} {
  global handoff_dir work_dir design
  if {$corner eq "typ_1p20V_25C"} {
    return $work_dir/${design}_$corner.spef
  }
  return $handoff_dir/${design}_$corner.spef
}

# Split an SDC into its commands
# write_sdc continues long commands over several lines.
proc sdc_commands {path} {
  set commands {}
  set current ""
  foreach line [split [read_text $path] \n] {
    if {$current eq "" && ([string trim $line] eq "" || [string index [string trim $line] 0] eq "#")} {
      continue
    }
    if {[string index $line end] eq "\\"} {
      append current [string range $line 0 end-1] " "
      continue
    }
    append current $line
    if {[info complete $current]} {
      lappend commands $current
      set current ""
    } else {
      append current \n
    }
  }
  if {$current ne ""} {
    error "$path ends inside a command"
  }
  return $commands
}

# Time under sign-off's settings
proc signoff_settings {} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# Load the hand-off netlist and parasitics of one corner
proc load_handoff {corner} {
  global handoff_dir design
  foreach file [signoff_libraries $corner] {
    read_liberty $file
  }
  read_signoff_lefs
  need_file netlist $handoff_dir/$design.v
  read_verilog $handoff_dir/$design.v
  link_design $design
}

# Read the parasitics and find the nets they miss
proc read_parasitics {corner} {
  need_file spef_$corner [corner_spef $corner]
  read_spef [corner_spef $corner]
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> drivers]} {
    fail spef_annotation_$corner "cannot read report_parasitic_annotation"
    return
  }

  # Pass over inputs that nothing reads and cell outputs that drive nothing,
  # such as spare cells and open tie cells, whose nets have no wire
  set missing {}
  set unread {}
  set open {}
  set block [ord::get_db_block]
  regexp {unannotated drivers\.\n(.*?)Found} $text -> names
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set bterm [$block findBTerm $name]
    set iterm NULL
    foreach candidate [list $name [string map {\\ {}} $name]] {
      if {$bterm eq "NULL" && $iterm eq "NULL"} {
        set iterm [$block findITerm $candidate]
      }
    }
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] == 0} {
      lappend unread $name
    } elseif {$iterm ne "NULL" && ([$iterm getNet] eq "NULL"
        || ([llength [[$iterm getNet] getITerms]] == 1 && [llength [[$iterm getNet] getBTerms]] == 0))} {
      lappend open $name
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing] + [llength $unread] + [llength $open] != $drivers} {
    fail spef_annotation_$corner "cannot read the $drivers unannotated drivers"
  } elseif {[llength $missing] > 0} {
    fail spef_annotation_$corner "[llength $missing] drivers have no parasitics in [file tail [corner_spef $corner]]: [lrange $missing 0 9]"
  } else {
    pass spef_annotation_$corner "every driver is annotated but [llength $unread] unread inputs ([join $unread { }]) and [llength $open] cell outputs that drive nothing"
  }
}

# Worst slack of each port, by setup and hold
# Clock sources and ports that case analysis holds constant are left out, and
# inputs that nothing reads are marked.
proc port_slacks {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name in $sources} {
      continue
    }
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      continue
    }
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$direction eq "input" && $bterm ne "NULL" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      set direction unread
    }
    dict set found $name [list $direction [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $found
}

# Slack that the timer holds as unconstrained
proc constrained {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

# Sign-off figure of a mode and corner
proc signoff_figure {report key} {
  if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $report -> value]} {
    return ""
  }
  return $value
}

# Outline and pins of an abstract, read from its text
# Each pin is kept as its direction, use and sorted shapes in database units.
# Antenna figures are left out, since they belong to the routing inside, and
# a line of the macro or of a pin that is not understood stops the check.
proc lef_footprint {path} {
  set units ""
  set size ""
  set pins {}
  set state top
  set number 0
  foreach line [split [read_text $path] \n] {
    incr number
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "" || [string index $keyword 0] eq "#"} {
      continue
    }
    switch $state {
      top {
        if {$keyword eq "DATABASE" && [lindex $words 1] eq "MICRONS"} {
          set units [lindex $words 2]
        } elseif {$keyword eq "MACRO"} {
          if {$units eq ""} {
            error "$path: line $number, a macro before the database units"
          }
          set state macro
        }
      }
      macro {
        switch -glob -- $keyword {
          SIZE {
            if {[llength $words] != 5 || [lindex $words 2] ne "BY"} {
              error "$path: line $number, cannot read: $line"
            }
            set size [list [expr {round([lindex $words 1] * $units)}] [expr {round([lindex $words 3] * $units)}]]
          }
          PIN {
            set pin [lindex $words 1]
            if {[dict exists $pins $pin]} {
              error "$path: line $number, pin $pin given twice"
            }
            dict set pins $pin {direction {} use {} shapes {}}
            set state pin
          }
          OBS {
            set state obstruction
          }
          END {
            set state done
          }
          FOREIGN - CLASS - ORIGIN - SYMMETRY - SITE {}
          default {
            error "$path: line $number, cannot read: $line"
          }
        }
      }
      pin {
        switch -glob -- $keyword {
          DIRECTION {
            dict set pins $pin direction [lindex $words 1]
          }
          USE {
            dict set pins $pin use [lindex $words 1]
          }
          PORT {
            set state port
          }
          END {
            if {[lindex $words 1] ne $pin} {
              error "$path: line $number, pin $pin ends as [lindex $words 1]"
            }
            set state macro
          }
          ANTENNA* - SHAPE {}
          default {
            error "$path: line $number, cannot read: $line"
          }
        }
      }
      port {
        switch -- $keyword {
          LAYER {
            set layer [lindex $words 1]
          }
          RECT {
            if {![info exists layer] || [llength $words] != 6} {
              error "$path: line $number, cannot read: $line"
            }
            set box [lmap value [lrange $words 1 4] { expr {round($value * $units)} }]
            dict with pins $pin {
              lappend shapes [list $layer {*}$box]
            }
          }
          END {
            unset -nocomplain layer
            set state pin
          }
          default {
            error "$path: line $number, cannot read: $line"
          }
        }
      }
      obstruction {
        if {$keyword eq "END"} {
          set state macro
        }
      }
      done {}
    }
  }
  if {$state ne "done" || $size eq "" || [dict size $pins] == 0} {
    error "$path: no complete macro with a size and pins"
  }
  dict for {pin values} $pins {
    dict set pins $pin shapes [lsort -unique [dict get $values shapes]]
  }
  return [list units $units size $size pins $pins]
}

switch -glob $step {
  views {
    # Find every view
    set names [list $design.gds $design.lef $design.v]
    foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
      lappend names ${design}_$corner.spef
    }
    foreach mode $modes {
      lappend names ${design}_$mode.sdc
    }
    foreach mode $modes {
      foreach corner $corners {
        lappend names [model_library $mode $corner].lib
      }
    }
    foreach name $names {
      need_file view_$name $handoff_dir/$name
      puts [format "check: %-34s %12d bytes" $name [file size $handoff_dir/$name]]
    }

    # Compare the GDS with the layout's
    set layout_gds $::env(HANDOFF_LAYOUT)/final.gds
    if {[catch {exec cmp $handoff_dir/$design.gds $layout_gds} message]} {
      fail gds "$design.gds differs from $layout_gds: $message"
    } else {
      set handle [open $handoff_dir/$design.gds rb]
      binary scan [read $handle 4] H8 header
      close $handle
      if {$header ne "00060002"} {
        fail gds "$design.gds does not begin with a GDSII header record ($header)"
      } else {
        pass gds "$design.gds equals $layout_gds"
      }
    }

    # Compare the parasitics with sign-off's
    # Sign-off's SPEF differs from the hand-off's only in the date line.
    set signoff_parasitics [file join [file dirname $::env(HANDOFF_REPORT)] parasitics]
    foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
      set text [read_text [corner_spef $corner]]
      set header [string range $text 0 [string first "\n*D_NET" $text]]
      if {[regexp -all -line "^\\*C_UNIT $scale PF\$" $header] != 1} {
        fail spef_unit_$corner "[file tail [corner_spef $corner]] has no '*C_UNIT $scale PF' line"
      } else {
        pass spef_unit_$corner "capacitance unit $scale pF"
      }
      set theirs $signoff_parasitics/$corner.spef
      if {![file isfile $theirs]} {
        fail spef_signoff_$corner "no sign-off parasitics at $theirs"
        continue
      }
      regsub -line {^\*DATE .*$} $text {} text
      set other [read_text $theirs]
      regsub -line {^\*DATE .*$} $other {} other
      if {$text ne $other} {
        fail spef_signoff_$corner "[file tail [corner_spef $corner]] differs from $theirs beyond the date line"
      } else {
        pass spef_signoff_$corner "equals $theirs apart from the date line"
      }
      unset text other
    }

    # Load the routed design and the abstract side by side
    read_signoff_lefs
    read_def $::env(HANDOFF_LAYOUT)/final.def
    read_lef $handoff_dir/$design.lef
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail lef_macro "$design.lef holds no macro $design"
      finish
    }

    # Check the size
    set die [$block getDieArea]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      fail lef_size [format "%s.lef is %.3f x %.3f um, the die %.3f x %.3f um" $design \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
        [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    } else {
      pass lef_size [format "%.2f x %.2f um, as the die" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    }

    # Compare each pin with the placed one
    set misplaced 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} {
        fail lef_pins "$design.lef has no pin $name"
        incr misplaced
        continue
      }
      set placed {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set written {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend written [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[lsort -unique $placed] ne [lsort -unique $written]} {
        fail lef_pins "pin $name: the abstract has [lsort -unique $written], the layout [lsort -unique $placed]"
        incr misplaced
      }
    }
    set pin_count [llength [$master getMTerms]]
    if {$pin_count != [llength [$block getBTerms]]} {
      fail lef_pins "$design.lef has $pin_count pins, the layout [llength [$block getBTerms]]"
    } elseif {$misplaced == 0} {
      pass lef_pins "$pin_count pins, each with the layout's shapes"
    }

    # Find obstructions over the keep-out
    # The keep-out is the 180 um square at the core's north-east corner, and
    # its blockage reaches on to the die edge.
    set core [$block getCoreArea]
    set keepout [list [expr {[$core xMax] - round(180.0 * $dbu)}] [expr {[$core yMax] - round(180.0 * $dbu)}] \
      [$die xMax] [$die yMax]]
    set over 0
    set obstruction_count {}
    set obstruction_area {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      dict incr obstruction_count $layer
      if {![dict exists $obstruction_area $layer]} {
        dict set obstruction_area $layer 0.0
      }
      dict set obstruction_area $layer [expr {[dict get $obstruction_area $layer] + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
      if {[$box xMax] > [lindex $keepout 0] && [$box yMax] > [lindex $keepout 1]
          && [$box xMin] < [lindex $keepout 2] && [$box yMin] < [lindex $keepout 3]} {
        fail lef_keepout [format "obstruction on %s over the keep-out: (%.3f %.3f) (%.3f %.3f)" $layer \
          [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
          [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        incr over
      }
    }
    if {$over == 0} {
      pass lef_keepout [format "no obstruction over (%.2f %.2f) (%.2f %.2f)" \
        {*}[lmap value $keepout { expr {double($value) / $dbu} }]]
    }
    set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      if {![dict exists $obstruction_count $layer]} {
        fail lef_obstructions "$design.lef has no obstruction on $layer"
        continue
      }
      pass lef_obstructions_$layer [format "%d rectangles, %.1f%% of the die" [dict get $obstruction_count $layer] \
        [expr {100.0 * [dict get $obstruction_area $layer] / $die_area}]]
    }

    # Read each timing model
    foreach mode $modes {
      foreach corner $corners {
        set library [model_library $mode $corner]
        set path $handoff_dir/$library.lib
        if {[catch {read_liberty $path} message]} {
          fail lib_${mode}_$corner "cannot read [file tail $path]: $message"
          continue
        }
        set cell [get_lib_cells -quiet $library/$design]
        if {$cell eq ""} {
          fail lib_${mode}_$corner "[file tail $path] holds no cell $design in library $library"
          continue
        }
        set text [read_text $path]
        regexp -line {nom_voltage : ([0-9.]+);} $text -> voltage
        regexp -line {nom_temperature : (-?[0-9.]+);} $text -> temperature
        regexp {_([0-9])p([0-9]+)V_(m?)([0-9]+)C$} $corner -> volts decimals minus degrees
        if {![info exists voltage] || ![info exists temperature]
            || abs($voltage - "$volts.$decimals") > 1e-6 || abs($temperature - ($minus eq "m" ? -$degrees : $degrees)) > 1e-6} {
          fail lib_${mode}_$corner "[file tail $path] is not at $corner"
        } else {
          pass lib_${mode}_$corner "[llength [$cell timing_arc_sets]] arc sets at $voltage V, $temperature C"
        }
        unset -nocomplain voltage temperature
      }
    }
    finish
  }

  timing {
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set sdc $handoff_dir/${design}_$mode.sdc
    need_file sdc_$mode $sdc
    load_handoff $corner

    # Check that the SDC stands alone
    # Every command is read in an interpreter of its own, which records the
    # objects named, and a command outside plain SDC is a finding.
    set known {current_design create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
      set_clock_latency set_clock_transition set_input_delay set_output_delay set_driving_cell set_load
      set_input_transition set_case_analysis set_timing_derate set_max_transition set_max_fanout
      set_max_capacitance set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
      set_disable_timing set_units}
    set reader [interp create -safe]
    foreach command [$reader eval {info commands}] {
      if {$command ni {list proc rename info}} {
        $reader eval [list rename $command {}]
      }
    }
    $reader eval {rename info {}}
    foreach kind {ports pins cells nets clocks lib_cells} {
      $reader alias get_$kind ::record_object $kind
    }
    foreach kind {all_inputs all_outputs all_clocks all_registers} {
      $reader alias $kind ::record_object $kind
    }
    $reader alias unknown ::record_command
    set ::named {}
    set ::used {}
    proc record_object {kind args} {
      set names [lindex [lmap word $args { if {[string index $word 0] eq "-"} continue; set word }] end]
      foreach name $names {
        lappend ::named [list $kind $name]
      }
      return "$kind:$names"
    }
    proc record_command {command args} {
      lappend ::used [list $command $args]
      return ""
    }
    set unread 0
    foreach command [sdc_commands $sdc] {
      if {[catch {$reader eval $command} message]} {
        fail sdc_read_$mode "cannot read: [string range $command 0 80]: $message"
        incr unread
      }
    }
    interp delete $reader
    set outside 0
    foreach entry $::used {
      lassign $entry command arguments
      if {$command ni $known} {
        fail sdc_alone_$mode "${design}_$mode.sdc runs $command"
        incr outside
      } elseif {"-library" in $arguments} {
        fail sdc_alone_$mode "${design}_$mode.sdc names a library: $command [string range $arguments 0 80]"
        incr outside
      }
      set at [lsearch -exact $arguments -lib_cell]
      if {$at >= 0} {
        lappend ::named [list lib_cells [lindex $arguments $at+1]]
      }
    }
    set clocks [lmap entry $::used { if {[lindex $entry 0] ne "create_clock"} continue
      lindex [lindex $entry 1] [expr {[lsearch -exact [lindex $entry 1] -name] + 1}] }]
    set counts {}
    foreach entry [lsort -unique $::named] {
      lassign $entry kind name
      dict incr counts $kind
      switch $kind {
        ports { set found [get_ports -quiet $name] }
        pins { set found [get_pins -quiet $name] }
        cells { set found [get_cells -quiet $name] }
        nets { set found [get_nets -quiet $name] }
        clocks { set found [expr {$name in $clocks ? $name : ""}] }
        lib_cells { set found [get_cells -quiet -filter "ref_name == $name" *] }
        default { set found all }
      }
      if {$found eq ""} {
        fail sdc_names_$mode "${design}_$mode.sdc names $kind $name, which the hand-off netlist lacks"
        incr outside
      }
    }
    if {$unread == 0 && $outside == 0} {
      pass sdc_alone_$mode "[llength $::used] commands, none outside plain SDC; names found in the netlist: $counts"
    }

    # Time as sign-off does
    read_sdc $sdc
    signoff_settings
    read_parasitics $corner
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "check: %s %s, worst setup %.4f ns, hold %.4f ns" $mode $corner $setup $hold]

    # Compare with sign-off
    need_file report $::env(HANDOFF_REPORT)
    set report [read_text $::env(HANDOFF_REPORT)]
    set layout_def $::env(HANDOFF_LAYOUT)/final.def
    set def_sum [lindex [exec sha256sum $layout_def] 0]
    if {[string first $def_sum $report] < 0} {
      fail signoff_layout "$::env(HANDOFF_REPORT) was not made from $layout_def"
    }
    set mode_sdc $::env(HANDOFF_MODE_SDC)
    if {[string first [lindex [exec sha256sum $mode_sdc] 0] $report] < 0} {
      fail signoff_constraints_$mode "$::env(HANDOFF_REPORT) was not made with $mode_sdc"
    }
    foreach {side value} [list setup $setup hold $hold] {
      set key ${side}_slack_${mode}_${corner}_ns
      set theirs [signoff_figure $report $key]
      if {$theirs eq ""} {
        fail $key "$::env(HANDOFF_REPORT) has no figure $key"
        continue
      }
      set line [format "%s %s %s: hand-off %.4f ns, sign-off %.4f ns, difference %+.4f ns (tolerance %.3f)" \
        $side $mode $corner $value $theirs [expr {$value - $theirs}] $slack_tolerance]
      if {abs($value - $theirs) > $slack_tolerance} {
        fail $key $line
      } else {
        pass $key $line
      }
    }
    finish
  }

  flat {
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set sdc $handoff_dir/${design}_$mode.sdc
    need_file sdc_$mode $sdc
    load_handoff $corner

    # Constrain the ports from the clock edge
    # The model's arcs count from its clock pins, so the flat design is timed
    # without the driving cells and without the reference pins of the port
    # budgets, which the top level replaces with its own.
    set kept {}
    foreach command [sdc_commands $sdc] {
      if {[regexp {^\s*set_driving_cell\s} $command]} {
        continue
      }
      regsub {\s-reference_pin\s+\[get_pins \{[^\}]*\}\]} $command {} command
      lappend kept $command
    }
    set canonical $work_dir/check_ports_${mode}_$corner.sdc
    set handle [open $canonical w]
    puts $handle [join $kept \n]
    close $handle
    read_sdc $canonical
    signoff_settings
    read_parasitics $corner

    # Write each port's slack
    set handle [open $work_dir/check_ports_${mode}_$corner.tsv w]
    set count 0
    dict for {name values} [port_slacks] {
      lassign $values direction setup hold
      puts $handle [join [list $name $direction $setup $hold] \t]
      incr count
    }
    close $handle
    pass flat_ports_${mode}_$corner "$count port slacks in check_ports_${mode}_$corner.tsv"
    finish
  }

  model {
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set model $::env(CHECK_MODEL)
    set key ${mode}_$corner
    need_file model_$key $model
    need_file flat_$key $work_dir/check_ports_$key.tsv
    need_file netlist $handoff_dir/$design.v

    # Put the model in a top of its own with the same ports
    set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} \
      [read_text $handoff_dir/$design.v]]
    set wrapper $work_dir/check_model_$key.v
    set handle [open $wrapper w]
    set names {}
    set lines {}
    foreach {all direction range name} $declarations {
      lappend names $name
      lappend lines "  $direction $range$name;"
    }
    puts $handle "module ${design}_top ([join $names {, }]);"
    puts $handle [join $lines \n]
    puts $handle "  $design u_block ([join [lmap name $names { string cat ".$name" "($name)" }] {, }]);"
    puts $handle "endmodule"
    close $handle

    read_liberty $model
    read_lef $::signoff_platform/lef/sg13g2_tech.lef
    read_lef $handoff_dir/$design.lef
    read_verilog $wrapper
    link_design ${design}_top

    # Constrain the top as the flat design
    # The exceptions on inner registers have nothing to name here. The derates
    # stay, because the model's checks hold them already but its delays to the
    # outputs are nominal, so the top must derate the block as its own cells.
    set kept {}
    foreach command [sdc_commands $work_dir/check_ports_$key.sdc] {
      if {[regexp {get_(cells|pins|nets)} $command]} {
        continue
      }
      lappend kept $command
    }
    set handle [open $work_dir/check_model_$key.sdc w]
    puts $handle [join $kept \n]
    close $handle
    read_sdc $work_dir/check_model_$key.sdc
    signoff_settings
    set modelled [port_slacks]

    # Find the ports that start a path exception
    # A model cannot carry a bound that ignores clock latency, so these ports
    # are reported and not held to the tolerance.
    set excepted {}
    foreach command [sdc_commands $handoff_dir/${design}_$mode.sdc] {
      if {[regexp {^\s*set_(max_delay|min_delay|false_path|multicycle_path)\s.*?-from\s(.*?)(\s-to\s|\s-through\s|$)} $command -> - from]} {
        foreach {- ports} [regexp -all -inline {get_ports \{([^\}]*)\}} $from] {
          lappend excepted {*}$ports
        }
      }
    }

    # Compare each port's slack
    set compared 0
    set unread {}
    set worst 0.0
    set worst_port ""
    set most_optimistic 0.0
    set optimistic_port ""
    foreach line [split [string trim [read_text $work_dir/check_ports_$key.tsv]] \n] {
      lassign [split $line \t] name direction flat_setup flat_hold
      if {$direction eq "unread"} {
        lappend unread $name
        continue
      }
      if {![dict exists $modelled $name]} {
        fail model_port_$key "$name is not a port of the model's top"
        continue
      }
      lassign [dict get $modelled $name] - model_setup model_hold
      foreach {side flat value} [list setup $flat_setup $model_setup hold $flat_hold $model_hold] {
        if {![constrained $flat] && ![constrained $value]} {
          continue
        }
        if {$name in $excepted} {
          puts [format "check: %s %s %s, under a path exception, model %s, flat %s" $key $name $side $value $flat]
          continue
        }
        if {[constrained $flat] != [constrained $value]} {
          fail model_port_$key [format "%s %s: flat %s, model %s" $name $side \
            [expr {[constrained $flat] ? [format %.4f $flat] : "unconstrained"}] \
            [expr {[constrained $value] ? [format %.4f $value] : "unconstrained"}]]
          continue
        }
        incr compared
        set difference [expr {$value - $flat}]
        if {$difference > $most_optimistic} {
          set most_optimistic $difference
          set optimistic_port "$name $side"
        }
        if {abs($difference) > abs($worst)} {
          set worst $difference
          set worst_port "$name $side"
        }
        if {$difference > $model_optimism || $difference < -$model_pessimism} {
          fail model_port_$key [format "%s %s slack: model %.4f ns, flat %.4f ns, difference %+.4f ns (tolerance +%.3f/-%.3f)" \
            $name $side $value $flat $difference $model_optimism $model_pessimism]
        }
      }
    }
    if {$compared == 0} {
      fail model_port_$key "no port slack compared"
    } else {
      puts "check: $key, [llength $unread] inputs that nothing reads left out: [join $unread { }]"
      puts [format "check: %s, %d port slacks compared, largest difference %+.4f ns (%s), most optimistic %+.4f ns (%s)" \
        $key $compared $worst $worst_port $most_optimistic $optimistic_port]
      if {$failures == 0} {
        pass model_ports_$key [format "%d port slacks within +%.3f/-%.3f ns of flat timing, largest %+.4f ns (%s)" \
          $compared $model_optimism $model_pessimism $worst $worst_port]
      }
    }
    finish
  }

  footprint {
    # Read both abstracts
    set reference $::env(HANDOFF_REFERENCE_LEF)
    need_file lef $handoff_dir/$design.lef
    need_file reference_lef $reference
    foreach {name path} [list ours $handoff_dir/$design.lef theirs $reference] {
      if {[catch {lef_footprint $path} result]} {
        fail footprint_read $result
        finish
      }
      set $name $result
    }
    set units [dict get $ours units]
    if {[dict get $theirs units] != $units} {
      fail footprint_units "$design.lef has $units database units a micron, $reference [dict get $theirs units]"
      finish
    }

    # Compare the outline
    lassign [dict get $ours size] width height
    lassign [dict get $theirs size] reference_width reference_height
    set outline [format "%.3f x %.3f um" [expr {double($width) / $units}] [expr {double($height) / $units}]]
    if {$width != $reference_width || $height != $reference_height} {
      fail footprint_size [format "%s.lef is %s, %s %.3f x %.3f um" $design $outline $reference \
        [expr {double($reference_width) / $units}] [expr {double($reference_height) / $units}]]
    } else {
      pass footprint_size "$outline, as $reference"
    }

    # Compare each pin
    set our_pins [dict get $ours pins]
    set their_pins [dict get $theirs pins]
    set differ 0
    foreach pin [lsort -dictionary [dict keys $their_pins]] {
      if {![dict exists $our_pins $pin]} {
        fail footprint_pins "pin $pin: missing from $design.lef"
        incr differ
        continue
      }
      set mine [dict get $our_pins $pin]
      set other [dict get $their_pins $pin]
      foreach field {direction use} {
        if {[dict get $mine $field] ne [dict get $other $field]} {
          fail footprint_pins "pin $pin: $field [dict get $mine $field], the reference's [dict get $other $field]"
          incr differ
        }
      }
      set extra [lmap shape [dict get $mine shapes] { if {$shape in [dict get $other shapes]} continue; set shape }]
      set lacking [lmap shape [dict get $other shapes] { if {$shape in [dict get $mine shapes]} continue; set shape }]
      if {[llength $extra] > 0 || [llength $lacking] > 0} {
        set show {}
        foreach {label shapes} [list "not in the reference" $extra "missing" $lacking] {
          if {[llength $shapes] > 0} {
            set first [lindex $shapes 0]
            lappend show [format "%d %s, first %s (%.3f %.3f) (%.3f %.3f)" [llength $shapes] $label [lindex $first 0] \
              {*}[lmap value [lrange $first 1 4] { expr {double($value) / $units} }]]
          }
        }
        fail footprint_pins "pin $pin: [llength [dict get $mine shapes]] shapes, [join $show {; }]"
        incr differ
      }
    }
    foreach pin [lsort -dictionary [dict keys $our_pins]] {
      if {![dict exists $their_pins $pin]} {
        fail footprint_pins "pin $pin: not in $reference"
        incr differ
      }
    }
    if {$differ == 0} {
      set shape_count 0
      dict for {pin values} $our_pins {
        incr shape_count [llength [dict get $values shapes]]
      }
      pass footprint_pins "[dict size $our_pins] pins and $shape_count shapes, each on the layer and in the place of $reference"
    }
    finish
  }

  default {
    fail step "no check step named $step"
    finish
  }
}
