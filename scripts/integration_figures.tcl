# Integration figures

# Check the inputs
foreach name {INTEGRATION_DEF INTEGRATION_SPEF INTEGRATION_SDC INTEGRATION_CORNER INTEGRATION_VIEWS INTEGRATION_OUT PDK_ROOT FLOW_HOME} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL integration: environment variable $name is not set"
    exit 1
  }
}
set corner $env(INTEGRATION_CORNER)
set out $env(INTEGRATION_OUT)/$corner
file mkdir $out

# Pick the corner's views
# These are the files that sign-off times with: the platform's standard-cell
# Liberty, the kit's SRAM views, and sign-off's mended copy of the 256x64 view.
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
    puts "FAIL integration: INTEGRATION_CORNER must be slow or fast, not $corner"
    exit 1
  }
}
set platform_dir $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set libs [list $platform_dir/lib/sg13g2_stdcell_${cell_corner}.lib \
  $sram_dir/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_${sram_corner}.lib \
  $env(INTEGRATION_VIEWS)/RM_IHPSG13_1P_256x64_c2_bm_bist_${sram_corner}.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_${sram_corner}.lib]
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
  lappend lefs $sram_dir/lef/$master.lef
}
foreach file [concat $libs $lefs $env(INTEGRATION_DEF) $env(INTEGRATION_SPEF) $env(INTEGRATION_SDC)] {
  if {![file readable $file]} {
    puts "FAIL integration: cannot read $file"
    exit 1
  }
}

# Load the routed design
foreach lib $libs {
  read_liberty $lib
}
foreach lef $lefs {
  read_lef $lef
}
read_def $env(INTEGRATION_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "integration: $corner corner of $env(INTEGRATION_DEF)"

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Read parasitics and constraints as sign-off does
# The SDC asks for clock arrivals, so the parasitics are read before it, and
# again after it so that its port loads reach every reduced net model.
read_spef $env(INTEGRATION_SPEF)
set ::clock_tree_built 1
read_sdc $env(INTEGRATION_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $env(INTEGRATION_SPEF)
set_cmd_units -time ns -capacitance fF
puts [format "integration timing %s setup %.4f ns hold %.4f ns" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# List the pins by edge
set die [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]
puts [format "integration outline die %.2f x %.2f um" [um $die_x] [um $die_y]]
set core [$block getCoreArea]
puts [format "integration outline core (%.2f, %.2f) to (%.2f, %.2f) um" \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

proc edge_of {box} {
  global die_x die_y
  if {[$box xMin] == 0} { return west }
  if {[$box xMax] == $die_x} { return east }
  if {[$box yMin] == 0} { return south }
  if {[$box yMax] == $die_y} { return north }
  return inside
}

set handle [open $out/pins.tsv w]
puts $handle "pin\tdirection\tedge\tlayer\tx_um\ty_um"
set signal_pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    puts "FAIL integration: pin [$bterm getName] has other than one shape"
    exit 1
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set edge [edge_of $box]
  if {$edge eq "inside"} {
    puts "FAIL integration: pin [$bterm getName] is not on an edge"
    exit 1
  }
  puts $handle [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" [$bterm getName] [string tolower [$bterm getIoType]] $edge \
    [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  incr signal_pins
}
close $handle
puts "integration pins $signal_pins signal pins in $out/pins.tsv"

# Summarize the pins by group
set groups {
  bpm {^bpm_}
  setpoint {^setpoint_}
  ahb {^h(sel|addr|trans|write|size|burst|prot|wdata|ready|readyout|resp|rdata)}
  hclk {^hclk$}
  hresetn {^hresetn$}
  clk {^clk$}
  rst_n {^rst_n$}
  sample_tick {^sample_tick$}
  test {^(scan_en|test_mode)$}
  scan_in {^scan_in}
  scan_out {^scan_out}
}
set handle [open $out/pins.tsv]
gets $handle
set grouped 0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name direction edge layer x y
  set found ""
  dict for {group pattern} $groups {
    if {[regexp $pattern $name]} {
      set found $group
      break
    }
  }
  if {$found eq ""} {
    puts "FAIL integration: pin $name is in no group"
    exit 1
  }
  incr grouped
  lappend group_edges($found) $edge
  lappend group_layers($found) $layer
  lappend group_along($found) [expr {$edge in {west east} ? $y : $x}]
}
close $handle
dict for {group pattern} $groups {
  if {![info exists group_edges($group)]} {
    puts "FAIL integration: no pin in group $group"
    exit 1
  }
  set along [lsort -real $group_along($group)]
  puts [format "integration pins %-12s %3d on %s, %s, from %.2f to %.2f um" $group [llength $along] \
    [join [lsort -unique $group_edges($group)] /] [join [lsort -unique $group_layers($group)] /] \
    [lindex $along 0] [lindex $along end]]
}

# Measure the supply straps
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes 0
  set centres {}
  set widths {}
  set tops {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shapes
      lappend layers [[$box getTechLayer] getName]
      if {[$box yMax] - [$box yMin] > 100 * $dbu} {
        lappend centres [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend widths [um [expr {[$box xMax] - [$box xMin]}]]
        lappend tops [format "%.2f-%.2f" [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
  set centres [lsort -real $centres]
  set pitches {}
  for {set index 1} {$index < [llength $centres]} {incr index} {
    lappend pitches [format %.2f [expr {[lindex $centres $index] - [lindex $centres $index-1]}]]
  }
  set spans {}
  foreach span [lsort -unique $tops] {
    lappend spans "[llength [lsearch -all $tops $span]] at y $span"
  }
  puts [format "integration supply %s %d pin shapes on %s; %d straps %s um wide, pitch %s um, centres %.2f to %.2f um; %s" \
    [$bterm getName] $shapes [join [lsort -unique $layers] /] [llength $centres] [join [lsort -unique $widths] /] \
    [join [lsort -unique $pitches] /] [lindex $centres 0] [lindex $centres end] [join $spans ", "]]
}

# Find the keep-out
# It is the one region that every routing layer up to TopMetal1 obstructs.
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend obstructed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [[$box getTechLayer] getName]
}
set regions [lsort -unique [dict keys $obstructed]]
if {[llength $regions] != 1} {
  puts "FAIL integration: expected one obstructed region, found [llength $regions]"
  exit 1
}
lassign [lindex $regions 0] keep_x1 keep_y1 keep_x2 keep_y2
set keep_layers [lsort -unique [lmap {region layer} $obstructed {set layer}]]
puts [format "integration keepout (%.2f, %.2f) to (%.2f, %.2f) um, obstructed on %s" \
  [um $keep_x1] [um $keep_y1] [um $keep_x2] [um $keep_y2] [join $keep_layers /]]

# Count what lies in the keep-out
proc inside_keepout {x1 y1 x2 y2} {
  global keep_x1 keep_y1 keep_x2 keep_y2
  return [expr {$x2 > $keep_x1 && $x1 < $keep_x2 && $y2 > $keep_y1 && $y1 < $keep_y2}]
}
set cells_in 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr cells_in
  }
}
set wires_in 0
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[inside_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        incr wires_in
      }
    }
  }
}
set straps_in 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[inside_keepout [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
        incr straps_in
      }
    }
  }
}
set pins_in 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr pins_in
      }
    }
  }
}
puts "integration keepout holds $cells_in cells, $wires_in signal wire shapes, $straps_in supply shapes, $pins_in pin shapes"

# Read a pin's clock arrival, midway between early and late
# The SDC derates clock paths by 5% either way, so the midpoint is the
# insertion delay without derates.
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_macro {pin} {
  return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

# Measure the insertion delay of each clock port
set handle [open $out/clock_arrivals.tsv w]
puts $handle "clock\tpin\tarrival_ns"
foreach clock {clk hclk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[is_macro $pin]} {
      continue
    }
    set arrival [clock_arrival $pin]
    lappend arrivals $arrival
    puts $handle [format "%s\t%s\t%.4f" $clock [get_full_name $pin] $arrival]
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL integration: no register on $clock"
    exit 1
  }
  set sorted [lsort -real $arrivals]
  set register_mean($clock) [mean $arrivals]
  puts [format "integration clock %s %s %d registers, insertion %.3f to %.3f ns, mean %.3f ns" $clock $corner \
    [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] $register_mean($clock)]
  sta::redirect_string_begin
  report_net -digits 2 $clock
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
    puts "FAIL integration: cannot read the load of port $clock in: $report"
    exit 1
  }
  if {$high eq ""} {
    set high $low
  }
  puts [format "integration clock_port %s %s load %s to %s fF" $clock $corner $low $high]
}
close $handle

# Find the reference pins of the port budgets
foreach clock {clk hclk} {
  set reference [at_mean_arrival $clock]
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} {
    puts "FAIL integration: no reference pin for $clock"
    exit 1
  }
  set pin [lindex $reference $at+1]
  puts [format "integration budget_reference %s %s %s at %.3f ns" $clock $corner [get_full_name $pin] [clock_arrival $pin]]
}

# Measure the slack left on each port budget
proc worst_port_slack {ports side kind} {
  set option [expr {$kind eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set port_groups {
  bpm_in input {bpm_valid bpm_data*}
  bpm_ready output {bpm_ready}
  sample_tick input {sample_tick}
  setpoint_ready input {setpoint_ready}
  setpoint_out output {setpoint_valid setpoint_data*}
  ahb_in input {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}
  ahb_out output {hreadyout hresp hrdata*}
  scan_in_clk input {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  scan_out_clk output {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  scan_in_hclk input {scan_in[7]}
  scan_out_hclk output {scan_out[7]}
  rst_n input {rst_n}
  hresetn input {hresetn}
}
foreach {group kind names} $port_groups {
  set ports [get_ports $names]
  set setup [worst_port_slack $ports max $kind]
  set hold [worst_port_slack $ports min $kind]
  set text [lmap value [list $setup $hold] {expr {$value eq "" ? "untimed" : [format "%.3f ns" $value]}}]
  puts [format "integration port_slack %s %-14s %3d ports, setup %s, hold %s" $corner $group [llength $ports] {*}$text]
}

# Measure the SRAM clock advance
# The registers around an SRAM launch the worst hold path into each of its
# inputs or capture a path from its clock pin, whatever logic lies between.
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
if {[llength $srams] != 8} {
  puts "FAIL integration: found [llength $srams] SRAMs, not 8"
  exit 1
}
set handle [open $out/sram_clocks.tsv w]
puts $handle "sram\tclock_pin_ns\tregisters\tregister_mean_ns\tahead_ns"
set sram_arrivals {}
set around_all {}
foreach sram $srams {
  set clock_pin [get_pins -of_objects $sram -filter "name == A_CLK"]
  set ends {}
  foreach path [find_timing_paths -to [get_pins -of_objects $sram -filter "direction == input"] \
                  -path_delay min -group_path_count 10000 -endpoint_path_count 1] {
    lappend ends [get_property $path startpoint]
  }
  foreach path [find_timing_paths -from $clock_pin -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  set around {}
  foreach end $ends {
    if {[get_property $end is_port]} {
      continue
    }
    set register_clock [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "name == CLK"]
    if {[llength $register_clock] == 1} {
      lappend around [get_full_name $register_clock]
    }
  }
  set around [lsort -unique $around]
  if {[llength $around] == 0} {
    puts "FAIL integration: no register around [get_full_name $sram]"
    exit 1
  }
  set arrival [clock_arrival $clock_pin]
  set around_mean [mean [lmap name $around {clock_arrival [get_pins $name]}]]
  lappend sram_arrivals $arrival
  lappend around_all {*}$around
  puts $handle [format "%s\t%.4f\t%d\t%.4f\t%.4f" [get_full_name $sram] $arrival [llength $around] $around_mean \
    [expr {$around_mean - $arrival}]]
}
close $handle
set around_all [lsort -unique $around_all]
set around_mean [mean [lmap name $around_all {clock_arrival [get_pins $name]}]]
set sorted [lsort -real $sram_arrivals]
puts [format "integration sram_clock %s 8 SRAM clock pins at %.3f to %.3f ns, %.3f ns ahead of their %d registers, %.3f ns ahead of the clk mean" \
  $corner [lindex $sorted 0] [lindex $sorted end] [expr {$around_mean - [mean $sram_arrivals]}] [llength $around_all] \
  [expr {$register_mean(clk) - [mean $sram_arrivals]}]]

# Count the top metals and the fill in the GDS
# KLayout reads the GDS, so this step writes a short script for it. Datatype
# 22 is the kit's fill on every metal.
if {[info exists env(INTEGRATION_GDS)] && $env(INTEGRATION_GDS) ne ""} {
  if {![file readable $env(INTEGRATION_GDS)]} {
    puts "FAIL integration: cannot read $env(INTEGRATION_GDS)"
    exit 1
  }
  set handle [open $out/gds_layers.py w]
  puts $handle {layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
fill = 0
for info in layout.layer_infos():
    count = sum(1 for _ in top.begin_shapes_rec(layout.layer(info)).each())
    if info.datatype == 22:
        fill += count
    if info.layer in (126, 134):
        print("layer %d/%d %d" % (info.layer, info.datatype, count))
print("fill %d" % fill)}
  close $handle
  puts "integration: counting GDS layers of $env(INTEGRATION_GDS)"
  if {[catch {exec timeout 900 klayout -b -r $out/gds_layers.py -rd gds=$env(INTEGRATION_GDS)} counts]} {
    puts "FAIL integration: KLayout failed on $env(INTEGRATION_GDS): $counts"
    exit 1
  }
  if {![regexp -line {^fill ([0-9]+)$} $counts -> fill_shapes]} {
    puts "FAIL integration: cannot read the layer counts: $counts"
    exit 1
  }
  foreach {name layer} {TopMetal1 126 TopMetal2 134} {
    set shapes 0
    foreach {line datatype count} [regexp -all -inline -line "^layer $layer/(\[0-9\]+) (\[0-9\]+)$" $counts] {
      incr shapes $count
    }
    puts "integration gds $name $shapes shapes"
  }
  puts "integration gds fill $fill_shapes shapes"
}

puts "integration: figures of the $corner corner in $out"
