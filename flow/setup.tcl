# Layout setup

set design fofb_engine
set layout_dir $::env(LAYOUT_DIR)
set sdc_file $::env(LAYOUT_SDC)

set kit $::env(PDK_ROOT)/ihp-sg13g2
set cell_dir $kit/libs.ref/sg13g2_stdcell
set sram_dir $kit/libs.ref/sg13g2_sram

# Take a variant's settings
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

# Read the technology and cell views that sign-off reads
# The kit's own technology LEF names its TopMetal1 via rule differently, so a
# DEF written against it cannot be read by sign-off.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

set coef_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set orbit_master RM_IHPSG13_1P_512x32_c2_bm_bist
set state_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_masters [list $coef_master $orbit_master $state_master]

# Keep cells this far from a macro's pin edge, and from its other edges
set pin_halo 12.0
set side_halo 6.0

set_thread_count 4

# Read timing libraries by corner
# A variant may time with the views that sign-off reads, so that repair sees
# the same cell and SRAM tables as the check.
define_corners slow fast
if {[info exists timing_views] && $timing_views eq "signoff"} {
  source [file join [file dirname [info script]] signoff_views.tcl]
  foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    foreach file [signoff_libraries $name] {
      read_liberty -corner $corner $file
    }
  }
} else {
  read_liberty -corner slow $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
  }
}

# Load a stage and its constraints
proc load_stage {stage {constraints 1}} {
  global design layout_dir sdc_file tech_lef cell_lef sram_dir sram_masters
  if {$stage eq "netlist"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters {
      read_lef $sram_dir/lef/$master.lef
    }
    read_verilog $::env(LAYOUT_NETLIST)
    link_design $design
  } else {
    read_db $layout_dir/$stage.odb
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  }
  if {$constraints} {
    read_sdc $sdc_file
  }
  apply_layout_settings

  # Keep repair away from special cells
  # Clock gates are instantiated in the RTL and never added by repair. The
  # two-drive reset flop is left out as the kit's own flow does. OpenROAD
  # takes the list only once a design is loaded.
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
}

# Set wire parasitics and derates
# The per-layer figures are those of the kit's OpenROAD correlation. Metal1
# capacitance is a token positive value because the fit gave a negative one.
proc apply_layout_settings {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_layer_rc -via Via1 -resistance 2.0E-3
  set_layer_rc -via Via2 -resistance 2.0E-3
  set_layer_rc -via Via3 -resistance 2.0E-3
  set_layer_rc -via Via4 -resistance 2.0E-3
  set_layer_rc -via TopVia1 -resistance 0.4E-3
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04

  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# Repair design rules on the test ports' nets too
# The constraints hold scan_en and test_mode by case analysis, which keeps
# repair off their nets, so they leave it for the repair. A hook of the
# layout tool may replace this with its own way of reaching those nets.
proc repair_with_test_ports {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Take the layout tool's hooks
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Save a stage with a DEF for pictures and other tools
proc save_stage {stage} {
  global layout_dir
  write_db $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
  puts "saved $layout_dir/$stage.odb and $stage.def"
}

# Count the violations of a detailed-route report
# An empty report is a clean route, and text without a violation entry is
# not understood, so it stops the run.
proc router_violations {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set count [regexp -all -line {^violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "cannot read the violations in $report"
  }
  return $count
}

# Route in detail on eight threads and count what is left
# Signals may use Metal1 here, which global routing leaves to the cell pins.
proc route_in_detail {report} {
  set_thread_count 8
  set_routing_layers -signal Metal1-Metal5
  detailed_route -output_drc $report -verbose 1
  set_thread_count 4
  return [router_violations $report]
}
