# Layout metrics of the cells

source [file join [file dirname [info script]] check_report.tcl]

proc measure {} {
  global env

  # Check the inputs
  if {![info exists env(METRICS_DB)] || ![file readable $env(METRICS_DB)]} {
    error "METRICS_DB names no readable database"
  }

  # Read the routed design
  read_db $env(METRICS_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design in $env(METRICS_DB)"
  }
  puts "metrics: $env(METRICS_DB) holds [llength [$block getInsts]] instances and [llength [$block getNets]] nets"
  set dbu [$block getDbUnitsPerMicron]
  set routed 0
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr signal_nets
      if {[$net getWire] ne "NULL"} {
        incr routed
      }
    }
  }
  if {$routed < 0.99 * $signal_nets} {
    error "$env(METRICS_DB) is not routed: $routed of $signal_nets nets have wires"
  }
  puts "metrics: $env(METRICS_DB), $routed of $signal_nets nets routed"

  # Measure the utilization over the core less the keep-out
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set free_area [expr {$core_area - 180.0 * 180.0}]
  set cell_area 0.0
  set macro_area 0.0
  set hold_area 0.0
  set hold_cells 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]

    # Count hold repair's cells
    # Hold repair names its buffers hold<N> and may turn other buffers into
    # delay cells. Synthesis uses no delay cell, so every one comes from it.
    if {[regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
  if {$macros != 8 || $cell_area <= 0.0} {
    error "found $macros macros and [format %.0f $cell_area] um2 of cells"
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
  puts [format "info metrics_utilization %.1f%% of the core less the keep-out (%.0f um2 of cells, %.0f um2 of macros, %.0f um2 free)" \
    $utilization $cell_area $macro_area $free_area]

  # Judge the hold-buffer share
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  judge {$hold_share < 8.0} metrics_hold_buffer_share \
    [format "%.2f%% of standard-cell area in %d hold cells, %.0f um2 (under 8%%)" $hold_share $hold_cells $hold_area]
}

set start [clock seconds]
if {[catch measure message]} {
  puts "FAIL metrics could not run: $message"
  exit 1
}
puts "metrics: cells finished with $failures misses in [expr {[clock seconds] - $start}] s"
exit 0
