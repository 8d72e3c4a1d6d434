# Revision B forecast

# Read one corner of the routed design
# Each corner is read in a session of its own, with the parasitics that
# sign-off extracted for it, so that no view mixes the corners' delays.
proc load_corner {} {
  global env
  foreach name {FORECAST_DB FORECAST_SDC FORECAST_SPEF FORECAST_CORNER PDK_ROOT FLOW_HOME} {
    if {![info exists env($name)] || $env($name) eq ""} {
      error "environment variable $name is not set"
    }
  }
  set corner $env(FORECAST_CORNER)
  switch $corner {
    slow {
      set cell_corner slow_1p08V_125C
      set sram_corner slow_1p08V_125C
    }
    fast {
      set cell_corner fast_1p32V_m40C
      set sram_corner fast_1p32V_m55C
    }
    default {
      error "FORECAST_CORNER must be slow or fast, not $corner"
    }
  }
  set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform_dir $env(FLOW_HOME)/platforms/ihp-sg13g2
  set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
  set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_corner}.lib]
  foreach master {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    lappend lefs $kit/sg13g2_sram/lef/$master.lef
    lappend libs $kit/sg13g2_sram/lib/${master}_${sram_corner}.lib
  }
  foreach file [concat $env(FORECAST_DB) $env(FORECAST_SDC) $env(FORECAST_SPEF) $lefs $libs] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  foreach lib $libs {
    read_liberty $lib
  }
  if {[file extension $env(FORECAST_DB)] eq ".odb"} {
    read_db $env(FORECAST_DB)
  } else {
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $env(FORECAST_DB)
  }
  if {[ord::get_db_block] eq "NULL"} {
    error "no design in $env(FORECAST_DB)"
  }
  set ::clock_tree_built 1
  read_sdc $env(FORECAST_SDC)
  read_spef $env(FORECAST_SPEF)
  puts "forecast: $corner corner of $env(FORECAST_DB) with [file tail $env(FORECAST_SPEF)]"
  return $corner
}

# Sort an endpoint into SRAM input, port path or other
proc path_class {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [[sta::find_pin [get_full_name $end]] instance]]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  return other
}

# Count the nets over the revision B transition limit
# Every net whose worst pin slew exceeds the limit counts once.
proc count_slow_nets {limit} {
  set block [ord::get_db_block]
  set over 0
  set worst 0.0
  set worst_net ""
  set checked 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net_slew 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [$iterm getName /]]
      if {[llength $pin] != 1} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $net_slew} {
        set net_slew $slew
      }
    }
    incr checked
    if {$net_slew > $limit} {
      incr over
    }
    if {$net_slew > $worst} {
      set worst $net_slew
      set worst_net [$net getName]
    }
  }
  if {$checked == 0} {
    error "no signal net was read"
  }
  puts [format "forecast_transition %d of %d nets over %.2f ns; worst %.3f ns on %s" \
    $over $checked $limit $worst $worst_net]
}

# Count the hold endpoints that a larger uncertainty would break
# Revision B raises the hold uncertainty from 0.04 to 0.06 ns, so every
# endpoint with less than the difference of slack today is listed by class.
proc count_hold_endpoints {margin report} {
  set counts [dict create sram 0 port 0 other 0]
  set handle [open $report w]
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $margin -sort_by_slack]
  foreach path_end $paths {
    set class [path_class $path_end]
    dict incr counts $class
    puts $handle [format "%-6s %8.4f  %s -> %s" $class [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $handle
  set worst_path [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
  if {$worst_path eq ""} {
    error "no hold path was found"
  }
  set worst [get_property $worst_path slack]
  puts [format "forecast_hold %d endpoints under %.3f ns of slack (SRAM inputs %d, port paths %d, others %d); worst %.4f ns" \
    [llength $paths] $margin [dict get $counts sram] [dict get $counts port] [dict get $counts other] $worst]
}

set corner [load_corner]
file mkdir $env(FORECAST_DIR)
if {$corner eq "slow"} {
  count_slow_nets 0.9
} else {
  count_hold_endpoints 0.020 $env(FORECAST_DIR)/hold_endpoints.txt
}
