# Verdict lines of the own checks

set failures 0
proc fail {key message} {
  global failures
  incr failures
  puts "FAIL $key $message"
}

proc judge {condition key message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok   $key $message"
  } else {
    fail $key $message
  }
}

# Run a check on the script's arguments and end with its verdict
# $key names the check and its script, $label its progress lines and $usage
# its arguments. $body runs in the caller's frame and returns the words of
# the PASS line. A body that stops with an error is a check that could not
# run, and any failed item fails the check.
proc run_check {key label usage count body} {
  global argv failures
  set start [clock seconds]
  if {[llength $argv] != $count} {
    puts "FAIL $key usage: tclsh $key.tcl $usage"
    exit 1
  }
  # The body ends with return, which catch gives as code 2
  set code [catch {uplevel 1 $body} result]
  if {$code ni {0 2}} {
    puts "FAIL $key could not run: $result"
    exit 1
  }
  set seconds [expr {[clock seconds] - $start}]
  if {$failures > 0} {
    puts "$label: $failures misses in $seconds s"
    exit 1
  }
  puts "PASS $key $result, in $seconds s"
  exit 0
}
