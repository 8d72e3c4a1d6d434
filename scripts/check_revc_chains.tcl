# Revision C scan chains

source [file join [file dirname [info script]] check_revb_def.tcl]

set max_length 943
set min_new_chains 4

# Read the chain table
# Returns, for each chain, its clock and its instances in order. The table
# escapes brackets as DEF does, so the names are kept without backslashes.
proc read_chains {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set handle [open $file]
  gets $handle header
  if {$header ne "chain\tclock\tposition\tinstance"} {
    close $handle
    error "$file has no chain table header"
  }
  set chains [dict create]
  set number 1
  while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
      close $handle
      error "$file line $number: cannot read '$line'"
    }
    lassign $fields chain clock position instance
    if {![string is integer -strict $chain] || ![string is integer -strict $position] || $clock eq "" || $instance eq ""} {
      close $handle
      error "$file line $number: cannot read '$line'"
    }
    if {![dict exists $chains $chain]} {
      dict set chains $chain [dict create clock $clock instances {}]
    }
    if {[dict get $chains $chain clock] ne $clock} {
      close $handle
      error "$file line $number: chain $chain on $clock, earlier on [dict get $chains $chain clock]"
    }
    set length [llength [dict get $chains $chain instances]]
    if {$position != $length} {
      close $handle
      error "$file line $number: chain $chain skips from position [expr {$length - 1}] to $position"
    }
    set members [dict get $chains $chain instances]
    dict set chains $chain instances {}
    lappend members [string map {\\ {}} $instance]
    dict set chains $chain instances $members
  }
  close $handle
  if {[dict size $chains] == 0} {
    error "$file lists no chain"
  }
  return $chains
}

# Read the flip-flops of a netlist, with their cells
proc read_flops {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set flops [dict create]
  foreach {match cell name} [regexp -all -inline -line {^\s*(sg13g2_s?df\w+)\s+\\?(\S+)\s*\(} $text] {
    dict set flops $name $cell
  }
  if {[dict size $flops] == 0} {
    error "$file holds no flip-flop"
  }
  return $flops
}

proc check_chains {chain_file netlist} {
  global max_length min_new_chains
  set chains [read_chains $chain_file]
  set flops [read_flops $netlist]

  # List the chains
  set listed 0
  set lengths {}
  dict for {chain fields} $chains {
    set length [llength [dict get $fields instances]]
    incr listed $length
    lappend lengths "$chain [dict get $fields clock] $length"
  }
  puts "info check_revc_chains_lengths [dict size $chains] chains of $listed flip-flops: [join $lengths {, }]"

  # Judge the length of each clk chain
  set long {}
  set longest 0
  dict for {chain fields} $chains {
    set length [llength [dict get $fields instances]]
    if {[dict get $fields clock] ne "clk"} {
      continue
    }
    if {$length > $longest} {
      set longest $length
    }
    if {$length > $max_length} {
      lappend long "chain $chain with $length"
    }
  }
  if {$longest == 0} {
    error "$chain_file lists no clk chain"
  }
  judge {[llength $long] == 0} check_revc_chains_length \
    "longest clk chain $longest flip-flops (at most $max_length)[expr {[llength $long] ? ": [join $long {, }]" : ""}]"

  # Place every flip-flop of the netlist on its chains
  set places [dict create]
  set strangers {}
  dict for {chain fields} $chains {
    foreach instance [dict get $fields instances] {
      dict lappend places $instance $chain
      if {![dict exists $flops $instance]} {
        lappend strangers "$instance on chain $chain"
      }
    }
  }
  set unchained {}
  set doubled {}
  dict for {name cell} $flops {
    if {![dict exists $places $name]} {
      lappend unchained "$name ($cell)"
    } elseif {[llength [dict get $places $name]] > 1} {
      lappend doubled "$name on chains [join [dict get $places $name] {, }]"
    }
  }
  set message "[dict size $flops] flip-flops in [file tail $netlist], $listed places on the chains"
  if {[llength $unchained] > 0} {
    append message ", [llength $unchained] on no chain: [some_names $unchained]"
  }
  if {[llength $doubled] > 0} {
    append message ", [llength $doubled] listed more than once: [some_names $doubled]"
  }
  if {[llength $strangers] > 0} {
    append message ", [llength $strangers] listed but not flip-flops of the netlist: [some_names $strangers]"
  }
  judge {[llength $unchained] == 0 && [llength $doubled] == 0 && [llength $strangers] == 0} check_revc_chains_cover $message

  # Judge the spread of the new flip-flops over the clk chains
  set new_flops 0
  set new_chains [dict create]
  dict for {name cell} $flops {
    if {![string match u_bpm_mask.* $name]} {
      continue
    }
    incr new_flops
    if {![dict exists $places $name]} {
      continue
    }
    foreach chain [dict get $places $name] {
      if {[dict get $chains $chain clock] eq "clk"} {
        dict incr new_chains $chain
      }
    }
  }
  set spread {}
  foreach chain [lsort -integer [dict keys $new_chains]] {
    lappend spread "[dict get $new_chains $chain] on chain $chain"
  }
  judge {$new_flops > 0 && [dict size $new_chains] >= $min_new_chains} check_revc_chains_new_flops \
    "$new_flops u_bpm_mask. flip-flops on [dict size $new_chains] clk chains (at least $min_new_chains)[expr {[llength $spread] ? ": [join $spread {, }]" : ""}]"
  return [list [dict size $chains] $listed $longest]
}

run_check check_revc_chains {revc chains} {CHAINS_TSV NETLIST} 2 {
  lassign [check_chains {*}$argv] chains listed longest
  return "$chains chains of $listed flip-flops, every flip-flop once, clk chains of at most $longest"
}
