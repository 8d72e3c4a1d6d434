# One run of the testbench on the RTL or on a netlist, four-state

if {[llength $argv] < 4} {
  puts "FAIL bench_run usage: tclsh bench_run.tcl NAME rtl|NETLIST WORK_DIR PLUSARG..."
  exit 1
}
set argv [lassign $argv name source work_dir]
set plusargs $argv
set key bench_$name

proc fail {message} {
  global key
  puts "FAIL $key $message"
  exit 1
}

# Check the inputs
# BENCH_FILES are the model and testbench files, BENCH_TOP the bench's top.
set script_dir [file dirname [file normalize [info script]]]
set root [file dirname $script_dir]
if {[catch {source $script_dir/sim_sources.tcl} message]} {
  fail "cannot load the simulation sources' procedures: $message"
}
if {[catch {sim_check_environment {BENCH_FILES BENCH_TOP}} message]} {
  fail $message
}
foreach plusarg $plusargs {
  if {![string match +* $plusarg]} {
    fail "'$plusarg' is not a plusarg"
  }
}
set bench_files [lmap file [regexp -all -inline {\S+} $env(BENCH_FILES)] {file normalize $file}]
foreach file $bench_files {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $work_dir

# Read the design's files and find a model for every kit cell and SRAM
if {[catch {lassign [sim_sources $root $source] design_files defines cell_types models} message]} {
  fail $message
}
puts "bench run: $name from [llength $design_files] files, $cell_types kit cell and SRAM types, [join $plusargs]"

# Write the file list and run the bench
set list_file $work_dir/files.f
sim_file_list $list_file $defines [concat $models $design_files $bench_files]
set command [concat [string map [list "{files}" $list_file "{top}" $env(BENCH_TOP)] $env(SIM_FOUR_STATE)] $plusargs]
set log $work_dir/bench.log
puts "bench run: simulating, log in $log"
set start [clock seconds]
set status [catch {exec timeout 900 {*}$command > $log 2>@1} message]
set seconds [expr {[clock seconds] - $start}]
if {![file readable $log]} {
  fail "the simulator wrote no log"
}
set handle [open $log]
set output [read $handle]
close $handle

# Judge the run: the simulator ends well, and the bench says BENCH PASS and
# nothing that reads as an error
set errors [regexp -all -line -nocase {^.*\m(error|fatal)\M.*$} $output]
if {$status} {
  set first [lindex [regexp -all -inline -line -nocase {^.*\m(?:error|fatal)\M.*$} $output] 0]
  fail "the simulator ended with [lindex [split $message \n] 0] after $seconds s[expr {$first ne "" ? ", first error: [string range $first 0 200]" : ""}], see $log"
}
if {$errors > 0} {
  fail "$errors lines with an error after $seconds s, see $log"
}
if {![regexp -line {^BENCH PASS$} $output]} {
  fail "the bench gave no BENCH PASS in $seconds s, see $log"
}
puts "PASS $key BENCH PASS in $seconds s"
