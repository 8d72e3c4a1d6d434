# Sign-off views and parasitics

set signoff_kit $::env(PDK_ROOT)/ihp-sg13g2
set signoff_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set signoff_srams {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Liberty of one corner, as sign-off reads it
# The standard cells come from the platform's copies (revision 0.1.3), whose
# clock buffer inputs have a single capacitance. The SRAMs have no view at
# -40 C, so their -55 C view stands in at the fast corner.
proc signoff_libraries {corner} {
  set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
  set files [list $::signoff_platform/lib/sg13g2_stdcell_$corner.lib]
  foreach master $::signoff_srams {
    lappend files $::signoff_kit/libs.ref/sg13g2_sram/lib/${master}_$sram_corner.lib
  }
  return $files
}

# Read the technology, cell and SRAM abstracts
proc read_signoff_lefs {} {
  read_lef $::signoff_platform/lef/sg13g2_tech.lef
  read_lef $::signoff_platform/lef/sg13g2_stdcell.lef
  foreach master $::signoff_srams {
    read_lef $::signoff_kit/libs.ref/sg13g2_sram/lef/$master.lef
  }
}

# Extract the loaded layout as sign-off does
# The kit's OpenRCX rules are nominal and hold no via resistance, so each cut
# layer gets the resistance that sign-off gives it, in ohms a cut. Sign-off
# takes the spread of the kit's other rule sets, 12% either way, as the
# maximum and minimum RC, and scales only the capacitance unit.
proc write_signoff_spef {nominal slow fast} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::signoff_kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $nominal

  # Scale the capacitance unit of the header
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  set header_end [string first "\n*NAME_MAP" $text]
  if {$header_end < 0} {
    set header_end [string first "\n*D_NET" $text]
  }
  set header [string range $text 0 $header_end]
  if {[regexp -all -line {^\*C_UNIT 1 PF$} $header] != 1 || [string first "\n*D_NET" $text] < 0} {
    error "$nominal has no routed net or no header line '*C_UNIT 1 PF'"
  }
  foreach {path scale} [list $slow 1.12 $fast 0.88] {
    regsub -line {^\*C_UNIT 1 PF$} $header "*C_UNIT $scale PF" scaled
    set handle [open $path w]
    puts -nonewline $handle $scaled
    puts -nonewline $handle [string range $text $header_end+1 end]
    close $handle
  }
}
