# Four-state reset simulation

if {[llength $argv] != 3} {
  puts "FAIL reset_sim usage: tclsh reset_sim.tcl NAME rtl|NETLIST WORK_DIR"
  exit 1
}
lassign $argv name source work_dir
set key reset_sim_$name

proc fail {message} {
  global key
  puts "FAIL $key $message"
  exit 1
}

# Check the inputs
foreach variable {SIM_FOUR_STATE PDK_ROOT} {
  if {![info exists env($variable)] || $env($variable) eq ""} {
    fail "environment variable $variable is not set"
  }
}
if {![string match "*{files}*{top}*" $env(SIM_FOUR_STATE)]} {
  fail "SIM_FOUR_STATE has no {files} and {top} to fill in"
}
set script_dir [file dirname [file normalize [info script]]]
set root [file dirname $script_dir]
set bench $script_dir/reset_sim_tb.sv
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_models [list $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v]
set sram_dir $kit/sg13g2_sram/verilog
foreach file [concat $bench $cell_models] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $work_dir

# Read the defines
set defines {}
if {[info exists env(RTL_DEFINES)]} {
  set defines [regexp -all -inline {\S+} $env(RTL_DEFINES)]
}

# Read the design's files
if {$source eq "rtl"} {
  if {[catch {package require json} message]} {
    fail "no Tcl json package: $message"
  }
  set design_file $root/design.json
  if {[info exists env(DESIGN_FILE)] && $env(DESIGN_FILE) ne ""} {
    set design_file [file normalize $env(DESIGN_FILE)]
  }
  if {[catch {
    set handle [open $design_file]
    set design [json::json2dict [read $handle]]
    close $handle
    set design_files {}
    foreach file [dict get $design files] {
      lappend design_files $root/$file
    }
    set design_defines {}
    if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
      set design_defines [dict get $design defines]
    }
  } message]} {
    fail "cannot read the file list of $design_file: $message"
  }

  # Stop when RTL_DEFINES and the design file disagree, because the RTL
  # would then be simulated as another part than the file describes
  if {$defines ne $design_defines} {
    fail "RTL_DEFINES gives '$defines', [file tail $design_file] gives '$design_defines'"
  }
} else {
  set design_files [list [file normalize $source]]
}
set text {}
foreach file $design_files {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set handle [open $file]
  append text [read $handle]
  close $handle
}
puts "reset sim: $name from [llength $design_files] files"
if {[llength $defines] > 0} {
  puts "reset sim: defines [join $defines]"
}

# Find a model for every kit cell and SRAM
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
      fail "no model for $cell in $sram_dir"
    }
    lappend srams $sram_dir/$cell.v
  } elseif {![dict exists $known $cell]} {
    fail "no model for $cell in the kit's cell models"
  }
}
if {[llength $srams] != 3} {
  fail "found [llength $srams] SRAM types, not 3"
}
puts "reset sim: [dict size $cells] kit cell and SRAM types, each with a model"

# Write the file list
# The kit's SRAM models hold their function under FUNCTIONAL.
set list_file $work_dir/files.f
set handle [open $list_file w]
puts $handle "+define+FUNCTIONAL"
foreach define $defines {
  puts $handle "+define+$define"
}
puts $handle [join [concat $cell_models $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams $design_files $bench] "\n"]
close $handle

# Run the simulation
set command [string map [list "{files}" $list_file "{top}" reset_sim_tb] $env(SIM_FOUR_STATE)]
set log $work_dir/reset_sim.log
puts "reset sim: simulating, log in $log"
set start [clock seconds]
set status [catch {exec timeout 300 {*}$command > $log 2>@1} message]
set seconds [expr {[clock seconds] - $start}]
if {![file readable $log]} {
  fail "the simulator wrote no log"
}
set handle [open $log]
set output [read $handle]
close $handle
foreach line [split $output "\n"] {
  if {[regexp {^(reset sim:|RESET SIM)} $line]} {
    puts $line
  }
}

# Judge the run
foreach pattern {{rst_n released} {hresetn released} {[0-9]+ outputs unknown after reset}} {
  if {![regexp -line "^reset sim: $pattern" $output]} {
    fail "the bench did not finish its checks in $seconds s, see $log"
  }
}
set unknown {}
foreach {match signal time} [regexp -all -inline -line {^reset sim: (\S+) unknown from (\S+) ns} $output] {
  lappend unknown "$signal from $time ns"
}
if {[llength $unknown] > 0} {
  fail "unknown after reset: [join $unknown {, }]"
}
if {[regexp -line {^reset sim: (idle levels wrong.*)$} $output -> idle]} {
  fail $idle
}
if {$status} {
  if {[regexp -nocase -line {^\s*error\M.*?(\S+\.s?v):(\d+)} $output -> source_file source_line]} {
    set source_file [string map [list $root/ ""] $source_file]
    fail "the simulator ended on an error after $seconds s, the first at $source_file:$source_line, see $log"
  }
  fail "the simulator stopped after $seconds s: [lindex [split $message \n] 0]"
}
if {![regexp -line {^RESET SIM PASS$} $output]} {
  fail "the bench gave no pass, see $log"
}
puts "PASS $key every control output known after both resets, $seconds s"
