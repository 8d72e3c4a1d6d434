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
