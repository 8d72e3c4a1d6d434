# Metal revision 1 edits

source [file join [file dirname [info script]] m1_common.tcl]
require_environment {ECO_START_DB ECO_OUT ECO_THREADS ECO_MAX_LOADS ECO_STATUS_REGISTER ECO_REVISION_PATTERN
  ECO_REVISION_BIT ECO_REVISION_REGISTER ECO_ANTENNA_ROUNDS}
set out $::env(ECO_OUT)
set max_loads $::env(ECO_MAX_LOADS)
file mkdir $out/reports

open_round $::env(ECO_START_DB)
set registers [index_registers $block]
global_route -start_incremental

# STATUS bit 0 reads init_busy or init_pending
# Only the loads of init_busy whose cone ends at the read data register's D
# move to the new gate, so the sequencer itself keeps the plain init_busy.
# Polarities count from the RTL signal, since init_busy resets to 1 and its
# flop holds the complement. An entry that takes init_busy inverted gets a
# nor2 in place of the or2, and where only inverted copies of both signals
# exist, an and2 or a nand2 does the same.
proc true_nets {register} {
  set flip [holds_complement $register]
  return [lmap pair [signal_nets [pin_net $register Q]] {list [lindex $pair 0] [expr {[lindex $pair 1] ^ $flip}]}]
}

# Net of the wanted polarity with room for one more load, nearest a point
proc true_tap {pairs polarity point max_loads} {
  set best ""
  set best_distance 1e12
  foreach pair $pairs {
    lassign $pair net inverted
    set driver [driver_of $net]
    if {$inverted != $polarity || $driver eq "" || [load_count $net] + 1 > $max_loads} {
      continue
    }
    set far [distance [location [$driver getInst]] $point]
    if {$far < $best_distance} {
      set best $net
      set best_distance $far
    }
  }
  return $best
}

set busy_nets [true_nets [register $registers u_sequencer.init_busy]]
set pending_nets [true_nets [register $registers u_sequencer.init_pending]]
set status_register [register $registers $::env(ECO_STATUS_REGISTER)]
set status_pin "[plain_name [$status_register getName]]/D"
set status_loads {0 {} 1 {}}
foreach pair $busy_nets {
  lassign $pair net inverted
  foreach load [loads_of $net] {
    if {[is_buffer [$load getInst]] || [is_inverter [$load getInst]]} {
      continue
    }
    set endpoints [cone_endpoints $load]
    if {[llength $endpoints] == 1 && [lindex $endpoints 0] eq $status_pin} {
      dict lappend status_loads $inverted $load
      puts "m1: init_busy enters the STATUS read at [pin_label $load][expr {$inverted ? ", inverted" : ""}]"
    }
  }
}
if {[llength [dict get $status_loads 0]] + [llength [dict get $status_loads 1]] == 0} {
  fail "no load of init_busy reaches $status_pin alone"
}
dict for {inverted loads} $status_loads {
  if {[llength $loads] == 0} {
    continue
  }
  set point [centroid [points_of $loads]]
  set found 0
  foreach {polarity positive negative} {0 sg13g2_or2_* sg13g2_nor2_* 1 sg13g2_nand2_* sg13g2_and2_*} {
    set busy_tap [true_tap $busy_nets $polarity $point $max_loads]
    set pending_tap [true_tap $pending_nets $polarity $point $max_loads]
    if {$busy_tap ne "" && $pending_tap ne ""} {
      set found 1
      break
    }
  }
  if {!$found} {
    fail "no copies of init_busy and init_pending of one polarity with room for a load"
  }
  set pattern [expr {$inverted ? $negative : $positive}]
  set gate [take_spare [list $pattern] $point "STATUS.INIT_BUSY[expr {$inverted ? ", inverted" : ""}]"]
  set status_net [new_net [expr {$inverted ? "m1_init_status_n" : "m1_init_status"}]]
  move_pin [$gate findITerm A] $busy_tap
  move_pin [$gate findITerm B] $pending_tap
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      move_pin $iterm $status_net
    }
  }
  foreach load $loads {
    move_pin $load $status_net
  }
  puts "m1: [pin_label [$gate findITerm A]] takes [plain_name [$busy_tap getName]], B takes [plain_name [$pending_tap getName]]"
}

# CONTROL.CLEAR zeroes SAMPLE_CYCLES first
# Each register's next state goes through an AND with the inverted clear.
# A mux2 serves as the AND with A0 left on its tie-low cell.
set clear_register [register $registers u_access_port.clear_counters]
if {[holds_complement $clear_register]} {
  fail "[plain_name [$clear_register getName]] holds the complement of the clear"
}
set targets [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
  set register [register $registers "u_sequencer.sample_cycles\[$bit\]"]
  if {[holds_complement $register]} {
    fail "[plain_name [$register getName]] holds the complement of its bit"
  }
  set next_net [pin_net $register D]
  set driver [driver_of $next_net]
  set source [expr {$driver eq "" ? [location $register] : [location [$driver getInst]]}]
  dict set targets $bit [list $register [$register findITerm D] $source]
}

# Cost of an AND spare for each register
# The cost is the wire from the next state's driver to the spare and on to
# the register, since the driver is often a weak cell.
set candidates {}
foreach inst $free_spares {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_and2_* $master] || [string match sg13g2_mux2_* $master]} {
    lappend candidates $inst
  }
}
if {[llength $candidates] < [dict size $targets]} {
  fail "[llength $candidates] free and2 and mux2 spares for [dict size $targets] registers"
}
set costs [dict create]
set all_costs {}
dict for {bit target} $targets {
  lassign $target register pin source
  set here [location $register]
  set row {}
  foreach inst $candidates {
    set spot [location $inst]
    set cost [expr {[distance $source $spot] + [distance $spot $here]}]
    lappend row [list $cost $inst]
    lappend all_costs $cost
  }
  dict set costs $bit [lsort -real -index 0 $row]
}

# Pair registers and spares with the smallest largest cost
# A bisection over the costs finds the least bound under which every
# register has a spare of its own, and augmenting paths do the pairing, each
# register trying its cheapest spares first.
proc augment {bit limit} {
  foreach pair [dict get $::costs $bit] {
    lassign $pair cost inst
    if {$cost > $limit} {
      return 0
    }
    if {[info exists ::visited($inst)]} {
      continue
    }
    set ::visited($inst) 1
    if {![info exists ::owner($inst)] || [augment $::owner($inst) $limit]} {
      set ::owner($inst) $bit
      return 1
    }
  }
  return 0
}

proc pair_within {limit} {
  array unset ::owner
  foreach bit [dict keys $::costs] {
    array unset ::visited
    if {![augment $bit $limit]} {
      return 0
    }
  }
  return 1
}

set bounds [lsort -real -unique $all_costs]
set low 0
set high [expr {[llength $bounds] - 1}]
while {$low < $high} {
  set middle [expr {($low + $high) / 2}]
  if {[pair_within [lindex $bounds $middle]]} {
    set high $middle
  } else {
    set low [expr {$middle + 1}]
  }
}
if {![pair_within [lindex $bounds $low]]} {
  fail "cannot pair the registers with AND spares"
}
set gates [dict create]
foreach inst [array names owner] {
  dict set gates $owner($inst) $inst
}
puts [format "m1: AND spares paired with at most %.1f um of wire from driver to register" [lindex $bounds $low]]

# Split the AND gates into groups of at most the load limit by halving
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1 0}]
  set ys [lmap item $items {lindex $item 1 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $items]
  set half [expr {([llength $sorted] + 1) / 2}]
  return [concat [split_groups [lrange $sorted 0 $half-1] $limit] [split_groups [lrange $sorted $half end] $limit]]
}

set items {}
foreach bit [lsort -integer [dict keys $gates]] {
  lappend items [list $bit [location [dict get $gates $bit]]]
}
set groups [split_groups $items $max_loads]

# Take the spares of the clear's tree
# Each buffer stands at the middle of its AND gates, and the inverter at the
# middle of its buffers. With few loads the inverter drives them itself.
set group_points {}
foreach group $groups {
  lappend group_points [centroid [lmap item $group {lindex $item 1}]]
}
set clear_n [new_net m1_clear_n]
if {[llength $groups] == 1} {
  set inverter [take_spare {sg13g2_inv_*} [lindex $group_points 0] "CONTROL.CLEAR inverter"]
  set group_nets [list $clear_n]
} else {
  set buffers {}
  set index 0
  foreach group_point $group_points {
    lappend buffers [take_spare {sg13g2_buf_4} $group_point "CONTROL.CLEAR buffer $index"]
    incr index
  }
  set inverter [take_spare {sg13g2_inv_*} [centroid [lmap buffer $buffers {location $buffer}]] "CONTROL.CLEAR inverter"]
  set group_nets {}
  set index 0
  foreach buffer $buffers {
    set net [new_net m1_clear_n_$index]
    move_pin [$buffer findITerm A] $clear_n
    move_pin [$buffer findITerm X] $net
    lappend group_nets $net
    incr index
  }
}
set clear_net [pin_net $clear_register Q]
move_pin [$inverter findITerm A] [tap_near $clear_net [location $inverter] $max_loads 1]
move_pin [$inverter findITerm Y] $clear_n

# Put a two-input spare between a register's next state and its D pin
proc gate_next_state {gate pin side output} {
  set next_net [$pin getNet]
  if {$next_net eq "NULL"} {
    fail "[pin_label $pin] is on no net"
  }
  if {[string match sg13g2_mux2_* [[$gate getMaster] getName]]} {
    move_pin [$gate findITerm A1] $next_net
    move_pin [$gate findITerm S] $side
  } else {
    move_pin [$gate findITerm A] $next_net
    move_pin [$gate findITerm B] $side
  }
  move_pin [$gate findITerm X] $output
  move_pin $pin $output
}

# Put each AND between its register's next state and its D pin
foreach group $groups group_net $group_nets {
  foreach item $group {
    set bit [lindex $item 0]
    set gate [dict get $gates $bit]
    lassign [dict get $targets $bit] register pin
    use_spare $gate [distance [location $gate] [location $register]] "SAMPLE_CYCLES\[$bit\]"
    gate_next_state $gate $pin $group_net [new_net m1_sample_cycles_next_$bit]
  }
}

# ID revision bit moves to its tie-high cell
set wrappers [dict create]
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {![string match $::env(ECO_REVISION_PATTERN) $name] || ![is_tie $inst]} {
    continue
  }
  dict lappend wrappers [string range $name 0 [expr {[string last . $name] - 1}]] $inst
}
puts "m1: [dict size $wrappers] revision bit wrappers: [join [dict keys $wrappers] {, }]"
set wrapper ""
dict for {prefix cells} $wrappers {
  if {[regexp {(\d+)\D*$} $prefix all number] && $number == $::env(ECO_REVISION_BIT)} {
    if {$wrapper ne ""} {
      fail "two revision bit wrappers for bit $::env(ECO_REVISION_BIT): $wrapper and $prefix"
    }
    set wrapper $prefix
  }
}
if {$wrapper eq ""} {
  fail "no revision bit wrapper matching $::env(ECO_REVISION_PATTERN) for bit $::env(ECO_REVISION_BIT)"
}
set high ""
set low ""
foreach inst [dict get $wrappers $wrapper] {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_tiehi* {set high $inst}
    sg13g2_tielo* {set low $inst}
  }
}
if {$high eq "" || $low eq ""} {
  fail "the wrapper $wrapper lacks its tie-high or tie-low cell"
}
set bit_net [[$low findITerm L_LO] getNet]
if {$bit_net eq "NULL" || [load_count $bit_net] == 0} {
  fail "the bit of $wrapper is not on its tie-low cell"
}
set high_net [[$high findITerm L_HI] getNet]
if {$high_net ne "NULL" && [load_count $high_net] > 0} {
  fail "the tie-high cell of $wrapper already drives [$high_net getName]"
}

# Check that the bit reaches only its read data register
set revision_register [plain_name [[register $registers $::env(ECO_REVISION_REGISTER)] getName]]
foreach load [loads_of $bit_net] {
  set endpoints [cone_endpoints $load]
  if {[llength $endpoints] == 0} {
    fail "the bit of $wrapper reaches no register"
  }
  foreach endpoint $endpoints {
    if {[string first "$revision_register/" $endpoint] != 0} {
      fail "the bit of $wrapper reaches $endpoint, not only $::env(ECO_REVISION_REGISTER)"
    }
  }
}
move_pin [$high findITerm L_HI] NULL
move_pin [$low findITerm L_LO] NULL
move_pin [$high findITerm L_HI] $bit_net
puts "m1: [plain_name [$bit_net getName]] moved from [plain_name [$low getName]] to [plain_name [$high getName]]"

# Errata: the fabric reset and a tick with ENABLE clear
# The slave's reset tree leaves the synchronizer for hresetn itself. The
# test mux that fed the tree takes hresetn on both inputs, so it passes
# hresetn in either mode, and the synchronizer's flip-flops and any buffer
# after them stay, with nothing but the hclk chain to drive.
set stage2 [register $registers u_ahb_slave.u_fabric_reset_sync.sync_stage2]
set fabric_reset [pin_net $stage2 RESET_B]
set synchronized [pin_net $stage2 Q]
set mux_input ""
foreach load [concat {*}[lmap net [equal_nets $synchronized] {loads_of $net}]] {
  if {[[$load getMTerm] getName] eq "SCD" || [is_buffer [$load getInst]]} {
    continue
  }
  if {$mux_input ne "" || ![string match sg13g2_mux2_* [[[$load getInst] getMaster] getName]]} {
    fail "the synchronizer's output reaches [pin_label $load], not one test mux"
  }
  set mux_input $load
}
if {$mux_input eq ""} {
  fail "no test mux on the fabric reset synchronizer's output"
}
move_pin $mux_input $fabric_reset
puts "m1: [pin_label $mux_input] moved to [plain_name [$fabric_reset getName]]"

# A tick that finds the sample taking input with ENABLE clear stops it
# stop = tick & taking_input & ~enable, counted as an abandon and flushed,
# and sample_busy, input_done and taking_input clear on it. A register that
# holds its complement takes the other gate.
set tick_register [register $registers sample_tick_pin]
set taking_register [register $registers u_orbit_input.taking_input]
set enable_register [register $registers u_access_port.ctrl_enable]
set errata_targets {u_sequencer.abandon_event or u_sequencer.flush or u_sequencer.sample_busy and
                    u_sequencer.input_done and u_orbit_input.taking_input and}
set target_points {}
foreach {base kind} $errata_targets {
  lappend target_points [location [register $registers $base]]
}
set centre [centroid $target_points]
proc errata_tap {register point room} {
  set tap [true_tap [true_nets $register] 0 $point [expr {$::max_loads + 1 - $room}]]
  if {$tap eq ""} {
    fail "no true copy of [plain_name [$register getName]] has room for $room more loads"
  }
  return $tap
}
set tick_tap [errata_tap $tick_register $centre 1]
set taking_tap [errata_tap $taking_register $centre 1]
set enable_tap [errata_tap $enable_register $centre 2]
set tick_taking_n [new_net m1_errata_tick_taking_n]
set stop [new_net m1_errata_stop]
set stop_n [new_net m1_errata_stop_n]
foreach {pattern purpose a b output} [list sg13g2_nand2_* "errata tick and taking_input" $tick_tap $taking_tap $tick_taking_n \
                                           sg13g2_nor2_* "errata stop" $tick_taking_n $enable_tap $stop \
                                           sg13g2_or2_* "errata stop, inverted" $tick_taking_n $enable_tap $stop_n] {
  set gate [take_spare [list $pattern] $centre $purpose]
  move_pin [$gate findITerm A] $a
  move_pin [$gate findITerm B] $b
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      move_pin $iterm $output
    }
  }
}
foreach {base kind} $errata_targets {
  set flop [register $registers $base]
  if {[holds_complement $flop]} {
    set kind [expr {$kind eq "or" ? "and" : "or"}]
  }
  set output [new_net m1_errata_[string map {. _} $base]_d]
  if {$kind eq "or"} {
    set gate [take_spare {sg13g2_or2_*} [location $flop] "errata $base"]
    gate_next_state $gate [$flop findITerm D] $stop $output
  } else {
    set gate [take_spare {sg13g2_and2_* sg13g2_mux2_*} [location $flop] "errata $base"]
    gate_next_state $gate [$flop findITerm D] $stop_n $output
  }
  puts "m1: [plain_name [$flop getName]] takes its next state through [plain_name [$gate getName]] with the $kind of the stop"
}
puts "m1: tick [plain_name [$tick_tap getName]], taking_input [plain_name [$taking_tap getName]], ENABLE [plain_name [$enable_tap getName]]"

route_round $out
close_round $out
