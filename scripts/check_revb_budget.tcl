# Revision B instance budget

source [file join [file dirname [info script]] check_revb_def.tcl]

proc count_touched {start_file final_file} {
  set start [read_def_components $start_file]
  set final [read_def_components $final_file]
  puts "revb budget: [dict get $start count] components in $start_file, [dict get $final count] in $final_file"
  if {[dict get $start design] ne [dict get $final design]} {
    error "$final_file holds [dict get $final design], not [dict get $start design]"
  }
  set before [dict get $start insts]
  set after [dict get $final insts]

  # Count revision A's instances without fill
  lassign [start_counts $start_file $before] counted fill macros
  set budget [expr {int(floor(0.03 * $counted))}]
  puts "info check_revb_budget_start $counted instances besides fill ($macros macros, $fill fill cells left out)"

  # Sort every changed instance into one class and report each class
  set touched [sort_touched $before $after]
  set total [report_touched check_revb_budget $touched $after]

  # Judge the total against 3% of revision A's instances
  judge {$total <= $budget} check_revb_budget_total \
    "[count_of $total "touched instance"] against a budget of $budget (3% of $counted)"

  # Judge the macros and the clock tree
  set start_clock [dict get $start clock_cells]
  set final_clock [dict get $final clock_cells]
  puts "info check_revb_budget_clock_tree [dict size $start_clock] clock-tree cells on [dict get $start clock_nets] clock nets in revision A, [dict size $final_clock] on [dict get $final clock_nets] in revision B"
  set macro_hits [touched_macros $touched $before $after]
  set clock_hits [touched_in $touched {added resized moved removed} $start_clock $final_clock]
  judge {[llength $macro_hits] == 0} check_revb_budget_macros \
    "[count_of [llength $macro_hits] "touched macro"][expr {[llength $macro_hits] ? ": [some_names $macro_hits]" : ""}]"
  judge {[llength $clock_hits] == 0} check_revb_budget_clock_tree \
    "[count_of [llength $clock_hits] "touched clock-tree cell"][expr {[llength $clock_hits] ? ": [some_names $clock_hits]" : ""}]"
  return [list $total $budget]
}

run_check check_revb_budget {revb budget} {START_DEF FINAL_DEF} 2 {
  lassign [count_touched {*}$argv] total budget
  return "$total of $budget touched instances, no macro or clock-tree cell among them"
}
