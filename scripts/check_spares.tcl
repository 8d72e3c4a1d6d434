# Spare cell check

set misses 0
proc pass {key message} {
  puts "PASS $key $message"
}
proc fail {key message} {
  global misses
  incr misses
  puts "FAIL $key $message"
}

foreach name {CHECK_DEF CHECK_STAGE CHECK_SETTINGS CHECK_CLUSTERS CHECK_AREA CHECK_REACH PDK_ROOT FLOW_HOME} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL check_spares could not run: environment variable $name is not set"
    exit 1
  }
}
set stage $env(CHECK_STAGE)
set prefix check_spares_$stage
lassign $env(CHECK_CLUSTERS) clusters_low clusters_high
lassign $env(CHECK_AREA) area_low area_high
set reach_limit $env(CHECK_REACH)

# Read the mix from the layout settings
foreach file [list $env(CHECK_SETTINGS) $env(CHECK_DEF)] {
  if {![file readable $file]} {
    puts "FAIL check_spares could not run: cannot read $file"
    exit 1
  }
}
if {![info exists env(LAYOUT_REFERENCE)]} {
  set env(LAYOUT_REFERENCE) ""
}
source $env(CHECK_SETTINGS)
foreach name {spare_mix spare_tie_fanout} {
  if {![info exists $name]} {
    puts "FAIL check_spares could not run: $env(CHECK_SETTINGS) gives no $name"
    exit 1
  }
}

# Read the layout
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {1024x32 512x32 256x64} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL check_spares could not run: no design in $env(CHECK_DEF)"
  exit 1
}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
puts "check_spares: $stage design $env(CHECK_DEF)"

proc kind {master_name} {
  regsub {^sg13g2_} $master_name {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

proc is_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Count the stated mix of one cluster
# Tie-low cells come from the data and select inputs at spare_tie_fanout a
# cell, and one tie-high cell holds the flop's reset.
set expected [dict create]
set low_inputs 0
foreach {master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    puts "FAIL check_spares could not run: the mix names $master_name, which the library lacks"
    exit 1
  }
  dict incr expected [kind $master_name] $count
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"
        && ![string match sg13g2_antenna* $master_name]
        && !([string match sg13g2_sdf* $master_name] && [$mterm getName] in {SCD SCE RESET_B})} {
      incr low_inputs $count
    }
  }
}
dict set expected tielo [expr {($low_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
dict set expected tiehi 1
set cluster_size [tcl::mathop::+ {*}[dict values $expected]]
set mix_text [join [lmap {kind count} $expected {format "%d %s" $count $kind}] ", "]

# Sort the spares into clusters
set clusters [dict create]
set cell_area 0.0
set spare_area 0.0
set core_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[regexp {^spare_([0-9]+)_([0-9]+)_} $name -> column row]} {
    dict lappend clusters ${column}_$row $inst
    set spare_area [expr {$spare_area + $area}]
  } elseif {[string match spare_* $name]} {
    fail ${prefix}_names "$name starts with spare_ and names no cluster"
  } else {
    lappend core_cells $inst
  }
}
set spare_count [tcl::mathop::+ 0 {*}[lmap {cluster members} $clusters {llength $members}]]
puts [format "info %s_count %d spares in %d clusters, %d cells a cluster stated (%s)" $prefix $spare_count \
  [dict size $clusters] $cluster_size $mix_text]

# Check the number of clusters
set count [dict size $clusters]
if {$count >= $clusters_low && $count <= $clusters_high} {
  pass ${prefix}_clusters "$count clusters ($clusters_low to $clusters_high)"
} else {
  fail ${prefix}_clusters "$count clusters, $clusters_low to $clusters_high stated"
}

# Check each cluster's mix
set wrong {}
dict for {cluster members} $clusters {
  set found [dict create]
  foreach inst $members {
    dict incr found [kind [[$inst getMaster] getName]]
  }
  foreach kind [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
    set want [expr {[dict exists $expected $kind] ? [dict get $expected $kind] : 0}]
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have != $want} {
      lappend wrong "spare_$cluster has $have $kind, $want stated"
    }
  }
}
if {[llength $wrong] == 0} {
  pass ${prefix}_mix "every cluster holds $mix_text"
} else {
  fail ${prefix}_mix "[llength $wrong] differences from the stated mix: [join [lrange $wrong 0 9] {; }]"
}

# Check the area share
set share [expr {100.0 * $spare_area / $cell_area}]
set area_message [format "%.0f um2 of spares, %.2f%% of %.0f um2 of cells (%.1f to %.1f%%)" \
  $spare_area $share $cell_area $area_low $area_high]
if {$share >= $area_low && $share <= $area_high} {
  pass ${prefix}_area $area_message
} else {
  fail ${prefix}_area $area_message
}

# Check the placement status
# DEF has no FIRM status and writes such cells as FIXED.
set loose {}
dict for {cluster members} $clusters {
  foreach inst $members {
    if {[$inst getPlacementStatus] ni {FIRM FIXED}} {
      lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
  }
}
if {[llength $loose] == 0} {
  pass ${prefix}_firm "all $spare_count spares fixed in place"
} else {
  fail ${prefix}_firm "[llength $loose] spares not fixed in place: [join [lrange $loose 0 9] {, }]"
}

# Measure the largest distance from a core cell to its nearest cluster
# A cluster stands at the mean of its cells' centres.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set cluster_points {}
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend cluster_points [list $cluster [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set farthest 0.0
set farthest_cell ""
set half_diagonal [expr {[info exists spare_pitch] ? $spare_pitch / sqrt(2.0) * $dbu : 0.0}]
set within 0
if {[llength $cluster_points] > 0} {
  foreach inst $core_cells {
    lassign [centre $inst] x y
    set nearest 1e18
    foreach point $cluster_points {
      lassign $point cluster cluster_x cluster_y
      set distance [expr {hypot($x - $cluster_x, $y - $cluster_y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest <= $half_diagonal} {
      incr within
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
  }
}
set farthest [expr {$farthest / $dbu}]
if {$half_diagonal > 0 && [llength $core_cells] > 0} {
  puts [format "info %s_reach_share %.1f%% of %d core cells within %.0f um of a cluster, half the grid's diagonal" \
    $prefix [expr {100.0 * $within / [llength $core_cells]}] [llength $core_cells] [expr {$half_diagonal / $dbu}]]
}
set farthest_at [expr {$farthest_cell eq "" ? {} : [lmap value [centre [$block findInst $farthest_cell]] {expr {round($value / $dbu)}}]}]
set reach_message [format "largest distance from a core cell to its nearest cluster %.1f um, at %s (%s um) (at most %.0f um)" \
  $farthest $farthest_cell [join $farthest_at ", "] $reach_limit]
if {[llength $cluster_points] > 0 && $farthest <= $reach_limit} {
  pass ${prefix}_reach $reach_message
} else {
  fail ${prefix}_reach $reach_message
}

# Follow a net back through buffers and inverters to a port
proc port_behind {net} {
  set inversions 0
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inversions]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![regexp {^sg13g2_(buf|clkbuf|dlygate)} $master]} {
      return {}
    }
    set net [[$cell findITerm A] getNet]
  }
  return {}
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# Read the spares that a metal change has taken into use
# Their pins are on functional nets, so only their presence and place count.
set used [dict create]
if {[info exists env(CHECK_USED)] && $env(CHECK_USED) ne ""} {
  if {![file readable $env(CHECK_USED)]} {
    puts "FAIL check_spares could not run: cannot read $env(CHECK_USED)"
    exit 1
  }
  set handle [open $env(CHECK_USED)]
  foreach line [split [read $handle] \n] {
    set name [lindex [split $line \t] 0]
    if {[string match spare_* $name]} {
      if {[$block findInst $name] eq "NULL"} {
        fail ${prefix}_used "$name is named as used and is not in the design"
      }
      dict set used $name 1
    }
  }
  close $handle
  puts "info ${prefix}_used [dict size $used] spares in use by a metal change, read from $env(CHECK_USED)"
}

# Check the ties, inputs and outputs of each cluster
set tie_faults {}
set input_faults {}
set output_faults {}
set most_loads 0
set chained_outputs 0
dict for {cluster members} $clusters {
  foreach inst $members {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[dict exists $used $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]

      # Tie outputs feed their own cluster alone, at most spare_tie_fanout inputs
      if {[string match sg13g2_tie* $master_name]} {
        if {$net eq "NULL"} {
          lappend tie_faults "$name drives nothing"
          continue
        }
        set loads 0
        foreach load [$net getITerms] {
          if {$load eq $iterm} {
            continue
          }
          incr loads
          if {![string match spare_${cluster}_* [[$load getInst] getName]]} {
            lappend tie_faults "$name drives [[$load getInst] getName]"
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend tie_faults "$name drives a port"
        }
        set most_loads [expr {max($most_loads, $loads)}]
        if {$loads > $spare_tie_fanout} {
          lappend tie_faults "$name drives $loads inputs"
        }
        continue
      }

      # The diode's pin stays open
      if {[string match sg13g2_antenna* $master_name]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend input_faults "$name/$pin is on net [$net getName]"
        }
        continue
      }

      # Outputs stay open, except the flop's Q, which feeds the chain
      if {[$mterm getIoType] eq "OUTPUT"} {
        set others {}
        if {$net ne "NULL"} {
          foreach load [$net getITerms] {
            if {$load ne $iterm} {
              lappend others $load
            }
          }
          if {[llength [$net getBTerms]] > 0} {
            lappend output_faults "$name/$pin drives a port"
          }
        }
        if {[is_flop $inst] && $pin eq "Q"} {
          foreach load $others {
            set load_master [[[$load getInst] getMaster] getName]
            if {!([string match sg13g2_sdf* $load_master] && [[$load getMTerm] getName] eq "SCD")
                && ![regexp {^sg13g2_(buf|dlygate)} $load_master]} {
              lappend output_faults "$name/Q drives [[$load getInst] getName]/[[$load getMTerm] getName]"
            }
          }
          if {[llength $others] > 0} {
            incr chained_outputs
          }
        } elseif {[llength $others] > 0} {
          lappend output_faults "$name/$pin drives [llength $others] inputs"
        }
        continue
      }

      # The flop's clock, scan enable and scan input join the tree and the chain
      if {[is_flop $inst] && $pin in {CLK SCE SCD}} {
        switch $pin {
          CLK {
            if {[port_behind $net] ne {clk 0}} {
              lappend input_faults "$name/CLK is not a sink of the clk tree"
            }
          }
          SCE {
            if {[lindex [port_behind $net] 0] ne "scan_en"} {
              lappend input_faults "$name/SCE is not on the scan_en tree"
            }
          }
          SCD {
            set driver [driver_of $net]
            if {($driver eq "NULL" && ($net eq "NULL" || [llength [$net getBTerms]] == 0))
                || ($driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]])} {
              lappend input_faults "$name/SCD is not on a chain"
            }
          }
        }
        continue
      }

      # Every other input sits on a tie cell of its own cluster
      set want [expr {[is_flop $inst] && $pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        lappend input_faults "$name/$pin is not tied"
      } elseif {[[$driver getMaster] getName] ne $want || ![string match spare_${cluster}_* [$driver getName]]} {
        lappend input_faults "$name/$pin is on [$driver getName], not on a [string range $want 7 end] cell of spare_$cluster"
      }
    }
  }
}

if {[llength $tie_faults] == 0} {
  pass ${prefix}_ties "every tie cell drives its own cluster alone, at most $most_loads inputs ($spare_tie_fanout)"
} else {
  fail ${prefix}_ties "[llength $tie_faults] faults: [join [lrange $tie_faults 0 9] {; }]"
}
if {[llength $input_faults] == 0} {
  pass ${prefix}_inputs "every spare input on a tie cell of its cluster, the flops' CLK on the clk tree, SCE on scan_en and SCD on a chain, diodes open"
} else {
  fail ${prefix}_inputs "[llength $input_faults] faults: [join [lrange $input_faults 0 9] {; }]"
}
if {[llength $output_faults] == 0} {
  pass ${prefix}_outputs "every spare output open but the flops' Q, of which $chained_outputs drive scan inputs alone"
} else {
  fail ${prefix}_outputs "[llength $output_faults] faults: [join [lrange $output_faults 0 9] {; }]"
}

# Count the spares near the sequencer's sample counter
set counter {}
foreach inst $core_cells {
  if {[regexp {^u_sequencer[./]sample_cycles} [string map {\\ {}} [$inst getName]]] && [is_flop $inst]} {
    lappend counter $inst
  }
}
if {[llength $counter] > 0} {
  set near [dict create]
  dict for {cluster members} $clusters {
    foreach inst $members {
      lassign [centre $inst] x y
      set close 0
      foreach register $counter {
        lassign [centre $register] register_x register_y
        if {hypot($x - $register_x, $y - $register_y) <= 350.0 * $dbu} {
          set close 1
          break
        }
      }
      if {$close} {
        dict incr near [kind [[$inst getMaster] getName]]
      }
    }
  }
  puts "info ${prefix}_sample_cycles spares within 350 um of the [llength $counter] sample_cycles registers:\
    [join [lmap {kind count} $near {format "%d %s" $count $kind}] {, }]"
}

if {$misses > 0} {
  puts "check_spares: $misses misses in $env(CHECK_DEF)"
  exit 1
}
puts "check_spares: PASS $env(CHECK_DEF)"
