# Patched RTL with the setpoint count out of reset

# The count keeps its value in reset, so it and setpoint_valid stay unknown
if {[llength $argv] != 3} {
  puts "FAIL: usage: tclsh open_reset_rtl.tcl DESIGN_FILE RTL_DIR OUT_DIR"
  exit 1
}
lassign $argv design_file rtl_dir out_dir
file mkdir $out_dir/rtl
foreach file [glob -nocomplain $rtl_dir/*.sv] {
  file copy -force $file $out_dir/rtl
}

# Leave the count as it is in reset
set source $out_dir/rtl/fofb_setpoint_output.sv
if {![file exists $source]} {
  puts "FAIL: no fofb_setpoint_output.sv in $rtl_dir"
  exit 1
}
set handle [open $source]
set text [read $handle]
close $handle
if {[regsub {(if \(!rst_n\) begin\s+count <= )'0;} $text {\1count;} text] != 1} {
  puts "FAIL: no reset of count in $source"
  exit 1
}
set handle [open $source w]
puts -nonewline $handle $text
close $handle

# Point a copy of the design file at the copies
set handle [open $design_file]
set text [read $handle]
close $handle
set count [regsub -all "\"[string trimright $rtl_dir /]/" $text "\"[string trimright $out_dir /]/rtl/" text]
if {$count == 0} {
  puts "FAIL: $design_file lists no file of $rtl_dir"
  exit 1
}
set handle [open $out_dir/design.json w]
puts -nonewline $handle $text
close $handle
puts "bad case: count of u_setpoint_output kept in reset, $count files of $out_dir/design.json in $out_dir/rtl"
