# Revision C clock nets whose loads changed

source [file join [file dirname [info script]] check_report.tcl]

set max_loads 8
set max_transition 0.9

proc net_key {name} {
  regsub -all {[^A-Za-z0-9_]+} [string map {\\ {}} $name] _ name
  return [string trim $name _]
}

# Tell a load pin from a driver by its cell's pin direction
# Ports are left out, since the clocks enter by input ports and no clock net
# drives an output.
proc is_load {masters inst pin} {
  if {$inst eq "PIN"} {
    return 0
  }
  if {![dict exists $masters $inst]} {
    error "the net pin $inst $pin belongs to no component"
  }
  set master [[ord::get_db] findMaster [dict get $masters $inst]]
  if {$master eq "NULL"} {
    error "no abstract for [dict get $masters $inst]"
  }
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "[dict get $masters $inst] has no pin $pin"
  }
  return [expr {[$mterm getIoType] in {INPUT INOUT}}]
}

# The statements of a DEF section, after its count
proc section_statements {text file name} {
  set first [string first "\n$name " $text]
  set last [string first "\nEND $name" $text]
  if {$first < 0 || $last < $first} {
    error "$file has no $name section"
  }
  return [split [string range $text [string first ";" $text $first]+1 $last] ";"]
}

# Read the loads of each clock net of a DEF
# A clock net is one marked USE CLOCK or one that reaches a clock pin (CLK of
# a flip-flop or a clock gate, A_CLK of an SRAM). The DEF marks only the
# tree's upper nets, so the pins find the leaves and the gated nets.
proc read_clock_loads {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle

  set masters [dict create]
  foreach statement [section_statements $text $file COMPONENTS] {
    set words [lsearch -all -inline -not -exact [split $statement " \t\n\r"] {}]
    if {[llength $words] >= 3 && [lindex $words 0] eq "-"} {
      dict set masters [string map {\\ {}} [lindex $words 1]] [lindex $words 2]
    }
  }

  set loads [dict create]
  foreach statement [section_statements $text $file NETS] {
    if {[string first " CLK )" $statement] < 0 && [string first "+ USE CLOCK" $statement] < 0} {
      continue
    }
    set plus [string first "+" $statement]
    set head [string range $statement 0 [expr {$plus < 0 ? "end" : $plus - 1}]]
    if {![regexp {^\s*-\s+(\S+)} $head -> name]} {
      error "$file: cannot read the net '[string range [string trim $statement] 0 80]'"
    }
    set pins {}
    foreach {all inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] {
      set inst [string map {\\ {}} $inst]
      if {[is_load $masters $inst $pin]} {
        lappend pins "$inst $pin"
      }
    }
    dict set loads [string map {\\ {}} $name] [lsort $pins]
  }
  if {[dict size $loads] == 0} {
    error "$file has no clock net"
  }
  return $loads
}

# Time one net's worst transition at its pins
proc worst_transition {name} {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $net] != 1} {
    error "the timer finds no net $name"
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "no transition at [get_full_name $pin]: '$slew'"
    }
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc measure {} {
  global env max_loads max_transition

  # Check the inputs
  foreach name {CLOCK_NETS_DEF CLOCK_NETS_REFERENCE CLOCK_NETS_SPEF CLOCK_NETS_SDC CLOCK_NETS_KEY PDK_ROOT FLOW_HOME} {
    if {![info exists env($name)] || $env($name) eq ""} {
      error "environment variable $name is not set"
    }
  }
  set key $env(CLOCK_NETS_KEY)
  uplevel #0 [list source [file join [file dirname [info script]] .. flow signoff_views.tcl]]
  set libs [signoff_libraries slow_1p08V_125C]
  foreach file [concat $libs $env(CLOCK_NETS_DEF) $env(CLOCK_NETS_REFERENCE) $env(CLOCK_NETS_SPEF) $env(CLOCK_NETS_SDC)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # Compare the clock nets' loads with the reference's
  read_signoff_lefs
  set before [read_clock_loads $env(CLOCK_NETS_REFERENCE)]
  set after [read_clock_loads $env(CLOCK_NETS_DEF)]
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  set gone {}
  dict for {name pins} $before {
    if {![dict exists $after $name]} {
      lappend gone $name
    }
  }
  puts "info ${key}s [dict size $after] clock nets, [llength $changed] with loads other than in [file tail $env(CLOCK_NETS_REFERENCE)][expr {[llength $changed] ? ": [join $changed {, }]" : ""}]"
  if {[llength $gone] > 0} {
    puts "info ${key}s_gone [llength $gone] clock nets of the reference no longer clock nets: [join $gone {, }]"
  }

  # Time the layout at the slow corner
  suppress_message STA 1212
  foreach lib $libs {
    read_liberty $lib
  }
  read_def $env(CLOCK_NETS_DEF)
  read_spef $env(CLOCK_NETS_SPEF)
  set ::clock_tree_built 1
  read_sdc $env(CLOCK_NETS_SDC)
  puts "metrics: slow corner of $env(CLOCK_NETS_DEF) with $env(CLOCK_NETS_SPEF)"

  # Judge each changed net
  set block [ord::get_db_block]
  foreach name $changed {
    set net_key ${key}_[net_key $name]
    set loads [llength [dict get $after $name]]
    judge {$loads <= $max_loads} ${net_key}_loads "$name drives $loads loads (at most $max_loads)"
    set worst [worst_transition $name]
    judge {$worst <= $max_transition} ${net_key}_transition \
      [format "%s worst transition %.3f ns at the slow corner (at most %.1f ns)" $name $worst $max_transition]
  }
  return [llength $changed]
}

set start [clock seconds]
if {[catch measure result]} {
  puts "FAIL metrics could not run: clock nets: $result"
  exit 1
}
puts "metrics: clock nets finished with $failures misses on $result changed nets in [expr {[clock seconds] - $start}] s"
exit 0
