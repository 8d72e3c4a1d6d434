# Pending rows of the own checks

# Each log belongs to one check, whose keys are its name with dashes turned
# into underscores, alone or followed by an underscore and more. A row is
# "KEY  FIGURE. CAUSE", where the figure is the check's FAIL message and the
# cause is written by hand and kept while the key still fails.
if {[llength $argv] < 2} {
  puts "FAIL pending usage: tclsh pending_rows.tcl PENDING LOG..."
  exit 1
}
set pending [lindex $argv 0]
set logs [lrange $argv 1 end]

# Find the check that owns a key, the longest name that it begins with
# The names of the other own checks come from OWN_CHECK_NAMES, so that a row
# of metrics-revb (metrics_revb_...) is not taken for one of metrics.
proc owner {key prefixes} {
  set found ""
  foreach prefix $prefixes {
    if {($key eq $prefix || [string match ${prefix}_* $key]) && [string length $prefix] > [string length $found]} {
      set found $prefix
    }
  }
  return $found
}

set others {}
if {[info exists env(OWN_CHECK_NAMES)]} {
  set others [string map {- _} $env(OWN_CHECK_NAMES)]
}

# Collect the misses of each log
set prefixes {}
set misses [dict create]
foreach log $logs {
  set prefix [string map {- _} [file rootname [file tail $log]]]
  lappend prefixes $prefix
  set text ""
  if {[file readable $log]} {
    set handle [open $log]
    set text [read $handle]
    close $handle
  }
  set found 0
  foreach {line key message} [regexp -all -inline -line {^FAIL (\S+) (.*)$} $text] {
    if {[owner $key [list $prefix]] eq "" || [string first : $key] >= 0} {
      continue
    }
    dict set misses $key [string trimright $message .]
    incr found
  }
  if {!$found && ![regexp -line "^PASS $prefix\\M" $text]} {
    dict set misses $prefix "did not run to a verdict, see $log"
  }
}

# Rewrite the own rows
set rows {}
set kept [dict create]
if {[file exists $pending]} {
  set handle [open $pending]
  set rows [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
}
set output {}
foreach row $rows {
  set key [lindex [split [string trim $row]] 0]
  if {$key eq "" || [string match #* $key] || [owner $key [concat $prefixes $others]] ni $prefixes} {
    lappend output $row
    continue
  }
  if {![dict exists $misses $key]} {
    puts "pending: $key passes, row removed"
    continue
  }
  set cause ""
  set text [string trim [string range [string trim $row] [string length $key] end]]
  set stop [string first ". " $text]
  if {$stop >= 0} {
    set cause [string range $text [expr {$stop + 2}] end]
  }
  set figure [dict get $misses $key]
  lappend output [string trimright "$key  $figure. $cause"]
  dict set kept $key 1
  puts "pending: $key still misses, $figure"
}
dict for {key figure} $misses {
  if {![dict exists $kept $key]} {
    lappend output "$key  $figure."
    puts "pending: $key added, $figure"
  }
}

# Write the list, left empty when nothing misses, since the file is committed
set handle [open $pending w]
if {[llength $output] > 0} {
  puts $handle [join $output "\n"]
}
close $handle
puts "pending: [dict size $misses] own misses in $pending"
