# Hand-off views

set design fofb_engine
set view $::env(HANDOFF_VIEW)
set layout_dir $::env(HANDOFF_LAYOUT)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)

set kit $::env(PDK_ROOT)/ihp-sg13g2
set sram_dir $kit/libs.ref/sg13g2_sram
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

set_thread_count 4

# Liberty of one corner, as sign-off reads it
# The standard cells come from the platform's copies. The SRAMs have no view
# at -40 C, so their -55 C view stands in at the fast corner. The kit's 256x64
# view already carries the mended read-data max_capacitance.
proc corner_libraries {corner} {
  global platform_dir sram_dir sram_masters
  set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
  set files [list $platform_dir/lib/sg13g2_stdcell_$corner.lib]
  foreach master $sram_masters {
    lappend files $sram_dir/lib/${master}_$sram_corner.lib
  }
  return $files
}

# Parasitics of one corner
proc corner_spef {corner} {
  global out_dir work_dir design
  if {$corner eq "typ_1p20V_25C"} {
    return $work_dir/${design}_$corner.spef
  }
  return $out_dir/${design}_$corner.spef
}

proc report_written {path} {
  puts [format "handoff: wrote %s (%d bytes)" [file tail $path] [file size $path]]
}

# Load the routed DEF into OpenROAD
proc load_def {} {
  global platform_dir sram_dir sram_masters layout_dir
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  read_def $layout_dir/final.def
}

# Abstract and netlist
if {$view eq "abstract"} {
  read_db $layout_dir/final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Clear the keep-out's obstructions
  # The floorplan blocks every layer from the core's north-east corner out to
  # the die edge. The top level may route over that corner, so the abstract
  # must leave it open, while the obstructions elsewhere stay.
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set keepout [list [expr {[$core xMax] - round(180.0 * $dbu)}] [expr {[$core yMax] - round(180.0 * $dbu)}] \
    [$die xMax] [$die yMax]]
  set cleared 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] > [lindex $keepout 0] && [$box yMax] > [lindex $keepout 1]
        && [$box xMin] < [lindex $keepout 2] && [$box yMin] < [lindex $keepout 3]} {
      puts [format "handoff: cleared the obstruction on %s over (%.2f %.2f) (%.2f %.2f)" \
        [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      odb::dbObstruction_destroy $obstruction
      incr cleared
    }
  }
  if {$cleared == 0} {
    error "handoff: no obstruction found over the keep-out"
  }

  write_abstract_lef $out_dir/$design.lef
  report_written $out_dir/$design.lef

  # Leave out the fill cells, which have no signal pin
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out_dir/$design.v
  report_written $out_dir/$design.v
  exit
}

# Parasitics of every corner
# Sign-off extracts once with the kit's rules in OpenROAD and scales the
# capacitance unit for its slow (1.12) and fast (0.88) corners. The same is
# done here, on the routed DEF, with the cut resistances that sign-off sets.
if {$view eq "spef"} {
  load_def

  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set nominal [corner_spef typ_1p20V_25C]
  write_spef $nominal
  report_written $nominal

  # Scale the capacitance unit
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  set header_end [string first "\n*NAME_MAP" $text]
  if {$header_end < 0} {
    set header_end [string first "\n*D_NET" $text]
  }
  set header [string range $text 0 $header_end]
  if {[regexp -all -line {^\*C_UNIT 1 PF$} $header] != 1} {
    error "handoff: $nominal has no header line '*C_UNIT 1 PF'"
  }
  foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    regsub -line {^\*C_UNIT 1 PF$} $header "*C_UNIT $scale PF" scaled
    set path [corner_spef $corner]
    set handle [open $path w]
    puts -nonewline $handle $scaled
    puts -nonewline $handle [string range $text $header_end+1 end]
    close $handle
    report_written $path
  }
  exit
}

# Standalone constraints of one mode
# The project's SDC is read on the routed design with every corner loaded, so
# that the reference pin it picks for the port budgets is the register nearest
# the mean clock arrival at all three corners. write_sdc then writes its
# commands out plainly. This runs in OpenROAD, because the router's write_sdc
# names the first corner's library on every set_driving_cell.
if {[regexp {^sdc_(.+)$} $view -> mode]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
  load_def
  foreach corner $corners {
    read_spef -corner $corner [corner_spef $corner]
  }
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -digits 6 $out_dir/${design}_$mode.sdc
  report_written $out_dir/${design}_$mode.sdc
  exit
}

# Timing model of one corner
# Only this corner is loaded, because with several the model takes the slow
# clock-to-output at every corner.
if {[regexp {^model_(.+)$} $view -> corner]} {
  if {$corner ni $corners} {
    error "handoff: no corner named $corner"
  }
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  read_db $layout_dir/final.odb
  read_spef [corner_spef $corner]
  read_sdc $::env(HANDOFF_SDC)
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  puts [format "handoff: %s, worst setup %.3f ns, hold %.3f ns" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

  write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
  report_written $out_dir/${design}_$corner.lib
  exit
}

error "handoff: no view named $view"
