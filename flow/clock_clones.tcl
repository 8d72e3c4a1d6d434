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

# Place each clone at the centre of its registers
# A clone's eight registers then lie within reach of its output without a
# buffer, so that its branch is one cell deeper than a plain register's.
foreach clone $clones {
  set xs {}
  set ys {}
  foreach iterm [[[$clone findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "cts: clone gate [$clone getName] drives no register"
  }
  set master [$clone getMaster]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  $clone setLocation $x $y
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
puts "cts: [llength $clones] clone gates placed at their registers and taken off clk"
