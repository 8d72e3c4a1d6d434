# Revision B parasitics

foreach name {EXTRACT_DEF EXTRACT_DIR PDK_ROOT FLOW_HOME} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL extract: environment variable $name is not set"
    exit 1
  }
}
set out $env(EXTRACT_DIR)

# Load the routed design
set platform_dir $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $sram_dir/lef/$master.lef
}
read_def $env(EXTRACT_DEF)

# Extract as sign-off does
# The kit's OpenRCX rules are nominal and hold no via resistance, so each cut
# layer gets the resistance that sign-off's extraction gives it, in ohms a cut.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out/nominal.spef

# Derive the corners by capacitance
# Sign-off takes the spread of the kit's other rule sets, 12% either way, as
# the maximum and minimum RC, and leaves resistance nominal.
set handle [open $out/nominal.spef]
set text [read $handle]
close $handle
if {[string first "*C_UNIT 1 PF" $text] < 0 || [string first "*D_NET" $text] < 0} {
  puts "FAIL extract: $out/nominal.spef has no routed net or another capacitance unit"
  exit 1
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set handle [open $out/$corner.spef w]
  puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $handle
}
puts "extract: wrote $out/nominal.spef, slow.spef and fast.spef"
