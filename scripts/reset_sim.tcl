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

set script_dir [file dirname [file normalize [info script]]]
set root [file dirname $script_dir]
if {[catch {source $script_dir/sim_sources.tcl} message]} {
  fail "cannot load the simulation sources' procedures: $message"
}
if {[catch {sim_check_environment {}} message]} {
  fail $message
}
set bench $script_dir/reset_sim_tb.sv
if {![file readable $bench]} {
  fail "cannot read $bench"
}
file mkdir $work_dir

# Read the design's files and find a model for every kit cell and SRAM
if {[catch {lassign [sim_sources $root $source] design_files defines cell_types models} message]} {
  fail $message
}
puts "reset sim: $name from [llength $design_files] files"
if {[llength $defines] > 0} {
  puts "reset sim: defines [join $defines]"
}
puts "reset sim: $cell_types kit cell and SRAM types, each with a model"

# Write the file list
set list_file $work_dir/files.f
sim_file_list $list_file $defines [concat $models $design_files $bench]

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
