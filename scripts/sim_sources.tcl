# Sources of a simulation of the design or of one of its netlists
# Each procedure stops with an error that gives the reason.

package require json

# The design's files and defines
# $source is rtl, for the files of DESIGN_FILE (or the project's design.json),
# or a netlist. For rtl, RTL_DEFINES must give the design file's defines, so
# that the RTL is not simulated as another part than the file describes.
# Returns the files and the defines.
proc sim_design_sources {root source} {
  global env
  set defines {}
  if {[info exists env(RTL_DEFINES)]} {
    set defines [regexp -all -inline {\S+} $env(RTL_DEFINES)]
  }
  if {$source ne "rtl"} {
    return [list [list [file normalize $source]] $defines]
  }
  set design_file $root/design.json
  if {[info exists env(DESIGN_FILE)] && $env(DESIGN_FILE) ne ""} {
    set design_file [file normalize $env(DESIGN_FILE)]
  }
  if {[catch {
    set handle [open $design_file]
    set design [json::json2dict [read $handle]]
    close $handle
    set files {}
    foreach file [dict get $design files] {
      lappend files $root/$file
    }
    set design_defines {}
    if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
      set design_defines [dict get $design defines]
    }
  } message]} {
    error "cannot read the file list of $design_file: $message"
  }
  if {$defines ne $design_defines} {
    error "RTL_DEFINES gives '$defines', [file tail $design_file] gives '$design_defines'"
  }
  return [list $files $defines]
}

# The kit's models for every cell and SRAM that the design's files name
# Returns the cell models, the SRAMs' shared core model and each SRAM type's
# model, and stops on a cell without a model.
proc sim_models {kit files} {
  set cell_models [list $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v]
  set sram_dir $kit/sg13g2_sram/verilog
  foreach file [concat $cell_models $files] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  set text {}
  foreach file $files {
    set handle [open $file]
    append text [read $handle]
    close $handle
  }
  set handle [open [lindex $cell_models 1]]
  set known [dict create]
  foreach {match cell} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $handle]] {
    dict set known $cell 1
  }
  close $handle
  set cells [dict create]
  foreach {match cell} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s} $text] {
    dict incr cells $cell
  }
  set srams {}
  foreach cell [lsort [dict keys $cells]] {
    if {[string match RM_IHPSG13_* $cell]} {
      if {![file readable $sram_dir/$cell.v]} {
        error "no model for $cell in $sram_dir"
      }
      lappend srams $sram_dir/$cell.v
    } elseif {![dict exists $known $cell]} {
      error "no model for $cell in the kit's cell models"
    }
  }
  if {[llength $srams] != 3} {
    error "found [llength $srams] SRAM types, not 3"
  }
  return [list [dict size $cells] [concat $cell_models $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams]]
}

# Write a file list with the defines and files
# The kit's SRAM models hold their function under FUNCTIONAL.
proc sim_file_list {path defines files} {
  set handle [open $path w]
  puts $handle "+define+FUNCTIONAL"
  foreach define $defines {
    puts $handle "+define+$define"
  }
  puts $handle [join $files "\n"]
  close $handle
}

# Check the environment of a simulation: the named variables are set, and
# SIM_FOUR_STATE has the places of the file list and the top
proc sim_check_environment {names} {
  global env
  foreach name [concat SIM_FOUR_STATE PDK_ROOT $names] {
    if {![info exists env($name)] || $env($name) eq ""} {
      error "environment variable $name is not set"
    }
  }
  if {![string match "*{files}*{top}*" $env(SIM_FOUR_STATE)]} {
    error "SIM_FOUR_STATE has no {files} and {top} to fill in"
  }
}

# The design's files and defines and the models that they need
# Returns the design files, the defines, the number of kit cell and SRAM
# types and the model files.
proc sim_sources {root source} {
  global env
  lassign [sim_design_sources $root $source] design_files defines
  lassign [sim_models $env(PDK_ROOT)/ihp-sg13g2/libs.ref $design_files] cell_types models
  return [list $design_files $defines $cell_types $models]
}
