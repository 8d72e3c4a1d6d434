# Revision C functional ECO

source eco/eco_common.tcl
require_environment eco {ECO_START_DB ECO_UNIT ECO_CLOCK_NETS ECO_REGISTER_ARRIVALS ECO_CHAINS ECO_OUT PDK_ROOT FLOW_HOME}
set out $env(ECO_OUT)
file mkdir $out/reports

# Settings
set prefix u_bpm_mask
set gate_delay $env(ECO_GATE_DELAY)
set buffer_delay $env(ECO_BUFFER_DELAY)
set arrival_tolerance $env(ECO_ARRIVAL_TOLERANCE)
set chain_count $env(ECO_CHAIN_COUNT)
set chain_limit $env(ECO_CHAIN_LIMIT)
set max_fanout 8

# Read the views and revision B's database
set platform_dir $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_db $env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc fail {message} {
  puts "FAIL eco: $message"
  exit 1
}

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    fail "no cell $name in the database's libraries"
  }
  return $master
}

# Find a register by its name without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set at [string first "\$" $name]
  if {$at > 0 && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    dict set registers [string range $name 0 $at-1] $inst
  }
}

proc register {base} {
  if {![dict exists $::registers $base]} {
    fail "no register $base in revision B"
  }
  return [dict get $::registers $base]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {($x + [$master getWidth] / 2.0) / $::dbu}] [expr {($y + [$master getHeight] / 2.0) / $::dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find a net of a buffered tree with a free load
# The tree is climbed from the given net through buffers and inverters of
# even depth, so that the signal keeps its polarity.
proc free_tap {net} {
  set depth 0
  set candidate $net
  while {1} {
    if {$depth % 2 == 0 && [load_count $candidate] < $::max_fanout} {
      return $candidate
    }
    set driver [driver_of $candidate]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set candidate [pin_net [$driver getInst] A]
    } elseif {[string match sg13g2_inv_* $master]} {
      set candidate [pin_net [$driver getInst] A]
      incr depth
    } else {
      break
    }
  }
  fail "no net with a free load above [$net getName]"
}

set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set added {}
set touched_nets {}

remove_fillers
global_route -start_incremental

# Step 1: add the unit's cells
# Flip-flops go in as their scan twins, with the scan input on their own Q
# until the chains are stitched.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set port_nets [dict create]
foreach {port base} {access_request u_access_port.u_req_sync.sync_stage2 access_write u_access_port.host_mem_write} {
  dict set port_nets $port [pin_net [register $base] Q]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set port_nets access_state\[$bit\] [pin_net [register "u_access_port.state\\\[$bit\\\]"] Q]
}
for {set bit 2} {$bit < 16} {incr bit} {
  dict set port_nets access_address\[$bit\] [pin_net [register "u_access_port.host_mem_addr\\\[$bit\\\]"] Q]
}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set port_nets access_wdata\[$bit\] [pin_net [register "u_access_port.host_mem_wdata\\\[$bit\\\]"] Q]
}
for {set bit 0} {$bit < 7} {incr bit} {
  dict set port_nets word_index\[$bit\] [pin_net [register "u_orbit_input.x_word_index\\\[$bit\\\]"] Q]
}
dict set port_nets word_plane [pin_net [register "u_orbit_input.stage_plane\\\[0\\\]"] Q]

# Feed the unit's reset and scan enable from new buffers on the block's trees
set anchor [register "u_access_port.state\\\[0\\\]"]
set reset_net [odb::dbNet_create $block revc_reset]
set scan_net [odb::dbNet_create $block revc_scan_enable]
foreach {name source sink} [list revc_reset_buffer [free_tap [pin_net $anchor RESET_B]] $reset_net \
                                 revc_scan_enable_buffer [free_tap [pin_net $anchor SCE]] $scan_net] {
  set buffer [odb::dbInst_create $block [master_of sg13g2_buf_4] $name]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $sink
  lappend added $name
  lappend touched_nets [$source getName]
  puts "eco: $name takes [$source getName]"
}
dict set port_nets rst_n $reset_net
dict set port_nets scan_en $scan_net

set clock_sinks {}
set handle [open $env(ECO_UNIT)]
set unit_cells 0
foreach line [split [string trim [read $handle]] "\n"] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    cell {
      lassign $fields kind name master
      if {[dict exists $scan_twin $master]} {
        set master [dict get $scan_twin $master]
      }
      odb::dbInst_create $block [master_of $master] $name
      lappend added $name
      incr unit_cells
    }
    pin {
      lassign $fields kind name pin where net_name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "pin of an unknown cell: $line"
      }
      if {$where eq "port"} {
        if {$net_name eq "clk"} {
          lappend clock_sinks [list $inst $pin]
          continue
        }
        if {[dict exists $port_nets $net_name]} {
          set net [dict get $port_nets $net_name]
        } else {
          set net_name [string map [list {[} {\[} {]} {\]}] $prefix.$net_name]
          set net [$block findNet $net_name]
          if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
          }
        }
      } else {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
        }
      }
      [$inst findITerm $pin] connect $net
      lappend touched_nets [$net getName]
    }
    default {
      fail "cannot read the unit line '$line'"
    }
  }
}
close $handle
set new_flops {}
foreach name $added {
  set inst [$block findInst $name]
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$inst findITerm SCD] connect [$q getNet]
    [$inst findITerm SCE] connect $scan_net
    lappend new_flops $inst
  }
}
puts [format "eco step 1: %d unit cells added, %d of them scan flip-flops, %d clock pins to hang" $unit_cells \
  [llength $new_flops] [llength $clock_sinks]]
write_db $out/1_unit.odb

# Step 2: edit the residual and the read data
# A gate goes between each register's old input net and its data pin.
set residual_zero [$block findNet $prefix.residual_zero]
if {$residual_zero eq "NULL"} {
  fail "the unit has no residual_zero net"
}
# Put a gate between a register's D input and the net that drove it
# The old net joins the gate at $data_pin, $side_net at $side_pin, and the
# gate's output drives D through a new net.
proc insert_gate {flop master name net_name data_pin side_pin side_net out_pin} {
  global block added touched_nets
  set old [pin_net $flop D]
  set gate [odb::dbInst_create $block [master_of $master] $name]
  set new [odb::dbNet_create $block $net_name]
  [$flop findITerm D] disconnect
  [$gate findITerm $data_pin] connect $old
  [$gate findITerm $side_pin] connect $side_net
  [$gate findITerm $out_pin] connect $new
  [$flop findITerm D] connect $new
  lappend added $name
  lappend touched_nets [$old getName] [$new getName]
}

set edits 0
for {set bit 0} {$bit < 18} {incr bit} {
  insert_gate [register "u_orbit_input.residual\\\[$bit\\\]"] sg13g2_nor2b_1 revc_residual_zero_$bit \
    revc_residual_d_$bit B_N A $residual_zero Y
  incr edits
}
for {set bit 0} {$bit < 32} {incr bit} {
  set correction [$block findNet "$prefix.read_correction\\\[$bit\\\]"]
  if {$correction eq "NULL"} {
    fail "the unit has no read_correction\[$bit\] net"
  }
  insert_gate [register "u_access_port.held_rdata\\\[$bit\\\]"] sg13g2_xor2_1 revc_read_correction_$bit \
    revc_read_data_d_$bit A B $correction X
  incr edits
}
puts "eco step 2: $edits gates edited in"
write_db $out/2_edit.odb

# A net and the nets that buffers drive from it, nearest first
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend copies [pin_net [$iterm getInst] X]
      }
    }
  }
  return $copies
}

# Errata: the fabric reset and a tick with ENABLE clear
# The slave's reset tree leaves the synchronizer for hresetn itself. The
# test mux that fed the tree takes hresetn on both inputs, so it passes
# hresetn in either mode, and the synchronizer's flip-flops and any buffer
# after them stay, with nothing but the hclk chain to drive.
set stage2 [register u_ahb_slave.u_fabric_reset_sync.sync_stage2]
set fabric_reset [pin_net $stage2 RESET_B]
set synchronized [pin_net $stage2 Q]
set test_mux ""
foreach iterm [concat {*}[lmap net [buffered_copies $synchronized] {$net getITerms}]] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"
      && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    if {$test_mux ne "" || ![string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
      fail "the synchronizer's output reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not one test mux"
    }
    set test_mux $iterm
  }
}
if {$test_mux eq ""} {
  fail "no test mux on the fabric reset synchronizer's output"
}
$test_mux disconnect
$test_mux connect $fabric_reset
lappend touched_nets [$synchronized getName] [$fabric_reset getName]
puts "eco errata: [[$test_mux getInst] getName]/[[$test_mux getMTerm] getName] moved to [$fabric_reset getName]"

# Nearest copy of a signal with a free load, down its buffers
proc buffered_tap {net} {
  foreach candidate [buffered_copies $net] {
    if {[load_count $candidate] < $::max_fanout} {
      return $candidate
    }
  }
  fail "no copy of [$net getName] with a free load"
}

# A tick that finds the sample taking input with ENABLE clear stops it
# stop = tick & taking_input & ~enable, counted as an abandon and flushed,
# and sample_busy, input_done and taking_input clear on it.
set tick_loads [[[$block findBTerm sample_tick] getNet] getITerms]
set tick_buffer [[lindex $tick_loads 0] getInst]
if {[llength $tick_loads] != 1 || ![string match sg13g2_buf_* [[$tick_buffer getMaster] getName]]} {
  fail "sample_tick does not reach the core through one input buffer"
}
set tick_net [pin_net $tick_buffer X]
set taking [register u_orbit_input.taking_input]
set enable [register u_access_port.ctrl_enable]
set taking_tap [buffered_tap [pin_net $taking Q]]
set enable_tap [buffered_tap [pin_net $enable Q]]
set tick_tap [buffered_tap $tick_net]
set tick_taking_n [odb::dbNet_create $block errata_tick_taking_n]
set stop [odb::dbNet_create $block errata_stop]
set stop_n [odb::dbNet_create $block errata_stop_n]
foreach {name master a b y output} [list errata_tick_taking sg13g2_nand2_1 $tick_tap $taking_tap Y $tick_taking_n \
                                      errata_stop_gate sg13g2_nor2_1 $tick_taking_n $enable_tap Y $stop \
                                      errata_stop_n_gate sg13g2_or2_1 $tick_taking_n $enable_tap X $stop_n] {
  set gate [odb::dbInst_create $block [master_of $master] $name]
  [$gate findITerm A] connect $a
  [$gate findITerm B] connect $b
  [$gate findITerm $y] connect $output
  lappend added $name
  lappend touched_nets [$a getName] [$b getName] [$output getName]
}
foreach {base master side} {u_sequencer.abandon_event sg13g2_or2_1 stop u_sequencer.flush sg13g2_or2_1 stop
                            u_sequencer.sample_busy sg13g2_and2_1 stop_n u_sequencer.input_done sg13g2_and2_1 stop_n
                            u_orbit_input.taking_input sg13g2_and2_1 stop_n} {
  set flop [register $base]
  set label [string map {. _} $base]
  insert_gate $flop $master errata_$label errata_${label}_d A B [set $side] X
  puts "eco errata: [$flop getName] takes its next state through $master with [[set $side] getName]"
}
puts "eco errata: tick [$tick_tap getName], taking_input [$taking_tap getName], ENABLE [$enable_tap getName]"
write_db $out/2_errata.odb

# Step 3: place the new cells next to what they connect to
# Each new cell moves to the mean of the pins on its nets, with nets of more
# than 20 pins left out, so that reset, scan enable and clock do not pull.
set new_cells [lmap name $added {$block findInst $name}]
set anchor_location [location $anchor]
foreach inst $new_cells {
  dict set estimate [$inst getName] $anchor_location
}
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 20} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $estimate [$other_inst getName]]} {
          lassign [dict get $estimate [$other_inst getName]] x y
        } else {
          lassign [location $other_inst] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set estimate [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
proc put_at {inst point} {
  lassign $point x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# Gather each gate's eight flops at their mean, behind a clock buffer
# The gate's own drive gave 0.4 ns of clock slew at the typical corner on
# flops spread over the access port, against sign-off's 150 ps.
set gate_index 0
foreach inst $new_cells {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [pin_net $inst GCLK]
  set flops {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend flops $iterm
    }
  }
  set xs [lmap iterm $flops {lindex [dict get $estimate [[$iterm getInst] getName]] 0}]
  set ys [lmap iterm $flops {lindex [dict get $estimate [[$iterm getInst] getName]] 1}]
  set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set name revc_gate_buffer_$gate_index
  incr gate_index
  set buffer [odb::dbInst_create $block [master_of sg13g2_buf_4] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $branch
    dict set estimate [[$iterm getInst] getName] $centre
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $branch
  dict set estimate $name $centre
  dict set estimate [$inst getName] $centre
  lappend added $name
  lappend new_cells $buffer
  lappend touched_nets [$branch getName]
}
foreach inst $new_cells {
  put_at $inst [dict get $estimate [$inst getName]]
}

# Split every net that now has more than eight loads
# Loads are taken in groups of eight along the row order, each group behind a
# buffer at its centre, and the buffers are split again in the same way.
set buffer_index 0
proc split_net {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $::max_fanout} {
    return
  }
  set ordered [lsort -command {apply {{a b} {
    lassign [location [$a getInst]] ax ay
    lassign [location [$b getInst]] bx by
    set row_a [expr {round($ay / 30.0)}]
    set row_b [expr {round($by / 30.0)}]
    if {$row_a != $row_b} {
      return [expr {$row_a < $row_b ? -1 : 1}]
    }
    if {$row_a % 2} {
      return [expr {$ax > $bx ? -1 : ($ax < $bx ? 1 : 0)}]
    }
    return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
  }}} $loads]
  set groups [expr {([llength $ordered] + $::max_fanout - 1) / $::max_fanout}]
  set size [expr {([llength $ordered] + $groups - 1) / $groups}]
  for {set start 0} {$start < [llength $ordered]} {incr start $size} {
    set group [lrange $ordered $start [expr {$start + $size - 1}]]
    set xs [lmap iterm $group {lindex [location [$iterm getInst]] 0}]
    set ys [lmap iterm $group {lindex [location [$iterm getInst]] 1}]
    set name revc_fanout_$::buffer_index
    incr ::buffer_index
    set buffer [odb::dbInst_create $::block [master_of sg13g2_buf_2] $name]
    set branch [odb::dbNet_create $::block ${name}_net]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    put_at $buffer [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    lappend ::added $name
    lappend ::touched_nets [$branch getName]
  }
  split_net $net
}
foreach net_name [lsort -unique $touched_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    split_net $net
  }
}
puts "eco step 3: $buffer_index fanout buffers, [llength $added] cells added so far"
write_db $out/3_place.odb

# Step 4: hang the new clock pins on the clk tree
# A clock gate goes on a tree net whose arrival, plus the gate's delay, comes
# nearest the mean arrival of the registers that the mask talks to. The two
# pipeline registers share one new leaf buffer, hung in the same way. Each
# gate and the leaf buffer then stand beside the net's driver, because a long
# wire on a tree net made every register behind it later, and moved the
# orbit SRAM's clock advance from 0.470 to 0.522 ns.
set arrivals {}
set handle [open $env(ECO_REGISTER_ARRIVALS)]
gets $handle
while {[gets $handle line] >= 0} {
  lappend arrivals [lindex [split $line \t] 2]
}
close $handle
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set candidates {}
set handle [open $env(ECO_CLOCK_NETS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] net_name loads driver x y arrival
  if {[string match *_clk $net_name] && ![string match *hclk $net_name]} {
    lappend candidates [list $net_name $x $y $arrival]
  }
}
close $handle
puts [format "eco step 4: mean clock arrival of the registers the mask talks to %.3f ns" $target]

set leaf_sinks {}
set gate_sinks {}
foreach sink $clock_sinks {
  lassign $sink inst pin
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gate_sinks $sink
  } else {
    lappend leaf_sinks $sink
  }
}
set leaf_buffer ""
if {[llength $leaf_sinks] > 0} {
  set leaf_buffer [odb::dbInst_create $block [master_of sg13g2_buf_4] revc_clock_leaf]
  set leaf_net [odb::dbNet_create $block revc_clock_leaf_net]
  $leaf_net setSigType CLOCK
  [$leaf_buffer findITerm X] connect $leaf_net
  set xs {}
  set ys {}
  foreach sink $leaf_sinks {
    lassign $sink inst pin
    [$inst findITerm $pin] connect $leaf_net
    lassign [location $inst] x y
    lappend xs $x
    lappend ys $y
  }
  put_at $leaf_buffer [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  lappend added revc_clock_leaf
  lappend gate_sinks [list $leaf_buffer A]
}
set clock_report [open $out/reports/clock_hang.tsv w]
puts $clock_report "pin\tnet\tnet_arrival_ns\tdelay_ns\tdistance_um\tloads"
foreach sink $gate_sinks {
  lassign $sink inst pin
  set delay [expr {$inst eq $leaf_buffer ? $buffer_delay : $gate_delay}]
  set here [location $inst]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net_name x y arrival
    if {abs($arrival + $delay - $target) > $arrival_tolerance} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [load_count $net] >= $max_fanout} {
      continue
    }
    set length [distance $here [list $x $y]]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $net $length $arrival]
    }
  }
  if {$best eq ""} {
    fail "no clk tree net with a free load and an arrival within $arrival_tolerance ns for [$inst getName]"
  }
  lassign $best net length arrival
  [$inst findITerm $pin] connect $net
  set driver [[driver_of $net] getInst]
  put_at $inst [location $driver]
  dict set estimate [$inst getName] [location $driver]
  lappend touched_nets [$net getName]
  puts $clock_report [format "%s/%s\t%s\t%.4f\t%.3f\t%.1f\t%d" [$inst getName] $pin [$net getName] $arrival $delay $length \
    [load_count $net]]
}
close $clock_report
foreach inst $new_cells {
  set gclk [$inst findITerm GCLK]
  if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
    [$gclk getNet] setSigType CLOCK
  }
}
puts "eco step 4: [llength $gate_sinks] clock pins hung, report in $out/reports/clock_hang.tsv"
write_db $out/4_clock.odb

# Step 5: stitch the new scan flip-flops into the clk chains
# Each chain takes the new flops nearest its link closest to them. A flop's
# scan input takes the net that fed the link's second flop, and that flop
# then takes the last new flop's Q.
set chains [dict create]
set handle [open $env(ECO_CHAINS)]
set header [gets $handle]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] chain clock position instance
  dict lappend chains $chain [list $clock $instance]
}
close $handle
set centre_x [expr {[tcl::mathop::+ {*}[lmap inst $new_flops {lindex [location $inst] 0}]] / [llength $new_flops]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap inst $new_flops {lindex [location $inst] 1}]] / [llength $new_flops]}]
set links {}
dict for {chain members} $chains {
  if {[lindex $members 0 0] ne "clk"} {
    continue
  }
  set best ""
  for {set index 1} {$index < [llength $members]} {incr index} {
    set inst [$block findInst [lindex $members $index 1]]
    if {$inst eq "NULL"} {
      fail "chain $chain names [lindex $members $index 1], which is not in the design"
    }
    set length [distance [location $inst] [list $centre_x $centre_y]]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $index $length]
    }
  }
  lappend links [list $chain [lindex $best 0] [lindex $best 1] [llength $members]]
}
set links [lrange [lsort -real -index 2 $links] 0 [expr {$chain_count - 1}]]
if {[llength $links] < $chain_count} {
  fail "only [llength $links] clk chains to stitch into"
}

# Share the flops out, nearest link first, within each chain's room
set room [dict create]
set link_place [dict create]
foreach link $links {
  lassign $link chain index length size
  set share [expr {([llength $new_flops] + $chain_count - 1) / $chain_count}]
  dict set room $chain [expr {min($share, $chain_limit - $size)}]
  dict set link_place $chain [location [$block findInst [lindex [dict get $chains $chain] $index 1]]]
}
set groups [dict create]
set order {}
foreach inst $new_flops {
  set lengths [lsort -real [lmap link $links {distance [location $inst] [dict get $link_place [lindex $link 0]]}]]
  lappend order [list $inst [expr {[lindex $lengths 1] - [lindex $lengths 0]}]]
}
foreach entry [lsort -real -decreasing -index 1 $order] {
  set inst [lindex $entry 0]
  set best ""
  foreach link $links {
    set chain [lindex $link 0]
    if {[dict get $room $chain] <= 0} {
      continue
    }
    set length [distance [location $inst] [dict get $link_place $chain]]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $chain $length]
    }
  }
  if {$best eq ""} {
    fail "no chain has room for [$inst getName]"
  }
  set chain [lindex $best 0]
  dict lappend groups $chain $inst
  dict incr room $chain -1
}

# Order each group as a path from its link and splice it in
set stitch_report [open $out/reports/scan_stitch.tsv w]
puts $stitch_report "chain\tlink_position\tflops_before\tflops_added\tflops_after\tlink_from\tlink_to"
foreach link $links {
  lassign $link chain index length size
  if {![dict exists $groups $chain]} {
    continue
  }
  set members [dict get $chains $chain]
  set from [$block findInst [lindex $members [expr {$index - 1}] 1]]
  set to [$block findInst [lindex $members $index 1]]
  set remaining [dict get $groups $chain]
  set path {}
  set here [location $from]
  while {[llength $remaining] > 0} {
    set best 0
    set best_length ""
    for {set at 0} {$at < [llength $remaining]} {incr at} {
      set length [distance $here [location [lindex $remaining $at]]]
      if {$best_length eq "" || $length < $best_length} {
        set best $at
        set best_length $length
      }
    }
    set next [lindex $remaining $best]
    lappend path $next
    set here [location $next]
    set remaining [lreplace $remaining $best $best]
  }
  set feed [pin_net $to SCD]
  foreach inst $path {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $feed
    lappend touched_nets [$feed getName]
    set feed [pin_net $inst Q]
  }
  [$to findITerm SCD] disconnect
  [$to findITerm SCD] connect $feed
  lappend touched_nets [$feed getName]
  set names [lmap inst $path {list clk [$inst getName]}]
  dict set chains $chain [concat [lrange $members 0 [expr {$index - 1}]] $names [lrange $members $index end]]
  puts $stitch_report [format "%s\t%d\t%d\t%d\t%d\t%s\t%s" $chain $index $size [llength $path] \
    [llength [dict get $chains $chain]] [$from getName] [$to getName]]
}
close $stitch_report
set handle [open $out/scan_chains.tsv w]
puts $handle $header
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach member [dict get $chains $chain] {
    puts $handle "$chain\t[lindex $member 0]\t$position\t[lindex $member 1]"
    incr position
  }
}
close $handle
puts "eco step 5: [llength $new_flops] flops stitched into [dict size $groups] chains, report in $out/reports/scan_stitch.tsv"
write_db $out/5_scan.odb

# Step 6: legalize the new cells and route the changed nets
# Every cell that revision B has is locked, so the placer moves only the new
# cells, and each then gets its own status back.
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    $inst setPlacementStatus [lindex [dict get $start_places $name] 0]
  }
}
set displacement 0.0
foreach inst [lmap name $added {$block findInst $name}] {
  if {[dict exists $estimate [$inst getName]]} {
    set displacement [expr {max($displacement, [distance [location $inst] [dict get $estimate [$inst getName]]])}]
  }
}
puts [format "eco step 6: legalized, largest move of a new cell %.1f um" $displacement]

foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched_nets [$net getName]
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
if {[catch {route_changed_nets $block $touched_nets $out} message]} {
  fail $message
}

# Count what the ECO touched
set moved 0
set removed 0
set resized 0
dict for {name status} $start_places {
  if {[[master_of [lindex $status 1]] getType] eq "CORE_SPACER"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex $status 1]} {
    incr resized
  } elseif {[$inst getLocation] ne [lindex $status 2] || [$inst getOrient] ne [lindex $status 3]} {
    incr moved
  }
}
puts [format "round 0: %d added, %d resized, %d moved, %d removed, %d nets rerouted" [llength $added] $resized $moved \
  $removed [llength $touched_nets]]

write_db $out/6_route.odb
write_db $out/round.odb
write_def $out/round.def
write_verilog $out/round.v
set handle [open $out/touched.tsv w]
foreach name $added {
  puts $handle "added\t$name"
}
close $handle
puts "eco: saved $out/round.odb"
