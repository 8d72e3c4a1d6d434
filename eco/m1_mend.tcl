# Metal revision 1 mending round

source [file join [file dirname [info script]] m1_common.tcl]
require_environment {ECO_START_DB ECO_OUT ECO_MISSES ECO_CHANGED_NETS ECO_ROUND ECO_THREADS ECO_ANTENNA_ROUNDS}
set out $::env(ECO_OUT)
set round $::env(ECO_ROUND)
file mkdir $out/reports

open_round $::env(ECO_START_DB)

# Read the nets that earlier rounds changed
set handle [open $::env(ECO_CHANGED_NETS)]
set changed [split [string trim [read $handle]] "\n"]
close $handle

# Read the misses
# Only slow nets can be mended here. A hold miss needs another remedy, so it
# stops the stage.
set slow_nets {}
set handle [open $::env(ECO_MISSES)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line \t] kind pin
  if {$kind ne "transition"} {
    fail "round $round cannot mend the miss '$line' with spares"
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "round $round finds no driver pin $pin"
  }
  lappend slow_nets [$iterm getNet]
}
close $handle
puts "m1: round $round mends [llength $slow_nets] slow nets"

global_route -start_incremental

# Buffer each slow net with a spare
# A net that the change made keeps its driver's old loads, and the loads
# that the change added move to a spare beside the driver, so that the long
# wire to them is driven by the spare. A net of the grade's own that the new
# wires pushed over the limit hands its loads farther than the median from
# the driver to a spare at their middle. A spare or2 or xor2 serves as a
# buffer with B left on its tie-low cell.
set buffers {sg13g2_buf_* sg13g2_or2_* sg13g2_xor2_*}
foreach net $slow_nets {
  set name [plain_name [$net getName]]
  set driver [driver_of $net]
  set driver_inst [$driver getInst]
  set start [location $driver_inst]
  set moving {}
  if {[lsearch -exact $changed $name] >= 0} {
    set spare_driver [string match spare_* [$driver_inst getName]]
    foreach load [loads_of $net] {
      if {$spare_driver || [string match spare_* [[$load getInst] getName]]} {
        lappend moving $load
      }
    }
    set point $start
  } else {
    set sorted [lsort -real -index 0 [lmap load [loads_of $net] {list [distance $start [location [$load getInst]]] $load}]]
    set moving [lmap pair [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $pair 1}]
    set point [centroid [points_of $moving]]
  }
  if {[llength $moving] == 0} {
    fail "$name has no load to hand to a spare"
  }
  set buffer [take_spare $buffers $point "slow net $name"]
  set buffered [new_net m1_buffered_${round}_[llength $::used]]
  move_pin [$buffer findITerm A] $net
  move_pin [$buffer findITerm X] $buffered
  foreach load $moving {
    move_pin $load $buffered
  }
  puts "m1: [pin_label $driver] drives [pin_label [$buffer findITerm A]], which takes [llength $moving] loads"
}

route_round $out
close_round $out
