# Revision B misses of a round

if {[llength $argv] < 3} {
  puts "FAIL misses: usage tclsh revb_misses.tcl HOLD_MARGIN OUT TIMING_DIR..."
  exit 1
}
lassign $argv margin out
set folders [lrange $argv 2 end]

# Merge the sessions
# An endpoint that misses in several sessions needs the largest of its
# shortfalls, and a slow net is listed once by its driver.
set needs [dict create]
set drivers {}
foreach folder $folders {
  foreach file {hold_misses.tsv slew_misses.tsv summary.tsv} {
    if {![file readable $folder/$file]} {
      puts "FAIL misses: cannot read $folder/$file"
      exit 1
    }
  }
  set handle [open $folder/hold_misses.tsv]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line \t] pin slack
    set need [expr {$margin - $slack}]
    if {![dict exists $needs $pin] || $need > [dict get $needs $pin]} {
      dict set needs $pin $need
    }
  }
  close $handle
  set handle [open $folder/slew_misses.tsv]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} {
      continue
    }
    set driver [lindex [split $line \t] 2]
    if {$driver eq ""} {
      puts "FAIL misses: no driver in '$line' of $folder/slew_misses.tsv"
      exit 1
    }
    if {$driver ni $drivers} {
      lappend drivers $driver
    }
  }
  close $handle
}

# Write one list for the round
set handle [open $out w]
foreach pin [lsort [dict keys $needs]] {
  puts $handle [format "hold\t%s\t%.4f" $pin [dict get $needs $pin]]
}
foreach driver [lsort $drivers] {
  puts $handle "transition\t$driver"
}
close $handle
puts "misses: [dict size $needs] hold endpoints and [llength $drivers] slow nets"
