# Hand-off views

set design fofb_engine
set view $::env(HANDOFF_VIEW)
set layout_dir $::env(HANDOFF_LAYOUT)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)

source [file join [file dirname [info script]] signoff_views.tcl]
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

set_thread_count 4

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
  global layout_dir
  read_signoff_lefs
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

# Parasitics of every corner, as sign-off derives them
if {$view eq "spef"} {
  load_def
  write_signoff_spef [corner_spef typ_1p20V_25C] [corner_spef slow_1p08V_125C] [corner_spef fast_1p32V_m40C]
  foreach corner $corners {
    report_written [corner_spef $corner]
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
    foreach file [signoff_libraries $corner] {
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

# Timing model of one mode and corner
# Only this corner is loaded, because with several the model takes the slow
# clock-to-output at every corner. The router's settings for models come from
# HANDOFF_MODEL_SETTINGS.
if {[regexp {^model_(func|shift)_(.+)$} $view -> mode corner]} {
  if {$corner ni $corners} {
    error "handoff: no corner named $corner"
  }
  set settings $::env(HANDOFF_MODEL_SETTINGS)
  if {![file readable $settings]} {
    error "handoff: cannot read the model settings $settings"
  }
  source $settings
  foreach file [signoff_libraries $corner] {
    read_liberty $file
  }
  read_db $layout_dir/final.odb
  read_spef [corner_spef $corner]
  read_sdc $::env(HANDOFF_SDC)
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  puts [format "handoff: %s %s, worst setup %.3f ns, hold %.3f ns" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]

  # Name the functional models as in release 1.0
  set library [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
  write_timing_model -library_name $library $out_dir/$library.lib
  report_written $out_dir/$library.lib
  exit
}

error "handoff: no view named $view"
