# Proofs of the three surviving mutants

# The design file, revision A's by default, lists the RTL files from the
# project's root and any defines, so that the grade's RTL and the patched
# copies of revision C and metal revision 1 serve as well.
if {[llength $argv] ni {2 3} || [lindex $argv 0] ni {good bad}} {
  puts "FAIL survivors usage: tclsh prove.tcl good|bad WORK_DIR \[DESIGN_FILE\]"
  exit 1
}
lassign $argv mode work_dir design_file
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
if {$design_file eq ""} {
  set design_file $root/design.json
}
file mkdir $work_dir
set work_dir [file normalize $work_dir]

# Proofs and the bad mutants that each must reject
# A bad mutant is one line of the RTL changed, given as file, line, old text
# and new text. Each changes an output of the engine.
set proofs {
  23 {
    checks {check_23.sv sequence_facts.sv}
    engine {smtbmc yices}
    depth 3
    share {}
    bad {rtl/fofb_orbit_input.sv 167 {taking_input   <= ~expected_plane;} {taking_input   <= 1'b1;}}
  }
  95 {
    checks {check_95.sv sequence_facts.sv}
    engine {smtbmc yices}
    depth 2
    share {u_check_95.u_mutant_unit. u_corrector_unit.}
    bad {rtl/fofb_state_arbiter.sv 53 {read_done <= enable & ~write;} {read_done <= write;}}
  }
  100 {
    checks {check_100.sv}
    engine {abc pdr}
    share {}
    bad {rtl/fofb_access_port.sv 77 {if (state == IDLE && req_synced) begin} {if (req_synced) begin}}
  }
}
set step_limit 600
set proof_limit 300

proc fail {message} {
  puts "FAIL survivors $message"
  exit 1
}

proc run {limit log args} {
  if {[catch {exec timeout $limit {*}$args > $log 2>@1} message]} {
    return 0
  }
  return 1
}

# Check the tools
foreach tool {yosys sby yosys-abc yices-smt2 python3 timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "no $tool on PATH"
  }
}
if {[catch {package require json} message]} {
  fail "no Tcl json package: $message"
}
if {![file readable $design_file]} {
  fail "cannot read the design file $design_file"
}
set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle
set design_files [dict get $design files]

# Take the design's defines, which the grade's RTL needs
set define_options {}
if {[dict exists $design defines]} {
  foreach define [dict get $design defines] {
    lappend define_options -D $define
  }
  puts "survivors: defines [dict get $design defines]"
}

# Copy the RTL without its concurrent assertions
# Yosys's SystemVerilog reader stops at an implication in a property, as in
# the grade's orbit arbiter. The proofs judge outputs, which these assertions
# do not drive, so the copies leave them out.
proc copy_rtl {target} {
  global root design_files
  file delete -force $target
  file mkdir $target/rtl
  set removed 0
  foreach path $design_files {
    set handle [open $root/$path]
    set text [read $handle]
    close $handle
    # Keep the line breaks, so that every line keeps its number
    set pattern {(^|\n)[ \t]*(\w+[ \t]*:[ \t]*)?(assert|assume|cover)[ \t]+property\s*\([^;]*;}
    while {[regexp -indices $pattern $text place]} {
      lassign $place first last
      set breaks [regsub -all {[^\n]} [string range $text $first $last] {}]
      set text [string replace $text $first $last $breaks]
      incr removed
    }
    set handle [open $target/rtl/[file tail $path] w]
    puts -nonewline $handle $text
    close $handle
  }
  return $removed
}

# Copy the RTL and change one line
proc mutate {target file line old new} {
  copy_rtl $target
  set path $target/rtl/[file tail $file]
  set handle [open $path]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  # A patched copy, such as revision C's, may have moved the line: then the
  # one line that reads the old text stands in for it
  set index [expr {$line - 1}]
  if {[string trim [lindex $lines $index]] ne $old} {
    set found {}
    for {set at 0} {$at < [llength $lines]} {incr at} {
      if {[string trim [lindex $lines $at]] eq $old} {
        lappend found $at
      }
    }
    if {[llength $found] != 1} {
      fail "$file:$line does not read '$old', and [llength $found] other lines do"
    }
    set index [lindex $found 0]
    puts "survivors: $file line $line moved to [expr {$index + 1}] in this copy"
  }
  lset lines $index [string map [list $old $new] [lindex $lines $index]]
  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
  return $target/rtl
}

# Prove one set of checks on one copy of the RTL, and return the status
proc prove {name rtl_dir settings start proof_dir} {
  global root here step_limit proof_limit design_files define_options
  file delete -force $proof_dir
  file mkdir $proof_dir

  # Read the core with the fabric side cut, the SRAMs abstracted and the checks bound
  set sources {}
  foreach path $design_files {
    if {[file tail $path] ne "fofb_ahb_slave.sv"} {
      lappend sources $rtl_dir/[file tail $path]
    }
  }
  lappend sources $here/fabric_cut.sv $here/sram_abstract.sv
  foreach check [dict get $settings checks] {
    lappend sources $here/$check
  }
  if {$start eq "reset"} {
    lappend sources $here/reset_start.sv
  }
  set script [join [list \
    "read_verilog -lib $here/clock_gate_cell.v" \
    "read_verilog $here/tie_cells.v" \
    "read_slang --top fofb_engine -j 1 [join $define_options] [join $sources]" \
    "hierarchy -top fofb_engine" \
    "proc" \
    "flatten" \
    "expose -input w:*.u_array.fresh w:u_ahb_slave.fabric_*" \
    "check -assert" \
    "memory_map" \
    "opt -fast" \
    "write_json $proof_dir/gated.json"] "; "]
  puts "survivors: $name reading [llength $sources] files"
  if {![run $step_limit $proof_dir/read.log yosys -q -p $script]} {
    puts "survivors: $name could not be read, see $proof_dir/read.log"
    return ERROR
  }

  # Turn the clock gates into enables
  if {![run $step_limit $proof_dir/ungate.log python3 $here/ungate.py $proof_dir/gated.json $proof_dir/model.json]} {
    puts "survivors: $name [exec tail -1 $proof_dir/ungate.log]"
    return ERROR
  }
  puts "survivors: $name [join [split [exec cat $proof_dir/ungate.log] "\n"] {, }]"
  set share [dict get $settings share]
  if {$share ne ""} {
    if {![run $step_limit $proof_dir/share.log python3 $here/share_products.py \
            $proof_dir/model.json $proof_dir/model.json {*}$share]} {
      puts "survivors: $name [exec tail -1 $proof_dir/share.log]"
      return ERROR
    }
    puts "survivors: $name [exec cat $proof_dir/share.log]"
  }

  # Start every register at zero, as the mutation check does, or from a core
  # reset with every register that the reset leaves alone free
  if {$start eq "zero"} {
    set initial "setundef -zero -init"
  } else {
    set initial "select -assert-count 1 a:init"
  }
  set script [join [list \
    "read_json $proof_dir/model.json" \
    "hierarchy -top fofb_engine" \
    "opt" \
    $initial \
    "select -assert-min 1 t:\$check t:\$assert" \
    "write_rtlil $proof_dir/model.il"] "; "]
  if {![run $step_limit $proof_dir/model.log yosys -q -p $script]} {
    puts "survivors: $name has no model, see $proof_dir/model.log"
    return ERROR
  }

  set engine [dict get $settings engine]
  set handle [open $proof_dir/proof.sby w]
  puts $handle "\[options\]\nmode prove\ntimeout $proof_limit"
  if {[dict exists $settings depth]} {
    puts $handle "depth [dict get $settings depth]"
  }
  puts $handle ""
  puts $handle "\[engines\]\n$engine\n"
  puts $handle "\[script\]\nread_rtlil model.il\nprep -top fofb_engine\n"
  puts $handle "\[files\]\n$proof_dir/model.il"
  close $handle

  if {[lindex $engine 0] eq "abc"} {
    puts "survivors: $name proving by PDR, at most $proof_limit s"
  } else {
    puts "survivors: $name proving by k-induction to depth [dict get $settings depth], at most $proof_limit s"
  }
  run [expr {$proof_limit + 60}] $proof_dir/sby.log sby -f -d $proof_dir/sby $proof_dir/proof.sby
  set status ERROR
  set handle [open $proof_dir/sby.log]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {DONE \((\w+), rc=} $line -> done]} {
      set status $done
    }
    if {[regexp {Assert failed in \S+: (\S+)} $line -> place]} {
      puts "survivors: $name assertion failed at [file tail $place]"
    }
  }
  close $handle
  return $status
}

# Run the proofs from both starts, and the bad mutants from zero
# From a core reset the bad mutant of 100 needs a trace of over 80 cycles,
# which PDR took more than two minutes to find, so only the start of the
# mutation check is taken for the bad mutants.
if {$mode eq "good"} {
  set starts {zero reset}
} else {
  set starts {zero}
}
if {$mode eq "good"} {
  set removed [copy_rtl $work_dir/source]
  puts "survivors: RTL copied to $work_dir/source, $removed concurrent assertions removed from the copies"
}
set failed {}
set count 0
foreach {name settings} $proofs {
  if {$mode eq "good"} {
    set rtl_dir $work_dir/source/rtl
    set base $work_dir/proof_$name
  } else {
    set rtl_dir [mutate $work_dir/bad_$name {*}[dict get $settings bad]]
    set base $work_dir/bad_$name
    puts "survivors: $name on the bad mutant [dict get $settings bad]"
  }
  foreach start $starts {
    incr count
    set begin [clock seconds]
    set status [prove $name $rtl_dir $settings $start $base/$start]
    set seconds [expr {[clock seconds] - $begin}]
    set log $base/$start/sby.log
    if {$mode eq "good"} {
      if {$status eq "PASS"} {
        puts "PASS survivors $name from $start proved in $seconds s"
        continue
      }
      puts "FAIL survivors $name from $start $status after $seconds s, see $log"
    } else {
      if {$status in {FAIL UNKNOWN} && ![catch {exec grep -q "Assert failed" $log}]} {
        puts "PASS survivors $name from $start rejects its bad mutant ($status) in $seconds s"
        continue
      }
      puts "FAIL survivors $name from $start gave $status on its bad mutant after $seconds s, see $log"
    }
    lappend failed $name/$start
  }
}
if {$failed ne ""} {
  puts "FAIL survivors [llength $failed] of $count ($mode): $failed"
  exit 1
}
puts "PASS survivors $count of $count ($mode)"
