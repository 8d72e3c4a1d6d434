# Metal revision 1 paths through the new nets

foreach name {PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_CORNER PATHS_NETS PDK_ROOT FLOW_HOME} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL paths: environment variable $name is not set"
    exit 1
  }
}
set corner $env(PATHS_CORNER)
source [file join [file dirname [info script]] .. flow signoff_views.tcl]
switch $corner {
  slow {
    set libs [signoff_libraries slow_1p08V_125C]
    set delay max
  }
  fast {
    set libs [signoff_libraries fast_1p32V_m40C]
    set delay min
  }
  default {
    puts "FAIL paths: PATHS_CORNER must be slow or fast, not $corner"
    exit 1
  }
}

# Load the design as the rounds time it
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_signoff_lefs
read_def $env(PATHS_DEF)
read_spef $env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $env(PATHS_SDC)

# Take the worst path through each new net
set handle [open $env(PATHS_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set worst ""
set worst_net ""
set count 0
set untimed {}
foreach name $names {
  if {![string match m1_* $name]} {
    continue
  }
  set paths [find_timing_paths -path_delay $delay -through [get_nets $name] -group_path_count 1]
  if {[llength $paths] == 0} {
    lappend untimed $name
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  incr count
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_net $name
  }
}
if {$count == 0} {
  puts "FAIL paths: no path through a new net of $env(PATHS_NETS)"
  exit 1
}
# Nets that the constraints hold constant, such as a scan enable's branch,
# carry no path in this mode
if {[llength $untimed] > 0} {
  puts "paths: $corner corner, no $delay path through [join $untimed {, }]"
}
set kind [expr {$delay eq "max" ? "setup" : "hold"}]
puts [format "paths: %s corner, worst %s through the %d new nets %.4f ns, on %s" $corner $kind $count $worst $worst_net]
