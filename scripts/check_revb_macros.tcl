# Revision B macros at revision A's places

source [file join [file dirname [info script]] check_revb_def.tcl]

set start_time [clock seconds]
if {[llength $argv] != 2} {
  puts "FAIL check_revb_macros usage: tclsh check_revb_macros.tcl START_DEF FINAL_DEF"
  exit 1
}
if {[catch {compare_macros {*}$argv check_revb_macros "revb macros" "revision A"} result]} {
  puts "FAIL check_revb_macros could not run: $result"
  exit 1
}
if {$failures > 0} {
  puts "revb macros: $failures misses in [expr {[clock seconds] - $start_time}] s"
  exit 1
}
puts "PASS check_revb_macros $result macros with revision A's masters, places and orientations, in [expr {[clock seconds] - $start_time}] s"
exit 0
