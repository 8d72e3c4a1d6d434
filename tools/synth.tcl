# Synthesis of fofb_engine

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lsearch -all -inline -not [lrange $argv 2 end] --*]
set by_unit [expr {"--units" in $argv}]
# The top is the block, or a unit synthesized on its own for an ECO
set top fofb_engine
if {[info exists env(SYNTH_TOP)] && $env(SYNTH_TOP) ne ""} {
    set top $env(SYNTH_TOP)
}

set_thread_count 4

# Read the slow corner, cells first since the first library sets the units
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_1024x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layers, or the wire estimate falls back to the library's wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar clock gates, delay cells and the kit's special cells from mapping
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_antennanp
}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Take the design file's defines, which select a variant of the RTL
set define_options {}
if {[info exists env(RTL_DEFINES)]} {
    foreach name $env(RTL_DEFINES) {
        lappend define_options -define $name
    }
}
puts "defines: [expr {[llength $define_options] ? [lmap {flag name} $define_options {set name}] : {none}}]"

read_rtl -top $top {*}$define_options {*}$rtl_files

# Group the cells by module for the counts by unit. Kept modules name their
# registers with a slash, so give synthesis a copy of the constraints in that form.
if {$by_unit} {
    set_keep_hierarchy -all -across
    set source [open $sdc_file]
    set text {}
    foreach line [split [read $source] "\n"] {
        set at [string first get_cells $line]
        if {$at >= 0} {
            set line [string range $line 0 $at-1][string map {. /} [string range $line $at end]]
        }
        lappend text $line
    }
    close $source
    set text [join $text "\n"]
    set sdc_file $out_dir/by_unit.sdc
    set copy [open $sdc_file w]
    puts -nonewline $copy $text
    close $copy
}

read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates, including any whose enable is constant
set gates {}
foreach cell [get_cells -hierarchical *] {
    set library_cell [get_property $cell liberty_cell]
    if {$library_cell ne "" && [get_name $library_cell] eq "sg13g2_slgcp_1"} {
        lappend gates $cell
    }
}
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

if {$by_unit} {
    synthesize
} else {
    synthesize -stages $out_dir/stages
}

# Reports and netlist
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 50 -format end > $out_dir/endpoints.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
write_netlist -flat -paths $out_dir/$top.v
