# Revision C instance budget

source [file join [file dirname [info script]] check_revb_def.tcl]

# Budget of 3% of revision A's 36,558 instances less fill
set budget 1096

proc count_touched {start_file final_file} {
  global budget
  set start [read_def_components $start_file]
  set final [read_def_components $final_file]
  puts "revc budget: [dict get $start count] components in $start_file, [dict get $final count] in $final_file"
  if {[dict get $start design] ne [dict get $final design]} {
    error "$final_file holds [dict get $final design], not [dict get $start design]"
  }
  set before [dict get $start insts]
  set after [dict get $final insts]

  # Count revision B's instances without fill
  lassign [start_counts $start_file $before] counted fill macros
  puts "info check_revc_budget_start $counted instances besides fill in revision B ($macros macros, $fill fill cells left out)"

  # Sort every changed instance into one class and report each class
  set touched [sort_touched $before $after]
  set total [report_touched check_revc_budget $touched $after]

  # Sort the added instances by name: the unit's, the ECO's and others
  set added_groups [dict create u_bpm_mask. 0 revc_ 0 other 0]
  set unnamed {}
  foreach name [dict get $touched added] {
    if {[string match u_bpm_mask.* $name]} {
      dict incr added_groups u_bpm_mask.
    } elseif {[string match revc_* $name]} {
      dict incr added_groups revc_
    } else {
      dict incr added_groups other
      lappend unnamed $name
    }
  }
  if {[llength [dict get $touched added]] > 0} {
    set message "[dict get $added_groups u_bpm_mask.] named u_bpm_mask.*, [dict get $added_groups revc_] named revc_*, [dict get $added_groups other] otherwise"
    if {[dict get $added_groups other] > 0} {
      append message " ([some_names [lsort $unnamed]])"
    }
    puts "info check_revc_budget_added_names $message"
  }

  # Judge the total against 3% of revision A's instances
  judge {$total <= $budget} check_revc_budget_total \
    "[count_of $total "touched instance"] against a budget of $budget (3% of revision A's 36558)"

  # Judge the macros and the clock tree
  # A clock-tree cell of revision B is one that read_def_components finds on
  # its clock nets. New clock-tree cells count as added and are allowed.
  set start_clock [dict get $start clock_cells]
  set final_clock [dict get $final clock_cells]
  set added_clock {}
  foreach name [dict get $touched added] {
    if {[dict exists $final_clock $name]} {
      lappend added_clock $name
    }
  }
  puts "info check_revc_budget_clock_tree [dict size $start_clock] clock-tree cells on [dict get $start clock_nets] clock nets in revision B, [dict size $final_clock] on [dict get $final clock_nets] in revision C"
  set message [count_of [llength $added_clock] "added clock-tree cell"]
  if {[llength $added_clock] > 0} {
    append message " ([some_names [lsort $added_clock]])"
  }
  puts "info check_revc_budget_clock_added $message"
  set macro_hits [touched_macros $touched $before $after]
  set clock_hits [touched_in $touched {resized moved removed} $start_clock]
  judge {[llength $macro_hits] == 0} check_revc_budget_macros \
    "[count_of [llength $macro_hits] "touched macro"][expr {[llength $macro_hits] ? ": [some_names $macro_hits]" : ""}]"
  judge {[llength $clock_hits] == 0} check_revc_budget_clock_tree \
    "[count_of [llength $clock_hits] "removed, resized or moved clock-tree cell"] of revision B's [dict size $start_clock][expr {[llength $clock_hits] ? ": [some_names $clock_hits]" : ""}]"
  return [list $total [llength $added_clock]]
}

run_check check_revc_budget {revc budget} {START_DEF FINAL_DEF} 2 {
  lassign [count_touched {*}$argv] total added_clock
  return "$total of $budget touched instances, $added_clock of them added clock-tree cells, no macro and no clock-tree cell of revision B among them"
}
