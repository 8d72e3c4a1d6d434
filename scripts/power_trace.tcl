# Power and IR drop sessions of the power trace

set mode $::env(POWER_MODE)
set out $::env(POWER_OUT)

proc fail {message} {
  puts "power_trace error: $message"
  exit 1
}

# Read the routed design, with the Liberty of one corner for power
# The drop solver adds the timer's own guess at each cell's power to the
# power set on it whenever a Liberty is loaded, so the IR sessions read none.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow signoff_views.tcl]
read_signoff_lefs
if {$mode eq "power"} {
  foreach library $::env(POWER_LIBS) {
    read_liberty $library
  }
}
read_def $::env(POWER_DEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm

if {$mode eq "power"} {
  if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
  }

  # Drive and load the ports as the limits do
  set inputs [all_inputs]
  set_driving_cell -lib_cell $::env(POWER_DRIVER) -pin X $inputs
  set_load $::env(POWER_LOAD_PF) [all_outputs]

  # Read the activity: net or pin name, transitions a ns, duty
  set handle [open $::env(POWER_ACTIVITY)]
  set kind [gets $handle]
  if {$kind ni {net pin}} {
    fail "$::env(POWER_ACTIVITY) does not begin with net or pin"
  }
  set activity [dict create]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name density duty
    dict set activity $name [list $density $duty]
  }
  close $handle
  puts "power_trace: [dict size $activity] [set kind]s of activity"

  # Annotate every pin, and each input port, from its own row or its net's
  # No clock is defined until the power is written, because the timer would
  # give every pin of a clock tree its clock's rate, gated or not, in place of
  # the annotated activity.
  set pins 0
  set annotated 0
  foreach instance [get_cells *] {
    if {[get_property $instance is_hierarchical]} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} continue
      if {[get_property $pin direction] in {power ground}} continue
      incr pins
      if {$kind eq "net"} {
        set name [string map {\\ {}} [get_full_name $net]]
      } else {
        set name [string map {\\ {} / .} [get_full_name $pin]]
      }
      if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pin -density $density -duty $duty
        incr annotated
      }
    }
  }
  foreach port $inputs {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
  puts "power_trace annotated $annotated $pins"

  # Write each instance's power and each macro pin's activity
  set table [open $out.instances.tsv w]
  foreach instance [get_cells *] {
    if {[get_property $instance is_hierarchical]} continue
    set name [string map {\\ {}} [get_full_name $instance]]
    puts $table [join [list $name [get_property $instance ref_name] {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
  }
  close $table
  set table [open $out.macro_pins.tsv w]
  foreach instance [get_cells *] {
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {![$master isBlock]} continue
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin direction] in {power ground}} continue
      lassign [get_property $pin activity] density duty origin
      puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $pin lib_pin_name] $density $duty $origin] \t]
    }
  }
  close $table

  # Group the instances as sign-off does: clock where an output carries a
  # clock, then registers, macros and the rest
  # The check's copies of the SRAM views time the read data as a path from
  # the clock, so the macros' arcs are cut here. Otherwise the clock would
  # reach the read data's buffers and count them in the clock group.
  set macros {}
  foreach instance [get_cells *] {
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      lappend macros $instance
    }
  }
  set_disable_timing $macros
  foreach {name period} $::env(POWER_CLOCKS) {
    create_clock -name $name -period $period [get_ports $name]
  }
  foreach {port value} $::env(POWER_CASE) {
    set_case_analysis $value [get_ports $port]
  }
  set registers [dict create]
  foreach instance [all_registers -cells] {
    dict set registers [get_full_name $instance] 1
  }
  set table [open $out.groups.tsv w]
  foreach instance [get_cells *] {
    if {[get_property $instance is_hierarchical]} continue
    set name [get_full_name $instance]
    set group combinational
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      set group macro
    } elseif {[dict exists $registers $name]} {
      set group sequential
    }
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
      if {[llength [get_property $pin clocks]]} {
        set group clock
      }
    }
    puts $table "[string map {\\ {}} $name]\t$group"
  }
  close $table
  puts "power_trace power written"
}

if {$mode eq "ir"} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # Give each layer the resistance that sign-off gives it
  foreach {layer ohms} $::env(POWER_OHMS) {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} {
      fail "no layer $layer"
    }
    $found setResistance $ohms
  }

  # Supplies at the corner's voltage
  foreach net [$block getNets] {
    switch [$net getSigType] {
      POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(POWER_VOLTS) }
      GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
  }

  # Set every instance's power from the table, watts
  set watts [dict create]
  set handle [open $::env(POWER_INST)]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name power
    dict set watts $name $power
  }
  close $handle
  set count 0
  foreach instance [$block getInsts] {
    set name [string map {\\ {}} [$instance getName]]
    if {[dict exists $watts $name]} {
      set_pdnsim_inst_power -inst [$instance getName] -power [dict get $watts $name]
      incr count
    }
  }
  puts "power_trace: power set on $count instances"
  if {$count < [dict size $watts]} {
    fail "[expr {[dict size $watts] - $count}] instances of the power table are not in the layout"
  }

  # Solve each supply net with its pin shapes held at the supply
  # The solver feeds a net only at points of its block pins, so each pin
  # shape is turned into a plain strap of the net, and one new pin holds
  # every shape whole. This is how sign-off holds the straps ideal.
  foreach name $::env(POWER_NETS) {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    set shapes {}
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $pin
      }
    }
    if {![llength $shapes]} {
      fail "$name has no pin shapes"
    }
    set source [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach shape $shapes {
      odb::dbBox_create $source {*}$shape
    }
    $source setPlacementStatus FIRM
    analyze_power_grid -net $name -voltage_file $out.$name.voltage.csv
    puts "power_trace ir $name [llength $shapes] pin shapes, done"
  }
}

puts "power_trace session finished"
