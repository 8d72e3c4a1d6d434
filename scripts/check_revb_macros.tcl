# Revision B macros at revision A's places

source [file join [file dirname [info script]] check_revb_def.tcl]

run_check check_revb_macros {revb macros} {START_DEF FINAL_DEF} 2 {
  set macros [compare_macros {*}$argv check_revb_macros "revb macros" "revision A"]
  return "$macros macros with revision A's masters, places and orientations"
}
