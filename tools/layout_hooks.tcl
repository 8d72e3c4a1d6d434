# Router hooks of the layout

# Repair design rules on the test ports' nets too
# The router's repair passes over the nets of ports that the constraints hold
# constant. -case_ports repairs them while the rest of the design keeps its
# case analysis. Lifting the case analysis, as flow/setup.tcl does without
# this hook, repairs more nets and gives another placement.
proc repair_with_test_ports {} {
  repair_design -case_ports
}
