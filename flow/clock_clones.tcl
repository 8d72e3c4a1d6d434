# Clone gates off the tree

# Find the clone gates
set clones {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [regexp $clock_branch_clones [$inst getName]]} {
    lappend clones $inst
  }
}
if {[llength $clones] == 0} {
  error "cts: no clock gate matches $clock_branch_clones"
}

# Place each clone at the centre of its registers, behind a buffer
# The kit's one clock gate drives eight registers with 0.16 to 0.36 ns of
# transition at the typical corner, over sign-off's 0.15 ns for a clock pin,
# so a buffer beside the clone drives them.
set clone_buffer_master [$db findMaster $clone_buffer]
foreach clone $clones {
  set gated_net [[$clone findITerm GCLK] getNet]
  set registers [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $registers] == 0} {
    error "cts: clone gate [$clone getName] drives no register"
  }
  set xs [lmap iterm $registers {set box [[$iterm getInst] getBBox]; expr {([$box xMin] + [$box xMax]) / 2}}]
  set ys [lmap iterm $registers {set box [[$iterm getInst] getBBox]; expr {([$box yMin] + [$box yMax]) / 2}}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set name [string map {. _ [ _ ] _ \\ {}} [$clone getName]]_drive
  set buffer [drive_through_buffer $clone_buffer_master $name $gated_net $registers]
  $buffer setLocation [expr {$x - [$clone_buffer_master getWidth] / 2}] [expr {$y - [$clone_buffer_master getHeight] / 2}]
  set region [$clone getRegion]
  if {$region ne "NULL"} {
    $region addInst $buffer
  }
  $clone setLocation [expr {$x - [[$clone getMaster] getWidth]}] [expr {$y - [[$clone getMaster] getHeight] / 2}]
}
detailed_placement

# Take the clones off clk
foreach clone $clones {
  set clock_pin [$clone findITerm CLK]
  if {[$clock_pin getNet] ne $clock_port_net} {
    error "cts: clone gate [$clone getName] is not clocked straight from port clk"
  }
  $clock_pin disconnect
}
puts "cts: [llength $clones] clone gates placed at their registers, each behind a $clone_buffer, and taken off clk"
